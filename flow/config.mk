export DESIGN_NAME = spray_pa
export DESIGN_NICKNAME = spray_pa
export PLATFORM = asap7

export FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
export SDC_FILE = $(FLOW_DIR)../constraints/flow.sdc

# libraries
# the first threshold gives flops, clock buffers, taps and ties
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# outline
# core 639.576 x 136.080 um: 40,023 um2 of cells with their scan twins, taps
# and macros at 46% utilization, 4.7:1; fixed at RTL freeze
export DIE_AREA = 0 0 641.736 138.240
export CORE_AREA = 1.080 1.080 640.656 137.160

# floorplan
export FOOTPRINT_TCL = $(FLOW_DIR)pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 1.5
export TAPCELL_TCL = $(FLOW_DIR)tapcell.tcl
export PDN_TCL = $(FLOW_DIR)pdn.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)dont_use.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)global_place_post.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export PLACE_DENSITY = 0.52
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100
export SKIP_REPORT_METRICS = 1

# clock tree
# the macros lead the registers on one tree, and
# the constraints are read again once the tree is built; the tree's cells
# come from the super-low threshold library and its leaves drive up to 32
# sinks within 60 um, which took the insertion from 488 to under 300 ps on
# the same placement (runs/tree-01.rst)
export LAYOUT_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(FLOW_DIR)cts_pre.tcl
export CTS_ARGS = -max_skew 25 -apply_ndr half -latency_as_skew -library asap7sc7p5t_INVBUF_SLVT_SS_nldm_211120 -sink_clustering_size 32 -sink_clustering_max_diameter 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)cts_post.tcl

# routing and finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)final_report_pre.tcl
export GDS_ALLOW_EMPTY = fake.*
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)global_route_post.tcl
