grade-900-tile-routed: the 900 MHz tile, routed and signed off
================================================================

The tile of the 900 MHz grade was laid out from ``rtl/`` at 1.111 ns with
``make views LEVEL=twe_tile GRADE=900`` (four threads to placement and
eight after it) and signed off with ``signoff run signoff/twe_tile_900.toml
--record``, at commit 5237f40. Its settings are in
``flow/twe_tile/grade_900.tcl``, on top of the tile's own
``flow/twe_tile/setup.tcl``. The verdict::

    SIGNOFF PASS twe_tile_900: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Routing
-------

Run grade-900-tile-placed stopped in detailed routing on a crowded centre
once the clock spacing rule was kept to the clock layers. Two trials from
the same synthesis spread the centre, with the rule on M4 to M6:

==============================================  ===========  ===========
trial                                           violations   setup
==============================================  ===========  ===========
target density 0.62                             0            +38.0 ps
routability-driven placement, density 0.62      0            +42.5 ps
==============================================  ===========  ===========

The slacks are the flow's own at SS after detailed routing. The second
routed in two minutes, and its settings went into the grade's file. The
grade's first layout with them then failed three ways, each of which
sign-off or the flow showed:

* The floorplan sized the core from the grade's own synthesis (3,164.5
  against 3,158.5 um2), one site wider, so the die grew to 77.220 um and
  sign-off's outline goal (at most 6,459 um2) failed at 6,463.3 um2. The
  grade now sets release 1.3's core (``block(core_size)``, 1389 sites by
  302 rows), and the abstract's pins are those of the 850 MHz tile.
* Rebuffering in the timing-driven placement left the root clock gate's SE
  on the ``scan_en`` port. The gate is dont-touch, so ``buffer_ports``
  refused the port (RSZ-0085), and sign-off's ``port_buffers`` failed on
  ``scan_en``. The tree stage now lifts the gate's dont-touch around
  ``buffer_ports`` in this grade (``block(root_gate_port_buffers)``).
* With the release's core the tree came out at 1,024 buffers and eight
  levels, its leaf buffers driving five to seven registers, and the port
  registers 35 ps later than at 850 MHz (272 against 237 ps). The root
  gate's enable from ``cfg_valid`` then missed by 12.2 ps after the tree.
  Leaf clusters of up to 32 registers (``block(clock_cluster)``, 24 in the
  tile's settings) gave 593 buffers and seven levels, judged at global
  route against two other trials from the same placement:

=========================================  =======  ==========  ==========
tree setting                               buffers  insertion   groute WNS
=========================================  =======  ==========  ==========
tile settings (24, BUFx4 to BUFx12f)       1,024    269-290 ps  -12.4 ps
leaf clusters of 32                        593      235-251 ps  +32.2 ps
BUFx8 and BUFx12f only                     608      241-254 ps  +20.1 ps
target density 0.64                        678      236-261 ps  +5.0 ps
=========================================  =======  ==========  ==========

Results
-------

Paths by class on the final layout (``make paths``, the open timer with
the flow's extracted wires at SS):

==================  ==========  ===============================================
class               slack       path
==================  ==========  ===============================================
E1 stage            +141.6 ps   ``t0_valid`` to ``e1_net[19]``
E2 stage            +104.0 ps   ``delay[24]`` to ``e2_fall_max[2]``
out of E2           +257.6 ps   ``e2_fall_min[0]`` to ``hz_valid``
root gate enable    +45.3 ps    ``cfg_valid`` to ``u_root_gate.u_icg/ENA``
to outputs          +169.1 ps   ``t0_instr[8]`` to ``scan_out[2]``
==================  ==========  ===============================================

Sign-off figures against the 850 MHz tile of run release-1.3:

=====================================  ============  ============
figure                                 850 MHz       900 MHz
=====================================  ============  ============
die                                    6,458.8 um2   6,458.8 um2
setup, SS (func)                       +53.5 ps      +45.3 ps
hold, FF (func)                        +10.2 ps      +5.0 ps
cell area                              3,992.0 um2   3,993.7 um2
power at TT, workload                  3.994 mW      4.203 mW
leakage at TT                          18.3 uW       23.7 uW
static drop at full load, worst rail   0.16%         0.13%
mutants (all, control)                 100%, 90%     100%, 90%
line and branch coverage               100%, 100%    100%, 100%
=====================================  ============  ============

The ``eco`` stage swapped 743 cells to a faster threshold voltage to meet
setup under the crosstalk bound (from -114.3 to +5.9 ps in the stage's own
figure). The final layout has 3.8% SLVT cells at 65.3% utilization, under
the floorplan check's 66%. The power figure is at 1.112 ns, since the
simulator rounds the half period of 1.111 ns to 0.556 ns. Sign-off notes
this and times the mode at 1.111 ns.

Hold under the crosstalk bound
------------------------------

The tile's own checks on this layout passed but for the crosstalk bound's
hold at FF, which read -0.1 ps on the ``issue_instr`` input paths in both
modes::

    CHECK twe_tile.crosstalk_hold_func_FF: FAIL -0.1 >=0 (coupling x2 late, x0 early; 5.0 ps at sign-off, ...)

The ``eco`` stage had repaired hold under the bound to +1.8 ps in its own
timing, which counts the port budgets with both corners loaded. The check
times each corner alone against the sign-off run's parasitics and read
1.9 ps less on those paths, more than at 850 MHz. The grade therefore
repairs to a 4 ps margin (``block(bound_hold_margin)``, 2 ps in the flow)
at commit e5e0e5d. A trial build with it, its parasitics from a partial
sign-off run (``--only parasitics,slack``), gave:

=====================================  ============  ============
figure                                 margin 2 ps   margin 4 ps
=====================================  ============  ============
hold buffers added under the bound     385           593
crosstalk bound, setup SS              +5.4 ps       +5.4 ps
crosstalk bound, hold FF               -0.1 ps       +3.4 ps
hold at sign-off, FF                   +5.0 ps       +8.2 ps
utilization after routing              65.3%         65.6%
=====================================  ============  ============

The sign-off figures above are those of the 2 ps layout. The layout with
the 4 ps margin is signed off in run release-1.4.

Not checked here
----------------

On the 2 ps layout every other own check of the tile passed: the SLVT
share (3.8%), instances (22,464), scan shift (8 of 8 chains on the hand-off
netlist), utilization (65.3%), abstract_pins (0 lines differ in 379 pins),
the floorplan rules placed and routed, and the hand-off read-back (setup
45.0 against 45.3 ps, hold 5.0 against 5.0 ps). The grade's cluster and the
flat timing of tiles and top together are in run release-1.4. The trial figures in the first table come from trial builds
with four routing threads, whose settings files were not kept.
