# Stage report

# Write the slow-corner setup, the fast-corner hold, the worst paths and the
# cell counts of the level after a stage, so that each run can be judged alone.
set reports $::env(REPORTS_DIR)
report_worst_slack -max -digits 1 > $reports/${stage}_wns.rpt
report_tns -max -digits 1 >> $reports/${stage}_wns.rpt
report_worst_slack -min -digits 1 >> $reports/${stage}_wns.rpt
report_tns -min -digits 1 >> $reports/${stage}_wns.rpt
report_checks -path_delay max -scenes slow -group_path_count 30 -fields {fanout capacitance slew} -digits 1 > $reports/${stage}_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $reports/${stage}_hold.rpt

# placed cells by kind, macros and physical cells apart
set counts [dict create logic 0 registers 0 buffers 0 physical 0 macros 0 slvt 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
  } elseif {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr counts physical
  } else {
    if {[$master isSequential]} {
      dict incr counts registers
    } elseif {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffers
    } else {
      dict incr counts logic
    }
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
  }
}
set placed [expr {[dict get $counts logic] + [dict get $counts registers] + [dict get $counts buffers]}]
set channel [open $reports/${stage}_cells.rpt w]
dict for {kind count} $counts {
  puts $channel "$kind $count"
}
puts $channel "placed $placed"
puts $channel [format "slvt_share %.1f%%" [expr {100.0 * [dict get $counts slvt] / $placed}]]
close $channel

# every failing setup endpoint, one line each
report_checks -path_delay max -scenes slow -format end -slack_max 0 -group_path_count 20000 -digits 1 > $reports/${stage}_failing.rpt
report_checks -path_delay max -scenes fast -group_path_count 5 -digits 1 > $reports/${stage}_setup_fast.rpt
