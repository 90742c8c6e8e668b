# ==============================================================================
# verify.mk
# Simulation and equivalence runs of the project checks
# ==============================================================================

# Included from the top Makefile after tools.mk, which sets BUILD_DIR,
# VERILOG_FILES and the Liberty views.

VERIFY_DIR     = build/verify
VERIFY_THREADS = 2

.PHONY: verify tools-present equivalence equivalence-proof equivalence-case
.PHONY: reset-x reset-x-rtl reset-x-netlist reset-x-case
.PHONY: scan-sim scan-sim-run scan-sim-case scan-sim-gate-case bist-netlist bist-netlist-rtl bist-netlist-synth
.PHONY: bist-netlist-final bist-netlist-stuck bist-netlist-case bist-netlist-stuck-case

# The project's own checks of the placed design, each with its bad case
verify: tools-present equivalence reset-x scan-sim bist-netlist fill_frontend_case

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
# Netlists
# ------------------------------------------------------------------------------

SYNTH_NETLIST  = $(BUILD_DIR)/1_synth.v
PLACED_NETLIST = $(firstword $(wildcard $(BUILD_DIR)/4_dpl.v) $(BUILD_DIR)/4_gpl.v)
SYNTH_STAGES   = $(BUILD_DIR)/synth_stages

# The netlists are read as the flow left them. These targets never start a flow
# stage, because the flow shares its build folder with other runs.
# need_file(path, target that makes it)
define need_file
	@test -s $(1) || { echo "missing $(1): run make $(2) first"; exit 1; }
endef

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The last netlist of the CI flow against the RTL, and a netlist with its
# VOUT_HSYNC pad tied low, which must be found unequal. Both run in functional
# mode. The TEST_MODE and SCAN_EN pads are opened in both designs and in the
# synthesis stages that guide the search, so that the job's constants reach the
# test muxes and every scan enable pin.
EQUIVALENCE_CASE = tests/cases/equivalence/vout_hsync_stuck.sed
EQUIVALENCE_PADS = u_pad_TEST_MODE u_pad_SCAN_EN

equivalence: equivalence-proof equivalence-case

equivalence-proof:
	$(call need_file,$(PLACED_NETLIST),place)
	$(call run_equivalence,equivalence,cp $(PLACED_NETLIST),0)

equivalence-case:
	$(call need_file,$(PLACED_NETLIST),place)
	$(call run_equivalence,equivalence_case,sed -f $(EQUIVALENCE_CASE) $(PLACED_NETLIST) >,1)

