# ==============================================================================
# finish.mk
# Tool commands from clock tree to GDS
# ==============================================================================

include flow/finish.mk

KLAYOUT = klayout

# The router's tree builder spends skew on data paths unless bounded. The bound
# of 0.5 ns also caps the lead of the SRAM clock pins over the bank registers.
# Copies of the test clock muxes would miss their CORE_CLK input, which is off
# the net while the trees are built, so gates are not copied.
export CTS_EXTRA_ARGS = -max_skew 0.5 -no_gate_clones

# Nets of ports under case analysis, such as TEST_MODE, are repaired for slew
# too, since sign-off holds them to the limits in every mode.
export REPAIR_DESIGN_ARGS = -case_ports

# Repair on extracted wires after detailed routing uses the router's own command.
export POST_DETAILED_ROUTE_TCL = $(CURDIR)/tools/hooks/post_route.tcl

.PHONY: cts groute route finish gds eco eco_gds final_picture backend hold_cells clock_groups spi_report fill_frontend_case

cts:    $(BUILD_DIR)/5_cts.odb
groute: $(BUILD_DIR)/6_groute.odb
route:  $(BUILD_DIR)/6_route.odb
finish: $(BUILD_DIR)/6_final.def
gds:    $(BUILD_DIR)/6_final.gds
eco:    $(BUILD_DIR)/8_eco.odb
eco_gds: $(BUILD_DIR)/8_eco.gds
final_picture: $(REPORTS_DIR)/6_final.png
backend: gds final_picture

# ------------------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------------------

CORNER_VARS = $(VIEW_VARS) CORNERS SLOW_LIB_FILES FAST_LIB_FILES MIN_ROUTING_LAYER MAX_ROUTING_LAYER \
              TIMING_MODES
CTS_VARS    = $(CORNER_VARS) REPAIR_DESIGN_ARGS SLEW_MARGIN CAP_MARGIN MAX_WIRE_LENGTH CTS_CLUSTER_SIZE CTS_BUF_DISTANCE CTS_TRUNK_BUFFER CTS_BUF_LIST \
              CTS_EXTRA_ARGS SCAN_CHAINS SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN $(LEAD_VARS) \
              $(if $(SCK_TEST_CLOCK_REACH),SCK_TEST_CLOCK_REACH)
GROUTE_VARS = $(CORNER_VARS) REPAIR_DESIGN_ARGS SLEW_MARGIN CAP_MARGIN MAX_WIRE_LENGTH ROUTING_LAYER_ADJUSTMENTS DIODE_CELL ANTENNA_RATIO_MARGIN \
              SETUP_SLACK_MARGIN HOLD_SLACK_MARGIN GROUTE_EXTRA_ARGS
DROUTE_VARS = $(CORNER_VARS) DETAILED_ROUTE_ARGS POST_DETAILED_ROUTE_TCL $(EXTRACTION_VARS) $(POST_ROUTE_VARS)
FINAL_VARS  = $(CORNER_VARS) FILL_CELLS IO_BONDPAD_NAME $(EXTRACTION_VARS)

# Settings of the extraction after routing, which only some builds set. A
# stage reads the hooks that they name.
EXTRACTION_VARS = $(if $(EXTRACT_WIRES_TCL),EXTRACT_WIRES_TCL) $(if $(EXTRACTION_CAP_SCALES),EXTRACTION_CAP_SCALES)

# The early SRAM clock and the post-route rounds on extracted wires, which
# only the 2.1 build sets, with the files that they read
LEAD_VARS       = $(if $(SRAM_READ_SLACK_TARGET),SRAM_READ_SLACK_TARGET SRAM_CLOCK_LEAD_MAX SRAM_CLOCK_BUFFER \
                    SRAM_CLOCK_TRIM_BUFFERS)
LEAD_SCRIPTS    = $(if $(SRAM_READ_SLACK_TARGET),$(FLOW_DIR)/sram_clock_lead.tcl)
POST_ROUTE_VARS = $(if $(POST_ROUTE_ROUNDS),POST_ROUTE_ROUNDS POST_ROUTE_SETUP_MARGIN POST_ROUTE_HOLD_MARGIN \
                    SLEW_MARGIN CAP_MARGIN MAX_WIRE_LENGTH REPAIR_DESIGN_ARGS)
