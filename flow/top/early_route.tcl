# Early global route

# Route the placed top once, before the clock tree, to judge the north band and
# the spine by their overflow and congestion.
read_db $::env(LAYOUT_DB)
source [file dirname [info script]]/fastroute.tcl
global_route -congestion_report_file $::env(ROUTE_REPORTS)/early_congestion.rpt -allow_congestion -verbose
write_db $::env(ROUTE_REPORTS)/early_route.odb
