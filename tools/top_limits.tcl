# Top repair of slew limits after routing
#
# Runs between the functional and the shift sessions of the repair after
# routing. The functional constraints hold scan_en at 0 by case analysis, so
# every repair before this point times the scan enable tree as constant, with no
# slew; and the repair's own rounds for limits buffer thousands of nets, whose
# repeaters do not route in the band and are taken back. This stage frees
# scan_en, reads the slews on extracted wires at the slow corner, and puts
# repeaters only on the nets that are over the limit less a margin:
#
# - a net of the scan enable tree gets a chain of repeaters from its driver to
#   each load that is over, one every TOP_LIMITS_SE_STEP um along the route's L;
# - a data net gets one repeater, halfway from its driver to the loads that are
#   over, driving those loads.
#
# Each group of edits is placed, routed and extracted in a trial of its own. It
# is taken back if it leaves router violations, or takes setup below
# TOP_LIMITS_SETUP_AIM or hold below TOP_LIMITS_TRIAL_HOLD (or below where they
# stood before the trial, if that is lower), less TOP_LIMITS_NOISE: a trial on
# the scan enable tree, which timing holds constant, moves slack by about a
# thousandth of a ps through its neighbours alone. The passes repeat on the pins still over, up to
# TOP_LIMITS_PASSES.
#
# Setup is brought to TOP_LIMITS_SETUP_MARGIN before the trials as well as after
# them, so that a trial's small cost in setup does not take it back: in run 41
# the functional session ended at +1.2 ps, and every trial on data nets was
# taken back at +0.6 ps. A trial may leave hold down to TOP_LIMITS_TRIAL_HOLD,
# since the rounds after the trials repair hold to TOP_LIMITS_HOLD_AIM.
set ::clock_tree_built 1
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco_func.odb 5_route.sdc
set_propagated_clock [all_clocks]
source $::env(SET_RC_TCL)

# the flow's cell list, which the stock stages set themselves
set_dont_use $::env(DONT_USE_CELLS)

foreach name {TOP_LIMITS_SHARE TOP_LIMITS_SE_STEP TOP_LIMITS_MIN_SLACK TOP_LIMITS_SLEW_LIMIT TOP_LIMITS_PASSES TOP_LIMITS_SETUP_AIM TOP_LIMITS_HOLD_AIM TOP_LIMITS_TRIAL_HOLD TOP_LIMITS_SETUP_ROUNDS TOP_LIMITS_NOISE TOP_LIMITS_SETUP_MARGIN} {
  if {![string is double -strict $::env($name)]} {
    error "top limits: $name is '$::env($name)', not a number"
  }
}
set share $::env(TOP_LIMITS_SHARE)
set se_step $::env(TOP_LIMITS_SE_STEP)
set min_slack $::env(TOP_LIMITS_MIN_SLACK)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach name {TOP_LIMITS_SE_BUFFER TOP_LIMITS_BUFFER} {
  if {[[ord::get_db] findMaster $::env($name)] eq "NULL"} {
    error "top limits: $name names no cell ($::env($name))"
  }
}

set extract [list -ext_model_file $::env(RCX_RULES) -allow_connection_faults]
set route [list -or_seed 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]

# Pins over share x their limit at the slow corner, as {pin slew} pairs, read
# from the violators' report with the limit lowered by the share. scan_en and
# scan_mode are freed for the report alone: their nets are to meet the limit,
# while timing keeps the functional case (run 42 left the scan_mode buffer
# chain's north input at 330 ps, which only sign-off saw). Every row of the
# report's table must parse.
proc slew_violators {share file} {
  set limit [expr {$share * $::top_limits_slew_limit}]
  set held [get_ports {scan_en scan_mode}]
  unset_case_analysis $held
  set_max_transition $limit [current_design]
  report_check_types -max_slew -violators -corner slow -digits 2 > $file
  set_max_transition $::top_limits_slew_limit [current_design]
  set_case_analysis 0 $held
  set pins {}
  set channel [open $file]
  set in_table 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^-+$} $line]} {
      set in_table 1
      continue
    }
    if {!$in_table || [string trim $line] eq ""} {
      set in_table 0
      continue
    }
    if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+) \(VIOLATED\)$} $line -> pin lim slew slack]} {
      close $channel
      error "top limits: unparsed row in $file: $line"
    }
    if {![dict exists $pins $pin]} {
      dict set pins $pin $slew
    }
  }
  close $channel
  return $pins
}
set ::top_limits_slew_limit $::env(TOP_LIMITS_SLEW_LIMIT)

