# ==============================================================================
# compact.mk
# Tool commands of the releases on the compact die
# ==============================================================================

# Included from the top Makefile after eco.mk. Release 2.0 is the function of
# release 1.1 laid out anew: the frame_count patches are applied to a copy of
# its own, which is synthesized with the unchanged script and taken through the
# whole flow in its own folder, with the settings of flow/compact.mk. Nothing
# in the folder is shared with a build of 1.0 or 1.1.
#
# Release 2.1 (tools/fast.mk) runs the same targets with the variables below
# set on the command line to its own folder, variant and configurations.

COMPACT_RELEASE = 2.0
COMPACT_VARIANT = compact
COMPACT_DIR     = build/compact
COMPACT_SRC     = $(COMPACT_DIR)/src
COMPACT_STAMPS  = $(COMPACT_DIR)/stamps
COMPACT_LOG_DIR = $(COMPACT_DIR)/logs
COMPACT_NAME    = dolerite_wrp-compact
COMPACT_CONFIG  = signoff/dolerite_wrp_compact.toml
COMPACT_MARCH   = signoff/dolerite_wrp_compact_bist_power.toml

# Core clock of the release's design file, empty to keep that of 2.0
COMPACT_CORE_PERIOD =

# Patches of the release applied after those of frame_count, none in 2.0 and 2.1
COMPACT_PATCHES =

COMPACT_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(COMPACT_DIR) LAYOUT_VARIANT=$(COMPACT_VARIANT) \
               VERILOG_FILES='$$(sort $$(wildcard $(COMPACT_SRC)/rtl/*.sv))' \
               VIEWS_DIR=$(COMPACT_DIR)/views VERIFY_DIR=$(COMPACT_DIR)/verify

# After routing, the flow of 2.0, 2.1 and 2.2 reads the parasitics of OpenROAD's
# extraction.
ifneq ($(filter compact fast spare,$(LAYOUT_VARIANT)),)
export EXTRACT_WIRES_TCL = $(CURDIR)/tools/hooks/extract_wires.tcl
EXTRACT_WIRES_HOOKS = tools/hooks/extract_wires.tcl tools/hooks/extract_rules.tcl
endif

# The rules stand only in the top make. Inside COMPACT_MAKE the 2.0 folder is
# the build folder, and the flow's own rules serve it.
ifneq ($(BUILD_DIR),$(COMPACT_DIR))

.PHONY: compact-src compact-place compact-backend compact-equivalence compact-early
.PHONY: compact-check-floorplan-placed compact-check-floorplan compact-check-floorplan-case
.PHONY: compact-verify compact-march compact-views compact-views-check compact-views-check-case
.PHONY: compact-pinout compact-pinout-check compact-pinout-check-case
.PHONY: compact-pinout-placed-check compact-pinout-placed-check-case compact-reports compact-correlation
.PHONY: compact-signoff compact-release

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

$(COMPACT_STAMPS)/src: $(ECO_PATCHES) $(COMPACT_PATCHES) $(ECO_SOURCES) FORCE
	$(call stamp,$(ECO_PATCHES) $(COMPACT_PATCHES) $(ECO_SOURCES),ECO_NAME $(if $(COMPACT_CORE_PERIOD),COMPACT_CORE_PERIOD))

$(COMPACT_DIR)/design.json: $(COMPACT_STAMPS)/src
	$(call patched_copy,$(COMPACT_SRC),$@,$(COMPACT_CORE_PERIOD),$(COMPACT_PATCHES))

compact-src: $(COMPACT_DIR)/design.json

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

compact-place: compact-src
	@$(COMPACT_MAKE) place

compact-backend: compact-src
	@$(COMPACT_MAKE) backend hold_cells

# Equivalence of the placed netlist with the patched RTL, and its bad case
compact-equivalence: compact-place
	@$(COMPACT_MAKE) equivalence

compact-early: compact-place
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS) --early $(COMPACT_DIR)/4_dpl.def \
	  --out build/signoff/early-$(COMPACT_VARIANT)

