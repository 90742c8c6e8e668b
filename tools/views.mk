# ==============================================================================
# views.mk
# Tool commands of the hand-off views and their read-backs
# ==============================================================================

# Included from the top Makefile after finish.mk, which sets the final layout
# and the corners of the views.

VIEWS_DIR      = build/views
VIEWS_WORK_DIR = $(BUILD_DIR)/views
VIEWS_CASE_DIR = $(VIEWS_WORK_DIR)/case
VIEWS_CASES    = tests/cases/views

TIMER = sta -no_init -no_splash -exit

VIEW_MODES         = $(filter-out %.sdc,$(TIMING_MODES))
VIEW_GDS           = $(VIEWS_DIR)/$(DESIGN_NAME).gds
VIEW_LEF           = $(VIEWS_DIR)/$(DESIGN_NAME).lef
VIEW_NETLIST       = $(VIEWS_DIR)/$(DESIGN_NAME).v
VIEW_POWER_NETLIST = $(VIEWS_DIR)/$(DESIGN_NAME)_power.v
VIEW_SDCS          = $(VIEW_MODES:%=$(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc)
VIEW_LIBERTY       = $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN_NAME)_%.lib)
VIEW_SPEFS         = $(VIEW_CORNERS:%=$(VIEWS_DIR)/$(DESIGN_NAME)_%.spef)
VIEW_FILES         = $(VIEW_GDS) $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_POWER_NETLIST) $(VIEW_SDCS) \
                     $(VIEW_LIBERTY) $(VIEW_SPEFS)

FINAL_DB        = $(BUILD_DIR)/6_final.odb
FINAL_DEF       = $(BUILD_DIR)/6_final.def
MODEL_SDC       = $(VIEWS_WORK_DIR)/model_sdc/$(MODEL_MODE).sdc
VIEW_EXTRACTION = $(VIEWS_WORK_DIR)/extraction.spef

.PHONY: views views-check views-check-case
.PHONY: views-check-netlist views-check-liberty views-check-spef views-check-sdc views-check-gds
.PHONY: views-case-netlist views-case-lef views-case-liberty views-case-liberty-cap views-case-spef
.PHONY: views-case-sdc views-case-gds

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES) | awk '{printf "%12d  %s\n", $$5, $$NF}'

# ------------------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------------------

# A view is written again when the hash of its inputs changes, as a flow stage
# is, so a touched database starts nothing.
MODEL_STAMPS = $(VIEW_CORNERS:%=$(STAMP_DIR)/views_model_%)

$(STAMP_DIR)/views_gds: $(BUILD_DIR)/6_final.gds FORCE
	$(call stamp,$(filter-out FORCE,$^),)

$(STAMP_DIR)/views_lef: $(FINAL_DB) $(FLOW_DIR)/views_lef.tcl $(FLOW_DIR)/views_pads.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),DESIGN_NAME IO_BONDPAD_NAME)

$(STAMP_DIR)/views_netlist: $(FINAL_DB) $(FLOW_DIR)/views_netlist.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),IO_BONDPAD_NAME FILL_CELLS)

