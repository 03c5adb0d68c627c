# Slice clock tree, after

set block [ord::get_db_block]

# follow a clock net up through the tree's buffers, to the port or to a clock gate
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return port
    }
    if {![regexp {^(BUF|INV|CKINV|CLK)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return unknown
}

# collect the leaf nets of the ungated tree by place
set leaves {}
set seen {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  if {[clock_root $net] eq "port"} {
    lassign [$inst getLocation] x y
    lappend leaves [list $x $y $net]
  }
}
if {[llength $leaves] == 0} {
  error "slice clock: no leaf of the ungated tree found"
}

# Give each array a buffer of its own beside its clock pins, since its 50 fF of clock
# pins would slow a shared leaf. The buffer taps the ungated tree a few levels above
# the nearest registers' leaf (SLICE_ARRAY_CLOCK_LEVELS), so that the array is clocked a
# little before its write registers. Its 50 ps of hold then needs few buffers.
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
  set box [$inst getBBox]
  set x [$box xMin]
  set y [expr {[$box yMin] + [ord::microns_to_dbu 15.5]}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y net
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  set feed $best
  set master ""
  for {set level 0} {$level < $::env(SLICE_ARRAY_CLOCK_LEVELS)} {incr level} {
    set driver ""
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
    set master [$driver getMaster]
    set feed [[$driver findITerm A] getNet]
  }
  if {$master eq ""} {
    error "slice clock: no tree buffer above [$best getName]"
  }
  set buffer [odb::dbInst_create $block $master "array_clock_buffer_$index"]
  set array_clock [odb::dbNet_create $block "array_clock_$index"]
  $array_clock setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $array_clock
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] connect $array_clock
  }
  $buffer setLocation [expr {$x - [ord::microns_to_dbu 3.0]}] $y
  $buffer setPlacementStatus PLACED
  puts "slice clock: [$inst getName] on [$buffer getName] from [$feed getName]"
  incr index
}

# tie the new buffers to the supplies
global_connect

# time the ports from the tree's mean arrival, then repair
set ::clock_tree_built 1
source $::env(SLICE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