GDS_VARS    = KLAYOUT_TECH_FILE GDS_FILES TECH_LEF SC_LEF ADDITIONAL_LEFS
ECO_VARS    = $(CORNER_VARS) REPAIR_DESIGN_ARGS SLEW_MARGIN CAP_MARGIN MAX_WIRE_LENGTH ECO_SETUP_MARGIN ECO_HOLD_MARGIN FILL_CELLS DETAILED_ROUTE_ARGS \
              ECO_SPEF_DIR

FINISH_COMMON = $(FLOW_DIR)/load_corners.tcl $(FLOW_DIR)/checks.tcl $(FLOW_DIR)/report_stage.tcl \
                $(SDC_FILE) $(wildcard constraints/*.sdc)

$(STAMP_DIR)/cts: $(BUILD_DIR)/4_dpl.odb $(FINISH_COMMON) $(FLOW_DIR)/5_cts.tcl $(LEAD_SCRIPTS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(CTS_VARS))

$(STAMP_DIR)/groute: $(BUILD_DIR)/5_cts.odb $(FINISH_COMMON) $(FLOW_DIR)/6_groute.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(GROUTE_VARS))

$(STAMP_DIR)/route: $(BUILD_DIR)/6_groute.odb $(FINISH_COMMON) $(FLOW_DIR)/6_route.tcl \
  tools/hooks/post_route.tcl $(ROUTE_HOOKS) $(EXTRACT_WIRES_HOOKS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(DROUTE_VARS))

$(STAMP_DIR)/final: $(BUILD_DIR)/6_route.odb $(FINISH_COMMON) $(FLOW_DIR)/7_finish.tcl $(EXTRACT_WIRES_HOOKS) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FINAL_VARS))

$(STAMP_DIR)/sealring: FORCE
	$(call stamp,/dev/null,DIE_AREA KIT_SCRIPTS)

$(STAMP_DIR)/6_final_gds: $(BUILD_DIR)/6_final.def $(FLOW_DIR)/gds_merge.py FORCE
	$(call stamp,$(filter-out FORCE,$^),$(GDS_VARS))

$(STAMP_DIR)/8_eco_gds: $(BUILD_DIR)/8_eco.def $(FLOW_DIR)/gds_merge.py FORCE
	$(call stamp,$(filter-out FORCE,$^),$(GDS_VARS))

$(STAMP_DIR)/eco: $(BUILD_DIR)/6_final.odb $(FINISH_COMMON) $(FLOW_DIR)/8_eco.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(ECO_VARS))

# ------------------------------------------------------------------------------
# Clock tree and routing
# ------------------------------------------------------------------------------

$(BUILD_DIR)/5_cts.odb: $(STAMP_DIR)/cts
	$(call run_layout,5_cts,INPUT_DB=$(abspath $(BUILD_DIR))/4_dpl.odb \
	  SCAN_CHAIN_REPORT=$(abspath $(BUILD_DIR))/5_scan_chains.txt,$@)

$(BUILD_DIR)/6_groute.odb: $(STAMP_DIR)/groute
	$(call run_layout,6_groute,CLOCK_TREE_BUILT=1 INPUT_DB=$(abspath $(BUILD_DIR))/5_cts.odb \
	  GUIDE_FILE=$(abspath $(BUILD_DIR))/6_groute.guide,$@)

$(BUILD_DIR)/6_route.odb: $(STAMP_DIR)/route
	$(call run_layout,6_route,CLOCK_TREE_BUILT=1 INPUT_DB=$(abspath $(BUILD_DIR))/6_groute.odb \
	  GUIDE_FILE=$(abspath $(BUILD_DIR))/6_groute.guide,$@)

# ------------------------------------------------------------------------------
# Final views
# ------------------------------------------------------------------------------

$(BUILD_DIR)/6_final.odb: $(STAMP_DIR)/final
	$(call run_layout,7_finish,CLOCK_TREE_BUILT=1 INPUT_DB=$(abspath $(BUILD_DIR))/6_route.odb \
	  OUTPUT_DEF=$(abspath $(BUILD_DIR))/6_final.def OUTPUT_NETLIST=$(abspath $(BUILD_DIR))/6_final.v \
	  OUTPUT_SDC=$(abspath $(BUILD_DIR))/6_final.sdc,$@)

$(BUILD_DIR)/5_scan_chains.txt: $(BUILD_DIR)/5_cts.odb
$(BUILD_DIR)/6_final.def $(BUILD_DIR)/6_final.v: $(BUILD_DIR)/6_final.odb
$(BUILD_DIR)/8_eco.def $(BUILD_DIR)/8_eco.v: $(BUILD_DIR)/8_eco.odb

# The seal ring is the kit's PCell, drawn by the kit's own script over the die.
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(KLAYOUT) -n sg13g2
DIE_WIDTH   = $(word 3,$(DIE_AREA))
DIE_HEIGHT  = $(word 4,$(DIE_AREA))

$(BUILD_DIR)/6_sealring.gds: $(STAMP_DIR)/sealring
	$(KIT_KLAYOUT) -zz -r $(KIT_SCRIPTS)/sealring.py -rd width=$(DIE_WIDTH) -rd height=$(DIE_HEIGHT) \
	  -rd output=$(abspath $@) > $(LOG_DIR)/6_sealring.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/6_sealring.log; exit 1; }

# The routed chip and the ECO round each get a GDS: cell layouts, pads, bond
# pads and seal ring merged onto the DEF, then metal fill, then Activ and
# GatPoly fill. The metal fill is the kit's, inside the seal ring. Its script
# exits 0 on its own errors and picks the format from the file name, so the log
# is searched and the name kept. Its Activ and GatPoly step is left out, since
# it had not ended after half an hour on a die of this size, and
# flow/fill_frontend.py places those tiles instead.
LAYOUTS = 6_final 8_eco

$(LAYOUTS:%=$(BUILD_DIR)/%_merged.gds): $(BUILD_DIR)/%_merged.gds: $(STAMP_DIR)/%_gds $(BUILD_DIR)/6_sealring.gds
	$(KLAYOUT) -zz -r $(FLOW_DIR)/gds_merge.py -rd def_file=$(abspath $(BUILD_DIR))/$*.def \
	  -rd tech="$(KLAYOUT_TECH_FILE)" -rd lefs="$(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS)" \
	  -rd gds="$(GDS_FILES)" -rd seal=$(abspath $(BUILD_DIR))/6_sealring.gds \
	  -rd output=$(abspath $@).tmp > $(LOG_DIR)/$*_gds.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/$*_gds.log; exit 1; }
	@mv $@.tmp $@

$(LAYOUTS:%=$(BUILD_DIR)/%_metal.gds): $(BUILD_DIR)/%_metal.gds: $(BUILD_DIR)/%_merged.gds
	$(KIT_KLAYOUT) -zz -r $(KIT_SCRIPTS)/filler.py -rd output_file=$(abspath $(BUILD_DIR))/$*_filled.gds \
	  -rd no_activ $(abspath $<) > $(LOG_DIR)/$*_fill.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/$*_fill.log; exit 1; }
	@! grep -q "ERROR" $(LOG_DIR)/$*_fill.log || { tail -5 $(LOG_DIR)/$*_fill.log; exit 1; }
	@mv $(BUILD_DIR)/$*_filled.gds $@

$(LAYOUTS:%=$(BUILD_DIR)/%.gds): $(BUILD_DIR)/%.gds: $(BUILD_DIR)/%_metal.gds $(FLOW_DIR)/fill_frontend.py
	$(KLAYOUT) -zz -r $(FLOW_DIR)/fill_frontend.py -rd input=$(abspath $<) -rd output=$(abspath $@).tmp \
	  > $(LOG_DIR)/$*_fill_frontend.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/$*_fill_frontend.log; exit 1; }
	@mv $@.tmp $@

# The fill stage must stop on each bad layout kept among the test cases, with
# the message of the check that the case breaks.
FILL_CASES = tests/cases/fill_frontend

fill_frontend_case:
	@mkdir -p $(LOG_DIR)
	@for case in two_tops.txt:"one top cell" no_seal_ring.cif:"one seal ring" no_room.cif:"no tile fits"; do \
	  file=$${case%%:*}; message=$${case#*:}; log=$(LOG_DIR)/fill_frontend_case_$${file%.*}.log; \
	  if $(KLAYOUT) -zz -r $(FLOW_DIR)/fill_frontend.py -rd input=$(CURDIR)/$(FILL_CASES)/$$file \
	    -rd output=$(abspath $(BUILD_DIR))/fill_frontend_case.gds > $$log 2>&1; then \
	    echo "fill_frontend_case: $$file passed the fill stage"; exit 1; \
	  fi; \
	  grep "ERROR.*$$message" $$log || { echo "fill_frontend_case: $$file failed without '$$message'"; \
	    tail -5 $$log; exit 1; }; \
	done

$(REPORTS_DIR)/6_final.png: $(BUILD_DIR)/6_final.odb
	@mkdir -p $(REPORTS_DIR)
	QT_QPA_PLATFORM=offscreen INPUT_DEF=$(abspath $(BUILD_DIR))/6_final.def PICTURE=$(abspath $@) \
	$(OPEN_TOOL) $(FLOW_DIR)/final_picture.tcl > $(LOG_DIR)/6_final_picture.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/6_final_picture.log; exit 1; }

# Hold cells of the routed chip by class, with the clock skew behind them
hold_cells: $(REPORTS_DIR)/6_final_hold_cells.rpt

$(REPORTS_DIR)/6_final_hold_cells.rpt: $(BUILD_DIR)/6_final.odb $(FINISH_COMMON) $(FLOW_DIR)/report_hold_cells.tcl
	@echo "report_hold_cells: $(LAYOUT_TOOL) flow/report_hold_cells.tcl, log in $(LOG_DIR)/report_hold_cells.log"
	@CLOCK_TREE_BUILT=1 INPUT_DB=$(abspath $(BUILD_DIR))/6_final.odb \
	$(LAYOUT_TOOL) $(FLOW_DIR)/report_hold_cells.tcl > $(LOG_DIR)/report_hold_cells.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/report_hold_cells.log; exit 1; }
	@grep -E "^(hold cells|class|cells|example)" $(LOG_DIR)/report_hold_cells.log | tee $@

# Clock insertion delay and skew of the SRAM clock pins and of each clock's
# registers, as separate groups
clock_groups: $(REPORTS_DIR)/6_final_clock_groups.rpt

$(REPORTS_DIR)/6_final_clock_groups.rpt: $(BUILD_DIR)/6_final.odb $(FINISH_COMMON) $(FLOW_DIR)/report_clock_groups.tcl
	@echo "report_clock_groups: $(LAYOUT_TOOL) flow/report_clock_groups.tcl, log in $(LOG_DIR)/report_clock_groups.log"
	@CLOCK_TREE_BUILT=1 INPUT_DB=$(abspath $(BUILD_DIR))/6_final.odb CLOCK_GROUPS_REPORT=$(abspath $@).tmp \
	$(LAYOUT_TOOL) $(FLOW_DIR)/report_clock_groups.tcl > $(LOG_DIR)/report_clock_groups.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/report_clock_groups.log; exit 1; }
	@mv $@.tmp $@
	@cat $@

# SCK insertion delay and SPI port slack of the routed chip
spi_report: $(REPORTS_DIR)/6_final_spi.rpt

$(REPORTS_DIR)/6_final_spi.rpt: $(BUILD_DIR)/6_final.odb $(FINISH_COMMON) $(FLOW_DIR)/report_spi.tcl
	@echo "report_spi: $(LAYOUT_TOOL) flow/report_spi.tcl, log in $(LOG_DIR)/report_spi.log"
	@CLOCK_TREE_BUILT=1 INPUT_DB=$(abspath $(BUILD_DIR))/6_final.odb \
	$(LAYOUT_TOOL) $(FLOW_DIR)/report_spi.tcl > $(LOG_DIR)/report_spi.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/report_spi.log; exit 1; }
	@sed -n '/insertion/p; /^Startpoint/,/slack/p' $(LOG_DIR)/report_spi.log | tee $@

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

# A round on the routed design, with sign-off's parasitics where a run left them.
ECO_SPEF_DIR ?= build/signoff/backend/parasitics

$(BUILD_DIR)/8_eco.odb: $(STAMP_DIR)/eco
	$(call run_layout,8_eco,CLOCK_TREE_BUILT=1 INPUT_DB=$(abspath $(BUILD_DIR))/6_final.odb \
	  ECO_SPEF_DIR=$(abspath $(ECO_SPEF_DIR)) OUTPUT_DEF=$(abspath $(BUILD_DIR))/8_eco.def \
	  OUTPUT_NETLIST=$(abspath $(BUILD_DIR))/8_eco.v,$@)
