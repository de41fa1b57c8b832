# Team tools

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SLOW_LIBS = $(foreach flavour,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*)))
MACRO_LIBS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64,$(LIB_DIR)/$(macro).lib)
RTL_FILES ?= $(sort $(wildcard rtl/*.v))
empty :=
space := $(empty) $(empty)
comma := ,

# Check that the tools are installed
.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck; do \
	    command -v $$tool > /dev/null || { echo "Missing from PATH: $$tool (see tools/README.rst)"; exit 1; }; \
	    echo "Found $$(command -v $$tool)"; \
	done

# Place and route
OPENROAD_EXE ?= /usr/local/bin/laypnr

# Synthesis
LOOKUP_SLOTS ?= 2
SYNTH_DIR ?= build/synth
SYNTH_THREADS ?= 8
SYNTH_CPUS ?= $(call cpu_span,0,8)
SYNTH_NETLIST = $(SYNTH_DIR)/srlu.v

.PHONY: synth
synth: $(SYNTH_NETLIST)
	@tclsh scripts/slvt_share.tcl $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(call content_stamp,synth_$(subst /,_,$(SYNTH_DIR)),tools/synth.tcl constraints/srlu_func.sdc $(RTL_FILES) flow/tech/seven_layer.tcl) | $(SEVEN_LAYER_FILES)
	@echo "Synthesizing srlu with LOOKUP_SLOTS=$(LOOKUP_SLOTS) into $(SYNTH_DIR)"
	@mkdir -p $(SYNTH_DIR)
	PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_OUT=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) LOOKUP_SLOTS=$(LOOKUP_SLOTS) \
	SEVEN_LAYER_LEF=$(SEVEN_LAYER_LEF) SEVEN_LAYER_RC=$(SEVEN_LAYER_RC) SYNTH_SDC=constraints/srlu_func.sdc \
	SYNTH_RTL="$(RTL_FILES)" taskset -c $(SYNTH_CPUS) gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 \
	|| { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log

# Equivalence
# The checker refuses inputs in its working folder and paths through a link, so it runs in the real parent folder
# of the netlist's folder. Scan outputs go from both sides, since the chains are stitched after synthesis.
EQ_NETLIST ?= $(SYNTH_NETLIST)
EQ_DIR ?= $(dir $(EQ_NETLIST))eqcheck
EQ_WALL_S ?= 3600

.PHONY: equivalence
equivalence: $(EQ_NETLIST)
	@echo "Proving $(EQ_NETLIST) equal to the RTL with LOOKUP_SLOTS=$(LOOKUP_SLOTS)"
	@rm -rf $(EQ_DIR)
	@mkdir -p $(EQ_DIR)/in
	gatesyn ref --top srlu -G LOOKUP_SLOTS=$(LOOKUP_SLOTS) $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_LIBS)) \
	--all-boxes --remove-port scan_out --findings $(EQ_DIR)/in/reference.findings -o $(EQ_DIR)/in/reference.v $(RTL_FILES) \
	> $(EQ_DIR)/reference.log 2>&1 || { tail -20 $(EQ_DIR)/reference.log; exit 1; }
	tclsh tools/equivalence_copy.tcl $(EQ_NETLIST) $(EQ_DIR)/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(subst $(space),'$(comma) ',$(strip $(SLOW_LIBS) $(MACRO_LIBS)))|" \
	-e "s|@WALL@|$(EQ_WALL_S)|" -e "s|@THREADS@|$(SYNTH_THREADS)|" tools/eqcheck.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && cd "$$(pwd -P)" && taskset -c $(SYNTH_CPUS) eqcheck --config job.yaml > eqcheck.out 2>&1; \
	status=$$?; grep -h "Verdict" eqcheck.out || tail -20 eqcheck.out; exit $$status
