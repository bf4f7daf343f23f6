# The figure is the flow's own, which the floorplan check also uses:
# standard cells without taps and fill over the core less the macros.
source [file dirname [info script]]/../../flow/lib.tcl

set target 0.58
set low [expr {$target - 0.005}]
set high [expr {$target + 0.08}]
set name $env(CHECK_CONFIG).utilization

read_lef $env(FLOW_TECH_LEF)
foreach lef $env(FLOW_CELL_LEFS) {
    read_lef $lef
}
if {[catch {read_def $env(CHECK_DEF)} message]} {
    puts "CHECK $name: FAIL not measured: $message"
    exit 1
}

# Repair and the clock tree add buffers to the floorplan's netlist, so the
# band reaches 8 points above the target, as in the floorplan check.
set figure [flow::utilization]
set passed [expr {$figure >= $low && $figure <= $high}]
puts [format "%s: %.1f um2 of cells in a core of %s um" $env(CHECK_DEF) [flow::std_cell_area] [flow::core_box]]
puts [format "CHECK %s: %s %.3f %.3f..%.3f" $name [expr {$passed ? "PASS" : "FAIL"}] $figure $low $high]
exit [expr {!$passed}]
