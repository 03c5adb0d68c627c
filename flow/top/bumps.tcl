# Bump pads

# Model the chip's bumps as 16 um pads on the M9 straps, VDD and VSS each on a
# 50 um pitch, in the same rows and offset by half a pitch along them. An offset
# in both directions left a row and a column of VSS bumps off the die. They replace the edge
# pins of the grid, so that the supplies are fed at the bumps alone. Each pin is
# the part of its pad that lies on the rail's M9 strap, since a pin shape off
# the metal is a router violation (a port with nothing drawn under it).
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($micron)}]
set height [expr {[$die dy] / double($micron)}]
set m9 [[[ord::get_db] getTech] findLayer M9]
set pitch $::env(TOP_BUMP_PITCH)
set pad $::env(TOP_BUMP_PAD)
set first_x [expr {($width - $pitch * floor(($width - $pad) / $pitch)) / 2}]
set first_y [expr {($height - $pitch * floor(($height - $pad) / $pitch)) / 2}]
foreach {name shift} [list VDD 0 VSS [expr {$pitch / 2.0}]] {
  set net [$block findNet $name]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType [expr {$name eq "VDD" ? "POWER" : "GROUND"}]
    $bterm setIoType INOUT
  }
  foreach pin [$bterm getBPins] {
    odb::dbBPin_destroy $pin
  }
  # the rail's M9 straps, as drawn by the grid
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] eq $m9 && ![$box isVia]} {
        lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $straps] == 0} {
    error "bumps: $name has no M9 strap"
  }
  set count 0
  for {set x [expr {$first_x + $shift}]} {$x + $pad / 2 <= $width} {set x [expr {$x + $pitch}]} {
    for {set y $first_y} {$y + $pad / 2 <= $height} {set y [expr {$y + $pitch}]} {
      set pad_box [list [expr {round(($x - $pad / 2) * $micron)}] [expr {round(($y - $pad / 2) * $micron)}] \
        [expr {round(($x + $pad / 2) * $micron)}] [expr {round(($y + $pad / 2) * $micron)}]]
      set on_strap {}
      foreach strap $straps {
        lassign $strap sx0 sy0 sx1 sy1
        lassign $pad_box px0 py0 px1 py1
        set cx [expr {round($x * $micron)}]
        if {$sx0 <= $cx && $cx <= $sx1 && $sy0 < $py1 && $py0 < $sy1} {
          set on_strap [list [expr {max($sx0, $px0)}] [expr {max($sy0, $py0)}] \
                          [expr {min($sx1, $px1)}] [expr {min($sy1, $py1)}]]
          break
        }
      }
      if {$on_strap eq {}} {
        error "bumps: no M9 strap of $name under the bump at ($x, $y) um"
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m9 {*}$on_strap
      $pin setPlacementStatus FIRM
      incr count
    }
  }
  puts "Bumps $name: $count"
}