# Flow timing and congestion of the routed chip, for the records, and the
# flow's timing beside that of the last sign-off run
compact-reports: compact-backend
	@$(COMPACT_MAKE) spi_report

compact-correlation: compact-backend
	@$(COMPACT_MAKE) correlation SIGNOFF_TIMING_DIR=build/signoff/$(COMPACT_NAME)/timing

# ------------------------------------------------------------------------------
# Project checks
# ------------------------------------------------------------------------------

# The placed layout keeps the ceiling alone, since it reads about 50% before
# the tree and repair.
compact-check-floorplan-placed: compact-place
	@$(COMPACT_MAKE) check_floorplan check_floorplan_case

# The routed layout is read by the patched copy of the check, which follows the
# delay cells of hold repair, and is reported against the floor as well.
COMPACT_FLOORPLAN_CHECK = $(COMPACT_SRC)/scripts/check_floorplan.tcl
COMPACT_FLOORPLAN_CASE  = tests/cases/check_floorplan/outline_too_small.awk

compact-check-floorplan: compact-backend
	@$(COMPACT_MAKE) check_floorplan_routed FLOORPLAN_CHECK=$(COMPACT_FLOORPLAN_CHECK)

compact-check-floorplan-case: compact-backend
	@$(COMPACT_MAKE) check_floorplan_small_outline FLOORPLAN_CHECK=$(COMPACT_FLOORPLAN_CHECK) \
	  FLOORPLAN_OUTLINE_CASE=$(COMPACT_FLOORPLAN_CASE)

# The reset and BIST benches come from the patched copy. Equivalence proves
# the placed netlist (verify) and the final netlist against the patched RTL.
COMPACT_CHECK_VARS = RESET_X_BENCH=$(COMPACT_SRC)/tests/reset_x/reset_x_tb.sv \
                     RESET_X_CASE=$(COMPACT_SRC)/tests/cases/reset_x/vout_vsync_no_reset.patch \
                     BIST_BENCH=$(COMPACT_SRC)/tests/bist_netlist/bist_netlist_tb.sv \
                     BIST_STUCK=$(COMPACT_SRC)/tests/bist_netlist/bist_stuck.sv \
                     BIST_CASE=$(COMPACT_SRC)/tests/cases/bist_netlist/bank2_macro1_stuck.sv \
                     BIST_STUCK_CASE=$(COMPACT_SRC)/tests/cases/bist_netlist/bank1_macro1_stuck.sv

compact-verify: compact-backend compact-check-floorplan compact-check-floorplan-case
	@$(COMPACT_MAKE) $(COMPACT_CHECK_VARS) verify
	@$(COMPACT_MAKE) VERIFY_DIR=$(COMPACT_DIR)/verify_final PLACED_NETLIST=$(COMPACT_DIR)/6_final.v \
	  equivalence

# Power and static drop over the March window of the BIST run
compact-march: compact-backend
	signoff run $(COMPACT_MARCH) -j $(SIGNOFF_JOBS) --only power,ir --out build/signoff/march-$(COMPACT_VARIANT)

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

compact-views: compact-backend
	@$(COMPACT_MAKE) views

compact-views-check: compact-views
	@$(COMPACT_MAKE) views-check

compact-views-check-case: compact-views
	@$(COMPACT_MAKE) views-check-case

# ------------------------------------------------------------------------------
# Pinout
# ------------------------------------------------------------------------------

# The 2.0 pinout comes from the final layout and its chain report, by the
# script of the 1.0 pinout, with its banner and title set to the release.
# Release 2.1 keeps that document, and 2.2 has its own for its chain lengths.
COMPACT_PINOUT_RELEASE = 2.0
COMPACT_PINOUT_NAME    = pinout_$(subst .,_,$(COMPACT_PINOUT_RELEASE))
COMPACT_PINOUT_DOC     = doc/$(COMPACT_PINOUT_NAME).rst
COMPACT_PINOUT_DIR     = $(COMPACT_DIR)/pinout
COMPACT_PINOUT_SED     = -e 's/^\.\. pinout\.rst$$/.. $(COMPACT_PINOUT_NAME).rst/' \
                         -e 's/^Dolerite-WRP pad list and pinout$$/Dolerite-WRP release $(COMPACT_PINOUT_RELEASE) pad list and pinout/' \
                         -e 's/^================================$$/============================================/'

