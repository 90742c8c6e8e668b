# ==============================================================================
# Makefile
# Build, test and sign-off targets of Dolerite-WRP
# ==============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := place

# Tool commands of each stage, and the layout settings they include
include tools/tools.mk

# Project checks outside the sign-off command
include tools/verify.mk

# Clock tree, routing, fill and GDS
include tools/finish.mk

# Equivalence proofs of surviving mutants, outside CI
include tools/mutants.mk

# Hand-off views of the final layout and their read-backs
include tools/views.mk

# Functional ECO of release 1.1 on the routed database of release 1.0
include flow/eco.mk
include tools/eco.mk

# Releases 2.0, 2.1 and 2.2 on the compact die: the die settings, read only by
# their builds, the settings of 2.1, which 2.2 shares, those of 2.2 alone, then
# the targets
ifneq ($(filter compact fast spare,$(LAYOUT_VARIANT)),)
include flow/compact.mk
endif
ifneq ($(filter fast spare,$(LAYOUT_VARIANT)),)
include flow/fast.mk
else ifdef CORE_PERIOD
$(error CORE_PERIOD is a setting of the 2.1 and 2.2 builds, and is set outside them)
endif
ifeq ($(LAYOUT_VARIANT),spare)
include flow/spare.mk
endif
ifeq ($(LAYOUT_RELEASE),2.3)
include flow/release_2_3.mk
endif
include tools/compact.mk
include tools/fast.mk
include tools/spare.mk
include tools/metal_eco.mk
include tools/release_2_3.mk

# Sign-off configurations and the databases that they read: release 2.3 is
# the 2.2 die laid out anew with SYNC_INV and the port mends, in
# tools/release_2_3.mk, the SYNC_INV metal ECO on the routed 2.2 database
# stands in tools/metal_eco.mk with 2.2's metal rehearsal, release 2.2 is the
# 120 MHz die laid out anew with spare cells, release 2.1 the die of 2.0 closed at 120 MHz and
# release 2.0 the chip laid out anew on the compact die (all three in
# tools/compact.mk), release 1.0 the routed chip of the
# first die, and release 1.1 the frame_count ECO on it. The timing ECO round of
# 1.0 (make eco_gds) is read by no check or view, so sign-off leaves it out.
SIGNOFF_CONFIG      = signoff/dolerite_wrp.toml
SIGNOFF_DEF         = $(BUILD_DIR)/6_final.def
ECO_SIGNOFF_CONFIG  = signoff/dolerite_wrp_frame_count.toml
ECO_SIGNOFF_DEF     = $(ECO_DIR)/6_final.def
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=

# Power and static drop again with the activity of the March run, on each release
MARCH_CONFIG     = signoff/dolerite_wrp_bist_power.toml
ECO_MARCH_CONFIG = signoff/dolerite_wrp_frame_count_bist_power.toml

# Layouts of releases 1.0 and 1.1 as runs r33 and r35 made them
RELEASE_1X_DIGESTS = runs/release_1x_digests.txt

.PHONY: place model ci lock early bench-signoff signoff release signoff-sync-inv-eco signoff-2-2 release-2-2 signoff-2-1 release-2-1
.PHONY: signoff-2-0 release-2-0
.PHONY: signoff-1x release-1x
.PHONY: check-floorplan fast-period-case
.PHONY: compare-1x compare-1x-case compare-2-0 compare-2-0-case compare-2-1 compare-2-1-case compare-2-2 compare-2-2-case compare-2-3 compare-2-3-case compare-releases
.PHONY: pinout pinout-check pinout-check-case

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

place: place_def place_timing

check-floorplan: check_floorplan check_floorplan_case

# ------------------------------------------------------------------------------
# Pinout
# ------------------------------------------------------------------------------

PINOUT_SCRIPT    = scripts/pinout.tcl
PINOUT_DOC       = doc/pinout.rst
PINOUT_DIR       = $(BUILD_DIR)/pinout
PINOUT_CASE_DIR  = tests/cases/pinout
PINOUT_DEF_CASES = def_no_pad def_no_bond_pad def_no_pin def_pad_in_core def_shared_lead

