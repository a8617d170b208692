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
	@echo "  grt             global route"
	@echo "  route           global and detailed route"
	@echo "  eco             the routed ECO again with hold buffers, then finish"
	@echo "  finish          final report and GDS"
	@echo "  ir-sources      IR-drop feed points from the floorplan's M9 straps"
	@echo "  views           hand-off views of the routed block in build/views"
	@echo "  views-check     the views read back as a macro in a small top level"
	@echo "  signoff         finish, views, signoff and the own checks"
	@echo "  clock-report    port-register spread and clock-pin slew at each corner after global route"
	@echo "  grt-correlation global-route estimate against sign-off's extraction, by path class"
	@echo "  idle-breakdown  idle and full-load power by clock branch, on own-power's activity"
	@echo "  drc-summary     router violations of one iteration by layer, rule, place and cell type"
	@echo "  check-placed    flow checks on the placed design"
	@echo "  check-floorplan floorplan and scan targets on the placed design"
	@echo "  early           signoff --early on the placed design"
	@echo "  ci-flow         all of the above up to placement, as CI runs it"
	@echo "  clean-flow      remove build/flow"

# ---------------------------------------------------------------------------
# Implementation flow (OpenROAD-flow-scripts)
# ---------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/tdec/base
FLOW_LOGS := $(FLOW_WORK)/logs/asap7/tdec/base
PLACED_ODB := $(FLOW_RESULTS)/3_place.odb
SIGNOFF_CONFIG ?= signoff/tdec.toml

# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
# DFFHQx4 has no scan twin, and banning it leaves Yosys with DFFHQN flops.
# The AND-OR cells of five and more inputs are left out, because the router
# cannot reach their pins without M2 end-of-line violations. In runs r14 and
# r17 they lay under 2.3 to 6.4 times their share of the first iteration's
# violations, with or without a free site beside them.
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* \
	AO221x* AO222x* AO32x* AO33x* OA33x* OA211x* OA22x*

# Decaps in RVT only, since the platform's SLVT decaps leak in the idle
# state. Fillers hold no transistors and come in every flavor, because the
# filler placer fills a gap with the flavor of its neighbours (DPL-0050 with
# RVT fillers alone).
FLOW_FILL := FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R \
	FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L \
	FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL \
	DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R

# ORFS runs one step at a time, also under a parallel make, because its
# Yosys rule names two targets and a parallel make would run it twice.
ORFS = $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_WORK) \
	NUM_CORES=$(NUM_CORES) \
	OPENROAD_EXE=$(shell command -v openroad) \
	OPENSTA_EXE=$(shell command -v sta) \
	YOSYS_EXE=$(shell command -v yosys) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" \
	FILL_CELLS="$(FLOW_FILL)" \
	$(FLOW_ARGS)

.PHONY: synth floorplan place cts grt route finish
synth floorplan place cts grt route finish:
	$(ORFS) $@

# Run the routed ECO (flow/eco.tcl) again on the detailed route, with hold
# buffers whose nets alone are routed again, then finish
.PHONY: eco
eco:
	$(ORFS) TDEC_ECO_HOLD_BUFFERS=1 do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS) finish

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
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --early $(PLACED_ODB)

.PHONY: ci-flow
ci-flow: place
	$(MAKE) --no-print-directory ci-checks

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_WORK)

# Port-register spread and register clock-pin slew at each corner, on the
# global routes, or on a routed database with CLOCK_REPORT_SPEF
CLOCK_REPORT_ODB ?= 5_1_grt.odb
CLOCK_REPORT_SPEF ?=

# Global-route estimate against sign-off's extraction on the routed layout
.PHONY: grt-correlation
grt-correlation:
	mkdir -p build/grt_correlation
	GRTC_ODB=$(FLOW_RESULTS)/6_final.odb GRTC_SDC=$(FLOW_RESULTS)/6_final.sdc \
	GRTC_SPEF_FAST=build/signoff/tdec/parasitics/FF.spef GRTC_SPEF_SLOW=build/signoff/tdec/parasitics/SS.spef \
	GRTC_RC=flow/grt_rc.tcl GRTC_OUT=build/grt_correlation \
	openroad -no_splash -threads $(NUM_CORES) -exit scripts/grt_correlation.tcl | tee build/grt_correlation/grt_correlation.log

