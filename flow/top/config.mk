# Store buffer top

TOP_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
TOP_ROOT := $(abspath $(TOP_FLOW)/../..)

export DESIGN_NAME     = stb_top
export DESIGN_NICKNAME = stb_top
export PLATFORM        = asap7

# hardened slice views
export SLICE_LEF ?= $(TOP_ROOT)/build/slice/abstract/stb_slice.lef
export SLICE_LIB_SLOW ?= $(TOP_ROOT)/build/slice/abstract/stb_slice_slow.lib
export SLICE_LIB_FAST ?= $(TOP_ROOT)/build/slice/abstract/stb_slice_fast.lib

# libraries: LVT for flops and clock buffers, SLVT for repair, RVT for the clock gate cell alone
export ASAP7_USE_VT    = LVT SLVT RVT
export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(SLICE_LIB_SLOW)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(SLICE_LIB_FAST)
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_LIB_SLOW)
# The slice's GDS is merged into the top's; its arrays have no layout.
export SLICE_GDS ?= $(TOP_ROOT)/build/slice/results/asap7/stb_slice/base/6_final.gds
export ADDITIONAL_GDS  = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fakeregfile.*

# constraints
export SDC_FILE      = $(TOP_ROOT)/constraints/stb_top_func.sdc
export TOP_SDC_FILE  = $(SDC_FILE)

# reproducible runs
export OR_SEED = 1
export NUM_CORES = 4
export SKIP_REPORT_METRICS = 1

# floorplan: die from the slice outline
export TOP_ASPECT        = 1.3
export TOP_NORTH_BAND   ?= 130
export TOP_CHANNEL       = 8
export TOP_SOUTH_MARGIN  = 5
export TOP_SPINE_MIN     = 90
export PRE_FLOORPLAN_TCL  = $(TOP_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/post_floorplan.tcl
export MACRO_PLACE_HALO   = 2 2
export MACRO_ROWS_HALO_X  = 2
export MACRO_ROWS_HALO_Y  = 2
export REMOVE_ABC_BUFFERS = 1
export TOP_RETIRE_CELLS  = ^u_retire_steer\.input
export TOP_ARBITER_CELLS = ^u_(bank_arbiter|epoch_tracker)\.
export TOP_BRIDGE_CELLS  = ^u_reg_bridge\.
export TOP_BANK_CELLS    = ^g_bank\\?\[BANK\\?\]\.u_l1_output\.
export TOP_BANK_DEPTH   ?= 17
export TOP_ARBITER_WIDTH ?= 60
export TOP_SLICE_KEEPOUT ?= 10
export TOP_SPINE_CELLS   = ^g_spine\\?\[SLICE\\?\]\.u_drain_spine\.
export TOP_SPINE_REGION_SLICES ?= 0 1 2 3
export TOP_SPINE_REGION_WIDTH  ?= 20

# power grid
export PDN_TCL       = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL  = $(TOP_FLOW)/bumps.tcl
export TOP_BUMP_PITCH = 50
export TOP_BUMP_PAD   = 16

# placement
export PLACE_DENSITY ?= 0.30
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT ?= 4
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT ?= 2
# Let congested cells swell further than the default, to spread the crossbar
# over the band.
export GLOBAL_PLACEMENT_ARGS ?= -routability_target_rc_metric 0.85 -routability_max_inflation_ratio 5 \
  -routability_inflation_ratio_coef 3
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/post_global_place.tcl
# A buffer for each slice's lookup lane pin, 20 to 60 um into the spine. It took
# a third of the global route's overflow away from the slice edges, and the
# detailed route then ended with more violations and open nets (see the run
# record of the lane taps), so it is off.
export TOP_LANE_TAPS     ?= 0
export TOP_LANE_PINS      = ^lookup
export TOP_LANE_TAP_NEAR ?= 20
export TOP_LANE_TAP_FAR  ?= 60
export TOP_LANE_TAP_CELL  = BUFx4f_ASAP7_75t_L
export POST_DETAIL_PLACE_TCL = $(TOP_FLOW)/place_report.tcl
export TOP_SCAN_CHAINS   = 24
export TOP_SCAN_FIRST    = 64
export TOP_SCAN_MAX      = 600
export TOP_SYNC_FIRST    = stage1
export TOP_SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L
export TOP_SCAN_MODE_BUFFER = BUFx4f_ASAP7_75t_L
# scan enable tree: leaf groups of at most 16 enable pins within 20 um, at most 6
# buffers to a parent
export TOP_SE_LEAF_LOADS  ?= 16
export TOP_SE_LEAF_SPAN   ?= 20
export TOP_SE_BRANCH      ?= 6
export TOP_SE_LEAF_BUFFER  = BUFx4f_ASAP7_75t_L
export TOP_SE_UPPER_BUFFER = BUFx12f_ASAP7_75t_L

# clock tree: with TOP_CLOCK_TRUNK at 1, the tree builder builds the register
# tree alone, and the trunk to the slices is built after it (see the plan's
# Clocking section); at 0, the tree builder clocks the slices too
export TOP_CLOCK_TRUNK ?= 1
export SKIP_CTS_REPAIR_TIMING = 1
ifeq ($(TOP_CLOCK_TRUNK),1)
export PRE_CTS_TCL    = $(TOP_FLOW)/pre_cts.tcl
endif
export POST_CTS_TCL   = $(TOP_FLOW)/post_cts.tcl
export SLICE_INSERTION_SLOW ?= $(TOP_ROOT)/build/slice/abstract/stb_slice_slow.insertion
export TOP_TRUNK_BUFFER       = BUFx12f_ASAP7_75t_L
export TOP_TRUNK_DELAY_BUFFER = BUFx4f_ASAP7_75t_L
export TOP_TRUNK_MAX_DELAY_STAGES = 16
# trunk layers (M5 and M7 up the spine, M6 along the branches) and how far, in
# um, the branches may differ in length
export TOP_TRUNK_LAYERS = M5-M7
export TOP_TRUNK_MATCH  = 1
# balance on the routed top: the first guess of a delay stage's delay in ps, and
# the most rounds of adding or taking out stages
export TOP_TRUNK_STAGE_GUESS    = 15
export TOP_TRUNK_BALANCE_ROUNDS = 3
# with the trunk, the line registers of the banks at the die's ends are clocked
# after the spine's drain registers (line_clock_delay.tcl), by this aim in ps
# at the slow corner
export TOP_LINE_DELAY_BANKS       = 0 7
export TOP_LINE_DELAY_BUFFER      = BUFx4f_ASAP7_75t_L
export TOP_LINE_CLOCK_AFTER_SPINE = 30
export TOP_LINE_MAX_DELAY_STAGES  = 4
export HOLD_SLACK_MARGIN = 10

# routing
export FASTROUTE_TCL          = $(TOP_FLOW)/fastroute.tcl
export TOP_UPPER_ADJUSTMENT ?= 0.25
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
# Keep the congested first routes, so that their overflow can be read, and
# leave repair off on them until the band routes.
export GLOBAL_ROUTE_ARGS     = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/grt_report.tcl
export PRE_FINAL_REPORT_TCL  = $(TOP_FLOW)/layer_rc.tcl
# Bound the detailed router while the global route still overflows, so that the
# run ends and its violations can be read.
export DETAILED_ROUTE_END_ITERATION = 12
# and call it a second time from its own wires
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW)/route_again.tcl
