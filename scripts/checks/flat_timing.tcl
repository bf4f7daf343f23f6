fconfigure stdout -buffering line
# FLAT DESIGN
# The cluster's netlist with every tile's own netlist in place, each with the
# parasitics that sign-off extracted for its level.
# The result lines name the cluster's sign-off configuration.
set corner $env(FLAT_CORNER)
set config $env(FLAT_CONFIG)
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

# CONSTRAINTS
# The cluster's plain functional SDC names the register that every port
# delay counts from, one of the top's own, so the port paths are timed
# against the same clock arrival as in the top's sign-off.
if {![file readable $env(FLAT_SDC)]} {
    puts "CHECK $config.flat_$corner: FAIL not measured: no $env(FLAT_SDC)"
    exit 1
}
read_sdc $env(FLAT_SDC)
set_propagated_clock [all_clocks]

# SLACK
proc worst_path {delay args} {
    set paths [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return ""
    }
    return [lindex $paths 0]
}

proc ends {path} {
    return "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
}

# Every path is judged by the timer's worst slack, and the worst path between
# registers, into an output port and from an input port is printed. Each
# search frees the paths of the one before, and the timer crashes on a freed
# path, so a path is read and reported before the next search.
set failed 0
set registers [all_registers]
set inputs [all_inputs -no_clocks]
sta::set_report_path_format full_clock_expanded
sta::set_report_path_digits 2
foreach {check delay} {setup max hold min} {
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
    set between [worst_path $delay -from $registers -to $registers]
    if {$between eq "" || abs($slack) > 1e9} {
        puts "CHECK $config.flat_${check}_$corner: FAIL not measured: no timed path between registers"
        exit 1
    }
    set notes [list [format "NOTE %s between registers %.1f ps, from %s" $check [get_property $between slack] [ends $between]]]

    set port_slack ""
    foreach {side scope} [list "into an output port" [list -to [all_outputs]] "from an input port" [list -from $inputs]] {
        set path [worst_path $delay {*}$scope]
        if {$path eq ""} {
            puts "CHECK $config.flat_${check}_$corner: FAIL not measured: no timed path $side"
            exit 1
        }
        set path_slack [get_property $path slack]
        lappend notes [format "NOTE %s %s %.1f ps, from %s" $check $side $path_slack [ends $path]]
        if {$port_slack eq "" || $path_slack < $port_slack} {
            set port_slack $path_slack
            with_output_to_variable port_report [list sta::report_path_end $path]
        }
    }
    if {![regexp {slack \((MET|VIOLATED)\)} $port_report]} {
        puts "CHECK $config.flat_${check}_$corner: FAIL not measured: the worst port path was not reported"
        exit 1
    }

    if {$slack < 0} {
        set failed 1
    }
    puts [format "CHECK $config.flat_%s_%s: %s %.1f >=0 (every path, ports included)" $check $corner \
        [expr {$slack >= 0 ? "PASS" : "FAIL"}] $slack]
    puts [join $notes \n]
    puts [format "NOTE %s worst port path %.1f ps" $check $port_slack]
    puts $port_report
}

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
        puts "CHECK $config.tile_skew_$corner: FAIL not measured: no arrival read at $name"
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
    puts "CHECK $config.tile_skew_$corner: FAIL not measured: no tile register found"
    exit 1
}
set spread [expr {$latest - $earliest}]
puts [format "CHECK $config.tile_skew_%s: %s %.1f <=100 (%d registers)" $corner \
    [expr {$spread <= 100.0 ? "PASS" : "FAIL"}] $spread $count]
if {$failed || $spread > 100.0} {
    exit 1
}
