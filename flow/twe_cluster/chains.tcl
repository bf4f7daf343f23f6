source $flow_dir/$level/lib.tcl
cluster::read_tile_chains

# SCAN STITCHING
# The top's clk flops join chains 0 to 7 behind tile 7, and its host_clk
# flops form chains 8 and 9. Each clock's flops are cut by height into bands
# of equal counts, one a chain, and each band into an even number of stripes
# that the chain runs west and back east along.
set db_block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
lassign [flow::core_box] core_x0 core_y0 core_x1 core_y1
set clock_of [cluster::flop_clocks]

proc flop_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A synchronizer's two stages travel as one unit, first stage ahead, so that
# no chain ends on a first stage and no foreign flop follows it.
set units {clk {} host_clk {}}
set second_stages {}
foreach inst [flow::scan_flops] {
    set key [cluster::stage_key [$inst getName]]
    if {[string match *.sync_out $key]} {
        dict set second_stages $key $inst
    }
}
foreach inst [flow::scan_flops] {
    set name [string map {\\ {}} [$inst getName]]
    if {![dict exists $clock_of $name]} {
        error "no clock reaches $name"
    }
    set key [cluster::stage_key $name]
    if {[string match *.sync_out $key]} continue
    set members [list $inst]
    set partner [cluster::second_stage_of $name]
    if {$partner ne ""} {
        if {![dict exists $second_stages $partner]} {
            error "no second stage for $name"
        }
        lappend members [dict get $second_stages $partner]
    }
    dict lappend units [dict get $clock_of $name] [list $members {*}[flop_center $inst]]
}

proc order_band {band} {
    global core_x0 core_x1 unit
    set size 0
    foreach entry $band {
        incr size [llength [lindex $entry 0]]
    }
    set height [expr {double([lindex $band end 2] - [lindex $band 0 2]) / $unit}]
    set width [expr {$core_x1 - $core_x0}]
    set stripes [expr {max(2, 2 * round(sqrt($size * $height / (3.0 * $width)) / 2))}]
    set count [llength $band]
    set chain {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set first [expr {$stripe * $count / $stripes}]
        set last [expr {($stripe + 1) * $count / $stripes - 1}]
        set row [lsort -integer -index 1 [lrange $band $first $last]]
        if {$stripe % 2 == 0} {
            set row [lreverse $row]
        }
        foreach entry $row {
            lappend chain {*}[lindex $entry 0]
        }
    }
    return $chain
}

# Bands are cut at whole units, after the running count passes each band's
# share, so that their lengths stay within one flop where pairs allow.
proc cut_bands {entries count} {
    set entries [lsort -integer -index 2 [lsort -integer -index 1 $entries]]
    set total 0
    foreach entry $entries {
        incr total [llength [lindex $entry 0]]
    }
    set bands {}
    set band {}
    set filled 0
    set index 0
    foreach entry $entries {
        lappend band $entry
        incr filled [llength [lindex $entry 0]]
        if {$filled * $count >= ($index + 1) * $total && $index < $count - 1} {
            lappend bands $band
            set band {}
            incr index
        }
    }
    lappend bands $band
    return $bands
}

set order {}
foreach band [cut_bands [dict get $units clk] $block(tile_chains)] {
    lappend order [order_band $band]
}
foreach band [cut_bands [dict get $units host_clk] [llength $block(host_chains)]] {
    lappend order [order_band $band]
}
set index 0
foreach chain $order {
    puts "chain $index: [llength $chain] top flops"
    incr index
}

# LINKS
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no input"
}

# Each scan output keeps the buffer that drives it. Between that buffer and
# the chain's old end (tile 7, or the constant of chains 8 and 9), placement
# put repeaters that now serve nothing, and they go.
proc free_port_driver {index} {
    set net [port_net "scan_out\[$index\]"]
    set driver [driver_of $net]
    if {$driver eq "" || ![flow::repeats [[$driver getInst] getMaster]]} {
        error "scan_out\[$index\] has no buffer to take the chain"
    }
    set port_buffer [$driver getInst]
    set input [input_of $port_buffer]
    set net [$input getNet]
    $input disconnect
    while {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
        set upstream [driver_of $net]
        if {$upstream eq ""} break
        set inst [$upstream getInst]
        if {![flow::repeats [$inst getMaster]] || [[$inst getMaster] isBlock]} break
        set next [[input_of $inst] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
    return $input
}

set index 0
foreach chain $order {
    if {$index in $block(host_chains)} {
        set previous [port_net "scan_in\[$index\]"]
    } else {
        set previous [[[$db_block findInst u_tile_7] findITerm "scan_out\[$index\]"] getNet]
    }
    set port_input [free_port_driver $index]
    foreach inst $chain {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    $port_input connect $previous
    incr index
}

# Tie cells that fed the scan outputs now drive nothing.
foreach inst [flow::insts_of_masters TIE*] {
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set used 1
        }
    }
    if {!$used} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm isOutputSignal]} {
                $iterm disconnect
                odb::dbNet_destroy $net
            }
        }
        puts "removed [$inst getName], which drove nothing"
        odb::dbInst_destroy $inst
    }
}

# CHECK AND RECORD
set chains [cluster::trace_chains $block(scan_chains)]
set faults [cluster::check_chains $chains $clock_of $block(host_chains) $block(sync_first_stages)]
if {[llength $faults]} {
    error [join $faults "\n"]
}
cluster::write_chains $chains $build/$level
estimate_parasitics -placement
