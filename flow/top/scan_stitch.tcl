# Scan chain stitching

# Chains are cut from one serpentine path over the placed flops, so each chain
# covers one patch of the die. The reg_clk flops get the last chain of their own.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set chains $::env(TOP_SCAN_CHAINS)
set first_port $::env(TOP_SCAN_FIRST)
set longest $::env(TOP_SCAN_MAX)
set strip [expr {20 * $micron}]

proc serpentine {insts strip} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $strip}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [$inst getName] $inst]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] { lindex $entry 3 }
}

proc scan_flops {clock} {
  set block [ord::get_db_block]
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Never end a chain on a synchronizer's first stage, whose capture the shift
# would otherwise carry straight to a scan output.
proc end_off_synchronizer {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![regexp $::env(TOP_SYNC_FIRST) [[lindex $chain $index] getName]]} {
      set swap [lindex $chain $index]
      lset chain $index [lindex $chain $last]
      lset chain $last $swap
      return $chain
    }
  }
  error "a chain holds only synchronizer first stages"
}

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}

# A buffer beside a port, placed at the port's pin for legalization to move.
# The chains are stitched after the ports were buffered, so each scan port gets
# its own here.
proc port_buffer {bterm input output} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(TOP_SCAN_PORT_BUFFER)]
  set name [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block $master "${name}_port_buffer"]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc stitch {chain index} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set source [odb::dbNet_create $block "scan_in_${index}_buffered"]
  port_buffer $scan_in [$scan_in getNet] $source
  foreach inst $chain {
    [$inst findITerm SI] connect $source
    set source [output_net $inst]
  }

  # drop the tie cell that held the scan output low
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    foreach pin [$old getITerms] {
      set tie [$pin getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    $scan_out disconnect
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }
  set buffered [odb::dbNet_create $block "scan_out_${index}_buffered"]
  $scan_out connect $buffered
  port_buffer $scan_out $source $buffered
}

set core [serpentine [scan_flops clk] $strip]
set register [serpentine [scan_flops reg_clk] $strip]
set core_chains [expr {$chains - 1}]
set size [expr {([llength $core] + $core_chains - 1) / $core_chains}]
if {$size > $longest || [llength $register] > $longest} {
  error "chains of $size core flops or [llength $register] reg_clk flops exceed $longest"
}

for {set chain 0} {$chain < $core_chains} {incr chain} {
  set members [end_off_synchronizer [lrange $core [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]]
  stitch $members [expr {$first_port + $chain}]
  puts "Chain [expr {$first_port + $chain}]: [llength $members] clk flops"
}
stitch [end_off_synchronizer $register] [expr {$first_port + $core_chains}]
puts "Chain [expr {$first_port + $core_chains}]: [llength $register] reg_clk flops"

# every scan flop on a chain
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
    incr loose
  }
}
if {$loose} {
  error "$loose scan flops are on no chain"
}
