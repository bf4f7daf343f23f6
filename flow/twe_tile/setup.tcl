# FLOORPLAN
set block(utilization) 0.58        ;# cell area with scan flops over core area
set block(aspect) 1.086            ;# core height over width
set block(core_margin) 1.08        ;# die edge to core, microns
set block(pin_layers) {M4 M6}
set block(tap_master) TAPCELL_ASAP7_75t_R
set block(tap_distance) 25

# ROUTING
set block(min_layer) M2
set block(max_layer) M6
set block(clock_layers) M4-M6
set block(route_adjustment) 0.25         ;# share of each layer's tracks kept from global routing

# GRID
# M5 straps at half the platform's pitch keep the tile's own drop under its
# 0.3% share in a first estimate.
set block(strap_pitch_m5) 2.7
set block(strap_pitch_m6) 5.4

# PLACEMENT
set block(density) 0.66

# REPORTS
# Worst path of each evaluation stage, named by the registers that end or start it
set block(stage_paths) {
    E1 {-to e1_*}
    E2 {-to e2_*}
    E3 {-from e2_*}
}

# SCAN
set block(scan_chains) 8
set block(sync_first_stages) {*.meta$*}   ;# first register of the synchronizer wrapper

# CLOCK TREE
# The tree below the root gate sets how late the port registers are clocked
# against the gate, and so the time left for its enable path.
set block(clock_wire_layer) M5
set block(clock_buffers) {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set block(clock_root_buffer) BUFx12f_ASAP7_75t_R
set block(clock_skew) 30                 ;# ps, half the port window of 5% of the period
set block(clock_cluster) 24              ;# registers under one leaf buffer, at most

# The root gate's enable arrives late, since the port budget counts from the
# registers' mean clock arrival. An SLVT gate asks about 40 ps of setup, the
# RVT gates up to 75.
set block(clock_root_gate) {u_root_gate.u_icg ICGx5_ASAP7_75t_SL}
set block(broadcast_inputs) {rst_n scan_en}   ;# reach every register, not port paths

# REPAIR AFTER THE TREE
# After the tree the flow lifts the case analysis on scan_en and times it for
# hold only, so that the chains get hold repair and scan_en a buffer tree.
# Its setup counts in the shift mode alone, at 10 ns.
set block(free_after_tree) {scan_en}
set block(setup_margin) 20               ;# ps
# Hold under the crosstalk bound is repaired at the endpoints that miss it,
# in the eco stage. A blanket margin of 15 ps cost about 590 cells.
set block(hold_margin) 5                 ;# ps, on top of the 8 ps hold uncertainty

# FINISH
set block(fillers) {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
