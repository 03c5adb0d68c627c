# Clock trunk, second part: the trunk to the slices, after the register tree

# clk enters at the south centre. A buffer beside the port drives the trunk up
# the middle of the spine to a buffer midway between the south and north slices'
# clock pins, which drives two tap buffers level with those pins. At each tap,
# two branch buffers drive equal branches east and west to the pins of the pair,
# so that every slice pin lies at the end of the same length of wire and the same
# number of buffers. The pins are found by query and must lie in mirror image
# about the spine, as the floorplan places the slices.
#
# The tree builder has built the top's register tree alone (pre_cts.tcl took the
# slices' clock pins off clk). Delay stages between the port and the trunk's
# first buffer then bring the slices' clock pins to the arrival at which the mean
# clock arrival at the slices' registers (the slice's own mean, written with its
# views) equals the mean arrival at the top's registers, at the slow corner: the
# count whose arrival lies nearest that target is kept.

proc trunk_master {variable} {
  set master [[ord::get_db] findMaster $::env($variable)]
  if {$master eq "NULL"} {
    error "clock trunk: $variable names no cell, $::env($variable)"
  }
  return $master
}

# A buffer centred on (x, y) in database units, kept in the core, from one net
# to another
proc trunk_buffer {master name x y input output} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    error "clock trunk: cannot create $name"
  }
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc trunk_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "clock trunk: cannot create net $name"
  }
  $net setSigType CLOCK
  return $net
}

# The clock's rising edge at a pin at one corner, midway between its early and
# late arrival, as the port budgets take it
proc trunk_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 2 $pin}
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "clock trunk: no rising clk arrival at $pin at the $scene corner"
  }
  expr {($early + $late) / 2.0}
}

# mean arrival at the slices' clock pins and their spread, at one corner, and
# the mean transition there (the slow corner's)
proc trunk_slice_arrival {scene} {
  set times {}
  set slews {}
  foreach pin $::trunk(pin_names) {
    lappend times [trunk_arrival $pin $scene]
    lappend slews [get_property [get_pins $pin] slew_max_rise]
  }
  list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] \
    [expr {[tcl::mathop::+ {*}$slews] / [llength $slews]}]
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set trunk_cell [trunk_master TOP_TRUNK_BUFFER]
set delay_cell [trunk_master TOP_TRUNK_DELAY_BUFFER]
set max_stages $::env(TOP_TRUNK_MAX_DELAY_STAGES)
if {![string is integer -strict $max_stages] || $max_stages < 0} {
  error "clock trunk: TOP_TRUNK_MAX_DELAY_STAGES is '$max_stages', not a count"
}

# the slice's own mean register arrival at the slow corner, from its views, by
# the transition at its clock pin
source [file dirname [info script]]/slice_insertion.tcl
set insertion_file $::env(SLICE_INSERTION_SLOW)

# the slices' clock pins, south pair and north pair, each west then east
set pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
    error "clock trunk: [$inst getName]/clk is not free; pre_cts.tcl takes it off clk"
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    error "clock trunk: [$inst getName]/clk has no shape"
  }
  lappend pins [list $x $y $iterm]
}
if {[llength $pins] != 4} {
  error "clock trunk: expected four slice clock pins, found [llength $pins]"
}
set pins [lsort -integer -index 1 $pins]
set south [lsort -integer -index 0 [lrange $pins 0 1]]
set north [lsort -integer -index 0 [lrange $pins 2 3]]
set centre_x [expr {([lindex $south 0 0] + [lindex $south 1 0] + [lindex $north 0 0] + [lindex $north 1 0]) / 4}]
set tolerance [expr {$micron / 2}]
foreach pair [list $south $north] {
  lassign $pair west east
  if {abs([lindex $west 1] - [lindex $east 1]) > $tolerance ||
      abs([lindex $west 0] + [lindex $east 0] - 2 * $centre_x) > 2 * $tolerance} {
    error "clock trunk: the clock pins [[[lindex $west 2] getInst] getName] and [[[lindex $east 2] getInst] getName] do not lie in mirror image about the spine"
  }
}
set south_y [expr {([lindex $south 0 1] + [lindex $south 1 1]) / 2}]
set north_y [expr {([lindex $north 0 1] + [lindex $north 1 1]) / 2}]
set middle_y [expr {($south_y + $north_y) / 2}]
set ::trunk(pin_names) {}
foreach pin $pins {
  set iterm [lindex $pin 2]
  lappend ::trunk(pin_names) "[[$iterm getInst] getName]/clk"
}

# the port and its net
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "clock trunk: no port clk with a net"
}
set port_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set core [$block getCoreArea]
set port_y [$core yMin]

