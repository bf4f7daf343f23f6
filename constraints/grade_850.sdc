# 850 MHZ GRADE
# Units are ps. The clock periods and interface budgets of the 850 MHz grade,
# read ahead of each level's SDC in every mode, which derives the rest from
# them: the tile's exchange budget from its share, the scan ports' half
# periods, and the bounds on the resets and on the clock domain crossings.
set grade_name 850
set grade_clk_period 1176
set grade_host_clk_period 1600

# The tile's exchange ports have 65% of the period outside the tile, rounded
# up to the next ps.
set grade_tile_exchange_share 0.65

# The host link has 720 ps outside the cluster on the 625 MHz host clock, and
# the neighbour handshake 647 ps, as the specification sets them.
set grade_host_link_budget 720
set grade_neighbour_budget 647
