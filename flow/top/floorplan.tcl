# Top die

source [file dirname [info script]]/geometry.tcl

set width [expr {$::floorplan(width) / double($::floorplan(micron))}]
set height [expr {$::floorplan(height) / double($::floorplan(micron))}]
set ::env(DIE_AREA) "0 0 $width $height"
set ::env(CORE_AREA) "0 0 $width $height"
puts "Top die $width x $height um, spine [expr {($::floorplan(spine_x2) - $::floorplan(spine_x1)) / double($::floorplan(micron))}] um, channel [expr {$::floorplan(channel) / double($::floorplan(micron))}] um"
