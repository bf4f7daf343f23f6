set_routing_layers -signal $block(min_layer)-$block(max_layer) -clock $block(clock_layers)

# GLOBAL ROUTE
set_global_routing_layer_adjustment $block(min_layer)-$block(max_layer) $block(route_adjustment)
global_route -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing

# REPAIR ON GLOBAL ROUTES
# Nets longer than 250 um are cut by a repeater. The delay SRAMs' address
# nets run about 350 um down the SRAM columns to six SRAMs from one buffer,
# and their slew came out up to 27 ps over the limit once extracted, after
# meeting it on global routes, even with a fifth of slew margin.
global_route -start_incremental
repair_design -max_wire_length 250
repair_timing -setup -setup_margin $block(setup_margin)
repair_timing -hold -hold_margin $block(hold_margin)
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/reports/congestion_repaired.rpt
estimate_parasitics -global_routing
check_antennas -report_file $build/reports/groute_antennas.rpt
flow::report_port_skew
