source flow/lib.tcl
source flow/routed.tcl

set level twe_cluster
set stage final
set build [file normalize $env(FLOW_BUILD)]
set platform $env(FLOW_PLATFORM)
set flow_dir [file normalize flow]
set corners {ss ff}
set patch_file $env(ECO_PATCH)

# SETTINGS
set block(top) $level
set block(sdc) $env(FLOW_SDC)
set block(macros) $env(FLOW_MACROS)
set block(hardened) $env(FLOW_HARDENED)
source $flow_dir/$level/setup.tcl
# A grade other than 850 MHz may change settings in a file of its own.
set grade_settings $flow_dir/$level/grade_$env(FLOW_GRADE).tcl
if {[file exists $grade_settings]} {
    source $grade_settings
}

# RELEASE 1.2 LAYOUT
read_db $env(ECO_START)
flow::read_liberties
source $env(FLOW_HOOKS)/stage_begin.tcl
set ::clock_tree_built 1
flow::read_constraints
source $platform/setRC.tcl
set_dont_use $env(FLOW_DONT_USE)
set_routing_layers -signal $block(min_layer)-$block(max_layer) -clock $block(clock_layers)

set block_db [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set start_cells {}
foreach inst [$block_db getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# NETLIST PATCH
# The patch holds the cells of the changed cones that the release 1.2
# netlist lacks, the data pins that they drive now, and the old cells that
# nothing reads any more.
global_route -start_incremental
set touched {}
set new_cells {}
set rewired_pins {}
proc net_named {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        error "the patch names a net $name that the layout lacks"
    }
    return $net
}
proc inst_named {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "the patch names a cell $name that the layout lacks"
    }
    return $inst
}
set channel [open $patch_file]
while {[gets $channel line] >= 0} {
    set words [split $line]
    switch [lindex $words 0] {
        net {
            odb::dbNet_create $block_db [lindex $words 1]
        }
        cell {
            lassign $words - name master_name
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                error "no master $master_name"
            }
            lappend new_cells [odb::dbInst_create $block_db $master $name]
        }
        connect {
            lassign $words - name pin net_name
            set net [net_named $net_name]
            [[inst_named $name] findITerm $pin] connect $net
            dict set touched $net_name $net
        }
        rewire {
            lassign $words - name pin old_name new_name
            set iterm [[inst_named $name] findITerm $pin]
            if {[[$iterm getNet] getName] ne $old_name} {
                error "$name/$pin is on [[$iterm getNet] getName], not $old_name"
            }
            $iterm disconnect
            $iterm connect [net_named $new_name]
            lappend rewired_pins $name/$pin
            dict set touched $old_name [net_named $old_name]
            dict set touched $new_name [net_named $new_name]
        }
        remove {
            lassign $words - name master_name
            set inst [inst_named $name]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] $net
                }
            }
            odb::dbInst_destroy $inst
        }
        default {
            error "unknown patch line: $line"
        }
    }
}
close $channel
global_connect

# Nets that lost their last load or driver with the removed cells go too.
set removed_nets 0
foreach name [dict keys $touched] {
    set net [$block_db findNet $name]
    if {$net eq "NULL"} {
        dict unset touched $name
        continue
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr removed_nets
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
        error "net $name is left with one pin"
    }
}
puts "patch: [llength $new_cells] cells added, [dict size $touched] nets changed, $removed_nets nets removed"

# PLACEMENT OF THE NEW CELLS
# Each new cell starts at the median of the drivers of its inputs and of the
# loads of its output, cells beside other new cells once those have a place.
# Every start cell is locked, the fillers around each new cell give way, and
# legalizing then moves only the new cells.
proc pin_centre {iterm} {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "NONE"} {
        return {}
    }
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc net_points {inst iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
        return {}
    }
    set points {}
    foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} continue
        if {[$iterm isOutputSignal] || [$other isOutputSignal]} {
            set point [pin_centre $other]
            if {[llength $point]} {
                lappend points $point
            }
        }
    }
    if {![llength $points]} {
        return {}
    }
    set x 0
    set y 0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {int($x / [llength $points])}] [expr {int($y / [llength $points])}]
}
set pending $new_cells
for {set pass 0} {$pass < 20 && [llength $pending]} {incr pass} {
    set waiting {}
    foreach inst $pending {
        set points {}
        foreach iterm [$inst getITerms] {
            set point [net_points $inst $iterm]
            if {[llength $point]} {
                lappend points $point
            }
        }
        if {![llength $points] && $pass < 19} {
            lappend waiting $inst
            continue
        }
        set xs [lsort -integer [lmap point $points {lindex $point 0}]]
        set ys [lsort -integer [lmap point $points {lindex $point 1}]]
        set middle [expr {[llength $points] / 2}]
        if {[llength $points] % 2} {
            $inst setLocation [lindex $xs $middle] [lindex $ys $middle]
        } else {
            $inst setLocation [expr {([lindex $xs $middle] + [lindex $xs $middle-1]) / 2}] \
                [expr {([lindex $ys $middle] + [lindex $ys $middle-1]) / 2}]
        }
        $inst setPlacementStatus PLACED
    }
    set pending $waiting
}
if {[llength $pending]} {
    error "[llength $pending] new cells have no placed neighbour"
}

