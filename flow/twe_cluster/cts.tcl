source $flow_dir/$level/lib.tcl
set_routing_layers -signal $block(min_layer)-$block(max_layer) -clock $block(clock_layers)

# Clock wires are estimated as M5, where the trees run, and signal wires as
# in placement.
set_wire_rc -clock -layer $block(clock_wire_layer)
set_wire_rc -signal -layers $block(signal_wire_layers)
set db_block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_net [[$db_block findBTerm clk] getNet]

# MACRO CLOCK PINS
# The tree builder would put the tiles and the SRAMs on one macro tree of
# their own, clocked apart from the registers. They leave the clock net
# here, and the tiles get a trunk and H of their own, the SRAMs a small
# tree of their own.
set tile_pins {}
set sram_pins {}
foreach iterm [$clock_net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock]} continue
    if {[$master getName] eq "twe_tile"} {
        dict set tile_pins [[$iterm getInst] getName] $iterm
    } else {
        lappend sram_pins $iterm
    }
}
if {[dict size $tile_pins] != 8 || [llength $sram_pins] != 18} {
    error "found [dict size $tile_pins] tile and [llength $sram_pins] SRAM clock pins, expected 8 and 18"
}
foreach iterm [concat [dict values $tile_pins] $sram_pins] {
    $iterm disconnect
}

# REGISTER TREES
# The tree of clk reaches the top's registers and clock gates, and host_clk
# gets a tree of its own.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $block(clock_buffers) -root_buf $block(clock_root_buffer) \
    -max_skew $block(clock_skew) -sink_clustering_size $block(clock_cluster)
set register_roots {}
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend register_roots $iterm
    }
}
puts "register tree of clk starts at [lmap iterm $register_roots {[$iterm getInst] getName}]"

# TRUNK AND H
# The trunk runs down the spine from the clock pin on the north edge, beside
# the instruction SRAM column, to the channel between the middle tile rows.
# There the H turns west and east to the edge strips beside the tile pins,
# then north and south to the middle of each pair of rows, and ends with one
# buffer next to each tile's clock pin. Every tile sees the same wire and
# the same cells.
set trunk_master [[ord::get_db] findMaster $block(trunk_buffer)]
proc trunk_cell {name x y input_net} {
    global db_block trunk_master unit
    set inst [odb::dbInst_create $db_block $trunk_master $name]
    set width [$trunk_master getWidth]
    set height [$trunk_master getHeight]
    $inst setLocation [expr {round($x * $unit - $width / 2)}] [expr {round($y * $unit - $height / 2)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $db_block ${name}_out]
    $net setSigType CLOCK
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    return $net
}

proc box_of {name} {
    global unit
    set box [[[ord::get_db_block] findInst $name] getBBox]
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $unit}}
}

proc pin_center {iterm} {
    global unit
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
}

lassign [flow::core_box] core_x0 core_y0 core_x1 core_y1
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set pin_y {}
foreach {name iterm} $tile_pins {
    lassign [pin_center $iterm] x y
    dict set pin_y $name $y
}
lassign [box_of u_tile_0] - - west_edge
lassign [box_of u_imem_2.u_ram] - - imem_east
set row_y [lsort -real -unique [dict values $pin_y]]
if {[llength $row_y] != 4} {
    error "tile clock pins lie on [llength $row_y] rows, expected 4"
}
set centre_y [expr {([lindex $row_y 1] + [lindex $row_y 2]) / 2}]
set lower_y [expr {([lindex $row_y 0] + [lindex $row_y 1]) / 2}]
set upper_y [expr {([lindex $row_y 2] + [lindex $row_y 3]) / 2}]
set arm_x [expr {$centre_x - ($west_edge + $block(macro_halo) + 3.0)}]

set spine_x [expr {$imem_east + $block(macro_halo) + 2.0}]
set spine_top [expr {$core_y1 - 8.0}]
set steps [expr {int(ceil(($spine_top - $centre_y) / $block(trunk_step)))}]
set net [trunk_cell clk_trunk_0 $centre_x $spine_top $clock_net]
for {set step 1} {$step < $steps} {incr step} {
    set y [expr {$spine_top - $step * ($spine_top - $centre_y) / $steps}]
    set net [trunk_cell clk_trunk_$step $spine_x $y $net]
}
set trunk_end $net
set h_root [trunk_cell clk_h_root $centre_x $centre_y $trunk_end]
foreach {side sign} {west -1 east 1} {
    set x [expr {$centre_x + $sign * $arm_x}]
    set arm [trunk_cell clk_h_$side $x $centre_y $h_root]
    foreach {half y} [list south $lower_y north $upper_y] {
        set pair [trunk_cell clk_h_${side}_$half $x $y $arm]
        dict for {name y_pin} $pin_y {
            lassign [pin_center [dict get $tile_pins $name]] x_pin
            if {abs($x_pin - $x) < $arm_x && abs($y_pin - $y) < 0.75 * ($upper_y - $lower_y)} {
                set leaf [trunk_cell clk_h_$name $x $y_pin $pair]
                [dict get $tile_pins $name] connect $leaf
            }
        }
    }
}
foreach {name iterm} $tile_pins {
    if {[$iterm getNet] eq "NULL"} {
        error "$name has no branch of the H"
    }
}

