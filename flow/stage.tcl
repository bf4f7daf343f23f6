source [file dirname [info script]]/lib.tcl

set level $env(FLOW_LEVEL)
set stage $env(FLOW_STAGE)
set build [file normalize $env(FLOW_BUILD)]
set platform $env(FLOW_PLATFORM)
set flow_dir [file dirname [file normalize [info script]]]
set corners [expr {[info exists env(FLOW_CORNERS)] ? $env(FLOW_CORNERS) : "ss"}]

# SETTINGS
set block(top) $level
# The grade's periods and budgets, then the level's functional SDC.
set block(sdc) $env(FLOW_SDC)
set block(macros) $env(FLOW_MACROS)
set block(hardened) $env(FLOW_HARDENED)
source $flow_dir/$level/setup.tcl
# A grade other than 850 MHz may change settings in a file of its own.
set grade_settings $flow_dir/$level/grade_$env(FLOW_GRADE).tcl
if {[file exists $grade_settings]} {
    source $grade_settings
}

# DESIGN
if {$stage eq "floorplan"} {
    flow::read_lefs
    flow::read_liberties
    read_verilog $env(FLOW_INPUT)
    link_design $block(top)
} else {
    read_db $env(FLOW_INPUT)
    flow::read_liberties
}

# CONSTRAINTS
# The router's hook names the checks that end the run before the
# constraints time anything.
if {[info exists env(FLOW_HOOKS)] && [file exists $env(FLOW_HOOKS)/stage_begin.tcl]} {
    source $env(FLOW_HOOKS)/stage_begin.tcl
}
if {[info exists env(FLOW_TREE_BUILT)] && $env(FLOW_TREE_BUILT)} {
    set ::clock_tree_built 1
}
flow::read_constraints
source $platform/setRC.tcl
set_dont_use $env(FLOW_DONT_USE)

# STAGE
if {[file exists $flow_dir/$level/$stage.tcl]} {
    source $flow_dir/$level/$stage.tcl
} else {
    source $flow_dir/$stage.tcl
}

# RESULTS
# A stage that extracts parasitics saves its database first and says so,
# since extraction drops the router's patches.
flow::report_stage
if {![info exists results_written]} {
    write_db $build/$stage.odb
    write_def $build/$stage.def
}
write_verilog -remove_cells [flow::physical_masters] $build/$stage.v