# run_pinout(def, chain report, output, log name)
define run_pinout
	@mkdir -p $(dir $(3)) $(LOG_DIR)
	@INPUT_DEF=$(abspath $(1)) SCAN_CHAIN_REPORT=$(abspath $(2)) PINOUT_RST=$(abspath $(3)).tmp \
	$(OPEN_TOOL) $(PINOUT_SCRIPT) > $(LOG_DIR)/$(4).log 2>&1 \
	  || { grep "^pinout:" $(LOG_DIR)/$(4).log || tail -20 $(LOG_DIR)/$(4).log; exit 1; }
	@mv $(3).tmp $(3)
	@grep "^pinout:" $(LOG_DIR)/$(4).log
endef

pinout_compare = diff -u $(1) $(PINOUT_DIR)/pinout.rst \
  || { echo "pinout-check: $(1) differs from the pinout of the placed chip"; exit 1; }

pinout: $(BUILD_DIR)/6_final.def $(BUILD_DIR)/5_scan_chains.txt
	$(call run_pinout,$(BUILD_DIR)/6_final.def,$(BUILD_DIR)/5_scan_chains.txt,$(PINOUT_DOC),pinout)

# The pads are fixed from the floorplan on and the chain lengths do not change
# when the chains are stitched again along the tree, so the placed chip must
# give the committed document exactly.
pinout-check: $(BUILD_DIR)/4_dpl.def $(BUILD_DIR)/4_scan_chains.txt
	$(call run_pinout,$(BUILD_DIR)/4_dpl.def,$(BUILD_DIR)/4_scan_chains.txt,$(PINOUT_DIR)/pinout.rst,pinout_check)
	@$(call pinout_compare,$(PINOUT_DOC))
	@echo "pinout-check: $(PINOUT_DOC) matches the placed chip"

# A copy of the document with two pads swapped must fail the comparison, and
# each bad DEF must stop the script with its own message.
pinout-check-case: $(BUILD_DIR)/4_dpl.def $(BUILD_DIR)/4_scan_chains.txt
	$(call run_pinout,$(BUILD_DIR)/4_dpl.def,$(BUILD_DIR)/4_scan_chains.txt,$(PINOUT_DIR)/pinout.rst,pinout_check)
	@sed -f $(PINOUT_CASE_DIR)/swapped_pads.sed $(PINOUT_DOC) > $(PINOUT_DIR)/swapped_pads.rst
	@! cmp -s $(PINOUT_DOC) $(PINOUT_DIR)/swapped_pads.rst \
	  || { echo "pinout-check-case: swapped_pads.sed changes nothing"; exit 1; }
	@! ( $(call pinout_compare,$(PINOUT_DIR)/swapped_pads.rst) ) > $(LOG_DIR)/pinout_check_case.log 2>&1
	@grep "^pinout-check: .* differs" $(LOG_DIR)/pinout_check_case.log
	@for name in $(PINOUT_DEF_CASES); do \
	  message=$$(sed -n 's/^# Message: //p' $(PINOUT_CASE_DIR)/$$name.sed); \
	  test -n "$$message" || { echo "pinout-check-case: $$name.sed gives no message"; exit 1; }; \
	  sed -f $(PINOUT_CASE_DIR)/$$name.sed $(BUILD_DIR)/4_dpl.def > $(PINOUT_DIR)/$$name.def; \
	  ! cmp -s $(BUILD_DIR)/4_dpl.def $(PINOUT_DIR)/$$name.def \
	    || { echo "pinout-check-case: $$name.sed changes nothing"; exit 1; }; \
	  INPUT_DEF=$(abspath $(PINOUT_DIR))/$$name.def SCAN_CHAIN_REPORT=$(abspath $(BUILD_DIR))/4_scan_chains.txt \
	  PINOUT_RST=$(abspath $(PINOUT_DIR))/$$name.rst \
	    $(OPEN_TOOL) $(PINOUT_SCRIPT) > $(LOG_DIR)/pinout_$$name.log 2>&1 \
	    && { echo "pinout-check-case: $$name passed"; exit 1; }; \
	  rm -f $(PINOUT_DIR)/$$name.def; \
	  grep -xF "$$message" $(LOG_DIR)/pinout_$$name.log \
	    || { echo "pinout-check-case: $$name failed without \"$$message\""; exit 1; }; \
	done

