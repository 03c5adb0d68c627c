# Scan enable tree

# scan_en is held by case analysis in the flow's constraints, and the repair at
# placement left it as chains of large buffers, each driving 64 to 75 enable
# pins over up to 400 um of wire: about 1,100 of the 1,545 pins over the slew
# limit at sign-off of run 19 were enable pins of such nets. Build the tree here
# instead, after global placement: the loads are split by halving their box
# along its longer side until each group holds at most TOP_SE_LEAF_LOADS, and
# each group gets a buffer at its centre. The buffers are grouped the same way,
# at most TOP_SE_BRANCH to a parent, up to one root beside the port. Legalization
# moves the buffers to free sites.
set block [ord::get_db_block]
set leaf_loads $::env(TOP_SE_LEAF_LOADS)
set branch $::env(TOP_SE_BRANCH)
foreach {name value} [list TOP_SE_LEAF_LOADS $leaf_loads TOP_SE_BRANCH $branch] {
  if {![string is integer -strict $value] || $value < 2} {
    error "scan enable tree: $name is '$value', not a count of 2 or more"
  }
}
# a leaf group's box, in database units
set leaf_span [expr {round($::env(TOP_SE_LEAF_SPAN) * [$block getDbUnitsPerMicron])}]
set leaf_master [[ord::get_db] findMaster $::env(TOP_SE_LEAF_BUFFER)]
set upper_master [[ord::get_db] findMaster $::env(TOP_SE_UPPER_BUFFER)]
if {$leaf_master eq "NULL" || $upper_master eq "NULL"} {
  error "scan enable tree: no master $::env(TOP_SE_LEAF_BUFFER) or $::env(TOP_SE_UPPER_BUFFER)"
}

set port [$block findBTerm scan_en]
set root_net [$port getNet]
if {$root_net eq "NULL"} {
  error "scan enable tree: scan_en drives nothing"
}

# Each node is {x y object}: a load pin (ITerm) or, one level up, a buffer.
proc is_pin {object} {
  string match *ITerm [$object getTypeName]
}
proc node_xy {object} {
  if {[is_pin $object]} {
    lassign [$object getAvgXY] found x y
    if {!$found} {
      set box [[$object getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list $x $y]
  }
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Halve the nodes along the longer side of their box until each group holds at
# most $size of them, and, where a span is given, until each group's box is no
# longer than it along both sides.
proc split_nodes {nodes size {span 0}} {
  set xs [lmap node $nodes { lindex $node 0 }]
  set ys [lmap node $nodes { lindex $node 1 }]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $nodes] <= $size && ($span == 0 || [llength $nodes] == 1 || max($wide, $tall) <= $span)} {
    return [list $nodes]
  }
  set index [expr {$wide >= $tall ? 0 : 1}]
  set sorted [lsort -integer -index $index $nodes]
  # halves that hold whole groups of even size, so that no group is left
  # nearly empty
  set count [llength $nodes]
  set groups [expr {($count + $size - 1) / $size}]
  set even [expr {($count + $groups - 1) / $groups}]
  set half [expr {min((($groups + 1) / 2) * $even, $count - 1)}]
  return [concat [split_nodes [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
            [split_nodes [lrange $sorted $half end] $size $span]]
}

# A buffer at the centre of a group, driving a new net that takes over the
# group's loads.
proc group_buffer {master name group} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set xs [lmap node $group { lindex $node 0 }]
  set ys [lmap node $group { lindex $node 1 }]
  set x [expr {int(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2)}]
  set y [expr {int(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2)}]
  set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$buffer findITerm Y] connect $net
  foreach node $group {
    set object [lindex $node 2]
    if {[is_pin $object]} {
      $object disconnect
      $object connect $net
    } else {
      [$object findITerm A] disconnect
      [$object findITerm A] connect $net
    }
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The loads: every input pin that the port reaches through buffers. The
# timing-driven global placement has already buffered the net; those buffers
# and their nets go, and the tree is built anew.
set nodes {}
set old_buffers {}
set old_nets {}
set pending [list $root_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      set output [[$inst findITerm Y] getNet]
      lappend old_buffers $inst
      if {$output ne "NULL"} {
        lappend old_nets $output
        lappend pending $output
      }
    } elseif {[regexp {^INV} $master]} {
      error "scan enable tree: an inverter, [$inst getName], lies on scan_en"
    } else {
      lappend nodes [concat [node_xy $iterm] [list $iterm]]
    }
  }
}
foreach inst $old_buffers {
  odb::dbInst_destroy $inst
}
foreach net $old_nets {
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbNet_destroy $net
}
set loads [llength $nodes]
if {$loads == 0} {
  error "scan enable tree: scan_en has no loads"
}

set level 0
set size $leaf_loads
set counts {}
while {[llength $nodes] > 1} {
  set master [expr {$level == 0 ? $leaf_master : $upper_master}]
  set buffers {}
  set index 0
  foreach group [split_nodes $nodes $size [expr {$level == 0 ? $leaf_span : 0}]] {
    set buffer [group_buffer $master "scan_en_tree_l${level}_$index" $group]
    lappend buffers [concat [node_xy $buffer] [list $buffer]]
    incr index
  }
  lappend counts [llength $buffers]
  set nodes $buffers
  set size $branch
  incr level
}

# The root buffer stands beside the port, and its input is the port's net,
# which now holds it alone.
set root [lindex $nodes 0 2]
[$root findITerm A] connect $root_net
set pin [[lindex [$port getBPins] 0] getBBox]
set core [$block getCoreArea]
set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$upper_master getWidth])}]
set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$upper_master getHeight])}]
$root setLocation $x $y
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $root} {
    error "scan enable tree: [[$iterm getInst] getName] is still on the port's net"
  }
}
puts "Scan enable tree: $loads loads, [llength $old_buffers] buffers of the placement removed, new buffers by level from the leaves: [join $counts {, }]"
