set db_block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]

# SIZE
# The core is sized for the netlist after the scan swap, so every plain flop
# counts with the area of its scan twin.
set area 0.0
foreach inst [$db_block getInsts] {
    set master [$inst getMaster]
    set twin [[ord::get_db] findMaster [string map {DFFHQN SDFH} [$master getName]]]
    if {$twin ne "NULL"} {
        set master $twin
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
}

set site [[[ord::get_db] findMaster $block(tap_master)] getSite]
set site_width [expr {double([$site getWidth]) / $unit}]
set row_height [expr {double([$site getHeight]) / $unit}]

set core_area [expr {$area / $block(utilization)}]
set core_width [expr {ceil(sqrt($core_area / $block(aspect)) / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

# A later grade keeps the released outline, whatever its cells' area.
if {[info exists block(core_size)]} {
    lassign $block(core_size) core_width core_height
}
set margin $block(core_margin)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "core %.3f x %.3f um for %.1f um2 of cells" $core_width $core_height $area]

# TAPS
tapcell -distance $block(tap_distance) \
    -tapcell_master $block(tap_master) \
    -endcap_master $block(tap_master)

# PINS
# Every signal pin is on the east edge, facing the spine. Pins alternate
# between M4 and M6, with the clock at the middle of the edge. Issue pins take
# the southern half and the other groups the northern one.
proc port_bits {pattern} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[regexp "^${pattern}(\\\[\[0-9\]+\\\])?\$" $name]} {
            lappend bits $name
        }
    }
    lsort -dictionary $bits
}

set south {}
foreach group {issue_delay issue_delay_valid issue_instr issue_slot issue_valid} {
    lappend south {*}[port_bits $group]
}
set north {}
foreach group {rst_n ctl_run ctl_busy scan_en cfg_valid cfg_write cfg_addr cfg_wdata cfg_rvalid cfg_rdata
               xin_valid xin_value xin_min xin_max xout_valid xout_value xout_min xout_max
               hz_valid hz_record scan_in scan_out} {
    lappend north {*}[port_bits $group]
}

set placed [concat $south $north clk]
foreach bterm [$db_block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] eq "SIGNAL" && $name ni $placed} {
        error "port $name has no place on the east edge"
    }
}

set east $die_width
set middle [expr {$die_height / 2}]
set layer_width {}
foreach layer $block(pin_layers) {
    dict set layer_width $layer [expr {double([[[ord::get_db_tech] findLayer $layer] getWidth]) / $unit}]
}

proc snap_to_track {layer y} {
    global unit
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set tracks [[ord::get_db_block] findTrackGrid $tech_layer]
    set best ""
    foreach track [$tracks getGridY] {
        set track [expr {double($track) / $unit}]
        if {$best eq "" || abs($track - $y) < abs($best - $y)} {
            set best $track
        }
    }
    return $best
}

proc place_edge_pin {name layer y} {
    global east layer_width
    set width [dict get $layer_width $layer]
    place_pin -pin_name $name -layer $layer -location [list $east [snap_to_track $layer $y]] \
        -pin_size [list 0.2 $width] -force_to_die_boundary
}

place_edge_pin clk [lindex $block(pin_layers) end] $middle

set low [expr {$margin + 0.5}]
set high [expr {$die_height - $margin - 0.5}]
set gap 1.0
set step [expr {($middle - $gap - $low) / ([llength $south] - 1)}]
set index 0
foreach name [lreverse $south] {
    place_edge_pin $name [lindex $block(pin_layers) [expr {$index % 2}]] [expr {$middle - $gap - $index * $step}]
    incr index
}
set step [expr {($high - $middle - $gap) / ([llength $north] - 1)}]
set index 0
foreach name $north {
    place_edge_pin $name [lindex $block(pin_layers) [expr {$index % 2}]] [expr {$middle + $gap + $index * $step}]
    incr index
}
