proc give_up {reason} {
    puts "clock detours: FAIL not measured: $reason"
    exit 1
}

foreach name {DETOUR_DEF DETOUR_LEFS} {
    if {![info exists env($name)] || [string trim $env($name)] eq ""} {
        give_up "$name is not set"
    }
}

# DESIGN
foreach lef $env(DETOUR_LEFS) {
    if {[catch {read_lef $lef} message]} {
        give_up "$lef: $message"
    }
}
if {[catch {read_def $env(DETOUR_DEF)} message]} {
    give_up "$env(DETOUR_DEF): $message"
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# ROUTED LENGTH
proc routed_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set starts [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
    set points [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]
    set length 0
    set previous {}
    while {[set operation [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$operation in $starts} {
            set previous {}
        } elseif {$operation in $points} {
            lassign [$decoder getPoint] x y
            if {$previous ne ""} {
                lassign $previous last_x last_y
                incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
            }
            set previous [list $x $y]
        }
    }
    return $length
}

# CLOCK NETS AGAINST THEIR PIN BOXES
# Clock nets are those under a non-default rule, which the tree stage gives
# every clock net. Nets whose pins lie within 10 um of each other are left
# out, since pin access dominates their length.
set rows {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] eq "NULL"} continue
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} continue
        lappend xs $x
        lappend ys $y
    }
    if {[llength $xs] < 2} continue
    set box [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $units}]
    if {$box < 10} continue
    set length [expr {double([routed_length $net]) / $units}]
    if {$length == 0} {
        give_up "clock net [$net getName] has no wire"
    }
    lappend rows [list [$net getName] [llength $xs] $box $length [expr {$length / $box}]]
}
if {![llength $rows]} {
    give_up "no clock net with a non-default rule spans 10 um"
}
puts [format "clock detours of %s: %d clock nets over 10 um" [$block getName] [llength $rows]]
puts [format "%-36s %5s %10s %10s %6s" net pins box_um wire_um ratio]
foreach row [lrange [lsort -real -decreasing -index 4 $rows] 0 9] {
    lassign $row name pins box length ratio
    puts [format "%-36s %5d %10.1f %10.1f %6.2f" $name $pins $box $length $ratio]
}
