# Early global route

# Route the placed top once, before the clock tree, to judge the north band and
# the spine by their overflow and congestion.
read_db $::env(LAYOUT_DB)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
global_route -congestion_report_file $::env(ROUTE_REPORTS)/early_congestion.rpt -allow_congestion -verbose
write_db $::env(ROUTE_REPORTS)/early_route.odb
