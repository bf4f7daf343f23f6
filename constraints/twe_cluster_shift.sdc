# Units are ps and fF, as in the ASAP7 Liberty.
source /opt/signoff/sdc.tcl

# GRADE
# The clock periods and the interface budgets are the grade's, from
# constraints/grade_850.sdc or grade_900.sdc, read ahead of this file.
if {![info exists grade_clk_period]} {
    error "no grade: read constraints/grade_GRADE.sdc ahead of this SDC"
}

# CLOCKS
# The tester shifts both domains at 100 MHz.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name host_clk -period 10000 [get_ports host_clk]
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
# Shift mode holds the select of every scan flop at its scan input. The clock
# gates' SE pins are left free and timed from scan_en, because OpenSTA passes
# no rising edge through an ASAP7 clock gate whose SE is held at 1. The open
# gate's CLK to GCLK arc carries the condition ENA + !ENA*SE, and once that is
# true the unconditional arc, the only rising one, is disabled as its default.
# The tiles' scan_en pins have no arc in the tile's timing views and are left
# free as well.
# A netlist from before the scan swap has no scan flops and nothing to hold.
set scan_selects [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDF*"] -filter "name == SE"]
if {[llength $scan_selects]} {
    set_case_analysis 1 $scan_selects
}

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports * -filter "direction == input"]
set_load 4 [all_outputs]

# PORTS ON HOST_CLK
set host_side [at_mean_arrival host_clk]
set host_inputs [get_ports {host_rx_valid host_rx_data[*] host_tx_ready scan_in[8] scan_in[9]}]
set host_outputs [get_ports {host_rx_ready host_tx_valid host_tx_data[*] scan_out[8] scan_out[9]}]
set_input_delay {*}$host_side -max 5000 $host_inputs
set_input_delay {*}$host_side -min 0 $host_inputs
set_output_delay {*}$host_side -max 5000 $host_outputs
set_output_delay {*}$host_side -min 0 $host_outputs

# PORTS ON CLK
set core_side [at_mean_arrival clk]
set core_inputs [get_ports {nbr_stop_req_in nbr_stop_ack_in scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {nbr_stop_ack_out nbr_stop_req_out scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_side -max 5000 $core_inputs
set_input_delay {*}$core_side -min 0 $core_inputs
set_output_delay {*}$core_side -max 5000 $core_outputs
set_output_delay {*}$core_side -min 0 $core_outputs

# scan_en also reaches the clock gates of the host link, so it is timed
# against host_clk as well.
set_input_delay {*}$host_side -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$host_side -min 0 -add_delay [get_ports scan_en]

# RESETS
# Both reset pins are asynchronous and enter a two-flop synchronizer in their
# own domain. The bound is the functional one, and hold is meaningless on a
# pin with no clock. The input delay of zero only starts the timed path at
# the pin.
set_input_delay {*}$core_side 0 [get_ports rst_n]
set_input_delay {*}$host_side 0 [get_ports host_rst_n]
set_max_delay $grade_clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $grade_host_clk_period -from [get_ports host_rst_n]
set_false_path -hold -from [get_ports host_rst_n]

# CLOCK DOMAIN CROSSINGS
# The two domains stay asynchronous while shifting. No chain changes clock,
# so only the functional crossings remain. They are bounded by the shift
# period, as in the functional mode by the shorter period, since a bound of
# one core period would leave the send FIFO's words no time against the 5000 ps
# output budget of host_tx_data. Hold has no meaning between unrelated edges.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks host_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks host_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks host_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks host_clk] -to [get_clocks clk]
