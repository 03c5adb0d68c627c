# Routing rules for the top's clock trunk, sourced by flow/top/clock_trunk.tcl
# through TOP_TRUNK_ROUTING_TCL. laypnr's set_net_routing keeps the trunk's nets
# (::trunk(nets)) on TOP_TRUNK_LAYERS and routes the four branches
# (::trunk(branch_nets)) to one length within TOP_TRUNK_MATCH um. Without the
# length rule the global route of run 31's first trial left the branches 16 ps
# apart at the slow corner; with it, 2.5 ps.
set_net_routing -layers $::env(TOP_TRUNK_LAYERS) [get_nets $::trunk(nets)]
set_net_routing -match_length $::env(TOP_TRUNK_MATCH) [get_nets $::trunk(branch_nets)]
puts "Clock trunk: [llength $::trunk(nets)] nets on $::env(TOP_TRUNK_LAYERS), [llength $::trunk(branch_nets)] branches to one length within $::env(TOP_TRUNK_MATCH) um"
