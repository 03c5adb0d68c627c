# Block abstract and timing views

foreach name {VIEW_DB VIEW_BLOCK VIEW_KIND VIEW_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "block views: FAIL, $name is not set"
    exit 1
  }
}
set database $::env(VIEW_DB)
set block_name $::env(VIEW_BLOCK)
set kind $::env(VIEW_KIND)
set out $::env(VIEW_OUT)
if {![file readable $database]} {
  puts "block views: FAIL, $database is missing"
  exit 1
}

# abstract
if {$kind eq "lef"} {
  read_db $database
  puts "block views: $database read"
  write_abstract_lef -bloat_occupied_layers $out

  # The bloated M7 obstruction would also cover the tracks kept free for the
  # core's buses. Replace it with one rectangle over each run of the block's
  # own M7 tracks, so that only the free tracks stay open.
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set height [expr {[[$block getDieArea] dy] / double($micron)}]
  set m7 [[[ord::get_db] getTech] findLayer M7]
  set half [expr {[$m7 getWidth] / 2}]
  set pitch [$m7 getPitch]
  set tracks [lsort -integer [[$block findTrackGrid $m7] getGridX]]
  set rects {}
  set first [lindex $tracks 0]
  set last $first
  foreach track [lrange $tracks 1 end] {
    if {$track - $last > $pitch} {
      lappend rects [list [expr {$first - $half}] [expr {$last + $half}]]
      set first $track
    }
    set last $track
  }
  lappend rects [list [expr {$first - $half}] [expr {$last + $half}]]

  # check the supply straps against the open tracks
  set open 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $m7} continue
        set covered 0
        foreach rect $rects {
          if {[$box xMin] >= [lindex $rect 0] && [$box xMax] <= [lindex $rect 1]} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          incr open
        }
      }
    }
  }
  if {$open > 0} {
    puts "block views: FAIL, $open M7 supply shapes lie on the free tracks"
    exit 1
  }

  set text [split [read [set file [open $out]]] "\n"]
  close $file
  set lines {}
  set in_obs 0
  set skip 0
  set replaced 0
  foreach line $text {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    }
    if {$skip && [regexp {^\s*(RECT|POLYGON)} $line]} {
      continue
    }
    set skip 0
    lappend lines $line
    if {$in_obs && [regexp {^\s*LAYER M7 ;} $line]} {
      set skip 1
      set replaced 1
      foreach rect $rects {
        lappend lines [format "     RECT  %.3f 0 %.3f %.3f ;" \
          [expr {[lindex $rect 0] / double($micron)}] [expr {[lindex $rect 1] / double($micron)}] $height]
      }
    }
  }
  if {!$replaced} {
    puts "block views: FAIL, no M7 obstruction in $out"
    exit 1
  }
  set file [open $out w]
  puts -nonewline $file [join $lines "\n"]
  close $file
  puts "block views: M7 obstruction in [llength $rects] strips, [llength $tracks] tracks of the block's own"
  puts "block views: abstract $out"
  exit 0
}

# timing model of one corner
foreach name {VIEW_LIBS VIEW_SDC VIEW_PARASITICS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "block views: FAIL, $name is not set"
    exit 1
  }
}
set parasitics $::env(VIEW_PARASITICS)
if {$parasitics ni {extracted placement global_routing}} {
  puts "block views: FAIL, VIEW_PARASITICS is $parasitics, not extracted, placement or global_routing"
  exit 1
}
define_corners $kind
foreach library $::env(VIEW_LIBS) {
  read_liberty -corner $kind $library
}
read_db $database
puts "block views: $database read at the $kind corner"

# Read the constraints with the tree taken as built, so that the port budgets
# refer to the propagated clock arrival.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
if {$parasitics eq "extracted"} {
  extract_parasitics -ext_model_file $::env(VIEW_RULES)
} else {
  source $::env(VIEW_WIRE_RC)
  estimate_parasitics -$parasitics
}
puts "block views: $parasitics parasitics"

# The model holds the clock's insertion in its arcs, so the source latency is left out.
set_clock_latency -source 0 [all_clocks]
write_timing_model -corner $kind -library_name ${block_name}_$kind $out
if {![file exists $out] || [file size $out] == 0} {
  puts "block views: FAIL, no timing model written to $out"
  exit 1
}
puts "block views: $kind timing model $out"
