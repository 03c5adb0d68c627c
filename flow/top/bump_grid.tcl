# Bump grid

# The slices draw most of the top's current, each at its own supply pins. Both
# rails' bump columns stand a quarter pitch either side of the south-west
# slice's centre, and a row runs through that centre, so that every slice has a
# VDD and a VSS bump about 12.5 um from it. With the grid centred on the die
# instead, the nearest VSS bump stood 27 um from each slice and its drop reached
# 2.005% against the top's 2.0% share.
proc bump_grid {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set pitch $::env(TOP_BUMP_PITCH)
  set pad $::env(TOP_BUMP_PAD)
  set corner {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      set key [expr {[$box xMin] + [$box yMin]}]
      if {$corner eq {} || $key < [lindex $corner 0]} {
        set corner [list $key $box]
      }
    }
  }
  if {$corner eq {}} {
    error "bump grid: no slice placed"
  }
  set box [lindex $corner 1]
  set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
  set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]

  # first column of each rail and the first row, each far enough in for a whole pad
  set first {}
  foreach column [list [expr {$centre_x - $pitch / 4.0}] [expr {$centre_x + $pitch / 4.0}] $centre_y] {
    set value [expr {fmod($column, $pitch)}]
    if {$value < $pad / 2.0} {
      set value [expr {$value + $pitch}]
    }
    lappend first $value
  }
  return $first
}
