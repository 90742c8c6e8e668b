# ==============================================================================
# mutants.mk
# Equivalence proofs of surviving RTL mutants
# ==============================================================================

# Included from the top Makefile after tools.mk, which sets VERILOG_FILES and
# the Liberty views.

MUTANT_DIR     = build/mutants
MUTANT_CASES   = tests/cases/mutant_equivalence
MUTANT_THREADS = 3
MUTANT_BUDGET  = 900

# eqcheck keeps more cores busy than its threads setting, so every tool here
# is bound to three CPUs.
MUTANT_CPUS = 0-2
MUTANT_BIND = taskset -c $(MUTANT_CPUS)

.PHONY: mutant-proofs

# ------------------------------------------------------------------------------
# Scopes
# ------------------------------------------------------------------------------

# Each scope is a top with its sources, libraries and job. The core scopes run
# in functional mode on all three clocks.
TOP_interp   = mesh_interp
FILES_interp = rtl/mesh_interp.sv rtl/sram_512x32.sv rtl/mbist_collar.sv
LIBS_interp  = $(STDCELL_LIB_SLOW) $(SRAM_DIR)/lib/RM_IHPSG13_1P_512x32_c2_bm_bist_slow_1p08V_125C.lib
FLAGS_interp =
JOB_interp   = tools/mutant_interp.yaml

# The interpolator with line_end_index shown only while line_end is high
TOP_observed   = interp_observed
FILES_observed = $(MUTANT_CASES)/interp_observed.sv $(FILES_interp)
LIBS_observed  = $(LIBS_interp)
FLAGS_observed =
JOB_observed   = tools/mutant_interp.yaml

TOP_core   = wrp_core
FILES_core = $(filter-out rtl/dolerite_wrp.sv,$(VERILOG_FILES))
LIBS_core  = $(STDCELL_LIB_SLOW) $(SRAM_LIBS_SLOW)
FLAGS_core =
JOB_core   = tools/mutant_core.yaml

# The video input capture on PCLK_IN alone
TOP_vin   = vin_capture
FILES_vin = rtl/vin_capture.sv
LIBS_vin  = $(STDCELL_LIB_SLOW)
FLAGS_vin =
JOB_vin   = tools/mutant_vin.yaml

# The interpolator of release 2.3's patched copy (make r23-src writes it)
TOP_interp23   = mesh_interp
FILES_interp23 = $(addprefix $(R23_DIR)/src/rtl/,mesh_interp.sv sram_512x32.sv mbist_collar.sv)
LIBS_interp23  = $(LIBS_interp)
FLAGS_interp23 =
JOB_interp23   = tools/mutant_interp.yaml

# The core around an interpolator of any behaviour
TOP_boxed   = wrp_core
FILES_boxed = $(FILES_core)
LIBS_boxed  = $(LIBS_core)
FLAGS_boxed = --blackbox mesh_interp
JOB_boxed   = tools/mutant_core.yaml

# ------------------------------------------------------------------------------
# Proofs
# ------------------------------------------------------------------------------

