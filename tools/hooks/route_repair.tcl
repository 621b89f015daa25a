# Repair on routed wires

# Repair setup and hold on extracted wires, routing again after each round
# The router's own command does the rounds, and the flow calls this proc by
# its project name, so that another router needs only a new hook.
proc repair_on_routes {hold_margin extraction_rules bottom_layer top_layer {setup_margin 0}} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $extraction_rules] \
    -route_args [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
}
