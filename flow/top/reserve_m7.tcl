# M7 track reservation

# Leave every third M7 track out of the track grid, starting with the first, so
# that no wire or strap of the block runs on the tracks kept for the core buses
# that cross it. M7 takes wires on its tracks only, and a blockage on the track
# would also close the tracks beside it to wire ends by the corner spacing rule.
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
lassign [$grid getGridPatternX 0] origin count step
lassign [$grid getGridPatternY 0] y_origin y_count y_step
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $m7]
foreach phase {1 2} {
  $grid addGridPatternX [expr {$origin + $phase * $step}] [expr {($count - $phase + 2) / 3}] [expr {3 * $step}]
}
$grid addGridPatternY $y_origin $y_count $y_step
puts "M7 keeps [llength [$grid getGridX]] of $count tracks"
