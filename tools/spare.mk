# ==============================================================================
# spare.mk
# Tool commands of release 2.2 with spare cells
# ==============================================================================

# Release 2.2 is the 120 MHz die of 2.1 laid out anew with spare clusters and
# metal revision ties. Each spare-NAME target runs compact-NAME of
# tools/compact.mk with the folder, variant, configurations and design file
# of 2.2, and with the patches of eco/spare applied after those of
# frame_count. Its layout reads flow/compact.mk, flow/fast.mk and then
# flow/spare.mk.

SPARE_DIR     = build/spare
SPARE_PATCHES = $(sort $(wildcard eco/spare/*.patch))

SPARE_OVERRIDES = COMPACT_RELEASE=2.2 COMPACT_VARIANT=spare COMPACT_DIR=$(SPARE_DIR) \
                  COMPACT_NAME=dolerite_wrp-spare COMPACT_CONFIG=signoff/dolerite_wrp_spare.toml \
                  COMPACT_MARCH=signoff/dolerite_wrp_spare_bist_power.toml COMPACT_CORE_PERIOD=8.333 \
                  COMPACT_PATCHES='$(SPARE_PATCHES)' COMPACT_PINOUT_RELEASE=2.2

SPARE_TARGETS = src place backend equivalence early reports correlation \
                check-floorplan-placed check-floorplan check-floorplan-case verify march \
                views views-check views-check-case pinout pinout-check pinout-check-case \
                pinout-placed-check pinout-placed-check-case signoff release

.PHONY: $(SPARE_TARGETS:%=spare-%)

$(SPARE_TARGETS:%=spare-%): spare-%:
	@$(MAKE) --no-print-directory $(SPARE_OVERRIDES) compact-$*

# ------------------------------------------------------------------------------
# Pin list
# ------------------------------------------------------------------------------

# The 2.2 pinout differs from that of 2.0 in its title and chain lengths
# alone, so both documents with those taken out must be equal, and a copy of
# the 2.2 document with two pads swapped must not be.
SPARE_PIN_LIST_SED = -e '/^\.\. pinout_2_[0-9]\.rst$$/d' \
                     -e 's/^Dolerite-WRP release 2\.[0-9] pad list and pinout$$/Dolerite-WRP pad list and pinout/' \
                     -e 's/^\([0-7]  *VIN_RGB\[[0-7]\]  *[0-9]*  *VOUT_RGB\[[0-7]\]  *[0-9]*  *\)[0-9][0-9]*$$/\1length/'

# spare_pin_list(document, output)
spare_pin_list = sed $(SPARE_PIN_LIST_SED) $(1) > $(2)

.PHONY: spare-pin-list-check spare-pin-list-check-case

spare-pin-list-check:
	@mkdir -p $(SPARE_DIR)/pinout
	@$(call spare_pin_list,doc/pinout_2_0.rst,$(SPARE_DIR)/pinout/pin_list_2_0.rst)
	@$(call spare_pin_list,doc/pinout_2_2.rst,$(SPARE_DIR)/pinout/pin_list_2_2.rst)
	@diff -u $(SPARE_DIR)/pinout/pin_list_2_0.rst $(SPARE_DIR)/pinout/pin_list_2_2.rst \
	  || { echo "spare-pin-list-check: doc/pinout_2_2.rst differs from doc/pinout_2_0.rst beyond title and chain lengths"; exit 1; }
	@echo "spare-pin-list-check: doc/pinout_2_2.rst has the pads, pins and leads of doc/pinout_2_0.rst"

spare-pin-list-check-case:
	@mkdir -p $(SPARE_DIR)/pinout
	@sed -f $(PINOUT_CASE_DIR)/swapped_pads.sed doc/pinout_2_2.rst > $(SPARE_DIR)/pinout/swapped_2_2.rst
	@$(call spare_pin_list,doc/pinout_2_0.rst,$(SPARE_DIR)/pinout/pin_list_2_0.rst)
	@$(call spare_pin_list,$(SPARE_DIR)/pinout/swapped_2_2.rst,$(SPARE_DIR)/pinout/pin_list_swapped.rst)
	@! diff -q $(SPARE_DIR)/pinout/pin_list_2_0.rst $(SPARE_DIR)/pinout/pin_list_swapped.rst > /dev/null \
	  || { echo "spare-pin-list-check-case: the swapped copy has the pin list of 2.0"; exit 1; }
	@echo "spare-pin-list-check-case: the swapped copy differs from the pin list of 2.0"

# ------------------------------------------------------------------------------
# Spare report and spare list
# ------------------------------------------------------------------------------

include tools/spare_report.mk

# ------------------------------------------------------------------------------
# Picture of the spares
# ------------------------------------------------------------------------------

# The final layout with every cell but the spares, macros and pads taken
# out, drawn as the layout picture is drawn
.PHONY: spare-picture

spare-picture: $(SPARE_DIR)/reports/6_final_spares.png

$(SPARE_DIR)/reports/6_final_spares.png: $(SPARE_DIR)/6_final.def flow/spare_picture.py $(FLOW_DIR)/final_picture.tcl
	@mkdir -p $(SPARE_DIR)/reports $(SPARE_DIR)/logs
	python3 flow/spare_picture.py $< $(SPARE_DIR)/6_final_spares.def
	QT_QPA_PLATFORM=offscreen INPUT_DEF=$(abspath $(SPARE_DIR))/6_final_spares.def PICTURE=$(abspath $@) \
	$(OPEN_TOOL) $(FLOW_DIR)/final_picture.tcl > $(SPARE_DIR)/logs/6_final_spares_picture.log 2>&1 \
	  || { tail -20 $(SPARE_DIR)/logs/6_final_spares_picture.log; exit 1; }
	@rm -f $(SPARE_DIR)/6_final_spares.def
