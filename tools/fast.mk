# ==============================================================================
# fast.mk
# Tool commands of release 2.1 at 120 MHz
# ==============================================================================

# Release 2.1 is the die of 2.0 closed anew at a core period of 8.333 ns. Each
# fast-NAME target runs compact-NAME of tools/compact.mk with the folder,
# variant, configurations and design file of 2.1, so that 2.1 shares no file
# with the 2.0 build. Its layout reads flow/compact.mk for the 2.0 die and
# extraction, then flow/fast.mk for its own settings.

FAST_DIR = build/fast

# After detailed routing, 2.1 and 2.2 repair on OpenROAD's extraction with
# sign-off's capacitance bounds, in rounds of their own, in place of the
# router's command.
ifneq ($(filter fast spare,$(LAYOUT_VARIANT)),)
export POST_DETAILED_ROUTE_TCL = $(CURDIR)/tools/hooks/post_route_extracted.tcl
ROUTE_HOOKS = tools/hooks/post_route_extracted.tcl
endif

FAST_OVERRIDES = COMPACT_RELEASE=2.1 COMPACT_VARIANT=fast COMPACT_DIR=$(FAST_DIR) \
                 COMPACT_NAME=dolerite_wrp-fast COMPACT_CONFIG=signoff/dolerite_wrp_fast.toml \
                 COMPACT_MARCH=signoff/dolerite_wrp_fast_bist_power.toml COMPACT_CORE_PERIOD=8.333

FAST_TARGETS = src place backend equivalence early reports correlation \
               check-floorplan-placed check-floorplan check-floorplan-case verify march \
               views views-check views-check-case pinout-check pinout-check-case \
               pinout-placed-check pinout-placed-check-case signoff release

.PHONY: $(FAST_TARGETS:%=fast-%)

# The 2.1 pinout is that of 2.0, so there is no fast-pinout that writes it.
$(FAST_TARGETS:%=fast-%): fast-%:
	@$(MAKE) --no-print-directory $(FAST_OVERRIDES) compact-$*