.PHONY: clock-report
clock-report:
	for corner in slow typical fast; do \
		$(ORFS) run CORNERS=$$corner CLOCK_REPORT_ODB=$(CLOCK_REPORT_ODB) CLOCK_REPORT_SPEF=$(CLOCK_REPORT_SPEF) \
			RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl RUN_LOG_NAME_STEM=clock_report_$$corner \
			| grep -e "^Port balance" -e "^Clock pins" -e "^  [-+][0-9.]* ps " || exit 1; \
	done

# Router violations by layer, rule, tile, macro distance and cell type, from
# one iteration's report (the first by default) and the global-route database
DRC_ITERATION ?= 0
DRC_REPORT ?= $(FLOW_WORK)/reports/asap7/tdec/base/5_route_drc.rpt-$(DRC_ITERATION).rpt
DRC_ODB ?= $(CURDIR)/$(FLOW_RESULTS)/5_1_grt.odb

.PHONY: drc-summary
drc-summary:
	$(ORFS) run NUM_CORES=1 DRC_ODB=$(DRC_ODB) DRC_INSTANCES=$(CURDIR)/$(FLOW_WORK)/drc_instances.txt \
		RUN_SCRIPT=$(CURDIR)/scripts/drc_instances.tcl RUN_LOG_NAME_STEM=drc_instances > /dev/null
	python3 scripts/drc_summary.py $(DRC_REPORT) --instances $(FLOW_WORK)/drc_instances.txt

# IR-drop feed points of the bump model, on the floorplan's M9 straps. The
# result, signoff/tdec.power.toml, is committed.
.PHONY: ir-sources
ir-sources:
	openroad -python -no_splash -exit scripts/ir_sources.py $(FLOW_RESULTS)/2_floorplan.odb signoff/tdec.power.toml

# Hand-off views: GDS, LEF, Liberty at each corner, netlist, SPEF and SDC.
# Each Liberty view is written in a session of its own corner.
VIEWS := build/views

.PHONY: views
views:
	mkdir -p $(VIEWS)
	for corner in slow fast; do \
		$(ORFS) run CORNERS=$$corner TDEC_VIEWS=$(CURDIR)/$(VIEWS) RUN_SCRIPT=$(CURDIR)/flow/views.tcl RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS)/tdec.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS)/tdec.v
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS)/tdec.spef
	cp constraints/tdec_common.sdc constraints/tdec_func.sdc constraints/tdec_shift.sdc $(VIEWS)/
	ls -l $(VIEWS)

# Read the views back as a macro in a small top level, once for each corner.
# VIEWS_DIE is the die fixed at RTL freeze.
VIEWS_CHECK := build/views_check
VIEWS_DIE := 212.274 133.650
VIEWS_CHECK_RUN = VIEWS_DIR=$(VIEWS) VIEWS_WORK=$(VIEWS_CHECK) VIEWS_DIE="$(VIEWS_DIE)" \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -threads 1 -no_init -no_splash -exit scripts/views_check.tcl

.PHONY: views-check views-check-fails
views-check:
	@mkdir -p $(VIEWS_CHECK)
	@status=0; \
	for corner in slow fast; do \
		VIEWS_CORNER=$$corner $(VIEWS_CHECK_RUN) 2>&1 | tee $(VIEWS_CHECK)/views_check_$$corner.log || status=1; \
	done; \
	exit $$status

