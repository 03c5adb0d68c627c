# Route report

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# time the routed top on extracted parasitics
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
set stage route
source [file dirname [info script]]/stage_report.tcl
