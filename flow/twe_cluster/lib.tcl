namespace eval cluster {}

# TILE CHAINS
# The tile's own chain table, as its final stage wrote it: for each chain the
# flops with their inversion against the tile's scan_in, and the inversion at
# its scan_out.
proc cluster::tile_chains {file} {
    set flops {}
    set out_parity {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^# chain ([0-9]+): [0-9]+ flops, scan_out inverted ([01])} $line -> chain parity]} {
            dict set out_parity $chain $parity
        } elseif {[regexp {^([0-9]+) ([0-9]+) (\S+) ([01])$} $line -> chain position name inverted]} {
            dict lappend flops $chain [list $name $inverted]
        }
    }
    close $channel
    if {[dict size $out_parity] == 0} {
        error "no chains in $file"
    }
    list $flops $out_parity
}

# SCAN LOADS
# Scan inputs that a net reaches through buffers and inverters: flops, tile
# chain inputs and scan output ports, each with its count of inversions.
proc cluster::scan_loads {net parity} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDF* [$master getName]] && $pin eq "SI"} {
            lappend found [list flop $inst $parity]
        } elseif {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin -> chain]} {
            lappend found [list tile $inst $parity $chain]
        } elseif {![$master isBlock] && [flow::repeats $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[cluster::scan_loads [$output getNet] [expr {($parity + [flow::inverts $master]) % 2}]]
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

# CHAIN TRACE
# Follows each chain from scan_in[k] to scan_out[k], through the tiles'
# chains and the top's flops. Returns for each chain its elements, a flop as
# {flop INST INVERTED} and a tile as {tile INST INVERTED_AT_INPUT}, and the
# inversion at scan_out against scan_in.
proc cluster::trace_chains {count} {
    set db_block [ord::get_db_block]
    set chains {}
    for {set index 0} {$index < $count} {incr index} {
        set bterm [$db_block findBTerm "scan_in\[$index\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "scan_in\[$index\] is not connected"
        }
        set net [$bterm getNet]
        set level 0
        set elements {}
        set seen {}
        while 1 {
            set loads [cluster::scan_loads $net 0]
            if {[llength $loads] != 1} {
                error "chain $index: [llength $loads] scan loads after [llength $elements] elements, not one"
            }
            lassign [lindex $loads 0] kind object parity chain
            set level [expr {($level + $parity) % 2}]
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
            lappend elements [list $kind $object $level]
            if {$kind eq "tile"} {
                if {$chain != $index} {
                    error "chain $index enters [$object getName] at scan_in\[$chain\]"
                }
                set net [[$object findITerm "scan_out\[$index\]"] getNet]
                set level [expr {($level + [dict get $::cluster::tile_out_parity $index]) % 2}]
            } else {
                set net [[$object findITerm QN] getNet]
                set level [expr {($level + 1) % 2}]
            }
            if {$net eq "NULL"} {
                error "chain $index: [$object getName] drives nothing"
            }
        }
        lappend chains [list $elements $level]
    }
    return $chains
}

# CHAIN CHECK
# Every top scan flop on one chain, chains 0 to 7 through tiles 0 to 7 in
# order, each chain on one clock, lengths within one in each clock's group,
# and every synchronizer first stage followed on its chain by a flop.
proc cluster::check_chains {chains clock_of host_chains first_stages} {
    set faults {}
    set on_chain 0
    set lengths {}
    set followed_by_own 0
    set first_stage_count 0
    set index 0
    foreach chain $chains {
        lassign $chain elements
        set tiles {}
        set clocks {}
        set flops 0
        set previous ""
        foreach element $elements {
            lassign $element kind inst
            set name [$inst getName]
            if {$kind eq "tile"} {
                lappend tiles $name
                dict set clocks clk 1
            } else {
                incr flops
                set key [string map {\\ {}} $name]
                if {![dict exists $clock_of $key]} {
                    error "no clock reaches $name"
                }
                dict set clocks [dict get $clock_of $key] 1
            }
            if {$previous ne ""} {
                foreach pattern $first_stages {
                    if {[string match $pattern $previous]} {
                        if {$kind ne "flop"} {
                            lappend faults "chain $index: the synchronizer stage $previous is followed by $name"
                        } elseif {[cluster::second_stage_of $previous] eq [cluster::stage_key $name]} {
                            incr followed_by_own
                        }
                    }
                }
            }
            set previous $name
            foreach pattern $first_stages {
                if {[string match $pattern $name]} {
                    incr first_stage_count
                }
            }
        }
        foreach pattern $first_stages {
            if {[string match $pattern $previous]} {
                lappend faults "chain $index ends on the synchronizer stage $previous"
            }
        }
        set expected [expr {$index in $host_chains ? {} : [lmap tile {0 1 2 3 4 5 6 7} {string cat u_tile_ $tile}]}]
        if {$tiles ne $expected} {
            lappend faults "chain $index passes the tiles [list $tiles], not [list $expected]"
        }
        set clock [expr {$index in $host_chains ? "host_clk" : "clk"}]
        if {[dict keys $clocks] ne [list $clock]} {
            lappend faults "chain $index runs on [dict keys $clocks], not $clock alone"
        }
        incr on_chain $flops
        dict lappend lengths $clock $flops
        incr index
    }
    set total [llength [flow::scan_flops]]
    if {$on_chain != $total} {
        lappend faults "$on_chain of $total top scan flops are on a chain"
    }
    dict for {clock group} $lengths {
        set spread [expr {[tcl::mathfunc::max {*}$group] - [tcl::mathfunc::min {*}$group]}]
        if {$spread > 1} {
            lappend faults "$clock chains hold $group top flops, $spread apart"
        }
    }
    puts "scan chains: [llength $chains] chains, top flops [dict get $lengths clk] on clk and [dict get $lengths host_clk] on host_clk, $on_chain of $total"
    puts "scan chains: $first_stage_count synchronizer first stages, $followed_by_own of them followed by their own second stage"
    return $faults
}

# CHAIN FILES
# The SCANCHAINS form of DEF, with each tile as one element, and the flat
# table with the tiles' flops in place, as the tile's own table names them.
proc cluster::write_chains {chains stem} {
    global level
    set def [open $stem.scandef w]
    set table [open $stem.chains w]
    puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN $level ;\n"
    puts $def "SCANCHAINS [llength $chains] ;"
    puts $table "# chain position instance inverted"
    set index 0
    foreach chain $chains {
        lassign $chain elements out_parity
        puts $def "- chain$index\n  + START PIN scan_in\[$index\]\n  + ORDERED"
        set position 0
        foreach element $elements {
            lassign $element kind inst inverted
            set name [string map {\\ {}} [$inst getName]]
            if {$kind eq "tile"} {
                puts $def "    $name ( IN scan_in\[$index\] ) ( OUT scan_out\[$index\] )"
                foreach flop [dict get $::cluster::tile_flops $index] {
                    lassign $flop inner inner_inverted
                    puts $table "$index $position $name/$inner [expr {($inverted + $inner_inverted) % 2}]"
                    incr position
                }
            } else {
                puts $def "    $name ( IN SI ) ( OUT QN )"
                puts $table "$index $position $name $inverted"
                incr position
            }
        }
        puts $def "  + STOP PIN scan_out\[$index\] ;"
        puts $table "# chain $index: $position flops, scan_out inverted $out_parity against scan_in"
        incr index
    }
    puts $def "END SCANCHAINS\n\nEND DESIGN"
    close $def
    close $table
}

# SYNCHRONIZER STAGES
# A wrapper's registers are named PATH.meta$SUFFIX and PATH.sync_out$SUFFIX.
proc cluster::stage_key {name} {
    lindex [split [string map {\\ {}} $name] $] 0
}

proc cluster::second_stage_of {name} {
    set key [cluster::stage_key $name]
    if {[regsub {\.meta$} $key .sync_out key]} {
        return $key
    }
    return ""
}

# CLOCK OF EACH TOP FLOP
proc cluster::flop_clocks {} {
    set clock_of {}
    foreach clock {clk host_clk} {
        foreach cell [all_registers -clock $clock -cells] {
            dict set clock_of [string map {\\ {}} [get_full_name $cell]] $clock
        }
    }
    return $clock_of
}

proc cluster::read_tile_chains {} {
    global build
    lassign [cluster::tile_chains $::env(FLOW_TILE_BUILD)/twe_tile.chains] \
        ::cluster::tile_flops ::cluster::tile_out_parity
}

# CLOCK ARRIVALS
# Midway between early and late, as sign-off measures it, in ps.
proc cluster::pin_latency {pin scene {clock clk}} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}

proc cluster::mean_register_latency {scene} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
        set latency [cluster::pin_latency [get_full_name $pin] $scene]
        if {$latency ne ""} {
            set sum [expr {$sum + $latency}]
            incr count
        }
    }
    expr {$sum / $count}
}

