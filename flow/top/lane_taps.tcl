# Lookup lane taps
#
# Every lookup lane reaches the same pin of all four slices, and the placer's
# buffering joins the south and north slice of each side on one net. Its wire
# then runs along the slice edge from one slice's pins to the other's, and about
# 1,240 such wires on each side, with the south slice's drain bus beside them,
# overflow the first 20 um of the spine at the channel's height.
#
# Each slice's lane pin gets a buffer of its own, placed at the pin's height
# TOP_LANE_TAP_NEAR to TOP_LANE_TAP_FAR um into the spine, the distance set by
# the pin's place along the lane pins, so that the wire from a tap to its pin is
# one horizontal run and the vertical wire between the two taps of a side stands
# well inside the spine, where the tracks are free.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set near [expr {round($::env(TOP_LANE_TAP_NEAR) * $micron)}]
set far [expr {round($::env(TOP_LANE_TAP_FAR) * $micron)}]
set master [[ord::get_db] findMaster $::env(TOP_LANE_TAP_CELL)]
if {$master eq "NULL"} {
  error "lane taps: no cell $::env(TOP_LANE_TAP_CELL)"
}

# Gather every slice's lane pins first, since a tap takes its pin off the shared net.
set sides {}
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set inst [$block findInst $slice]
  if {$inst eq "NULL"} {
    error "lane taps: no instance $slice"
  }
  set box [$inst getBBox]
  set west [expr {[$box xMax] < [[$block getDieArea] xMax] / 2}]
  set edge [expr {$west ? [$box xMax] : [$box xMin]}]
  set lanes {}
  foreach iterm [$inst getITerms] {
    if {[regexp $::env(TOP_LANE_PINS) [[$iterm getMTerm] getName]] && [$iterm isInputSignal]
        && [$iterm getNet] ne "NULL"} {
      lappend lanes [list [[$iterm getBBox] yMin] $iterm]
    }
  }
  if {[llength $lanes] == 0} {
    error "lane taps: $slice has no lane pins"
  }
  lappend sides [list $slice $west $edge [lsort -integer -index 0 $lanes]]
}

set taps 0
foreach side $sides {
  lassign $side slice west edge lanes
  set count [llength $lanes]
  set rank 0
  foreach lane $lanes {
    lassign $lane y iterm
    set net [$iterm getNet]
    set depth [expr {$near + ($far - $near) * $rank / max(1, $count - 1)}]
    set x [expr {$west ? $edge + $depth : $edge - $depth - [$master getWidth]}]
    set name "lane_tap_${slice}_$rank"
    set tap [odb::dbInst_create $block $master $name]
    set tap_net [odb::dbNet_create $block "${name}_net"]
    $iterm disconnect
    $iterm connect $tap_net
    foreach pin [$tap getITerms] {
      set mterm [$pin getMTerm]
      if {[$mterm getSigType] ne "SIGNAL"} {
        continue
      }
      if {[$mterm getIoType] eq "INPUT"} {
        $pin connect $net
      } else {
        $pin connect $tap_net
      }
    }
    $tap setLocation $x [expr {$y - [$master getHeight] / 2}]
    $tap setPlacementStatus PLACED
    incr rank
    incr taps
  }
  puts "Lane taps $slice: $count"
}
global_connect
puts "Lane taps: $taps"
