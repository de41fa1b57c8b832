# Four-state reset check

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SYNTH_NETLIST ?= build/synth/srlu.v
CHECK_CPUS ?= $(call cpu_span,12,2)
XCHECK_DIR ?= build/checks/xcheck
XCHECK_SEEDS ?= 1 2 3
XCHECK_NETLIST ?= $(SYNTH_NETLIST)
XCHECK_MACROS = $(addprefix models/,fakeram_256x128.v fakeram_256x64.v fakeram7_64x256.v fakeregfile_64x64.v)
XCHECK_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
XCHECK_KIT_CELLS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

.PHONY: x-check x-check-netlist

# Run the simulator once a seed, and pass only on its exit status and a last line of XCHECK PASS
# $(1) file list, $(2) log prefix, $(3) simulator options
define xcheck_seeds
	@cd $(XCHECK_DIR) && for seed in $(XCHECK_SEEDS); do \
	    echo "Four-state check on $(1), seed $$seed"; \
	    taskset -c $(CHECK_CPUS) poppy sim -f $(1) --top xcheck_tb --seed $$seed --timescale 1ns/1ps $(3) \
	        +seed=$$seed > $(2)_$$seed.log 2>&1; \
	    status=$$?; \
	    grep -v '^ *Time:' $(2)_$$seed.log | head -30; \
	    if [ $$status -ne 0 ] || [ "$$(tail -n 1 $(2)_$$seed.log)" != "XCHECK PASS" ]; then \
	        echo "FAIL: four-state check on $(1), seed $$seed, exit $$status (log $(XCHECK_DIR)/$(2)_$$seed.log)"; \
	        exit 1; \
	    fi; \
	done
endef

# List the RTL with the macro and clock gate models
x-check:
	@mkdir -p $(XCHECK_DIR)
	@for file in $(XCHECK_MACROS) models/ICGx1_ASAP7_75t_L.v $(XCHECK_RTL) tb/xcheck_tb.sv; do \
	    realpath $$file; \
	done > $(XCHECK_DIR)/rtl.f
	$(call xcheck_seeds,rtl.f,rtl,)

# List the netlist with the kit's cell models, renamed for the LVT and SLVT flavours
# The kit ships its behavioural models for RVT only, and the three flavours differ in timing alone.
x-check-netlist: $(XCHECK_NETLIST)
	@test -n "$(XCHECK_KIT_CELLS)" || { echo "FAIL: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	@mkdir -p $(XCHECK_DIR)/cells
	@for flavour in L SL; do \
	    for model in $(XCHECK_KIT_CELLS); do \
	        name=$$(basename $$model | sed "s/_RVT_/_$${flavour}VT_/"); \
	        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $$model > $(XCHECK_DIR)/cells/$$name; \
	        realpath $(XCHECK_DIR)/cells/$$name; \
	    done; \
	done > $(XCHECK_DIR)/netlist.f
	@for file in $(XCHECK_MACROS) $(XCHECK_NETLIST) tb/xcheck_tb.sv; do \
	    realpath $$file; \
	done >> $(XCHECK_DIR)/netlist.f
	$(call xcheck_seeds,netlist.f,netlist,-nospecify)
