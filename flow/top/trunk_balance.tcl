# Balance of the clock trunk on the routed top
#
# The trunk's delay stages are chosen at the clock tree step on placement
# estimates, which price the trunk's long nets slower than they route (run 31:
# 177 ps estimated, 155 ps extracted at the slice pins), while the register
# tree's estimate holds. This step reads the routed top on its extracted wires,
# at the slow corner, and adds or takes out delay stages between the port and
# the trunk's first buffer until the mean clock arrival at the slices' registers
# (the slice pins' arrival plus the slice's own mean, written with its views for
# the transition at the pins)
# lies within half a stage of the mean arrival at the top's registers. Each
# change is placed, routed and extracted before it is judged. The repair of
# setup and hold after routing follows, on the balanced clock.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)
remove_fillers

set block [ord::get_db_block]
# -for_timing annotates the extraction for the timer, as the reports read it
set extract [list -ext_model_file $::env(RCX_RULES) -for_timing -allow_connection_faults]
set route [list -or_seed 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
set delay_cell [[ord::get_db] findMaster $::env(TOP_TRUNK_DELAY_BUFFER)]
if {$delay_cell eq "NULL"} {
  error "trunk balance: TOP_TRUNK_DELAY_BUFFER names no cell, $::env(TOP_TRUNK_DELAY_BUFFER)"
}
foreach name {TOP_TRUNK_STAGE_GUESS TOP_TRUNK_BALANCE_ROUNDS TOP_TRUNK_MAX_DELAY_STAGES} {
  if {![string is double -strict $::env($name)] || $::env($name) <= 0} {
    error "trunk balance: $name is '$::env($name)', not a positive number"
  }
}

source [file dirname [info script]]/slice_insertion.tcl

# The clock's rising edge at a pin at the slow corner, midway between its early
# and late arrival
proc balance_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 2 $pin}
  set head "(clk ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    error "trunk balance: no rising clk arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

# the clock pins of the top's registers on clk (clock gates and slices left
# out) and of the slices
set register_pins {}
set slice_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
  if {$master eq "NULL"} {
    error "trunk balance: no master for [get_full_name $pin]"
  }
  if {[$master isBlock]} {
    lappend slice_pins $pin
  } elseif {![string match ICG* [$master getName]]} {
    lappend register_pins $pin
  }
}
if {[llength $slice_pins] != 4 || [llength $register_pins] == 0} {
  error "trunk balance: found [llength $slice_pins] slice clock pins and [llength $register_pins] register clock pins"
}

proc mean_of {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [balance_arrival $pin]}]
  }
  expr {$sum / [llength $pins]}
}

# how far the slices' registers lie before the top's, on extracted wires
proc balance_gap {} {
  extract_parasitics {*}$::extract
  set registers [mean_of $::register_pins]
  set slices [mean_of $::slice_pins]
  set slew 0.0
  foreach pin $::slice_pins {
    set slew [expr {$slew + [get_property $pin slew_max_rise] / [llength $::slice_pins]}]
  }
  set insertion [slice_insertion_at $::env(SLICE_INSERTION_SLOW) $slew]
  set gap [expr {$registers - $slices - $insertion}]
  puts [format "trunk balance: slice pins %.1f ps at a transition of %.1f ps, the slice's own %.1f ps, top registers' mean %.1f ps, slices' registers' mean %.1f ps: the slices are %.1f ps early" \
    $slices $slew $insertion $registers [expr {$slices + $insertion}] $gap]
  return $gap
}

# the trunk's first stage, the one on the port's net
proc first_stage {} {
  set port_net [[[ord::get_db_block] findBTerm clk] getNet]
  set found {}
  foreach iterm [$port_net getITerms] {
    if {[string match clk_trunk_* [[$iterm getInst] getName]]} {
      lappend found [$iterm getInst]
    }
  }
  if {[llength $found] != 1} {
    error "trunk balance: [llength $found] trunk buffers on the port's net"
  }
  return [lindex $found 0]
}

proc delay_stages {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clk_trunk_delay_*_buf [$inst getName]]} {
      incr count
    }
  }
  return $count
}

