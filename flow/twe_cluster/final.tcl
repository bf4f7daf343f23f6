source $flow_dir/routed.tcl

source $flow_dir/$level/lib.tcl
cluster::read_tile_chains

# FILL
# Every gap in the rows gets a filler, so that wells and rails run through.
# The placement blockages go first: fill skips them, which left the half
# density strips beside the SRAM pins without wells, cut off from the taps.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}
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
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
cluster::report_clock_balance [cluster::tile_names] [cluster::sram_clock_pins]
cluster::report_port_skew

# SCAN CHAINS
# The chains are traced again in the final netlist, with every buffer and
# inverter that repair put into them.
set chains [cluster::trace_chains $block(scan_chains)]
set faults [cluster::check_chains $chains [cluster::flop_clocks] $block(host_chains) $block(sync_first_stages)]
if {[llength $faults]} {
    error [join $faults "\n"]
}
cluster::write_chains $chains $build/$level
