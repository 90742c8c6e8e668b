# ==============================================================================
# eco.mk
# Tool commands of the frame_count ECO on release 1.0
# ==============================================================================

# Included from the top Makefile after the flow, verify and views includes. The
# 1.0 sources stay as they are. The patches in eco/frame_count/ are applied to a
# copy, which is synthesized with the unchanged script, and the ECO script
# brings that netlist into the routed 1.0 database.

ECO_NAME     = frame_count
ECO_DIR      = build/eco/$(ECO_NAME)
ECO_SRC      = $(ECO_DIR)/src
ECO_PATCHES  = $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_SOURCES  = $(shell find rtl tb tests scripts -type f | LC_ALL=C sort) design.json
ECO_STAMPS   = $(ECO_DIR)/stamps
ECO_LOG_DIR  = $(ECO_DIR)/logs
ECO_START_DB = $(BUILD_DIR)/6_final.odb

# The ECO's result takes the final stage's names in its own folder, so that the
# targets of the final layout (GDS, views, pinout, project checks) serve it with
# BUILD_DIR set to that folder. Its inputs are marked old there, so that no
# flow stage of 1.0 starts in it.
ECO_FINAL    = $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v \
               $(ECO_DIR)/6_final.sdc $(ECO_DIR)/5_scan_chains.txt
ECO_MAKE     = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) \
               VERILOG_FILES='$$(sort $$(wildcard $(ECO_SRC)/rtl/*.sv))' \
               -o $(ECO_DIR)/1_synth.v $(foreach file,$(ECO_FINAL),-o $(file))

# The ECO's rules stand only in the top make. Inside ECO_MAKE the ECO folder
# is the build folder, and the final layout's rules serve it.
ifneq ($(BUILD_DIR),$(ECO_DIR))

.PHONY: eco-src eco-synth eco-layout eco-gds eco eco-verify eco-check-floorplan eco-check-floorplan-case eco-views eco-views-check eco-views-check-case
.PHONY: eco-pinout eco-pinout-check eco-pinout-check-case eco-except eco-except-check eco-except-check-case eco-picture

# ------------------------------------------------------------------------------
# Patched sources
# ------------------------------------------------------------------------------

$(ECO_STAMPS)/src: $(ECO_PATCHES) $(ECO_SOURCES) FORCE
	$(call stamp,$(ECO_PATCHES) $(ECO_SOURCES),ECO_NAME)

# The copy holds the RTL, the benches, the tests and the check scripts, each patch applied in
# name order. Its design file names the copy, so that sign-off reads the
# patched RTL and bench. Release 2.0 makes a copy of its own by the same recipe.
# The copy is made only when the stamp of its inputs changes, and then beside
# the old one, which it replaces by two renames, so that a run that reads the
# old copy meanwhile finds every file. A period as third argument sets the core
# clock of the design file, and patches as fourth argument are applied after
# those of frame_count.
# patched_copy(copy folder, design file[, core period[, later patches]])
define patched_copy
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patches in eco/$(ECO_NAME)"; exit 1; }
	@rm -rf $(1).new $(1).old && mkdir -p $(1).new
	@cp -r rtl tb tests scripts design.json $(1).new/
	@for patch in $(ECO_PATCHES) $(4); do \
	  echo "eco: applying $$patch"; \
	  patch -s -p1 -d $(1).new --no-backup-if-mismatch < $$patch \
	    || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@if find $(1).new -name "*.rej" -o -name "*.orig" | grep .; then echo "eco: rejected hunks"; exit 1; fi
	@sed -e 's#"\(rtl\|tb\)/#"$(1)/\1/#' $(1).new/design.json > $(2).tmp
	@if grep -E '"(rtl|tb)/' $(2).tmp; then echo "eco: design file still names the 1.0 sources"; exit 1; fi
	$(if $(3),@python3 scripts/design_period.py $(2).tmp CORE_CLK $(3))
	@if [ -d $(1) ]; then mv $(1) $(1).old; fi
	@mv $(1).new $(1)
	@rm -rf $(1).old
	@mv $(2).tmp $(2)
endef

$(ECO_DIR)/design.json: $(ECO_STAMPS)/src
	$(call patched_copy,$(ECO_SRC),$@)

eco-src: $(ECO_DIR)/design.json

# ------------------------------------------------------------------------------
# Synthesis of the copy
# ------------------------------------------------------------------------------

eco-synth: $(ECO_DIR)/design.json
	@$(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) \
	  VERILOG_FILES='$$(sort $$(wildcard $(ECO_SRC)/rtl/*.sv))' synth

