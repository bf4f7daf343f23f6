# ROUTED PARASITICS
# The routed layout is extracted by OpenROAD as sign-off extracts it
# (flow/extract.tcl).
proc flow::macro_lefs {} {
    global block build platform
    set lefs [lmap macro $block(macros) {string cat $platform/lef/$macro.lef}]
    foreach name $block(hardened) {
        lappend lefs [flow::hardened_dir $name]/$name.lef
    }
    return $lefs
}

proc flow::extract_routed {def spef} {
    global build platform stage flow_dir
    set ::env(EXTRACT_LEFS) [concat $::env(FLOW_TECH_LEF) $::env(FLOW_CELL_LEFS) [flow::macro_lefs]]
    set ::env(EXTRACT_LIBS) $::env(FLOW_LIBS)
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_PLATFORM) $platform
    set ::env(EXTRACT_SPEF) $spef
    exec openroad -no_init -no_splash -exit -threads [ord::thread_count] $flow_dir/extract.tcl \
        > $build/logs/${stage}_extract.log 2>@1
}

# Each entry is the argument list of one read_spef call. The port budgets
# follow the clock arrivals, so the constraints are read again once the
# parasitics are in, and the parasitics once more after them, as sign-off
# reads them. Input ports that nothing reads have no wire and are not in
# the files, so their nets keep an estimate, without which the timer
# reports the design as unwired.
proc flow::read_parasitics {reads} {
    estimate_parasitics -placement
    foreach read $reads {
        read_spef {*}$read
    }
    flow::read_constraints
    foreach read $reads {
        read_spef {*}$read
    }
}