# compact_pinout_write(DEF, chain report, output)
define compact_pinout_write
	$(call run_pinout,$(1),$(2),$(COMPACT_PINOUT_DIR)/generated.rst,compact_pinout)
	@sed $(COMPACT_PINOUT_SED) $(COMPACT_PINOUT_DIR)/generated.rst > $(3)
	@grep -q "^Dolerite-WRP release $(COMPACT_PINOUT_RELEASE) pad list and pinout$$" $(3) || { echo "compact-pinout: title not set"; exit 1; }
endef

# compact_pinout_compare(document, generated copy, what was read)
define compact_pinout_compare
	@diff -u $(1) $(2) || { echo "compact-pinout-check: $(1) differs from the pinout of the $(3)"; exit 1; }
	@echo "compact-pinout-check: $(1) matches the $(3)"
endef

# compact_pinout_case(generated copy): a copy of the document with two pads
# swapped must differ from the layout's pinout.
define compact_pinout_case
	@sed -f $(PINOUT_CASE_DIR)/swapped_pads.sed $(COMPACT_PINOUT_DOC) > $(COMPACT_PINOUT_DIR)/swapped_pads.rst
	@! cmp -s $(COMPACT_PINOUT_DOC) $(COMPACT_PINOUT_DIR)/swapped_pads.rst \
	  || { echo "compact-pinout-check-case: swapped_pads.sed changes nothing"; exit 1; }
	@! diff -q $(COMPACT_PINOUT_DIR)/swapped_pads.rst $(1) > /dev/null \
	  || { echo "compact-pinout-check-case: the swapped copy matches the layout"; exit 1; }
	@echo "compact-pinout-check-case: the swapped copy differs from the layout"
endef

compact-pinout: compact-backend
	$(call compact_pinout_write,$(COMPACT_DIR)/6_final.def,$(COMPACT_DIR)/5_scan_chains.txt,$(COMPACT_PINOUT_DOC))

compact-pinout-check: compact-backend
	$(call compact_pinout_write,$(COMPACT_DIR)/6_final.def,$(COMPACT_DIR)/5_scan_chains.txt,$(COMPACT_PINOUT_DIR)/final.rst)
	$(call compact_pinout_compare,$(COMPACT_PINOUT_DOC),$(COMPACT_PINOUT_DIR)/final.rst,final layout)

compact-pinout-check-case: compact-backend
	$(call compact_pinout_write,$(COMPACT_DIR)/6_final.def,$(COMPACT_DIR)/5_scan_chains.txt,$(COMPACT_PINOUT_DIR)/final.rst)
	$(call compact_pinout_case,$(COMPACT_PINOUT_DIR)/final.rst)

# The pads are fixed from the floorplan on and the chain lengths do not change
# when the chains are stitched again along the tree, so the placed layout in
# CI must give the committed document too.
compact-pinout-placed-check: compact-place
	$(call compact_pinout_write,$(COMPACT_DIR)/4_dpl.def,$(COMPACT_DIR)/4_scan_chains.txt,$(COMPACT_PINOUT_DIR)/placed.rst)
	$(call compact_pinout_compare,$(COMPACT_PINOUT_DOC),$(COMPACT_PINOUT_DIR)/placed.rst,placed layout)

compact-pinout-placed-check-case: compact-place
	$(call compact_pinout_write,$(COMPACT_DIR)/4_dpl.def,$(COMPACT_DIR)/4_scan_chains.txt,$(COMPACT_PINOUT_DIR)/placed.rst)
	$(call compact_pinout_case,$(COMPACT_PINOUT_DIR)/placed.rst)

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# The whole sign-off of the release from a clean checkout: its layout to GDS,
# the sign-off command, and beside it power and drop in the March, the
# project's own checks, the pinout check, then the hand-off views with their
# read-backs. Every part runs even when an earlier one fails, and the target
# fails if any did.
COMPACT_SIGNOFF_LOG = build/signoff_$(COMPACT_NAME).log

