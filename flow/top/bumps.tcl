# Bump pads

# Model the chip's bumps as 16 um pads on the M9 straps, VDD and VSS each on a
# 50 um pitch and offset from each other by half of it. They replace the edge
# pins of the grid, so that the supplies are fed at the bumps alone.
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
  set count 0
  for {set x [expr {$first_x + $shift}]} {$x + $pad / 2 <= $width} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$first_y + $shift}]} {$y + $pad / 2 <= $height} {set y [expr {$y + $pitch}]} {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m9 [expr {round(($x - $pad / 2) * $micron)}] [expr {round(($y - $pad / 2) * $micron)}] \
        [expr {round(($x + $pad / 2) * $micron)}] [expr {round(($y + $pad / 2) * $micron)}]
      $pin setPlacementStatus FIRM
      incr count
    }
  }
  puts "Bumps $name: $count"
}
