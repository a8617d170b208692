# Erodium-TDEC

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

NUM_CORES ?= 8

.PHONY: help
help:
	@echo "flow targets:"
	@echo "  synth           synthesis of rtl/ with scan-ready flops and clock gates"
	@echo "  floorplan       outline, scan swap, macros, taps and power grid"
	@echo "  place           global and detailed placement with scan chains"
	@echo "  cts             clock tree with slow and fast repair"
	@echo "  check-placed    flow checks on the placed design"
	@echo "  check-floorplan floorplan and scan targets on the placed design"
	@echo "  early           signoff --early on the placed design"
	@echo "  ci-flow         all of the above up to placement, as CI runs it"
	@echo "  clean-flow      remove build/flow"

# ---------------------------------------------------------------------------
# Implementation flow (OpenROAD-flow-scripts)
# ---------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK := build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/tdec/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/tdec/base
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb
SIGNOFF_CONFIG ?= signoff/tdec.toml

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin, and banning it leaves Yosys with DFFHQN flops.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) \
	OPENROAD_EXE=$(shell command -v openroad) \
	OPENSTA_EXE=$(shell command -v sta) \
	YOSYS_EXE=$(shell command -v yosys) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	$(FLOW_ARGS)

.PHONY: synth floorplan place cts
synth floorplan place cts:
	$(ORFS) $@

# Checks run in the flow's own environment, with its libraries and settings
.PHONY: check-placed
check-placed:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_placed.tcl RUN_LOG_NAME_STEM=check_placed

.PHONY: check-floorplan
check-floorplan:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# A floorplan with one macro flipped must fail the floorplan check
FLIPPED_ODB := $(CURDIR)/$(FLOW_WORK)/cases/flipped_macro.odb

.PHONY: check-floorplan-fails
check-floorplan-fails:
	mkdir -p $(dir $(FLIPPED_ODB))
	CHECK_SOURCE=$(PLACED_ODB) CHECK_ODB=$(FLIPPED_ODB) openroad -no_init -no_splash -exit flow/flip_macro.tcl
	@if CHECK_ODB=$(FLIPPED_ODB) $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_flipped; then \
		echo "FAIL: check_floorplan passed a flipped macro"; exit 1; \
	fi
	@if grep -q "u_mem_m2i_even.*has its pins facing east, not west" $(FLOW_LOGS)/check_floorplan_flipped.log; then \
		echo "PASS: check_floorplan rejected the flipped macro"; \
	else \
		echo "FAIL: check_floorplan failed, but not on the flipped macro"; exit 1; \
	fi

.PHONY: early
early:
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB)

.PHONY: ci-flow
ci-flow: place
	$(MAKE) --no-print-directory check-placed check-floorplan check-floorplan-fails early

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_WORK)

# ---------------------------------------------------------------------------
# Model, bench and function checks
# ---------------------------------------------------------------------------

SIGNOFF_OUT := build/signoff

.PHONY: model-vectors model-test unit bench function
model-vectors:
	python3 model/gen_vectors.py

model-test:
	python3 model/test_model.py

unit:
	JOBS=$(NUM_CORES) bash tests/unit/run.sh

bench:
	NUM_CORES=$(NUM_CORES) bash tb/run_bench.sh

# Lock, design, bench and mutants, as CI runs them
function:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

.PHONY: ci
ci:
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory function
	$(MAKE) --no-print-directory ci-flow
