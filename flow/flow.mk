# Layout rules

LAYOUT_DIR ?= build/layout
LAYOUT_THREADS ?= 8
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= constraints/srlu_func.sdc
LAYOUT_RESULTS = $(LAYOUT_DIR)/results/asap7/srlu/base
LAYOUT_LOGS = $(LAYOUT_DIR)/logs/asap7/srlu/base
LAYOUT_REPORTS = $(LAYOUT_DIR)/reports/asap7/srlu/base
LAYOUT_PLATFORM = $(LAYOUT_DIR)/platform
LAYOUT_INPUTS = flow/config.mk $(sort $(wildcard flow/hooks/*.tcl)) $(LAYOUT_SDC)
TECH_DIR ?= $(SEVEN_LAYER_DIR)

# The flow takes the netlist and constraints as its own synthesis results.
# Marking them old with -o stops it from running its own synthesis.
LAYOUT_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/config.mk) \
	PLATFORM_DIR=$(abspath $(LAYOUT_PLATFORM)) \
	TECH_DIR=$(abspath $(TECH_DIR)) \
	WORK_HOME=$(abspath $(LAYOUT_DIR)) \
	OPENROAD_EXE=$(OPENROAD_EXE) \
	NUM_CORES=$(LAYOUT_THREADS) \
	SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) \
	SDC_FILE=$(abspath $(LAYOUT_SDC)) \
	-o $(abspath $(LAYOUT_RESULTS))/1_2_yosys.v \
	-o $(abspath $(LAYOUT_RESULTS))/1_2_yosys.sdc

.PHONY: layout-place layout-ci layout-image check-floorplan

# Link a platform with the seven-layer wire values
# The flow reads setRC.tcl from the platform folder by a fixed name, so the
# kit's platform is linked entry by entry with that one file replaced.
$(LAYOUT_PLATFORM)/setRC.tcl: $(abspath $(TECH_DIR))/setRC.tcl
	@echo "Linking the seven-layer platform in $(LAYOUT_PLATFORM)"
	rm -rf $(LAYOUT_PLATFORM)
	mkdir -p $(LAYOUT_PLATFORM)
	ln -s $(FLOW_HOME)/platforms/asap7/* $(LAYOUT_PLATFORM)/
	rm $(LAYOUT_PLATFORM)/setRC.tcl
	ln -s $(abspath $(TECH_DIR))/setRC.tcl $(LAYOUT_PLATFORM)/setRC.tcl

# Run the flow from the netlist through detailed placement
$(LAYOUT_RESULTS)/3_place.odb: $(call content_stamp,layout_$(subst /,_,$(LAYOUT_DIR)),$(LAYOUT_INPUTS)) $(LAYOUT_NETLIST) $(LAYOUT_PLATFORM)/setRC.tcl
	@echo "Starting the layout from $(LAYOUT_NETLIST)"
	rm -rf $(LAYOUT_DIR)/results $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/objects
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) place

layout-place: $(LAYOUT_RESULTS)/3_place.odb

# Fail on constraints that match nothing
# The timing engine warns and goes on when a pattern in the constraints
# matches no port, pin, cell, net or clock.
layout-ci: layout-place
	@echo "Checking the logs for constraints that match nothing"
	@if grep -hE '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(LAYOUT_LOGS)/*.log; then \
		echo "FAIL: constraints that match nothing"; exit 1; fi
	$(MAKE) --no-print-directory check-floorplan layout-image
	@echo "Counting SLVT instances in the placed netlist"
	tclsh scripts/slvt_share.tcl $(LAYOUT_RESULTS)/3_place.v

# Check the floorplan and the placed design against the targets
LAYOUT_LIBS = $(foreach flavour,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_*.lib*))) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64, \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)

check-floorplan:
	@echo "Checking the floorplan in $(LAYOUT_RESULTS)"
	CHECK_DB=$(LAYOUT_RESULTS)/2_floorplan.odb FLOW_CONFIG=flow/config.mk LAYOUT_LIBS="$(strip $(LAYOUT_LIBS))" \
	$(OPENROAD_EXE) -exit -no_init scripts/check_floorplan.tcl
	@echo "Checking the placed design in $(LAYOUT_RESULTS)"
	CHECK_DB=$(LAYOUT_RESULTS)/3_place.odb CHECK_SDC=$(LAYOUT_RESULTS)/3_place.sdc FLOW_CONFIG=flow/config.mk \
	LAYOUT_LIBS="$(strip $(LAYOUT_LIBS))" $(OPENROAD_EXE) -exit -no_init scripts/check_floorplan.tcl

# Draw the placed design
# The router's database format is its own, so the picture is drawn from the DEF.
layout-image:
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(abspath $(TECH_DIR))/asap7_tech_7m.lef \
	LAYOUT_DEF=$(abspath $(LAYOUT_RESULTS))/3_place.def LAYOUT_IMAGE=$(abspath $(LAYOUT_DIR))/srlu_placed.png \
	openroad -exit -no_init scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(abspath $(TECH_DIR))/asap7_tech_7m.lef LAYOUT_RESOLUTION=0.8 \
	LAYOUT_DEF=$(abspath $(LAYOUT_RESULTS))/3_place.def LAYOUT_IMAGE=$(abspath $(LAYOUT_DIR))/srlu_placed_small.png \
	openroad -exit -no_init scripts/layout_image.tcl
