set started [clock seconds]

proc give_up {reason} {
    puts "clock coupling: FAIL not measured: $reason"
    exit 1
}

proc guarded {what script} {
    if {[catch {uplevel 1 $script} message]} {
        give_up "$what: $message"
    }
}

foreach name {COUPLING_DEF COUPLING_SPEF COUPLING_LEFS COUPLING_LIBS COUPLING_PORTS} {
    if {![info exists env($name)] || [string trim $env($name)] eq ""} {
        give_up "$name is not set"
    }
}

# DESIGN
# The libraries only tell which cell pins pass the clock on and which end
# it, so one corner serves.
foreach library $env(COUPLING_LIBS) {
    guarded $library {read_liberty $library}
}
foreach lef $env(COUPLING_LEFS) {
    guarded $lef {read_lef $lef}
}
guarded $env(COUPLING_DEF) {read_def $env(COUPLING_DEF)}
set block [ord::get_db_block]
set design [$block getName]

# PIN ROLES
# An input pin with a combinational arc to an output (buffer, inverter,
# clock gate) passes the clock to the nets on those outputs. A pin that
# launches or checks data (register, SRAM or block clock pin) ends the tree.
# Any other load is counted and left.
set roles {}
proc pin_role {master pin} {
    global roles
    set key $master/$pin
    if {[dict exists $roles $key]} {
        return [dict get $roles $key]
    }
    set cell [lindex [get_lib_cells -quiet */$master] 0]
    if {$cell eq ""} {
        give_up "no timing model for $master, whose pin $pin is on a clock net"
    }
    set outputs {}
    set sink 0
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        if {$from eq "NULL" || [$from name] ne $pin} continue
        set role [$arc_set role]
        if {$role eq "combinational"} {
            lappend outputs [[$arc_set to] name]
        } elseif {$role in {"Reg Clk to Q" setup hold}} {
            set sink 1
        }
    }
    set role [expr {[llength $outputs] ? [list tree [lsort -unique $outputs]] : $sink ? "sink" : "other"}]
    dict set roles $key $role
    return $role
}

# CLOCK TREE
# Level 0 is the net on the clock port, and level n the nets whose driver
# lies n tree cells below it.
set nets {}
set queue {}
foreach port $env(COUPLING_PORTS) {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        give_up "no port $port in $design"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        give_up "port $port of $design is on no net"
    }
    lappend queue [list $net 0 $port]
}
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net level port
    set name [$net getName]
    if {[dict exists $nets $name]} continue
    set cells 0
    set sinks 0
    set others 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set role [pin_role [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
        switch [lindex $role 0] {
            tree {
                incr cells
                foreach output [lindex $role 1] {
                    set out_iterm [$inst findITerm $output]
                    if {$out_iterm eq "NULL"} {
                        give_up "[$inst getName] ([[$inst getMaster] getName]) has no pin $output of its timing model"
                    }
                    set out_net [$out_iterm getNet]
                    if {$out_net ne "NULL"} {
                        lappend queue [list $out_net [expr {$level + 1}] $port]
                    }
                }
            }
            sink {incr sinks}
            default {incr others}
        }
    }
    dict set nets $name [dict create clock $port level $level cells $cells sinks $sinks others $others]
}
if {[dict size $nets] == 0} {
    give_up "no clock net found from $env(COUPLING_PORTS)"
}
set sink_count 0
dict for {name info} $nets {
    incr sink_count [dict get $info sinks]
}
if {$sink_count == 0} {
    give_up "the clock nets of $env(COUPLING_PORTS) reach no register"
}

