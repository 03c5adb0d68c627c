# Timing repair behind the tree

# later line clocks for the far banks, ahead of the constraints' port budgets
if {$::env(TOP_CLOCK_TRUNK)} {
  source [file dirname [info script]]/line_clock_delay.tcl
}

# Read the constraints again now that the tree is built, so that the port
# budgets count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)

# the trunk to the slices, balanced to the register tree
if {$::env(TOP_CLOCK_TRUNK)} {
  source [file dirname [info script]]/clock_trunk.tcl
}
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# report
source [file dirname [info script]]/cts_report.tcl
