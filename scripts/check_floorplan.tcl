# TARGETS
# Utilization is that of the floorplan's netlist, with a margin above it for
# the buffers of repair. The cluster's outline is the plan's, set by its
# strips of tiles and SRAMs rather than by a utilization. Chain counts hold
# once the chains are stitched.
array set target {
    twe_tile,utilization   0.58
    twe_tile,growth        0.08
    twe_tile,aspect        {1.0 1.2}
    twe_tile,pin_sides     {* east}
    twe_tile,clock_pin     clk
    twe_tile,chains        8
    twe_tile,top_layer     M6
    twe_tile,supply_layer  M6
    twe_cluster,outline    {274.54 412.56}
    twe_cluster,pin_sides  {clk north host_* north rst_n north scan_* south nbr_* west}
    twe_cluster,clock_pin  clk
    twe_cluster,chains     10
    twe_cluster,top_layer  M7
    twe_cluster,supply_layer M9
}

set level $env(CHECK_LEVEL)
# The verdict names the sign-off configuration and the layout judged.
set judged "$env(CHECK_CONFIG), [file tail $env(CHECK_DEF)]"
set failures 0

proc judge {rule passed text} {
    global failures
    if {$passed} {
        puts "PASS $rule: $text"
    } else {
        puts "FAIL $rule: $text"
        incr failures
    }
}

proc has_target {name} {
    global target level
    info exists target($level,$name)
}

proc target {name} {
    global target level
    return $target($level,$name)
}

# DESIGN
read_lef $env(FLOW_TECH_LEF)
foreach lef [concat $env(FLOW_CELL_LEFS) $env(FLOW_MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(CHECK_DEF)
set db_block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
source $env(CHECK_SETTINGS)

# A fault case may edit the loaded design before it is judged.
if {[info exists env(CHECK_PLANT)]} {
    source $env(CHECK_PLANT)
}

set die [$db_block getDieArea]
set core [$db_block getCoreArea]

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set outside_core 0
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] ne "CORE"} continue
    set cell_area [expr {$cell_area + $area}]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr outside_core
    }
}
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit - $macro_area}]
set utilization [expr {$cell_area / $core_area}]

if {[has_target utilization]} {
    judge settings.utilization [expr {abs($block(utilization) - [target utilization]) < 1e-6}] \
        "the flow sizes the core for $block(utilization), the target is [target utilization]"
    set low [expr {[target utilization] - 0.005}]
    set high [expr {[target utilization] + [target growth]}]
    judge utilization [expr {$utilization >= $low && $utilization <= $high}] \
        [format "%.3f of the free core area is placed, allowed %.3f to %.3f" $utilization $low $high]
}
if {[has_target outline]} {
    judge utilization [expr {$utilization <= $block(density)}] \
        [format "%.3f of the free core area is placed, at most the placement density %.2f" $utilization $block(density)]
    lassign [target outline] width height
    set die_width [expr {double([$die dx]) / $unit}]
    set die_height [expr {double([$die dy]) / $unit}]
    judge outline [expr {abs($die_width - $width) < 0.005 && abs($die_height - $height) < 0.005}] \
        [format "die %.2f x %.2f um, the plan's outline %.2f x %.2f um" $die_width $die_height $width $height]
}
if {[has_target aspect]} {
    lassign [target aspect] low high
    set aspect [expr {double([$die dy]) / [$die dx]}]
    judge aspect [expr {$aspect >= $low && $aspect <= $high}] \
        [format "die %.2f x %.2f um, height over width %.3f, allowed %.2f to %.2f" \
            [expr {double([$die dx]) / $unit}] [expr {double([$die dy]) / $unit}] $aspect $low $high]
}

# KEEP-OUTS
# No cell sits between the core and the die edge, where the pins and the
# ends of the supply straps are, and none inside a macro's halo.
judge keepout.core [expr {$outside_core == 0}] "$outside_core cells lie outside the core"

