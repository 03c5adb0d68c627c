# Slice floorplan

# The floorplan step repairs before any step reads the flow's list of barred cells, and
# would otherwise move cells to RVT and to the hard-to-route xp cells.
set_dont_use $::env(DONT_USE_CELLS)

# sum the synthesized cell and macro area
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}

# Size the core for the utilization of the placed slice. The scan flops, port buffers,
# hold buffers at the arrays and repair add SLICE_GROWTH to the synthesized area.
lassign $::env(SLICE_ASPECT) aspect_width aspect_height
set aspect [expr {double($aspect_width) / $aspect_height}]
set placed_area [expr {$cell_area * $::env(SLICE_GROWTH)}]
set core_area [expr {$placed_area / ($::env(SLICE_UTILIZATION) / 100.0)}]
set height [expr {sqrt($core_area / $aspect)}]

# Stretch the spine-side edge to hold one more array in each column, where the aspect
# stays within a tenth of the plan. This also gives the edge more room for pins.
set macro_height 16.8
set halo 2.0
set gap 0.5
set stack [expr {int(floor(($height - 2 * $halo + $gap) / ($macro_height + $gap)))}]
set taller [expr {($stack + 1) * $macro_height + $stack * $gap + 2 * $halo}]
if {$core_area / ($taller * $taller) >= 0.9 * $aspect} {
  set height $taller
}

# round the height up to two rows and the width up to the site and track grid
set row_pair 0.54
set column 0.432
set height [expr {ceil($height / $row_pair) * $row_pair}]
set width [expr {ceil($core_area / $height / $column) * $column}]

# set core and die with the margin around them
set margin $::env(SLICE_CORE_MARGIN)
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 $die_width $die_height]
puts [format "slice outline: synthesized %.0f um2, core %.3f x %.3f um (aspect %.2f), synthesized utilization %.1f%%, planned %.1f%%" \
  $cell_area $width $height [expr {$width / $height}] [expr {100.0 * $cell_area / ($width * $height)}] \
  [expr {100.0 * $placed_area / ($width * $height)}]]
