# ==============================================================================
# metal_eco.mk
# Tool commands of the metal-only ECOs on release 2.2
# ==============================================================================

# Included from the top Makefile after spare.mk. A metal-only ECO starts from
# the routed 2.2 database, which is never written back, and moves pins of
# spare cells and revision ties between nets as its ECO file says. Its sources
# are 2.2's patched copy with the ECO's own patches, synthesized with the
# unchanged script for sign-off's equivalence check.
#
# The rules below take the ECO's folder, file and patches from METAL_ECO_DIR,
# METAL_ECO_FILE and METAL_ECO_PATCHES, which each ECO's targets set on a sub
# make. The next ECO copies the rehearsal's targets with its own names.

METAL_ECO_BASE        = $(SPARE_DIR)
METAL_ECO_CORE_PERIOD = 8.333
METAL_ECO_CASE_DIR    = tests/cases/metal_eco

# Antenna cures by metal bridges alone, since the router would otherwise add
# repeater cells to cure them.
export METAL_ECO_ROUTE_ARGS = -bridge_antennas

.PHONY: rehearsal-src rehearsal-synth rehearsal-layout rehearsal-gds rehearsal
.PHONY: rehearsal-signoff rehearsal-march rehearsal-release rehearsal-case rehearsal-spare-report

# ------------------------------------------------------------------------------
# Rehearsal: REVISION from 0x02 to 0xFD
# ------------------------------------------------------------------------------

