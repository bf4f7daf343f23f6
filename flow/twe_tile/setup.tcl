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
