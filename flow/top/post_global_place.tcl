# After global placement: the lookup lanes' taps where they are asked for, then
# the scan chains
set hooks [file dirname [info script]]
if {$::env(TOP_LANE_TAPS)} {
  source $hooks/lane_taps.tcl
}
source $hooks/scan_stitch.tcl
