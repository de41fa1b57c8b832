# Layout settings for srlu

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))
HOOKS := $(FLOW_DIR)/hooks

export DESIGN_NAME = srlu
export DESIGN_NICKNAME = srlu
export PLATFORM = asap7

# Design
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/srlu_func.sdc

# Leave scan_en free in the constraints, so that repair also sees the shift paths
export SCAN_ENABLE_FREE = 1

# Seven-layer technology
# The platform assigns these without ?=, so they must be overrides to win.
TECH_DIR ?= $(PROJECT_DIR)/build/tech
override export TECH_LEF = $(TECH_DIR)/asap7_tech_7m.lef
override export MAKE_TRACKS = $(TECH_DIR)/make_tracks.tcl
override export SET_RC_TCL = $(TECH_DIR)/setRC.tcl
override export KLAYOUT_TECH_FILE = $(TECH_DIR)/asap7_7m.lyt

# Libraries and corner
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC

# Repair and report at the slow and the fast corner
# The memories have one Liberty view, which serves both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
MACROS = fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# Outline
# The synthesis of the current RTL gives about 42,690 um2 of scan cells, taps
# and macros, which fill 46% of a core of 92,729 um2 (572.40 x 162.00 um). The
# die is 3.5:1, and the core origin and size are whole sites (0.054 um) and
# rows (0.27 um).
export CORE_AREA = 1.080 1.080 573.480 163.080
export DIE_AREA = 0 0 574.560 164.160

# Floorplan
export FOOTPRINT_TCL = $(HOOKS)/pins.tcl
export POST_FLOORPLAN_TCL = $(HOOKS)/scan_swap.tcl

# Macro placement
export MACRO_PLACEMENT_TCL = $(HOOKS)/macros.tcl

# Taps
export TAPCELL_TCL = $(HOOKS)/tapcell.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54

# Power grid
export PDN_TCL = $(HOOKS)/pdn.tcl
export POST_PDN_TCL = $(HOOKS)/grid_vias.tcl

# Placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(HOOKS)/placed_repair.tcl

# Routing layers
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# Clock trees
# The hooks build both trees and then repair timing with propagated clocks,
# so the flow's own repair in this stage is skipped.
export PRE_CTS_TCL = $(HOOKS)/clock_tree.tcl
export POST_CTS_TCL = $(HOOKS)/clock_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_SDC = $(SDC_FILE)
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30

# Keep 20 ps of hold slack in the repairs, and 6 ps at the scan hops
# From global routing to extraction the fast-corner hold of the 7,787
# input-port endpoints moved by a median of -0.5 ps, but fell by more than
# 14.6 ps at 1% of them and by up to 33.5 ps behind l1ret_data (slots2-2,
# 15 ps margin); paths between registers are rarely that short. The scan
# hops' extracted hold lay less than 5 ps below the placement estimate at
# 99% of them (slots2-1), so they keep a margin of their own;
# scan_hold_repair.tcl gives the figures.
export HOLD_SLACK_MARGIN = 20
export SCAN_HOLD_SLACK_MARGIN = 6

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/route_layers.tcl
export SKIP_REPORT_METRICS = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Final
export POST_FINAL_REPORT_TCL = $(HOOKS)/final_timing.tcl
