# Floorplan and scan check
#
# CHECK_LEVEL (top or slice), CHECK_DEF, CHECK_LEFS (technology LEF first) and
# CHECK_CONFIG (the level's flow settings) name what is read.

set failures 0

proc report {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc give_up {detail} {
  puts "FAIL read: $detail"
  exit 1
}

foreach name {CHECK_LEVEL CHECK_DEF CHECK_LEFS CHECK_CONFIG} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    give_up "$name is not set"
  }
}
set level $::env(CHECK_LEVEL)
if {$level ni {top slice}} {
  give_up "CHECK_LEVEL is $level, not top or slice"
}

# flow settings
if {[catch {open $::env(CHECK_CONFIG)} channel]} {
  give_up "cannot open $::env(CHECK_CONFIG)"
}
set settings {}
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s*export\s+([A-Z0-9_]+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $channel

proc setting {key} {
  global settings
  if {![dict exists $settings $key] || [dict get $settings $key] eq ""} {
    give_up "$::env(CHECK_CONFIG) sets no $key"
  }
  dict get $settings $key
}

# layout
puts "Reading $::env(CHECK_DEF) ($level)"
foreach lef $::env(CHECK_LEFS) {
  if {![file readable $lef] || [catch {read_lef $lef} message]} {
    give_up "cannot read LEF $lef"
  }
}
if {![file readable $::env(CHECK_DEF)] || [catch {read_def $::env(CHECK_DEF)} message]} {
  give_up "cannot read DEF $::env(CHECK_DEF)"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  give_up "the DEF holds no design"
}
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($micron)}]
set die_height [expr {[$die dy] / double($micron)}]

proc um {value} {
  expr {$value / double($::micron)}
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
if {![llength $macros]} {
  give_up "the DEF holds no macro"
}
set unplaced [llength [lsearch -all -exact [lmap inst $cells {$inst isPlaced}] 0]]

# The side of the die or instance that the signal pins of a macro face, once placed
proc facing {inst} {
  set master [$inst getMaster]
  set xs {}
  set ys {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  if {![llength $xs]} {
    return none
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  set y [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
  set width [$master getWidth]
  set height [$master getHeight]
  set local [dict create west $x east [expr {$width - $x}] south $y north [expr {$height - $y}]]
  set side [lindex [lsort -real -stride 2 -index 1 $local] 0]
  set flip [dict create R0 {} MY {west east east west} MX {south north north south} \
    R180 {west east east west south north north south}]
  set orientation [$inst getOrient]
  if {![dict exists $flip $orientation]} {
    return turned
  }
  dict get [dict merge {west west east east south south north north} [dict get $flip $orientation]] $side
}

# The centre and edge of each placed pin of a port
proc pin_place {bterm} {
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    return {}
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set die $::die
  set edge inside
  if {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  }
  list [um $x] [um $y] $edge [[$box getTechLayer] getName]
}

proc signal_ports {} {
  set ports {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports $bterm
    }
  }
  return $ports
}

puts "Checking placement and floorplan"
report placement [expr {$unplaced == 0}] "[expr {[llength $cells] - $unplaced}] of [llength $cells] cells placed"

# utilization and sizes
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
if {$level eq "slice"} {
  set target [setting SLICE_UTILIZATION]
  set tolerance 5
  set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
  report utilization [expr {abs($utilization - $target) <= $tolerance}] \
    [format "%.1f%% of the core in cells and macros (%s%% within %s points)" $utilization $target $tolerance]
} else {
  set utilization [expr {100 * $cell_area / ($core_area - $macro_area)}]
  set aspect [expr {$die_width / $die_height}]
  set wanted [setting TOP_ASPECT]
  report utilization [expr {$utilization < 100}] \
    [format "%.1f%% of the core outside the slices in cells" $utilization]
  report aspect [expr {abs($aspect - $wanted) <= 0.05}] \
    [format "die %.2f x %.2f um, aspect %.3f (%s within 0.05)" $die_width $die_height $aspect $wanted]
}

# macro orientation and pin sides
set faults {}
set west {}
set east {}
foreach inst $macros {
  set box [$inst getBBox]
  set side [facing $inst]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend faults "[$inst getName] is not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax] || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
    lappend faults "[$inst getName] lies outside the die"
  }
  if {$level eq "top"} {
    if {$centre < ([$die xMin] + [$die xMax]) / 2.0} {
      lappend west $inst
      set wanted_orientation MY
      set wanted_side east
    } else {
      lappend east $inst
      set wanted_orientation R0
      set wanted_side west
    }
    if {[$inst getOrient] ne $wanted_orientation || $side ne $wanted_side} {
      lappend faults "[$inst getName] is [$inst getOrient] with pins to the $side (wanted $wanted_orientation, pins to the $wanted_side)"
    }
  } elseif {$side ne "west"} {
    lappend faults "[$inst getName] is [$inst getOrient] with pins to the $side, not to the slice's west edge"
  }
}
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$first getName] < [$second getName] && [$a xMax] > [$b xMin] && [$b xMax] > [$a xMin] &&
        [$a yMax] > [$b yMin] && [$b yMax] > [$a yMin]} {
      lappend faults "[$first getName] overlaps [$second getName]"
    }
  }
}
report macros [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 5] "; "] : "[llength $macros] macros fixed inside the die, facing the right way"}]

