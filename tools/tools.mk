# ==============================================================================
# tools.mk
# Tool commands of each flow stage
# ==============================================================================

include flow/config.mk

BUILD_DIR ?= build/$(DESIGN_NAME)
SDC_FILE  ?= constraints/$(DESIGN_NAME).sdc

export RESULTS_DIR = $(BUILD_DIR)
export REPORTS_DIR = $(BUILD_DIR)/reports
export LOG_DIR     = $(BUILD_DIR)/logs
export FLOW_DIR    = $(CURDIR)/flow
export SDC_FILE

# Thread counts are pinned, so that runs repeat exactly.
export SYNTH_THREADS = 6
export NUM_CORES     = 6

comma := ,
SYNTH_TOOL   = gatesyn
LAYOUT_TOOL  = laypnr -exit -no_splash
OPEN_TOOL    = openroad -exit -no_splash -no_init
STAMP_DIR    = $(BUILD_DIR)/stamps

.PHONY: synth floorplan pdn scan gpl stitch dpl place_timing place_congestion place_def pictures flow_clean
.PHONY: check_floorplan check_floorplan_case equiv FORCE

synth:        $(BUILD_DIR)/1_synth.v
floorplan:    $(BUILD_DIR)/2_floorplan.odb
pdn:          $(BUILD_DIR)/3_pdn.odb
scan:         $(BUILD_DIR)/3_scan.odb
gpl:          $(BUILD_DIR)/4_gpl.odb
stitch:       $(BUILD_DIR)/4_stitch.odb
dpl:          $(BUILD_DIR)/4_dpl.odb
place_def:    $(BUILD_DIR)/4_dpl.def
place_timing: $(REPORTS_DIR)/4_dpl_timing.rpt
place_congestion: $(REPORTS_DIR)/4_dpl_congestion.rpt

# ------------------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------------------

# A stage reruns when the hash of its input files and settings changes, not when
# a file date moves. Each stamp is rewritten only if its hash differs.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); printf '%s\n' $(foreach v,$(2),'$(v)=$($(v))'); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stage inputs changed: $(@F)"; fi
endef

# The core period is a setting of the 2.1 build alone, and enters its stamps.
PERIOD_VARS    = $(if $(CORE_PERIOD),CORE_PERIOD)
SYNTH_VARS     = DESIGN_NAME SYNTH_DONT_USE STDCELL_LIB_SLOW IO_LIB_SLOW SRAM_LIBS_SLOW TECH_LEF \
                 SC_LEF SYNTH_THREADS $(PERIOD_VARS)
VIEW_VARS      = DESIGN_NAME PLATFORM_DIR TECH_LEF SC_LEF ADDITIONAL_LEFS LIB_FILES NUM_CORES $(PERIOD_VARS)
FLOORPLAN_VARS = $(VIEW_VARS) DIE_AREA CORE_AREA PLACE_SITE IO_OFFSET IO_BONDPAD_NAME \
                 IO_BONDPAD_OFFSET IO_FILLER_CELLS IO_WEST_PINS IO_NORTH_PINS IO_EAST_PINS \
                 IO_SOUTH_PINS BANK_MACROS MESH_MACRO MACRO_BACK_GAP NORTH_BAND_HEIGHT \
                 MACRO_PLACE_HALO MESH_STRIP_DENSITY SPI_REGION_SIZE
PDN_VARS       = $(VIEW_VARS) IO_NORTH_PINS IO_SOUTH_PINS PDN_RING_WIDTH PDN_RING_SPACING PDN_RING_OFFSET PDN_STRAP_WIDTH \
                 PDN_STRAP_PITCH PDN_MACRO_STRAP_WIDTH PDN_MACRO_STRAP_PITCH
SCAN_VARS      = $(VIEW_VARS)
PLACE_VARS     = $(VIEW_VARS) IO_BONDPAD_NAME MIN_ROUTING_LAYER MAX_ROUTING_LAYER PLACE_DENSITY \
                 GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN
STITCH_VARS    = $(VIEW_VARS) SCAN_CHAINS
SPARE_VARS     = $(VIEW_VARS) BANK_MACROS MESH_MACRO MACRO_PLACE_HALO PLACE_DENSITY SPARE_DISTANCE \
                 SPARE_CLUSTERS SPARE_BESIDE SPARE_REVISION_CELLS SPARE_REVISION_BESIDE
TIMING_VARS    = $(VIEW_VARS) OCV_DERATE
ROUTE_VARS     = $(VIEW_VARS) MIN_ROUTING_LAYER MAX_ROUTING_LAYER ROUTING_LAYER_ADJUSTMENTS

