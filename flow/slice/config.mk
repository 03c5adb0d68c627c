# Store buffer slice layout settings

export DESIGN_NAME     = stb_slice
export DESIGN_NICKNAME = stb_slice
export PLATFORM        = asap7
export FLOW_VARIANT   ?= base

SLICE_FLOW_DIR := $(dir $(lastword $(MAKEFILE_LIST)))
export SLICE_FLOW_DIR := $(abspath $(SLICE_FLOW_DIR))

# libraries and corners
# RVT is read for the clock gates that the RTL instantiates, and barred otherwise.
export CORNER         = WC
export ASAP7_USE_VT   = LVT SLVT RVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(SLICE_FLOW_DIR)/wire_rc.tcl

# The arrays have no layout of their own.
export GDS_ALLOW_EMPTY = fakeregfile.*

# synthesis (the netlist comes from the synthesis step)
export SDC_FILE          = $(SLICE_SDC)
export SYNTH_NETLIST_FILES = $(SLICE_NETLIST)

# Time the functional constraints with scan left free, so that repair also sees the
# shift paths and buffers scan_en.
export LEAVE_SCAN_FREE   = 1

# floorplan
# SLICE_GROWTH is the placed area over the synthesized one (1.22 measured after routing).
export SLICE_UTILIZATION  = 62
export SLICE_GROWTH       = 1.25
export SLICE_ASPECT       = 148 110
export SLICE_CORE_MARGIN  = 1.08
export PRE_FLOORPLAN_TCL  = $(SLICE_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(SLICE_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macro_place.tcl
export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export TAPCELL_TCL        = $(SLICE_FLOW_DIR)/tapcell.tcl
export PDN_TCL            = $(SLICE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL       = $(SLICE_FLOW_DIR)/pins.tcl

# placement
export PLACE_DENSITY      = 0.66
export GPL_TIMING_DRIVEN  = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)/scan_stitch.tcl
export SLICE_CHAINS       = 16
export SLICE_CHAIN_LIMIT  = 600
export PNR_SEED           = 1
export OR_SEED            = 1

# clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL        = $(SLICE_FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL       = $(SLICE_FLOW_DIR)/cts_post.tcl
export CTS_BUF_LIST       = BUFx12f_ASAP7_75t_L

# Bound the skew. Unbounded, the tree builder spends up to a tenth of the period on data
# paths, which costs hold buffers and moves port registers away from the mean arrival.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list $(CTS_BUF_LIST) -max_skew 25

# Clock the arrays four tree levels above their registers' leaves, so that their
# 50 ps of hold needs few buffers.
export SLICE_ARRAY_CLOCK_LEVELS = 4

# Keep 6 ps of hold in the block, the most that flat timing was seen to lose.
export HOLD_SLACK_MARGIN  = 6
export SETUP_SLACK_MARGIN = 0
export SKIP_REPORT_METRICS = 1

# routing
# M1 carries the rails and the cells' pins, so signals start on M2.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6