# PARASITICS
# A coupling capacitor whose nodes both belong to the net (its own internal
# nodes and connections) is counted apart, since no other net switches
# against it. The bound doubles it all the same.
if {![file readable $env(COUPLING_SPEF)]} {
    give_up "no $env(COUPLING_SPEF)"
}
set channel [open $env(COUPLING_SPEF)]
set names {}
set scale ""
set section ""
set spef_design ""
set current ""
set parasitics {}
set spef_nets 0
set number 0
while {[gets $channel line] >= 0} {
    incr number
    set words [regexp -inline -all {\S+} $line]
    if {[llength $words] == 0} continue
    set key [lindex $words 0]
    if {[string index $key 0] eq "*" && ![string is digit -strict [string range $key 1 end]]} {
        switch -- $key {
            *DESIGN {
                set spef_design [string trim [lindex $words 1] \"]
                if {$spef_design ne $design} {
                    give_up "$env(COUPLING_SPEF) is of $spef_design, the layout of $design"
                }
            }
            *C_UNIT {
                set units {PF 1000.0 FF 1.0}
                if {[llength $words] != 3 || ![dict exists $units [lindex $words 2]]} {
                    give_up "$env(COUPLING_SPEF):$number: capacitance unit $line"
                }
                set scale [expr {[lindex $words 1] * [dict get $units [lindex $words 2]]}]
            }
            *NAME_MAP {set section map}
            *D_NET {
                if {$scale eq "" || [llength $words] != 3} {
                    give_up "$env(COUPLING_SPEF):$number: $line"
                }
                set id [lindex $words 1]
                set spef_name [expr {[dict exists $names $id] ? [dict get $names $id] : $id}]
                set plain [string map {\\ {}} $spef_name]
                if {[$block findNet $plain] eq "NULL"} {
                    give_up "net $plain of $env(COUPLING_SPEF) is not in the layout $env(COUPLING_DEF)"
                }
                incr spef_nets
                set current ""
                if {[dict exists $nets $plain]} {
                    set current $plain
                    set own [dict create $id 1]
                    dict set parasitics $plain [list [expr {[lindex $words 2] * $scale}] 0.0 0.0 0.0]
                }
                set section ""
            }
            *CONN {set section conn}
            *CAP {set section cap}
            *END {
                set current ""
                set section ""
            }
            default {set section ""}
        }
        continue
    }
    if {$section eq "map"} {
        if {[llength $words] != 2} {
            give_up "$env(COUPLING_SPEF):$number: name map line $line"
        }
        dict set names $key [lindex $words 1]
        continue
    }
    if {$current eq ""} continue
    if {$section eq "conn"} {
        dict set own [lindex $words 1] 1
    } elseif {$section eq "cap"} {
        set value [lindex $words end]
        if {![string is double -strict $value]} {
            give_up "$env(COUPLING_SPEF):$number: capacitance line $line"
        }
        set value [expr {$value * $scale}]
        lassign [dict get $parasitics $current] total ground coupling within
        if {[llength $words] == 3} {
            set ground [expr {$ground + $value}]
        } elseif {[llength $words] == 4} {
            set foreign 0
            foreach node [lrange $words 1 2] {
                if {![dict exists $own $node] && ![dict exists $own [lindex [split $node :] 0]]} {
                    incr foreign
                }
            }
            if {$foreign == 0} {
                set within [expr {$within + $value}]
            }
            set coupling [expr {$coupling + $value}]
        } else {
            give_up "$env(COUPLING_SPEF):$number: capacitance line $line"
        }
        dict set parasitics $current [list $total $ground $coupling $within]
    }
}
close $channel
if {$spef_design eq ""} {
    give_up "$env(COUPLING_SPEF) names no design"
}
dict for {name info} $nets {
    if {![dict exists $parasitics $name]} {
        give_up "clock net $name has no parasitics in $env(COUPLING_SPEF)"
    }
    lassign [dict get $parasitics $name] total ground coupling
    if {abs($total - $ground - $coupling) > 1e-3 + 1e-4 * $total} {
        give_up "the total of $name, $total fF, is not the sum of its capacitors"
    }
}

# TABLE
# Leaf nets drive register, SRAM or block clock pins. Each net counts in its
# clock's level, in upper or leaf, and in all, over every clock.
foreach {name info} $nets {
    lassign [dict get $parasitics $name] total ground coupling within
    set groups [list [list [dict get $info clock] [dict get $info level]] \
        [list all [expr {[dict get $info sinks] > 0 ? "leaf" : "upper"}]] {all all}]
    foreach group $groups {
        if {![info exists count($group)]} {
            set count($group) 0
            set leaves($group) 0
            set group_total($group) 0.0
            set group_coupling($group) 0.0
            set group_within($group) 0.0
            set worst($group) ""
            set worst_ff($group) -1.0
        }
        incr count($group)
        if {[dict get $info sinks] > 0} {
            incr leaves($group)
        }
        set group_total($group) [expr {$group_total($group) + $total}]
        set group_coupling($group) [expr {$group_coupling($group) + $coupling}]
        set group_within($group) [expr {$group_within($group) + $within}]
        if {$coupling > $worst_ff($group)} {
            set worst($group) $name
            set worst_ff($group) $coupling
        }
    }
}

puts "clock coupling of $design: [dict size $nets] clock nets from $env(COUPLING_PORTS), $sink_count clock pins at\
    the leaves, $spef_nets nets in $env(COUPLING_SPEF)"
set format "%-9s %-6s %6s %6s %10s %10s %6s %9s  %s"
puts [format $format clock level nets leaves total_ff coupling share within worst_net]
set order {}
foreach port $env(COUPLING_PORTS) {
    foreach group [lsort -integer -index 1 [lsearch -all -inline -index 0 -exact [array names count] $port]] {
        lappend order $group
    }
}
lappend order {all upper} {all leaf} {all all}
set rows {}
foreach group $order {
    if {![info exists count($group)]} continue
    set share [expr {$group_total($group) > 0 ? $group_coupling($group) / $group_total($group) : 0.0}]
    puts [format $format {*}$group $count($group) $leaves($group) [format %.2f $group_total($group)] \
        [format %.2f $group_coupling($group)] [format %.1f%% [expr {100.0 * $share}]] [format %.2f $group_within($group)] \
        [format "%s %.2f fF" $worst($group) $worst_ff($group)]]
    lappend rows [list {*}$group $count($group) $leaves($group) [format %.3f $group_total($group)] \
        [format %.3f $group_coupling($group)] [format %.4f $share] [format %.3f $group_within($group)] \
        $worst($group) [format %.3f $worst_ff($group)]]
}
if {[info exists env(COUPLING_TABLE)] && $env(COUPLING_TABLE) ne ""} {
    set table [open $env(COUPLING_TABLE) w]
    puts $table [join {clock level nets leaves total_ff coupling_ff share within_ff worst_net worst_ff} \t]
    foreach row $rows {
        puts $table [join $row \t]
    }
    close $table
}
puts "clock coupling: done in [expr {[clock seconds] - $started}] s"
