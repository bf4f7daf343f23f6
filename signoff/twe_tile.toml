include = ["signoff/twe_tile.limits.toml", "signoff/twe_tile.layout.toml"]
design = "designs/twe_tile.json"

[files]
synth = "build/twe_tile/synth.v"
def = "build/twe_tile/final.def"
gds = "build/twe_tile/final.gds"

# SRAM MODELS FOR THE CLUSTER TESTBENCH
# The tile holds no SRAM. Its testbench is the cluster's, whose SRAMs simulate
# with the project's own models.
[[macro]]
name = "fakeram_256x64"
model = ["tb/twe_bench_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/twe_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/twe_tile_shift.sdc"]

# PORT BUDGETS
# Every tile signal port is an exchange port, with 65% of the period outside
# the tile in the functional mode and half of it in scan shift.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0, 65]
output_pct = [0, 65]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

# POWER
# The tile is simulated in the cluster's bench. Full load is the workload's
# steady state between its two PERF reads, the same window as the cluster's,
# so that the tile's power and its drop are those of every tile issuing each
# cycle.
[power]
workload = "test=workload,seed=1"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
