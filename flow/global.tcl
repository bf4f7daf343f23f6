# ROUTING LAYERS
set_routing_layers -signal $block(min_layer)-$block(max_layer) -clock $block(clock_layers)

# GLOBAL PLACEMENT
# A level may also place for routability (block(routability_driven)), which
# spreads cells out of gcells that the router's estimate finds congested.
set placement_options [list -timing_driven -density $block(density)]
if {[info exists block(routability_driven)] && $block(routability_driven)} {
    lappend placement_options -routability_driven
}
global_placement {*}$placement_options
estimate_parasitics -placement
