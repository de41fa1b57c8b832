# Hirundo-SRL build

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR ?= /tmp
export FLOW_HOME ?= /opt/orfs/flow

# CPU sets
# A job is pinned to a span of CPUs. On a machine with fewer CPUs the span
# starts at 0 and ends at the last one.
cpu_span = $(shell n=$$(nproc); first=$$(( $(1) + $(2) <= n ? $(1) : 0 )); \
	last=$$(( first + $(2) <= n ? first + $(2) - 1 : n - 1 )); echo $$first-$$last)

# Content stamps
# A stamp is rewritten only when the contents of its files change, so a
# fresh checkout with new dates reuses the results kept in build/.
content_stamp = $(shell mkdir -p build/stamps; \
	stamp=build/stamps/$(1).sha; \
	{ echo "LOOKUP_SLOTS=$(LOOKUP_SLOTS)"; sha256sum $(2); } > $$stamp.new 2>&1; \
	if cmp -s $$stamp.new $$stamp; then rm -f $$stamp.new; else mv $$stamp.new $$stamp; fi; \
	echo $$stamp)

LOOKUP_SLOTS ?= 2
SIGNOFF_CONFIG = signoff/srlu.toml
SIGNOFF_CORES ?= 6

include flow/tech/tech.mk
include tools/tools.mk
include flow/flow.mk
include tools/scan.mk
include tools/checks.mk
-include model/model.mk

.PHONY: help test bench prove signoff signoff-early signoff-function clean

help:
	@echo "make test            the checks that CI runs"
	@echo "make bench           the testbench's runs in Verilator"
	@echo "make model           the protocol models (outside CI)"
	@echo "make prove           the miss table's invariants proved by induction"
	@echo "make tech            the seven-layer technology files in build/tech"
	@echo "make synth           synthesis into build/synth"
	@echo "make layout-ci       the flow through detailed placement, with its checks"
	@echo "make equivalence     the synthesized netlist, or the one that EQ_NETLIST names, proved equal to the RTL"
	@echo "make layout-final    the flow to the routed database, DEF, netlist and GDS"
	@echo "make layout-reports  clock tree, grid tracks, floorplan, SLVT share and picture of the final layout"
	@echo "make handoff         the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC, chain order) in build/handoff"
	@echo "make handoff-arcs    the models' port arcs beside the whole sign-off's flat timing"
	@echo "make scan-chains     the chain report on the final database"
	@echo "make scan-shift      the shift simulation through every chain of the final netlist"
	@echo "make x-check         the four-state reset check on the RTL"
	@echo "make x-check-netlist the same on the synthesized netlist"
	@echo "make signoff         every level from a clean checkout, then the whole sign-off"

# Bench in Verilator
BENCH_DIR ?= build/bench-run
BENCH_THREADS ?= 4
BENCH_TESTS = $(shell python3 -c 'import json; print(" ".join(a.replace("+test=","").split()[0] for a in json.load(open("design.json"))["bench"]["plusargs"]))')

bench:
	@echo "Building the bench in $(BENCH_DIR)"
	scripts/run_bench.sh $(BENCH_DIR) $(BENCH_THREADS)

# Miss table invariants
prove:
	scripts/prove_miss_table.sh build/prove

# Sign-off function checks
signoff-function:
	@echo "Running the sign-off checks $(SIGNOFF_FUNCTION_CHECKS)"
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only $(SIGNOFF_FUNCTION_CHECKS) --out build/signoff/function

SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

# Early constraints check on the placed design
signoff-early: layout-place
	@echo "Running the early sign-off on the placed design"
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(LAYOUT_RESULTS)/3_place.def --out build/signoff/early

# Checks that CI runs
test:
	scripts/ci_checks.sh

# Whole sign-off from a clean build
# The own scripts run first, and each failure is counted, so that the
# sign-off always runs and the summary names every miss.
SIGNOFF_SCRIPTS = layout-reports scan-shift x-check x-check-netlist

# Give SIGNOFF_FLAGS=--record to write the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff:
	@echo "Rebuilding every result and running the whole sign-off"
	$(MAKE) --no-print-directory layout-final
	@rm -f build/signoff.failed
	@for target in $(SIGNOFF_SCRIPTS); do \
	    echo "=== $$target"; \
	    $(MAKE) --no-print-directory $$target || echo $$target >> build/signoff.failed; \
	done
	@echo "=== sign-off"
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || echo signoff >> build/signoff.failed
	@if [ -s build/signoff.failed ]; then echo "Failed:" $$(cat build/signoff.failed); exit 1; fi; \
	echo "Every script and the sign-off passed"

clean:
	rm -rf build/*
