# M7 supply strap ends carried past their last via

# Sourced by the repair stage on the routed top, after the fillers are back and
# before the database is written and checked. The grid generator trims M7
# supply straps to their last via, which leaves the cuts of that via array flush
# with the strap's end, where rule V7.M7.EN.1 wants the cut enclosed by M7 on
# two opposite sides (the south ends of 80 straps of each rail, at the first M8
# strap). Each M7 strap end flush with a V6 or V7 via array of its own net is
# carried TOP_M7_END_EXTENSION um past it, along the strap, on the strap's own
# track. This is done on the routed top, not in the grid step, so that placement
# and routing stay those of the layout they were closed on; the router's check
# that follows in the same session judges the new metal against the wires
# around it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set extension [expr {round($::env(TOP_M7_END_EXTENSION) * $dbu)}]
if {$extension <= 0} {
  error "strap ends: TOP_M7_END_EXTENSION is $::env(TOP_M7_END_EXTENSION), not a length"
}
set m7 [[[ord::get_db] getTech] findLayer M7]
set die [$block getDieArea]
set extended 0
foreach net [$block getNets] {
  if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    set straps {}
    set vias {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lappend vias $box
      } elseif {[$box getTechLayer] eq $m7 && [$box getDY] > [$box getDX]} {
        lappend straps $box
      }
    }
    foreach strap $straps {
      set x0 [$strap xMin]
      set x1 [$strap xMax]
      set south 0
      set north 0
      foreach via $vias {
        if {[$via xMax] <= $x0 || [$via xMin] >= $x1} {
          continue
        }
        set definition [$via getTechVia]
        if {$definition eq "NULL"} {
          set definition [$via getBlockVia]
        }
        if {[$definition getTopLayer] ne $m7 && [$definition getBottomLayer] ne $m7} {
          continue
        }
        if {[$via yMin] == [$strap yMin]} {
          set south 1
        }
        if {[$via yMax] == [$strap yMax]} {
          set north 1
        }
      }
      if {$south && [$strap yMin] - $extension >= [$die yMin]} {
        odb::dbSBox_create $swire $m7 $x0 [expr {[$strap yMin] - $extension}] $x1 [$strap yMin] STRIPE
        incr extended
      }
      if {$north && [$strap yMax] + $extension <= [$die yMax]} {
        odb::dbSBox_create $swire $m7 $x0 [$strap yMax] $x1 [expr {[$strap yMax] + $extension}] STRIPE
        incr extended
      }
    }
  }
}
puts "strap ends: $extended M7 strap ends carried [expr {double($extension) / $dbu}] um past their last via"
