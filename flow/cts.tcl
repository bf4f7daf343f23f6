set_routing_layers -signal $block(min_layer)-$block(max_layer) -clock $block(clock_layers)

# ROOT GATE
lassign $block(clock_root_gate) gate master
set root_gate [[ord::get_db_block] findInst $gate]
$root_gate swapMaster [[ord::get_db] findMaster $master]
set_dont_touch [get_cells $gate]

# CLOCK TREE
# Clock wires are estimated as M5, where the tree runs, and not at the
# platform's mean of all layers, which is three times as resistive.
set_wire_rc -clock -layer $block(clock_wire_layer)
estimate_parasitics -placement
clock_tree_synthesis -buf_list $block(clock_buffers) -root_buf $block(clock_root_buffer) \
    -max_skew $block(clock_skew) -sink_clustering_size $block(clock_cluster)

# PORT DELAYS FROM THE TREE
set ::clock_tree_built 1
flow::read_constraints

# CLOCK WIRES
# Clock nets keep twice the spacing of each signal layer, so that the
# neighbouring track on either side stays free. That takes most of the
# coupling off the tree, which a worst-case crosstalk bound counts twice on
# the late clock and not at all on the early one. Wider clock wires are
# written back at the least width by the router on this platform, and lose
# the spacing with it. The rule names every layer, and the others keep their
# own spacing.
set tech [ord::get_db_tech]
set db_block [ord::get_db_block]
set unit [$tech getDbUnitsPerMicron]
set first_level [[$tech findLayer $block(min_layer)] getRoutingLevel]
set last_level [[$tech findLayer $block(max_layer)] getRoutingLevel]
# A level may keep the wider spacing to the clock layers alone
# (block(clock_spacing_layers), as FIRST-LAST), where the tree runs, and
# leave the pin hookups below them at the signal spacing.
set spaced_first $first_level
set spaced_last $last_level
if {[info exists block(clock_spacing_layers)]} {
    lassign [split $block(clock_spacing_layers) -] spaced_bottom spaced_top
    set spaced_first [[$tech findLayer $spaced_bottom] getRoutingLevel]
    set spaced_last [[$tech findLayer $spaced_top] getRoutingLevel]
}
set clock_widths {}
set clock_spacings {}
set upper_spacings {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set level [$layer getRoutingLevel]
    set signal [expr {$level >= $spaced_first && $level <= $spaced_last}]
    set spacing [expr {double([$layer getSpacing]) / $unit}]
    lappend clock_widths [$layer getName] [expr {double([$layer getWidth]) / $unit}]
    lappend clock_spacings [$layer getName] [expr {($signal ? 2.0 : 1.0) * $spacing}]
    lappend upper_spacings [$layer getName] [expr {($signal ? 4.0 : 1.0) * $spacing}]
}
create_ndr -name clock_spacing -width $clock_widths -spacing $clock_spacings
assign_ndr -ndr clock_spacing -all_clocks
puts "clock_spacing: widths $clock_widths, spacings $clock_spacings"

# UPPER CLOCK NETS
# A net above the leaves is shared by many registers, and on most paths
# through it its coupling lands on the launch or the capture branch alone,
# where the bound doubles or drops it. Nets whose every load passes the clock
# on (buffers, inverters, clock gates) keep four times the spacing, two free
# tracks each side. Three times leaves one free track, as twice does, since
# every layer's pitch is twice its width.
set passes {}
proc passes_clock {iterm} {
    global passes
    set master [[$iterm getInst] getMaster]
    set key [$master getName]/[[$iterm getMTerm] getName]
    if {![dict exists $passes $key]} {
        set passed 0
        set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
        if {$cell ne ""} {
            foreach arc_set [$cell timing_arc_sets] {
                set from [$arc_set from]
                if {$from ne "NULL" && [$from name] eq [[$iterm getMTerm] getName] && [$arc_set role] eq "combinational"} {
                    set passed 1
                }
            }
        }
        dict set passes $key $passed
    }
    return [dict get $passes $key]
}

create_ndr -name clock_upper_spacing -width $clock_widths -spacing $upper_spacings
set upper_nets 0
set clock_nets 0
foreach net [$db_block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule eq "NULL" || [$rule getName] ne "clock_spacing"} continue
    incr clock_nets
    set loads 0
    set upper 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        if {![passes_clock $iterm]} {
            set upper 0
            break
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            set upper 0
        }
    }
    if {$upper && $loads > 0} {
        assign_ndr -ndr clock_upper_spacing -net [$net getName]
        incr upper_nets
    }
}
if {$upper_nets == 0} {
    error "no clock net above the leaves found among $clock_nets clock nets"
}
puts "clock_upper_spacing: $upper_nets of $clock_nets clock nets, spacings $upper_spacings"
estimate_parasitics -placement

# SCAN ENABLE
# The port buffer that the repair before the tree left out under case
# analysis, and the buffer tree behind it.
# A port that reaches the root gate directly gets its buffer only with the
# gate's dont-touch lifted (RSZ-0085).
if {[info exists block(root_gate_port_buffers)] && $block(root_gate_port_buffers)} {
    unset_dont_touch [get_cells $gate]
}
buffer_ports -inputs
set_dont_touch [get_cells $gate]

# REPAIR
repair_design
repair_timing -setup -setup_margin $block(setup_margin)
repair_timing -hold -hold_margin $block(hold_margin)

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
flow::report_port_skew
