# Top post-route repair

# One session a mode. The functional session repairs setup, hold and limits on
# the routed top, after the clock trunk's balance where the trunk is built
# (trunk_balance.tcl); the repair of slew limits (top_limits.tcl) follows it; the
# shift session then repairs hold of the scan paths, which the flow's functional
# constraints hold off by case analysis.
set mode $::env(TOP_ECO_MODE)
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
if {$mode eq "func"} {
  # the routed top, or its copy with the clock trunk balanced where the trunk is built
  if {[file exists $::env(RESULTS_DIR)/5_4_eco_trunk.odb]} {
    load_design 5_4_eco_trunk.odb 5_route.sdc
  } else {
    load_design 5_route.odb 5_route.sdc
  }
} elseif {$mode eq "shift"} {
  load_design 5_4_eco_limits.odb 5_4_eco_shift.sdc
} else {
  error "top eco: TOP_ECO_MODE is $mode, not func or shift"
}
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

# the flow's cell list, which the stock stages set themselves
set_dont_use $::env(DONT_USE_CELLS)

# Take the fillers out, so that new and grown cells find room, and put them back
# at the end.
remove_fillers

# The router may leave shorts, which the extraction refuses unless told to keep
# its result. The repair judges every round on its own extraction and takes
# back a round that adds router violations.
set extract [list -ext_model_file $::env(RCX_RULES) -allow_connection_faults]
set route [list -or_seed 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
if {$mode eq "func"} {
  repair_routed_timing -extract_args $extract -route_args $route -rounds $::env(TOP_ECO_ROUNDS) \
    -hold_margin $::env(TOP_ECO_HOLD_MARGIN)
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco_func.odb
  exit
}
repair_routed_timing -extract_args $extract -route_args $route -rounds $::env(TOP_ECO_ROUNDS) \
  -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -skip_design

# fillers and supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# the flow's edits of the finished layout, ahead of the router's check
foreach script $::env(TOP_ECO_POST_TCL) {
  source $script
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
drt::check_drc -output_file $::env(REPORTS_DIR)/eco_drc.rpt