# A LEF without the pin m_axis_tvalid, and a fast view without that pin's
# clock-to-output arc, must each fail
views-check-fails:
	@mkdir -p $(VIEWS_CHECK)/cases
	sed '/^  PIN m_axis_tvalid$$/,/^  END m_axis_tvalid$$/d' $(VIEWS)/tdec.lef > $(VIEWS_CHECK)/cases/no_pin.lef
	sed '/pin("m_axis_tvalid")/,/^    }$$/{/^      timing() {$$/,/^      }$$/d}' $(VIEWS)/tdec_fast.lib > $(VIEWS_CHECK)/cases/no_arc_fast.lib
	$(call own_must_fail,VIEWS_CORNER=slow VIEWS_LEF=$(VIEWS_CHECK)/cases/no_pin.lef $(VIEWS_CHECK_RUN),$(VIEWS_CHECK)/views_check_no_pin.log,FAIL: LEF lacks pin m_axis_tvalid)
	$(call own_must_fail,VIEWS_CORNER=fast VIEWS_LIB=$(VIEWS_CHECK)/cases/no_arc_fast.lib $(VIEWS_CHECK_RUN),$(VIEWS_CHECK)/views_check_no_arc.log,FAIL: m_axis_tvalid has no clock-to-output arc)

# The whole level from the sources: layout to GDS, views, sign-off and the
# project's own checks. The own checks run beside sign-off on OWN_CORES of the
# cores, and sign-off failures do not stop them.
SIGNOFF_LOG := build/signoff.log
OWN_LOG := build/own.log
SIGNOFF_CORES = $(shell n=$$(( $(NUM_CORES) - $(OWN_CORES) )); [ $$n -ge 1 ] && echo $$n || echo 1)

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves the
# main figures
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff:
	$(MAKE) --no-print-directory finish
	$(MAKE) --no-print-directory views
	@status=0; \
	$(MAKE) --no-print-directory own > $(OWN_LOG) 2>&1 & own=$$!; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS) 2>&1 | tee $(SIGNOFF_LOG) || status=1; \
	wait $$own || status=1; \
	cat $(OWN_LOG); \
	tail -1 $(SIGNOFF_LOG); \
	exit $$status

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

# Frame time and latency of every frame, from the bench on the RTL and the
# sign-off's gate-level runs on the final netlist. The tables go to
# runs/latency-record-tables.rst.
LATENCY_GATESIM ?= build/signoff/tdec/gatesim/final
LATENCY_STARTS := ones seed1 seed2 seed3
LATENCY_TABLES ?= runs/latency-record-tables.rst
LATENCY_LOGS = rtl=build/bench/run.test=workload.log rtl=build/bench/run.test=latency.log \
	$(foreach start,$(LATENCY_STARTS),final/$(start)=$(LATENCY_GATESIM)/run.test=workload.$(start).log \
	final/$(start)=$(LATENCY_GATESIM)/run.test=latency.$(start).log)

.PHONY: latency-record latency-record-fails
latency-record:
	NUM_CORES=$(NUM_CORES) bash tb/run_bench.sh +test=workload +test=latency
	python3 scripts/latency_record.py --tables $(LATENCY_TABLES) $(LATENCY_LOGS)

# Frame 1 of the latency run comes out one cycle early, in its first-beat
# line and in its last-beat line alike, so that the two agree
latency-record-fails:
	@mkdir -p $(OWN_CASES)
	perl -pe 's/^cycle (\d+): frame 1 (\(vector \d+\)) first beat, (.*), (\d+) cycles from its start, (\d+) from/"cycle " . ($$1 - 1) . ": frame 1 $$2 first beat, $$3, " . ($$4 - 1) . " cycles from its start, " . ($$5 - 1) . " from"/e; \
		s/(: frame 1 \(vector \d+\) out, 32 beats match, .*, )(\d+)( cycles after)/$$1 . ($$2 - 1) . $$3/e' \
		$(LATENCY_GATESIM)/run.test=latency.ones.log > $(OWN_CASES)/latency_early_frame.log
	$(call own_must_fail,python3 scripts/latency_record.py final/ones=$(LATENCY_GATESIM)/run.test=workload.ones.log final/ones=$(OWN_CASES)/latency_early_frame.log,$(OWN_LOGS)/latency_early_frame.log,decoder free is [^;]* not equal)

