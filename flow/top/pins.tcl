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

# Spread the pins evenly over a stretch of one edge, taking the layers in turn
# and putting each pin on a track of its layer.
proc place_pin_row {names edge from to layers} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set micron [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set step [expr {($to - $from) / double([llength $names])}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    set lines [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
    set first [lindex $lines 0]
    set pitch [expr {[lindex $lines 1] - $first}]
    set along [expr {round(($from + ($index + 0.5) * $step) * $micron)}]
    set along [expr {$first + round(($along - $first) / double($pitch)) * $pitch}]
    set along [expr {$along / double($micron)}]
    switch $edge {
      north { set location [list $along [expr {[$die yMax] / double($micron)}]] }
      south { set location [list $along [expr {[$die yMin] / double($micron)}]] }
      west { set location [list [expr {[$die xMin] / double($micron)}] $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    incr index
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
