# TARGETS
# Utilization is that of the floorplan's netlist, with a margin above it for
# the buffers of repair. Chain counts hold once the chains are stitched.
array set target {
    twe_tile,utilization   0.58
    twe_tile,growth        0.08
    twe_tile,aspect        {1.0 1.2}
    twe_tile,pin_edge      east
    twe_tile,clock_pin     clk
    twe_tile,chains        8
    twe_tile,top_layer     M6
    twe_tile,supply_layer  M6
    twe_cluster,chains     10
    twe_cluster,top_layer  M7
    twe_cluster,supply_layer M9
}

set level $env(CHECK_LEVEL)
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

set die [$db_block getDieArea]
set core [$db_block getCoreArea]
set die_y1 [$die yMax]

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
foreach inst [$db_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst [$db_block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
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
proc on_edge {box edge} {
    global die
    switch $edge {
        east  { expr {[$box xMax] == [$die xMax]} }
        west  { expr {[$box xMin] == [$die xMin]} }
        north { expr {[$box yMax] == [$die yMax]} }
        south { expr {[$box yMin] == [$die yMin]} }
    }
}

if {[has_target pin_edge]} {
    set off_edge {}
    set clock_y ""
    foreach bterm [$db_block getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL"} continue
        set box [$bterm getBBox]
        if {![on_edge $box [target pin_edge]]} {
            lappend off_edge [$bterm getName]
        }
        if {[$bterm getName] eq [target clock_pin]} {
            set clock_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        }
    }
    judge pins.edge [expr {[llength $off_edge] == 0}] \
        "[llength $off_edge] signal pins off the [target pin_edge] edge[expr {[llength $off_edge] ? {: } : {}}][join [lrange $off_edge 0 4] { }]"
    if {$clock_y eq ""} {
        judge pins.clock 0 "no pin named [target clock_pin]"
    } else {
        set offset [expr {abs($clock_y - $die_y1 / 2.0) / $unit}]
        judge pins.clock [expr {$offset <= 0.5}] [format "[target clock_pin] lies %.3f um from the middle of the edge, allowed 0.5" $offset]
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

# Chains are traced from each scan input through buffers and inverters.
source [file dirname [info script]]/../flow/lib.tcl
set heads 0
foreach bterm [$db_block getBTerms] {
    if {[string match {scan_in\[*\]} [$bterm getName]] && [$bterm getNet] ne "NULL"} {
        incr heads [llength [flow::scan_loads [$bterm getNet] 0]]
    }
}
if {$heads == 0} {
    puts "NOTE scan.chains: not stitched yet, [target chains] chains are due"
} elseif {[catch {flow::trace_chains [target chains]} chains]} {
    judge scan.chains 0 $chains
} else {
    set first_stages [expr {[info exists block(sync_first_stages)] ? $block(sync_first_stages) : {}}]
    set faults [flow::check_chains $chains $first_stages]
    judge scan.chains [expr {[llength $faults] == 0}] \
        "[target chains] chains traced from scan_in to scan_out[expr {[llength $faults] ? {: } : {}}][join $faults {, }]"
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
foreach net [$db_block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_top} {
                lappend above "[$net getName] strap on [$layer getName]"
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top} {
                lappend above "[$net getName] on [[$shape getTechLayer] getName]"
                break
            }
        }
    }
}
judge layers [expr {[llength $above] == 0}] \
    "[llength $above] shapes above [target top_layer] for signals and [target supply_layer] for supplies[expr {[llength $above] ? {: } : {}}][join [lrange [lsort -unique $above] 0 4] {, }]"

if {$failures > 0} {
    puts "floorplan check: $failures rules failed"
    exit 1
}
puts "floorplan check: all rules pass"
