set limit 12.0
set name $env(CHECK_CONFIG).channels

proc give_up {text} {
    global name
    puts "CHECK $name: FAIL not measured: $text"
    exit 1
}

read_lef $env(FLOW_TECH_LEF)
foreach lef [concat $env(FLOW_CELL_LEFS) $env(FLOW_MACRO_LEFS)] {
    if {![file exists $lef]} {
        give_up "no LEF $lef"
    }
    read_lef $lef
}
if {[catch {read_def $env(CHECK_DEF)} message]} {
    give_up $message
}
set db_block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]

proc microns {value} {
    global unit
    expr {double($value) / $unit}
}

# TILES AND SRAMS
set tiles {}
set srams {}
foreach inst [$db_block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[regexp {^u_tile_[0-7]$} [$inst getName]]} {
        lappend tiles $inst
    } else {
        lappend srams $inst
    }
}
if {[llength $tiles] != 8} {
    give_up "[llength $tiles] tiles u_tile_0 to u_tile_7 in $env(CHECK_DEF), expected 8"
}
foreach inst $tiles {
    if {![$inst isPlaced]} {
        give_up "[$inst getName] is not placed"
    }
}

set channels {}

# BETWEEN TILE ROWS
# Tiles with the same west edge form a column, and each gap between
# neighbours in it is a channel.
set columns {}
foreach inst $tiles {
    dict lappend columns [[$inst getBBox] xMin] $inst
}
dict for {x column} $columns {
    set column [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $column]
    foreach lower [lrange $column 0 end-1] upper [lrange $column 1 end] {
        set gap [microns [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]]
        lappend channels [list "[$lower getName] to [$upper getName]" $gap]
    }
}

# TILE TO ITS SRAM COLUMN
# The channel lies on the tile's side towards the spine, up to the nearest
# SRAM beside the tile.
set die [$db_block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach tile $tiles {
    set box [$tile getBBox]
    set east [expr {([$box xMin] + [$box xMax]) / 2 < $middle}]
    set nearest ""
    foreach sram $srams {
        set other [$sram getBBox]
        if {[$other yMax] <= [$box yMin] || [$other yMin] >= [$box yMax]} continue
        set gap [expr {$east ? [$other xMin] - [$box xMax] : [$box xMin] - [$other xMax]}]
        if {$gap < -[$box getDX]} continue
        if {$nearest eq "" || $gap < [lindex $nearest 1]} {
            set nearest [list [$sram getName] $gap]
        }
    }
    if {$nearest eq ""} {
        give_up "no SRAM beside [$tile getName] towards the spine"
    }
    lassign $nearest sram gap
    lappend channels [list "[$tile getName] to $sram" [microns $gap]]
}

# JUDGEMENT
set widest 0.0
set failed 0
foreach channel $channels {
    lassign $channel between width
    set fault [expr {$width > $limit || $width < 0}]
    puts [format "%-40s %8.3f um%s" $between $width [expr {$fault ? "  over the limit or overlapping" : ""}]]
    set widest [expr {max($widest, $width)}]
    incr failed $fault
}
if {[llength $channels] != 14} {
    give_up "[llength $channels] channels found, expected 6 between rows and 8 beside the tiles"
}
puts [format "CHECK %s: %s %.3f <=%.1f" $name [expr {$failed ? "FAIL" : "PASS"}] $widest $limit]
exit [expr {$failed > 0}]
