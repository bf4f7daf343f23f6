set name $env(POWER_NAME)

proc give_up {text} {
    global name
    puts "CHECK $name: FAIL not measured: $text"
    exit 1
}

read_lef $env(FLOW_TECH_LEF)
foreach lef [concat $env(FLOW_CELL_LEFS) $env(POWER_MACRO_LEFS)] {
    read_lef $lef
}
foreach lib $env(POWER_LIBS) {
    read_liberty $lib
}
if {[catch {read_def $env(POWER_DEF)} message]} {
    give_up $message
}
# The grade's periods and budgets, then the level's functional SDC.
foreach sdc $env(POWER_SDC) {
    read_sdc $sdc
}

# PARASITICS
# Extracted parasitics are read where the layout has them, and estimated
# from the placement otherwise.
if {$env(POWER_SPEF) ne ""} {
    read_spef $env(POWER_SPEF)
    set parasitics "extracted"
} else {
    source $env(FLOW_PLATFORM)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ACTIVITY
read_saif -scope block $env(POWER_SAIF)
set reports [file rootname $env(POWER_RESULT)]
report_activity_annotation > $reports.annotation
set annotation [read [open $reports.annotation]]
if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated] || ![regexp {saif\s+(\d+)} $annotation -> annotated]} {
    give_up "no activity annotation report"
}
if {$unannotated > 0} {
    give_up "$unannotated of [expr {$annotated + $unannotated}] pins have no activity"
}

# POWER
# Standard-cell power leaves out the Macro group, which holds the SRAMs and
# the hardened blocks.
report_power -digits 6 > $reports.report
set report [read [open $reports.report]]
puts $report
set cells 0.0
foreach group {Sequential Combinational Clock} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> power]} {
        give_up "no $group row in the power report"
    }
    set cells [expr {$cells + $power}]
}
set count $env(POWER_COUNT)
set channel [open $env(POWER_RESULT) w]
puts $channel [format "%s %.6e %d %s" $env(POWER_RUN) [expr {$cells * $count}] $annotated $parasitics]
close $channel
puts [format "%s: %.3f mW of standard cells for %d instances, %d pins annotated, parasitics %s" \
    $env(POWER_RUN) [expr {$cells * $count * 1e3}] $count $annotated $parasitics]
