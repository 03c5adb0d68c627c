# Top floorplan geometry

# Every size is derived from the slice outline and the grids of the technology,
# so a new slice abstract moves the whole floorplan with it.
proc grid_lcm {a b} {
  set x $a
  set y $b
  while {$y != 0} {
    set t [expr {$x % $y}]
    set x $y
    set y $t
  }
  return [expr {$a / $x * $b}]
}

proc snap_up {value grid} {
  expr {(($value + $grid - 1) / $grid) * $grid}
}

set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set micron [$block getDbUnitsPerMicron]

# slices by query
set ::floorplan(slices) {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::floorplan(slices) [$inst getName]
  }
}
set ::floorplan(slices) [lsort -dictionary $::floorplan(slices)]
if {[llength $::floorplan(slices)] != 4} {
  error "expected four slice macros, found [llength $::floorplan(slices)]: $::floorplan(slices)"
}
set slice_master [[$block findInst [lindex $::floorplan(slices) 0]] getMaster]
set ::floorplan(slice_width) [$slice_master getWidth]
set ::floorplan(slice_height) [$slice_master getHeight]

# placement and track grids
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set row [$site getHeight]
set column [$site getWidth]
set horizontal [grid_lcm [[$tech findLayer M4] getPitch] [[$tech findLayer M6] getPitch]]

# rows of the floorplan, south to north
set margin [expr {round($::env(TOP_SOUTH_MARGIN) * $micron)}]
set channel [expr {round($::env(TOP_CHANNEL) * $micron)}]
set band [expr {round($::env(TOP_NORTH_BAND) * $micron)}]
set ::floorplan(south_y) [snap_up $margin $horizontal]
set ::floorplan(north_y) [snap_up [expr {$::floorplan(south_y) + $::floorplan(slice_height) + $channel}] $horizontal]
set ::floorplan(band_y) [expr {$::floorplan(north_y) + $::floorplan(slice_height)}]
set ::floorplan(height) [snap_up [expr {$::floorplan(band_y) + $band}] $row]
set ::floorplan(channel) [expr {$::floorplan(north_y) - $::floorplan(south_y) - $::floorplan(slice_height)}]

# columns: west slices, spine, east slices
set ::floorplan(width) [snap_up [expr {round($::env(TOP_ASPECT) * $::floorplan(height))}] $column]
set ::floorplan(east_x) [expr {(($::floorplan(width) - $::floorplan(slice_width)) / $column) * $column}]
set ::floorplan(spine_x1) $::floorplan(slice_width)
set ::floorplan(spine_x2) $::floorplan(east_x)
set spine [expr {$::floorplan(spine_x2) - $::floorplan(spine_x1)}]
if {$spine < $::env(TOP_SPINE_MIN) * $micron} {
  error "spine of [expr {$spine / double($micron)}] um is under $::env(TOP_SPINE_MIN) um"
}
if {$::floorplan(channel) > 10 * $micron} {
  error "channel of [expr {$::floorplan(channel) / double($micron)}] um is over 10 um"
}
set ::floorplan(micron) $micron
