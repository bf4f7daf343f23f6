package require json

set level $env(CROSSTALK_LEVEL)
set mode $env(CROSSTALK_MODE)
set corner $env(CROSSTALK_CORNER)
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set path_delay [expr {$check eq "setup" ? "max" : "min"}]
set reference [expr {[info exists env(CROSSTALK_REFERENCE)] && $env(CROSSTALK_REFERENCE)}]
set name "$env(CROSSTALK_CONFIG).crosstalk_[expr {$reference ? "reference_" : ""}]${check}_${mode}_$corner"
set started [clock seconds]

proc give_up {reason} {
    puts "CHECK $::name: FAIL not measured: $reason"
    exit 1
}

proc guarded {what script} {
    if {[catch {uplevel 1 $script} message]} {
        give_up "$what: $message"
    }
}

# DESIGN
foreach library $env(CROSSTALK_LIBS) {
    guarded $library {read_liberty $library}
}
foreach lef $env(CROSSTALK_LEFS) {
    guarded $lef {read_lef $lef}
}
guarded $env(CROSSTALK_DEF) {read_def $env(CROSSTALK_DEF)}

# PARASITICS
# Late paths read the copy with every coupling capacitor scaled up, early
# paths the copy with it scaled down. Each is grounded at that value, and the
# reader's own -coupling_reduction_factor is left at 1, since the timer
# honours only 0 and 1 there.
proc read_parasitics {} {
    foreach {side file} [list max $::env(CROSSTALK_LATE_SPEF) min $::env(CROSSTALK_EARLY_SPEF)] {
        if {![file readable $file]} {
            give_up "no $file"
        }
        guarded $file {read_spef -$side $file}
    }
}
read_parasitics

# CONSTRAINTS
# The SDC's port budgets follow the routed clock tree, as in sign-off, and
# the parasitics are read again after it so that no net keeps a model
# reduced while the SDC asked for arrivals.
set ::clock_tree_built 1
# The grade's periods and budgets come first.
guarded $env(CROSSTALK_GRADE_SDC) {read_sdc $env(CROSSTALK_GRADE_SDC)}
guarded $env(CROSSTALK_SDC) {read_sdc $env(CROSSTALK_SDC)}
set_propagated_clock [all_clocks]
read_parasitics
set loaded [clock seconds]

report_parasitic_annotation -report_unannotated
with_output_to_variable unchecked {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
set unchecked [string trim $unchecked]
puts $unchecked

# SCALING SEEN BY THE TIMER
# The wire capacitance of the first listed net, late and early, must be its
# ground capacitance plus its coupling times each side's factor.
proc read_table {file} {
    set rows {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        lappend rows [split $line \t]
    }
    close $channel
    return $rows
}

proc timer_net {spef_name} {
    set plain [string map {\\ {}} $spef_name]
    set net [get_nets -quiet [string map {\[ \\\[ \] \\\] * \\* ? \\?} $plain]]
    return [list $plain $net]
}

guarded $env(CROSSTALK_NETS) {set nets [read_table $env(CROSSTALK_NETS)]}
if {[llength $nets] == 0} {
    give_up "no net listed in $env(CROSSTALK_NETS)"
}
lassign [lindex $nets 0] spef_name total ground coupling
lassign [timer_net $spef_name] plain net
if {$net eq ""} {
    give_up "net $plain of the parasitics is not in the layout"
}
set scene [sta::cmd_scene]
foreach {side factor} [list max $env(CROSSTALK_LATE_FACTOR) min $env(CROSSTALK_EARLY_FACTOR)] {
    set seen [expr {[$net wire_capacitance $scene $side] * 1e15}]
    set expected [expr {$ground + $factor * $coupling}]
    puts [format "NOTE %s wire capacitance %s: %.4f fF, ground %.4f + %.2f x coupling %.4f = %.4f fF" \
        $plain $side $seen $ground $factor $coupling $expected]
    if {abs($seen - $expected) > 0.001 * $expected + 0.001} {
        give_up "the timer sees $seen fF on $plain ($side), not $expected"
    }
}

# SIGN-OFF FIGURE
set figure_name "${check}_slack_${mode}_${corner}_ns"
guarded $env(CROSSTALK_REPORT) {
    set channel [open $env(CROSSTALK_REPORT)]
    set report [json::json2dict [read $channel]]
    close $channel
}
if {![dict exists $report figures $figure_name]} {
    give_up "$env(CROSSTALK_REPORT) has no $figure_name"
}
set signoff_ps [expr {[dict get $report figures $figure_name] * 1000.0}]

# SLACK
report_checks -path_delay $path_delay -group_path_count 5 -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 4
set slack_ps [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]]
set finished [clock seconds]
set timing [format "loaded in %d s, timed in %d s" [expr {$loaded - $started}] [expr {$finished - $loaded}]]
set clean [expr {$unchecked eq ""}]
if {$reference} {
    set difference [expr {abs($slack_ps - $signoff_ps)}]
    set passed [expr {$difference <= $env(CROSSTALK_TOLERANCE_PS) && $clean}]
    puts [format "CHECK %s: %s %.1f <=%s (%.1f ps with the coupling as extracted, %.1f ps at sign-off, check_setup %s, %s)" \
        $name [expr {$passed ? "PASS" : "FAIL"}] $difference $env(CROSSTALK_TOLERANCE_PS) $slack_ps $signoff_ps \
        [expr {$clean ? "clean" : "warns"}] $timing]
} else {
    set passed [expr {$slack_ps >= 0 && $clean}]
    puts [format "CHECK %s: %s %.1f >=0 (coupling x%s late, x%s early; %.1f ps at sign-off, check_setup %s, %s)" \
        $name [expr {$passed ? "PASS" : "FAIL"}] $slack_ps $env(CROSSTALK_LATE_FACTOR) $env(CROSSTALK_EARLY_FACTOR) \
        $signoff_ps [expr {$clean ? "clean" : "warns"}] $timing]
}