# Release 2.2 places and fixes its spare cells between the scan swap and
# global placement, and moves the video and SPI clusters beside their logic
# between global placement and the stitch.
GPL_INPUT    = $(if $(filter spare,$(LAYOUT_VARIANT)),3_spare,3_scan)
STITCH_INPUT = $(if $(filter spare,$(LAYOUT_VARIANT)),4_spare,4_gpl)

FLOW_COMMON = $(FLOW_DIR)/load.tcl $(SDC_FILE)

$(STAMP_DIR)/synth: $(VERILOG_FILES) $(SDC_FILE) tools/synth.tcl FORCE
	$(call stamp,$(VERILOG_FILES) $(SDC_FILE) tools/synth.tcl,$(SYNTH_VARS))

$(STAMP_DIR)/floorplan: $(BUILD_DIR)/1_synth.v $(FLOW_COMMON) $(FLOW_DIR)/2_floorplan.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(FLOORPLAN_VARS))

$(STAMP_DIR)/pdn: $(BUILD_DIR)/2_floorplan.odb $(FLOW_COMMON) $(FLOW_DIR)/3_pdn.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(PDN_VARS))

$(STAMP_DIR)/scan: $(BUILD_DIR)/3_pdn.odb $(FLOW_COMMON) $(FLOW_DIR)/3_scan.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SCAN_VARS))

$(STAMP_DIR)/spare: $(BUILD_DIR)/3_scan.odb $(FLOW_COMMON) $(FLOW_DIR)/3_spare.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SPARE_VARS))

$(STAMP_DIR)/gpl: $(BUILD_DIR)/$(GPL_INPUT).odb $(FLOW_COMMON) $(FLOW_DIR)/4_gpl.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(PLACE_VARS))

$(STAMP_DIR)/spare_beside: $(BUILD_DIR)/4_gpl.odb $(BUILD_DIR)/3_spare_places.txt $(FLOW_COMMON) \
  $(FLOW_DIR)/4_spare.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(SPARE_VARS))

$(STAMP_DIR)/stitch: $(BUILD_DIR)/$(STITCH_INPUT).odb $(FLOW_COMMON) $(FLOW_DIR)/4_stitch.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(STITCH_VARS))

$(STAMP_DIR)/dpl: $(BUILD_DIR)/4_stitch.odb $(FLOW_COMMON) $(FLOW_DIR)/4_dpl.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(PLACE_VARS))

$(STAMP_DIR)/place_timing: $(BUILD_DIR)/4_dpl.odb $(FLOW_COMMON) $(FLOW_DIR)/report_timing.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(TIMING_VARS))