$(ECO_DIR)/1_synth.v: eco-synth

# ------------------------------------------------------------------------------
# ECO on the routed database
# ------------------------------------------------------------------------------

ECO_SCRIPTS = $(FLOW_DIR)/eco_cones.tcl $(FLOW_DIR)/eco_frame_count.tcl
ECO_VARS    = $(CORNER_VARS) REPAIR_DESIGN_ARGS SLEW_MARGIN CAP_MARGIN MAX_WIRE_LENGTH FILL_CELLS \
              DETAILED_ROUTE_ARGS DIODE_CELL ANTENNA_RATIO_MARGIN ECO_NEW_CELLS ECO_CHANGED_REGISTERS \
              FRAME_COUNT_SETUP_MARGIN FRAME_COUNT_HOLD_MARGIN SCAN_CHAINS IO_BONDPAD_NAME

$(ECO_STAMPS)/cones: $(ECO_DIR)/1_synth.v $(FLOW_DIR)/load.tcl $(FLOW_DIR)/eco_cones.tcl $(SDC_FILE) FORCE
	$(call stamp,$(filter-out FORCE,$^),$(VIEW_VARS) ECO_NEW_CELLS ECO_CHANGED_REGISTERS)

$(ECO_STAMPS)/layout: $(ECO_START_DB) $(BUILD_DIR)/5_scan_chains.txt $(ECO_DIR)/eco_cones.tcl \
  $(FINISH_COMMON) $(FLOW_DIR)/eco_frame_count.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),$(ECO_VARS))

# First session: the new netlist alone, from which the cones of the new and
# changed registers are written out as data for the second.
$(ECO_DIR)/eco_cones.tcl: $(ECO_STAMPS)/cones
	@mkdir -p $(ECO_LOG_DIR)
	@echo "eco_cones: $(LAYOUT_TOOL) flow/eco_cones.tcl, log in $(ECO_LOG_DIR)/eco_cones.log"
	@INPUT_NETLIST=$(abspath $(ECO_DIR))/1_synth.v OUTPUT_CONES=$(abspath $@).tmp \
	SDC_FILE=$(abspath $(SDC_FILE)) \
	$(LAYOUT_TOOL) $(FLOW_DIR)/eco_cones.tcl > $(ECO_LOG_DIR)/eco_cones.log 2>&1 \
	  || { grep -E "ERROR|Error" $(ECO_LOG_DIR)/eco_cones.log | tail -20; tail -20 $(ECO_LOG_DIR)/eco_cones.log; exit 1; }
	@grep "^eco_cones:" $(ECO_LOG_DIR)/eco_cones.log
	@mv $@.tmp $@

# Second session: the routed 1.0 database, which is never written back
$(ECO_DIR)/6_final.odb: $(ECO_STAMPS)/layout
	@mkdir -p $(ECO_DIR)/reports $(ECO_LOG_DIR)
	@echo "eco_frame_count: $(LAYOUT_TOOL) flow/eco_frame_count.tcl, log in $(ECO_LOG_DIR)/eco_frame_count.log"
	@CLOCK_TREE_BUILT=1 INPUT_DB=$(abspath $(ECO_START_DB)) INPUT_CONES=$(abspath $(ECO_DIR))/eco_cones.tcl \
	INPUT_CHAINS=$(abspath $(BUILD_DIR))/5_scan_chains.txt SDC_FILE=$(abspath $(SDC_FILE)) \
	REPORTS_DIR=$(abspath $(ECO_DIR))/reports OUTPUT_DB=$(abspath $@).tmp \
	OUTPUT_DEF=$(abspath $(ECO_DIR))/6_final.def OUTPUT_NETLIST=$(abspath $(ECO_DIR))/6_final.v \
	OUTPUT_SDC=$(abspath $(ECO_DIR))/6_final.sdc OUTPUT_CHAINS=$(abspath $(ECO_DIR))/5_scan_chains.txt \
	$(LAYOUT_TOOL) $(FLOW_DIR)/eco_frame_count.tcl > $(ECO_LOG_DIR)/eco_frame_count.log 2>&1 \
	  || { grep -E "ERROR|Error" $(ECO_LOG_DIR)/eco_frame_count.log | tail -20; \
	       tail -20 $(ECO_LOG_DIR)/eco_frame_count.log; exit 1; }
	@grep "^eco:" $(ECO_LOG_DIR)/eco_frame_count.log
	@mv $@.tmp $@

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.sdc $(ECO_DIR)/5_scan_chains.txt: $(ECO_DIR)/6_final.odb

