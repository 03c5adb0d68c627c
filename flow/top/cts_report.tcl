# Clock tree report

set stage cts
source [file dirname [info script]]/stage_report.tcl
