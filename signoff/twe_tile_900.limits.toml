kind = "block"
kit = "asap7"
cells = 48000                      # ceiling, twice the planned 24,000

[limits]
ir_drop_pct = 0.3                  # tile share of 2.4% at full load, which is 3% at 1.25 times full load

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111                  # 900 MHz grade at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# OUTLINE OF THE 850 MHZ GRADE
[[goal]]
figure = "die_area_um2"
max = 6459                         # 77.166 x 83.700 um, so that the grade takes the same place in the cluster
