# Slice clock tree, before

# Take the arrays' clock pins off the net, so that the tree builder does not give them a
# macro tree of their own. They join the register tree after it is built.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_32x46"} continue
  foreach pin {rclk wclk} {
    [$inst findITerm $pin] disconnect
  }
}
