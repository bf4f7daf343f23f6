kind = "block"
kit = "asap7"
cells = 30000                      # ceiling, twice the planned 15,000 of the top's own logic

[limits]
ir_drop_pct = 2.1                  # top share of 2.4% at full load, which is 3% at 1.25 times full load

[routing]
top_layer = "M7"

# SRAM POWER FOR THE DROP
[power.macro_mw]
fakeram_256x128 = 3.0
fakeram_256x64 = 2.0

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176                  # 850 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["host_clk"]
modes = ["func"]
period_ns = 1.6                    # 625 MHz, asynchronous to clk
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
value = "bench_evaluations_per_cycle * 0.85"   # eight tiles, one gate each per cycle at 0.85 GHz
min = 6.8

# OUTLINE AT RTL FREEZE
[[goal]]
figure = "die_area_um2"
max = 113263                       # 274.536 x 412.560 um