# halos and keep-outs
lassign [setting MACRO_PLACE_HALO] halo_x halo_y
set halo_x [expr {round($halo_x * $micron)}]
set halo_y [expr {round($halo_y * $micron)}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
if {$level eq "top"} {
  # the south margin and the channels beside the slices stay free of cells
  foreach side [list $west $east] {
    set boxes [lsort -integer -index 1 [lmap inst $side {set box [$inst getBBox]; list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]]
    lassign [lindex $boxes 0] x1 y1 x2 y2
    lappend keepouts [list "south margin" $x1 [$die yMin] $x2 $y1]
    for {set index 1} {$index < [llength $boxes]} {incr index} {
      lassign [lindex $boxes [expr {$index - 1}]] - - - below
      lassign [lindex $boxes $index] x1 above x2
      lappend keepouts [list channel $x1 $below $x2 $above]
    }
  }
}
set intruders {}
foreach inst $cells {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout name x1 y1 x2 y2
    if {[$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
      lappend intruders "[$inst getName] in $name"
      break
    }
  }
}
report keepouts [expr {![llength $intruders]}] \
  [expr {[llength $intruders] ? "[llength $intruders] cells: [join [lrange $intruders 0 4] {; }]" : "no cell within [um $halo_x] um of a macro or in a keep-out"}]

# pin sides and order
set faults {}
set places {}
foreach bterm [signal_ports] {
  set place [pin_place $bterm]
  if {![llength $place]} {
    lappend faults "[$bterm getName] has no pin"
  } else {
    dict set places [$bterm getName] $place
  }
}
if {$level eq "top"} {
  set spine_x1 [tcl::mathfunc::max {*}[lmap inst $west {um [[$inst getBBox] xMax]}]]
  set spine_x2 [tcl::mathfunc::min {*}[lmap inst $east {um [[$inst getBBox] xMin]}]]
  set band_y [tcl::mathfunc::max {*}[lmap inst $macros {um [[$inst getBBox] yMax]}]]
  set centre [expr {($spine_x1 + $spine_x2) / 2}]
  set spine [expr {$spine_x2 - $spine_x1}]
  set band [expr {$die_height - $band_y}]
  report spine [expr {$spine >= [setting TOP_SPINE_MIN]}] [format "%.1f um (at least %s)" $spine [setting TOP_SPINE_MIN]]
  report band [expr {$band >= [setting TOP_NORTH_BAND] - 0.5}] [format "north band %.1f um (%s)" $band [setting TOP_NORTH_BAND]]
  set groups {}
  dict for {name place} $places {
    lassign $place x y edge
    if {[regexp {^(retire|fence)} $name]} {
      if {$edge ne "south" || $x < $spine_x1 || $x > $spine_x2} {
        lappend faults "$name at $x $y ($edge) is not on the south edge within the spine"
      }
    } elseif {$name in {clk rst_n}} {
      if {$edge ne "south" || abs($x - $centre) > 3} {
        lappend faults "$name at $x $y ($edge) is not at the spine's centre on the south edge"
      }
    } elseif {[regexp {^l1_bank(\d+)_} $name -> bank]} {
      if {$edge ne "north"} {
        lappend faults "$name at $x $y is on the $edge edge"
      }
      dict lappend groups $bank $x
      if {[string match *_ready $name]} {
        dict set ready $bank $x
      }
    } elseif {[regexp {^(reg_|scan_)} $name]} {
      if {$edge ne "west" || $y < $band_y} {
        lappend faults "$name at $x $y ($edge) is not on the west edge within the north band"
      }
    } else {
      lappend faults "$name has no side of its own"
    }
  }
  set previous -1
  foreach bank [lsort -integer [dict keys $groups]] {
    set xs [dict get $groups $bank]
    set low [tcl::mathfunc::min {*}$xs]
    set high [tcl::mathfunc::max {*}$xs]
    if {$low <= $previous} {
      lappend faults "bank $bank pins start west of bank [expr {$bank - 1}]'s"
    }
    set previous $high
    set spine_end [expr {($low + $high) / 2 < $centre ? $high : $low}]
    if {![dict exists $ready $bank] || abs([dict get $ready $bank] - $spine_end) > 0.2} {
      lappend faults "bank $bank ready pin is not at the end of its group nearest the spine"
    }
  }
  if {[dict size $groups] != 8} {
    lappend faults "[dict size $groups] L1 bank groups, not 8"
  }
} else {
  set lookup {}
  set drain {}
  dict for {name place} $places {
    lassign $place x y edge
    if {$edge ne "west"} {
      lappend faults "$name at $x $y is on the $edge edge"
    }
    if {[string match lookup* $name]} {
      lappend lookup $y
    } elseif {[string match drain_* $name]} {
      lappend drain $y
    }
  }
  if {![llength $lookup] || ![llength $drain] || ![dict exists $places clk]} {
    lappend faults "lookup, drain or clk pins are missing"
  } else {
    if {[tcl::mathfunc::max {*}$lookup] >= [tcl::mathfunc::min {*}$drain]} {
      lappend faults "lookup pins reach above the lowest drain pin"
    }
    set clock_y [lindex [dict get $places clk] 1]
    if {abs($clock_y - $die_height / 2) > $die_height / 10} {
      lappend faults "clk at $clock_y um is not in the middle of the edge"
    }
  }
}
report pins [expr {![llength $faults]}] \
  [expr {[llength $faults] ? "[llength $faults] faults: [join [lrange $faults 0 4] {; }]" : "[dict size $places] pins on their edges and in order"}]

# channels between slices
if {$level eq "top"} {
  set faults {}
  set widths {}
  foreach side [list $west $east] {
    set boxes [lsort -integer -index 0 [lmap inst $side {list [[$inst getBBox] yMin] [[$inst getBBox] yMax]}]]
    for {set index 1} {$index < [llength $boxes]} {incr index} {
      set width [um [expr {[lindex $boxes $index 0] - [lindex $boxes [expr {$index - 1}] 1]}]]
      lappend widths [format %.2f $width]
      if {$width > 10 || $width <= 0} {
        lappend faults "channel of $width um"
      }
    }
  }
  report channels [expr {![llength $faults] && [llength $widths] == 2}] \
    [expr {[llength $faults] ? [join $faults "; "] : "widths $widths um (at most 10)"}]
}

puts "Checking scan chains"

# Buffers and inverters, whatever their names: one signal input, one output
proc single_input {inst} {
  if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
    return 0
  }
  set inputs 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    incr inputs [$iterm isInputSignal]
    incr outputs [$iterm isOutputSignal]
  }
  expr {$inputs == 1 && $outputs == 1}
}

