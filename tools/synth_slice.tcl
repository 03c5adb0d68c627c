# Slice synthesis

lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
file mkdir $out_dir

set_thread_count 4

# read slow libraries, LVT first for the units
foreach vt {LVT SLVT} {
  foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
  }
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeregfile_32x46.lib

# read wires of the process
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L SL R} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef -library $platform/lef/fakeregfile_32x46.lef
flow_source $platform/setRC.tcl

# Bar the cells that the layout flow bars, and every flop without a scan twin. RVT is
# read only for the clock gate that the RTL instantiates.
set barred {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DLL*}
foreach cell [get_lib_cells *_ASAP7_75t_R] {
  if {[get_name $cell] ne "ICGx2_ASAP7_75t_R"} {
    lappend barred [get_name $cell]
  }
}
set_dont_use $barred

# keep registers as written, for the sign-off checks and the equivalence proof
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# read design
read_rtl -top stb_slice {*}$sources
read_sdc -read_dir /opt/signoff $sdc_file

# build
synthesize -stages $out_dir/stages

# hold SLVT to its share of the cells
set cells [get_cells *]
set slvt [llength [lsearch -all [lmap cell $cells {get_property $cell ref_name}] *_ASAP7_75t_SL]]
set share [expr {100.0 * $slvt / [llength $cells]}]
puts [format "synthesis: %d of %d cells are SLVT (%.1f%%)" $slvt [llength $cells] $share]
if {$share > 28.0} {
  error "synthesis: SLVT takes $share% of the cells, over 28%"
}

# write netlist and reports
write_netlist $out_dir/stb_slice.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/paths.txt
report_estimate > $out_dir/estimate.txt
puts "synthesis done: $out_dir/stb_slice.v"