# Restart after an output stall, at two and four windows, from the bench's
# backpressure run (Interface, section "Where requests meet")
.PHONY: restart-record restart-record-fails
restart-record:
	NUM_CORES=$(NUM_CORES) bash scripts/restart_record.sh

# A wrapper that reports the pass one edge late must fail the record
restart-record-fails:
	@mkdir -p $(OWN_CASES)
	sed 's/restart_edge = edge_count;/restart_edge = edge_count + 1;/' tb/own/restart_tb.sv > $(OWN_CASES)/restart_late_tb.sv
	$(call own_must_fail,RESTART_TB=$(OWN_CASES)/restart_late_tb.sv RESTART_BUILD=$(OWN_DIR)/restart_late NUM_CORES=$(NUM_CORES) bash scripts/restart_record.sh,$(OWN_LOGS)/restart_late.log,FAIL: 2 windows: the pass started at edge)

# Lock, design, bench, coverage and mutants, as CI runs them
function:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------

# The function checks need nothing from the flow, so they run beside it on
# half the cores. The checks on the placed design then share all of them.
CI_FUNCTION_CORES := $(shell echo $$(( $(NUM_CORES) > 1 ? $(NUM_CORES) / 2 : 1 )))
CI_FLOW_CORES := $(shell echo $$(( $(NUM_CORES) > 1 ? $(NUM_CORES) - $(CI_FUNCTION_CORES) : 1 )))
CI_EARLY_CORES := $(shell echo $$(( $(NUM_CORES) > 2 ? $(NUM_CORES) - 2 : 1 )))

.PHONY: ci ci-function ci-place ci-checks ci-check-placed ci-check-floorplan ci-early

# Hold back each function command's output until it ends, so that its
# verdicts print as one block between the flow's lines
ci:
	$(MAKE) --no-print-directory -j 2 --output-sync=line ci-function ci-place
	$(MAKE) --no-print-directory ci-checks

ci-function:
	$(MAKE) --no-print-directory model-test
	$(MAKE) --no-print-directory own-seq-gate own-seq-gate-fails
	$(MAKE) --no-print-directory own-perm-gate own-perm-gate-fails
	$(MAKE) --no-print-directory function NUM_CORES=$(CI_FUNCTION_CORES)

# Stream the flow's output. Make does not take $(ORFS) for a recursive call,
# so under output sync it would hold back the whole flow until placement ends.
ci-place:
	$(MAKE) --no-print-directory --output-sync=none place NUM_CORES=$(CI_FLOW_CORES)

# Print each group's output whole when it ends, so that the flipped macro's
# expected FAIL lines do not land inside another check's report
ci-checks:
	$(MAKE) --no-print-directory -j 3 --output-sync=recurse ci-check-placed ci-check-floorplan ci-early

ci-check-placed:
	$(MAKE) --no-print-directory check-placed NUM_CORES=1

ci-check-floorplan:
	$(MAKE) --no-print-directory check-floorplan NUM_CORES=1
	$(MAKE) --no-print-directory check-floorplan-fails NUM_CORES=1

ci-early:
	$(MAKE) --no-print-directory early NUM_CORES=$(CI_EARLY_CORES)

# ---------------------------------------------------------------------------
# Own checks
# ---------------------------------------------------------------------------

# Checks that signoff does not make. Each prints PASS or FAIL with its figure,
# and each has an -fails target that passes only when the check rejects a
# deliberately bad input.

OWN_CORES ?= 3
OWN_DIR := build/own
OWN_CASES := $(OWN_DIR)/cases
OWN_LOGS := $(CURDIR)/$(OWN_DIR)/logs
OWN_STAGES := 3_place 4_cts 5_route 6_final
OWN_LATEST = $(lastword $(wildcard $(OWN_STAGES:%=$(FLOW_RESULTS)/%.odb)))