# REPAIR OF THE NEW NETS
# Slew and load are repaired on placement estimates before routing.
# Start cells are held as they are, so repair may only size the new cells
# and put buffers on the nets.
foreach inst [$block_db getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set held {}
foreach inst [$block_db getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && ![$master isBlock] && [lsearch -exact $block(fillers) [$master getName]] < 0} {
        lappend held $inst
    }
}
set new_names [lsort [lmap inst $new_cells {$inst getName}]]
set held [lmap inst $held {expr {[lsearch -exact -sorted $new_names [$inst getName]] < 0 ? $inst : [continue]}}]
foreach inst $held {
    $inst setDoNotTouch 1
}
estimate_parasitics -placement
repair_design
foreach inst $held {
    $inst setDoNotTouch 0
}
set new_cells {}
foreach inst [$block_db getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]} {
        lappend new_cells $inst
        continue
    }
    if {[lindex [dict get $start_cells $name] 0] ne [[$inst getMaster] getName]} {
        error "repair changed the start cell $name"
    }
}
puts "after repair: [llength $new_cells] new cells"
set window_x [expr {int(5.0 * $unit)}]
set window_y [expr {int(1.2 * $unit)}]
set bucket [expr {2 * $window_y}]
set boxes {}
foreach inst $new_cells {
    lassign [$inst getLocation] x y
    set box [list [expr {$x - $window_x}] [expr {$y - $window_y}] [expr {$x + $window_x}] [expr {$y + $window_y}]]
    for {set index [expr {($y - $window_y) / $bucket}]} {$index <= ($y + $window_y) / $bucket} {incr index} {
        dict lappend boxes $index $box
    }
}
set filler_masters $block(fillers)
set freed 0
foreach inst [$block_db getInsts] {
    if {[lsearch -exact $filler_masters [[$inst getMaster] getName]] < 0} continue
    set cell_box [$inst getBBox]
    set index [expr {[$cell_box yMin] / $bucket}]
    if {![dict exists $boxes $index]} continue
    foreach box [dict get $boxes $index] {
        lassign $box x0 y0 x1 y1
        if {[$cell_box xMax] > $x0 && [$cell_box xMin] < $x1 && [$cell_box yMax] > $y0 && [$cell_box yMin] < $y1} {
            odb::dbInst_destroy $inst
            incr freed
            break
        }
    }
}
puts "fillers removed around the new cells: $freed"
detailed_placement
foreach inst [$block_db getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
set moved {}
foreach inst [$block_db getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [lindex [dict get $start_cells $name] 1] ne [$inst getLocation]} {
        lappend moved "$name [$inst getPlacementStatus] [[$inst getMaster] getName] [lindex [dict get $start_cells $name] 1] [$inst getLocation]"
    }
}
if {[llength $moved]} {
    error "legalizing moved [llength $moved] start cells:\n[join $moved \n]"
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}

# ROUTING OF THE CHANGED NETS
proc route_again {nets} {
    global build
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental -congestion_report_file $build/reports/congestion_eco1.rpt
    detailed_route -output_drc $build/reports/eco1_drc.rpt -verbose 1
}
route_again [dict values $touched]
puts "routed again: [dict size $touched] nets"
set write_def_file $build/eco1_routed.def
write_def $write_def_file
flow::extract_routed $write_def_file $build/eco1_routed.spef
flow::read_parasitics [list $build/eco1_routed.spef]

