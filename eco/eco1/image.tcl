read_lef $env(FLOW_TECH_LEF)
foreach lef [concat $env(FLOW_CELL_LEFS) $env(FLOW_MACRO_LEFS)] {
    read_lef $lef
}
read_def $env(IMAGE_DEF)

# AREA OF THE CHANGE
# The box of the ECO's cells, with a margin, and the cells highlighted.
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set boxes {}
set names {}
foreach inst [$block getInsts] {
    if {[string match $env(IMAGE_CELLS) [$inst getName]]} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend names [$inst getName]
    }
}
if {![llength $boxes]} {
    error "no cell matches $env(IMAGE_CELLS)"
}
set margin [expr {5 * $unit}]
set x0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin) / double($unit)}]
set y0 [expr {([tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin) / double($unit)}]
set x1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin) / double($unit)}]
set y1 [expr {([tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin) / double($unit)}]
puts [format "%d cells in the box %.1f %.1f %.1f %.1f um" [llength $names] $x0 $y0 $x1 $y1]
gui::clear_highlights -1
foreach name $names {
    gui::highlight_inst $name 0
}

# Wires hide the cells at this scale, so only cells and macros show.
set hidden {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        lappend hidden -display_option [list Layers/[$layer getName] false]
    }
}
lappend hidden -display_option [list Instances/Physical/* false]
save_image -area [list $x0 $y0 $x1 $y1] -width 1000 {*}$hidden $env(IMAGE_FILE)
