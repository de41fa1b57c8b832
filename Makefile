# Hirundo-SRL build

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR ?= /tmp

# Content stamps
# A stamp is rewritten only when the contents of its files change, so a
# fresh checkout with new dates reuses the results kept in build/.
content_stamp = $(shell mkdir -p build/stamps; \
	stamp=build/stamps/$(1).sha; \
	{ echo "LOOKUP_SLOTS=$(LOOKUP_SLOTS)"; sha256sum $(2); } > $$stamp.new 2>&1; \
	if cmp -s $$stamp.new $$stamp; then rm -f $$stamp.new; else mv $$stamp.new $$stamp; fi; \
	echo $$stamp)

LOOKUP_SLOTS ?= 4
SIGNOFF_CONFIG = signoff/srlu.toml
SIGNOFF_CORES ?= 8

include flow/tech/tech.mk
include tools/tools.mk
include flow/flow.mk
-include model/model.mk

.PHONY: help test bench signoff signoff-early signoff-function clean

help:
	@echo "make test            the checks that CI runs"
	@echo "make bench           the testbench's runs in Verilator"
	@echo "make model           the protocol models (outside CI)"
	@echo "make synth           synthesis into build/synth"
	@echo "make layout-ci       the flow through global placement, with its checks"
	@echo "make equivalence     the synthesized netlist proved equal to the RTL"
	@echo "make signoff         every level from a clean checkout, then the whole sign-off"

# Bench in Verilator
BENCH_DIR ?= build/bench-run
BENCH_TESTS = $(shell python3 -c 'import json; print(" ".join(a.replace("+test=","").split()[0] for a in json.load(open("design.json"))["bench"]["plusargs"]))')

bench:
	@echo "Building the bench in $(BENCH_DIR)"
	scripts/run_bench.sh $(BENCH_DIR)

# Sign-off function checks
signoff-function:
	@echo "Running the sign-off checks $(SIGNOFF_FUNCTION_CHECKS)"
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only $(SIGNOFF_FUNCTION_CHECKS) --out build/signoff/function

SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,mutants

# Early constraints check on the placed design
signoff-early: layout-place
	@echo "Running the early sign-off on the placed design"
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(LAYOUT_RESULTS)/3_place.def --out build/signoff/early

# Checks that CI runs
test:
	scripts/ci_checks.sh

# Whole sign-off from a clean build
signoff:
	@echo "Rebuilding every result and running the whole sign-off"
	$(MAKE) --no-print-directory layout-final
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES)

clean:
	rm -rf build/*