# Add (count > 0) or take out (count < 0) delay stages at the port, then place,
# route and extract. Returns the nets whose wires were taken up.
proc change_stages {count} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm clk] getNet]
  set touched [list $port_net]
  set new {}
  global_route -start_incremental
  for {set i 0} {$i < abs($count)} {incr i} {
    set first [first_stage]
    if {$count > 0} {
      set index 0
      while {[$block findInst clk_trunk_delay_${index}_buf] ne "NULL"} {
        incr index
      }
      set net [odb::dbNet_create $block clk_trunk_delay_$index]
      $net setSigType CLOCK
      set stage [odb::dbInst_create $block $::delay_cell clk_trunk_delay_${index}_buf]
      [$stage findITerm A] connect $port_net
      [$stage findITerm Y] connect $net
      [$first findITerm A] disconnect
      [$first findITerm A] connect $net
      lassign [$first getLocation] x y
      $stage setLocation $x $y
      $stage setPlacementStatus PLACED
      lappend new $stage
      lappend touched $net
    } else {
      if {![string match clk_trunk_delay_*_buf [$first getName]]} {
        error "trunk balance: no delay stage is left to take out"
      }
      set net [[$first findITerm Y] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      odb::dbInst_destroy $first
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $port_net
      }
      odb::dbNet_destroy $net
    }
  }
  # only the new stages move
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route {*}$::route
}

set step $::env(TOP_TRUNK_STAGE_GUESS)
set gap [balance_gap]
set rounds 0
while {abs($gap) > $step / 2.0 && $rounds < $::env(TOP_TRUNK_BALANCE_ROUNDS)} {
  set count [expr {int(round($gap / $step))}]
  if {$count == 0} {
    set count [expr {$gap > 0 ? 1 : -1}]
  }
  if {$count < 0 && -$count > [delay_stages]} {
    set count [expr {-[delay_stages]}]
    if {$count == 0} {
      puts "trunk balance: the slices are late with no delay stage left to take out"
      break
    }
  }
  if {[delay_stages] + $count > $::env(TOP_TRUNK_MAX_DELAY_STAGES)} {
    error "trunk balance: [expr {[delay_stages] + $count}] delay stages would exceed TOP_TRUNK_MAX_DELAY_STAGES"
  }
  puts "trunk balance: round [expr {$rounds + 1}], [expr {$count > 0 ? "adding" : "taking out"}] [expr {abs($count)}] delay stage(s)"
  change_stages $count
  set before $gap
  set gap [balance_gap]
  # the stage's delay as routed, for the next round
  if {abs($before - $gap) > 1.0} {
    set step [expr {abs($before - $gap) / abs($count)}]
  }
  incr rounds
}
puts [format "trunk balance: %d delay stage(s), a stage %.1f ps; the slices' registers lie %.1f ps before the top's at the slow corner" \
  [delay_stages] $step $gap]

# Hold at the slice edge
# The slices' drain outputs leave registers with a short clock-to-output and
# meet the spine's drain registers beside the pins. With the means balanced,
# hold on them at the fast corner can be negative where the repair's hold
# buffers do not route, while the paths into the slices keep tens of ps of
# hold. Add delay stages, one at a time, while hold out of the slices is
# negative and hold into them stays above the repair's margin by a stage. The
# repair takes hold from there to its margin. A stage more than that is not
# added, because every stage also moves the mean clock arrival of the flat
# layout, from which the top's port budgets count (run 45: two stages for a
# 5 ps margin cost 1.1 ps of hold at the L1 ports in flat timing).
proc edge_hold {direction} {
  set slices [get_cells -of_objects $::slice_pins]
  set worst ""
  foreach end [find_timing_paths -$direction $slices -path_delay min -scenes fast -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "trunk balance: no hold path $direction the slices"
  }
  return $worst
}

set margin $::env(TOP_ECO_HOLD_MARGIN)
set fast_step [expr {$step * $::env(TOP_TRUNK_FAST_SHARE)}]
set out_hold [edge_hold from]
set in_hold [edge_hold to]
puts [format "trunk balance: hold at the fast corner %.1f ps out of the slices, %.1f ps into them" $out_hold $in_hold]
set rounds 0
while {$out_hold < 0 && $in_hold - $fast_step >= $margin && $rounds < $::env(TOP_TRUNK_BALANCE_ROUNDS)} {
  if {[delay_stages] + 1 > $::env(TOP_TRUNK_MAX_DELAY_STAGES)} {
    error "trunk balance: [expr {[delay_stages] + 1}] delay stages would exceed TOP_TRUNK_MAX_DELAY_STAGES"
  }
  puts "trunk balance: hold round [expr {$rounds + 1}], adding 1 delay stage"
  change_stages 1
  extract_parasitics {*}$::extract
  set before $out_hold
  set out_hold [edge_hold from]
  set in_hold [edge_hold to]
  if {$out_hold - $before > 1.0} {
    set fast_step [expr {$out_hold - $before}]
  }
  puts [format "trunk balance: hold at the fast corner %.1f ps out of the slices, %.1f ps into them" $out_hold $in_hold]
  incr rounds
}
set gap [balance_gap]
puts [format "trunk balance: %d delay stage(s); the slices' registers lie %.1f ps before the top's at the slow corner" \
  [delay_stages] $gap]
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_trunk.odb
