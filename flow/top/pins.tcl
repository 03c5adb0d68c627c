# Top pins

proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}

# Columns of the M7 strap pairs, as the grid draws them. Their via stacks reach
# down to the rails at the north and south edges, where a pin on M3 or M5 beside
# a stack breaks the spacing rule, and the grid leaves out a stack that a pin
# would touch, which starves the edge rows of supply. Pins on those edges stay
# clear of the columns.
proc strap_columns {} {
  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set tracks [lsort -integer [[$block findTrackGrid $m7] getGridX]]
  set pair [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set columns {}
  set clear [expr {round(0.12 * [$block getDbUnitsPerMicron])}]
  for {set x [lindex $tracks 16]} {$x < [[$block getDieArea] xMax]} {incr x [expr {48 * $pair}]} {
    lappend columns [list [expr {$x - $clear}] [expr {$x + $pair + $clear}]]
  }
  return $columns
}

proc off_columns {along columns} {
  foreach column $columns {
    lassign $column low high
    if {$along >= $low && $along <= $high} {
      return 0
    }
  }
  return 1
}

# Spread the pins evenly over a stretch of one edge, taking the layers in turn
# and putting each pin on a free track of its layer.
proc place_pin_row {names edge from to layers} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set columns [expr {$edge in {north south} ? [strap_columns] : {}}]
  set low [expr {round($from * $micron)}]
  set high [expr {round($to * $micron)}]

  # free tracks of each layer within the stretch
  foreach layer $layers {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set lines [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
    set free($layer) {}
    foreach line [lsort -integer $lines] {
      if {$line >= $low && $line <= $high && [off_columns $line $columns]} {
        lappend free($layer) $line
      }
    }
    set share($layer) {}
  }
  set index 0
  foreach name $names {
    lappend share([lindex $layers [expr {$index % [llength $layers]}]]) $name
    incr index
  }

  # each layer's pins evenly over its free tracks
  foreach layer $layers {
    set count [llength $share($layer)]
    if {$count == 0} {
      continue
    }
    if {$count > [llength $free($layer)]} {
      error "pins: $count pins on $layer but [llength $free($layer)] free tracks on the $edge edge from $from to $to um"
    }
    set rank 0
    foreach name $share($layer) {
      set line [lindex $free($layer) [expr {int(($rank + 0.5) * [llength $free($layer)] / $count)}]]
      set along [expr {$line / double($micron)}]
      switch $edge {
        north { set location [list $along [expr {[$die yMax] / double($micron)}]] }
        south { set location [list $along [expr {[$die yMin] / double($micron)}]] }
        west { set location [list [expr {[$die xMin] / double($micron)}] $along] }
      }
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
      incr rank
    }
  }
}

set micron $::floorplan(micron)
set width [expr {$::floorplan(width) / double($micron)}]
set height [expr {$::floorplan(height) / double($micron)}]
set spine_x1 [expr {$::floorplan(spine_x1) / double($micron)}]
set spine_x2 [expr {$::floorplan(spine_x2) / double($micron)}]
set band_y [expr {$::floorplan(band_y) / double($micron)}]

# L1 bank groups, west to east in bank order, each with its ready pin at the
# end nearest the spine
set group [expr {$width / 8}]
for {set bank 0} {$bank < 8} {incr bank} {
  set names [ports_matching "^l1_bank${bank}_ready\$"]
  lappend names {*}[ports_matching "^l1_bank${bank}_valid\$"]
  foreach field {addr mask check data} {
    lappend names {*}[ports_matching "^l1_bank${bank}_${field}\\\["]
  }
  if {$bank < 4} {
    set names [lreverse $names]
  }
  place_pin_row $names north [expr {$bank * $group + 0.5}] [expr {($bank + 1) * $group - 0.5}] {M3 M5}
}

# retire ports and fence sideband within the spine, clock and reset at its centre
set centre [expr {($spine_x1 + $spine_x2) / 2}]
set west {}
foreach field {data mask addr} {
  lappend west {*}[ports_matching "^retire0_${field}\\\["]
}
lappend west retire0_valid retire0_ready
set east [list fence_valid fence_ready retire1_ready retire1_valid]
foreach field {addr mask data} {
  lappend east {*}[ports_matching "^retire1_${field}\\\["]
}
place_pin_row $west south [expr {$spine_x1 + 2}] [expr {$centre - 1}] {M3 M5}
place_pin_row {clk rst_n} south [expr {$centre - 1}] [expr {$centre + 1}] {M5}
place_pin_row $east south [expr {$centre + 1}] [expr {$spine_x2 - 2}] {M3 M5}

# register port and scan on the west edge within the north band
set names [list scan_en scan_mode]
lappend names {*}[ports_matching {^scan_in\[}] {*}[ports_matching {^scan_out\[}]
lappend names reg_rst_n reg_clk reg_req reg_write
foreach field {addr wdata} {
  lappend names {*}[ports_matching "^reg_${field}\\\["]
}
lappend names reg_ack {*}[ports_matching {^reg_rdata\[}]
place_pin_row $names west [expr {$band_y + 2}] [expr {$height - 2}] {M4 M6}

# every port placed
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE" && [$bterm getSigType] ni {POWER GROUND}} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: [lrange $unplaced 0 20]"
}
