# Small routed block over its routed limit
set min_routing_layer M2
set max_routing_layer M6
set core_utilization 0.50
set utilization_limit 0.64
set routed_utilization_limit 0.73
set pins_west {data_in}
set pins_east {data_out}
