namespace eval flow {}

# LIBRARIES
proc flow::read_lefs {} {
    global block build platform
    read_lef $::env(FLOW_TECH_LEF)
    foreach lef $::env(FLOW_CELL_LEFS) {
        read_lef $lef
    }
    foreach macro $block(macros) {
        read_lef $platform/lef/$macro.lef
    }
    foreach name $block(hardened) {
        read_lef [file dirname $build]/$name/$name.lef
    }
}

proc flow::read_liberties {} {
    global block build platform
    foreach lib $::env(FLOW_LIBS) {
        read_liberty $lib
    }
    foreach macro $block(macros) {
        read_liberty $platform/lib/NLDM/$macro.lib
    }
    foreach name $block(hardened) {
        read_liberty [file dirname $build]/$name/${name}_ss.lib
    }
}

# CONSTRAINTS
proc flow::read_constraints {} {
    global block
    foreach sdc $block(sdc) {
        read_sdc $sdc
    }
}

# GEOMETRY
proc flow::core_box {} {
    set core [[ord::get_db_block] getCoreArea]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {
        expr {double($value) / $unit}
    }
}

proc flow::insts_of_masters {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# Masters without logic, such as taps, end caps and fill.
proc flow::physical_masters {} {
    set names {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] ne "CORE" && ![$master isBlock]} {
                lappend names [$master getName]
            }
        }
    }
    return $names
}

# Taps, end caps and fill are physical only and do not count as logic.
proc flow::std_cell_area {} {
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    }
    return $area
}

proc flow::macro_area {} {
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    }
    return $area
}

proc flow::utilization {} {
    lassign [flow::core_box] x0 y0 x1 y1
    expr {[flow::std_cell_area] / (($x1 - $x0) * ($y1 - $y0) - [flow::macro_area])}
}

# REPORTS
proc flow::report_stage {} {
    global block build stage
    set file $build/reports/$stage.rpt
    set cells [llength [[ord::get_db_block] getInsts]]
    set flops [llength [all_registers -edge_triggered]]
    set gates [llength [flow::insts_of_masters ICG*]]
    set logic 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr logic
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set channel [open $file w]
    puts $channel "stage $stage"
    puts $channel "instances $cells"
    puts $channel "registers $flops"
    puts $channel "clock_gates $gates"
    puts $channel [format "slvt_share %.4f" [expr {$logic ? double($slvt) / $logic : 0}]]
    puts $channel [format "std_cell_area_um2 %.1f" [flow::std_cell_area]]
    puts $channel [format "utilization %.4f" [flow::utilization]]
    puts $channel [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    puts $channel [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
    puts $channel [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    close $channel
    report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $file
    report_checks -path_delay min -group_path_count 2 -endpoint_path_count 1 -digits 1 >> $file
    if {[info exists block(stage_paths)]} {
        dict for {name spec} $block(stage_paths) {
            lassign $spec side pattern
            set channel [open $file a]
            puts $channel "\n$name worst path"
            close $channel
            report_checks -path_delay max $side [get_cells $pattern] -fields {slew cap fanout} -digits 1 >> $file
        }
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
    check_setup -verbose >> $file
}
