set_routing_layers -signal $block(min_layer)-$block(max_layer) -clock $block(clock_layers)

# DETAILED ROUTE
detailed_route -output_drc $build/reports/droute_drc.rpt -verbose 1
check_antennas -report_file $build/reports/droute_antennas.rpt

# RESULTS BEFORE EXTRACTION
write_db $build/droute.odb
write_def $build/droute.def
set results_written 1

# ROUTED TIMING
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
flow::report_port_skew
