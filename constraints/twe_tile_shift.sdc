# Units are ps and fF, as in the ASAP7 Liberty.
source /opt/signoff/sdc.tcl

# CLOCK CLK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# TEST
# Scan shift mode holds the scan enable high, so every scan flop loads from
# its chain and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# PORTS
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
# Driver and load as in the functional mode.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $outputs

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 5000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 5000 $outputs
set_output_delay {*}$outside -min 0 $outputs
