# Scan chains and shift simulation

NETLIST ?= build/layout/results/asap7/srlu/base/6_final.v
SCAN_DB ?= $(NETLIST:.v=.odb)
SCAN_DIR ?= build/scan/check
SCAN_EXPECTED ?= $(SCAN_DIR)/chains.txt
SCAN_THREADS ?= 4
SCAN_CPUS ?= $(call cpu_span,0,4)
SCAN_MARGIN ?= 64
KIT_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS = $(sort $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*.v)) $(KIT_MODEL_DIR)/empty.v
OWN_MODELS = $(sort $(wildcard models/*.v))

.PHONY: scan-chains scan-shift

# Trace the chains in the database
# The report also writes each chain's length and polarity for the simulation.
scan-chains:
	@echo "Tracing the scan chains in $(SCAN_DB)"
	@mkdir -p $(SCAN_DIR)
	@rm -f $(SCAN_DIR)/chains.txt
	set -o pipefail; SCAN_DB=$(SCAN_DB) SCAN_CHAIN_FILE=$(SCAN_DIR)/chains.txt \
	taskset -c $(SCAN_CPUS) $(OPENROAD_EXE) -exit -no_init scripts/scan_chains.tcl 2>&1 | tee $(SCAN_DIR)/scan_chains.log

# Name the kit's cells in the netlist's flavours
$(SCAN_DIR)/cell_names.v: scripts/scan_cell_models.tcl $(OWN_MODELS)
	@mkdir -p $(SCAN_DIR)
	tclsh scripts/scan_cell_models.tcl $@ $(KIT_MODELS) --own $(OWN_MODELS)

# Shift through every chain of the netlist
# The simulator runs four-state without timing, from unknown flop contents.
scan-shift: scan-chains $(SCAN_DIR)/cell_names.v
	@echo "Shifting through the chains of $(NETLIST) against $(SCAN_EXPECTED)"
	@test -f $(NETLIST) || { echo "FAIL: no netlist $(NETLIST)"; exit 1; }
	@test -f $(SCAN_EXPECTED) || { echo "FAIL: no chain file $(SCAN_EXPECTED)"; exit 1; }
	@start=$$SECONDS; \
	taskset -c $(SCAN_CPUS) poppy sim --threads $(SCAN_THREADS) -nospecify --timescale 1ns/1ps --top scan_shift_tb \
	$(KIT_MODELS) $(SCAN_DIR)/cell_names.v $(OWN_MODELS) $(NETLIST) tb/scan_shift_tb.sv \
	+chains=$(SCAN_EXPECTED) +margin=$(SCAN_MARGIN) > $(SCAN_DIR)/scan_shift.log 2>&1; \
	status=$$?; grep -h "scan shift\|SCAN SHIFT" $(SCAN_DIR)/scan_shift.log; \
	echo "Simulation took $$((SECONDS - start)) s, exit $$status, log $(SCAN_DIR)/scan_shift.log"; \
	if [ $$status -ne 0 ] || ! grep -q "^SCAN SHIFT PASS" $(SCAN_DIR)/scan_shift.log; then \
	    tail -5 $(SCAN_DIR)/scan_shift.log; echo "FAIL: scan shift simulation"; exit 1; fi
