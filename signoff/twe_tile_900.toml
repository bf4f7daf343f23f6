# 900 MHZ GRADE
# Release 1.3's tile, implemented again from synthesis at 1.111 ns on the
# 850 MHz grade's floorplan. Its bench is the cluster's, with the core clock
# at 1.111 ns.
include = ["signoff/twe_tile_900.limits.toml", "signoff/twe_tile.layout.toml"]
design = "designs/twe_tile_900.json"

[files]
synth = "build/twe_tile_900/synth.v"
def = "build/twe_tile_900/final.def"
gds = "build/twe_tile_900/final.gds"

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
sdc = ["constraints/grade_900.sdc", "constraints/twe_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_900.sdc", "constraints/twe_tile_shift.sdc"]

# PORT BUDGETS
# Every tile signal port is an exchange port, with 65% of the period outside
# the tile in the functional mode (723 ps at 1.111 ns) and half of it in scan shift.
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
workload = "test=workload,seed=1,period_ns=1.111"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# CLOCK GATE CHECK
# Two control mutants change only how often the tile's clock gates open, which
# no port shows. A checker bound into each tile and each clock gate cell judges
# every edge of the root and stage gates against the tile's pins. It looks
# inside the design, so it runs as a bench of its own on three of the runs, and
# counts for coverage and mutants but not at a release or on the netlists.
[[extra_bench]]
top = "twe_tb"
files = [
    "rtl/twe_async_fifo.sv", "rtl/twe_bist.sv", "rtl/twe_cfg_access.sv", "rtl/twe_cluster.sv",
    "rtl/twe_crossbar.sv", "rtl/twe_decoder.sv", "rtl/twe_fetch.sv", "rtl/twe_hazard_collect.sv",
    "rtl/twe_hazard_fifo.sv", "rtl/twe_host_link.sv", "rtl/twe_import_select.sv", "rtl/twe_link_reset.sv",
    "rtl/twe_log_drain.sv", "rtl/twe_neighbor.sv", "rtl/twe_packer.sv", "rtl/twe_registers.sv",
    "rtl/twe_sram_256x128.sv", "rtl/twe_sram_256x64.sv", "rtl/twe_sync2.sv",
    "tb/twe_bench_pkg.sv", "tb/twe_model_pkg.sv", "tb/twe_program_pkg.sv", "tb/twe_bench_if.sv",
    "tb/twe_testbench_pkg.sv", "tb/twe_clock_check.sv", "tb/twe_tb.sv",
]
inc = ["tb"]
plusargs = ["+test=directed +seed=8 +period_ns=1.111", "+test=idle +seed=2 +period_ns=1.111", "+test=resets +seed=4 +period_ns=1.111"]
