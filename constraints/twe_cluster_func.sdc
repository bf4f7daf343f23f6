# Units are ps and fF, as in the ASAP7 Liberty.
source /opt/signoff/sdc.tcl

# GRADE
# The clock periods and the interface budgets are the grade's, from
# constraints/grade_850.sdc or grade_900.sdc, read ahead of this file.
if {![info exists grade_clk_period]} {
    error "no grade: read constraints/grade_GRADE.sdc ahead of this SDC"
}

# CLOCKS
create_clock -name clk -period $grade_clk_period [get_ports clk]
create_clock -name host_clk -period $grade_host_clk_period [get_ports host_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so their own delays carry 10%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# TEST
# Scan shift is off in the functional mode, so the scan multiplexers and the
# test enable of every clock gate pass their functional input.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports * -filter "direction == input"]
set_load 4 [all_outputs]

# HOST LINK, NORTH EDGE
set host_inputs [get_ports {host_rx_valid host_rx_data[*] host_tx_ready}]
set host_outputs [get_ports {host_rx_ready host_tx_valid host_tx_data[*]}]
set host_side [at_mean_arrival host_clk]
set_input_delay {*}$host_side -max $grade_host_link_budget $host_inputs
set_input_delay {*}$host_side -min 0 $host_inputs
set_output_delay {*}$host_side -max $grade_host_link_budget $host_outputs
set_output_delay {*}$host_side -min 0 $host_outputs

# Request bits 95:64 and 107:104 are zero in every packet and reach no
# register. Measured from the registers' mean arrival, a port without loads
# would count as an endpoint of its own, so these keep the bare clock.
set unread_inputs {}
for {set bit 64} {$bit <= 107} {incr bit} {
    if {$bit <= 95 || $bit >= 104} {
        lappend unread_inputs [get_ports "host_rx_data\[$bit\]"]
    }
}
set_input_delay -clock host_clk -max $grade_host_link_budget $unread_inputs
set_input_delay -clock host_clk -min 0 $unread_inputs

# NEIGHBOUR HANDSHAKE, WEST EDGE
set core_side [at_mean_arrival clk]
set neighbour_inputs [get_ports {nbr_stop_req_in nbr_stop_ack_in}]
set neighbour_outputs [get_ports {nbr_stop_ack_out nbr_stop_req_out}]
set_input_delay {*}$core_side -max $grade_neighbour_budget $neighbour_inputs
set_input_delay {*}$core_side -min 0 $neighbour_inputs
set_output_delay {*}$core_side -max $grade_neighbour_budget $neighbour_outputs
set_output_delay {*}$core_side -min 0 $neighbour_outputs

# SCAN PORTS, SOUTH EDGE
# Chains 0 to 7 run on clk and chains 8 and 9 on host_clk. The functional
# mode gives them the shift mode's half period of their own clock, so that
# every chain end stays timed.
set core_half [expr {$grade_clk_period / 2.0}]
set host_half [expr {$grade_host_clk_period / 2.0}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set host_scan_in [get_ports {scan_in[8] scan_in[9]}]
set host_scan_out [get_ports {scan_out[8] scan_out[9]}]
set_input_delay {*}$core_side -max $core_half $core_scan_in
set_input_delay {*}$core_side -min 0 $core_scan_in
set_output_delay {*}$core_side -max $core_half $core_scan_out
set_output_delay {*}$core_side -min 0 $core_scan_out
set_input_delay {*}$host_side -max $host_half $host_scan_in
set_input_delay {*}$host_side -min 0 $host_scan_in
set_output_delay {*}$host_side -max $host_half $host_scan_out
set_output_delay {*}$host_side -min 0 $host_scan_out

# Scan enable is held at 0 above. The flow lifts that after the clock tree,
# so that shift paths get hold repair, and then times it from both clocks.
set_input_delay {*}$core_side -max $core_half -add_delay [get_ports scan_en]
set_input_delay {*}$core_side -min 0 -add_delay [get_ports scan_en]
set_input_delay {*}$host_side -max $host_half -add_delay [get_ports scan_en]
set_input_delay {*}$host_side -min 0 -add_delay [get_ports scan_en]

# RESETS
# Both reset pins are asynchronous and enter a two-flop synchronizer in their
# own domain. The bound keeps the pin-to-synchronizer wire within one period
# of that domain, and hold is meaningless on a pin with no clock. The input
# delay of zero only starts the timed path at the pin.
set_input_delay {*}$core_side 0 [get_ports rst_n]
set_input_delay {*}$host_side 0 [get_ports host_rst_n]
set_max_delay $grade_clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $grade_host_clk_period -from [get_ports host_rst_n]
set_false_path -hold -from [get_ports host_rst_n]

# CLOCK DOMAIN CROSSINGS
# clk and host_clk are asynchronous. Every crossing goes through a two-flop
# synchronizer (Gray pointers, synchronized resets) or is a FIFO word held
# stable until its pointer has been synchronized. The data path of each
# crossing is bounded by the shorter period, so that the bits of a Gray
# pointer never arrive a whole source cycle apart, and hold has no meaning
# between unrelated edges.
set crossing_bound [expr {min($grade_clk_period, $grade_host_clk_period)}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks host_clk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks clk]
