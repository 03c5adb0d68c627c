# Flat timing of the top and its slices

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
  puts "flat_timing: stopped"
  exit 1
}

# Run a report command and keep what it prints
proc captured {args} {
  with_output_to_variable text $args
  return $text
}

foreach name {FLAT_MODE FLAT_CORNER FLAT_LIBS FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF
              FLAT_SLICE_SPEF FLAT_SDC FLAT_SLICES FLAT_REPORTS FLAT_UNANNOTATED_MAX FLAT_PATHS} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    give_up "$name is not set"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set slices $::env(FLAT_SLICES)
set path_count $::env(FLAT_PATHS)
puts "flat_timing: $mode mode at the $corner corner"

# check the inputs
foreach file [concat $::env(FLAT_LIBS) $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST) \
                $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_SPEF) $::env(FLAT_SDC)] {
  if {![file readable $file] || [file size $file] == 0} {
    give_up "$file is missing or empty"
  }
}
file mkdir $reports

# read the libraries and netlists
foreach library $::env(FLAT_LIBS) {
  if {[catch {read_liberty $library} message]} {
    give_up "cannot read $library: $message"
  }
}
foreach netlist [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST)] {
  if {[catch {read_verilog $netlist} message]} {
    give_up "cannot read $netlist: $message"
  }
}

# Keep the slice a module of its own, so that each copy takes the slice's parasitics.
if {[info commands ord::get_db] ne ""} {
  set linked [catch {link_design -hier stb_top} message]
} else {
  set linked [catch {link_design stb_top} message]
}
if {$linked} {
  give_up "cannot link stb_top: $message"
}
foreach slice $slices {
  if {[llength [get_cells -quiet $slice]] != 1} {
    give_up "the top has no instance $slice"
  }
}
puts "flat_timing: linked stb_top with [llength $slices] slices"

# read the parasitics, the slice's once for each copy
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} {
  give_up "cannot read $::env(FLAT_TOP_SPEF): $message"
}
foreach slice $slices {
  if {[catch {read_spef -path $slice $::env(FLAT_SLICE_SPEF)} message]} {
    give_up "cannot read $::env(FLAT_SLICE_SPEF) into $slice: $message"
  }
}
puts "flat_timing: parasitics read"

# Read the constraints after the parasitics and behind the built tree, so that the
# port delays count from the mean clock arrival of this layout.
set ::clock_tree_built 1
if {[catch {
  foreach sdc $::env(FLAT_SDC) {
    read_sdc $sdc
  }
} message]} {
  give_up "cannot read the constraints: $message"
}
set_propagated_clock [all_clocks]

# The data arrays have a typical view only, so they take the doubled derate of the
# slice's own constraints, which the top's leave out.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

puts "flat_timing: checking parasitics"

# Drivers with no load, such as an unused adder carry, are not extracted and do not count.
set text [captured report_parasitic_annotation -report_unannotated]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  give_up "report_parasitic_annotation printed no counts"
}
set loaded {}
set unloaded 0
set listing {}
set listed 0
foreach line [split $text "\n"] {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set listed 1
  } elseif {[regexp {^Found } $line]} {
    set listed 0
  } elseif {$listed} {
    lappend listing $line
  }
}
foreach name $listing {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  # A top port names its own net, and not every timer finds the net of a port.
  set net {}
  if {[llength $driver] && [catch {get_nets -quiet -of_objects $driver} net]} {
    set net [get_nets -quiet [get_full_name $driver]]
  }
  set loads {}
  if {[llength $net]} {
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {![catch {get_ports -quiet -of_objects $net -filter "direction == output"} outputs]} {
      lappend loads {*}$outputs
    }
  }
  if {[llength $driver] && [llength $net] && ![llength $loads]} {
    incr unloaded
  } else {
    lappend loaded $name
  }
}
set missing [expr {[llength $loaded] + $partial}]
set limit $::env(FLAT_UNANNOTATED_MAX)
report parasitics [expr {$missing <= $limit}] \
  "$missing loaded drivers without full parasitics (at most $limit; $unloaded unloaded drivers left out)[expr {[llength $loaded] ? ", such as [join [lrange $loaded 0 2] {, }]" : ""}]"

puts "flat_timing: checking slack"

# report worst and total slack, in ps
set summary [open $reports/summary.txt w]
foreach side {max min} check {setup hold} {
  set text [captured report_worst_slack -$side -digits 1]
  if {![regexp {worst slack \S+ (-?[0-9.]+|INF)} $text -> worst]} {
    give_up "report_worst_slack -$side printed '[string trim $text]'"
  }
  set text [captured report_tns -$side -digits 1]
  if {![regexp {tns \S+ (-?[0-9.]+)} $text -> total]} {
    give_up "report_tns -$side printed '[string trim $text]'"
  }
  puts $summary "$mode $corner $check wns $worst tns $total"
  if {$worst eq "INF"} {
    report $check 0 "no $check check was timed"
  } else {
    report $check [expr {$worst >= 0}] "worst $worst ps, total $total ps"
  }
  report_checks -path_delay $side -group_path_count $path_count -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/$check.rpt
}

