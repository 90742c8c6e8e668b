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

SIGNOFF_CONFIG = signoff/dolerite_wrp.toml
SIGNOFF_JOBS  ?= 8
SIGNOFF_FLAGS ?=

.PHONY: place model ci lock early bench-signoff signoff check-floorplan

# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------

place: place_def place_timing

check-floorplan: check_floorplan check_floorplan_case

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

# The whole sign-off from a clean checkout: layout to GDS with the ECO round, the
# sign-off command, the project's own checks, then the hand-off views with their
# read-backs. Every part runs even when an earlier one fails, and the target
# fails if any did.
signoff: backend eco_gds
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/dolerite_wrp || status=1; \
	$(MAKE) verify || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) views-check || status=1; \
	$(MAKE) views-check-case || status=1; \
	exit $$status

early: $(BUILD_DIR)/4_dpl.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $< --out build/signoff/early

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci:
	bash scripts/ci.sh
