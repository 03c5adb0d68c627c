# Detailed route, second call
#
# The router goes on from its own wires when it is called again, and restarts its
# rip-up schedule. On the top, whose first call stops at about 400 violations in
# the band's corners, a second call with the same arguments took them to about a
# hundred in six minutes (see the run record of the top's routing).
if {![info exists ::all_args]} {
  error "route_again: the first call's arguments are not known"
}
detailed_route {*}$::all_args