$(STAMP_DIR)/place_congestion: $(BUILD_DIR)/4_dpl.odb $(FLOW_COMMON) $(FLOW_DIR)/report_congestion.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(ROUTE_VARS))

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(BUILD_DIR)/1_synth.v: $(STAMP_DIR)/synth
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	@echo "synthesis: $(SYNTH_TOOL) tools/synth.tcl, log in $(LOG_DIR)/1_synth.log"
	@VERILOG_FILES="$(abspath $(VERILOG_FILES))" SDC_FILE=$(abspath $(SDC_FILE)) \
	SYNTH_NETLIST=$(abspath $@).tmp SYNTH_STAGES=$(abspath $(BUILD_DIR))/synth_stages \
	SYNTH_REPORT=$(abspath $(REPORTS_DIR))/1_synth.rpt \
	SYNTH_CELLS=$(abspath $(REPORTS_DIR))/1_synth_cells.rpt \
	SYNTH_TIMING=$(abspath $(REPORTS_DIR))/1_synth_timing.rpt \
	$(SYNTH_TOOL) tools/synth.tcl > $(LOG_DIR)/1_synth.log 2>&1 \
	  || { tail -40 $(LOG_DIR)/1_synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(LOG_DIR)/1_synth.log
	@mv $@.tmp $@

# ------------------------------------------------------------------------------
# Layout stages
# ------------------------------------------------------------------------------

# run_layout(script, input, output)
define run_layout
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	@echo "$(1): $(LAYOUT_TOOL) flow/$(1).tcl, log in $(LOG_DIR)/$(1).log"
	@$(2) OUTPUT_DB=$(abspath $(3)).tmp SDC_FILE=$(abspath $(SDC_FILE)) \
	$(LAYOUT_TOOL) $(FLOW_DIR)/$(1).tcl > $(LOG_DIR)/$(1).log 2>&1 \
	  || { grep -E "ERROR|Error" $(LOG_DIR)/$(1).log | tail -20; tail -20 $(LOG_DIR)/$(1).log; exit 1; }
	@mv $(3).tmp $(3)
endef

$(BUILD_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan
	$(call run_layout,2_floorplan,INPUT_NETLIST=$(abspath $(BUILD_DIR))/1_synth.v,$@)

$(BUILD_DIR)/3_pdn.odb: $(STAMP_DIR)/pdn
	$(call run_layout,3_pdn,INPUT_DB=$(abspath $(BUILD_DIR))/2_floorplan.odb,$@)

$(BUILD_DIR)/3_scan.odb: $(STAMP_DIR)/scan
	$(call run_layout,3_scan,INPUT_DB=$(abspath $(BUILD_DIR))/3_pdn.odb,$@)

$(BUILD_DIR)/3_spare.odb: $(STAMP_DIR)/spare
	$(call run_layout,3_spare,INPUT_DB=$(abspath $(BUILD_DIR))/3_scan.odb \
	  SPARE_PLACES=$(abspath $(BUILD_DIR))/3_spare_places.txt,$@)

$(BUILD_DIR)/3_spare_places.txt: $(BUILD_DIR)/3_spare.odb

$(BUILD_DIR)/4_gpl.odb: $(STAMP_DIR)/gpl
	$(call run_layout,4_gpl,INPUT_DB=$(abspath $(BUILD_DIR))/$(GPL_INPUT).odb \
	  OUTPUT_NETLIST=$(abspath $(BUILD_DIR))/4_gpl.v,$@)

$(BUILD_DIR)/4_gpl.v: $(BUILD_DIR)/4_gpl.odb

$(BUILD_DIR)/4_spare.odb: $(STAMP_DIR)/spare_beside
	$(call run_layout,4_spare,INPUT_DB=$(abspath $(BUILD_DIR))/4_gpl.odb \
	  SPARE_GRID=$(abspath $(BUILD_DIR))/3_spare_places.txt SPARE_PLACES=$(abspath $(BUILD_DIR))/4_spare_places.txt,$@)

$(BUILD_DIR)/4_spare_places.txt: $(BUILD_DIR)/4_spare.odb

$(BUILD_DIR)/4_stitch.odb: $(STAMP_DIR)/stitch
	$(call run_layout,4_stitch,INPUT_DB=$(abspath $(BUILD_DIR))/$(STITCH_INPUT).odb \
	  SCAN_CHAIN_REPORT=$(abspath $(BUILD_DIR))/4_scan_chains.txt,$@)

# The placed design is also written as DEF for the early sign-off run and pictures.
$(BUILD_DIR)/4_dpl.odb: $(STAMP_DIR)/dpl
	$(call run_layout,4_dpl,INPUT_DB=$(abspath $(BUILD_DIR))/4_stitch.odb \
	  OUTPUT_DEF=$(abspath $(BUILD_DIR))/4_dpl.def OUTPUT_NETLIST=$(abspath $(BUILD_DIR))/4_dpl.v,$@)

$(BUILD_DIR)/4_dpl.def $(BUILD_DIR)/4_dpl.v: $(BUILD_DIR)/4_dpl.odb

$(REPORTS_DIR)/4_dpl_timing.rpt: $(STAMP_DIR)/place_timing
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	@echo "report_timing: $(LAYOUT_TOOL) flow/report_timing.tcl, log in $(LOG_DIR)/report_timing.log"
	@INPUT_DB=$(abspath $(BUILD_DIR))/4_dpl.odb TIMING_REPORT=$(abspath $@).tmp \
	SDC_FILE=$(abspath $(SDC_FILE)) \
	$(LAYOUT_TOOL) $(FLOW_DIR)/report_timing.tcl > $(LOG_DIR)/report_timing.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/report_timing.log; exit 1; }
	@mv $@.tmp $@
	@grep -E "^(worst|tns)" $@

$(REPORTS_DIR)/4_dpl_congestion.rpt: $(STAMP_DIR)/place_congestion
	@mkdir -p $(REPORTS_DIR) $(LOG_DIR)
	@echo "report_congestion: $(LAYOUT_TOOL) flow/report_congestion.tcl, log in $(LOG_DIR)/report_congestion.log"
	@INPUT_DB=$(abspath $(BUILD_DIR))/4_dpl.odb CONGESTION_REPORT=$(abspath $@) \
	SDC_FILE=$(abspath $(SDC_FILE)) \
	$(LAYOUT_TOOL) $(FLOW_DIR)/report_congestion.tcl > $(LOG_DIR)/report_congestion.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/report_congestion.log; exit 1; }
	@grep -E "^Total|Tightest" $(LOG_DIR)/report_congestion.log

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The netlist after global placement is proved against the RTL. The checker
# refuses paths through the build link, so it runs in the real folder with its
# inputs one folder below. The pads are boxes to it, so scan enable is tied low
# at the flops in a copy of the netlist rather than at its port. TEST_MODE stays
# free, so the test clock muxes and reset bypasses are proved too.
EQUIV_DIR = $(realpath $(BUILD_DIR))/equiv
EQUIV_LIBS = $(STDCELL_LIB_SLOW) $(IO_LIB_SLOW) $(SRAM_LIBS_SLOW)