# The register tree hangs on the end of the trunk.
foreach iterm $register_roots {
    $iterm disconnect
    $iterm connect $trunk_end
}

# SRAM TREE
# The SRAM clock pins get a small tree of their own from the end of the
# trunk, so that they can be clocked ahead of the registers without loading
# the register tree.
set sram_root [trunk_cell clk_sram_root [expr {$centre_x + 3.0}] $centre_y $trunk_end]
foreach iterm $sram_pins {
    $iterm connect $sram_root
}
global_connect
estimate_parasitics -placement
clock_tree_synthesis -clk_nets [list [$sram_root getName]] -buf_list $block(clock_buffers) \
    -root_buf $block(clock_root_buffer) -max_skew $block(clock_skew)
estimate_parasitics -placement

# BALANCE
# A tile's registers are clocked its own insertion (from its timing view)
# after its clock pin, and the SRAMs the lead ahead of the registers. Delay
# cells go in front of whichever branch is early, until the tiles' registers
# meet the top's mean and the SRAMs lead it, each within the tolerance.
set tile_lib $env(FLOW_TILE_BUILD)/twe_tile_ss.lib
set register_pins [lmap iterm $register_roots {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
set branches [dict create registers $register_pins tiles {clk_h_root/A} srams {clk_sram_root/A}]
set step_delay 30.0
set delays 0
proc sram_latency {scene} {
    global sram_pins
    set sum 0.0
    foreach iterm $sram_pins {
        set sum [expr {$sum + [cluster::pin_latency "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $scene]}]
    }
    expr {$sum / [llength $sram_pins]}
}
# Delay cells sit next to the branch's first cell, so that they add no wire.
proc delay_branch {pins gap} {
    global block step_delay delays
    set count [expr {int(round($gap / $step_delay))}]
    set location [pin_center [[ord::get_db_block] findITerm [lindex $pins 0]]]
    for {set index 0} {$index < $count} {incr index} {
        insert_buffer -buffer_cell $block(delay_buffer) -load_pins $pins \
            -location $location -buffer_name clk_delay_$delays -net_name clk_delay_out_$delays
        incr delays
    }
    return $count
}
for {set round 0} {$round < 6} {incr round} {
    set top [cluster::mean_register_latency ss]
    set tiles [cluster::tile_latencies [dict keys $tile_pins] ss $tile_lib]
    set tile_gap [expr {$top - [tcl::mathop::+ {*}[dict values $tiles]] / 8.0}]
    set sram_gap [expr {$top - $block(sram_lead) - [sram_latency ss]}]
    puts [format "balance round %d: registers %.1f ps, tile registers %+.1f ps, SRAMs %+.1f ps against them" \
        $round $top [expr {-$tile_gap}] [expr {-$sram_gap - $block(sram_lead)}]]
    set late [expr {-min($tile_gap, $sram_gap)}]
    set added 0
    if {$late > $block(balance_tolerance)} {
        incr added [delay_branch [dict get $branches registers] $late]
    } else {
        if {$tile_gap > $block(balance_tolerance)} {
            incr added [delay_branch [dict get $branches tiles] $tile_gap]
        }
        if {$sram_gap > $block(balance_tolerance)} {
            incr added [delay_branch [dict get $branches srams] $sram_gap]
        }
    }
    if {$added == 0} break
    estimate_parasitics -placement
}
puts "$delays delay cells on the clock"

# Trunk, H, delay cells and SRAM taps stay as built.
foreach inst [$db_block getInsts] {
    if {[string match clk_trunk_* [$inst getName]] || [string match clk_h_* [$inst getName]] \
        || [string match clk_delay_* [$inst getName]] || [string match clk_sram_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}
cluster::report_clock_balance [dict keys $tile_pins] $sram_pins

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
set first_level [[$tech findLayer $block(min_layer)] getRoutingLevel]
set last_level [[$tech findLayer $block(max_layer)] getRoutingLevel]
set clock_widths {}
set clock_spacings {}
set upper_spacings {}
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set level [$layer getRoutingLevel]
    set signal [expr {$level >= $first_level && $level <= $last_level}]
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
buffer_ports -inputs

# REPAIR
repair_design
repair_timing -setup -setup_margin $block(setup_margin)
repair_timing -hold -hold_margin $block(hold_margin)

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement
cluster::report_clock_balance [dict keys $tile_pins] $sram_pins
cluster::report_port_skew
