# DESIGN
set block(macros) {fakeram_256x64 fakeram_256x128}
set block(hardened) {twe_tile}

# FLOORPLAN
set block(tile_rows) 4
set block(channel) 10.0            ;# between tile rows
set block(edge_strip) 10.0         ;# tile edge to delay SRAM
set block(logic_strip) 25.0        ;# delay SRAM to centre column
set block(pair_gap) 0.54           ;# between the two instruction SRAMs of a row
set block(band_gap) 2.0            ;# top SRAM row to log SRAMs
set block(north_margin) 2.16       ;# log SRAMs to die edge
set block(macro_halo) 2.0
set block(hold_room) 4.0           ;# half-density strip beside each SRAM pin edge
set block(tap_master) TAPCELL_ASAP7_75t_R
set block(tap_distance) 25

# Left column R0 with ports east, right column mirrored with ports west. Every
# SRAM faces the logic strip beside it.
set block(macro_orient) {
    u_tile_0 R0  u_tile_1 R0  u_tile_2 R0  u_tile_3 R0
    u_tile_4 MY  u_tile_5 MY  u_tile_6 MY  u_tile_7 MY
    u_dmem_[0-3]* MY  u_dmem_[4-7]* R0
    u_imem_[0-3]* R0  u_imem_[4-7]* MY
    u_log_0* MY  u_log_1* R0
}

# PINS
set block(pin_hor_layer) M4
set block(pin_ver_layer) M5

# ROUTING
set block(min_layer) M2
set block(max_layer) M7
set block(clock_layers) M4-M7

# GRID
set block(strap_pitch) 5.4         ;# M5 and M6, as the tile's M6
set block(m7_pitch) 2.7            ;# over tiles, SRAMs and logic alike
set block(bump_pitch) 50.0         ;# each rail every 100 um along a row
set block(bump_pairs) 3            ;# VDD and VSS strap pairs under each bump line
set block(bump_strap_width) 1.6    ;# M8 and M9
set block(bump_strap_step) 2.64    ;# strap centre to centre, six straps within a 16 um pad

# PLACEMENT
set block(density) 0.55
