source $flow_dir/routed.tcl

set_routing_layers -signal $block(min_layer)-$block(max_layer) -clock $block(clock_layers)

# THRESHOLD VOLTAGE SWAPS
# The swaps come from timing under the crosstalk bound (flow/eco_swaps.tcl).
# Only the master changes, since every flavour has the same outline and pins.
set channel [open $env(FLOW_ECO_SWAPS)]
set count 0
while {[gets $channel line] >= 0} {
    lassign $line name master
    set inst [[ord::get_db_block] findInst $name]
    set new_master [[ord::get_db] findMaster $master]
    if {$inst eq "NULL" || $new_master eq "NULL"} {
        error "swap $line names no instance or master of this layout"
    }
    $inst swapMaster $new_master
    incr count
}
close $channel
puts "$count cells moved to a faster threshold voltage"

# TIMING UNDER THE BOUND
# As the project's crosstalk check times it, late paths read the copy of
# the routed parasitics with every coupling capacitance doubled, and early
# paths the copy without coupling, at each corner named. Setup counts at SS
# and hold at FF.
proc eco_read_bound {spef corners} {
    global build
    foreach {side factor} {late 2 early 0} {
        exec $::env(FLOW_PYTHON) $::env(FLOW_ECO_SCALE) --name eco --spef $spef --factor $factor \
            --output $build/eco/bound.$side.spef
    }
    set reads [list $spef]
    foreach corner $corners {
        lappend reads [list -corner $corner -max $build/eco/bound.late.spef]
        lappend reads [list -corner $corner -min $build/eco/bound.early.spef]
    }
    flow::read_parasitics $reads
}

# The search gives the worst path of each clock's group.
proc eco_worst {side scene} {
    set slacks [lmap path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
        get_property $path slack
    }]
    if {![llength $slacks]} {
        error "no $side path at $scene"
    }
    tcl::mathfunc::min {*}$slacks
}

proc eco_hold_misses {margin} {
    llength [find_timing_paths -path_delay min -scenes ff -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
}

proc eco_bound_report {when} {
    global build
    set line [format "bound %s: setup at ss %.1f ps, hold at ff %.1f ps, hold endpoints below 0 at ff: %d" $when \
        [eco_worst max ss] [eco_worst min ff] [eco_hold_misses 0]]
    puts $line
    set channel [open $build/reports/eco_bound.rpt a]
    puts $channel $line
    close $channel
}
file delete $build/reports/eco_bound.rpt
set spef $build/droute.spef
eco_read_bound $spef {ss ff}
eco_bound_report before
report_checks -path_delay min -scenes ff -group_path_count 3 -format full_clock_expanded -digits 1

# HOLD REPAIR AT THE ENDPOINTS THAT MISS
# Both corners read the bound while hold is repaired, so that no hold
# buffer takes setup slack that the bound leaves at SS. Every placed cell is
# locked, so that legalizing moves only the new hold buffers and the cells
# that repair resized. Each round routes the changed nets, extracts the
# layout again and times the bound anew, until no endpoint at FF is within
# the guard of a miss. The margin and the guard cover the router's timing
# of port budgets with both corners loaded, which differs from the check's
# by a few tenths of a picosecond.
set block_db [ord::get_db_block]
set bound_hold_margin 2                  ;# ps
if {[info exists block(bound_hold_margin)]} {
    set bound_hold_margin $block(bound_hold_margin)
}
set bound_hold_guard 0.5                 ;# ps
set added 0
for {set round 1} {$round <= 3} {incr round} {
    eco_read_bound $spef {ss ff}
    if {[eco_hold_misses $bound_hold_guard] == 0} break
    set before {}
    foreach inst [$block_db getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin $bound_hold_margin -hold_missed_only
    foreach inst [$block_db getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    check_placement -verbose

    # Wires of every net on a new, resized or moved cell are removed, and the
    # router routes those nets again around the rest.
    set touched {}
    set round_added 0
    foreach inst [$block_db getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
            continue
        }
        if {![dict exists $before $name]} {
            incr round_added
        } elseif {[dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [dict values $touched] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    incr added $round_added
    puts "hold repair round $round under the bound: $round_added cells added, [dict size $touched] nets routed again"
    global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
    if {![dict size $touched]} {
        break
    }
    detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
    write_def $build/eco.def
    set spef $build/eco.spef
    flow::extract_routed $build/eco.def $spef
}
puts "hold repair under the bound: $added cells added"
check_antennas -report_file $build/reports/eco_antennas.rpt

# RESULTS BEFORE EXTRACTION
write_db $build/eco.odb
write_def $build/eco.def
set results_written 1

# ROUTED TIMING
# The bound is timed on the last extraction, then sign-off's own parasitics
# are read for the stage's report.
if {$spef ne "$build/eco.spef"} {
    flow::extract_routed $build/eco.def $build/eco.spef
}
eco_read_bound $build/eco.spef {ss ff}
eco_bound_report after
flow::read_parasitics [list $build/eco.spef]
flow::report_port_skew
