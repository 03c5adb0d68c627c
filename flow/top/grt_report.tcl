# Global route report

set stage grt
source [file dirname [info script]]/stage_report.tcl
