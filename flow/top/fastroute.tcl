# Global route layers and adjustments

# Leave a quarter of M2 and M3 to the cells' pins and the router's repairs, and
# a tenth of the upper layers, where the detailed router needs little slack.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2-M3 0.25
set_global_routing_layer_adjustment M4-$::env(MAX_ROUTING_LAYER) $::env(TOP_UPPER_ADJUSTMENT)