$(STAMP_DIR)/views_sdc: $(FINAL_DB) $(FLOW_DIR)/views_sdc.tcl $(wildcard constraints/*.sdc) FORCE
	$(call stamp,$(filter-out FORCE,$^),DESIGN_NAME LIB_FILES TIMING_MODES)

$(STAMP_DIR)/views_model_sdc: $(wildcard constraints/*.sdc) FORCE
	$(call stamp,$(filter-out FORCE,$^),)

$(STAMP_DIR)/views_spef: $(FINAL_DEF) $(FLOW_DIR)/views_spef.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(VIEW_VARS) IO_BONDPAD_NAME FILL_CELLS)

$(MODEL_STAMPS): $(STAMP_DIR)/views_model_%: $(FINAL_DB) $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef \
  $(FLOW_DIR)/views_corner.tcl $(MODEL_SDC) $(wildcard constraints/*.sdc) FORCE
	$(call stamp,$(filter-out FORCE,$^),DESIGN_NAME NUM_CORES VIEW_LIBS_$*)

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

# write_view(script, log, variables): one laypnr session on the final database,
# which is never written back
define write_view
	@mkdir -p $(VIEWS_DIR) $(LOG_DIR)
	@echo "$(2): $(LAYOUT_TOOL) flow/$(1).tcl, log in $(LOG_DIR)/$(2).log"
	@INPUT_DB=$(abspath $(FINAL_DB)) $(3) \
	$(LAYOUT_TOOL) $(FLOW_DIR)/$(1).tcl > $(LOG_DIR)/$(2).log 2>&1 \
	  || { grep -E "ERROR|Error" $(LOG_DIR)/$(2).log | tail -20; tail -20 $(LOG_DIR)/$(2).log; exit 1; }
endef

# The GDS is the file that sign-off's DRC and LVS read.
$(VIEW_GDS): $(STAMP_DIR)/views_gds
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/6_final.gds $@.tmp
	@mv $@.tmp $@

$(VIEW_LEF): $(STAMP_DIR)/views_lef
	$(call write_view,views_lef,views_lef,OUTPUT_LEF=$(abspath $@).tmp)
	@grep "^views_lef:" $(LOG_DIR)/views_lef.log
	@mv $@.tmp $@

$(VIEW_NETLIST) $(VIEW_POWER_NETLIST) &: $(STAMP_DIR)/views_netlist
	$(call write_view,views_netlist,views_netlist,OUTPUT_NETLIST=$(abspath $(VIEW_NETLIST)).tmp \
	  OUTPUT_POWER_NETLIST=$(abspath $(VIEW_POWER_NETLIST)).tmp)
	@mv $(VIEW_NETLIST).tmp $(VIEW_NETLIST)
	@mv $(VIEW_POWER_NETLIST).tmp $(VIEW_POWER_NETLIST)

$(VIEW_SDCS) &: $(STAMP_DIR)/views_sdc
	@rm -rf $(VIEWS_WORK_DIR)/sdc && mkdir -p $(VIEWS_WORK_DIR)/sdc
	$(call write_view,views_sdc,views_sdc,OUTPUT_DIR=$(abspath $(VIEWS_WORK_DIR))/sdc)
	@mv $(VIEW_MODES:%=$(VIEWS_WORK_DIR)/sdc/$(DESIGN_NAME)_%.sdc) $(VIEWS_DIR)/

# laypnr's extraction refuses the port nets as open once the bond pads are
# removed (RCX-0577), and with the ports moved onto the bond pads it puts about
# 1.6 pF on each of them. OpenROAD's extraction of the DEF leaves the port nets
# without wire, as sign-off's does. The kit's rules hold one process corner, so
# the one extraction serves every corner.
$(VIEW_EXTRACTION): $(STAMP_DIR)/views_spef
	@mkdir -p $(@D) $(LOG_DIR)
	@echo "views_spef: $(OPEN_TOOL) flow/views_spef.tcl, log in $(LOG_DIR)/views_spef.log"
	@INPUT_DEF=$(abspath $(FINAL_DEF)) OUTPUT_SPEF=$(abspath $@).tmp \
	$(OPEN_TOOL) $(FLOW_DIR)/views_spef.tcl > $(LOG_DIR)/views_spef.log 2>&1 \
	  || { grep -E "ERROR|Error" $(LOG_DIR)/views_spef.log | tail -20; tail -20 $(LOG_DIR)/views_spef.log; exit 1; }
	@grep "^views_spef:" $(LOG_DIR)/views_spef.log
	@mv $@.tmp $@

$(VIEW_SPEFS): $(VIEW_EXTRACTION)
	@mkdir -p $(@D)
	cp $< $@.tmp
	@mv $@.tmp $@

# write_timing_model counts an input's driving cell into every arc from that
# input, so the models are written from a copy of the constraints without it.
$(MODEL_SDC): $(STAMP_DIR)/views_model_sdc
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp constraints/*.sdc $(@D)/
	@sed -i '/^set_driving_cell /d' $(@D)/common.sdc
	@if grep -n "set_driving_cell" $(@D)/*.sdc; then echo "model constraints still set a driving cell"; exit 1; fi

# One session for each corner, with only that corner's Liberty read
$(VIEW_LIBERTY): $(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(STAMP_DIR)/views_model_%
	@test -n "$(VIEW_LIBS_$*)" || { echo "no Liberty files for corner $*"; exit 1; }
	$(call write_view,views_corner,views_corner_$*,VIEW_CORNER=$* VIEW_LIB_FILES="$(VIEW_LIBS_$*)" \
	  MODEL_SDC=$(abspath $(MODEL_SDC)) INPUT_SPEF=$(abspath $(VIEWS_DIR)/$(DESIGN_NAME)_$*.spef) \
	  OUTPUT_LIBERTY=$(abspath $@).tmp)
	@mv $@.tmp $@

# ------------------------------------------------------------------------------
# Read-backs
# ------------------------------------------------------------------------------

# Each view is read by a tool other than the one that wrote it: the netlist and
# LEF by openroad, the timing views by sta and the GDS by KLayout.

# check_view(name, variables, command): passes on exit 0 with the verdict line
define check_view
	@mkdir -p $(LOG_DIR) $(VIEWS_WORK_DIR)
	@echo "views-check $(1): log in $(LOG_DIR)/views_check_$(1).log"
	@$(2) $(3) > $(LOG_DIR)/views_check_$(1).log 2>&1; status=$$?; \
	  grep -E "^(pass|FAIL)| late +[0-9.]+ ns early" $(LOG_DIR)/views_check_$(1).log; \
	  if [ $$status -ne 0 ] || ! grep -q "^check_views_[a-z]*: all passed" $(LOG_DIR)/views_check_$(1).log; then \
	    tail -5 $(LOG_DIR)/views_check_$(1).log; echo "views-check $(1): failed with exit $$status"; exit 1; \
	  fi
endef

# check_view_case(name, command that writes the damaged copy, variables,
# command, expected message): the read-back must fail with that message
define check_view_case
	@mkdir -p $(LOG_DIR) $(VIEWS_CASE_DIR)
	@echo "views-check-case $(1): must fail with: $(5)"
	@$(2)
	@if $(3) $(4) > $(LOG_DIR)/views_case_$(1).log 2>&1; then \
	  echo "views-check-case $(1): the damaged copy passed, log in $(LOG_DIR)/views_case_$(1).log"; exit 1; \
	fi
	@grep -m 3 -E "^FAIL: .*$(5)" $(LOG_DIR)/views_case_$(1).log \
	  || { tail -5 $(LOG_DIR)/views_case_$(1).log; \
	       echo "views-check-case $(1): failed without: $(5)"; exit 1; }
endef

views-check: views-check-netlist views-check-liberty views-check-spef views-check-sdc views-check-gds

NETLIST_CHECK = $(OPEN_TOOL) scripts/check_views_netlist.tcl
LIBERTY_CHECK = $(TIMER) scripts/check_views_liberty.tcl
SPEF_CHECK    = $(TIMER) scripts/check_views_spef.tcl
SDC_CHECK     = $(TIMER) scripts/check_views_sdc.tcl
GDS_CHECK     = $(KLAYOUT) -zz -r scripts/check_views_gds.py -rd top_name=$(DESIGN_NAME) \
                -rd die=$(word 3,$(DIE_AREA))

LIBERTY_PAIRS = $(foreach corner,$(VIEW_CORNERS),$(corner) $(abspath $(VIEWS_DIR))/$(DESIGN_NAME)_$(corner).lib)

views-check-netlist: $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_POWER_NETLIST)
	$(call check_view,netlist_power,VIEW_LEF=$(VIEW_LEF) VIEW_NETLIST=$(VIEW_POWER_NETLIST) \
	  SUPPLY_PORTS=1,$(NETLIST_CHECK))
	$(call check_view,netlist,VIEW_LEF=$(VIEW_LEF) VIEW_NETLIST=$(VIEW_NETLIST) SUPPLY_PORTS=0,$(NETLIST_CHECK))

views-check-liberty: $(VIEW_LIBERTY)
	$(call check_view,liberty,VIEW_LIBERTY="$(LIBERTY_PAIRS)" VIEW_WORK_DIR=$(VIEWS_WORK_DIR),$(LIBERTY_CHECK))

views-check-spef: $(VIEW_CORNERS:%=views-check-spef-%)

views-check-spef-%: $(VIEWS_DIR)/$(DESIGN_NAME)_%.spef $(VIEW_NETLIST)
	$(call check_view,spef_$*,VIEW_NETLIST=$(VIEW_NETLIST) VIEW_SPEF=$< PAD_LIBERTY=$(IO_LIB_SLOW),$(SPEF_CHECK))

views-check-sdc: $(VIEW_MODES:%=views-check-sdc-%)

views-check-sdc-%: $(VIEWS_DIR)/$(DESIGN_NAME)_%.sdc $(VIEW_NETLIST)
	$(call check_view,sdc_$*,VIEW_NETLIST=$(VIEW_NETLIST) VIEW_SDC=$<,$(SDC_CHECK))

views-check-gds: $(VIEW_GDS) $(VIEW_LEF)
	$(call check_view,gds,,$(GDS_CHECK) -rd gds=$(abspath $(VIEW_GDS)) -rd lef=$(abspath $(VIEW_LEF)))

# ------------------------------------------------------------------------------
# Damaged copies
# ------------------------------------------------------------------------------

# Each read-back must fail on a copy of its view with one small fault, kept as
# a script in tests/cases/views/.
views-check-case: views-case-netlist views-case-lef views-case-liberty views-case-liberty-cap \
  views-case-spef views-case-sdc views-case-gds

views-case-netlist: $(VIEW_LEF) $(VIEW_POWER_NETLIST)
	$(call check_view_case,netlist,sed -f $(VIEWS_CASES)/netlist_port_renamed.sed $(VIEW_POWER_NETLIST) \
	  > $(VIEWS_CASE_DIR)/netlist.v,VIEW_LEF=$(VIEW_LEF) VIEW_NETLIST=$(VIEWS_CASE_DIR)/netlist.v \
	  SUPPLY_PORTS=1,$(NETLIST_CHECK),pin SCAN_EN of the LEF is not a port of the netlist)

views-case-lef: $(VIEW_LEF) $(VIEW_POWER_NETLIST)
	$(call check_view_case,lef,awk -f $(VIEWS_CASES)/lef_pin_removed.awk $(VIEW_LEF) \
	  > $(VIEWS_CASE_DIR)/chip.lef,VIEW_LEF=$(VIEWS_CASE_DIR)/chip.lef VIEW_NETLIST=$(VIEW_POWER_NETLIST) \
	  SUPPLY_PORTS=1,$(NETLIST_CHECK),the LEF has 68 pins)

# Each Liberty case damages a copy of the slowest model. In the first it loses
# its arcs from PCLK_IN to PCLK_OUT, and in the second its VIN_DE input gets the
# 1.8 pF that the port nets carried when the extraction counted the bond pads.
liberty_case_pairs = $(subst $(abspath $(firstword $(VIEW_LIBERTY))),$(abspath $(VIEWS_CASE_DIR))/$(1),\
                     $(LIBERTY_PAIRS))

views-case-liberty: $(VIEW_LIBERTY)
	$(call check_view_case,liberty,awk -f $(VIEWS_CASES)/liberty_arc_removed.awk $(firstword $(VIEW_LIBERTY)) \
	  > $(VIEWS_CASE_DIR)/model.lib,VIEW_LIBERTY="$(call liberty_case_pairs,model.lib)" \
	  VIEW_WORK_DIR=$(VIEWS_CASE_DIR),$(LIBERTY_CHECK),no arc from PCLK_IN to PCLK_OUT)

views-case-liberty-cap: $(VIEW_LIBERTY)
	$(call check_view_case,liberty_cap,mkdir -p $(VIEWS_CASE_DIR)/cap \
	  && awk -f $(VIEWS_CASES)/liberty_pin_heavy.awk $(firstword $(VIEW_LIBERTY)) > $(VIEWS_CASE_DIR)/model_cap.lib,\
	  VIEW_LIBERTY="$(call liberty_case_pairs,model_cap.lib)" VIEW_WORK_DIR=$(VIEWS_CASE_DIR)/cap,\
	  $(LIBERTY_CHECK),input VIN_DE of the $(firstword $(VIEW_CORNERS)) model has 1.800 pF)

views-case-spef: $(firstword $(VIEW_SPEFS)) $(VIEW_NETLIST)
	$(call check_view_case,spef,awk -f $(VIEWS_CASES)/spef_pad_net_removed.awk $(firstword $(VIEW_SPEFS)) \
	  > $(VIEWS_CASE_DIR)/chip.spef,VIEW_NETLIST=$(VIEW_NETLIST) VIEW_SPEF=$(VIEWS_CASE_DIR)/chip.spef \
	  PAD_LIBERTY=$(IO_LIB_SLOW),$(SPEF_CHECK),driver u_pad_VIN_DE/p2c has loads but no parasitics)

views-case-sdc: $(firstword $(VIEW_SDCS)) $(VIEW_NETLIST)
	$(call check_view_case,sdc,sed -f $(VIEWS_CASES)/sdc_port_renamed.sed $(firstword $(VIEW_SDCS)) \
	  > $(VIEWS_CASE_DIR)/chip.sdc,VIEW_NETLIST=$(VIEW_NETLIST) VIEW_SDC=$(VIEWS_CASE_DIR)/chip.sdc,\
	  $(SDC_CHECK),port 'TEST_MODE_N' not found)

GDS_CASE_CHECK = $(GDS_CHECK) -rd gds=$(abspath $(VIEWS_CASE_DIR))/chip.gds -rd lef=$(abspath $(VIEW_LEF))

views-case-gds: $(VIEW_GDS) $(VIEW_LEF)
	$(call check_view_case,gds,bash $(VIEWS_CASES)/gds_truncated.sh $(VIEW_GDS) $(VIEWS_CASE_DIR)/chip.gds,,\
	  $(GDS_CASE_CHECK),the GDS cannot be read)
