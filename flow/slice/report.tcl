# Slice stage report

source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(SLICE_STAGE)
load_design $stage.odb $stage.sdc

# Write the DEF for pictures and early sign-off first, since extraction drops the
# router's patches.
write_def $::env(RESULTS_DIR)/$stage.def
if {[string index $stage 0] >= 4} {
  set_propagated_clock [all_clocks]
}
if {$stage eq "5_route"} {
  extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
} elseif {[string index $stage 0] >= 5} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# count placed cells by kind
set block [ord::get_db_block]
set counts [dict create logic 0 register 0 buffer 0 slvt 0 tap 0 fill 0 macro 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    dict incr counts tap
  } elseif {[$master isFiller] || [string match DECAP* $name]} {
    dict incr counts fill
    continue
  } else {
    dict incr counts logic
    if {[string match SDF* $name] || [string match DFF* $name]} {
      dict incr counts register
    }
    if {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]} {
      dict incr counts buffer
    }
    if {[string match *_ASAP7_75t_SL $name]} {
      dict incr counts slvt
    }
  }
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "slice %s cells: %d (%d registers, %d buffers and inverters, %d SLVT = %.1f%%), %d taps, %d macros" \
  $stage [dict get $counts logic] [dict get $counts register] [dict get $counts buffer] [dict get $counts slvt] \
  [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts logic])}] [dict get $counts tap] [dict get $counts macro]]
puts [format "slice %s area: cells, taps and macros %.0f um2 over a core of %.0f um2, utilization %.1f%%" \
  $stage $cell_area $core_area [expr {100.0 * $cell_area / $core_area}]]

# report slack once cells are placed, setup worst at the slow corner and hold at the fast one
if {$stage ne "2_floorplan"} {
  puts "slice $stage setup"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  puts "slice $stage hold"
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
  report_checks -path_delay max -group_path_count 20 -format end -corner slow
  report_checks -path_delay max -group_path_count 5 -corner slow -fields {fanout capacitance slew input_pin}
  report_checks -path_delay min -group_path_count 10 -format end -corner fast
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
