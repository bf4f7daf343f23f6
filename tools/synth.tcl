# LIBRARIES
set_thread_count $env(SYNTH_THREADS)
read_liberty -dont_use $env(SYNTH_DONT_USE) $env(SYNTH_LIBS)
read_lef -tech $env(SYNTH_TECH_LEF)
read_lef -library $env(SYNTH_CELL_LEFS)

# SOURCES
foreach module $env(SYNTH_BLACKBOX) {
    read_rtl -blackbox $module
}
read_rtl -top $env(SYNTH_TOP) -language 1800-2017 -ignore_assertions $env(SYNTH_RTL)

# Registers stay as written, in their own polarity, so that sign-off's RTL
# checks and the equivalence check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# TIMING AIM
# The netlist is built for a share of the clock, which leaves room for the
# clock tree's skew and for the legalization of scan flops in placement.
set_layout_estimate -figures [list aim $env(SYNTH_AIM)]

# CONSTRAINTS
read_sdc -read_dir $env(SYNTH_SDC_DIR) $env(SYNTH_SDC)

# BUILD
synthesize -stages $env(SYNTH_STAGES)
write_netlist $env(SYNTH_NETLIST)

# REPORTS
report_cell_usage > $env(SYNTH_STAT)
report_design_area >> $env(SYNTH_STAT)
report_checks -path_count 5 > $env(SYNTH_TIMING)
report_wns >> $env(SYNTH_TIMING)
report_tns >> $env(SYNTH_TIMING)
