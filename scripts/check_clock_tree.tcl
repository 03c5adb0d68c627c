# Clock tree insertion and skew

set failures 0

proc report {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc give_up {detail} {
  puts "FAIL read: $detail"
  puts "check_clock_tree: stopped"
  exit 1
}

foreach name {CLOCK_DB CLOCK_LIBS CLOCK_SDC CLOCK_NAMES CLOCK_PARASITICS CLOCK_WIRE_RC CLOCK_REPORT} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    give_up "$name is not set"
  }
}
set database $::env(CLOCK_DB)
set parasitics $::env(CLOCK_PARASITICS)
if {$parasitics ni {placement global_routing extracted}} {
  give_up "CLOCK_PARASITICS is $parasitics, not placement, global_routing or extracted"
}
foreach file [concat $::env(CLOCK_LIBS) $database $::env(CLOCK_SDC) $::env(CLOCK_WIRE_RC)] {
  if {![file readable $file]} {
    give_up "$file is missing"
  }
}

# Limits in ps. An empty one is reported as missing, and only the figures are given.
set limits {}
foreach {key name} {skew CLOCK_SKEW_MAX insertion CLOCK_INSERTION_MAX} {
  dict set limits $key [expr {[info exists ::env($name)] ? [string trim $::env($name)] : ""}]
}

# read the layout at the slow corner
foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
read_db $database
puts "check_clock_tree: $database read, $parasitics parasitics"
source $::env(CLOCK_WIRE_RC)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
if {$parasitics eq "extracted"} {
  extract_parasitics -ext_model_file $::env(CLOCK_RULES) -for_timing
} else {
  estimate_parasitics -$parasitics
}

# find the macros and clock gates, which are no sinks of the tree
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] 1
  }
}

proc is_clock_gate {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return 1
    }
  }
  return 0
}

# The clock's rising edge at a pin, midway between its early and late arrival, as the
# port budgets take it. Empty where the clock does not arrive.
proc insertion {clock pin} {
  with_output_to_variable text {report_arrival -digits 2 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    return {}
  }
  expr {($early + $late) / 2.0}
}

proc spread {times} {
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  list $low $high [expr {$high - $low}]
}

set output [open $::env(CLOCK_REPORT) w]
foreach clock $::env(CLOCK_NAMES) {
  puts "check_clock_tree: clock $clock"
  if {![llength [get_clocks -quiet $clock]]} {
    report "$clock tree" 0 "the constraints define no clock $clock"
    continue
  }

  # collect register and macro clock pins
  set registers {}
  set macro_pins {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $macros [get_full_name $cell]] || [is_clock_gate $cell]} {
      continue
    }
    lappend registers $pin
  }
  dict for {name -} $macros {
    foreach pin [get_pins -of_objects [get_cells $name]] {
      if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]
          && [insertion $clock $pin] ne ""} {
        lappend macro_pins $pin
      }
    }
  }

  # The flow's tree leaves every sink net small. Before the tree one net carries them all.
  set loads {}
  set late {}
  set times {registers {} macros {}}
  foreach group {registers macros} pins [list $registers $macro_pins] {
    foreach pin $pins {
      set net [get_full_name [get_nets -of_objects $pin]]
      dict incr loads $net
      set time [insertion $clock $pin]
      if {$time eq ""} {
        lappend late [get_full_name $pin]
      } else {
        dict lappend times $group $time
        puts $output [format "%-8s %-9s %8.1f %s" $clock $group $time [get_full_name $pin]]
      }
    }
  }
  if {![llength $registers] && ![llength $macro_pins]} {
    report "$clock tree" 0 "no register or macro clock pin on $clock"
    continue
  }
  set sorted [lsort -stride 2 -index 1 -integer -decreasing $loads]
  set widest [lindex $sorted 0]
  set crowded [lindex $sorted 1]
  report "$clock tree" [expr {$crowded <= 100 && ![llength $late]}] \
    "[llength $registers] register and [llength $macro_pins] macro clock pins on [dict size $loads] nets, at most $crowded on one net ($widest; a built tree keeps it to 100)[expr {[llength $late] ? ", [llength $late] pins without the clock, such as [lindex $late 0]" : ""}]"

  # report insertion and skew by group
  foreach group {registers macros} label {"registers" "macro pins"} {
    set values [dict get $times $group]
    if {![llength $values]} {
      puts "  $label: none"
      continue
    }
    lassign [spread $values] low high skew
    puts [format "  %-10s insertion %.1f to %.1f ps, skew %.1f ps over %d pins" $label $low $high $skew [llength $values]]
  }

  # The timer's own figure adds the tree inside each macro, as its Liberty gives it,
  # and takes early against late arrival, derates included. The limits apply to it.
  with_output_to_variable text "report_clock_latency -include_internal_latency -clock $clock -digits 2"
  set rise [lindex [regexp -inline {rise -> rise(.*?)(?:fall -> fall|$)} $text] 1]
  if {![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} $rise -> low high] ||
      ![regexp -line {^\s*(-?[0-9.]+) skew$} $rise -> skew]} {
    report "$clock latency" 0 "report_clock_latency gave no rising latency and skew for $clock"
    continue
  }
  puts [format "  %-10s insertion %.1f to %.1f ps, skew %.1f ps (timer, with the macros' inner trees)" "all sinks" $low $high $skew]
  foreach key {skew insertion} value [list $skew $high] {
    set limit [dict get $limits $key]
    if {$limit eq ""} {
      puts [format "  no %s limit is given in the Clocking section of the specification, so %.1f ps is reported only" $key $value]
    } else {
      report "$clock $key" [expr {$value <= $limit}] [format "%.1f ps (at most %s ps)" $value $limit]
    }
  }
}
close $output

# keep the timer's own latency and skew reports
foreach {command suffix} {report_clock_latency latency report_clock_skew skew} {
  with_output_to_variable text "$command -include_internal_latency"
  set channel [open $::env(CLOCK_REPORT).$suffix w]
  puts $channel $text
  close $channel
}
puts "check_clock_tree: insertion at each sink in $::env(CLOCK_REPORT)"

if {$failures} {
  puts "check_clock_tree: $failures checks failed"
  exit 1
}
puts "check_clock_tree: all checks passed"
exit 0
