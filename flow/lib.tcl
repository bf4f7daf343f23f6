namespace eval flow {}

# LIBRARIES
# A hardened block's views come from the build folder of the same grade.
proc flow::hardened_dir {name} {
    global build
    return [file dirname $build]/$name$::env(FLOW_GRADE_SUFFIX)
}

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
        read_lef [flow::hardened_dir $name]/$name.lef
    }
}

# Stages with a clock tree are timed at the slow and the fast corner at once.
# A single corner is read without a name, as the stages before the tree do.
proc flow::read_liberties {} {
    global block build platform corners
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach lib $::env(FLOW_LIBS_[string toupper $corner]) {
            read_liberty {*}$option $lib
        }
        foreach macro $block(macros) {
            read_liberty {*}$option $platform/lib/NLDM/$macro.lib
        }
        foreach name $block(hardened) {
            read_liberty {*}$option [flow::hardened_dir $name]/${name}_$corner.lib
        }
    }
}

# CONSTRAINTS
proc flow::read_constraints {} {
    global block
    foreach sdc $block(sdc) {
        read_sdc $sdc
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built && [info exists block(free_after_tree)]} {
        foreach port $block(free_after_tree) {
            unset_case_analysis [get_ports $port]
            set_false_path -setup -from [get_ports $port]
        }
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
    set scenes [lmap scene [sta::scenes] {$scene name}]
    if {[llength $scenes] > 1} {
        foreach scene $scenes {
            foreach {side key} {max wns min hold_wns} {
                with_output_to_variable text [list report_checks -path_delay $side -scenes $scene -format end -group_path_count 1]
                if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
                    puts $channel "${key}_${scene}_ps $slack"
                }
            }
        }
    }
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

# SCAN CHAINS
proc flow::scan_flops {} {
    flow::insts_of_masters SDF*
}

proc flow::inverts {master} {
    string match -nocase {*INV*} [$master getName]
}

proc flow::repeats {master} {
    regexp {^(BUF|HB|INV|CKINV)} [$master getName]
}

# Scan inputs and scan outputs that a net reaches, through buffers and
# inverters, each with the count of inversions on the way.
proc flow::scan_loads {net parity} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* [$master getName]] && $pin eq "SI"} {
            lappend found [list flop $inst $parity]
        } elseif {[flow::repeats $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[flow::scan_loads [$output getNet] [expr {($parity + [flow::inverts $master]) % 2}]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match {scan_out\[*\]} [$bterm getName]]} {
            lappend found [list port $bterm $parity]
        }
    }
    return $found
}

# Follows each chain from scan_in[k] and returns, for each, its flops with
# the inversion between scan_in and the stored bit, and the inversion between
# scan_in and scan_out[k]. Every scan flop stores what its SI pin receives and
# drives the next link from QN, so each link adds one inversion.
proc flow::trace_chains {count} {
    set db_block [ord::get_db_block]
    set chains {}
    for {set index 0} {$index < $count} {incr index} {
        set bterm [$db_block findBTerm "scan_in\[$index\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "scan_in\[$index\] is not connected"
        }
        set net [$bterm getNet]
        set stored 0
        set flops {}
        set seen {}
        while 1 {
            set loads [flow::scan_loads $net 0]
            if {[llength $loads] != 1} {
                error "chain $index: [llength $loads] scan loads after [llength $flops] flops, not one"
            }
            lassign [lindex $loads 0] kind object parity
            if {$kind eq "port"} {
                if {[$object getName] ne "scan_out\[$index\]"} {
                    error "chain $index ends at [$object getName]"
                }
                break
            }
            if {[dict exists $seen [$object getName]]} {
                error "chain $index loops at [$object getName]"
            }
            dict set seen [$object getName] 1
            set stored [expr {($stored + $parity) % 2}]
            lappend flops [list $object $stored]
            set net [[$object findITerm QN] getNet]
            set stored [expr {($stored + 1) % 2}]
            if {$net eq "NULL"} {
                error "chain $index: QN of [$object getName] drives nothing"
            }
        }
        lappend chains [list $flops [expr {($stored + $parity) % 2}]]
    }
    return $chains
}