# A tile's registers are clocked the view's clock tree path after its pin,
# midway between the shortest and the longest, at the pin's slew.
proc cluster::tile_insertion {lib slew} {
    if {![info exists ::cluster::insertion($lib)]} {
        set channel [open $lib]
        set text [read $channel]
        close $channel
        set found {}
        foreach kind {min max} {
            set pattern [string cat "timing_type : ${kind}_clock_tree_path;" {\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}]
            if {![regexp $pattern $text -> template values]} {
                error "no ${kind}_clock_tree_path in $lib"
            }
            set pattern [string cat "lu_table_template\\($template\\)" {\s*\{[^\}]*index_1\("([^"]+)"\)}]
            if {![regexp $pattern $text -> index]} {
                error "no template $template in $lib"
            }
            dict set found $kind [split $values ,]
        }
        set ::cluster::insertion($lib) [list [split $index ,] [dict get $found min] [dict get $found max]]
    }
    lassign $::cluster::insertion($lib) index low high
    set sum 0.0
    foreach values [list $low $high] {
        set result [lindex $values end]
        for {set i 0} {$i < [llength $index] - 1} {incr i} {
            set x0 [lindex $index $i]
            set x1 [lindex $index [expr {$i + 1}]]
            if {$slew <= $x1} {
                set y0 [lindex $values $i]
                set y1 [lindex $values [expr {$i + 1}]]
                set result [expr {$y0 + ($y1 - $y0) * (max($slew, $x0) - $x0) / ($x1 - $x0)}]
                break
            }
        }
        set sum [expr {$sum + $result}]
    }
    expr {$sum / 2}
}

proc cluster::tile_latencies {tiles scene lib} {
    set found {}
    foreach tile $tiles {
        set pin [get_pins $tile/clk]
        set slew [get_property $pin slew_max]
        dict set found $tile [expr {[cluster::pin_latency $tile/clk $scene] + [cluster::tile_insertion $lib $slew]}]
    }
    return $found
}

# Tile registers against the top's, tile to tile, and the SRAM pins'
# lead, at every corner loaded.
proc cluster::report_clock_balance {tiles sram_pins} {
    global build
    set lines {}
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        set top [cluster::mean_register_latency $scene]
        set latencies [dict values [cluster::tile_latencies $tiles $scene $::env(FLOW_TILE_BUILD)/twe_tile_$scene.lib]]
        set leads {}
        foreach iterm $sram_pins {
            lappend leads [expr {$top - [cluster::pin_latency "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $scene]}]
        }
        set tile_mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
        lappend lines [format "clock_balance %s top %.1f tiles %.1f to %.1f (mean %+.1f, skew %.1f) sram_lead %.1f to %.1f" \
            $scene $top [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [expr {$tile_mean - $top}] \
            [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}] \
            [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
    }
    foreach line $lines {
        puts $line
    }
    return $lines
}

# CORNER VIEWS OF THE SRAMS
# The SRAMs have a typical view only. Read a second time for the fast corner,
# it would meet a library of the same name, so that corner reads a run-time
# copy under a name of its own. Everything else is read as the shared
# procedure does.
proc flow::read_liberties {} {
    global block build platform corners
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    set copies $build/corner_views
    file mkdir $copies
    foreach corner $corners {
        set option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
        foreach lib $::env(FLOW_LIBS_[string toupper $corner]) {
            read_liberty {*}$option $lib
        }
        foreach macro $block(macros) {
            set lib $platform/lib/NLDM/$macro.lib
            if {$corner ne [lindex $corners 0]} {
                set channel [open $lib]
                set text [read $channel]
                close $channel
                if {![regsub "^library\\($macro\\)" $text "library(${macro}_$corner)" text]} {
                    error "$lib does not start with its library name"
                }
                set lib $copies/${macro}_$corner.lib
                set channel [open $lib w]
                puts -nonewline $channel $text
                close $channel
            }
            read_liberty {*}$option $lib
        }
        foreach name $block(hardened) {
            read_liberty {*}$option [flow::hardened_dir $name]/${name}_$corner.lib
        }
    }
}

# PORT SKEW
# Registers on port paths against their clock's mean, as sign-off measures
# them, with the tiles' and SRAMs' clock pins left out, as sign-off leaves
# them out of the top's skew.
proc cluster::report_port_skew {} {
    global block
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni $block(broadcast_inputs)} {
            lappend inputs $port
        }
    }
    set port_cells {}
    foreach cell [concat [all_fanout -from $inputs -endpoints_only -only_cells] \
        [all_fanin -to [all_outputs] -startpoints_only -only_cells]] {
        dict set port_cells [get_full_name $cell] 1
    }
    set lines {}
    foreach clock {clk host_clk} {
        set pins [all_registers -clock $clock -edge_triggered -clock_pins]
        foreach scene [lmap scene [sta::scenes] {$scene name}] {
            set latencies {}
            set port_latencies {}
            foreach pin $pins {
                set cell [get_full_name [get_cells -of_objects $pin]]
                set inst [[ord::get_db_block] findInst $cell]
                if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
                set latency [cluster::pin_latency [get_full_name $pin] $scene $clock]
                if {$latency eq ""} continue
                lappend latencies $latency
                if {[dict exists $port_cells $cell]} {
                    dict set port_latencies $cell $latency
                }
            }
            set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
            set worst 0.0
            set worst_cell ""
            dict for {cell latency} $port_latencies {
                if {abs($latency - $mean) > abs($worst)} {
                    set worst [expr {$latency - $mean}]
                    set worst_cell $cell
                }
            }
            set line [format "port_skew %s %s mean %.1f min %.1f max %.1f port_registers %d worst %+.1f at %s" \
                $clock $scene $mean [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] \
                [dict size $port_latencies] $worst $worst_cell]
            puts $line
            lappend lines $line
        }
    }
    return $lines
}

# MACRO CLOCK PINS
proc cluster::tile_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "twe_tile"} {
            lappend names [$inst getName]
        }
    }
    lsort $names
}

proc cluster::sram_clock_pins {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match fakeram_* [[$inst getMaster] getName]]} {
            lappend pins [$inst findITerm clk]
        }
    }
    return $pins
}
