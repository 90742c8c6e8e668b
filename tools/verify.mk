# ==============================================================================
# verify.mk
# Simulation and equivalence runs of the project checks
# ==============================================================================

# Included from the top Makefile after tools.mk, which sets BUILD_DIR,
# VERILOG_FILES and the Liberty views.

VERIFY_DIR     = build/verify
VERIFY_THREADS = 2

.PHONY: tools-present equivalence reset-x reset-x-rtl reset-x-netlist reset-x-case
.PHONY: scan-sim scan-sim-run scan-sim-case bist-netlist bist-netlist-rtl bist-netlist-run
.PHONY: bist-netlist-case

# ------------------------------------------------------------------------------
# Tools
# ------------------------------------------------------------------------------

REQUIRED_TOOLS = gatesyn laypnr poppy eqcheck openroad klayout

tools-present:
	@missing=""; \
	for tool in $(REQUIRED_TOOLS); do \
	  command -v $$tool > /dev/null || missing="$$missing $$tool"; \
	done; \
	if [ -n "$$missing" ]; then echo "missing required tools:$$missing"; exit 1; fi; \
	echo "tools present: $(REQUIRED_TOOLS)"

# ------------------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------------------

KIT_VIEWS   = $(PDK_ROOT)/ihp-sg13g2/libs.ref
CELL_MODELS = $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT_VIEWS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT_VIEWS)/sg13g2_io/verilog/sg13g2_io.v
SRAM_MODELS = $(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
              $(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v \
              $(KIT_VIEWS)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
KIT_MODELS  = $(CELL_MODELS) $(SRAM_MODELS)

SIM = poppy sim --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS) \
      --timescale 1ns/1ps -nospecify -DFUNCTIONAL +incdir+tests/common --seed 1

SYNTH_NETLIST  = $(BUILD_DIR)/1_synth.v
PLACED_NETLIST = $(firstword $(wildcard $(BUILD_DIR)/4_dpl.v) $(BUILD_DIR)/4_gpl.v)

# The netlists are read as the flow left them. These targets never start a flow
# stage, because the flow shares its build folder with other runs.
# need_file(path, target that makes it)
define need_file
	@test -s $(1) || { echo "missing $(1): run make $(2) first"; exit 1; }
endef

# run_sim(name, top, files): the run passes on exit 0 with its PASS line
define run_sim
	@mkdir -p $(VERIFY_DIR)/$(1)
	@echo "simulating $(1)"
	@$(SIM) --top $(2) $(3) > $(VERIFY_DIR)/$(1)/sim.log 2>&1 \
	  || { grep -E "ERROR|FAIL|rror" $(VERIFY_DIR)/$(1)/sim.log | head -30; \
	       echo "$(1): simulation failed, log in $(VERIFY_DIR)/$(1)/sim.log"; exit 1; }
	@grep -E "^PASS" $(VERIFY_DIR)/$(1)/sim.log \
	  || { echo "$(1): no PASS line, log in $(VERIFY_DIR)/$(1)/sim.log"; exit 1; }
endef

# run_sim_case(name, top, files, expected line): the run must fail with that line
define run_sim_case
	@mkdir -p $(VERIFY_DIR)/$(1)
	@echo "simulating $(1), which must fail"
	@! $(SIM) --top $(2) $(3) > $(VERIFY_DIR)/$(1)/sim.log 2>&1 \
	  || { echo "$(1): the broken case passed, log in $(VERIFY_DIR)/$(1)/sim.log"; exit 1; }
	@grep -E "$(4)" $(VERIFY_DIR)/$(1)/sim.log | head -5 \
	  || { echo "$(1): failed without the expected error, log in $(VERIFY_DIR)/$(1)/sim.log"; exit 1; }
endef

# ------------------------------------------------------------------------------
# Reset from X
# ------------------------------------------------------------------------------

RESET_X_BENCH = tests/reset_x/reset_x_tb.sv

reset-x: reset-x-rtl reset-x-netlist reset-x-case

reset-x-rtl:
	$(call run_sim,reset_x_rtl,reset_x_tb,$(RESET_X_BENCH) $(VERILOG_FILES) $(KIT_MODELS))

reset-x-netlist:
	$(call need_file,$(SYNTH_NETLIST),synth)
	$(call run_sim,reset_x_netlist,reset_x_tb,$(RESET_X_BENCH) $(SYNTH_NETLIST) $(KIT_MODELS))

# A copy of the RTL in which one output register has lost its reset
RESET_X_CASE = tests/cases/reset_x/vout_vsync_no_reset.patch

reset-x-case:
	@rm -rf $(VERIFY_DIR)/reset_x_case/rtl
	@mkdir -p $(VERIFY_DIR)/reset_x_case/rtl
	@cp $(VERILOG_FILES) $(VERIFY_DIR)/reset_x_case/rtl/
	@patch -s -d $(VERIFY_DIR)/reset_x_case/rtl -p1 < $(RESET_X_CASE) \
	  || { echo "reset_x_case: $(RESET_X_CASE) does not apply to the RTL"; exit 1; }
	$(call run_sim_case,reset_x_case,reset_x_tb,$(RESET_X_BENCH) \
	  $(VERIFY_DIR)/reset_x_case/rtl/*.sv $(KIT_MODELS),control output unknown)
