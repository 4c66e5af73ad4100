# Router hooks

# Repair hold at the ends that miss the margin alone. Without
# -hold_missed_only the repair also pads ends that already meet it, which
# spends setup slack that no mode or corner asks for.
proc repair_hold {margin buffer_percent args} {
  repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent -hold_missed_only {*}$args
}

# Repair setup and hold on extracted wires, routing and extracting again
# after each round
proc repair_extracted {rounds setup_margin hold_margin hold_buffer_percent rules min_layer max_layer} {
  repair_routed_timing -rounds $rounds -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] \
    -hold_args [list -max_buffer_percent $hold_buffer_percent -hold_missed_only] \
    -route_args [list -bottom_routing_layer $min_layer -top_routing_layer $max_layer]
}
