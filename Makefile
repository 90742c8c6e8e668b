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

SIGNOFF_CONFIG = signoff/dolerite_wrp.toml
SIGNOFF_JOBS  ?= 8

.PHONY: place model lint ci lock early bench-signoff signoff check-floorplan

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

early: $(BUILD_DIR)/4_dpl.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --early $< --out build/signoff/early

# ------------------------------------------------------------------------------
# Continuous integration
# ------------------------------------------------------------------------------

ci:
	bash scripts/ci.sh