set halo [expr {[info exists block(macro_halo)] ? round($block(macro_halo) * $unit) : 0}]
set in_halo 0
set macros {}
set cells {}
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] eq "CORE"} {
        set box [$inst getBBox]
        lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell $cells {
        lassign $cell cx0 cy0 cx1 cy1
        if {$cx1 > $x0 && $cx0 < $x1 && $cy1 > $y0 && $cy0 < $y1} {
            incr in_halo
        }
    }
}
judge keepout.macros [expr {$in_halo == 0}] "$in_halo cells inside the halo of [llength $macros] macros"

# MACRO ORIENTATION
set wrong {}
foreach macro $macros {
    set expected ""
    if {[info exists block(macro_orient)]} {
        dict for {pattern orient} $block(macro_orient) {
            if {[string match $pattern [$macro getName]]} {
                set expected $orient
                break
            }
        }
    }
    if {$expected eq "" || [$macro getOrient] ne $expected} {
        lappend wrong "[$macro getName] [$macro getOrient] (expected [expr {$expected eq {} ? {none} : $expected}])"
    }
}
judge macros.orientation [expr {[llength $wrong] == 0}] \
    "[llength $macros] macros, wrong: [expr {[llength $wrong] ? [join $wrong {, }] : {none}}]"

# PIN SIDES
# Each signal pin takes the side of the first pattern that its name matches.
proc on_edge {box edge} {
    global die
    switch $edge {
        east  { expr {[$box xMax] == [$die xMax]} }
        west  { expr {[$box xMin] == [$die xMin]} }
        north { expr {[$box yMax] == [$die yMax]} }
        south { expr {[$box yMin] == [$die yMin]} }
    }
}

proc side_of {name} {
    dict for {pattern edge} [target pin_sides] {
        if {[string match $pattern $name]} {
            return $edge
        }
    }
    return ""
}

if {[has_target pin_sides]} {
    set off_edge {}
    set signals 0
    set clock_box ""
    foreach bterm [$db_block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        incr signals
        set box [$bterm getBBox]
        set edge [side_of [$bterm getName]]
        if {$edge eq "" || ![on_edge $box $edge]} {
            lappend off_edge [$bterm getName]
        }
        if {[$bterm getName] eq [target clock_pin]} {
            set clock_box $box
        }
    }
    set sides [lsort -unique [dict values [target pin_sides]]]
    set where [expr {[llength $sides] == 1 ? "the $sides edge" : "their edges ([join [lmap {pattern edge} [target pin_sides] {string cat $pattern { } $edge}] {, }])"}]
    judge pins.edge [expr {[llength $off_edge] == 0}] \
        "[llength $off_edge] of $signals signal pins off $where[expr {[llength $off_edge] ? {: } : {}}][join [lrange $off_edge 0 4] { }]"

    # The clock pin sits at the middle of its own edge.
    if {$clock_box eq ""} {
        judge pins.clock 0 "no pin named [target clock_pin]"
    } else {
        set edge [side_of [target clock_pin]]
        if {$edge in {north south}} {
            set offset [expr {abs(([$clock_box xMin] + [$clock_box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0) / $unit}]
        } else {
            set offset [expr {abs(([$clock_box yMin] + [$clock_box yMax]) / 2.0 - ([$die yMin] + [$die yMax]) / 2.0) / $unit}]
        }
        judge pins.clock [expr {$offset <= 0.5}] \
            [format "[target clock_pin] lies %.3f um from the middle of the $edge edge, allowed 0.5" $offset]
    }
}

# SCAN
set plain 0
set scan 0
foreach inst [$db_block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match SDF* $name]} {
        incr scan
    } elseif {[string match DFF* $name]} {
        incr plain
    }
}
judge scan.flops [expr {$scan > 0 && $plain == 0}] "$scan scan flops, $plain plain flops"