proc pin_xy {pin} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $pin]
  if {$bterm ne "NULL"} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set iterm [$block findITerm $pin]
  if {$iterm eq "NULL"} {
    error "top limits: no instance pin $pin"
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc timing_now {} {
  list [sta::worst_slack -max] [sta::worst_slack -min]
}

proc report_edit {label result} {
  puts "top limits: $label: [join [lmap {key value} $result {format {%s %s} $key $value}] {, }]"
}

# Group the pins over by net, as net -> loads over, the scan enable tree's
# apart from the data nets.
proc group_violators {pins} {
  set ::se_nets {}
  set ::data_nets {}
  dict for {pin slew} $pins {
    set port [get_ports -quiet $pin]
    if {[llength $port]} {
      set net [get_nets -of_objects $port]
    } else {
      set net [get_nets -of_objects [get_pins $pin]]
    }
    if {[llength $net] != 1} {
      error "top limits: $pin has no single net"
    }
    set net_name [get_full_name $net]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      puts "top limits: $pin on $net_name has no single driving pin; left as it is"
      continue
    }
    if {[string match scan_en_tree_* $net_name]} {
      dict lappend ::se_nets $net_name $pin
    } else {
      dict lappend ::data_nets $net_name $pin
    }
  }
}

set counter 0
proc new_buffer {master pins x y} {
  incr ::counter
  set where [list -load_pins $pins]
  if {[llength [get_ports -quiet $pins]]} {
    # a port is no load pin: the buffer goes after the net's driver
    set where [list -net [get_full_name [get_nets -of_objects [get_ports [lindex $pins 0]]]]]
  }
  set inst [insert_buffer -buffer_cell $master {*}$where \
              -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
              -buffer_name limits_rep$::counter -net_name limits_net$::counter]
  return [get_full_name $inst]
}

# Chains on the scan enable tree, from each load back to the driver.
proc se_edits {} {
  set made 0
  dict for {net pins} $::se_nets {
    set driver [get_full_name [get_pins -of_objects [get_nets $net] -filter "direction==output"]]
    lassign [pin_xy $driver] dx dy
    foreach pin $pins {
      lassign [pin_xy $pin] lx ly
      set length [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($::dbu)}]
      set count [expr {int(ceil($length / $::se_step)) - 1}]
      set load $pin
      for {set k $count} {$k >= 1} {incr k -1} {
        # the point k / (count + 1) along the L that runs first along x
        set along [expr {$k * ($length / ($count + 1)) * $::dbu}]
        set run_x [expr {abs($lx - $dx)}]
        if {$along <= $run_x} {
          set x [expr {$dx + ($lx >= $dx ? 1 : -1) * $along}]
          set y $dy
        } else {
          set x $lx
          set y [expr {$dy + ($ly >= $dy ? 1 : -1) * ($along - $run_x)}]
        }
        set inst [new_buffer $::env(TOP_LIMITS_SE_BUFFER) [list $load] $x $y]
        set load $inst/A
        incr made
      }
    }
  }
  return $made
}

# One repeater a data net, halfway to the loads over the limit. With critical
# set, only nets whose loads have less than TOP_LIMITS_MIN_SLACK of setup slack;
# without, only the others.
proc data_edits {critical} {
  set made 0
  dict for {net pins} $::data_nets {
    # a load that timing holds constant (scan_mode) has no slack
    set slack [tcl::mathfunc::min {*}[lmap pin $pins {
      if {[llength [get_ports -quiet $pin]]} {
        set value [get_property [get_ports $pin] slack_max]
      } else {
        set value [get_property [get_pins $pin] slack_max]
      }
      expr {[string is double -strict $value] ? $value : 1e30}
    }]]
    if {($slack < $::min_slack) != $critical} {
      continue
    }
    set driver [get_full_name [get_pins -of_objects [get_nets $net] -filter "direction==output"]]
    lassign [pin_xy $driver] dx dy
    set sx 0
    set sy 0
    foreach pin $pins {
      lassign [pin_xy $pin] lx ly
      set sx [expr {$sx + $lx}]
      set sy [expr {$sy + $ly}]
    }
    set cx [expr {$sx / [llength $pins]}]
    set cy [expr {$sy / [llength $pins]}]
    new_buffer $::env(TOP_LIMITS_BUFFER) $pins [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}]
    incr made
  }
  return $made
}