# The chain element that a net leads to: an SI pin, a scan output or, through
# buffers and inverters that repair put on the net, one of these further on.
proc chain_next {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst]
    }
    if {[[$inst getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
      return [list macro $inst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [single_input $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set found [chain_next [$output getNet]]
          if {[llength $found]} {
            return $found
          }
        }
      }
    }
  }
  return {}
}

set limit [expr {$level eq "top" ? [setting TOP_SCAN_MAX] : [setting SLICE_CHAIN_LIMIT]}]
set faults {}
set lengths {}
set chained {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    continue
  }
  set net [$bterm getNet]
  set count 0
  set last {}
  set end {}
  while {$net ne "NULL"} {
    set next [chain_next $net]
    if {![llength $next]} {
      set end "nothing"
      break
    }
    lassign $next kind item
    if {$kind eq "port"} {
      set end $item
      break
    }
    if {$kind eq "macro"} {
      set end "macro [$item getName]"
      break
    }
    if {[dict exists $chained [$item getName]]} {
      set end "a loop"
      break
    }
    dict set chained [$item getName] $index
    incr count
    set last [$item getName]
    set net [[$item findITerm QN] getNet]
  }
  lappend lengths $count
  if {$count > $limit} {
    lappend faults "chain $index has $count flops"
  }
  if {$level eq "top" && [string match macro* $end]} {
    if {$count > 0} {
      lappend faults "chain $index passes $count top flops before $end"
    }
  } elseif {$end ne "scan_out\[$index\]"} {
    lappend faults "chain $index ends at $end"
  }
  if {$last ne "" && [regexp {stage1} $last]} {
    lappend faults "chain $index ends on the synchronizer stage $last"
  }
}
set loose 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr loose
  }
}
if {$loose} {
  lappend faults "$loose scan flops on no chain"
}
if {![llength $lengths]} {
  lappend faults "no scan_in port"
}
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
report scan [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 5] "; "] : "[dict size $chained] flops on [llength [lsearch -all -not $lengths 0]] chains of this level, longest $longest (at most $limit)"}]

puts "Checking routing layers"

# routing layers from the flow settings
set tech [[ord::get_db] getTech]
set top_layer [expr {$level eq "top" ? "M7" : "M6"}]
set lowest [setting MIN_ROUTING_LAYER]
set highest [setting MAX_ROUTING_LAYER]
set faults {}
if {$highest ne $top_layer} {
  lappend faults "MAX_ROUTING_LAYER is $highest, not $top_layer"
}
if {[$tech findLayer $lowest] eq "NULL" || [$tech findLayer $highest] eq "NULL"} {
  lappend faults "the technology has no $lowest or $highest"
} else {
  set ceiling [[$tech findLayer $highest] getRoutingLevel]
  dict for {name place} $places {
    if {[[$tech findLayer [lindex $place 3]] getRoutingLevel] > $ceiling} {
      lappend faults "pin $name on [lindex $place 3]"
    }
  }
  set high_wires 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $ceiling} {
        incr high_wires
      }
    }
  }
  if {$high_wires} {
    lappend faults "$high_wires signal wire shapes above $highest"
  }
}
report layers [expr {![llength $faults]}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 4] "; "] : "signals on M1 to $highest (routing from $lowest), as the flow sets"}]

if {$failures} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0
