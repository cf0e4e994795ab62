# the flow settings with signals allowed on M8, one layer above the limit, which the floorplan check must reject
export FLOORPLAN_UTILIZATION = 0.56
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M8
export MACRO_HALO = 2
export SCAN_CHAINS = 8
export SCAN_ASYNC_PORTS = rst_n apb_presetn
