# Repaired top report

# The shift constraints count port budgets from the tree's mean arrival, which
# they take only once the tree is marked as built.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
if {$::env(ECO_REPORT_MODE) eq "func"} {
  load_design 6_1_fill.odb 5_route.sdc
  set stage eco
} else {
  load_design 6_1_fill.odb 5_4_eco_shift.sdc
  set stage eco_shift
}

# time the repaired top on extracted parasitics
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
source [file dirname [info script]]/stage_report.tcl