# Each line is name, scope, patch (none for the unmutated RTL), expected exit
# and a line that the log must hold (none for no such line). The pins of
# mesh_interp show m94 (pix_v in phases 1 and 2) and m02 (line_end_index
# without line_end), so m94 is proved at the core pins. m02 is left undecided
# there after 2400 s, so it is proved in two steps: the interpolator equal with
# the index shown only under line_end, and the core equal whatever the index
# holds without line_end. m35 changes only when carry_kind_q loads, which
# matters only while carry_valid_q is set. The interp bad case is a mutant that
# the bench catches, which must be found unequal at frame_abort. The vin bad
# case moves the same inverted compare into the clear of carry_valid_q too,
# which must be found unequal at fifo_word. m29 of the 2.3 draw sets waiting
# for a blank line marker too, which only adds to the load count of a line
# that the marker closes in the same cycle, and whose count is not kept. Its
# proof ended undecided after 836 s (run r47), so it fails here and the
# mutant stands as a survivor.
MUTANT_PROOFS = \
  interp_original:interp:none:0:none \
  m24_fetch_idle_sent:interp:m24_fetch_idle_sent.patch:0:none \
  m93_token_pixel_match:interp:m93_token_pixel_match.patch:0:none \
  m103_base_y_first_column:interp:m103_base_y_first_column.patch:0:none \
  core_original:core:none:0:none \
  m94_pix_v_every_phase:core:m94_pix_v_every_phase.patch:0:none \
  observed_original:observed:none:0:none \
  m02_token_row_match:observed:m02_token_row_match.patch:0:none \
  boxed_original:boxed:none:0:none \
  core_index_masked:boxed:core_index_masked.patch:0:none \
  vin_original:vin:none:0:none \
  m35_carry_kind_marker:vin:m35_carry_kind_marker.patch:0:none \
  m101_abort_dropped:interp:m101_abort_dropped.patch:1:frame_abort \
  carry_clear_on_marker:vin:carry_clear_on_marker.patch:1:fifo_word \
  interp23_original:interp23:none:0:none \
  m29_marker_waiting:interp23:m29_marker_waiting.patch:0:none

MUTANT_NAMES  = $(foreach proof,$(MUTANT_PROOFS),$(firstword $(subst :, ,$(proof))))
MUTANT_SCOPES = interp core observed boxed vin interp23

# Every proof runs even when one before it fails, and the target fails if any
# did. results.txt keeps one line for each.
mutant-proofs:
	@rm -rf $(MUTANT_DIR)
	@mkdir -p $(MUTANT_DIR)
	@status=0; \
	for scope in $(MUTANT_SCOPES); do \
	  $(MAKE) --no-print-directory mutant-bridge-$$scope || status=1; \
	done; \
	for proof in $(MUTANT_NAMES); do \
	  $(MAKE) --no-print-directory mutant-proof-$$proof || status=1; \
	done; \
	echo "mutant proofs:"; \
	cat $(MUTANT_DIR)/results.txt; \
	exit $$status

# ------------------------------------------------------------------------------
# Bridge netlists
# ------------------------------------------------------------------------------

# A mutant reference is proved against a netlist of the unmutated scope, and the
# unmutated RTL against the same netlist under the same job. Both claims hold
# from reset, so together they prove the mutant equal to the original.
mutant-bridge-%:
	@rm -rf $(MUTANT_DIR)/$*/bridge
	@mkdir -p $(MUTANT_DIR)/$*/bridge
	@echo "synthesizing the $* bridge netlist"
	@$(MUTANT_BIND) gatesyn --top $(TOP_$*) $(foreach lib,$(LIBS_$*),--lib $(lib)) --lef $(TECH_LEF) $(FLAGS_$*) \
	  --threads $(MUTANT_THREADS) --period 10000 $(foreach cell,$(SYNTH_DONT_USE),--dont-use '$(cell)') \
	  --same-polarity --registers keep --stages $(MUTANT_DIR)/$*/bridge/stages \
	  -o $(MUTANT_DIR)/$*/bridge/net.v $(FILES_$*) > $(MUTANT_DIR)/$*/bridge/synth.log 2>&1 \
	  || { tail -20 $(MUTANT_DIR)/$*/bridge/synth.log; echo "$* bridge netlist not written"; exit 1; }

# ------------------------------------------------------------------------------
# One proof
# ------------------------------------------------------------------------------

# The checker refuses paths through a symbolic link, such as build/, and inputs
# in its own folder, so it runs in the resolved folder with its inputs in in/.
# Exit 0 is equivalent, 1 unequal and 2 undecided, which never passes.
# proof_field(name, field number)
proof_field = $(word $(2),$(subst :, ,$(filter $(1):%,$(MUTANT_PROOFS))))