# ------------------------------------------------------------------------------
# Protocol models (outside CI)
# ------------------------------------------------------------------------------

model:
	$(MAKE) -C models

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

lock:
	signoff lock

bench-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants \
	  --out build/signoff/bench

# The whole sign-off of release 2.3 from a clean checkout: its layout to GDS,
# the sign-off command, and beside it power and drop in the March, the
# project's own checks, the pinout check and the hand-off views with their
# read-backs (compact-signoff in tools/compact.mk, with the folder and
# configurations of 2.3), then the spare report and spare list with their bad
# cases.
signoff:
	@status=0; \
	$(MAKE) r23-signoff || status=1; \
	$(MAKE) r23-spare-report r23-spare-report-case || status=1; \
	$(MAKE) r23-spare-list r23-spare-list-check r23-spare-list-check-case || status=1; \
	exit $$status

# Release bars of 2.3
release: r23-release

# The SYNC_INV metal ECO on the routed 2.2 database, which carried SYNC_INV
# before release 2.3 was laid out anew (runs r45 and r46): the 2.2 layout, the
# ECO on it and the stage's bad ECO files, then its sign-off with power and
# drop in the March, the project's own checks on the ECO netlist and layout,
# the pinout and spare report with their bad cases, and the hand-off views
# with their read-backs. Neither make signoff nor CI runs it.
SYNC_INV_SIGNOFF_LOG = build/signoff_$(SYNC_INV_NAME).log

