kind = "block"
kit = "asap7"
cells = 30000                      # ceiling, twice the planned 15,000 of the top's own logic

[limits]
ir_drop_pct = 2.1                  # top share of 2.4% at full load, which is 3% at 1.25 times full load

[routing]
top_layer = "M7"

# SRAM POWER FOR THE DROP
# Full-access estimates of 3.0 and 2.0 mW at 850 MHz, scaled to 900 MHz
[power.macro_mw]
fakeram_256x128 = 3.18
fakeram_256x64 = 2.12

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111                  # 900 MHz grade at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["host_clk"]
modes = ["func"]
period_ns = 1.6                    # 625 MHz, asynchronous to clk, as in the 850 MHz grade
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.035]

# HOST LINK, NORTH EDGE
[[timing.port]]
name = ["host_rx_*", "host_tx_*"]
modes = ["func"]
input_ns = [0, 0.72]
output_ns = [0, 0.72]

# RUN AND STOP HANDSHAKE WITH NEIGHBORING CLUSTERS, WEST EDGE
# The specification's 647 ps outside the cluster, as at 850 MHz, so that the
# wire between two clusters keeps its time at the faster clock
[[timing.port]]
name = ["nbr_*"]
modes = ["func"]
input_ns = [0, 0.647]
output_ns = [0, 0.647]

# SCAN SHIFT
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# THROUGHPUT
[[goal]]
figure = "throughput_geval_per_s"
value = "bench_evaluations_per_cycle * 0.9"    # eight tiles, one gate each per cycle at 0.9 GHz
min = 7.2

# OUTLINE OF THE 850 MHZ GRADE
[[goal]]
figure = "die_area_um2"
max = 113263                       # 274.536 x 412.560 um