compact-signoff: compact-backend
	@echo "sign-off $(COMPACT_NAME) (release $(COMPACT_RELEASE)) reads $(COMPACT_DIR)/6_final.def and its GDS"
	@status=0; \
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(COMPACT_NAME) \
	  > $(COMPACT_SIGNOFF_LOG) 2>&1 & release=$$!; \
	$(MAKE) compact-march || status=1; \
	$(MAKE) compact-verify || status=1; \
	$(MAKE) compact-pinout-check compact-pinout-check-case || status=1; \
	$(MAKE) compact-views || status=1; \
	$(MAKE) compact-views-check || status=1; \
	$(MAKE) compact-views-check-case || status=1; \
	wait $$release || status=1; \
	tail -3 $(COMPACT_SIGNOFF_LOG); \
	exit $$status

# Release bars, once the sign-off has passed with an empty pending list
compact-release:
	@! grep -v "^#" signoff/pending | grep -q . || { echo "release: signoff/pending has open rows"; exit 1; }
	signoff run $(COMPACT_CONFIG) -j $(SIGNOFF_JOBS) --release --out build/signoff/release-$(COMPACT_NAME)

endif

# ------------------------------------------------------------------------------
# Floorplan check and timing correlation of the routed layout (inside COMPACT_MAKE)
# ------------------------------------------------------------------------------

ifeq ($(BUILD_DIR),$(COMPACT_DIR))

.PHONY: check_floorplan_routed check_floorplan_small_outline correlation

# The flow's timing of the final layout, read as its final stage reads it,
# beside the worst path of each sign-off report and the flow's slack of it
correlation: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	@python3 scripts/signoff_worst_paths.py $(SIGNOFF_TIMING_DIR) > $(REPORTS_DIR)/signoff_paths.tsv
	@echo "report_correlation: $(LAYOUT_TOOL) flow/report_correlation.tcl, log in $(LOG_DIR)/report_correlation.log"
	@CLOCK_TREE_BUILT=1 INPUT_DB=$(abspath $<) INPUT_SPEF=$(abspath $(BUILD_DIR))/6_final.spef \
	SIGNOFF_PATHS=$(abspath $(REPORTS_DIR))/signoff_paths.tsv SDC_FILE=$(abspath $(SDC_FILE)) \
	CORRELATION_REPORT=$(abspath $(REPORTS_DIR))/correlation.tsv \
	$(LAYOUT_TOOL) $(FLOW_DIR)/report_correlation.tcl > $(LOG_DIR)/report_correlation.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/report_correlation.log; exit 1; }
	@grep "^correlation:" $(LOG_DIR)/report_correlation.log

check_floorplan_routed: $(BUILD_DIR)/6_final.def
	INPUT_DEF=$(abspath $<) UTILIZATION_FLOOR=$(UTILIZATION_FLOOR) $(OPEN_TOOL) $(FLOORPLAN_CHECK)

# The routed layout with its top rows cut off must fail on utilization alone
# being above the ceiling.
check_floorplan_small_outline: $(BUILD_DIR)/6_final.def
	@mkdir -p $(LOG_DIR)
	@awk -f $(FLOORPLAN_OUTLINE_CASE) $< $< > $(BUILD_DIR)/outline_too_small.def
	! INPUT_DEF=$(abspath $(BUILD_DIR))/outline_too_small.def UTILIZATION_FLOOR=$(UTILIZATION_FLOOR) \
	  $(OPEN_TOOL) $(FLOORPLAN_CHECK) > $(LOG_DIR)/check_floorplan_small_outline.log 2>&1
	@grep "^FAIL: utilization .* is above" $(LOG_DIR)/check_floorplan_small_outline.log
	@rm -f $(BUILD_DIR)/outline_too_small.def

endif
