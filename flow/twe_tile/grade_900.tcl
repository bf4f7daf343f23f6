# FLOORPLAN
# The grade keeps release 1.3's outline, pins and grid, so the core is not
# sized again from the grade's own synthesis.
set block(core_size) {75.006 81.540}     ;# microns, 1389 sites by 302 rows

# CLOCK TREE
# At 1.111 ns the gated registers spread wider and the tree is 40% longer.
# With the double-spacing rule on every clock layer, global routing drops the
# rule on most clock nets in its own model and detailed routing then fails on
# them. On M4 to M6 alone the rule holds in both.
set block(clock_spacing_layers) M4-M6

# The spread registers left leaf buffers of five to seven registers, a tree
# of 1,024 buffers and eight levels, and the port registers 35 ps later than
# at 850 MHz, which the root gate's enable from the ports can't spare. Leaf
# clusters of up to 32 gave 593 buffers and 235 to 251 ps of insertion.
set block(clock_cluster) 32

# PLACEMENT
# Timing-driven placement packs the tile's centre at this period. A lower
# target density and routability-driven placement spread it enough to route.
set block(density) 0.62
set block(routability_driven) 1

# REPAIR AFTER THE TREE
# Rebuffering in timing-driven placement leaves the root gate's SE on the
# scan enable port at this period, and the port would then go without its
# buffer.
set block(root_gate_port_buffers) 1

# HOLD UNDER THE CROSSTALK BOUND
# The crosstalk check read hold on the issue_instr input paths 1.9 ps below
# the eco stage's own figure (-0.1 against +1.8 ps), so the stage repairs
# them to a wider margin here.
set block(bound_hold_margin) 4           ;# ps
