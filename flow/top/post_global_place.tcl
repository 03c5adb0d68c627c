# After global placement: the lookup lanes' taps where they are asked for, the
# scan chains, the scan mode buffers and the scan enable tree
set hooks [file dirname [info script]]
if {$::env(TOP_LANE_TAPS)} {
  source $hooks/lane_taps.tcl
}
source $hooks/scan_stitch.tcl
source $hooks/scan_mode.tcl
source $hooks/scan_enable_tree.tcl