# run_equivalence(name, command that writes the netlist copy to the file named
# last, expected exit). The checker refuses paths through a symbolic link, such
# as build/, and inputs in its own folder, so it runs in the resolved folder
# with its inputs in in/.
define run_equivalence
	@test -d $(SYNTH_STAGES) || { echo "missing $(SYNTH_STAGES): run make synth first"; exit 1; }
	@mkdir -p $(VERIFY_DIR)
	@set -e; \
	work=$$(readlink -f $(VERIFY_DIR))/$(1); \
	rm -rf $$work; \
	mkdir -p $$work/in $$work/raw; \
	echo "equivalence $(1): $(PLACED_NETLIST) against the RTL in $$work"; \
	gatesyn ref --top $(DESIGN_NAME) $(foreach lib,$(LIB_FILES),--lib $(lib)) --all-boxes \
	  --threads $(VERIFY_THREADS) -o $$work/raw/ref.v --findings $$work/raw/ref.findings \
	  $(abspath $(VERILOG_FILES)) > $$work/ref.log 2>&1 \
	  || { tail -20 $$work/ref.log; echo "$(1): reference not written"; exit 1; }; \
	$(2) $$work/raw/net.v; \
	tclsh tools/open_pads.tcl $$work/raw/ref.v $$work/in/ref.v $(EQUIVALENCE_PADS) > $$work/pads.log; \
	tclsh tools/open_pads.tcl $$work/raw/net.v $$work/in/net.v $(EQUIVALENCE_PADS) >> $$work/pads.log; \
	cp $$work/raw/ref.v.boxes $$work/in/; \
	mkdir -p $$work/in/stages; \
	cp $(SYNTH_STAGES)/* $$work/in/stages/; \
	for stage in $$work/in/stages/*.v; do \
	  tclsh tools/open_pads.tcl $(SYNTH_STAGES)/$$(basename $$stage) $$stage $(EQUIVALENCE_PADS) >> $$work/pads.log; \
	done; \
	libs=""; \
	for lib in $(LIB_FILES); do libs="$$libs, '$$(readlink -f $$lib)'"; done; \
	sed "s|LIBERTY_FILES|$${libs#, }|" tools/equivalence.yaml > $$work/job.yaml; \
	status=0; \
	(cd $$work && eqcheck --config job.yaml > run.log 2>&1) || status=$$?; \
	grep -E "Verdict:" $$work/run.log | sed 's/.*\] Verdict/Verdict/' || true; \
	if [ $$status -ne $(3) ]; then \
	  tail -20 $$work/run.log; \
	  echo "$(1): exit $$status, expected $(3), log in $$work/run.log"; \
	  exit 1; \
	fi; \
	echo "$(1): exit $$status as expected"
endef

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

# The 2.1 build runs the netlist benches at its own core period.
SIM = poppy sim --threads $(VERIFY_THREADS) --build-threads $(VERIFY_THREADS) \
      --timescale 1ns/1ps -nospecify -DFUNCTIONAL +incdir+tests/common --seed 1 \
      $(if $(CORE_PERIOD),-DCORE_PERIOD_NS=$(CORE_PERIOD))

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

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

SCAN_BENCH    = tests/scan/scan_shift_tb.sv
SCAN_NETLIST  = $(BUILD_DIR)/6_final.v
SCAN_CHAIN_FILE = $(BUILD_DIR)/5_scan_chains.txt
SCAN_CASE     = tests/cases/scan/chain3_one_longer.awk
SCAN_GATE_CASE = tests/cases/scan/bank3_retire_gate_test_low.awk

scan-sim: scan-sim-run scan-sim-case scan-sim-gate-case

scan-sim-run:
	$(call need_file,$(SCAN_NETLIST),finish)
	$(call need_file,$(SCAN_CHAIN_FILE),cts)
	$(call run_sim,scan_shift,scan_shift_tb,$(SCAN_BENCH) $(SCAN_NETLIST) $(KIT_MODELS) \
	  +chains=$(SCAN_CHAIN_FILE))
	@grep -E "^chain" $(VERIFY_DIR)/scan_shift/sim.log

# A report that gives chain 3 one flop more than the netlist has
scan-sim-case:
	$(call need_file,$(SCAN_NETLIST),finish)
	$(call need_file,$(SCAN_CHAIN_FILE),cts)
	@mkdir -p $(VERIFY_DIR)/scan_shift_case
	@awk -f $(SCAN_CASE) $(SCAN_CHAIN_FILE) > $(VERIFY_DIR)/scan_shift_case/chains.txt
	$(call run_sim_case,scan_shift_case,scan_shift_tb,$(SCAN_BENCH) $(SCAN_NETLIST) $(KIT_MODELS) \
	  +chains=$(VERIFY_DIR)/scan_shift_case/chains.txt,chain 3 does not show its pattern)

# A netlist whose bank 3 retire gate stays shut under TEST_MODE, as a clock
# gate that TEST_MODE does not open. The registers behind it miss shift edges.
scan-sim-gate-case:
	$(call need_file,$(SCAN_NETLIST),finish)
	$(call need_file,$(SCAN_CHAIN_FILE),cts)
	@mkdir -p $(VERIFY_DIR)/scan_shift_gate_case
	@awk -f $(SCAN_GATE_CASE) $(SCAN_NETLIST) > $(VERIFY_DIR)/scan_shift_gate_case/netlist.v
	$(call run_sim_case,scan_shift_gate_case,scan_shift_tb,$(SCAN_BENCH) \
	  $(VERIFY_DIR)/scan_shift_gate_case/netlist.v $(KIT_MODELS) +chains=$(SCAN_CHAIN_FILE),does not show its pattern)

# ------------------------------------------------------------------------------
# BIST on the netlist
# ------------------------------------------------------------------------------

BIST_BENCH   = tests/bist_netlist/bist_netlist_tb.sv
BIST_STUCK   = tests/bist_netlist/bist_stuck.sv
BIST_CASE    = tests/cases/bist_netlist/bank2_macro1_stuck.sv
BIST_STUCK_CASE = tests/cases/bist_netlist/bank1_macro1_stuck.sv
BIST_NETLIST ?= $(firstword $(wildcard $(BUILD_DIR)/6_final.v) $(PLACED_NETLIST))

bist-netlist: bist-netlist-rtl bist-netlist-synth bist-netlist-final bist-netlist-stuck \
              bist-netlist-case bist-netlist-stuck-case

bist-netlist-rtl:
	$(call run_sim,bist_rtl,bist_netlist_tb,$(BIST_BENCH) $(VERILOG_FILES) $(KIT_MODELS))
	@grep -E "^(CORE_CLK|bank|mesh|BIST)" $(VERIFY_DIR)/bist_rtl/sim.log

bist-netlist-synth:
	$(call need_file,$(SYNTH_NETLIST),synth)
	$(call run_sim,bist_synth,bist_netlist_tb,$(BIST_BENCH) $(SYNTH_NETLIST) $(KIT_MODELS))
	@grep -E "^(CORE_CLK|bank|mesh|BIST)" $(VERIFY_DIR)/bist_synth/sim.log

# The routed netlist, else the placed one, or the one given as BIST_NETLIST
bist-netlist-final:
	$(call need_file,$(BIST_NETLIST),place)
	@echo "BIST on $(BIST_NETLIST)"
	$(call run_sim,bist_final,bist_netlist_tb,$(BIST_BENCH) $(BIST_NETLIST) $(KIT_MODELS))
	@grep -E "^(CORE_CLK|bank|mesh|BIST)" $(VERIFY_DIR)/bist_final/sim.log

# One run per macro with one of its read data bits stuck
BIST_STUCK_MACROS = 0 1 2 3 4 5 6 7 8
BIST_STUCK_JOBS   = 4

# Four runs of two threads at a time. Each run leaves its exit code beside its
# log, so that every run is judged after the last one ends.
bist-netlist-stuck:
	$(call need_file,$(BIST_NETLIST),place)
	@echo "BIST with one macro stuck, $(BIST_STUCK_JOBS) runs at a time, on $(BIST_NETLIST)"
	@for macro in $(BIST_STUCK_MACROS); do \
	  dir=$(VERIFY_DIR)/bist_stuck_$$macro; \
	  rm -rf $$dir; \
	  mkdir -p $$dir; \
	  while [ $$(jobs -rp | wc -l) -ge $(BIST_STUCK_JOBS) ]; do wait -n; done; \
	  { $(SIM) --top bist_netlist_tb $(BIST_BENCH) $(BIST_STUCK) $(BIST_NETLIST) $(KIT_MODELS) \
	      +stuck_macro=$$macro > $$dir/sim.log 2>&1; \
	    echo $$? > $$dir/exit; } & \
	done; \
	wait
	@status=0; \
	for macro in $(BIST_STUCK_MACROS); do \
	  dir=$(VERIFY_DIR)/bist_stuck_$$macro; \
	  if [ "$$(cat $$dir/exit 2>/dev/null)" = 0 ] && grep -q "^PASS" $$dir/sim.log \
	     && grep -E " stuck: BIST_FAIL " $$dir/sim.log; then \
	    continue; \
	  fi; \
	  grep -E "ERROR|FAIL|rror" $$dir/sim.log | head -10; \
	  echo "bist_stuck_$$macro: failed, log in $$dir/sim.log"; \
	  status=1; \
	done; \
	exit $$status

# The synthesized netlist with one macro's read data bit stuck low
bist-netlist-case:
	$(call need_file,$(SYNTH_NETLIST),synth)
	$(call run_sim_case,bist_case,bist_netlist_tb,$(BIST_BENCH) $(BIST_CASE) \
	  $(SYNTH_NETLIST) $(KIT_MODELS),bank 2 macro 1 failed)

# A stuck bit in bank 1 macro 1 where the run expects bank 2 macro 0
bist-netlist-stuck-case:
	$(call need_file,$(BIST_NETLIST),place)
	$(call run_sim_case,bist_stuck_case,bist_netlist_tb,$(BIST_BENCH) $(BIST_STUCK_CASE) \
	  $(BIST_NETLIST) $(KIT_MODELS) +stuck_macro=4,bank 2 macro 0 passed with a stuck bit)
	@grep -E "bank 1 macro 1 failed" $(VERIFY_DIR)/bist_stuck_case/sim.log \
	  || { echo "bist_stuck_case: bank 1 macro 1 not reported, log in $(VERIFY_DIR)/bist_stuck_case/sim.log"; exit 1; }
