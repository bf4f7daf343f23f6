# SCAN STITCHING
# The flops are cut by height into as many bands as there are chains, with
# equal counts, and each band into an even number of stripes. A chain runs
# west along its first stripe and back east along the next, so that it starts
# and ends at the east edge, where the scan pins are.
set db_block [ord::get_db_block]
set count $block(scan_chains)
lassign [flow::core_box] core_x0 core_y0 core_x1 core_y1

proc flop_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set flops {}
foreach inst [flow::scan_flops] {
    lappend flops [list $inst {*}[flop_center $inst]]
}
set flops [lsort -integer -index 2 [lsort -integer -index 1 $flops]]
set total [llength $flops]

set order {}
set start 0
for {set index 0} {$index < $count} {incr index} {
    set size [expr {$total / $count + ($index < $total % $count)}]
    set band [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size

    # Stripes trade the length along x against the steps in y between links.
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set height [expr {double([lindex $band end 2] - [lindex $band 0 2]) / $unit}]
    set width [expr {$core_x1 - $core_x0}]
    set stripes [expr {max(2, 2 * round(sqrt($size * $height / (3.0 * $width)) / 2))}]

    set chain {}
    for {set stripe 0} {$stripe < $stripes} {incr stripe} {
        set first [expr {$stripe * $size / $stripes}]
        set last [expr {($stripe + 1) * $size / $stripes - 1}]
        set row [lsort -integer -index 1 [lrange $band $first $last]]
        if {$stripe % 2 == 0} {
            set row [lreverse $row]
        }
        foreach flop $row {
            lappend chain [lindex $flop 0]
        }
    }

    # A chain must not end on a synchronizer's first stage, so such a flop
    # trades places with the one before it.
    foreach pattern $block(sync_first_stages) {
        if {[string match $pattern [[lindex $chain end] getName]]} {
            set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
        }
    }
    lappend order $chain
    puts "chain $index: $size flops in $stripes stripes"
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

set index 0
foreach chain $order {
    set previous [port_net "scan_in\[$index\]"]
    foreach inst $chain {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # Synthesis drives each scan output from a constant through a buffer,
    # which now takes the chain's last output instead.
    set driver ""
    foreach iterm [[port_net "scan_out\[$index\]"] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![flow::repeats [$driver getMaster]]} {
        error "scan_out\[$index\] has no buffer to take the chain"
    }
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
            set constant [$iterm getNet]
            $iterm disconnect
            $iterm connect $previous
        }
    }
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
set chains [flow::trace_chains $count]
set faults [flow::check_chains $chains $block(sync_first_stages)]
if {[llength $faults]} {
    error [join $faults "\n"]
}
flow::write_chains $chains $build/$level
estimate_parasitics -placement
