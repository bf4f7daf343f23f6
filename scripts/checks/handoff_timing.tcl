package require json

# HAND-OFF VIEWS
# One corner and one mode a session, so no corner borrows another's delays.
set level $env(HANDOFF_LEVEL)
set folder $env(HANDOFF_DIR)
set corner $env(HANDOFF_CORNER)
set mode $env(HANDOFF_MODE)
set check [expr {$corner eq "SS" ? "setup" : "hold"}]
set name "$env(HANDOFF_CONFIG).handoff_${check}_${mode}_$corner"

proc give_up {reason} {
    puts "CHECK $::name: FAIL not measured: $reason"
    exit 1
}

# DESIGN
foreach lef $env(HANDOFF_LEFS) {
    if {[catch {read_lef $lef} message]} {
        give_up "$lef: $message"
    }
}
foreach library $env(HANDOFF_LIBS) {
    if {[catch {read_liberty $library} message]} {
        give_up "$library: $message"
    }
}
if {[catch {
    read_verilog $folder/final.v
    link_design $level
    read_spef $folder/$level.spef
} message]} {
    give_up $message
}

# CONSTRAINTS
# The SDC is read as it stands, from inside the folder, with no file of its
# own allowed to be sourced.
set home [pwd]
cd $folder
rename source source_outside
proc source {args} {
    error "sources [lindex $args end], which the folder does not hold"
}
set read [catch {read_sdc ${level}_$mode.sdc} message]
rename source {}
rename source_outside source
cd $home
if {$read} {
    give_up "${level}_$mode.sdc: $message"
}
report_parasitic_annotation -report_unannotated
with_output_to_variable unchecked {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
set unchecked [string trim $unchecked]
puts $unchecked

# SIGN-OFF FIGURE
set figure_name "${check}_slack_${mode}_${corner}_ns"
if {[catch {
    set channel [open $env(HANDOFF_REPORT)]
    set report [json::json2dict [read $channel]]
    close $channel
} message]} {
    give_up "$env(HANDOFF_REPORT): $message"
}
if {![dict exists $report figures $figure_name]} {
    give_up "$env(HANDOFF_REPORT) has no $figure_name"
}
set signoff_ps [expr {[dict get $report figures $figure_name] * 1000.0}]

# SLACK
set path_delay [expr {$check eq "setup" ? "max" : "min"}]
report_checks -path_delay $path_delay -format full_clock_expanded -fields {slew cap fanout} -digits 4
set slack_ps [sta::time_sta_ui [sta::worst_slack_cmd $path_delay]]
set tolerance $env(HANDOFF_TOLERANCE_PS)
set warning [expr {$unchecked eq "" ? "clean" : "warns: [lindex [split $unchecked \n] 0]"}]

# A session without a single timed path reports an infinite slack.
if {abs($slack_ps) > 1e9} {
    puts [format "CHECK %s: FAIL untimed <=%s (no path timed, %.1f ps at sign-off, check_setup %s)" $name \
        $tolerance $signoff_ps $warning]
    exit 1
}
set difference [expr {abs($slack_ps - $signoff_ps)}]
set passed [expr {$difference <= $tolerance && $unchecked eq ""}]
puts [format "CHECK %s: %s %.1f <=%s (%.1f ps read back, %.1f ps at sign-off, check_setup %s)" $name \
    [expr {$passed ? "PASS" : "FAIL"}] $difference $tolerance $slack_ps $signoff_ps $warning]
if {!$passed} {
    exit 1
}
