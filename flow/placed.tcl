set_routing_layers -signal $block(min_layer)-$block(max_layer) -clock $block(clock_layers)

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
