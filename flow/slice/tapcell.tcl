# Slice taps

# Endcaps are taps too, so every row segment beside a macro ends in a tap.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)

# fail on a row that got no tap
set block [ord::get_db_block]
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
  }
}
set bare 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $tapped [$box yMin]]} {
    foreach x [dict get $tapped [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    incr bare
    puts "slice taps: row [$row getName] has no tap"
  }
}
if {$bare > 0} {
  error "slice taps: $bare rows without a tap"
}
puts "slice taps: every row has a tap"
