# ==============================================================================
# spare_report.mk
# Spare report and spare list view of release 2.2
# ==============================================================================

# These rules read the layout of the 2.2 folder and never build it, so each
# one first requires its input files and names the target that makes them.

SPARE_REPORT_SCRIPT = scripts/spare_report.tcl
SPARE_LIST_SCRIPT   = scripts/spare_list.tcl
SPARE_CASE_DIR      = tests/cases/spare_report
SPARE_LOG_DIR       = $(SPARE_DIR)/logs
SPARE_CASE_WORK     = $(SPARE_DIR)/cases/spare_report
SPARE_PLACES_FILE   = $(SPARE_DIR)/4_spare_places.txt
SPARE_LIST_VIEW     = $(SPARE_DIR)/views/dolerite_wrp_spares.txt

SPARE_PLACED_INPUTS = $(SPARE_DIR)/4_dpl.def $(SPARE_DIR)/4_scan_chains.txt $(SPARE_PLACES_FILE)
SPARE_FINAL_INPUTS  = $(SPARE_DIR)/6_final.def $(SPARE_DIR)/5_scan_chains.txt $(SPARE_PLACES_FILE)

# flow/spare.mk is read only inside the 2.2 build, so the distance rule is
# taken from its text to keep the figure in one place.
SPARE_RULE_DISTANCE = $(shell sed -n 's/^export SPARE_DISTANCE *= *\([0-9.][0-9.]*\) *$$/\1/p' flow/spare.mk)

SPARE_DEF_CASES   = spare_removed.sed spare_moved.awk spare_resized.sed input_untied.sed \
                    tie_overloaded.py cell_far.awk scan_enable_inverted.py
SPARE_PLACES_CASE = places_unreadable.awk
SPARE_LIST_CASE   = spare_list_moved.awk

.PHONY: spare-report-placed spare-report spare-report-case
.PHONY: spare-list spare-list-check spare-list-check-case

# ------------------------------------------------------------------------------
# Helpers
# ------------------------------------------------------------------------------

# spare_inputs(files)
define spare_inputs
	@for file in $(1); do \
	  test -f $$file || { echo "$@: $$file is missing (make spare-place or spare-backend builds it)"; exit 1; }; \
	done
	@test -n "$(SPARE_RULE_DISTANCE)" || { echo "$@: flow/spare.mk sets no SPARE_DISTANCE"; exit 1; }
	@mkdir -p $(SPARE_LOG_DIR)
endef

# spare_edit(case, input, output): a case is a sed or awk script or a Python program
spare_edit = case $(1) in \
	  *.sed) sed -f $(1) $(2) > $(3) ;; \
	  *.awk) awk -f $(1) $(2) > $(3) ;; \
	  *.py) python3 $(1) $(2) $(3) ;; \
	  *) false ;; \
	esac

# spare_report_env(def, chain report, places, output)
spare_report_env = INPUT_DEF=$(1) SCAN_CHAIN_REPORT=$(2) SPARE_PLACES=$(3) SPARE_REPORT=$(4) \
                   SPARE_DISTANCE=$(SPARE_RULE_DISTANCE)

# run_spare_report(def, chain report, output, log name)
define run_spare_report
	@mkdir -p $(dir $(3))
	@$(call spare_report_env,$(abspath $(1)),$(abspath $(2)),$(abspath $(SPARE_PLACES_FILE)),$(abspath $(3))) \
	$(OPEN_TOOL) $(SPARE_REPORT_SCRIPT) > $(SPARE_LOG_DIR)/$(4).log 2>&1 \
	  || { grep "^FAIL:\|^spare-report:" $(SPARE_LOG_DIR)/$(4).log || tail -20 $(SPARE_LOG_DIR)/$(4).log; exit 1; }
	@grep "^spare-report:" $(SPARE_LOG_DIR)/$(4).log
endef

# spare_report_cases(cases, file that they edit, def or places): each edited
# copy must differ from the file and fail the report with its own message,
# while the other input stays that of the placed layout.
define spare_report_cases
	@for case in $(1); do \
	  name=$${case%.*}; \
	  copy=$(abspath $(SPARE_CASE_WORK))/$$name.$(3); \
	  log=$(SPARE_LOG_DIR)/spare_report_case_$$name.log; \
	  message=$$(sed -n 's/^# Message: //p' $(SPARE_CASE_DIR)/$$case); \
	  test -n "$$message" || { echo "spare-report-case: $$case gives no message"; exit 1; }; \
	  $(call spare_edit,$(SPARE_CASE_DIR)/$$case,$(2),$$copy) \
	    || { echo "spare-report-case: $$case did not run"; exit 1; }; \
	  ! cmp -s $(2) $$copy || { echo "spare-report-case: $$case changes nothing"; exit 1; }; \
	  def=$(abspath $(SPARE_DIR))/4_dpl.def; \
	  places=$(abspath $(SPARE_PLACES_FILE)); \
	  $(3)=$$copy; \
	  $(call spare_report_env,$$def,$(abspath $(SPARE_DIR))/4_scan_chains.txt,$$places,$(abspath $(SPARE_CASE_WORK))/$$name.txt) \
	    $(OPEN_TOOL) $(SPARE_REPORT_SCRIPT) > $$log 2>&1 \
	    && { echo "spare-report-case: $$case passed"; exit 1; }; \
	  grep -xF "$$message" $$log \
	    || { echo "spare-report-case: $$case failed without \"$$message\""; exit 1; }; \
	  rm -f $$copy; \
	done