puts "flat_timing: tracing paths across the slice edges"

# Port budgets count from the mean clock arrival at the registers. The sign-off's SDC
# procedures, which the constraints source, give it.
set mean 0.0
if {[info commands mean_clock_arrival] eq "" || [catch {mean_clock_arrival clk} mean]} {
  puts "flat_timing: no mean clock arrival, crossing times count from the clock edge"
  set mean 0.0
}

# Trace the worst path through each bus of each slice. Its times are taken at the last
# pin before the edge and the first pin after it, so the wire across the edge lies
# between the two. Each bus gets a search of its own, because the path objects of a
# long search do not stay valid.
set crossings {}
set traced 0
foreach slice $slices {
  set buses {}
  foreach pin [get_pins -quiet $slice/*] {
    set name [get_full_name $pin]
    set port [string range $name [string length $slice/] end]
    regsub {\[\d+\]$} $port {} port
    set direction [get_property $pin direction]
    if {$port ne "clk" && $direction in {input output}} {
      dict lappend buses [list $port [expr {$direction eq "input" ? "in" : "out"}]] $name
    }
  }
  if {![dict size $buses]} {
    give_up "$slice has no signal pins"
  }
  dict for {bus pins} $buses {
    lassign $bus port direction
    foreach side {max min} {
      foreach end [find_timing_paths -through [get_pins $pins] -path_delay $side -group_path_count 1 -sort_by_slack] {
        set points [get_property $end points]
        set inside [lmap point $points {string match $slice/* [get_full_name [get_property $point pin]]}]
        set index -1
        for {set point 1} {$point < [llength $inside]} {incr point} {
          if {[lindex $inside $point-1] == ($direction eq "out") && [lindex $inside $point] == ($direction eq "in")} {
            set index $point
            break
          }
        }
        if {$index < 0} {
          continue
        }
        incr traced
        set key [list $port $direction $side]
        set slack [get_property $end slack]
        if {[dict exists $crossings $key] && [lindex [dict get $crossings $key] 0] <= $slack} {
          continue
        }
        dict set crossings $key [list $slack $slice \
          [expr {[get_property [lindex $points $index-1] arrival] - $mean}] \
          [expr {[get_property [lindex $points $index] arrival] - $mean}] \
          [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
      }
    }
  }
}
report crossings [expr {$traced > 0}] "$traced paths traced across the slice edges, [dict size $crossings] ports by direction and check"

# write the crossing table and the worst crossing paths
set table [open $reports/crossings.txt w]
puts $table "# $mode $corner, times in ps; leave and enter are arrivals before and after the edge, from the mean clock arrival ([format %.1f $mean] ps)"
puts $table [format "%-22s %-3s %-5s %8s %-9s %7s %7s  %s" port dir check slack slice leave enter "startpoint -> endpoint"]
set rows {}
dict for {key value} $crossings {
  lappend rows [concat $key $value]
}
foreach row [lsort -real -index 3 $rows] {
  lassign $row port direction side slack slice leave enter start finish
  puts $table [format "%-22s %-3s %-5s %8.1f %-9s %7.1f %7.1f  %s -> %s" $port $direction \
    [expr {$side eq "max" ? "setup" : "hold"}] $slack $slice $leave $enter $start $finish]
}
close $table
set edge_pins {}
foreach slice $slices {
  lappend edge_pins {*}[lsearch -all -inline -not -glob [lmap pin [get_pins -quiet $slice/*] {get_full_name $pin}] */clk]
}
foreach side {max min} check {setup hold} {
  report_checks -through [get_pins $edge_pins] -path_delay $side -group_path_count $path_count \
    -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/crossing_$check.rpt
  set worst {}
  foreach row $rows {
    if {[lindex $row 2] eq $side && ($worst eq "" || [lindex $row 3] < [lindex $worst 3])} {
      set worst $row
    }
  }
  if {$worst ne ""} {
    lassign $worst port direction - slack slice
    puts $summary "$mode $corner $check crossing [format %.1f $slack] $slice $port $direction"
    puts [format "  worst %s crossing: %.1f ps on %s %s (%s)" $check $slack $slice $port \
      [expr {$direction eq "in" ? "into the slice" : "out of the slice"}]]
  }
}
close $summary
puts "flat_timing: reports in $reports"

if {$failures} {
  puts "flat_timing: $failures checks failed in $mode mode at the $corner corner"
  exit 1
}
puts "flat_timing: $mode mode at the $corner corner passes"
exit 0