REHEARSAL_DIR     = build/rehearsal
REHEARSAL_FILE    = eco/revision_fd/connections.txt
REHEARSAL_PATCHES = $(sort $(wildcard eco/revision_fd/*.patch))
REHEARSAL_NAME    = dolerite_wrp-metal_rehearsal
REHEARSAL_CONFIG  = signoff/dolerite_wrp_metal_rehearsal.toml
REHEARSAL_MARCH   = signoff/dolerite_wrp_metal_rehearsal_bist_power.toml

REHEARSAL_MAKE = $(MAKE) --no-print-directory LAYOUT_VARIANT=spare METAL_ECO_DIR=$(REHEARSAL_DIR) \
                 METAL_ECO_FILE=$(REHEARSAL_FILE) METAL_ECO_PATCHES='$(REHEARSAL_PATCHES)'

rehearsal-src:
	@$(REHEARSAL_MAKE) metal-eco-src

rehearsal-synth:
	@$(REHEARSAL_MAKE) metal-eco-synth

rehearsal-layout: spare-backend
	@$(REHEARSAL_MAKE) metal-eco-layout

rehearsal-gds: rehearsal-layout
	@$(REHEARSAL_MAKE) metal-eco-gds

rehearsal: rehearsal-synth rehearsal-gds

rehearsal-signoff: rehearsal
	signoff run $(REHEARSAL_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(REHEARSAL_NAME)

# Power and static drop over the March window of the BIST run
rehearsal-march: rehearsal
	signoff run $(REHEARSAL_MARCH) -j $(SIGNOFF_JOBS) --only power,ir --out build/signoff/march-$(REHEARSAL_NAME)

rehearsal-release:
	@! grep -v "^#" signoff/pending | grep -q . || { echo "release: signoff/pending has open rows"; exit 1; }
	signoff run $(REHEARSAL_CONFIG) -j $(SIGNOFF_JOBS) --release --out build/signoff/release-$(REHEARSAL_NAME)

rehearsal-case: spare-backend
	@$(REHEARSAL_MAKE) metal-eco-case

# The spare report of the rehearsal's layout, which must find the spares of
# 2.2 as they were and REVISION at 0xFD
rehearsal-spare-report:
	$(call spare_inputs,$(REHEARSAL_DIR)/6_final.def $(SPARE_DIR)/5_scan_chains.txt $(SPARE_PLACES_FILE))
	$(call run_spare_report,$(REHEARSAL_DIR)/6_final.def,$(SPARE_DIR)/5_scan_chains.txt,$(REHEARSAL_DIR)/reports/spare_report.txt,rehearsal_spare_report)
	@grep -q "^pass: revision 0xFD set by the ties" $(REHEARSAL_DIR)/reports/spare_report.txt \
	  || { echo "rehearsal-spare-report: REVISION is not 0xFD on the rehearsal's layout"; exit 1; }

# ------------------------------------------------------------------------------
# Release 2.3: CTRL.SYNC_INV and REVISION 0x03
# ------------------------------------------------------------------------------

SYNC_INV_DIR     = build/sync_inv
SYNC_INV_FILE    = eco/sync_inv/connections.txt
SYNC_INV_PATCHES = $(sort $(wildcard eco/sync_inv/*.patch))
SYNC_INV_NAME    = dolerite_wrp-sync_inv
SYNC_INV_CONFIG  = signoff/dolerite_wrp_sync_inv.toml
SYNC_INV_MARCH   = signoff/dolerite_wrp_sync_inv_bist_power.toml

SYNC_INV_MAKE = $(MAKE) --no-print-directory LAYOUT_VARIANT=spare METAL_ECO_DIR=$(SYNC_INV_DIR) \
                METAL_ECO_FILE=$(SYNC_INV_FILE) METAL_ECO_PATCHES='$(SYNC_INV_PATCHES)'

.PHONY: sync-inv-src sync-inv-synth sync-inv-layout sync-inv-gds sync-inv
.PHONY: sync-inv-signoff sync-inv-march sync-inv-release sync-inv-case sync-inv-paths sync-inv-picture

sync-inv-src:
	@$(SYNC_INV_MAKE) metal-eco-src

sync-inv-synth:
	@$(SYNC_INV_MAKE) metal-eco-synth

sync-inv-layout: spare-backend
	@$(SYNC_INV_MAKE) metal-eco-layout

sync-inv-gds: sync-inv-layout
	@$(SYNC_INV_MAKE) metal-eco-gds

sync-inv: sync-inv-synth sync-inv-gds

sync-inv-signoff: sync-inv
	signoff run $(SYNC_INV_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(SYNC_INV_NAME)

# Power and static drop over the March window of the BIST run
sync-inv-march: sync-inv
	signoff run $(SYNC_INV_MARCH) -j $(SIGNOFF_JOBS) --only power,ir --out build/signoff/march-$(SYNC_INV_NAME)

# The new paths on the 2.3 layout, and the paths they change on 2.2
sync-inv-paths: sync-inv-layout
	@$(SYNC_INV_MAKE) METAL_ECO_PATHS=eco/sync_inv/paths.txt METAL_ECO_BASE_PATHS=eco/sync_inv/paths_2_2.txt \
	  metal-eco-paths

# The ECO's nets over the 2.3 layout around the cells that they join
sync-inv-picture: $(SYNC_INV_DIR)/reports/eco_nets.png

$(SYNC_INV_DIR)/reports/eco_nets.png: $(SYNC_INV_DIR)/6_final.def $(SYNC_INV_FILE) flow/eco_metal_picture.tcl
	@mkdir -p $(@D) $(SYNC_INV_DIR)/logs
	QT_QPA_PLATFORM=offscreen INPUT_DEF=$(abspath $<) ECO_FILE=$(abspath $(SYNC_INV_FILE)) PICTURE=$(abspath $@) \
	openroad -gui -exit -no_splash -no_init flow/eco_metal_picture.tcl > $(SYNC_INV_DIR)/logs/eco_picture.log 2>&1 \
	  || { tail -20 $(SYNC_INV_DIR)/logs/eco_picture.log; exit 1; }
	@grep "^eco_metal_picture:" $(SYNC_INV_DIR)/logs/eco_picture.log

sync-inv-release:
	@! grep -v "^#" signoff/pending | grep -q . || { echo "release: signoff/pending has open rows"; exit 1; }
	signoff run $(SYNC_INV_CONFIG) -j $(SIGNOFF_JOBS) --release --out build/signoff/release-$(SYNC_INV_NAME)

# The stage's bad ECO files on the 2.2 database, as the rehearsal runs them
sync-inv-case: spare-backend
	@$(SYNC_INV_MAKE) metal-eco-case

# ------------------------------------------------------------------------------
# Project checks of release 2.3
# ------------------------------------------------------------------------------

# The checks read the ECO's folder as the build folder, where the final files
# are marked old so that no flow stage starts there. The chains are those of
# 2.2, since no flip-flop moves, and the benches come from the patched copy.
SYNC_INV_SRC   = $(SYNC_INV_DIR)/src
SYNC_INV_FINAL = $(SYNC_INV_DIR)/1_synth.v $(SYNC_INV_DIR)/6_final.odb $(SYNC_INV_DIR)/6_final.def \
                 $(SYNC_INV_DIR)/6_final.v $(SYNC_INV_DIR)/6_final.gds
SYNC_INV_CHECK_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(SYNC_INV_DIR) LAYOUT_VARIANT=spare \
  METAL_ECO_DIR=$(SYNC_INV_DIR) COMPACT_DIR=$(SYNC_INV_DIR) \
  VERILOG_FILES='$$(sort $$(wildcard $(SYNC_INV_SRC)/rtl/*.sv))' \
  VIEWS_DIR=$(SYNC_INV_DIR)/views VERIFY_DIR=$(SYNC_INV_DIR)/verify PLACED_NETLIST=$(SYNC_INV_DIR)/6_final.v \
  SCAN_CHAIN_FILE=$(SPARE_DIR)/5_scan_chains.txt \
  RESET_X_BENCH=$(SYNC_INV_SRC)/tests/reset_x/reset_x_tb.sv \
  RESET_X_CASE=$(SYNC_INV_SRC)/tests/cases/reset_x/vout_vsync_no_reset.patch \
  BIST_BENCH=$(SYNC_INV_SRC)/tests/bist_netlist/bist_netlist_tb.sv \
  BIST_STUCK=$(SYNC_INV_SRC)/tests/bist_netlist/bist_stuck.sv \
  BIST_CASE=$(SYNC_INV_SRC)/tests/cases/bist_netlist/bank2_macro1_stuck.sv \
  BIST_STUCK_CASE=$(SYNC_INV_SRC)/tests/cases/bist_netlist/bank1_macro1_stuck.sv \
  $(foreach file,$(SYNC_INV_FINAL),-o $(file))

.PHONY: sync-inv-verify sync-inv-check-floorplan sync-inv-check-floorplan-case
.PHONY: sync-inv-pinout-check sync-inv-pinout-check-case sync-inv-spare-report sync-inv-spare-report-case
.PHONY: sync-inv-views sync-inv-views-check sync-inv-views-check-case

# Equivalence of the ECO netlist with the patched RTL, the reset simulation of
# the copy's synthesized netlist and of the ECO netlist, the scan shift and the
# netlist BIST on the ECO netlist, each with its bad case
sync-inv-verify: sync-inv
	@$(SYNC_INV_CHECK_MAKE) verify
	@$(SYNC_INV_CHECK_MAKE) VERIFY_DIR=$(SYNC_INV_DIR)/verify_final SYNTH_NETLIST=$(SYNC_INV_DIR)/6_final.v \
	  reset-x-netlist

sync-inv-check-floorplan: sync-inv
	@$(SYNC_INV_CHECK_MAKE) check_floorplan_routed FLOORPLAN_CHECK=$(SYNC_INV_SRC)/scripts/check_floorplan.tcl

sync-inv-check-floorplan-case: sync-inv
	@$(SYNC_INV_CHECK_MAKE) check_floorplan_small_outline FLOORPLAN_CHECK=$(SYNC_INV_SRC)/scripts/check_floorplan.tcl \
	  FLOORPLAN_OUTLINE_CASE=tests/cases/check_floorplan/outline_too_small.awk

# The pinout of the 2.3 layout must be that of 2.2, title and all.
SYNC_INV_PINOUT_DIR = $(SYNC_INV_DIR)/pinout
SYNC_INV_PINOUT_SED = -e 's/^\.\. pinout\.rst$$/.. pinout_2_2.rst/' \
                      -e 's/^Dolerite-WRP pad list and pinout$$/Dolerite-WRP release 2.2 pad list and pinout/' \
                      -e 's/^================================$$/============================================/'

define sync_inv_pinout
	$(call run_pinout,$(SYNC_INV_DIR)/6_final.def,$(SPARE_DIR)/5_scan_chains.txt,$(SYNC_INV_PINOUT_DIR)/generated.rst,sync_inv_pinout)
	@sed $(SYNC_INV_PINOUT_SED) $(SYNC_INV_PINOUT_DIR)/generated.rst > $(SYNC_INV_PINOUT_DIR)/final.rst
endef

sync-inv-pinout-check: sync-inv-gds
	$(sync_inv_pinout)
	@diff -u doc/pinout_2_2.rst $(SYNC_INV_PINOUT_DIR)/final.rst \
	  || { echo "sync-inv-pinout-check: doc/pinout_2_2.rst differs from the pinout of the 2.3 layout"; exit 1; }
	@echo "sync-inv-pinout-check: doc/pinout_2_2.rst matches the 2.3 layout"

sync-inv-pinout-check-case: sync-inv-gds
	$(sync_inv_pinout)
	@sed -f $(PINOUT_CASE_DIR)/swapped_pads.sed doc/pinout_2_2.rst > $(SYNC_INV_PINOUT_DIR)/swapped_pads.rst
	@! cmp -s doc/pinout_2_2.rst $(SYNC_INV_PINOUT_DIR)/swapped_pads.rst \
	  || { echo "sync-inv-pinout-check-case: swapped_pads.sed changes nothing"; exit 1; }
	@! diff -q $(SYNC_INV_PINOUT_DIR)/swapped_pads.rst $(SYNC_INV_PINOUT_DIR)/final.rst > /dev/null \
	  || { echo "sync-inv-pinout-check-case: the swapped copy matches the 2.3 layout"; exit 1; }
	@echo "sync-inv-pinout-check-case: the swapped copy differs from the 2.3 layout"

# The spare report of the 2.3 layout with its ECO file: the pins that the file
# moves on its nets, every other spare pin in its spare state, REVISION 0x03
# and the spares left. A copy of the file with one pin on another net must
# fail it.
SYNC_INV_SPARE_CASE = tests/cases/spare_report/eco_pin_moved.sed

# sync_inv_spare_report(ECO file, output, log name): the command alone
sync_inv_spare_report = ECO_FILE=$(abspath $(1)) $(call spare_report_env,$(abspath $(SYNC_INV_DIR))/6_final.def,$(abspath \
  $(SPARE_DIR))/5_scan_chains.txt,$(abspath $(SPARE_PLACES_FILE)),$(abspath $(2))) \
  $(OPEN_TOOL) $(SPARE_REPORT_SCRIPT) > $(SPARE_LOG_DIR)/$(3).log 2>&1

sync-inv-spare-report: sync-inv-gds
	$(call spare_inputs,$(SYNC_INV_DIR)/6_final.def $(SPARE_DIR)/5_scan_chains.txt $(SPARE_PLACES_FILE))
	@mkdir -p $(SYNC_INV_DIR)/reports
	@$(call sync_inv_spare_report,$(SYNC_INV_FILE),$(SYNC_INV_DIR)/reports/spare_report.txt,sync_inv_spare_report) \
	  || { grep "^FAIL:\|^spare-report:" $(SPARE_LOG_DIR)/sync_inv_spare_report.log; exit 1; }
	@grep "^spare-report:\|^pass:" $(SPARE_LOG_DIR)/sync_inv_spare_report.log
	@grep -q "^pass: revision 0x03 set by the ties" $(SYNC_INV_DIR)/reports/spare_report.txt \
	  || { echo "sync-inv-spare-report: REVISION is not 0x03 on the 2.3 layout"; exit 1; }

sync-inv-spare-report-case: sync-inv-gds
	$(call spare_inputs,$(SYNC_INV_DIR)/6_final.def $(SPARE_DIR)/5_scan_chains.txt $(SPARE_PLACES_FILE))
	@mkdir -p $(SYNC_INV_DIR)/cases
	@sed -f $(SYNC_INV_SPARE_CASE) $(SYNC_INV_FILE) > $(SYNC_INV_DIR)/cases/eco_pin_moved.txt
	@! cmp -s $(SYNC_INV_FILE) $(SYNC_INV_DIR)/cases/eco_pin_moved.txt \
	  || { echo "sync-inv-spare-report-case: $(SYNC_INV_SPARE_CASE) changes nothing"; exit 1; }
	@message=$$(sed -n 's/^# Message: //p' $(SYNC_INV_SPARE_CASE)); \
	test -n "$$message" || { echo "sync-inv-spare-report-case: $(SYNC_INV_SPARE_CASE) gives no message"; exit 1; }; \
	if $(call sync_inv_spare_report,$(SYNC_INV_DIR)/cases/eco_pin_moved.txt,$(SYNC_INV_DIR)/cases/spare_report.txt,sync_inv_spare_report_case); then \
	  echo "sync-inv-spare-report-case: the moved pin passed"; exit 1; \
	fi; \
	grep -xF "$$message" $(SPARE_LOG_DIR)/sync_inv_spare_report_case.log \
	  || { echo "sync-inv-spare-report-case: failed without \"$$message\""; exit 1; }

# Hand-off views of the 2.3 database in its own folder, and their read-backs
sync-inv-views: sync-inv
	@$(SYNC_INV_CHECK_MAKE) views

sync-inv-views-check: sync-inv-views
	@$(SYNC_INV_CHECK_MAKE) views-check

sync-inv-views-check-case: sync-inv-views
	@$(SYNC_INV_CHECK_MAKE) views-check-case

# ------------------------------------------------------------------------------
# Rules of one ECO (in the sub make of its targets)
# ------------------------------------------------------------------------------

ifdef METAL_ECO_DIR
ifneq ($(BUILD_DIR),$(METAL_ECO_DIR))

.PHONY: metal-eco-src metal-eco-synth metal-eco-layout metal-eco-gds metal-eco-case

METAL_ECO_SRC    = $(METAL_ECO_DIR)/src
METAL_ECO_STAMPS = $(METAL_ECO_DIR)/stamps
METAL_ECO_LOGS   = $(METAL_ECO_DIR)/logs
METAL_ECO_REPORT = $(METAL_ECO_DIR)/reports/eco_metal_changes.txt

# Patched sources: the frame_count patches, those of 2.2, then the ECO's
$(METAL_ECO_STAMPS)/src: $(ECO_PATCHES) $(SPARE_PATCHES) $(METAL_ECO_PATCHES) $(ECO_SOURCES) FORCE
	$(call stamp,$(ECO_PATCHES) $(SPARE_PATCHES) $(METAL_ECO_PATCHES) $(ECO_SOURCES),ECO_NAME METAL_ECO_CORE_PERIOD)

$(METAL_ECO_DIR)/design.json: $(METAL_ECO_STAMPS)/src
	$(call patched_copy,$(METAL_ECO_SRC),$@,$(METAL_ECO_CORE_PERIOD),$(SPARE_PATCHES) $(METAL_ECO_PATCHES))

metal-eco-src: $(METAL_ECO_DIR)/design.json

# The copy is synthesized with the 2.2 settings, for sign-off's equivalence
# check alone. The layout never reads this netlist.
metal-eco-synth: $(METAL_ECO_DIR)/design.json
	@$(MAKE) --no-print-directory BUILD_DIR=$(METAL_ECO_DIR) \
	  VERILOG_FILES='$$(sort $$(wildcard $(METAL_ECO_SRC)/rtl/*.sv))' synth

# ------------------------------------------------------------------------------
# ECO stage
# ------------------------------------------------------------------------------

METAL_ECO_VARS = $(CORNER_VARS) DETAILED_ROUTE_ARGS METAL_ECO_ROUTE_ARGS FILL_CELLS IO_BONDPAD_NAME \
                 SPARE_CLUSTERS SPARE_REVISION_CELLS $(EXTRACTION_VARS)

# run_metal_eco(ECO file, output folder, log)
define run_metal_eco
	CLOCK_TREE_BUILT=1 INPUT_DB=$(abspath $(METAL_ECO_BASE))/6_final.odb ECO_FILE=$(abspath $(1)) \
	SDC_FILE=$(abspath $(SDC_FILE)) REPORTS_DIR=$(abspath $(2))/reports \
	OUTPUT_DB=$(abspath $(2))/6_final.odb.tmp OUTPUT_DEF=$(abspath $(2))/6_final.def \
	OUTPUT_NETLIST=$(abspath $(2))/6_final.v ECO_REPORT=$(abspath $(2))/reports/eco_metal_changes.txt \
	$(LAYOUT_TOOL) $(FLOW_DIR)/eco_metal.tcl > $(3) 2>&1
endef

$(METAL_ECO_STAMPS)/layout: $(METAL_ECO_BASE)/6_final.odb $(METAL_ECO_FILE) $(FINISH_COMMON) \
  $(FLOW_DIR)/eco_metal.tcl $(EXTRACT_WIRES_HOOKS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(METAL_ECO_VARS))

$(METAL_ECO_DIR)/6_final.odb: $(METAL_ECO_STAMPS)/layout
	@mkdir -p $(METAL_ECO_DIR)/reports $(METAL_ECO_LOGS)
	@echo "eco_metal: $(LAYOUT_TOOL) flow/eco_metal.tcl, log in $(METAL_ECO_LOGS)/eco_metal.log"
	@$(call run_metal_eco,$(METAL_ECO_FILE),$(METAL_ECO_DIR),$(METAL_ECO_LOGS)/eco_metal.log) \
	  || { grep -E "ERROR|Error" $(METAL_ECO_LOGS)/eco_metal.log | tail -20; \
	       tail -20 $(METAL_ECO_LOGS)/eco_metal.log; exit 1; }
	@grep "^eco_metal:" $(METAL_ECO_LOGS)/eco_metal.log
	@mv $@.tmp $@

$(METAL_ECO_DIR)/6_final.def $(METAL_ECO_DIR)/6_final.v $(METAL_ECO_REPORT): $(METAL_ECO_DIR)/6_final.odb

metal-eco-layout: $(METAL_ECO_DIR)/6_final.odb

# Each bad ECO file must stop the stage with the message on its own line
# "# Message: ...".
metal-eco-case: $(METAL_ECO_BASE)/6_final.odb
	@mkdir -p $(METAL_ECO_DIR)/case $(METAL_ECO_LOGS)
	@cases=$$(ls $(METAL_ECO_CASE_DIR)/*.txt); test -n "$$cases" || { echo "metal-eco-case: no case"; exit 1; }; \
	for file in $$cases; do \
	  name=$$(basename $$file .txt); log=$(METAL_ECO_LOGS)/case_$$name.log; \
	  message=$$(sed -n 's/^# Message: //p' $$file); \
	  test -n "$$message" || { echo "metal-eco-case: $$file gives no message"; exit 1; }; \
	  if $(call run_metal_eco,$$file,$(METAL_ECO_DIR)/case,$$log); then \
	    echo "metal-eco-case: $$name passed the ECO stage"; exit 1; \
	  fi; \
	  grep -F "eco_metal: $$message" $$log || { echo "metal-eco-case: $$name failed without \"$$message\""; \
	    tail -5 $$log; exit 1; }; \
	done; \
	echo "metal-eco-case: $$(echo $$cases | wc -w) bad ECO files stopped the stage with their messages"
	@rm -rf $(METAL_ECO_DIR)/case

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The ECO's DEF is merged and filled as the final layout is: the kit's metal
# fill, then the flow's Activ, GatPoly and core Metal2 fill. The ECO's GDS
# then takes from that copy only the wires and metal fill of the layers that
# the stage changed, and every other shape from the base GDS.
$(METAL_ECO_STAMPS)/gds: $(METAL_ECO_DIR)/6_final.def $(FLOW_DIR)/gds_merge.py FORCE
	$(call stamp,$(filter-out FORCE,$^),$(GDS_VARS))

$(METAL_ECO_DIR)/6_final_merged.gds: $(METAL_ECO_STAMPS)/gds $(METAL_ECO_BASE)/6_sealring.gds
	$(KLAYOUT) -zz -r $(FLOW_DIR)/gds_merge.py -rd def_file=$(abspath $(METAL_ECO_DIR))/6_final.def \
	  -rd tech="$(KLAYOUT_TECH_FILE)" -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd gds="$(GDS_FILES)" -rd seal=$(abspath $(METAL_ECO_BASE))/6_sealring.gds \
	  -rd output=$(abspath $@).tmp > $(METAL_ECO_LOGS)/6_final_gds.log 2>&1 \
	  || { tail -20 $(METAL_ECO_LOGS)/6_final_gds.log; exit 1; }
	@mv $@.tmp $@

# The kit's script exits 0 on its own errors, so its log is searched.
$(METAL_ECO_DIR)/6_final_metal.gds: $(METAL_ECO_DIR)/6_final_merged.gds
	$(KIT_KLAYOUT) -zz -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(abspath $(METAL_ECO_DIR))/6_final_filled.gds \
	  -rd no_activ $(abspath $<) > $(METAL_ECO_LOGS)/6_final_fill.log 2>&1 \
	  || { tail -20 $(METAL_ECO_LOGS)/6_final_fill.log; exit 1; }
	@! grep -q "ERROR" $(METAL_ECO_LOGS)/6_final_fill.log || { tail -5 $(METAL_ECO_LOGS)/6_final_fill.log; exit 1; }
	@mv $(METAL_ECO_DIR)/6_final_filled.gds $@

$(METAL_ECO_DIR)/6_final_refill.gds: $(METAL_ECO_DIR)/6_final_metal.gds $(FLOW_DIR)/fill_frontend.py
	$(KLAYOUT) -zz -r $(FLOW_DIR)/fill_frontend.py -rd input=$(abspath $<) -rd output=$(abspath $@).tmp \
	  > $(METAL_ECO_LOGS)/6_final_fill_frontend.log 2>&1 \
	  || { tail -20 $(METAL_ECO_LOGS)/6_final_fill_frontend.log; exit 1; }
	@mv $@.tmp $@

$(METAL_ECO_DIR)/6_final.gds: $(METAL_ECO_DIR)/6_final_refill.gds $(METAL_ECO_BASE)/6_final.gds \
  $(METAL_ECO_REPORT) $(FLOW_DIR)/eco_metal_gds.py
	@layers=$$(sed -n 's/^eco_metal: layers changed *//p' $(METAL_ECO_REPORT)); \
	test -n "$$layers" || { echo "metal-eco-gds: $(METAL_ECO_REPORT) names no changed layer"; exit 1; }; \
	echo "eco_metal_gds: layers from the ECO: $$layers"; \
	$(KLAYOUT) -zz -r $(FLOW_DIR)/eco_metal_gds.py -rd base=$(abspath $(METAL_ECO_BASE))/6_final.gds \
	  -rd eco=$(abspath $<) -rd layers="$$layers" -rd tech="$(KLAYOUT_TECH_FILE)" \
	  -rd output=$(abspath $@).tmp > $(METAL_ECO_LOGS)/eco_metal_gds.log 2>&1 \
	  || { tail -20 $(METAL_ECO_LOGS)/eco_metal_gds.log; exit 1; }
	@grep "^eco_metal_gds:" $(METAL_ECO_LOGS)/eco_metal_gds.log
	@mv $@.tmp $@

metal-eco-gds: $(METAL_ECO_DIR)/6_final.gds

# ------------------------------------------------------------------------------
# Paths and new nets
# ------------------------------------------------------------------------------

# Slack of the ECO's named paths on its layout and of the base's on the base,
# and the slew and load of the new nets, on the parasitics of each stage.
.PHONY: metal-eco-paths

# run_eco_paths(database folder, paths file, report, log, ECO file or empty)
define run_eco_paths
	@mkdir -p $(dir $(3)) $(METAL_ECO_LOGS)
	@CLOCK_TREE_BUILT=1 INPUT_DB=$(abspath $(1))/6_final.odb INPUT_SPEF=$(abspath $(1))/6_final.spef \
	ECO_PATHS=$(abspath $(2)) ECO_PATHS_REPORT=$(abspath $(3)) ECO_FILE=$(if $(5),$(abspath $(5))) \
	SDC_FILE=$(abspath $(SDC_FILE)) \
	$(LAYOUT_TOOL) $(FLOW_DIR)/report_eco_paths.tcl > $(4) 2>&1 \
	  || { grep -E "ERROR|Error|eco_paths:" $(4) | tail -20; exit 1; }
	@cat $(3)
endef

metal-eco-paths: $(METAL_ECO_DIR)/6_final.odb
	$(call run_eco_paths,$(METAL_ECO_DIR),$(METAL_ECO_PATHS),$(METAL_ECO_DIR)/reports/eco_paths.txt,$(METAL_ECO_LOGS)/eco_paths.log,$(METAL_ECO_FILE))
	$(call run_eco_paths,$(METAL_ECO_BASE),$(METAL_ECO_BASE_PATHS),$(METAL_ECO_DIR)/reports/eco_paths_base.txt,$(METAL_ECO_LOGS)/eco_paths_base.log,)

endif
endif
