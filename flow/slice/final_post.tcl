# Slice final report, after

# Read the extracted parasitics into every corner. The flow's report reads them once,
# which leaves the fast corner's hold off by a few ps.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# report setup at the slow corner and hold at the fast one
puts "slice 6_final setup"
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "slice 6_final hold"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 20 -format end -corner slow
report_checks -path_delay min -group_path_count 20 -format end -corner fast
report_check_types -max_slew -max_capacitance -max_fanout -violators
