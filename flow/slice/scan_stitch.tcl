# Slice scan chain stitching

set db [ord::get_db]
set block [ord::get_db_block]
set chains $::env(SLICE_CHAINS)
set limit $::env(SLICE_CHAIN_LIMIT)

# collect the scan flops by the clock gate that drives them, with their placed centres
set domains [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain clk
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set domain [[$iterm getInst] getName]
    }
  }
  set box [$inst getBBox]
  dict lappend domains $domain [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  incr total
}
set per_chain [expr {int(ceil($total / double($chains)))}]
if {$per_chain > $limit} {
  error "slice scan: $total flops need $per_chain a chain, over the limit of $limit"
}

# Run through each gate's flops in rows of about 40, snaking, and take the gates in
# order of height. Links between flops of one gate see the balanced leaves of one tree,
# so only the few links from one gate to the next can need hold buffers.
set ranked {}
dict for {domain flops} $domains {
  set height [expr {[tcl::mathop::+ {*}[lmap flop $flops {lindex $flop 1}]] / double([llength $flops])}]
  lappend ranked [list $height $domain]
}
set sequence {}
foreach pair [lsort -real -index 0 $ranked] {
  set flops [lsort -integer -index 1 [dict get $domains [lindex $pair 1]]]
  set row_size 40
  for {set first 0} {$first < [llength $flops]} {incr first $row_size} {
    set row [lrange $flops $first [expr {$first + $row_size - 1}]]
    if {($first / $row_size) % 2} {
      set row [lsort -integer -decreasing -index 0 $row]
    } else {
      set row [lsort -integer -index 0 $row]
    }
    lappend sequence {*}[lmap flop $row {lindex $flop 2}]
  }
}

# cut the sequence into chains of equal length
set orders {}
for {set c 0} {$c < $chains} {incr c} {
  set order [lrange $sequence [expr {$c * $per_chain}] [expr {($c + 1) * $per_chain - 1}]]

  # Keep a synchronizer's first stage from ending a chain.
  set last [expr {[llength $order] - 1}]
  if {[string match *stage1* [[lindex $order $last] getName]]} {
    set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
  }
  lappend orders $order
}

# place a new buffer by its port, just inside the core
proc place_by_port {block inst bterm} {
  set core [$block getCoreArea]
  set pin [$bterm getBBox]
  $inst setLocation [$core xMin] [expr {([$pin yMin] + [$pin yMax]) / 2}]
  $inst setPlacementStatus PLACED
}

# Stitch each chain from its scan_in to its scan_out, with a buffer at each port. The
# scan outputs were tied low in the RTL: each tie gives way to the buffer, which the
# chain's last flop drives.
set buffer [$db findMaster BUFx2_ASAP7_75t_L]
for {set c 0} {$c < $chains} {incr c} {
  set order [lindex $orders $c]
  set in_port [$block findBTerm "scan_in\[$c\]"]
  set in_buffer [odb::dbInst_create $block $buffer "scan_in_buffer_$c"]
  set previous [odb::dbNet_create $block "scan_in_buffered_$c"]
  [$in_buffer findITerm A] connect [$in_port getNet]
  [$in_buffer findITerm Y] connect $previous
  place_by_port $block $in_buffer $in_port
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set out_port [$block findBTerm "scan_out\[$c\]"]
  set out_net [$out_port getNet]
  set tie ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tie [$iterm getInst]
    }
  }
  if {$tie eq "" || [llength [$out_net getITerms]] != 1} {
    error "slice scan: scan_out\[$c\] is not driven by a tie cell alone"
  }
  odb::dbInst_destroy $tie
  set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$c"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  place_by_port $block $out_buffer $out_port
  puts "slice scan: chain $c has [llength $order] flops"
}

# tie the new buffers to the supplies
global_connect
puts "slice scan: $total flops in $chains chains"
