source [file dirname [info script]]/lib.tcl

set level $env(FLOW_LEVEL)
set stage $env(FLOW_STAGE)
set build [file normalize $env(FLOW_BUILD)]
set platform $env(FLOW_PLATFORM)
set flow_dir [file dirname [file normalize [info script]]]

# SETTINGS
set block(top) $level
set block(sdc) [list constraints/${level}_func.sdc]
set block(macros) $env(FLOW_MACROS)
set block(hardened) $env(FLOW_HARDENED)
source $flow_dir/$level/setup.tcl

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
flow::read_constraints
source $platform/setRC.tcl
set_dont_use $env(FLOW_DONT_USE)

# STAGE
if {[info exists env(FLOW_HOOKS)] && [file exists $env(FLOW_HOOKS)/stage_begin.tcl]} {
    source $env(FLOW_HOOKS)/stage_begin.tcl
}
if {[file exists $flow_dir/$level/$stage.tcl]} {
    source $flow_dir/$level/$stage.tcl
} else {
    source $flow_dir/$stage.tcl
}

# RESULTS
flow::report_stage
write_db $build/$stage.odb
write_def $build/$stage.def
write_verilog -remove_cells [flow::physical_masters] $build/$stage.v