# Chains are traced from each scan input through buffers and inverters. A
# level with hardened blocks traces them through the blocks' own chains, and
# judges them by the rules of its chain stage.
set flow_dir [file dirname [info script]]/../flow
source $flow_dir/lib.tcl
set hardened [expr {[info exists block(hardened)] ? $block(hardened) : {}}]
set loads_of flow::scan_loads
if {[llength $hardened]} {
    source $flow_dir/$level/lib.tcl
    set loads_of cluster::scan_loads
}
set first_stages [expr {[info exists block(sync_first_stages)] ? $block(sync_first_stages) : {}}]
set heads 0
foreach bterm [$db_block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        incr heads [llength [$loads_of [$bterm getNet] 0]]
    }
}

# The block's chain definitions in the SCANCHAINS form of DEF, as a dict of
# each chain's scan input with its scan output and flop count.
proc block_chains {file} {
    set channel [open $file]
    set chains {}
    set count ""
    set start ""
    while {[gets $channel line] >= 0} {
        regexp {^SCANCHAINS (\d+) ;} $line -> count
        if {[regexp {\+ START PIN (\S+)} $line -> start]} {
            set flops 0
        } elseif {$start ne "" && [regexp {\( IN SI \)} $line]} {
            incr flops
        } elseif {$start ne "" && [regexp {\+ STOP PIN (\S+) ;} $line -> stop]} {
            dict set chains $start [list $stop $flops]
            set start ""
        }
    }
    close $channel
    if {$count eq "" || $count != [dict size $chains] || $count == 0} {
        error "$file: [dict size $chains] chains read, not those of its SCANCHAINS line"
    }
    return $chains
}

# Follows each chain from scan_in[k] to scan_out[k] through top flops and
# blocks. A block entered at a scan input is left at the scan output that its
# definitions pair with that input. Returns each chain's elements, a flop as
# {flop INST} and a block as {tile INST INPUT FLOPS}, as the chain stage's
# check takes them.
proc trace_through_blocks {count definitions} {
    set db_block [ord::get_db_block]
    set chains {}
    for {set index 0} {$index < $count} {incr index} {
        set bterm [$db_block findBTerm "scan_in\[$index\]"]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            error "scan_in\[$index\] is not connected"
        }
        set net [$bterm getNet]
        set elements {}
        set seen {}
        while 1 {
            set loads [cluster::scan_loads $net 0]
            if {[llength $loads] != 1} {
                error "chain $index: [llength $loads] scan loads after [llength $elements] elements, not one"
            }
            lassign [lindex $loads 0] kind object parity input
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
            if {$kind eq "tile"} {
                set master [[$object getMaster] getName]
                if {![dict exists $definitions $master "scan_in\[$input\]"]} {
                    error "chain $index enters [$object getName] at scan_in\[$input\], where no chain of $master starts"
                }
                lassign [dict get $definitions $master "scan_in\[$input\]"] output flops
                lappend elements [list tile $object $input $flops]
                set next [$object findITerm $output]
                if {$next eq "NULL"} {
                    error "[$object getName] has no pin $output"
                }
                set net [$next getNet]
            } else {
                lappend elements [list flop $object]
                set net [[$object findITerm QN] getNet]
            }
            if {$net eq "NULL"} {
                error "chain $index: [$object getName] drives nothing"
            }
        }
        lappend chains [list $elements]
    }
    return $chains
}

# The clock port that reaches a flop, through clock gates, buffers and
# inverters, or nothing.
proc clock_port {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [$driver getMaster]
        if {[string match ICG* [$master getName]]} {
            set iterm [$driver findITerm CLK]
        } elseif {[flow::repeats $master]} {
            set iterm ""
            foreach candidate [$driver getITerms] {
                if {[$candidate isInputSignal]} {
                    set iterm $candidate
                }
            }
            if {$iterm eq ""} {
                return ""
            }
        } else {
            return ""
        }
    }
    return ""
}

