# Netlist and parasitics of a saved layout

foreach name {LAYOUT_DB LAYOUT_NETLIST LAYOUT_SPEF LAYOUT_PARASITICS LAYOUT_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "write_layout_views: FAIL, $name is not set"
    exit 1
  }
}
set database $::env(LAYOUT_DB)
set parasitics $::env(LAYOUT_PARASITICS)
if {$parasitics ni {extracted placement global_routing}} {
  puts "write_layout_views: FAIL, LAYOUT_PARASITICS is $parasitics, not extracted, placement or global_routing"
  exit 1
}

# read the libraries and layout
foreach library $::env(LAYOUT_LIBS) {
  read_liberty $library
}
if {![file readable $database]} {
  puts "write_layout_views: FAIL, $database is missing"
  exit 1
}
# A database is read as it is, and a DEF with the LEFs that LAYOUT_LEFS names.
if {[file extension $database] eq ".def"} {
  if {![info exists ::env(LAYOUT_LEFS)] || [llength $::env(LAYOUT_LEFS)] == 0} {
    puts "write_layout_views: FAIL, $database is a DEF and LAYOUT_LEFS is not set"
    exit 1
  }
  foreach lef $::env(LAYOUT_LEFS) {
    if {![file readable $lef]} {
      puts "write_layout_views: FAIL, $lef is missing"
      exit 1
    }
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
puts "write_layout_views: $database read"

# Leave out the taps, fill and decaps. They have no Liberty view, so the timer would
# take them for empty boxes.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP}
        || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(LAYOUT_NETLIST)
puts "write_layout_views: netlist $::env(LAYOUT_NETLIST)"

# extract from the routed metal, or estimate from the placement or the global routes
if {$parasitics eq "extracted"} {
  if {[file extension $database] eq ".def"} {
    define_process_corner -ext_model_index 0 X
  }
  set options {}
  if {[info exists ::env(LAYOUT_EXTRACT_ARGS)]} {
    set options $::env(LAYOUT_EXTRACT_ARGS)
  }
  extract_parasitics -ext_model_file $::env(LAYOUT_RULES) {*}$options
  write_spef $::env(LAYOUT_SPEF)
} else {
  source $::env(LAYOUT_WIRE_RC)
  estimate_parasitics -$parasitics -spef_file $::env(LAYOUT_SPEF)
}
if {![file exists $::env(LAYOUT_SPEF)] || [file size $::env(LAYOUT_SPEF)] == 0} {
  puts "write_layout_views: FAIL, no parasitics written to $::env(LAYOUT_SPEF)"
  exit 1
}
puts "write_layout_views: $parasitics parasitics $::env(LAYOUT_SPEF)"
