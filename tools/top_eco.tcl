# Top post-route repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

# Take the fillers out, so that new and grown cells find room, and put them back
# at the end.
remove_fillers

# The router still leaves shorts in the band, which the extraction refuses
# unless told to keep its result. laypnr's repair then judges every round on
# its own extraction and takes back a round that adds violations.
set extract [list -ext_model_file $::env(RCX_RULES) -allow_connection_faults]
set route [list -or_seed 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
repair_routed_timing -extract_args $extract -route_args $route -rounds $::env(TOP_ECO_ROUNDS) \
  -hold_margin $::env(TOP_ECO_HOLD_MARGIN)

# fillers and supplies of the new cells
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# report on a fresh extraction, with the router's violations
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES) -allow_connection_faults
set stage eco
source $::env(TOP_STAGE_REPORT)
drt::check_drc -output_file $::env(REPORTS_DIR)/eco_drc.rpt