equiv: $(REPORTS_DIR)/equiv.json

$(STAMP_DIR)/equiv: $(BUILD_DIR)/4_gpl.v $(BUILD_DIR)/1_synth.v $(VERILOG_FILES) FORCE
	$(call stamp,$(filter-out FORCE,$^),EQUIV_LIBS)

$(REPORTS_DIR)/equiv.json: $(STAMP_DIR)/equiv
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in $(REPORTS_DIR) $(LOG_DIR)
	$(SYNTH_TOOL) ref --top $(DESIGN_NAME) --all-boxes --threads $(SYNTH_THREADS) \
	  $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) -o $(EQUIV_DIR)/in/ref.v $(VERILOG_FILES) \
	  > $(LOG_DIR)/equiv_ref.log 2>&1 || { tail -20 $(LOG_DIR)/equiv_ref.log; exit 1; }
	@scan_en=$$(grep -A1 "sg13g2_IOPadIn u_pad_SCAN_EN " $(BUILD_DIR)/4_gpl.v | sed -n 's/.*p2c(\([^)]*\)).*/\1/p'); \
	  test -n "$$scan_en" || { echo "no scan enable net in 4_gpl.v"; exit 1; }; \
	  sed "s/\.SCE($$scan_en)/.SCE(1'b0)/" $(BUILD_DIR)/4_gpl.v > $(EQUIV_DIR)/in/net.v
	@cp -r $(BUILD_DIR)/synth_stages $(EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_NAME)'"; \
	  echo "verilog_design2_top: '$(DESIGN_NAME)'"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [CORE_CLK, PCLK_IN, SCK]"; \
	  echo "control_rule: off"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(SYNTH_THREADS)"; \
	  echo "budget_wall_s: 1200"; \
	  echo "report_json: equiv.json"; \
	  echo "log_file: equiv.log"; } > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > equiv.out 2>&1 \
	  || { grep -E "Verdict|Found difference" $(EQUIV_DIR)/equiv.out; exit 1; }
	@grep -o "Verdict: [A-Z-]*" $(EQUIV_DIR)/equiv.out
	@cp $(EQUIV_DIR)/equiv.json $@

# ------------------------------------------------------------------------------
# Pictures and checks
# ------------------------------------------------------------------------------

pictures: $(BUILD_DIR)/4_dpl.def
	@mkdir -p $(REPORTS_DIR)
	QT_QPA_PLATFORM=offscreen INPUT_DEF=$(abspath $<) PICTURE=$(abspath $(REPORTS_DIR))/4_dpl.png \
	$(OPEN_TOOL) $(FLOW_DIR)/picture.tcl > $(LOG_DIR)/picture.log 2>&1 \
	  || { tail -20 $(LOG_DIR)/picture.log; exit 1; }

FLOORPLAN_CHECK ?= scripts/check_floorplan.tcl

check_floorplan: $(BUILD_DIR)/4_dpl.def
	INPUT_DEF=$(abspath $<) $(OPEN_TOOL) $(FLOORPLAN_CHECK)

# The check must fail on the bad floorplan kept among the test cases.
check_floorplan_case:
	@mkdir -p $(LOG_DIR)
	! INPUT_DEF=$(CURDIR)/tests/cases/check_floorplan/bad_floorplan.def \
	  $(OPEN_TOOL) scripts/check_floorplan.tcl > $(LOG_DIR)/check_floorplan_case.log 2>&1
	@grep -c "^FAIL" $(LOG_DIR)/check_floorplan_case.log

flow_clean:
	rm -rf $(BUILD_DIR)/[1-9]_* $(STAMP_DIR) $(REPORTS_DIR) $(LOG_DIR)