eco-layout: $(ECO_DIR)/6_final.odb

# The GDS is merged and filled by the rules of the final layout, in the ECO's
# folder. Both fill steps work from the whole layout, so they change the fill
# only where the new cells and wires changed the layout.
eco-gds: eco-layout
	@$(ECO_MAKE) $(ECO_DIR)/6_final.gds $(ECO_DIR)/reports/6_final.png

eco: eco-gds eco-picture

# ------------------------------------------------------------------------------
# Project checks, views and pinout of the ECO layout
# ------------------------------------------------------------------------------

# The reset and BIST benches, and the bad cases that the patches touch, come
# from the patched copy. Equivalence proves the ECO netlist against the
# patched RTL, with the stages of its own synthesis as hints.
ECO_CHECK_VARS = VERIFY_DIR=$(ECO_DIR)/verify PLACED_NETLIST=$(ECO_DIR)/6_final.v \
                 RESET_X_BENCH=$(ECO_SRC)/tests/reset_x/reset_x_tb.sv \
                 RESET_X_CASE=$(ECO_SRC)/tests/cases/reset_x/vout_vsync_no_reset.patch \
                 BIST_BENCH=$(ECO_SRC)/tests/bist_netlist/bist_netlist_tb.sv \
                 BIST_STUCK=$(ECO_SRC)/tests/bist_netlist/bist_stuck.sv \
                 BIST_CASE=$(ECO_SRC)/tests/cases/bist_netlist/bank2_macro1_stuck.sv \
                 BIST_STUCK_CASE=$(ECO_SRC)/tests/cases/bist_netlist/bank1_macro1_stuck.sv

eco-verify: eco-gds eco-check-floorplan eco-check-floorplan-case
	@$(ECO_MAKE) $(ECO_CHECK_VARS) verify

# The floorplan check reads the routed ECO layout, where the hold cells of 1.0
# stand on scan hops and on the scan enable tree, so its patched copy follows
# delay cells as it follows buffers.
ECO_FLOORPLAN_CHECK = $(ECO_SRC)/scripts/check_floorplan.tcl

eco-check-floorplan: eco-layout
	INPUT_DEF=$(abspath $(ECO_DIR))/6_final.def $(OPEN_TOOL) $(ECO_FLOORPLAN_CHECK)

eco-check-floorplan-case: $(ECO_DIR)/design.json
	@mkdir -p $(ECO_LOG_DIR)
	! INPUT_DEF=$(CURDIR)/tests/cases/check_floorplan/bad_floorplan.def \
	  $(OPEN_TOOL) $(ECO_FLOORPLAN_CHECK) > $(ECO_LOG_DIR)/check_floorplan_case.log 2>&1
	@grep -c "^FAIL" $(ECO_LOG_DIR)/check_floorplan_case.log

eco-views: eco-gds
	@$(ECO_MAKE) views

eco-views-check: eco-views
	@$(ECO_MAKE) views-check

eco-views-check-case: eco-views
	@$(ECO_MAKE) views-check-case

# The 1.1 pinout comes from the ECO layout and its chain report, by the script
# of the 1.0 pinout. Only its banner and title are set to the release.
ECO_PINOUT_DOC = doc/pinout_1_1.rst
ECO_PINOUT_DIR = $(ECO_DIR)/pinout
ECO_PINOUT_SED = -e 's/^\.\. pinout\.rst$$/.. pinout_1_1.rst/' \
                 -e 's/^Dolerite-WRP pad list and pinout$$/Dolerite-WRP release 1.1 pad list and pinout/' \
                 -e 's/^================================$$/============================================/'

define eco_pinout_write
	$(call run_pinout,$(ECO_DIR)/6_final.def,$(ECO_DIR)/5_scan_chains.txt,$(ECO_PINOUT_DIR)/generated.rst,eco_pinout)
	@sed $(ECO_PINOUT_SED) $(ECO_PINOUT_DIR)/generated.rst > $(1)
	@grep -q "^Dolerite-WRP release 1.1 pad list and pinout$$" $(1) || { echo "eco-pinout: title not set"; exit 1; }
endef

eco-pinout: eco-layout
	$(call eco_pinout_write,$(ECO_PINOUT_DOC))

