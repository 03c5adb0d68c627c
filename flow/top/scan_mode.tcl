# Scan mode buffers

# scan_mode is held by case analysis in the flow's constraints, so no repair sees
# its slew, and unbuffered it reached the slices' pins at 1.27 ns. Buffer it at
# the port, then along the north slices' pins, with a buffer at each slice.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(TOP_SCAN_MODE_BUFFER)]
set core [$block getCoreArea]
set middle [expr {[[$block getDieArea] xMax] / 2}]
set gap [expr {2 * [$block getDbUnitsPerMicron]}]

proc scan_mode_buffer {master name input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $output
}

# slice pins by position, north ones first in each column
foreach side {west east} {
  set column($side) {}
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [[$inst findITerm scan_mode] getBBox]
  set side [expr {[$box xMin] < $middle ? "west" : "east"}]
  set x [expr {$side eq "west" ? [$box xMax] + $gap : [$box xMin] - $gap - [$master getWidth]}]
  lappend column($side) [list [$box yMin] $x [$inst findITerm scan_mode]]
}
foreach side {west east} {
  if {[llength $column($side)] != 2} {
    error "scan_mode: [llength $column($side)] slices in the $side column"
  }
  foreach entry [lsort -integer -decreasing -index 0 $column($side)] level {north south} {
    lassign $entry y x pin
    set slice_pin($side,$level) $pin
    set place($side,$level) [list $x $y]
  }
}

# port, then the west and east north slices, each driving the slice below it
set port [$block findBTerm scan_mode]
set port_y [[[lindex [$port getBPins] 0] getBBox] yMin]
set net [scan_mode_buffer $master scan_mode_port_buffer [$port getNet] [expr {[$core xMin] + $gap}] $port_y]
foreach side {west east} {
  set net [scan_mode_buffer $master scan_mode_${side}_north_buffer $net {*}$place($side,north)]
  set south [scan_mode_buffer $master scan_mode_${side}_south_buffer $net {*}$place($side,south)]
  foreach {level driven} [list north $net south $south] {
    $slice_pin($side,$level) disconnect
    $slice_pin($side,$level) connect $driven
  }
}
puts "scan_mode: 5 buffers to the slices"
