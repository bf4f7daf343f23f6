set db_block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]

# MACROS BY QUERY
# Tiles are found by master and name, SRAMs by master and the wrapper that
# holds them (u_imem_N, u_dmem_N, u_log_N).
proc microns {value} {
    global unit
    expr {double($value) / $unit}
}

set tile {}
set imem {}
set dmem {}
set log {}
foreach inst [$db_block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq "twe_tile" && [regexp {^u_tile_([0-7])$} $name -> index]} {
        dict set tile $index $inst
    } elseif {$master eq "fakeram_256x64" && [regexp {u_imem_([0-7])\W+u_ram$} $name -> index]} {
        dict set imem $index $inst
    } elseif {$master eq "fakeram_256x128" && [regexp {u_dmem_([0-7])\W+u_ram$} $name -> index]} {
        dict set dmem $index $inst
    } elseif {$master eq "fakeram_256x64" && [regexp {u_log_([01])\W+u_ram$} $name -> index]} {
        dict set log $index $inst
    } elseif {[[$inst getMaster] isBlock]} {
        error "macro $name ($master) has no place in the floorplan"
    }
}
foreach {group count} {tile 8 imem 8 dmem 8 log 2} {
    if {[dict size [set $group]] != $count} {
        error "found [dict size [set $group]] $group macros, expected $count"
    }
}

set tile_master [[dict get $tile 0] getMaster]
set tile_width [microns [$tile_master getWidth]]
set tile_height [microns [$tile_master getHeight]]
set dmem_master [[dict get $dmem 0] getMaster]
set sram_width [microns [$dmem_master getWidth]]
set dmem_height [microns [$dmem_master getHeight]]
set imem_height [microns [[[dict get $imem 0] getMaster] getHeight]]
set log_height [microns [[[dict get $log 0] getMaster] getHeight]]

set site [[[ord::get_db] findMaster $block(tap_master)] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

proc snap {value step} {
    expr {ceil($value / $step - 1e-9) * $step}
}

# COLUMNS, WEST TO EAST
# Tile, edge strip, delay SRAM, logic strip, instruction SRAMs, logic strip,
# delay SRAM, edge strip, tile.
set west_tile_x 0.0
set west_dmem_x [expr {$tile_width + $block(edge_strip)}]
set centre_x [expr {$west_dmem_x + $sram_width + $block(logic_strip)}]
set east_dmem_x [expr {$centre_x + $sram_width + $block(logic_strip)}]
set east_tile_x [expr {$east_dmem_x + $sram_width + $block(edge_strip)}]
set die_width [snap [expr {$east_tile_x + $tile_width}] $site_width]
set east_tile_x [expr {$die_width - $tile_width}]

# ROWS, SOUTH TO NORTH
# A delay SRAM is taller than its tile and is centred on it, so the south
# row starts above the SRAM's overhang. The instruction pair of a row spans
# the same height. The extra 0.3 um leaves room for snapping to the tracks.
set row_pitch [expr {$tile_height + $block(channel)}]
set pair_height [expr {2 * $imem_height + $block(pair_gap)}]
set overhang [expr {max(0.0, ($dmem_height - $tile_height) / 2, ($pair_height - $tile_height) / 2)}]
set first_row_y [snap [expr {$overhang + 0.3}] $row_height]
if {$pair_height > $row_pitch || $dmem_height > $row_pitch} {
    error "SRAMs of [format %.2f $dmem_height] um do not fit a row pitch of [format %.2f $row_pitch] um"
}
proc row_y {row} {
    global first_row_y row_pitch
    expr {$first_row_y + $row * $row_pitch}
}
set top_sram_y [expr {[row_y [expr {$block(tile_rows) - 1}]] + $tile_height / 2 + max($dmem_height, $pair_height) / 2 + 0.3}]
set log_y [expr {$top_sram_y + $block(band_gap)}]
set die_height [snap [expr {$log_y + $log_height + $block(north_margin)}] $row_height]

# The core stops one row short of the north and south edges. Rails and cells
# on a row at the edge reach past the outline (poly by 22 nm), and so would
# the straps that end on them.
initialize_floorplan -site [$site getName] \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, row pitch %.3f um, tile %.3f x %.3f um" \
    $die_width $die_height $row_pitch $tile_width $tile_height]

# MACRO PLACEMENT
# Scan chains pass the tiles in number order, from scan_in to scan_out on the
# south edge, and the fetch, crossbar and hazard paths treat every tile alike.
# Tiles 0 to 3 therefore climb the west column and tiles 4 to 7 come down the
# east one, so that each chain makes one loop and returns beside its port.
# Every tile's SRAMs sit in its own row.
proc orient_of {name} {
    global block
    dict for {pattern orient} $block(macro_orient) {
        if {[string match $pattern $name]} {
            return $orient
        }
    }
    error "no orientation set for $name"
}

proc place_at {inst x y} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [orient_of [$inst getName]]
    $inst setPlacementStatus FIRM
}

