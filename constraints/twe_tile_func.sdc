# Units are ps and fF, as in the ASAP7 Liberty.
source /opt/signoff/sdc.tcl

# GRADE
# The clock periods and the interface budgets are the grade's, from
# constraints/grade_850.sdc or grade_900.sdc, read ahead of this file.
if {![info exists grade_clk_period]} {
    error "no grade: read constraints/grade_GRADE.sdc ahead of this SDC"
}

# CLOCK CLK
create_clock -name clk -period $grade_clk_period [get_ports clk]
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
# Scan shift is off in the functional mode, so the scan multiplexers and the
# test enable of every clock gate pass their functional input.
set_case_analysis 0 [get_ports scan_en]

# EXCHANGE PORTS
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
# The spine drives each pin through a BUFx2, and each output sees about 4 fF
# of spine wire and one register input.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 $outputs

set exchange_budget [expr {ceil($grade_tile_exchange_share * $grade_clk_period)}]
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $exchange_budget $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max $exchange_budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# WHOLE-TILE CLOCK GATE
# The root gate's enable comes from ctl_run, cfg_valid and rst_n without a
# register, so its setup and hold at the gate are held to the same budget as
# a port register.
set_clock_gating_check -setup 0 -hold 0 [get_cells u_root_gate.u_icg]
