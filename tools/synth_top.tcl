# Top synthesis
# gatesyn tools/synth_top.tcl OUT SLICE_LIB [RTL_FILES..]

set out [lindex $argv 0]
set slice_lib [lindex $argv 1]
set sources [lrange $argv 2 end]
file mkdir $out
set_thread_count 4

# SS libraries: LVT first, so that flops and clock buffers are LVT
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lvt {}
set slvt {}
foreach group {SIMPLE_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz AO_LVT_SS_nldm_211120.lib.gz
               OA_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib} {
  lappend lvt $libs/asap7sc7p5t_$group
  lappend slvt $libs/asap7sc7p5t_[string map {LVT SLVT} $group]
}
read_liberty {*}$lvt {*}$slvt
read_liberty $libs/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $slice_lib

# cell choice
# DFFHQx4 has no scan twin, and the RVT library is read for the ICG that the
# clock gate wrapper names, so no other RVT cell is used.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* *_ASAP7_75t_R}
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set_port_buffer -none

# sources, with the slice as a hardened block
read_slang -top stb_top {*}$sources

# Keep every register of the source with its polarity, so that the sign-off
# register check and the equivalence checker pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# constraints
read_sdc -read_dir /opt/signoff $::env(STB_TOP_SDC)

# build
synthesize -stages $out/stages
write_netlist $out/stb_top.v
write_reference -findings $out/reference.findings $out/reference.v

# reports
report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/timing.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
