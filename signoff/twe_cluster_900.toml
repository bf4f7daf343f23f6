# 900 MHZ GRADE
# Release 1.3's function: the cluster from ECO 1's patched copy of the RTL,
# tested with its patched bench at a core clock of 1.111 ns, implemented again
# from synthesis at 1.111 ns on release 1.3's floorplan, around the grade's
# tile.
include = ["signoff/twe_cluster_900.limits.toml", "signoff/twe_cluster.layout.toml"]
design = "designs/twe_cluster_900.json"
patience = 3                       # the cluster's decks and gate-level runs outlast the default time-outs

[files]
synth = "build/twe_cluster_900/synth.v"
def = "build/twe_cluster_900/final.def"
gds = "build/twe_cluster_900/final.gds"

# SRAM MACROS
# The platform's simulation models OR each write into the old word, so both
# macros simulate with the project's own models, which count their accesses in
# the testbench package.
[[macro]]
name = "fakeram_256x64"
model = ["build/twe_cluster_eco1/src/tb/twe_bench_pkg.sv", "build/twe_cluster_eco1/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/twe_cluster_eco1/src/tb/models/fakeram_256x128.sv"]

# HARDENED TILE
# The grade's tile and the whole sign-off run that judged it.
[[macro]]
name = "twe_tile"
report = "build/signoff/twe_tile_900/report.json"
lef = "build/twe_tile_900/twe_tile.lef"
gds = "build/twe_tile_900/final.gds"
lib = { slow = "build/twe_tile_900/twe_tile_ss.lib", typical = "build/twe_tile_900/twe_tile_tt.lib", fast = "build/twe_tile_900/twe_tile_ff.lib" }

# PORT MODEL AND SCAN PORTS
# The neighbouring logic drives every input through a BUFx2 and loads every
# output with about 4 fF. The scan ports carry no functional traffic, so in
# the functional mode they get the shift budget.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# MODES
[[mode]]
name = "func"
sdc = ["constraints/grade_900.sdc", "constraints/twe_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/grade_900.sdc", "constraints/twe_cluster_shift.sdc"]

# POWER
# Full load is the workload's steady state, between its two PERF reads.
[power]
workload = "test=workload,seed=1,period_ns=1.111"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# BRANCHES THAT NO INPUT REACHES
[[coverage.exclude]]
module = "twe_link_reset"
text = ["if (host_needs_clear_seen)", "if (host_blocked_seen)", "end else if (!core_released_seen) begin"]
reason = """each reset forces both sides of the link: the core side through u_host_reset_seen, the host side \
through u_core_reset_seen. The synchronized reset changes at least one edge before any state that it \
forces, and both cross through two flops, so the other side is forced before it can see that state. \
Neither side then sees the other block while it releases or is open. These arms serve a reset pulse \
shorter than one cycle of the other side's clock, which the minimum of 8 cycles of each reset rules out"""

[[coverage.exclude]]
module = "twe_link_reset"
text = ["default:"]
reason = "every code that core_state takes after a reset is one of the five states, and coverage runs start from zeros"

[[coverage.exclude]]
module = "twe_decoder"
text = ["if (access_ready) begin"]
reason = """a tile access holds the access engine for at most six clk cycles after access_start. The \
decoder reaches S_EXECUTE again only after S_ACCESS has seen access_done, or after a link reset, which \
holds it for longer than that, so access_ready is high whenever a tile access is in S_EXECUTE"""