# The chains in the SCANCHAINS form of DEF, and as a plain table with the
# inversion of each stored bit against the bit shifted in.
proc flow::write_chains {chains stem} {
    global level
    set def [open $stem.scandef w]
    set table [open $stem.chains w]
    puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN $level ;\n"
    puts $def "SCANCHAINS [llength $chains] ;"
    puts $table "# chain position instance inverted"
    set index 0
    foreach chain $chains {
        lassign $chain flops out_parity
        puts $def "- chain$index\n  + START PIN scan_in\[$index\]\n  + ORDERED"
        set position 0
        foreach flop $flops {
            lassign $flop inst inverted
            puts $def "    [$inst getName] ( IN SI ) ( OUT QN )"
            puts $table "$index $position [string map {\\ {}} [$inst getName]] $inverted"
            incr position
        }
        puts $def "  + STOP PIN scan_out\[$index\] ;"
        puts $table "# chain $index: [llength $flops] flops, scan_out inverted $out_parity against scan_in"
        incr index
    }
    puts $def "END SCANCHAINS\n\nEND DESIGN"
    close $def
    close $table
}

# Judges traced chains: every scan flop on one chain, lengths within one, and
# no chain ending on a synchronizer's first stage.
proc flow::check_chains {chains first_stages} {
    set on_chain 0
    set lengths {}
    set faults {}
    foreach chain $chains {
        lassign $chain flops
        incr on_chain [llength $flops]
        lappend lengths [llength $flops]
        set last [[lindex $flops end 0] getName]
        foreach pattern $first_stages {
            if {[string match $pattern $last]} {
                lappend faults "a chain ends on the synchronizer stage $last"
            }
        }
    }
    set flops [llength [flow::scan_flops]]
    if {$on_chain != $flops} {
        lappend faults "$on_chain of $flops scan flops are on a chain"
    }
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    if {$spread > 1} {
        lappend faults "chain lengths $lengths differ by $spread"
    }
    puts "scan chains: [llength $chains] chains of $lengths flops, $on_chain of $flops flops"
    return $faults
}

# CLOCK ARRIVALS
# Latency of each register's clock pin at each corner, midway between early
# and late, as sign-off measures it.
proc flow::clock_latencies {} {
    set found {}
    set corners [lmap scene [sta::scenes] {$scene name}]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        foreach corner $corners {
            with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
            if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                dict set found $corner [get_full_name $pin] [expr {($early + $late) / 2}]
            }
        }
    }
    return $found
}

# Spread of the registers on port paths around the mean clock arrival. Inputs
# that reach every register, such as the reset, are left out.
proc flow::report_port_skew {} {
    global block
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni $block(broadcast_inputs)} {
            lappend inputs $port
        }
    }
    set port_cells [concat \
        [all_fanout -from $inputs -endpoints_only -only_cells] \
        [all_fanin -to [all_outputs] -startpoints_only -only_cells]]
    set clock_pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        dict set clock_pins [get_full_name [get_cells -of_objects $pin]] [get_full_name $pin]
    }
    set port_pins {}
    foreach cell $port_cells {
        set name [get_full_name $cell]
        if {[dict exists $clock_pins $name]} {
            dict set port_pins [dict get $clock_pins $name] 1
        }
    }
    set lines {}
    dict for {corner pins} [flow::clock_latencies] {
        set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
        set worst 0
        set worst_pin ""
        foreach pin [dict keys $port_pins] {
            if {![dict exists $pins $pin]} continue
            set off [expr {[dict get $pins $pin] - $mean}]
            if {abs($off) > abs($worst)} {
                set worst $off
                set worst_pin $pin
            }
        }
        set values [dict values $pins]
        lappend lines [format "port_skew %s mean %.1f min %.1f max %.1f ports %d worst %+.1f at %s" $corner $mean \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [dict size $port_pins] $worst $worst_pin]
    }
    foreach line $lines {
        puts $line
    }
    return $lines
}
