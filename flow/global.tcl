# ROUTING LAYERS
set_routing_layers -signal $block(min_layer)-$block(max_layer) -clock $block(clock_layers)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $block(density)
estimate_parasitics -placement
