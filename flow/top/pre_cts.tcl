# Clock trunk, first part: before the tree builder runs

# The slices' clock pins are taken off clk, so that the tree builder builds the
# tree of the top's own registers alone. The trunk to the slices is built after
# it (clock_trunk.tcl), at the places that the plan's Clocking section gives.
set block [ord::get_db_block]
set taken 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  if {$iterm eq "NULL"} {
    error "clock trunk: [$inst getName] has no pin clk"
  }
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne "clk"} {
    error "clock trunk: [$inst getName]/clk is not on the net clk"
  }
  $iterm disconnect
  incr taken
}
if {$taken != 4} {
  error "clock trunk: expected four slice clock pins, took $taken off clk"
}
puts "Clock trunk: the clock pins of $taken slices are taken off clk until the register tree is built"
