# ==============================================================================
# release_2_3.mk
# Tool commands of release 2.3, laid out anew
# ==============================================================================

# Release 2.3 is the 120 MHz die of 2.2, with its spare clusters, laid out
# anew from 2.2's copy with the patches of eco/sync_inv and eco/port_fixes.
# Each r23-NAME target runs compact-NAME of tools/compact.mk with the folder,
# configurations and design file of 2.3, the layout settings of 2.2 and
# those of 2.3 alone (flow/release_2_3.mk, read when LAYOUT_RELEASE is 2.3).

R23_DIR     = build/release_2_3
R23_NAME    = dolerite_wrp-2_3
R23_CONFIG  = signoff/dolerite_wrp_2_3.toml
R23_MARCH   = signoff/dolerite_wrp_2_3_bist_power.toml
R23_PATCHES = $(SPARE_PATCHES) $(SYNC_INV_PATCHES) $(sort $(wildcard eco/port_fixes/*.patch))

R23_OVERRIDES = COMPACT_RELEASE=2.3 COMPACT_VARIANT=spare LAYOUT_RELEASE=2.3 COMPACT_DIR=$(R23_DIR) \
                COMPACT_NAME=$(R23_NAME) COMPACT_CONFIG=$(R23_CONFIG) COMPACT_MARCH=$(R23_MARCH) \
                COMPACT_CORE_PERIOD=8.333 COMPACT_PATCHES='$(R23_PATCHES)' COMPACT_PINOUT_RELEASE=2.3

R23_TARGETS = src place backend equivalence early reports correlation \
              check-floorplan-placed check-floorplan check-floorplan-case verify march \
              views views-check views-check-case pinout pinout-check pinout-check-case \
              pinout-placed-check pinout-placed-check-case signoff release

.PHONY: $(R23_TARGETS:%=r23-%)

$(R23_TARGETS:%=r23-%): r23-%:
	@$(MAKE) --no-print-directory $(R23_OVERRIDES) compact-$*

# ------------------------------------------------------------------------------
# Spare report
# ------------------------------------------------------------------------------

# The rules of tools/spare_report.mk on the 2.3 folder
R23_SPARE_TARGETS = spare-report-placed spare-report spare-report-case spare-list spare-list-check spare-list-check-case

.PHONY: $(R23_SPARE_TARGETS:%=r23-%)

$(R23_SPARE_TARGETS:%=r23-%): r23-%:
	@$(MAKE) --no-print-directory SPARE_DIR=$(R23_DIR) $*
