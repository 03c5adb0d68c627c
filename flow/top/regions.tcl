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

# Registers of each bank, and with TOP_CROSSBAR_DEPTH above 0 the crossbar
# gates that feed them, found by their fan-in up to the drain buses.
proc bank_cone {block registers} {
  set cone {}
  set seen [dict create]
  set frontier $registers
  for {set level 0} {$level < 4 && [llength $frontier]} {incr level} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 8} {
          continue
        }
        foreach source [$net getITerms] {
          if {![$source isOutputSignal]} {
            continue
          }
          set driver [$source getInst]
          set master [$driver getMaster]
          if {[dict exists $seen [$driver getName]] || [$master isBlock] || [$master isSequential]} {
            continue
          }
          dict set seen [$driver getName] 1
          lappend cone $driver
          lappend next $driver
        }
      }
    }
    set frontier $next
  }
  return $cone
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

# crossbar of each bank under its registers
if {$::env(TOP_CROSSBAR_DEPTH) > 0} {
  for {set bank 0} {$bank < 8} {incr bank} {
    set registers [[$block findGroup bank$bank] getInsts]
    set cone [bank_cone $block $registers]
    set y2 [expr {$height - 2 - $::env(TOP_BANK_DEPTH)}]
    set box [list [expr {$bank * $group + 1}] [expr {$y2 - $::env(TOP_CROSSBAR_DEPTH)}] [expr {($bank + 1) * $group - 1}] $y2]
    set region [odb::dbRegion_create $block crossbar$bank]
    lassign [lmap value $box {expr {round($value * $micron)}}] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set members [odb::dbGroup_create $region crossbar$bank]
    foreach inst $cone {
      $members addInst $inst
    }
    puts "Region crossbar$bank: [llength $cone] instances in $box"
  }
}
