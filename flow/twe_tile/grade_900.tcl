# CLOCK TREE
# At 1.111 ns the gated registers spread wider and the tree is 40% longer.
# With the double-spacing rule on every clock layer, global routing drops the
# rule on most clock nets in its own model and detailed routing then fails on
# them. On M4 to M6 alone the rule holds in both.
set block(clock_spacing_layers) M4-M6

# PLACEMENT
# Timing-driven placement packs the tile's centre at this period. A lower
# target density and routability-driven placement spread it enough to route.
set block(density) 0.62
set block(routability_driven) 1
