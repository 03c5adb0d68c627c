# Slice macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_height [expr {[ord::dbu_to_microns [$core yMax]] - $core_bottom}]
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_left}]

# find the data arrays in byte order
set arrays {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_32x46"} {
    if {![regexp {\[([0-9]+)\\?\]} [$inst getName] -> index]} {
      error "slice macros: [$inst getName] has no array index"
    }
    lappend arrays [list $index $inst]
  }
}
set arrays [lmap pair [lsort -integer -index 0 $arrays] {lindex $pair 1}]
if {[llength $arrays] == 0} {
  error "slice macros: no fakeregfile_32x46 in the netlist"
}

# Stack the arrays in columns along the spine-side edge, the last column fullest, since
# wires to the far columns and beyond cross the first one through its gaps. The register
# strip in front of them takes a share of the core width, and each further column has a
# channel on its pin side for the write path and the hold buffers.
set macro_width 6.08
set macro_height 16.8
set halo 2.0
set strip [expr {0.27 * $core_width}]
set channel 12.0
set gap_least 0.5
set per_column [expr {int(floor(($core_height - 2 * $halo + $gap_least) / ($macro_height + $gap_least)))}]
set columns [expr {int(ceil([llength $arrays] / double($per_column)))}]
set counts {}
set left [llength $arrays]
for {set c 0} {$c < $columns} {incr c} {
  set count [expr {int(floor($left / double($columns - $c)))}]
  lappend counts $count
  incr left -$count
}

# spread each column over the core height, on the site grid in x and the M4 tracks in y
set site 0.054
set track 0.048
set index 0
for {set c 0} {$c < $columns} {incr c} {
  set count [lindex $counts $c]
  set x [expr {$core_left + $strip + $c * ($macro_width + $channel)}]
  set x [expr {round($x / $site) * $site}]
  set gap [expr {($core_height - 2 * $halo - $count * $macro_height) / max(1, $count - 1)}]
  set first_y [expr {$core_bottom + $halo}]
  for {set r 0} {$r < $count} {incr r} {
    set y [expr {$first_y + $r * ($macro_height + $gap)}]
    set y [expr {round($y / $track) * $track}]
    set inst [lindex $arrays $index]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    puts [format "slice macros: %s column %d at %.3f %.3f" [$inst getName] $c $x $y]
    incr index
  }

  # Keep the placer out of the gaps between the arrays of a column, which would trap
  # cells away from their logic and crowd the wires that cross the column. The blockage
  # is soft, so that taps and legalized cells may still sit there.
  if {$count > 1} {
    for {set r 0} {$r < $count - 1} {incr r} {
      set y_low [expr {$first_y + $r * ($macro_height + $gap) + $macro_height}]
      set y_high [expr {$y_low + $gap}]
      set blockage [odb::dbBlockage_create $block \
        [ord::microns_to_dbu [expr {$x - $halo}]] [ord::microns_to_dbu $y_low] \
        [ord::microns_to_dbu [expr {$x + $macro_width + $halo}]] [ord::microns_to_dbu $y_high]]
      $blockage setSoft
    }
  }
}