signoff-sync-inv-eco:
	@status=0; \
	$(MAKE) spare-backend || exit 1; \
	$(MAKE) sync-inv || exit 1; \
	$(MAKE) sync-inv-case || status=1; \
	echo "sign-off $(SYNC_INV_NAME) reads $(SYNC_INV_DIR)/6_final.def and its GDS"; \
	signoff run $(SYNC_INV_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(SYNC_INV_NAME) \
	  > $(SYNC_INV_SIGNOFF_LOG) 2>&1 & release=$$!; \
	$(MAKE) sync-inv-march || status=1; \
	$(MAKE) sync-inv-verify || status=1; \
	$(MAKE) sync-inv-check-floorplan sync-inv-check-floorplan-case || status=1; \
	$(MAKE) sync-inv-pinout-check sync-inv-pinout-check-case || status=1; \
	$(MAKE) sync-inv-spare-report sync-inv-spare-report-case || status=1; \
	$(MAKE) sync-inv-views || status=1; \
	$(MAKE) sync-inv-views-check || status=1; \
	$(MAKE) sync-inv-views-check-case || status=1; \
	wait $$release || status=1; \
	tail -3 $(SYNC_INV_SIGNOFF_LOG); \
	exit $$status

# Release 2.2 and its rehearsal as run r44 signed them off: the layout and
# the checks of its placement that CI ran until 2.3 took its place, then
# the metal rehearsal on it with the rehearsal's bad ECO files, then the
# sign-off of 2.2 with its project checks (compact-signoff in
# tools/compact.mk, with the folder and configurations of 2.2), then the
# rehearsal's sign-off, and last the spare report, spare list, pin list and
# the rehearsal's March and spare report. The two sign-offs run one after the
# other: side by side the gate simulations of one timed out. The rehearsal's
# is started without its make target, whose prerequisites are built already.
signoff-2-2:
	@status=0; \
	$(MAKE) spare-backend || exit 1; \
	$(MAKE) spare-equivalence spare-early spare-check-floorplan-placed spare-pinout-placed-check \
	  spare-pinout-placed-check-case spare-report-placed || status=1; \
	$(MAKE) rehearsal rehearsal-case || status=1; \
	$(MAKE) spare-signoff || status=1; \
	signoff run $(REHEARSAL_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$(REHEARSAL_NAME) \
	  > build/signoff_$(REHEARSAL_NAME).log 2>&1 || status=1; \
	tail -3 build/signoff_$(REHEARSAL_NAME).log; \
	$(MAKE) spare-report spare-report-case || status=1; \
	$(MAKE) spare-list spare-list-check spare-list-check-case || status=1; \
	$(MAKE) spare-pin-list-check spare-pin-list-check-case || status=1; \
	$(MAKE) rehearsal-march rehearsal-spare-report || status=1; \
	exit $$status

# Release bars of 2.2, then of the rehearsal
release-2-2:
	@status=0; \
	$(MAKE) spare-release || status=1; \
	$(MAKE) rehearsal-release || status=1; \
	exit $$status

# Release 2.1 as run r41 signed it off, after the checks of its placement that
# CI ran until 2.2 took its place
signoff-2-1:
	@status=0; \
	$(MAKE) fast-equivalence fast-early fast-check-floorplan-placed fast-pinout-placed-check \
	  fast-pinout-placed-check-case || status=1; \
	$(MAKE) fast-signoff || status=1; \
	$(MAKE) fast-period-case || status=1; \
	exit $$status

release-2-1: fast-release

# The 2.1 layout timed with the released modes, which leave CORE_PERIOD unset,
# must fail the period goal of 2.1 at 10 ns.
FAST_PERIOD_CASE = tests/cases/signoff/fast_without_period.toml

fast-period-case: fast-backend
	@signoff run $(FAST_PERIOD_CASE) -j $(SIGNOFF_JOBS) --only timing,goals --out build/signoff/fast-period-case \
	  > build/fast_period_case.log 2>&1 && { echo "fast-period-case: the run passed"; exit 1; } || true
	@python3 scripts/goal_failed.py build/signoff/fast-period-case/report.json period_ns 10

# Release 2.0 as run r38 signed it off, after the checks of its placement that
# CI ran until 2.1 took its place
signoff-2-0:
	@status=0; \
	$(MAKE) compact-early compact-check-floorplan-placed compact-pinout-placed-check \
	  compact-pinout-placed-check-case || status=1; \
	$(MAKE) compact-signoff || status=1; \
	exit $$status

release-2-0: compact-release

# Releases 1.0 and 1.1 as run r35 signed them off: the 1.0 layout to GDS, the
# ECO on it, the sign-off command on both side by side, power and drop in the
# March, the project's own checks on both layouts, the early check and the
# pinout check of the 1.0 placement, which CI no longer runs, the 1.1 pinout,
# then the hand-off views of 1.1 with their read-backs.
signoff-1x: backend eco
	@echo "sign-off dolerite_wrp (release 1.0) reads $(SIGNOFF_DEF) and its GDS"
	@echo "sign-off dolerite_wrp-frame_count (release 1.1) reads $(ECO_SIGNOFF_DEF) and its GDS"
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/dolerite_wrp \
	  > build/signoff_dolerite_wrp.log 2>&1 & release_1_0=$$!; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/dolerite_wrp-frame_count \
	  > build/signoff_dolerite_wrp-frame_count.log 2>&1 & release_1_1=$$!; \
	wait $$release_1_0 || status=1; \
	wait $$release_1_1 || status=1; \
	tail -3 build/signoff_dolerite_wrp.log build/signoff_dolerite_wrp-frame_count.log; \
	signoff run $(MARCH_CONFIG) -j $(SIGNOFF_JOBS) --only power,ir --out build/signoff/march || status=1; \
	signoff run $(ECO_MARCH_CONFIG) -j $(SIGNOFF_JOBS) --only power,ir --out build/signoff/march-frame_count || status=1; \
	$(MAKE) verify || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) early pinout-check pinout-check-case || status=1; \
	$(MAKE) eco-verify || status=1; \
	$(MAKE) eco-pinout-check eco-pinout-check-case eco-except-check eco-except-check-case || status=1; \
	$(MAKE) eco-views || status=1; \
	$(MAKE) eco-views-check || status=1; \
	$(MAKE) eco-views-check-case || status=1; \
	exit $$status

# Release bars of 1.0 and 1.1 side by side
release-1x:
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release --out build/signoff/release-dolerite_wrp \
	  > build/release_dolerite_wrp.log 2>&1 & release_1_0=$$!; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release --out build/signoff/release-dolerite_wrp-frame_count \
	  > build/release_dolerite_wrp-frame_count.log 2>&1 & release_1_1=$$!; \
	wait $$release_1_0 || status=1; \
	wait $$release_1_1 || status=1; \
	tail -3 build/release_dolerite_wrp.log build/release_dolerite_wrp-frame_count.log; \
	exit $$status

# The DEF and GDS of 1.0 and 1.1, rebuilt from this checkout, against the
# digests of runs r33 and r35. The GDS digests leave out only the dates that
# the writer stamps.
compare-1x: backend eco
	@python3 scripts/layout_digest.py 1.0_def=$(BUILD_DIR)/6_final.def 1.0_gds=$(BUILD_DIR)/6_final.gds \
	  1.1_def=$(ECO_DIR)/6_final.def 1.1_gds=$(ECO_DIR)/6_final.gds > build/release_1x_digests.txt
	@grep -v "^#" $(RELEASE_1X_DIGESTS) | diff - build/release_1x_digests.txt \
	  || { echo "compare-1x: the rebuilt layouts differ from runs r33 and r35"; exit 1; }
	@echo "compare-1x: DEF and GDS of 1.0 and 1.1 equal those of runs r33 and r35"

# A copy of the seal ring with its dates moved must keep its digest, and one
# with a shape moved by one unit must not.
LAYOUT_DIGEST_CASE = tests/cases/layout_digest/damage.py

compare-1x-case: $(BUILD_DIR)/6_sealring.gds
	@python3 $(LAYOUT_DIGEST_CASE) dates $< build/digest_case_dates.gds
	@python3 $(LAYOUT_DIGEST_CASE) shape $< build/digest_case_shape.gds
	@python3 scripts/layout_digest.py case=$< > build/digest_case.txt
	@python3 scripts/layout_digest.py case=build/digest_case_dates.gds | diff -q build/digest_case.txt - > /dev/null \
	  || { echo "compare-1x-case: moved dates changed the digest"; exit 1; }
	@! python3 scripts/layout_digest.py case=build/digest_case_shape.gds | diff -q build/digest_case.txt - > /dev/null \
	  || { echo "compare-1x-case: a moved shape kept the digest"; exit 1; }
	@echo "compare-1x-case: moved dates keep the digest, a moved shape changes it"

# The DEF and GDS of 2.0, rebuilt from this checkout, against the digests of
# its tag rebuilt in an empty folder (run r39)
RELEASE_2_0_DIGESTS = runs/release_2_0_digests.txt

compare-2-0: compact-backend
	@python3 scripts/layout_digest.py 2.0_def=$(COMPACT_DIR)/6_final.def 2.0_gds=$(COMPACT_DIR)/6_final.gds \
	  > build/release_2_0_digests.txt
	@grep -v "^#" $(RELEASE_2_0_DIGESTS) | diff - build/release_2_0_digests.txt \
	  || { echo "compare-2-0: the rebuilt layout differs from run r39"; exit 1; }
	@echo "compare-2-0: DEF and GDS of 2.0 equal those of run r39"

# The 2.0 seal ring with its dates moved keeps its digest and with a shape
# moved does not, and the 2.0 DEF with one component moved changes its digest.
compare-2-0-case: compact-backend
	@python3 $(LAYOUT_DIGEST_CASE) dates $(COMPACT_DIR)/6_sealring.gds build/digest_case_2_0_dates.gds
	@python3 $(LAYOUT_DIGEST_CASE) shape $(COMPACT_DIR)/6_sealring.gds build/digest_case_2_0_shape.gds
	@python3 $(LAYOUT_DIGEST_CASE) def $(COMPACT_DIR)/6_final.def build/digest_case_2_0.def
	@python3 scripts/layout_digest.py case=$(COMPACT_DIR)/6_sealring.gds > build/digest_case_2_0.txt
	@python3 scripts/layout_digest.py case=build/digest_case_2_0_dates.gds | diff -q build/digest_case_2_0.txt - > /dev/null \
	  || { echo "compare-2-0-case: moved dates changed the digest"; exit 1; }
	@! python3 scripts/layout_digest.py case=build/digest_case_2_0_shape.gds | diff -q build/digest_case_2_0.txt - > /dev/null \
	  || { echo "compare-2-0-case: a moved shape kept the digest"; exit 1; }
	@python3 scripts/layout_digest.py case=$(COMPACT_DIR)/6_final.def > build/digest_case_2_0_def.txt
	@! python3 scripts/layout_digest.py case=build/digest_case_2_0.def | diff -q build/digest_case_2_0_def.txt - > /dev/null \
	  || { echo "compare-2-0-case: a moved component kept the DEF digest"; exit 1; }
	@rm -f build/digest_case_2_0.def
	@echo "compare-2-0-case: moved dates keep the digest, a moved shape or component changes it"

# The DEF and GDS of 2.1, rebuilt from this checkout, against the digests of
# its tag rebuilt in an empty folder (run r42), and the bad cases of the 2.0
# comparison on the 2.1 layout
RELEASE_2_1_DIGESTS = runs/release_2_1_digests.txt

compare-2-1: fast-backend
	@python3 scripts/layout_digest.py 2.1_def=$(FAST_DIR)/6_final.def 2.1_gds=$(FAST_DIR)/6_final.gds \
	  > build/release_2_1_digests.txt
	@grep -v "^#" $(RELEASE_2_1_DIGESTS) | diff - build/release_2_1_digests.txt \
	  || { echo "compare-2-1: the rebuilt layout differs from run r42"; exit 1; }
	@echo "compare-2-1: DEF and GDS of 2.1 equal those of run r42"

compare-2-1-case: fast-backend
	@python3 $(LAYOUT_DIGEST_CASE) dates $(FAST_DIR)/6_sealring.gds build/digest_case_2_1_dates.gds
	@python3 $(LAYOUT_DIGEST_CASE) shape $(FAST_DIR)/6_sealring.gds build/digest_case_2_1_shape.gds
	@python3 $(LAYOUT_DIGEST_CASE) def $(FAST_DIR)/6_final.def build/digest_case_2_1.def
	@python3 scripts/layout_digest.py case=$(FAST_DIR)/6_sealring.gds > build/digest_case_2_1.txt
	@python3 scripts/layout_digest.py case=build/digest_case_2_1_dates.gds | diff -q build/digest_case_2_1.txt - > /dev/null \
	  || { echo "compare-2-1-case: moved dates changed the digest"; exit 1; }
	@! python3 scripts/layout_digest.py case=build/digest_case_2_1_shape.gds | diff -q build/digest_case_2_1.txt - > /dev/null \
	  || { echo "compare-2-1-case: a moved shape kept the digest"; exit 1; }
	@python3 scripts/layout_digest.py case=$(FAST_DIR)/6_final.def > build/digest_case_2_1_def.txt
	@! python3 scripts/layout_digest.py case=build/digest_case_2_1.def | diff -q build/digest_case_2_1_def.txt - > /dev/null \
	  || { echo "compare-2-1-case: a moved component kept the DEF digest"; exit 1; }
	@rm -f build/digest_case_2_1.def
	@echo "compare-2-1-case: moved dates keep the digest, a moved shape or component changes it"

# The DEF and GDS of 2.2 and of its rehearsal, rebuilt from this checkout,
# against the digests of the release run of 2.2 from an empty folder (run r44)
RELEASE_2_2_DIGESTS = runs/release_2_2_digests.txt

compare-2-2: spare-backend rehearsal
	@python3 scripts/layout_digest.py 2.2_def=$(SPARE_DIR)/6_final.def 2.2_gds=$(SPARE_DIR)/6_final.gds \
	  2.2_rehearsal_def=$(REHEARSAL_DIR)/6_final.def 2.2_rehearsal_gds=$(REHEARSAL_DIR)/6_final.gds \
	  > build/release_2_2_digests.txt
	@grep -v "^#" $(RELEASE_2_2_DIGESTS) | diff - build/release_2_2_digests.txt \
	  || { echo "compare-2-2: the rebuilt layouts differ from run r44"; exit 1; }
	@echo "compare-2-2: DEF and GDS of 2.2 and its rehearsal equal those of run r44"

# The digest's bad cases on the 2.2 layout
compare-2-2-case: spare-backend
	@python3 $(LAYOUT_DIGEST_CASE) dates $(SPARE_DIR)/6_sealring.gds build/digest_case_2_2_dates.gds
	@python3 $(LAYOUT_DIGEST_CASE) shape $(SPARE_DIR)/6_sealring.gds build/digest_case_2_2_shape.gds
	@python3 $(LAYOUT_DIGEST_CASE) def $(SPARE_DIR)/6_final.def build/digest_case_2_2.def
	@python3 scripts/layout_digest.py case=$(SPARE_DIR)/6_sealring.gds > build/digest_case_2_2.txt
	@python3 scripts/layout_digest.py case=build/digest_case_2_2_dates.gds | diff -q build/digest_case_2_2.txt - > /dev/null \
	  || { echo "compare-2-2-case: moved dates changed the digest"; exit 1; }
	@! python3 scripts/layout_digest.py case=build/digest_case_2_2_shape.gds | diff -q build/digest_case_2_2.txt - > /dev/null \
	  || { echo "compare-2-2-case: a moved shape kept the digest"; exit 1; }
	@python3 scripts/layout_digest.py case=$(SPARE_DIR)/6_final.def > build/digest_case_2_2_def.txt
	@! python3 scripts/layout_digest.py case=build/digest_case_2_2.def | diff -q build/digest_case_2_2_def.txt - > /dev/null \
	  || { echo "compare-2-2-case: a moved component kept the DEF digest"; exit 1; }
	@rm -f build/digest_case_2_2.def
	@echo "compare-2-2-case: moved dates keep the digest, a moved shape or component changes it"

# The DEF and GDS of 2.3, rebuilt from this checkout, against the digests of
# its release run from an empty folder (run r47)
RELEASE_2_3_DIGESTS = runs/release_2_3_digests.txt

compare-2-3: r23-backend
	@python3 scripts/layout_digest.py 2.3_def=$(R23_DIR)/6_final.def 2.3_gds=$(R23_DIR)/6_final.gds \
	  > build/release_2_3_digests.txt
	@grep -v "^#" $(RELEASE_2_3_DIGESTS) | diff - build/release_2_3_digests.txt \
	  || { echo "compare-2-3: the rebuilt layout differs from run r47"; exit 1; }
	@echo "compare-2-3: DEF and GDS of 2.3 equal those of run r47"

# The digest's bad cases on the 2.3 layout
compare-2-3-case: r23-backend
	@python3 $(LAYOUT_DIGEST_CASE) dates $(R23_DIR)/6_sealring.gds build/digest_case_2_3_dates.gds
	@python3 $(LAYOUT_DIGEST_CASE) shape $(R23_DIR)/6_sealring.gds build/digest_case_2_3_shape.gds
	@python3 $(LAYOUT_DIGEST_CASE) def $(R23_DIR)/6_final.def build/digest_case_2_3.def
	@python3 scripts/layout_digest.py case=$(R23_DIR)/6_sealring.gds > build/digest_case_2_3.txt
	@python3 scripts/layout_digest.py case=build/digest_case_2_3_dates.gds | diff -q build/digest_case_2_3.txt - > /dev/null \
	  || { echo "compare-2-3-case: moved dates changed the digest"; exit 1; }
	@! python3 scripts/layout_digest.py case=build/digest_case_2_3_shape.gds | diff -q build/digest_case_2_3.txt - > /dev/null \
	  || { echo "compare-2-3-case: a moved shape kept the digest"; exit 1; }
	@python3 scripts/layout_digest.py case=$(R23_DIR)/6_final.def > build/digest_case_2_3_def.txt
	@! python3 scripts/layout_digest.py case=build/digest_case_2_3.def | diff -q build/digest_case_2_3_def.txt - > /dev/null \
	  || { echo "compare-2-3-case: a moved component kept the DEF digest"; exit 1; }
	@rm -f build/digest_case_2_3.def
	@echo "compare-2-3-case: moved dates keep the digest, a moved shape or component changes it"

# Every release against its recorded layout, after a change to a shared file
compare-releases: compare-1x compare-2-0 compare-2-1 compare-2-2 compare-2-3

early: $(BUILD_DIR)/4_dpl.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $< --out build/signoff/early

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci:
	bash scripts/ci.sh
