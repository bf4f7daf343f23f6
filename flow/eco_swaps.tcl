# SETUP UNDER THE CROSSTALK BOUND
# The routed layout's parasitics, extracted as sign-off extracts them, are
# scaled for the bound. Late paths see every coupling capacitance doubled
# and early paths none of it, and the cells on each path that misses setup
# at SS are moved to the next faster threshold voltage, one step a round.
# Cells of the three flavours share their outline and pins, so the routing
# stays.
set out $env(ECO_OUT)
set margin $env(ECO_MARGIN)
file mkdir $out

foreach lef $env(ECO_LEFS) {
    read_lef $lef
}
foreach library $env(ECO_LIBS) {
    read_liberty $library
}
read_def $env(ECO_DEF)

# PARASITICS
exec $env(ECO_PYTHON) $env(ECO_SCALE) --name eco --spef $env(ECO_SPEF) --factor 2 --output $out/late.spef
exec $env(ECO_PYTHON) $env(ECO_SCALE) --name eco --spef $env(ECO_SPEF) --factor 0 --output $out/early.spef
proc read_parasitics {out} {
    read_spef -max $out/late.spef
    read_spef -min $out/early.spef
}
read_parasitics $out

# CONSTRAINTS
# The port budgets follow the routed tree. The parasitics are read again
# once the SDC has asked for arrivals, so that every net keeps them.
set ::clock_tree_built 1
foreach sdc $env(ECO_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_parasitics $out
puts [format "before: worst setup slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]

# SWAPS
# Flavours from slow to fast. The clock network and the macros keep theirs.
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set swaps [dict create]
for {set round 0} {$round < 12} {incr round} {
    set paths [find_timing_paths -path_delay max -slack_max $margin -group_path_count 2000 -endpoint_path_count 1]
    if {![llength $paths]} break
    set round_swaps 0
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
            set target $stem[dict get $faster $flavour]
            set library_cell [get_lib_cells -quiet */$target]
            if {$library_cell eq ""} continue
            replace_cell $cell [lindex $library_cell 0]
            dict set swaps $name $target
            dict set this_round $name 1
            incr round_swaps
        }
    }
    puts [format "round %d: %d paths under %s ps, %d cells made faster, worst setup slack now %.1f ps" \
        $round [llength $paths] $margin $round_swaps [sta::time_sta_ui [sta::worst_slack_cmd max]]]
    if {$round_swaps == 0} break
}

# RESULT
set channel [open $out/swaps.txt w]
foreach name [lsort [dict keys $swaps]] {
    puts $channel "$name [dict get $swaps $name]"
}
close $channel
puts [format "after: %d cells swapped, worst setup slack %.1f ps" [dict size $swaps] [sta::time_sta_ui [sta::worst_slack_cmd max]]]
