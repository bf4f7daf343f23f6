set_routing_layers -signal $block(min_layer)-$block(max_layer) -clock $block(clock_layers)
set_wire_rc -signal -layers $block(signal_wire_layers)

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
