# Layout rules

LAYOUT_DIR ?= build/layout
LAYOUT_THREADS ?= 8
LAYOUT_CPUS ?= $(call cpu_span,0,8)
LAYOUT_NETLIST ?= $(SYNTH_NETLIST)
LAYOUT_SDC ?= constraints/srlu_func.sdc
LAYOUT_RESULTS = $(LAYOUT_DIR)/results/asap7/srlu/base
LAYOUT_LOGS = $(LAYOUT_DIR)/logs/asap7/srlu/base
LAYOUT_REPORTS = $(LAYOUT_DIR)/reports/asap7/srlu/base
LAYOUT_PLATFORM = $(LAYOUT_DIR)/platform
TECH_DIR ?= $(SEVEN_LAYER_DIR)

# Inputs of each stage
# flow/config.mk is split at its section headers "Clock trees", "Routing"
# and "Final", and each part joins the stamp of its own stage, so that a
# changed setting reruns only its stage and those after it.
layout_settings = $(shell mkdir -p $(LAYOUT_DIR)/stamps; \
	awk 'BEGIN {part = "place"} /^\# Clock trees$$/ {part = "cts"} /^\# Routing$$/ {part = "route"} \
	/^\# Final$$/ {part = "final"} part == "$(1)"' flow/config.mk > $(LAYOUT_DIR)/stamps/$(1).mk; \
	echo $(LAYOUT_DIR)/stamps/$(1).mk)