# WHERE IT MISSES
# Port paths start at the clock arrival of a reference register, so under
# the bound they see the whole early and late spread of the clock tree
# without common-path credit. Paths between registers are given apart.
set registers [all_registers]
set inner [find_timing_paths -path_delay $path_delay -from $registers -to $registers -group_path_count 1 -sort_by_slack]
# Read a path's slack before the next search, which frees the path.
set inner_ps [expr {[llength $inner] ? [format %.1f [get_property [lindex $inner 0] slack]] : "none"}]
report_checks -path_delay $path_delay -from $registers -to $registers -format full_clock_expanded -fields {slew cap fanout} -digits 4
set failing [find_timing_paths -path_delay $path_delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]
set ports 0
foreach path $failing {
    if {[get_property [get_property $path startpoint] is_port] || [get_property [get_property $path endpoint] is_port]} {
        incr ports
    }
}
puts [format "NOTE between registers %s ps; %d endpoints below zero, %d of them on port paths" $inner_ps [llength $failing] $ports]

# MOST COUPLED NETS
# Routed length by layer comes from the layout's wires, and the slack is that
# of the worst path of this session through the net.
proc layer_lengths {db_net} {
    set lengths {}
    set wire [$db_net getWire]
    if {$wire eq "NULL"} {
        return $lengths
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
    set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
    set previous {}
    while {[set operation [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$operation in $starts} {
            set previous {}
        } elseif {$operation in $points} {
            lassign [$decoder getPoint] x y
            if {$previous ne ""} {
                lassign $previous last_x last_y
                dict incr lengths [[$decoder getLayer] getName] [expr {abs($x - $last_x) + abs($y - $last_y)}]
            }
            set previous [list $x $y]
        }
    }
    return $lengths
}

if {[info exists env(CROSSTALK_TABLE)]} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set table [open $env(CROSSTALK_TABLE) w]
    puts $table [join {net total_ff coupling_ff ratio length_um layers driver slack_ps} \t]
    foreach row $nets {
        lassign $row spef_name total ground coupling ratio
        lassign [timer_net $spef_name] plain net
        set db_net [$block findNet $plain]
        if {$net eq "" || $db_net eq "NULL"} {
            give_up "net $plain of the parasitics is not in the layout"
        }
        set lengths [layer_lengths $db_net]
        set length [expr {[tcl::mathop::+ 0 {*}[dict values $lengths]] / double($units)}]
        set layers {}
        foreach {layer part} [lsort -stride 2 -index 1 -integer -decreasing $lengths] {
            lappend layers [format "%s %.0f%%" $layer [expr {100.0 * $part / $units / $length}]]
        }
        set drivers [lmap pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
            get_property [get_cells -of_objects $pin] ref_name
        }]
        set paths [find_timing_paths -through $net -path_delay $path_delay -group_path_count 1 -sort_by_slack]
        set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "none"}]
        if {$drivers eq ""} {
            set drivers port
        }
        set line [list $plain $total $coupling $ratio [format %.1f $length] [join $layers {, }] [join $drivers {, }] $slack]
        puts $table [join $line \t]
        puts "NET [join $line { | }]"
    }
    close $table
}

if {!$passed} {
    exit 1
}
