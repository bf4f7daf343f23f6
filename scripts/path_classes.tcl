# Worst setup path of each class on one layout at SS, from its DEF: the E1
# and E2 stages, the paths out of E2, the tile's inputs and outputs and the
# root clock gate's enable. Run by openroad with PATHS_DEF, PATHS_LEFS,
# PATHS_LIBS, PATHS_SDC (the grade's file first), PATHS_SPEF (optional) and
# PATHS_TREE (1 once the clock tree is built).
foreach library $env(PATHS_LIBS) {
    read_liberty $library
}
foreach lef $env(PATHS_LEFS) {
    read_lef $lef
}
read_def $env(PATHS_DEF)
if {[info exists env(PATHS_SPEF)] && $env(PATHS_SPEF) ne ""} {
    read_spef $env(PATHS_SPEF)
}
set ::clock_tree_built $env(PATHS_TREE)
foreach sdc $env(PATHS_SDC) {
    read_sdc $sdc
}
if {$env(PATHS_TREE)} {
    set_propagated_clock [all_clocks]
}
if {![info exists env(PATHS_SPEF)] || $env(PATHS_SPEF) eq ""} {
    source $env(PATHS_PLATFORM)/setRC.tcl
    estimate_parasitics -placement
}

# CLASSES
set classes [list \
    "E1 stage" [list -to [get_cells e1_*]] \
    "E2 stage" [list -to [get_cells e2_*]] \
    "out of E2" [list -from [get_cells e2_*]] \
    "from inputs" [list -from [all_inputs -no_clocks]] \
    "to outputs" [list -to [all_outputs]] \
    "root gate enable" [list -to [get_pins u_root_gate.u_icg/ENA]] \
]
foreach {name selection} $classes {
    set paths [find_timing_paths -path_delay max {*}$selection -group_path_count 1]
    if {[llength $paths] == 0} {
        puts [format "%-18s no path" $name]
        continue
    }
    set path [lindex $paths 0]
    puts [format "%-18s %8.1f ps  %s -> %s" $name [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
foreach {name selection} $classes {
    puts "\n$name"
    report_checks -path_delay max {*}$selection -fields {fanout cap slew} -digits 1 -format full_clock_expanded
}
