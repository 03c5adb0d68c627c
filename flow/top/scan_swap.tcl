# Scan flop swap

# The synthesized flops are DFFHQN, whose scan twin SDFH has the same D, CLK and
# QN pins but two more, so odb cannot swap the master in place. Each flop is
# made again under its own name, SE joins scan_en now and SI is stitched after
# global placement.
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives nothing, so the scan flops have no enable"
}
set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} [$master getName] -> drive flavor]} {
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor] $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
  } elseif {[$master isSequential] && ![$master isBlock] && ![regexp {^(ICG|SDFH)} [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
puts "Swapped $swapped flops for scan flops"
if {[llength $plain]} {
  puts "Flops without a scan twin: [llength $plain]: [lrange $plain 0 9]"
}