# the trunk
set root_net [trunk_net clk_trunk_root]
set middle_net [trunk_net clk_trunk_middle]
set root [trunk_buffer $trunk_cell clk_trunk_root_buf $port_x $port_y $port_net $root_net]
trunk_buffer $trunk_cell clk_trunk_middle_buf $centre_x $middle_y $root_net $middle_net
set branches 0
foreach side {south north} pair [list $south $north] tap_y [list $south_y $north_y] {
  set tap_net [trunk_net clk_trunk_tap_$side]
  trunk_buffer $trunk_cell clk_trunk_tap_${side}_buf $centre_x $tap_y $middle_net $tap_net
  foreach end {west east} pin $pair offset {-1 1} {
    set iterm [lindex $pin 2]
    set slice [[$iterm getInst] getName]
    set branch_net [trunk_net clk_trunk_branch_$slice]
    set x [expr {$centre_x + $offset * [$trunk_cell getWidth]}]
    trunk_buffer $trunk_cell clk_trunk_branch_${slice}_buf $x $tap_y $tap_net $branch_net
    $iterm connect $branch_net
    incr branches
  }
}
# Routing rules for the trunk's nets: the upper clock layers for all of them,
# and one length for the four branches. The layout tool's own commands for them
# stand in the script that TOP_TRUNK_ROUTING_TCL names; without it the trunk is
# routed as any clock net.
set ::trunk(nets) {}
set ::trunk(branch_nets) {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match clk_trunk_branch_* $name]} {
    lappend ::trunk(branch_nets) $name
  }
  if {[string match clk_trunk_* $name]} {
    lappend ::trunk(nets) $name
  }
}
if {[info exists ::env(TOP_TRUNK_ROUTING_TCL)] && $::env(TOP_TRUNK_ROUTING_TCL) ne ""} {
  source $::env(TOP_TRUNK_ROUTING_TCL)
} else {
  puts "Clock trunk: no routing rules for the trunk's nets (TOP_TRUNK_ROUTING_TCL is not set)"
}

puts [format "Clock trunk: port at x %.3f, trunk up x %.3f to %.3f um, taps at y %.3f and %.3f um, %d branches" \
  [expr {double($port_x) / $micron}] [expr {double($centre_x) / $micron}] [expr {double($middle_y) / $micron}] \
  [expr {double($south_y) / $micron}] [expr {double($north_y) / $micron}] $branches]

# timing of the register tree and the trunk, under the constraints that
# post_cts.tcl has read behind the built tree
if {[info commands mean_clock_arrival] eq ""} {
  error "clock trunk: the constraints are not read; post_cts.tcl reads them first"
}
estimate_parasitics -placement
set register_mean [mean_clock_arrival clk slow]
lassign [trunk_slice_arrival slow] arrival spread slew
# The placement estimate prices the trunk's nets slower than they route, and
# their transition with them; TOP_TRUNK_CTS_TRANSITION, where set, stands for it.
if {[info exists ::env(TOP_TRUNK_CTS_TRANSITION)] && $::env(TOP_TRUNK_CTS_TRANSITION) ne ""} {
  set slew $::env(TOP_TRUNK_CTS_TRANSITION)
}
set slice_insertion [slice_insertion_at $insertion_file $slew]
set target [expr {$register_mean - $slice_insertion}]
puts [format "Clock trunk: top registers' mean arrival %.1f ps at the slow corner, the slice's own %.1f ps at a transition of %.1f ps; target at the slice pins %.1f ps, %.1f ps without delay stages" \
  $register_mean $slice_insertion $slew $target $arrival]

# Delay stages, each inserted between the port and the stage before, until the
# arrival reaches the target; the count nearest the target stays.
set stages {}
set first_input [$root findITerm A]
while {$arrival < $target} {
  if {[llength $stages] >= $max_stages} {
    error [format "clock trunk: %d delay stages reach %.1f ps of the target %.1f ps" $max_stages $arrival $target]
  }
  set index [llength $stages]
  set net [trunk_net clk_trunk_delay_$index]
  set stage [trunk_buffer $delay_cell clk_trunk_delay_${index}_buf $port_x $port_y $port_net $net]
  $first_input disconnect
  $first_input connect $net
  set previous_input $first_input
  set first_input [$stage findITerm A]
  lappend stages [list $stage $net $previous_input]
  estimate_parasitics -placement
  set before $arrival
  lassign [trunk_slice_arrival slow] arrival spread slew
  if {$arrival >= $target && $target - $before < $arrival - $target} {
    # the count before lay nearer: take the last stage out again
    lassign [lindex $stages end] stage net previous_input
    $previous_input disconnect
    $previous_input connect $port_net
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $net
    set stages [lrange $stages 0 end-1]
    estimate_parasitics -placement
    lassign [trunk_slice_arrival slow] arrival spread slew
    break
  }
}

# legal places for the new buffers, and the figures the trunk ends with
detailed_placement
estimate_parasitics -placement
foreach scene {slow fast} {
  lassign [trunk_slice_arrival $scene] arrival spread slew
  set register_mean [mean_clock_arrival clk $scene]
  puts [format "Clock trunk at the %s corner: slice clock pins at %.1f ps (spread %.1f ps), top registers' mean %.1f ps" \
    $scene $arrival $spread $register_mean]
}
lassign [trunk_slice_arrival slow] arrival spread slew
set slice_insertion [slice_insertion_at $insertion_file $slew]
puts [format "Clock trunk: %d delay stages; the slices' registers' mean lies %.1f ps before the top's at the slow corner" \
  [llength $stages] [expr {[mean_clock_arrival clk slow] - $arrival - $slice_insertion}]]
