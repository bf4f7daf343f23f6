source $flow_dir/routed.tcl

set_routing_layers -signal $block(min_layer)-$block(max_layer) -clock $block(clock_layers)

# DETAILED ROUTE
detailed_route -output_drc $build/reports/droute_drc.rpt -verbose 1
check_antennas -report_file $build/reports/droute_antennas.rpt

# RESULTS BEFORE EXTRACTION
write_db $build/droute.odb
write_def $build/droute.def
set results_written 1

# ROUTED TIMING
flow::extract_routed $build/droute.def $build/droute.spef
flow::read_parasitics [list $build/droute.spef]
flow::report_port_skew
