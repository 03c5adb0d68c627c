# Slice placement

# Slices 0 and 1 stand west and are mirrored, 2 and 3 stand east, so that the
# pins of every copy face the spine. Even slices are the south ones.
set micron $::floorplan(micron)
foreach name $::floorplan(slices) {
  regexp {(\d+)$} $name -> index
  if {$index < 2} {
    set x 0
    set orientation MY
  } else {
    set x $::floorplan(east_x)
    set orientation R0
  }
  set y [expr {$index % 2 ? $::floorplan(north_y) : $::floorplan(south_y)}]
  place_macro -macro_name $name -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] -orientation $orientation -exact
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts "Slice $name $orientation at [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}]"
}

# Keep cells out of the south margin and the channels beside the slices, which
# carry only supply and pass-through wires, and out of the sliver at the east
# edge. The rows there are cut, since taps placed under a blockage would fail
# the placement check.
proc cut_rows_in {x1 y1 x2 y2} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y1 || [$box yMin] >= $y2 || [$box xMax] <= $x1 || [$box xMin] >= $x2} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set y [$box yMin]
    set left [expr {($x1 - [$box xMin]) / $step}]
    set right_x [expr {[$box xMin] + (($x2 - [$box xMin] + $step - 1) / $step) * $step}]
    set right [expr {([$box xMax] - $right_x) / $step}]
    odb::dbRow_destroy $row
    if {$left > 0} {
      odb::dbRow_create $block ${name}_west $site [$box xMin] $y $orient HORIZONTAL $left $step
    }
    if {$right > 0} {
      odb::dbRow_create $block ${name}_east $site $right_x $y $orient HORIZONTAL $right $step
    }
  }
}

set west_x2 $::floorplan(slice_width)
set east_x1 $::floorplan(east_x)
set east_x2 [expr {$::floorplan(east_x) + $::floorplan(slice_width)}]
set channel_y1 [expr {$::floorplan(south_y) + $::floorplan(slice_height)}]
foreach {x1 x2} [list 0 $west_x2 $east_x1 $east_x2] {
  cut_rows_in $x1 0 $x2 $::floorplan(south_y)
  cut_rows_in $x1 $channel_y1 $x2 $::floorplan(north_y)
}
if {$::floorplan(width) > $east_x2} {
  cut_rows_in $east_x2 0 $::floorplan(width) $::floorplan(band_y)
}

# Keep cells off a strip along the pin edges of each column of slices. Its pins
# stand on nearly every M4 and M6 track there, and their wires need all layers
# of the strip to turn into the spine. The strip runs on past the channel's
# mouth, where a gap in it drew repair buffers into the lookup lanes' wires
# between the two slices, the worst knot of router shorts.
set keepout [expr {round($::env(TOP_SLICE_KEEPOUT) * $micron)}]
if {$keepout > 0} {
  set y1 $::floorplan(south_y)
  set y2 [expr {$::floorplan(north_y) + $::floorplan(slice_height)}]
  cut_rows_in $west_x2 $y1 [expr {$west_x2 + $keepout}] $y2
  cut_rows_in [expr {$east_x1 - $keepout}] $y1 $east_x1 $y2
  puts "Slice pin edges kept free of cells for $::env(TOP_SLICE_KEEPOUT) um"
}
