# ROUTING LAYERS
set_routing_layers -signal $block(min_layer)-$block(max_layer) -clock $block(clock_layers)

# ROUTER SETTINGS
source $env(FLOW_HOOKS)/twe_cluster/repair_settings.tcl

# GLOBAL PLACEMENT
# Placement keeps none of the buffers and sizes of its own timing passes.
# They were chosen on rough wires before the cells had settled, and the repair
# stage buffers and sizes against the limits on the finished placement.
set_wire_rc -signal -layers $block(signal_wire_layers)
global_placement -timing_driven -density $block(density) -keep_resize_below_overflow 0
estimate_parasitics -placement

# SCAN OUTPUT BUFFERS
# The chain stage hands each chain's end to the buffer that drives its scan
# output, and placement now leaves none there, so each output gets one at its
# pin.
set db_block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [flow::core_box] core_x0 core_y0 core_x1 core_y1
foreach port [get_ports {scan_out[*]}] {
    set bterm [$db_block findBTerm [get_full_name $port]]
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2.0 / $unit, $core_y0 + 1.0), $core_y1 - 1.0)}]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell BUFx2_ASAP7_75t_R \
        -location [list $x $y] -buffer_name scan_out_buffer
}
estimate_parasitics -placement
