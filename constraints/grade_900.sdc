# 900 MHZ GRADE
# Units are ps. The clock periods and interface budgets of the 900 MHz grade,
# read ahead of each level's SDC in every mode, which derives the rest from
# them: the tile's exchange budget from its share, the scan ports' half
# periods, and the bounds on the resets and on the clock domain crossings.
set grade_name 900
set grade_clk_period 1111
set grade_host_clk_period 1600

# The tile's exchange ports keep 65% of the period outside the tile, rounded
# up to the next ps (723 ps), as at 850 MHz.
set grade_tile_exchange_share 0.65

# The host link keeps 720 ps on the unchanged 625 MHz host clock. The
# neighbour handshake keeps the specification's 647 ps, not a share of the
# shorter period, since the wire between two clusters does not get faster.
set grade_host_link_budget 720
set grade_neighbour_budget 647
