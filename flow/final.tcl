source $flow_dir/routed.tcl

# FILL
# Every gap in the rows gets a filler, so that wells and rails run through.
filler_placement $block(fillers)
global_connect
check_placement -verbose

# RESULTS BEFORE EXTRACTION
write_db $build/final.odb
write_def $build/final.def
set results_written 1

# ROUTED TIMING
flow::extract_routed $build/final.def $build/final.spef
flow::read_parasitics [list $build/final.spef]
flow::report_port_skew

# SCAN CHAINS
# The chains are traced again in the final netlist, with every buffer and
# inverter that repair put into them.
set chains [flow::trace_chains $block(scan_chains)]
set faults [flow::check_chains $chains $block(sync_first_stages)]
if {[llength $faults]} {
    error [join $faults "\n"]
}
flow::write_chains $chains $build/$level
