# Slice scan flop swap

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each flop for its scan twin of the same drive and flavour. SDFH has QN only, as
# DFFHQN does, so the data pins keep their nets and the chains invert at each stage.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match DFF* $name]} continue
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $name -> drive flavour]} {
    error "slice scan: [$inst getName] is a $name, which has no scan twin"
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]

  # rebuild the instance under its own name, since its twin has more pins
  set inst_name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $inst_name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "slice scan: $swapped flops swapped for scan flops"
