# Top settings with signals allowed on M8

export TOP_ASPECT        = 1.3
export TOP_NORTH_BAND    = 100
export TOP_SPINE_MIN     = 90
export TOP_SCAN_MAX      = 600
export MACRO_PLACE_HALO  = 2 2
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8