OWN_SCAN_ODB ?= $(OWN_LATEST)
OWN_RESET_NETLIST ?= $(FLOW_RESULTS)/1_2_yosys.v
OWN_FLOORPLAN_ODB ?= $(FLOW_RESULTS)/2_1_floorplan.odb
OWN_TREE_STAGES := 4_cts 5_route 6_final
OWN_CTS_ODB ?= $(lastword $(wildcard $(OWN_TREE_STAGES:%=$(FLOW_RESULTS)/%.odb)))
OWN_ROUTED_ODB ?= $(OWN_LATEST)
OWN_POWER_ODB ?= $(OWN_LATEST)
OWN_CHAINS ?= $(FLOW_WORK)/reports/asap7/tdec/base/scan_chains.txt

# Tcl checks run in the flow's environment, with its libraries and corners
OWN_ORFS = $(ORFS) run NUM_CORES=$(OWN_CORES) LOG_DIR=$(OWN_LOGS)

.PHONY: own own-fails
own:
	@failed=""; \
	for check in scan reset utilization clock-tree fanout slvt power clones seq-gate perm-gate; do \
		$(MAKE) --no-print-directory own-$$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "Own checks failed:$$failed"; exit 1; fi; \
	echo "Own checks passed"

own-fails:
	@failed=""; \
	for check in scan reset utilization clock-tree fanout slvt power clones seq-gate perm-gate; do \
		$(MAKE) --no-print-directory own-$$check-fails || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "Bad inputs passed by:$$failed"; exit 1; fi; \
	echo "Every own check rejected its bad input"

# Run a check that must fail, and look for its reason in the log
# (1: command, 2: log, 3: expected FAIL text)
define own_must_fail
	@mkdir -p $(OWN_LOGS)
	@if $(1) > $(2) 2>&1; then \
		echo "FAIL: the check passed a bad input, see $(2)"; exit 1; \
	fi
	@if grep -q -- "$(3)" $(2); then \
		echo "PASS: the check rejected the bad input ($(3))"; \
	else \
		tail -5 $(2); echo "FAIL: the check failed, but not with '$(3)', see $(2)"; exit 1; \
	fi
endef

# Scan shift through every chain of the placed or later netlist
.PHONY: own-scan own-scan-fails
own-scan:
	@mkdir -p $(OWN_LOGS)
	python3 scripts/own/scan_shift.py $(OWN_SCAN_ODB) $(OWN_CHAINS) | tee $(OWN_LOGS)/scan_shift.log

own-scan-fails:
	@mkdir -p $(OWN_CASES)
	printf 'read_db %s\nwrite_verilog %s\n' $(OWN_SCAN_ODB) $(OWN_CASES)/scan_source.v > $(OWN_CASES)/write_netlist.tcl
	openroad -no_init -no_splash -exit $(OWN_CASES)/write_netlist.tcl
	python3 scripts/own/bad_netlist.py swap-scan $(OWN_CASES)/scan_source.v $(OWN_CASES)/scan_swapped.v --chains $(OWN_CHAINS)
	$(call own_must_fail,python3 scripts/own/scan_shift.py $(OWN_CASES)/scan_swapped.v $(OWN_CHAINS),$(OWN_LOGS)/scan_shift_swapped.log,FAIL: scan_shift: 1 of 16 chains)

# No control output unknown after reset, on the synthesized netlist
.PHONY: own-reset own-reset-fails
own-reset:
	@mkdir -p $(OWN_LOGS)
	python3 scripts/own/reset_x.py $(OWN_RESET_NETLIST) | tee $(OWN_LOGS)/reset_x.log

own-reset-fails:
	python3 scripts/own/bad_netlist.py drop-reset $(OWN_RESET_NETLIST) $(OWN_CASES)/reset_dropped.v --port m_axis_tvalid
	$(call own_must_fail,python3 scripts/own/reset_x.py $(OWN_CASES)/reset_dropped.v,$(OWN_LOGS)/reset_x_dropped.log,m_axis_tvalid is x)