for {set row 0} {$row < $block(tile_rows)} {incr row} {
    set west $row
    set east [expr {2 * $block(tile_rows) - 1 - $row}]
    set y [row_y $row]
    set sram_y [expr {$y + ($tile_height - $dmem_height) / 2}]
    set pair_y [expr {$y + ($tile_height - $pair_height) / 2}]

    place_at [dict get $tile $west] $west_tile_x $y
    place_at [dict get $tile $east] $east_tile_x $y
    place_at [dict get $dmem $west] $west_dmem_x $sram_y
    place_at [dict get $dmem $east] $east_dmem_x $sram_y
    place_at [dict get $imem $west] $centre_x $pair_y
    place_at [dict get $imem $east] $centre_x [expr {$pair_y + $imem_height + $block(pair_gap)}]
}

# The log SRAMs head the two delay columns in the north band and face the
# band's logic between them.
place_at [dict get $log 0] $west_dmem_x $log_y
place_at [dict get $log 1] $east_dmem_x $log_y

# TAPS
tapcell -distance $block(tap_distance) \
    -tapcell_master $block(tap_master) \
    -endcap_master $block(tap_master) \
    -halo_width_x $block(macro_halo) \
    -halo_width_y $block(macro_halo)

# BLOCKAGES
# The channels between tile rows and the edge strips carry the tiles' ports
# to the spine. Global placement keeps out of them, and repair may still put
# buffers there.
set strip_east [expr {$west_dmem_x - $block(macro_halo)}]
create_blockage -soft -region [list $tile_width 0 $strip_east $top_sram_y]
create_blockage -soft -region [list [expr {$east_dmem_x + $sram_width + $block(macro_halo)}] 0 $east_tile_x $top_sram_y]
for {set row 0} {$row < $block(tile_rows)} {incr row} {
    set y0 [expr {$row == 0 ? 0.0 : [row_y $row] - $block(channel)}]
    set y1 [row_y $row]
    create_blockage -soft -region [list 0 $y0 $tile_width $y1]
    create_blockage -soft -region [list $east_tile_x $y0 $die_width $y1]
}

# Each SRAM input needs about 50 ps of hold, which repair meets with a few
# buffers per pin. A strip beside every pin edge is held at half density so
# that those buffers find room near the pins. The strip starts clear of the
# end caps at the row ends, which may not lie under a blockage.
set end_cap_width [microns [[[ord::get_db] findMaster $block(tap_master)] getWidth]]
set strip_start [expr {$block(macro_halo) + $end_cap_width + $site_width}]
foreach inst [concat [dict values $imem] [dict values $dmem] [dict values $log]] {
    set box [$inst getBBox]
    set y0 [microns [$box yMin]]
    set y1 [microns [$box yMax]]
    if {[$inst getOrient] eq "R0"} {
        set x1 [expr {[microns [$box xMin]] - $strip_start}]
        set x0 [expr {$x1 - $block(hold_room)}]
    } else {
        set x0 [expr {[microns [$box xMax]] + $strip_start}]
        set x1 [expr {$x0 + $block(hold_room)}]
    }
    create_blockage -max_density 50 -region [list $x0 $y0 $x1 $y1]
}

# PINS
# Host link, clocks and resets on the north edge between the log SRAMs, scan
# on the south edge under the spine, and the neighbour handshake on the west
# edge in the channel between the middle rows. The clock enters at the middle
# of the north edge, above the spine.
set spine_x0 [expr {$west_dmem_x + $sram_width}]
set spine_x1 $east_dmem_x
set middle_row [expr {$block(tile_rows) / 2}]
set channel_y0 [expr {[row_y $middle_row] - $block(channel) + 1.0}]
set channel_y1 [expr {[row_y $middle_row] - 1.0}]

set clock_layer $block(pin_ver_layer)
set clock_layer_width [microns [[[ord::get_db_tech] findLayer $clock_layer] getWidth]]
place_pin -pin_name clk -layer $clock_layer -location [list [expr {$die_width / 2}] $die_height] \
    -pin_size [list $clock_layer_width 0.2] -force_to_die_boundary

set north_ports [get_ports {host_clk rst_n host_rst_n host_rx_* host_tx_*}]
set south_ports [get_ports {scan_en scan_in[*] scan_out[*]}]
set west_ports [get_ports {nbr_*}]
set_io_pin_constraint -pin_names $north_ports -region top:[format %.3f-%.3f $spine_x0 $spine_x1]
set_io_pin_constraint -pin_names $south_ports -region bottom:[format %.3f-%.3f $spine_x0 $spine_x1]
set_io_pin_constraint -pin_names $west_ports -region left:[format %.3f-%.3f $channel_y0 $channel_y1]
# The M5 straps of the grid run to the north and south edges, and a pin on
# their tracks would sit in the strap, so those stretches stay free of pins.
set pair_width [expr {2 * $block(m5_width) + $block(m5_spacing)}]
set excluded {}
for {set x $block(m5_offset)} {$x < $die_width} {set x [expr {$x + $block(strap_pitch)}]} {
    set stretch [format %.3f-%.3f [expr {$x - 0.2}] [expr {$x + $pair_width + 0.2}]]
    lappend excluded -exclude top:$stretch -exclude bottom:$stretch
}
place_pins -hor_layers $block(pin_hor_layer) -ver_layers $block(pin_ver_layer) -min_distance 2 -min_distance_in_tracks \
    {*}$excluded

set placed_count [llength [concat $north_ports $south_ports $west_ports]]
set signal_count [llength [get_ports * -filter "direction != inout"]]
if {$placed_count + 1 != $signal_count} {
    error "[expr {$signal_count - $placed_count - 1}] ports have no edge"
}