# TIMING OF THE CHANGED PATHS
# Setup at SS and hold at FF through the new cells and to the rewired pins,
# with sign-off's parasitics and under the crosstalk bound.
set eco_pins {}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend eco_pins [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
proc eco_report {when} {
    global eco_pins rewired_pins build
    set channel [open $build/reports/eco1_paths.rpt a]
    foreach {side scene} {max ss min ff} {
        set paths [find_timing_paths -path_delay $side -scenes $scene -through [get_pins $eco_pins] \
            -group_path_count 100000 -endpoint_path_count 1]
        set slacks [lmap path $paths {get_property $path slack}]
        set ends [find_timing_paths -path_delay $side -scenes $scene -to [get_pins $rewired_pins] \
            -group_path_count 100000 -endpoint_path_count 1]
        lappend slacks {*}[lmap path $ends {get_property $path slack}]
        set worst [tcl::mathfunc::min {*}$slacks]
        set line [format "%s: %s at %s through the ECO's cells and to its rewired pins: %d paths, worst %.1f ps" \
            $when [expr {$side eq "max" ? "setup" : "hold"}] $scene [expr {[llength $paths] + [llength $ends]}] $worst]
        puts $line
        puts $channel $line
    }
    close $channel
}
file delete $build/reports/eco1_paths.rpt
eco_report "sign-off parasitics"

# UNDER THE CROSSTALK BOUND
# As the project's crosstalk check times it: late paths read the parasitics
# with every coupling capacitance doubled, early paths those without
# coupling.
proc read_bound {spef} {
    global build corners
    foreach {side factor} {late 2 early 0} {
        exec $::env(FLOW_PYTHON) $::env(FLOW_ECO_SCALE) --name eco1 --spef $spef --factor $factor \
            --output $build/eco1_bound.$side.spef
    }
    set reads [list $spef]
    foreach corner $corners {
        lappend reads [list -corner $corner -max $build/eco1_bound.late.spef]
        lappend reads [list -corner $corner -min $build/eco1_bound.early.spef]
    }
    flow::read_parasitics $reads
}
read_bound $build/eco1_routed.spef
eco_report "crosstalk bound"

# SETUP ON THE CHANGED PATHS
# Cells on the ECO's paths that miss setup under the bound at SS move to a
# faster threshold voltage, as the flow's swaps do. The outline and pins stay,
# so the wiring stays too.
set setup_margin 5                 ;# ps
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set swaps 0
for {set round 0} {$round < 12} {incr round} {
    set paths [concat \
        [find_timing_paths -path_delay max -scenes ss -through [get_pins $eco_pins] -slack_max $setup_margin \
            -group_path_count 2000 -endpoint_path_count 1] \
        [find_timing_paths -path_delay max -scenes ss -to [get_pins $rewired_pins] -slack_max $setup_margin \
            -group_path_count 2000 -endpoint_path_count 1]]
    if {![llength $paths]} break
    set this_round [dict create]
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {[sta::is_clock $pin]} continue
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} continue
            set name [get_full_name $cell]
            if {[dict exists $this_round $name]} continue
            set master [get_property $cell ref_name]
            if {![regexp {^(.*)(_ASAP7_75t_(R|L))$} $master -> stem flavour]} continue
            set library_cell [get_lib_cells -quiet */$stem[dict get $faster $flavour]]
            if {$library_cell eq ""} continue
            replace_cell $cell [lindex $library_cell 0]
            dict set this_round $name 1
        }
    }
    incr swaps [dict size $this_round]
    puts "setup round $round under the bound: [llength $paths] paths within $setup_margin ps, [dict size $this_round] cells made faster"
    if {![dict size $this_round]} break
}
puts "threshold voltage swaps on the changed paths: $swaps"
eco_report "crosstalk bound, after the swaps"

# HOLD REPAIR ON THE CHANGED PATHS
# Endpoints of the ECO's paths within the guard of a hold miss under the
# bound get hold buffers, with every start cell locked. The release's own
# paths meet the bound, so the repair reaches no other endpoint.
set hold_margin 2                  ;# ps
set hold_guard 0.5                 ;# ps
set spef $build/eco1_routed.spef
for {set round 1} {$round <= 3} {incr round} {
    set misses [find_timing_paths -path_delay min -scenes ff -slack_max $hold_guard -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $misses]} break
    set before [dict create]
    foreach inst [$block_db getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only
    set touched {}
    set added 0
    foreach inst [$block_db getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]} {
            if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
                error "hold repair changed the cell $name"
            }
            continue
        }
        $inst setPlacementStatus PLACED
        incr added
    }
    detailed_placement
    foreach inst [$block_db getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
            continue
        }
        if {[dict exists $before $name] && [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            error "hold repair moved the cell $name"
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    puts "hold repair round $round under the bound: $added cells added, [dict size $touched] nets routed again"
    route_again [dict values $touched]
    write_def $build/eco1_routed.def
    flow::extract_routed $build/eco1_routed.def $build/eco1_routed.spef
    read_bound $build/eco1_routed.spef
    eco_report "crosstalk bound, hold round $round"
}

# FILL AND RESULTS
filler_placement -prefix ECO1_FILLER_ $block(fillers)
global_connect
check_placement -verbose
write_db $build/final.odb
write_def $build/final.def
flow::extract_routed $build/final.def $build/final.spef
flow::read_parasitics [list $build/final.spef]
eco_report "final, sign-off parasitics"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1

# SCAN CHAINS
# The chains are traced again, and must be those of release 1.2.
source $flow_dir/$level/lib.tcl
cluster::read_tile_chains
set chains [cluster::trace_chains $block(scan_chains)]
set faults [cluster::check_chains $chains [cluster::flop_clocks] $block(host_chains) $block(sync_first_stages)]
if {[llength $faults]} {
    error [join $faults "\n"]
}
cluster::write_chains $chains $build/$level
flow::report_stage
write_verilog -remove_cells [flow::physical_masters] $build/final.v
