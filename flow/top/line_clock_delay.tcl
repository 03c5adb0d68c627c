# Line clock delay of the far banks

# The line registers of the banks at the die's ends (TOP_LINE_DELAY_BANKS)
# capture drain data that crosses the band from the spine, and drive the L1
# ports with more than 150 ps to spare. The register tree built without the
# slices clocks them 8 to 13 ps before the spine's drain registers, and the
# repair after routing then stops 6 to 28 ps short on those paths (trunk runs 38
# to 40). Delay stages after each such bank's line clock gate bring the mean
# arrival at its line registers to TOP_LINE_CLOCK_AFTER_SPINE ps after the mean
# at the spine's drain registers, at the slow corner; the count nearest that
# aim is kept.
set block [ord::get_db_block]
set delay_cell [[ord::get_db] findMaster $::env(TOP_LINE_DELAY_BUFFER)]
if {$delay_cell eq "NULL"} {
  error "line clock delay: TOP_LINE_DELAY_BUFFER names no cell, $::env(TOP_LINE_DELAY_BUFFER)"
}
set aim $::env(TOP_LINE_CLOCK_AFTER_SPINE)
set max_stages $::env(TOP_LINE_MAX_DELAY_STAGES)
if {![string is double -strict $aim] || ![string is integer -strict $max_stages] || $max_stages < 1} {
  error "line clock delay: TOP_LINE_CLOCK_AFTER_SPINE '$aim' or TOP_LINE_MAX_DELAY_STAGES '$max_stages' is not a number"
}

# clock edge at a pin at the slow corner, midway between early and late
proc line_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 2 $pin}
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "line clock delay: no rising clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc line_mean {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [line_arrival $pin]}]
  }
  expr {$sum / [llength $pins]}
}

# register clock pins of the spine's drain stages and of each bank's lines
set spine_pins {}
set line_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  if {[regexp {^g_spine\[[0-9]+\]\.u_drain_spine\.} $name]} {
    lappend spine_pins $pin
  } elseif {[regexp {^g_bank\[([0-9]+)\]\.u_l1_output\.l1_(addr|data|mask|check)\[} $name -> bank]} {
    dict lappend line_pins $bank $pin
  }
}
if {[llength $spine_pins] == 0} {
  error "line clock delay: no drain spine registers found on clk"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set spine_mean [line_mean $spine_pins]
puts [format "Line clock delay: spine drain registers' mean arrival %.1f ps over %d pins at the slow corner" \
  $spine_mean [llength $spine_pins]]

foreach bank $::env(TOP_LINE_DELAY_BANKS) {
  if {![dict exists $line_pins $bank]} {
    error "line clock delay: bank $bank has no line registers on clk"
  }
  set pins [dict get $line_pins $bank]
  set gate [$block findInst "g_bank\[$bank\].u_l1_output.u_line_gate.u_icg"]
  if {$gate eq "NULL"} {
    error "line clock delay: bank $bank has no line clock gate"
  }
  set gate_output [$gate findITerm GCLK]
  set tree_net [$gate_output getNet]
  lassign [$gate getLocation] x y
  set target [expr {$spine_mean + $aim}]
  set arrival [line_mean $pins]
  set before $arrival

  # Insert a stage between the gate and the stage before, until the aim is
  # reached; take the last one out again where the count before lay nearer.
  set stages {}
  while {$arrival < $target} {
    if {[llength $stages] >= $max_stages} {
      puts [format "Line clock delay: bank %d stops at %d stages, %.1f ps short of the aim" \
        $bank $max_stages [expr {$target - $arrival}]]
      break
    }
    set index [llength $stages]
    set net [odb::dbNet_create $block "clk_line_delay_${bank}_$index"]
    $net setSigType CLOCK
    set stage [odb::dbInst_create $block $delay_cell "clk_line_delay_${bank}_${index}_buf"]
    set next_net [$gate_output getNet]
    $gate_output disconnect
    $gate_output connect $net
    [$stage findITerm A] connect $net
    [$stage findITerm Y] connect $next_net
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    lappend stages [list $stage $net $next_net]
    estimate_parasitics -placement
    set previous $arrival
    set arrival [line_mean $pins]
    if {$arrival >= $target && $target - $previous < $arrival - $target} {
      lassign [lindex $stages end] stage net next_net
      $gate_output disconnect
      odb::dbInst_destroy $stage
      odb::dbNet_destroy $net
      $gate_output connect $next_net
      set stages [lrange $stages 0 end-1]
      estimate_parasitics -placement
      set arrival [line_mean $pins]
      break
    }
  }
  puts [format "Line clock delay: bank %d, %d line registers at %.1f ps, %d stages, now %.1f ps (%.1f ps after the spine)" \
    $bank [llength $pins] $before [llength $stages] $arrival [expr {$arrival - $spine_mean}]]
}

# legal places for the stages
detailed_placement
