# Placement report

set stage place
source [file dirname [info script]]/stage_report.tcl