mutant-proof-%:
	$(eval name   := $*)
	$(eval scope  := $(call proof_field,$*,2))
	$(eval case   := $(call proof_field,$*,3))
	$(eval expect := $(call proof_field,$*,4))
	$(eval point  := $(call proof_field,$*,5))
	@test -n "$(scope)" || { echo "$*: not in MUTANT_PROOFS"; exit 1; }
	@test -s $(MUTANT_DIR)/$(scope)/bridge/net.v \
	  || { echo "$(name): no $(scope) bridge netlist"; \
	       echo "$(name) $(scope) no bridge netlist, FAIL" >> $(MUTANT_DIR)/results.txt; exit 1; }
	@set -e; \
	work=$$(readlink -f $(MUTANT_DIR)/$(scope))/$(name); \
	rm -rf $$work; \
	mkdir -p $$work/in $$work/rtl; \
	cp $(FILES_$(scope)) $$work/rtl/; \
	if [ "$(case)" != none ]; then \
	  patch -s -d $$work/rtl -p1 < $(MUTANT_CASES)/$(case) \
	    || { echo "$(name): $(case) does not apply to the RTL"; exit 1; }; \
	fi; \
	$(MUTANT_BIND) gatesyn ref --top $(TOP_$(scope)) $(foreach lib,$(LIBS_$(scope)),--lib $(lib)) $(FLAGS_$(scope)) \
	  --all-boxes --threads $(MUTANT_THREADS) -o $$work/in/ref.v --findings $$work/ref.findings \
	  $(addprefix $$work/rtl/,$(notdir $(FILES_$(scope)))) > $$work/ref.log 2>&1 \
	  || { tail -20 $$work/ref.log; echo "$(name): reference not written"; exit 1; }; \
	cp $(MUTANT_DIR)/$(scope)/bridge/net.v $$work/in/net.v; \
	cp -r $(MUTANT_DIR)/$(scope)/bridge/stages $$work/in/stages; \
	libs=""; \
	for lib in $(LIBS_$(scope)); do libs="$$libs, '$$(readlink -f $$lib)'"; done; \
	sed -e "s|LIBERTY_FILES|$${libs#, }|" -e "s|'TOP'|'$(TOP_$(scope))'|" \
	  -e "s|MUTANT_THREADS|$(MUTANT_THREADS)|" -e "s|MUTANT_BUDGET|$(MUTANT_BUDGET)|" \
	  $(JOB_$(scope)) > $$work/job.yaml; \
	echo "$(name): proving at the $(TOP_$(scope)) pins in $$work"; \
	start=$$(date +%s); \
	status=0; \
	(cd $$work && $(MUTANT_BIND) eqcheck --config job.yaml > run.log 2>&1) || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	verdict=$$(grep -o "Verdict: [A-Z-]*" $$work/run.log | tail -1 | sed 's/Verdict: //'); \
	verdict=$${verdict:-none}; \
	if [ "$(point)" != none ] && ! grep -q "Found difference for PO: $(point)" $$work/run.log; then \
	  status="$$status-not-at-$(point)"; \
	fi; \
	if [ "$$status" != "$(expect)" ]; then \
	  grep -E "Found difference|diagnosis|Verdict" $$work/run.log | cut -c 1-300 || true; \
	  printf '%-26s %-8s %-16s exit %s, expected %s, %5s s, FAIL\n' \
	    $(name) $(scope) $$verdict $$status $(expect) $$seconds >> $(MUTANT_DIR)/results.txt; \
	  echo "$(name): exit $$status, expected $(expect), log in $$work/run.log"; \
	  exit 1; \
	fi; \
	printf '%-26s %-8s %-16s exit %s as expected, %5s s\n' \
	  $(name) $(scope) $$verdict $$status $$seconds >> $(MUTANT_DIR)/results.txt; \
	echo "$(name): $$verdict, exit $$status as expected, $$seconds s"
