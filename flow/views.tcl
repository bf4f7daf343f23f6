source [file dirname [info script]]/lib.tcl

set level $env(FLOW_LEVEL)
set stage views
set build [file normalize $env(FLOW_BUILD)]
set platform $env(FLOW_PLATFORM)
set flow_dir [file dirname [file normalize [info script]]]
set corner $env(FLOW_CORNERS)
set corners [list $corner]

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

# DESIGN AT ONE CORNER
# Each corner's view is written in a session of its own. With several corners
# loaded, every view would get the slow corner's clock to output.
read_db $build/final.odb
flow::read_liberties
if {[info exists env(FLOW_HOOKS)] && [file exists $env(FLOW_HOOKS)/stage_begin.tcl]} {
    source $env(FLOW_HOOKS)/stage_begin.tcl
}

# CONSTRAINTS WITHOUT DRIVING CELLS
# The model would count the driving cell of the clock port into every arc,
# and the top drives the pins itself.
file mkdir $build/views
set sdc_file $build/views/[file tail [lindex $block(sdc) end]]
set target [open $sdc_file w]
foreach sdc $block(sdc) {
    set source [open $sdc]
    while {[gets $source line] >= 0} {
        if {![string match "set_driving_cell *" [string trim $line]]} {
            puts $target $line
        }
    }
    close $source
}
close $target
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl

# VIEWS
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