LAYOUT_STAMP = layout_$(subst /,_,$(LAYOUT_DIR))
CTS_HOOKS = $(sort $(wildcard flow/hooks/clock_*.tcl))
ROUTE_HOOKS = $(sort $(wildcard flow/hooks/route_*.tcl))
FINAL_HOOKS = $(sort $(wildcard flow/hooks/final_*.tcl))
PLACE_HOOKS = $(filter-out $(CTS_HOOKS) $(ROUTE_HOOKS) $(FINAL_HOOKS),$(sort $(wildcard flow/hooks/*.tcl)))

# The flow takes the netlist and constraints as its own synthesis results.
# Marking them old with -o stops it from running its own synthesis.
LAYOUT_FLOW = taskset -c $(LAYOUT_CPUS) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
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

.PHONY: layout-place layout-final layout-reports layout-ci layout-image layout-picture check-floorplan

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
# The netlist counts by content. Targets that may synthesize first bring the
# netlist up to date in a make of its own, so that its stamp is taken after.
$(LAYOUT_RESULTS)/3_place.odb: $(call content_stamp,$(LAYOUT_STAMP),$(call layout_settings,place) $(PLACE_HOOKS) $(LAYOUT_SDC) $(LAYOUT_NETLIST)) \
		$(LAYOUT_PLATFORM)/setRC.tcl | $(LAYOUT_NETLIST)
	@echo "Starting the layout from $(LAYOUT_NETLIST)"
	rm -rf $(LAYOUT_DIR)/results $(LAYOUT_DIR)/logs $(LAYOUT_DIR)/reports $(LAYOUT_DIR)/objects
	mkdir -p $(LAYOUT_RESULTS)
	cp $(LAYOUT_NETLIST) $(LAYOUT_RESULTS)/1_2_yosys.v
	cp $(LAYOUT_SDC) $(LAYOUT_RESULTS)/1_2_yosys.sdc
	$(LAYOUT_FLOW) place

layout-place:
	$(MAKE) --no-print-directory $(LAYOUT_NETLIST)
	$(MAKE) --no-print-directory $(LAYOUT_RESULTS)/3_place.odb

# Build the clock trees
$(LAYOUT_RESULTS)/4_cts.odb: $(LAYOUT_RESULTS)/3_place.odb $(call content_stamp,$(LAYOUT_STAMP)_cts,$(call layout_settings,cts) $(CTS_HOOKS))
	@echo "Building the clock trees in $(LAYOUT_DIR)"
	$(LAYOUT_FLOW) do-cts

# Route globally, then in detail with fill cells
$(LAYOUT_RESULTS)/5_1_grt.odb: $(LAYOUT_RESULTS)/4_cts.odb $(call content_stamp,$(LAYOUT_STAMP)_route,$(call layout_settings,route) $(ROUTE_HOOKS))
	@echo "Routing globally in $(LAYOUT_DIR)"
	$(LAYOUT_FLOW) do-5_1_grt

$(LAYOUT_RESULTS)/5_route.odb: $(LAYOUT_RESULTS)/5_1_grt.odb
	@echo "Routing in detail in $(LAYOUT_DIR)"
	$(LAYOUT_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Write the final database, DEF, netlist and GDS
$(LAYOUT_RESULTS)/6_final.odb $(LAYOUT_RESULTS)/6_final.def $(LAYOUT_RESULTS)/6_final.v &: $(LAYOUT_RESULTS)/5_route.odb \
		$(call content_stamp,$(LAYOUT_STAMP)_final,$(call layout_settings,final) $(FINAL_HOOKS))
	@echo "Writing the final layout in $(LAYOUT_DIR)"
	$(LAYOUT_FLOW) do-finish

$(LAYOUT_RESULTS)/6_final.gds: $(LAYOUT_RESULTS)/6_final.def
	@echo "Merging the GDS in $(LAYOUT_DIR)"
	$(LAYOUT_FLOW) do-gds

layout-final:
	$(MAKE) --no-print-directory $(LAYOUT_NETLIST)
	$(MAKE) --no-print-directory $(LAYOUT_RESULTS)/6_final.gds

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

# Report on the final layout
# Each corner's clock figures come from a session of its own, with the
# parasitics that the final stage extracted.
LAYOUT_FAST_LIBS = $(foreach flavour,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_FF_nldm_*.lib*))) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64, \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
LAYOUT_TYPICAL_LIBS = $(foreach flavour,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_TT_nldm_*.lib*))) \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64, \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/$(macro).lib)
CLOCK_REPORT = REPORT_DB=$(LAYOUT_RESULTS)/6_final.odb REPORT_SDC=$(LAYOUT_SDC) REPORT_SPEF=$(LAYOUT_RESULTS)/6_final.spef \
	REPORT_RC=$(abspath $(TECH_DIR))/setRC.tcl taskset -c $(LAYOUT_CPUS) $(OPENROAD_EXE) -exit -no_init scripts/clock_report.tcl

layout-reports: layout-final
	@echo "Reporting the clock trees of $(LAYOUT_RESULTS)/6_final.odb"
	set -o pipefail; REPORT_CORNER=slow REPORT_LIBS="$(strip $(LAYOUT_LIBS))" $(CLOCK_REPORT) \
		| tee $(LAYOUT_REPORTS)/clock_report_slow.log | grep -E "clock report|^Clock|^ *[0-9-]|skew"
	set -o pipefail; REPORT_CORNER=fast REPORT_LIBS="$(strip $(LAYOUT_FAST_LIBS))" $(CLOCK_REPORT) \
		| tee $(LAYOUT_REPORTS)/clock_report_fast.log | grep -E "clock report|^Clock|^ *[0-9-]|skew"
	@echo "Counting the grid's tracks in $(LAYOUT_RESULTS)/6_final.odb"
	set -o pipefail; GRID_DB=$(LAYOUT_RESULTS)/6_final.odb $(OPENROAD_EXE) -exit -no_init scripts/grid_tracks.tcl \
		| tee $(LAYOUT_REPORTS)/grid_tracks.log | grep "grid tracks"
	@echo "Checking the final design in $(LAYOUT_RESULTS)"
	CHECK_DB=$(LAYOUT_RESULTS)/6_final.odb CHECK_SDC=$(LAYOUT_RESULTS)/6_final.sdc FLOW_CONFIG=flow/config.mk \
	LAYOUT_LIBS="$(strip $(LAYOUT_LIBS))" $(OPENROAD_EXE) -exit -no_init scripts/check_floorplan.tcl
	@echo "Counting SLVT instances in the final netlist"
	tclsh scripts/slvt_share.tcl $(LAYOUT_RESULTS)/6_final.v
	@$(MAKE) --no-print-directory layout-picture

# Draw the final layout
# The small picture is the README's. It reads the DEF that layout-final left, and builds nothing.
layout-picture:
	@echo "Drawing the final layout"
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(abspath $(TECH_DIR))/asap7_tech_7m.lef \
	LAYOUT_DEF=$(abspath $(LAYOUT_RESULTS))/6_final.def LAYOUT_IMAGE=$(abspath $(LAYOUT_DIR))/srlu_final.png \
	openroad -exit -no_init scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(abspath $(TECH_DIR))/asap7_tech_7m.lef LAYOUT_RESOLUTION=0.8 \
	LAYOUT_DEF=$(abspath $(LAYOUT_RESULTS))/6_final.def LAYOUT_IMAGE=$(abspath $(LAYOUT_DIR))/srlu_final_small.png \
	openroad -exit -no_init scripts/layout_image.tcl

# Draw the placed design
# The router's database format is its own, so the picture is drawn from the DEF.
layout-image:
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(abspath $(TECH_DIR))/asap7_tech_7m.lef \
	LAYOUT_DEF=$(abspath $(LAYOUT_RESULTS))/3_place.def LAYOUT_IMAGE=$(abspath $(LAYOUT_DIR))/srlu_placed.png \
	openroad -exit -no_init scripts/layout_image.tcl
	QT_QPA_PLATFORM=offscreen TECH_LEF=$(abspath $(TECH_DIR))/asap7_tech_7m.lef LAYOUT_RESOLUTION=0.8 \
	LAYOUT_DEF=$(abspath $(LAYOUT_RESULTS))/3_place.def LAYOUT_IMAGE=$(abspath $(LAYOUT_DIR))/srlu_placed_small.png \
	openroad -exit -no_init scripts/layout_image.tcl

# Hand-off views
# Each corner's timing model comes from a session of its own, since with
# several corners loaded a model can take delays from the wrong one. Both
# use the one extraction that the final stage made.
HANDOFF_DIR ?= build/handoff
HANDOFF_PYTHON = $(or $(PYTHON_EXE),python3)
HANDOFF_VIEW = VIEW_DB=$(LAYOUT_RESULTS)/6_final.odb VIEW_SDC=$(LAYOUT_SDC) VIEW_SPEF=$(LAYOUT_RESULTS)/6_final.spef \
	VIEW_RC=$(abspath $(TECH_DIR))/setRC.tcl VIEW_OUT=$(HANDOFF_DIR) taskset -c $(LAYOUT_CPUS) \
	$(OPENROAD_EXE) -exit -no_init scripts/handoff_views.tcl

.PHONY: handoff
handoff: layout-final
	@echo "Writing the hand-off views into $(HANDOFF_DIR)"
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)
	cp $(LAYOUT_RESULTS)/6_final.gds $(HANDOFF_DIR)/srlu.gds
	cp $(LAYOUT_RESULTS)/6_final.v $(HANDOFF_DIR)/srlu.v
	cp $(LAYOUT_RESULTS)/6_final.spef $(HANDOFF_DIR)/srlu.spef
	cp constraints/srlu_func.sdc constraints/srlu_shift.sdc $(HANDOFF_DIR)/
	cp $(LAYOUT_RESULTS)/scan_chains.txt $(HANDOFF_DIR)/srlu_scan_chains.txt
	set -o pipefail; VIEW_CORNER=slow VIEW_LIBS="$(strip $(LAYOUT_LIBS))" $(HANDOFF_VIEW) | tee $(HANDOFF_DIR)/views_slow.log | grep "^handoff"
	set -o pipefail; VIEW_CORNER=typical VIEW_LIBS="$(strip $(LAYOUT_TYPICAL_LIBS))" $(HANDOFF_VIEW) | tee $(HANDOFF_DIR)/views_typical.log | grep "^handoff"
	set -o pipefail; VIEW_CORNER=fast VIEW_LIBS="$(strip $(LAYOUT_FAST_LIBS))" $(HANDOFF_VIEW) | tee $(HANDOFF_DIR)/views_fast.log | grep "^handoff"
	@for view in srlu.gds srlu.lef srlu_slow.lib srlu_typical.lib srlu_fast.lib srlu.v srlu.spef srlu_func.sdc srlu_shift.sdc srlu_scan_chains.txt; do \
	    [ -s $(HANDOFF_DIR)/$$view ] || { echo "handoff: FAIL $$view is missing"; exit 1; }; \
	done
	@echo "handoff: every view is in $(HANDOFF_DIR)"
	$(HANDOFF_PYTHON) scripts/gds_layers.py $(HANDOFF_DIR)/srlu.gds srlu

# Port arcs of the hand-off's timing models against the flat sign-off timing
# of the same ports, one port of each interface, at each corner. It reads the
# timing tables of the whole sign-off run in SIGNOFF_TIMING.
SIGNOFF_TIMING ?= build/signoff/srlu/timing/func
HANDOFF_ARC_PORTS = req_addr[0] wb_data[0] l1req_valid l1ret_data[0] l2req_valid l2fill_valid mmu_rx_data[0] mmu_tx_data[0]

.PHONY: handoff-arcs
handoff-arcs:
	set -eo pipefail; for pair in slow:SS typical:TT fast:FF; do \
	    view=$${pair%%:*}; corner=$${pair##*:}; \
	    python3 scripts/view_arcs.py $(HANDOFF_DIR)/srlu_$$view.lib $(SIGNOFF_TIMING)/$$corner/sta.tsv $$corner \
	        $(foreach port,$(HANDOFF_ARC_PORTS),'$(port)'); \
	done | tee $(HANDOFF_DIR)/arcs.txt