endef

# run_spare_list(view, log name, read-back)
define run_spare_list
	@mkdir -p $(dir $(1))
	@INPUT_DEF=$(abspath $(SPARE_DIR))/6_final.def SPARE_LIST=$(abspath $(1)) SPARE_LIST_CHECK=$(3) \
	$(OPEN_TOOL) $(SPARE_LIST_SCRIPT) > $(SPARE_LOG_DIR)/$(2).log 2>&1 \
	  || { grep "^spare-list:" $(SPARE_LOG_DIR)/$(2).log || tail -20 $(SPARE_LOG_DIR)/$(2).log; exit 1; }
	@grep "^spare-list:" $(SPARE_LOG_DIR)/$(2).log
endef

# ------------------------------------------------------------------------------
# Spare report
# ------------------------------------------------------------------------------

spare-report-placed:
	$(call spare_inputs,$(SPARE_PLACED_INPUTS))
	$(call run_spare_report,$(SPARE_DIR)/4_dpl.def,$(SPARE_DIR)/4_scan_chains.txt,$(SPARE_DIR)/reports/spare_report_placed.txt,spare_report_placed)

spare-report:
	$(call spare_inputs,$(SPARE_FINAL_INPUTS))
	$(call run_spare_report,$(SPARE_DIR)/6_final.def,$(SPARE_DIR)/5_scan_chains.txt,$(SPARE_DIR)/reports/spare_report.txt,spare_report)

# The placed layout must pass before its edited copies are read.
spare-report-case:
	$(call spare_inputs,$(SPARE_PLACED_INPUTS))
	@mkdir -p $(SPARE_CASE_WORK)
	$(call run_spare_report,$(SPARE_DIR)/4_dpl.def,$(SPARE_DIR)/4_scan_chains.txt,$(SPARE_CASE_WORK)/clean.txt,spare_report_case_clean)
	$(call spare_report_cases,$(SPARE_DEF_CASES),$(SPARE_DIR)/4_dpl.def,def)
	$(call spare_report_cases,$(SPARE_PLACES_CASE),$(SPARE_PLACES_FILE),places)
	@echo "spare-report-case: $(words $(SPARE_DEF_CASES) $(SPARE_PLACES_CASE)) cases fail with their messages"

# ------------------------------------------------------------------------------
# Spare list view
# ------------------------------------------------------------------------------

spare-list:
	$(call spare_inputs,$(SPARE_DIR)/6_final.def)
	$(call run_spare_list,$(SPARE_LIST_VIEW),spare_list,0)

spare-list-check:
	$(call spare_inputs,$(SPARE_DIR)/6_final.def $(SPARE_LIST_VIEW))
	$(call run_spare_list,$(SPARE_LIST_VIEW),spare_list_check,1)

# The view must read back before its damaged copy is tried.
spare-list-check-case:
	$(call spare_inputs,$(SPARE_DIR)/6_final.def $(SPARE_LIST_VIEW))
	$(call run_spare_list,$(SPARE_LIST_VIEW),spare_list_check,1)
	@mkdir -p $(SPARE_CASE_WORK)
	@message=$$(sed -n 's/^# Message: //p' $(SPARE_CASE_DIR)/$(SPARE_LIST_CASE)); \
	copy=$(abspath $(SPARE_CASE_WORK))/$(basename $(SPARE_LIST_CASE)).txt; \
	log=$(SPARE_LOG_DIR)/spare_list_check_case.log; \
	test -n "$$message" || { echo "spare-list-check-case: $(SPARE_LIST_CASE) gives no message"; exit 1; }; \
	$(call spare_edit,$(SPARE_CASE_DIR)/$(SPARE_LIST_CASE),$(SPARE_LIST_VIEW),$$copy) \
	  || { echo "spare-list-check-case: $(SPARE_LIST_CASE) did not run"; exit 1; }; \
	! cmp -s $(SPARE_LIST_VIEW) $$copy \
	  || { echo "spare-list-check-case: $(SPARE_LIST_CASE) changes nothing"; exit 1; }; \
	INPUT_DEF=$(abspath $(SPARE_DIR))/6_final.def SPARE_LIST=$$copy SPARE_LIST_CHECK=1 \
	  $(OPEN_TOOL) $(SPARE_LIST_SCRIPT) > $$log 2>&1 \
	  && { echo "spare-list-check-case: the damaged view passed"; exit 1; }; \
	grep -xF "$$message" $$log \
	  || { echo "spare-list-check-case: the damaged view failed without \"$$message\""; exit 1; }; \
	rm -f $$copy