eco-pinout-check: eco-layout
	$(call eco_pinout_write,$(ECO_PINOUT_DIR)/pinout_1_1.rst)
	@diff -u $(ECO_PINOUT_DOC) $(ECO_PINOUT_DIR)/pinout_1_1.rst \
	  || { echo "eco-pinout-check: $(ECO_PINOUT_DOC) differs from the pinout of the ECO layout"; exit 1; }
	@echo "eco-pinout-check: $(ECO_PINOUT_DOC) matches the ECO layout"

# A copy of the 1.1 pinout with two pads swapped must fail the comparison.
eco-pinout-check-case: eco-layout
	$(call eco_pinout_write,$(ECO_PINOUT_DIR)/pinout_1_1.rst)
	@sed -f $(PINOUT_CASE_DIR)/swapped_pads.sed $(ECO_PINOUT_DOC) > $(ECO_PINOUT_DIR)/swapped_pads.rst
	@! cmp -s $(ECO_PINOUT_DOC) $(ECO_PINOUT_DIR)/swapped_pads.rst \
	  || { echo "eco-pinout-check-case: swapped_pads.sed changes nothing"; exit 1; }
	@! diff -q $(ECO_PINOUT_DIR)/swapped_pads.rst $(ECO_PINOUT_DIR)/pinout_1_1.rst > /dev/null \
	  || { echo "eco-pinout-check-case: the swapped copy matches the ECO layout"; exit 1; }
	@echo "eco-pinout-check-case: the swapped copy differs from the ECO layout"

endif

# ------------------------------------------------------------------------------
# Frozen exceptions
# ------------------------------------------------------------------------------

# Sign-off's frozen check names each removed gate, so the exceptions are
# written from the ECO's change report into a file that the configuration
# includes. make signoff checks that the committed file matches the layout.
ECO_EXCEPT_TOML = signoff/dolerite_wrp_frame_count.except.toml

ifneq ($(BUILD_DIR),$(ECO_DIR))

define eco_except_write
	@mkdir -p $(ECO_DIR)
	@awk -v new="$(ECO_NEW_CELLS)" -v file=$(notdir $(ECO_EXCEPT_TOML)) -f scripts/eco_except.awk \
	  $(ECO_DIR)/reports/eco_changes.txt > $(1)
endef

eco-except: eco-layout
	$(call eco_except_write,$(ECO_EXCEPT_TOML))

eco-except-check: eco-layout
	$(call eco_except_write,$(ECO_DIR)/except.toml)
	@diff -u $(ECO_EXCEPT_TOML) $(ECO_DIR)/except.toml \
	  || { echo "eco-except-check: $(ECO_EXCEPT_TOML) differs from the ECO's change report"; exit 1; }
	@echo "eco-except-check: $(ECO_EXCEPT_TOML) matches the ECO's change report"

endif

ifneq ($(BUILD_DIR),$(ECO_DIR))

# A copy of the exceptions without one removed gate must fail the comparison.
eco-except-check-case: eco-layout
	$(call eco_except_write,$(ECO_DIR)/except.toml)
	@awk '/^  "_[0-9]+_",$$/ && !done { done = 1; next } { print }' $(ECO_EXCEPT_TOML) > $(ECO_DIR)/except_short.toml
	@! cmp -s $(ECO_EXCEPT_TOML) $(ECO_DIR)/except_short.toml \
	  || { echo "eco-except-check-case: the copy lost no gate"; exit 1; }
	@! diff -q $(ECO_DIR)/except_short.toml $(ECO_DIR)/except.toml > /dev/null \
	  || { echo "eco-except-check-case: the short copy matches the change report"; exit 1; }
	@echo "eco-except-check-case: the copy without one gate differs from the change report"

endif

ifneq ($(BUILD_DIR),$(ECO_DIR))

# Picture of the layout around the new cells, which are highlighted
eco-picture: $(ECO_DIR)/reports/eco_cells.png

$(ECO_DIR)/reports/eco_cells.png: $(ECO_DIR)/6_final.odb $(FLOW_DIR)/eco_picture.tcl
	@mkdir -p $(@D) $(ECO_LOG_DIR)
	QT_QPA_PLATFORM=offscreen INPUT_DEF=$(abspath $(ECO_DIR))/6_final.def \
	ECO_CHANGES=$(abspath $(ECO_DIR))/reports/eco_changes.txt PICTURE=$(abspath $@) \
	openroad -gui -exit -no_splash -no_init $(FLOW_DIR)/eco_picture.tcl > $(ECO_LOG_DIR)/eco_picture.log 2>&1 \
	  || { tail -20 $(ECO_LOG_DIR)/eco_picture.log; exit 1; }
	@grep "^eco_picture:" $(ECO_LOG_DIR)/eco_picture.log

endif
