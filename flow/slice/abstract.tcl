# Slice abstract views

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(SLICE_STAGE)
set out $::env(SLICE_ABSTRACT)
set view $::env(SLICE_VIEW)
read_db $::env(RESULTS_DIR)/$stage.odb

if {$view eq "lef"} {
  # write the layout views once
  write_def $out/stb_slice.def
  write_abstract_lef -bloat_occupied_layers $out/stb_slice.lef
  puts "slice abstract: $out/stb_slice.lef"
} else {
  # Time the view from constraints without port drivers, which the model would
  # otherwise count into every arc.
  if {[string index $stage 0] >= 4} {
    set ::clock_tree_built 1
  }
  read_sdc $out/stb_slice_views.sdc
  source $::env(LAYER_PARASITICS_FILE)
  if {$stage eq "5_route"} {
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
  } elseif {[string index $stage 0] >= 5} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
  set_clock_latency -source 0 [all_clocks]
  write_timing_model -corner $view -library_name stb_slice_$view $out/stb_slice_$view.lib
  puts "slice abstract: $out/stb_slice_$view.lib"

  # The mean clock arrival at the slice's registers from its clock pin, for a
  # range of transitions at that pin, which the top's clock trunk balances its own
  # registers against at the transition its branch gives.
  set file [open $out/stb_slice_$view.insertion w]
  puts $file "# clock, transition at the clock pin (ps), mean clock arrival at the registers (ps)"
  foreach transition {0 10 20 30 40 60 80 120 160 240} {
    set_input_transition $transition [get_ports clk]
    set insertion [mean_clock_arrival clk]
    if {![string is double -strict $insertion] || $insertion <= 0} {
      error "slice abstract: no clock arrival at the slice's registers ($insertion)"
    }
    puts $file "clk $transition [format %.1f $insertion]"
    puts "slice abstract: mean register clock arrival [format %.1f $insertion] ps at a clock transition of $transition ps"
  }
  close $file
}
