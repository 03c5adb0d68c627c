# Top floorplan steps

set here [file dirname [info script]]
source $here/geometry.tcl
source $here/slices.tcl
source $here/reserve_m7.tcl
source $here/pins.tcl
source $here/scan_swap.tcl
source $here/regions.tcl
