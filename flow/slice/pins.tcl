# Slice pins

set block [ord::get_db_block]
set die [$block getDieArea]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_top [ord::dbu_to_microns [$die yMax]]
set middle [expr {($die_bottom + $die_top) / 2.0}]
set corner 1.0

# collect the M6 supply straps, whose tracks stay free of pins
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} continue
      if {[[$box getTechLayer] getName] eq "M6"} {
        lappend straps [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
      }
    }
  }
}

# list the free places on the west edge, M4 and M6 tracks by height
proc edge_slots {block layer_name straps low high clearance} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set slots {}
  foreach y [$grid getGridY] {
    set y [ord::dbu_to_microns $y]
    if {$y < $low || $y > $high} continue
    set free 1
    foreach strap $straps {
      lassign $strap strap_low strap_high
      if {$y > $strap_low - $clearance && $y < $strap_high + $clearance} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend slots [list $y $layer_name]
    }
  }
  return $slots
}

proc merged_slots {block straps low high} {
  set slots [concat [edge_slots $block M4 {} $low $high 0] [edge_slots $block M6 $straps $low $high 0.064]]
  return [lsort -real -index 0 $slots]
}

# find ports by pattern, bits in ascending order
proc ports {block pattern} {
  set found {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      set bit 0
      regexp {\[([0-9]+)\]$} $name -> bit
      lappend found [list $bit $name]
    }
  }
  return [lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}]
}

# spread pins evenly over the slots, in order
proc place_group {names slots} {
  set count [llength $names]
  set room [llength $slots]
  if {$count > $room} {
    error "slice pins: $count pins for $room places"
  }
  set step [expr {double($room) / $count}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $slots [expr {int($i * $step + $step / 2)}]] y layer
    place_pin -pin_name [lindex $names $i] -layer $layer -location [list 0 $y] -force_to_die_boundary
  }
}

# Order the lookup side byte by byte, lane 0 beside lane 1, so that the merge of a byte
# starts from pins next to each other. Address, valids and the fence follow up to the clock.
set lookup {}
for {set byte 0} {$byte < 64} {incr byte} {
  foreach lane {0 1} {
    for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
      lappend lookup "lookup${lane}_data\[$bit\]"
    }
    lappend lookup "lookup${lane}_mask\[$byte\]"
  }
}
for {set bit 0} {$bit < 40} {incr bit} {
  foreach lane {0 1} {
    lappend lookup "lookup${lane}_addr\[$bit\]"
  }
}
lappend lookup lookup0_valid lookup1_valid lookup_fence rst_n

# Order the drain side from the clock upwards: request, grant, credits and epochs, then
# the line, then events, configuration and scan at the far end.
set drain {}
foreach pattern {drain_grant* drain_req_valid* drain_req_entry0* drain_req_bank0* drain_req_entry1* drain_req_bank1* \
  credit_return* drain_epoch* slice_epoch* epoch_pending* drain_valid drain_addr* drain_mask* drain_check*} {
  lappend drain {*}[ports $block $pattern]
}
for {set byte 0} {$byte < 64} {incr byte} {
  for {set bit [expr {8 * $byte}]} {$bit < 8 * $byte + 8} {incr bit} {
    lappend drain "drain_data\[$bit\]"
  }
}
foreach pattern {event_* cfg_* scan_en scan_mode scan_in* scan_out*} {
  lappend drain {*}[ports $block $pattern]
}

# check that every port has a place
set listed [concat $lookup $drain clk]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $listed} {
    error "slice pins: [$bterm getName] has no place"
  }
}

# place the clock at the middle, the lookup side below it and the drain side above
set clock_slots [edge_slots $block M4 {} [expr {$middle - 0.05}] [expr {$middle + 0.05}] 0]
lassign [lindex $clock_slots 0] y layer
place_pin -pin_name clk -layer $layer -location [list 0 $y] -force_to_die_boundary
place_group $lookup [merged_slots $block $straps [expr {$die_bottom + $corner}] [expr {$middle - 0.5}]]
place_group $drain [merged_slots $block $straps [expr {$middle + 0.5}] [expr {$die_top - $corner}]]
puts "slice pins: [llength $lookup] below the clock, [llength $drain] above, on M4 and M6"