# Repair setup to TOP_LIMITS_SETUP_MARGIN on the full extraction, and hold to
# TOP_LIMITS_HOLD_AIM, in rounds that are each routed and taken back if they do
# not gain.
proc repair_to_margins {label} {
  if {$::env(TOP_LIMITS_SETUP_ROUNDS) == 0} {
    return
  }
  extract_parasitics -for_timing {*}$::extract -exact
  lassign [timing_now] setup hold
  puts "top limits: $label, full extraction, setup [format %.1f $setup], hold [format %.1f $hold]"
  if {$setup < $::env(TOP_LIMITS_SETUP_MARGIN) || $hold < $::env(TOP_LIMITS_HOLD_AIM)} {
    repair_routed_timing -extract_args [concat $::extract -exact] -route_args $::route \
      -rounds $::env(TOP_LIMITS_SETUP_ROUNDS) -setup_margin $::env(TOP_LIMITS_SETUP_MARGIN) \
      -hold_margin $::env(TOP_LIMITS_HOLD_AIM) -skip_design -all_gains
  }
}

repair_to_margins "before the trials"
extract_parasitics -for_timing {*}$extract
lassign [timing_now] setup_before hold_before
puts "top limits: before, setup [format %.1f $setup_before], hold [format %.1f $hold_before]"

# The first call opens the session of edits and gives the state before them.
set state [follow_edits -detailed -route_args $route -extract_args $extract]
report_edit "before the edits" $state

for {set pass 1} {$pass <= $::env(TOP_LIMITS_PASSES)} {incr pass} {
  set over [slew_violators $share $::env(REPORTS_DIR)/limits_pass$pass.rpt]
  puts "top limits: pass $pass, [dict size $over] pins over [expr {$share * $::top_limits_slew_limit}] ps at the slow corner"
  if {[dict size $over] == 0} {
    break
  }
  group_violators $over
  foreach {label script} {
    "scan enable tree" {se_edits}
    "data nets with slack" {data_edits 0}
    "data nets with little slack" {data_edits 1}
  } {
    begin_trial
    set made [eval $script]
    if {$made == 0} {
      end_trial -undo
      puts "top limits: pass $pass, $label: nothing to do"
      continue
    }
    set result [follow_edits -detailed -route_args $route -extract_args $extract]
    report_edit "pass $pass, $label ($made repeaters)" $result
    set violations [dict get $result violations]
    set setup [dict get $result setup]
    set hold [dict get $result hold]
    set setup_aim [expr {min($::env(TOP_LIMITS_SETUP_AIM), [dict get $state setup]) - $::env(TOP_LIMITS_NOISE)}]
    set hold_aim [expr {min($::env(TOP_LIMITS_TRIAL_HOLD), [dict get $state hold]) - $::env(TOP_LIMITS_NOISE)}]
    if {$violations > 0 || $setup < $setup_aim || $hold < $hold_aim} {
      end_trial -undo
      puts "top limits: pass $pass, $label taken back (violations $violations, setup [format %.1f $setup] against [format %.1f $setup_aim], hold [format %.1f $hold] against [format %.1f $hold_aim])"
    } else {
      end_trial -keep
      set state $result
      puts "top limits: pass $pass, $label kept"
    }
  }
}
global_route -end_incremental

# The repair's own rounds judge setup on a selective extraction, which read
# about 3 ps better than the full one of the stage report on the top, and the
# filler cells that the shift session places cost the flow's extraction about
# 3 ps more; hence the margin on the full extraction.
repair_to_margins "after the trials"

extract_parasitics -for_timing {*}$extract -exact
set after [slew_violators 1.0 $::env(REPORTS_DIR)/limits_after.rpt]
lassign [timing_now] setup_after hold_after
puts "top limits: [dict size $after] pins over the limit at the slow corner after; setup [format %.1f $setup_after], hold [format %.1f $hold_after]"

orfs_write_db $::env(RESULTS_DIR)/5_4_eco_limits.odb
