# FLAT DESIGN
# The cluster's netlist with every tile's own netlist in place, each with the
# parasitics that sign-off extracted for its level.
set corner $env(FLAT_CORNER)
foreach library $env(FLAT_LIBS) {
    read_liberty $library
}
read_verilog $env(FLAT_TILE_DIR)/layout/final.v
read_verilog $env(FLAT_TOP_DIR)/layout/final.v
link_design twe_cluster

read_spef $env(FLAT_TOP_DIR)/parasitics/$corner.spef
foreach tile [get_cells u_tile_*] {
    read_spef -path [get_full_name $tile] $env(FLAT_TILE_DIR)/parasitics/$corner.spef
}

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
read_sdc $env(FLAT_SDC)
set_propagated_clock [all_clocks]

# SLACK
# Paths between registers are judged here. The port budgets are set from the
# clock's mean arrival over the registers that the session times, which flat
# holds the tiles' registers too (334 against 369 ps at FF), so paths from
# and to the cluster's ports are the top's own sign-off's to judge. Their
# worst slack is printed as a note.
proc worst_slack {delay args} {
    set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}
set registers [all_registers]
set setup_ps [worst_slack max -from $registers -to $registers]
set hold_ps [worst_slack min -from $registers -to $registers]
if {$setup_ps eq "" || $hold_ps eq ""} {
    puts "CHECK twe_cluster.flat_$corner: FAIL not measured: no path between registers"
    exit 1
}
set failed [expr {$setup_ps < 0 || $hold_ps < 0}]
puts [format "CHECK twe_cluster.flat_setup_%s: %s %.1f >=0" $corner [expr {$setup_ps >= 0 ? "PASS" : "FAIL"}] $setup_ps]
puts [format "CHECK twe_cluster.flat_hold_%s: %s %.1f >=0" $corner [expr {$hold_ps >= 0 ? "PASS" : "FAIL"}] $hold_ps]
puts [format "NOTE every path, ports included (ports are judged by the top's sign-off): setup %.1f ps, hold %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# SKEW OVER ALL TILE REGISTERS
# The clock arrival of a register is the mean of its early and late rising
# arrival; the spread is taken over every register of every tile.
set earliest {}
set latest {}
set count 0
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {![string match u_tile_* $name]} {
        continue
    }
    set text [with_output_to_variable report [list report_arrival $name -digits 3]]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $report -> early late]} {
        puts "CHECK twe_cluster.tile_skew_$corner: FAIL not measured: no arrival read at $name"
        exit 1
    }
    set arrival [expr {($early + $late) / 2.0}]
    if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
    }
    if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
    }
    incr count
}
if {$count == 0} {
    puts "CHECK twe_cluster.tile_skew_$corner: FAIL not measured: no tile register found"
    exit 1
}
set spread [expr {$latest - $earliest}]
puts [format "CHECK twe_cluster.tile_skew_%s: %s %.1f <=100 (%d registers)" $corner \
    [expr {$spread <= 100.0 ? "PASS" : "FAIL"}] $spread $count]
if {$failed || $spread > 100.0} {
    exit 1
}
