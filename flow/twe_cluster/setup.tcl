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
set block(route_adjustment) 0.25   ;# share of each layer's tracks kept from global routing

# GRID
set block(strap_pitch) 5.4         ;# M5 and M6, as the tile's M6
set block(m5_offset) 0.3           ;# first M5 strap from the west edge
set block(m5_width) 0.12
set block(m5_spacing) 0.072         ;# between the straps of a pair
set block(m7_pitch) 2.7            ;# over tiles, SRAMs and logic alike
set block(bump_pitch) 50.0         ;# each rail every 100 um along a row
set block(bump_pairs) 3            ;# VDD and VSS strap pairs under each bump line
set block(bump_strap_width) 1.6    ;# M8 and M9
set block(bump_strap_step) 2.64    ;# strap centre to centre, six straps within a 16 um pad

# PLACEMENT
set block(density) 0.55

# Placement, repair and the tree estimate signal wires on M4 and M5 rather
# than at the platform's mean of all layers, which is about 1.6 times as
# resistive. The long nets of the spine, which repair buffers, are routed
# mostly on M4 to M6 across the SRAMs and channels.
set block(signal_wire_layers) {M4 M5}

# SCAN
# Chains 0 to 7 pass the tiles in number order and then the top's clk
# registers. Chains 8 and 9 hold the host_clk registers alone.
set block(scan_chains) 10
set block(tile_chains) 8
set block(host_chains) {8 9}
set block(sync_first_stages) {*.meta$*}   ;# first register of the synchronizer wrapper

# CLOCK TREE
set block(clock_wire_layer) M5
set block(clock_buffers) {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set block(clock_root_buffer) BUFx12f_ASAP7_75t_R
set block(clock_skew) 30                 ;# ps, half the port window of 5% of the period
set block(clock_cluster) 24              ;# registers under one leaf buffer, at most

# The tiles hang on a trunk and H of their own, and the SRAMs are tapped from
# the register tree ahead of the registers, to cover their 50 ps of hold.
set block(trunk_buffer) BUFx12f_ASAP7_75t_R
set block(delay_buffer) BUFx4_ASAP7_75t_R
set block(trunk_step) 55.0               ;# um between trunk buffers, at most
set block(sram_lead) 70                  ;# ps, SRAM clock pins ahead of the registers' mean
set block(balance_tolerance) 16          ;# ps, half a delay cell

# Inputs that reach every register, and so are no port paths
set block(broadcast_inputs) {rst_n host_rst_n scan_en}

# REPAIR AFTER THE TREE
set block(free_after_tree) {scan_en}
set block(setup_margin) 20               ;# ps
# Hold under the crosstalk bound is repaired at the endpoints that miss it,
# in the eco stage. A blanket margin of 40 ps cost about 10,000 buffers.
set block(hold_margin) 5                 ;# ps, on top of the 8 ps hold uncertainty

# FINISH
set block(fillers) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# CORNER VIEWS
# The stages source the cluster's own procedures before they read the
# libraries, for the SRAMs' single view.
if {[info procs ::flow::read_liberties] ne ""} {
    source [file dirname [info script]]/lib.tcl
}
