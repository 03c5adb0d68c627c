# Placement regions

# Each region holds the registers that must sit by their pins or slices. The
# logic between them follows by wire length, so the regions are kept small and
# the rest of the die stays free for it. The crossbar stays out of the bank
# regions on purpose: under each bank's pins it has to read all four drain
# buses there, which took six times the overflow of a crossbar at the spine.
set micron $::floorplan(micron)
set width [expr {$::floorplan(width) / double($micron)}]
set height [expr {$::floorplan(height) / double($micron)}]
set spine_x1 [expr {$::floorplan(spine_x1) / double($micron)}]
set spine_x2 [expr {$::floorplan(spine_x2) / double($micron)}]
set band_y [expr {$::floorplan(band_y) / double($micron)}]
set group [expr {$width / 8}]
set middle [expr {($spine_x1 + $spine_x2) / 2.0}]

set regions [list \
  retire [list [expr {$spine_x1 + 3}] 0 [expr {$spine_x2 - 3}] 30] $::env(TOP_RETIRE_CELLS) \
  arbiter [list [expr {$middle - $::env(TOP_ARBITER_WIDTH) / 2.0}] [expr {$band_y - 25}] \
    [expr {$middle + $::env(TOP_ARBITER_WIDTH) / 2.0}] [expr {$band_y + 10}]] $::env(TOP_ARBITER_CELLS) \
  bridge [list 1 [expr {$band_y + 2}] 30 [expr {$height - 20}]] $::env(TOP_BRIDGE_CELLS)]
for {set bank 0} {$bank < 8} {incr bank} {
  lappend regions bank$bank [list [expr {$bank * $group + 1}] [expr {$height - 1 - $::env(TOP_BANK_DEPTH)}] \
    [expr {($bank + 1) * $group - 1}] [expr {$height - 1}]] [string map [list BANK $bank] $::env(TOP_BANK_CELLS)]
}

# Drain spine registers of each slice, beside its drain pins and past the strip
# kept free along the pin edge. Left free, those of the north slices sat over
# the band's corner above their slice, and the drain wires that turned the
# corner to reach them gave the routed top most of its shorts.
foreach slice $::env(TOP_SPINE_REGION_SLICES) {
  set inst [$block findInst u_slice$slice]
  set low {}
  set high {}
  foreach iterm [$inst getITerms] {
    if {[regexp {^drain_} [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend low [$box yMin]
      lappend high [$box yMax]
    }
  }
  if {![llength $low]} {
    error "region spine$slice: u_slice$slice has no drain pins"
  }
  set y1 [expr {[tcl::mathfunc::min {*}$low] / double($micron)}]
  set y2 [expr {[tcl::mathfunc::max {*}$high] / double($micron)}]
  set box [$inst getBBox]
  set keepout $::env(TOP_SLICE_KEEPOUT)
  set depth $::env(TOP_SPINE_REGION_WIDTH)
  if {[$box xMax] < $width * $micron / 2} {
    set x1 [expr {[$box xMax] / double($micron) + $keepout}]
  } else {
    set x1 [expr {[$box xMin] / double($micron) - $keepout - $depth}]
  }
  lappend regions spine$slice [list $x1 $y1 [expr {$x1 + $depth}] $y2] \
    [string map [list SLICE $slice] $::env(TOP_SPINE_CELLS)]
}

foreach {name box pattern} $regions {
  set region [odb::dbRegion_create $block $name]
  lassign [lmap value $box {expr {round($value * $micron)}}] x1 y1 x2 y2
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set members [odb::dbGroup_create $region $name]
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {![llength $found]} {
    error "region $name: no instance matches $pattern"
  }
  foreach inst $found {
    $members addInst $inst
  }
  puts "Region $name: [llength $found] instances in $box"
}