if {$heads == 0} {
    puts "NOTE scan.chains: not stitched yet, [target chains] chains are due"
} elseif {[llength $hardened] == 0} {
    if {[catch {flow::trace_chains [target chains]} chains]} {
        judge scan.chains 0 $chains
    } else {
        set faults [flow::check_chains $chains $first_stages]
        judge scan.chains [expr {[llength $faults] == 0}] \
            "[target chains] chains traced from scan_in to scan_out[expr {[llength $faults] ? {: } : {}}][join $faults {, }]"
    }
} elseif {[catch {
    if {![info exists env(CHECK_BLOCK_SCANDEF)] || [llength $env(CHECK_BLOCK_SCANDEF)] != [llength $hardened]} {
        error "no chain definitions given for $hardened"
    }
    set definitions {}
    foreach name $hardened file $env(CHECK_BLOCK_SCANDEF) {
        dict set definitions $name [block_chains $file]
    }
    set chains [trace_through_blocks [target chains] $definitions]

    # Every chain of every block instance must be on exactly one chain.
    set entered {}
    set lengths {}
    foreach chain $chains {
        set length 0
        foreach element [lindex $chain 0] {
            lassign $element kind inst input flops
            if {$kind eq "flop"} {
                incr length
                continue
            }
            incr length $flops
            set key "[$inst getName] $input"
            if {[dict exists $entered $key]} {
                error "[$inst getName] chain $input is on two chains"
            }
            dict set entered $key 1
        }
        lappend lengths $length
    }
    set block_chain_count 0
    foreach inst $macros {
        set master [[$inst getMaster] getName]
        if {[dict exists $definitions $master]} {
            incr block_chain_count [dict size [dict get $definitions $master]]
        }
    }

    set clock_of {}
    foreach inst [flow::scan_flops] {
        set port [clock_port $inst]
        if {$port ne ""} {
            dict set clock_of [string map {\\ {}} [$inst getName]] $port
        }
    }
    set faults [cluster::check_chains $chains $clock_of $block(host_chains) $first_stages]
    if {[dict size $entered] != $block_chain_count} {
        lappend faults "[dict size $entered] of $block_chain_count block chains are on a chain"
    }
    set faults
} faults]} {
    judge scan.chains 0 $faults
} else {
    judge scan.chains [expr {[llength $faults] == 0}] \
        "[target chains] chains traced from scan_in to scan_out through [dict size $entered] of $block_chain_count block chains, lengths with the blocks' flops $lengths[expr {[llength $faults] ? {: } : {}}][join $faults {, }]"
}

# ROUTING LAYERS
set top [[[ord::get_db_tech] findLayer [target top_layer]] getRoutingLevel]
set supply_top [[[ord::get_db_tech] findLayer [target supply_layer]] getRoutingLevel]
judge settings.top_layer [expr {$block(max_layer) eq [target top_layer]}] \
    "the flow routes signals up to $block(max_layer), the limit is [target top_layer]"
set above {}
foreach bterm [$db_block getBTerms] {
    set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_top : $top}]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $limit} {
                lappend above "pin [$bterm getName] on [$layer getName]"
            }
        }
    }
}
set decoder [odb::new_dbWireDecoder]
set via_opcodes [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
set routed 0
foreach net [$db_block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_top} {
                lappend above "[$net getName] strap on [$layer getName]"
            }
        }
    }

    # Routed wires are decoded path by path. A via only changes the layer,
    # and the path goes on in the new layer.
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode in $via_opcodes} continue
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} {
            lappend above "[$net getName] on [$layer getName]"
            break
        }
    }
}
judge layers [expr {[llength $above] == 0}] \
    "[llength $above] shapes above [target top_layer] for signals and [target supply_layer] for supplies, $routed routed nets read[expr {[llength $above] ? {: } : {}}][join [lrange [lsort -unique $above] 0 4] {, }]"

if {$failures > 0} {
    puts "floorplan check of $judged: $failures rules failed"
    exit 1
}
puts "floorplan check of $judged: all rules pass"