# Starting utilization after the scan swap
.PHONY: own-utilization own-utilization-fails
own-utilization:
	@mkdir -p $(OWN_LOGS)
	OWN_ODB=$(OWN_FLOORPLAN_ODB) openroad -no_init -no_splash -exit scripts/own/utilization.tcl | tee $(OWN_LOGS)/utilization.log

own-utilization-fails:
	@mkdir -p $(OWN_CASES)
	OWN_CASE=no_macros OWN_SOURCE=$(OWN_FLOORPLAN_ODB) OWN_CASE_ODB=$(OWN_CASES)/no_macros.odb openroad -no_init -no_splash -exit scripts/own/bad_case.tcl
	$(call own_must_fail,OWN_ODB=$(OWN_CASES)/no_macros.odb openroad -no_init -no_splash -exit scripts/own/utilization.tcl,$(OWN_LOGS)/utilization_no_macros.log,FAIL: utilization .* is outside)

# Skew and insertion delay at both corners, after the clock tree
.PHONY: own-clock-tree own-clock-tree-fails
OWN_CTS_SPEF = $(if $(findstring 6_final.odb,$(OWN_CTS_ODB)),$(CURDIR)/$(FLOW_RESULTS)/6_final.spef)

own-clock-tree:
	$(OWN_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/own/clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree OWN_ODB=$(OWN_CTS_ODB) OWN_SPEF=$(OWN_CTS_SPEF)

# The placed database has no tree, and a flop behind twelve more buffers is
# clocked too late
own-clock-tree-fails:
	$(call own_must_fail,$(OWN_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/own/clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree_placed OWN_ODB=$(PLACED_ODB),$(OWN_LOGS)/clock_tree_placed.out,FAIL: clock_tree: no built tree)
	@mkdir -p $(OWN_CASES)
	OWN_CASE=late_clock OWN_SOURCE=$(OWN_CTS_ODB) OWN_CASE_ODB=$(OWN_CASES)/late_clock.odb openroad -no_init -no_splash -exit scripts/own/bad_case.tcl
	$(call own_must_fail,$(OWN_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/own/clock_tree.tcl RUN_LOG_NAME_STEM=clock_tree_late OWN_ODB=$(CURDIR)/$(OWN_CASES)/late_clock.odb,$(OWN_LOGS)/clock_tree_late.out,FAIL: clock_tree: clk insertion over)

# Register fanout in the routed netlist, with the largest fanouts and the
# broadcasts recorded in build/own. Naming the run of the databases, for
# example OWN_RUN=r14, renews the records in runs/ as well.
OWN_RUN ?=
OWN_ROUTED_SPEF = $(if $(findstring 6_final.odb,$(OWN_ROUTED_ODB)),$(CURDIR)/$(FLOW_RESULTS)/6_final.spef)
own_records = $(CURDIR)/$(OWN_DIR)/$(1) $(if $(OWN_RUN),$(CURDIR)/runs/$(1))

# The record's timing is that of the slow corner alone
OWN_RECORD_ORFS = $(OWN_ORFS) CORNERS=slow OWN_SPEF=$(OWN_ROUTED_SPEF)

.PHONY: own-fanout own-fanout-fails
own-fanout:
	$(OWN_RECORD_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/own/register_fanout.tcl RUN_LOG_NAME_STEM=register_fanout OWN_ODB=$(OWN_ROUTED_ODB) \
		OWN_RUN=$(OWN_RUN) OWN_RECORDS="$(call own_records,fanout-record.rst)"

own-fanout-fails:
	@mkdir -p $(OWN_CASES)
	OWN_CASE=fanout OWN_SOURCE=$(OWN_ROUTED_ODB) OWN_CASE_ODB=$(OWN_CASES)/fanout.odb openroad -no_init -no_splash -exit scripts/own/bad_case.tcl
	$(call own_must_fail,$(OWN_RECORD_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/own/register_fanout.tcl RUN_LOG_NAME_STEM=register_fanout_case OWN_ODB=$(CURDIR)/$(OWN_CASES)/fanout.odb OWN_RUN= OWN_RECORDS=$(CURDIR)/$(OWN_CASES)/fanout-record.rst,$(OWN_LOGS)/register_fanout_case.out,FAIL: worst register fanout .* over 32)

# SLVT share of the standard cells
.PHONY: own-slvt own-slvt-fails
own-slvt:
	@mkdir -p $(OWN_LOGS)
	OWN_ODB=$(OWN_LATEST) openroad -no_init -no_splash -exit scripts/own/slvt_share.tcl | tee $(OWN_LOGS)/slvt_share.log

own-slvt-fails:
	@mkdir -p $(OWN_CASES)
	OWN_CASE=slvt OWN_SOURCE=$(OWN_LATEST) OWN_CASE_ODB=$(OWN_CASES)/slvt.odb openroad -no_init -no_splash -exit scripts/own/bad_case.tcl
	$(call own_must_fail,OWN_ODB=$(OWN_CASES)/slvt.odb openroad -no_init -no_splash -exit scripts/own/slvt_share.tcl,$(OWN_LOGS)/slvt_share_case.log,FAIL: SLVT share .* is above 35%)

# Record of cloned registers with the placed timing that called for them.
# The placed figures of every register are tabled first, in a session of
# their own.
OWN_SYNTH_ODB ?= $(FLOW_RESULTS)/1_synth.odb
OWN_PLACED_TABLE := $(OWN_DIR)/placed_registers.tsv

$(OWN_PLACED_TABLE): $(PLACED_ODB) scripts/own/register_table.tcl scripts/own/registers.tcl
	$(OWN_ORFS) CORNERS=slow RUN_SCRIPT=$(CURDIR)/scripts/own/register_table.tcl RUN_LOG_NAME_STEM=placed_registers OWN_ODB=$(CURDIR)/$(PLACED_ODB) OWN_SPEF= OWN_TABLE=$(CURDIR)/$@

OWN_CLONES_ORFS = $(OWN_RECORD_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/own/clone_record.tcl OWN_SYNTH_ODB=$(CURDIR)/$(OWN_SYNTH_ODB) OWN_PLACED_TABLE=$(CURDIR)/$(OWN_PLACED_TABLE)

.PHONY: own-clones own-clones-fails
own-clones: $(OWN_PLACED_TABLE)
	$(OWN_CLONES_ORFS) RUN_LOG_NAME_STEM=clone_record OWN_ODB=$(OWN_LATEST) \
		OWN_RUN=$(OWN_RUN) OWN_RECORDS="$(call own_records,clone-record.rst)"

own-clones-fails: $(OWN_PLACED_TABLE)
	@mkdir -p $(OWN_CASES)
	OWN_CASE=clone OWN_SOURCE=$(OWN_LATEST) OWN_CASE_ODB=$(OWN_CASES)/clone.odb openroad -no_init -no_splash -exit scripts/own/bad_case.tcl
	$(call own_must_fail,$(OWN_CLONES_ORFS) RUN_LOG_NAME_STEM=clone_record_case OWN_ODB=$(CURDIR)/$(OWN_CASES)/clone.odb OWN_RUN= OWN_RECORDS=$(CURDIR)/$(OWN_CASES)/clone-record.rst,$(OWN_LOGS)/clone_record_case.out,Clone without cause)

# No sequencer register changes at an edge at which its clock gate is
# closed, proved by induction on the RTL at both window counts
.PHONY: own-seq-gate own-seq-gate-fails
own-seq-gate:
	@mkdir -p $(OWN_LOGS)
	python3 scripts/own/seq_gate.py | tee $(OWN_LOGS)/seq_gate.log

# The gate's enable without the full flags misses the edge that takes a frame
own-seq-gate-fails:
	@mkdir -p $(OWN_CASES)
	sed '/u_cg_seq (/,/);/s/ || full\[0\] || full\[1\]//' rtl/tdec.sv > $(OWN_CASES)/tdec_no_full.sv
	$(call own_must_fail,python3 scripts/own/seq_gate.py --top $(OWN_CASES)/tdec_no_full.sv --name no_full,$(OWN_LOGS)/seq_gate_no_full.log,FAIL: seq_gate: a register changes at a closed gate)

# Permutation gate: no register of the address generators and permutation
# networks changes at an edge with u_cg_perm closed
.PHONY: own-perm-gate own-perm-gate-fails
own-perm-gate:
	@mkdir -p $(OWN_LOGS)
	python3 scripts/own/perm_gate.py | tee $(OWN_LOGS)/perm_gate.log

# A write network whose active term leaves out its fetch misses an edge
own-perm-gate-fails:
	@mkdir -p $(OWN_CASES)
	sed '/assign active = /,/;/s/ || fetch_valid//' rtl/tdec_perm_write.sv > $(OWN_CASES)/tdec_perm_write.sv
	$(call own_must_fail,python3 scripts/own/perm_gate.py --source $(OWN_CASES)/tdec_perm_write.sv --name no_fetch_valid,$(OWN_LOGS)/perm_gate_no_fetch_valid.log,FAIL: perm_gate: u_perm_pi2_wr: a register changes)

# Idle and full-load power by clock branch and cell group, on the activity
# that own-power wrote
.PHONY: idle-breakdown
idle-breakdown:
	@for corner in $(OWN_POWER_CORNERS); do \
		$(OWN_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/own/idle_breakdown.tcl RUN_LOG_NAME_STEM=idle_breakdown_$$corner \
			CORNERS=$$corner OWN_ODB=$(OWN_POWER_ODB) OWN_SCOPE=activity_tb/bench/dut OWN_SPEF=$(OWN_POWER_SPEF) \
			OWN_IDLE_SAIF=$(OWN_POWER_DIR)/idle.saif OWN_WORKLOAD_SAIF=$(OWN_POWER_DIR)/workload.saif || exit 1; \
	done

# Idle power against full load, from bench activity on the netlist
OWN_POWER_DIR := $(CURDIR)/$(OWN_DIR)/power
# A routed database is read with its extracted parasitics
OWN_POWER_SPEF = $(if $(findstring 6_final.odb,$(OWN_POWER_ODB)),$(CURDIR)/$(FLOW_RESULTS)/6_final.spef)
OWN_POWER_CORNERS ?= typical slow
OWN_POWER_TCL = $(OWN_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/own/idle_power.tcl OWN_ODB=$(OWN_POWER_ODB) OWN_SCOPE=activity_tb/bench/dut \
	OWN_WORKLOAD_SAIF=$(OWN_POWER_DIR)/workload.saif OWN_SPEF=$(OWN_POWER_SPEF)

.PHONY: own-power own-power-fails
own-power:
	@mkdir -p $(OWN_LOGS)
	python3 scripts/own/activity.py $(OWN_POWER_ODB) --cores $(OWN_CORES) | tee $(OWN_LOGS)/activity.log
	@status=0; \
	for corner in $(OWN_POWER_CORNERS); do \
		$(OWN_POWER_TCL) CORNERS=$$corner OWN_IDLE_SAIF=$(OWN_POWER_DIR)/idle.saif RUN_LOG_NAME_STEM=idle_power_$$corner || status=1; \
	done; \
	exit $$status

# The workload activity stands in for the idle run
own-power-fails:
	$(call own_must_fail,$(OWN_POWER_TCL) OWN_IDLE_SAIF=$(OWN_POWER_DIR)/workload.saif RUN_LOG_NAME_STEM=idle_power_case,$(OWN_LOGS)/idle_power_case.out,FAIL: idle .* of full load)
