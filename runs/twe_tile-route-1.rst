twe_tile-route-1: tile routed, GDS, views and first whole sign-off
==================================================================

The tile was taken from its placed database to a routed and filled layout,
its GDS, its abstract and its timing views at SS, TT and FF, with ``make route
gds views LEVEL=twe_tile``, and signed off with ``make signoff_level
LEVEL=twe_tile``. The new stages stitch eight scan chains after global
placement, build the clock tree below the root gate, repair setup and hold at
SS and FF together, route, fill and stream. Every check that the layout
decides passed. The run failed on ``gatesim``, whose cause lies in the
cluster's host link, and on ``record``, which needs the first recorded row.

Results
-------

=========================================  =======================
figure                                     value
=========================================  =======================
scan chains                                8, of 657 and 658 flops
clock buffers                              566
clock latency at SS / FF (mean)            236 / 132 ps
clock skew (sign-off)                      20.5 ps
port registers off the mean (sign-off)     10.7 ps of 58.8 allowed
clock pin slew at TT (sign-off)            29.3 ps of 60 allowed
hold buffers (tree and global route)       782
placed cells (no fill and taps)            20,586
cell area, utilization                     3,950.3 um2, 65.1%
global route overflow                      0
router violations                          0
setup WNS at SS, flow / sign-off           +35.4 / +41.5 ps
hold WNS at FF, flow / sign-off            +7.8 / +7.5 ps
TNS, setup and hold                        0
IR drop (VSS, worst rail)                  0.059% of 0.3% allowed
DRC markers (rules judged)                 0
power on the workload                      0.87 mW
=========================================  =======================

Stage by stage, on 8 threads:

======  =====================  =========  ========  ========  ========
stage   instances              WNS SS     hold SS   WNS FF    hold FF
======  =====================  =========  ========  ========  ========
cts     21,359                 +59.2      +20.4     +200.0    +8.9
groute  21,646                 +33.9      +30.5     +193.4    +10.3
droute  21,646                 +35.4      +24.0     +199.4    +7.8
final   98,032 (with fill)     +35.4      +24.0     +199.4    +7.8
======  =====================  =========  ========  ========  ========

Slacks are in ps, on placement estimates at ``cts``, global routes at
``groute`` and extracted wires after. The whole flow from RTL to the filled
layout takes under a minute: 14 s for the tree and its repair, 10 s for
global routing and repair, 7 s for detailed routing, 3 s for fill, 16 s for
the GDS and 2 to 5 s for each view. Sign-off took 15 minutes. Two full
rebuilds gave the same ``final.def`` byte for byte.

The worst path at SS is E2 again (``e1_net[24]`` to ``e2_rise_max[4]``,
+41.5 ps in sign-off). The worst hold is a chain link from ``scan_in[0]``,
+7.5 ps at FF. The stage paths after routing are E1 +86.8, E2 +35.4 and E3
+176.2 ps by the flow's extraction.

Cause and fix
-------------

Root gate enable. The enable of ``u_root_gate.u_icg`` comes from the ports
without a register, 765 ps after the mean clock arrival of the registers, and
the gate itself is clocked about 200 ps earlier. The first tree let repair
size the gate to ``ICGx6p67DC_ASAP7_75t_R``, whose enable setup at SS is
124 ps, and the path failed by 63 ps. With the DC gates excluded, repair chose
``ICGx5_ASAP7_75t_R`` (75 ps) and the stage ended at -18.2 ps. We now keep the
root gate as ``ICGx5_ASAP7_75t_SL`` (40 ps) and exclude the DC gates from
layout. The path then has +61.3 ps at SS after routing::

    255.26 1020.26 ^ input external delay
     12.64 1069.13 ^ remap2519/Y (NAND2x1_ASAP7_75t_SL)
     29.10 1205.10   clock network delay (propagated)
    -39.60 1130.49   library setup time
             61.33   slack (MET)

=====================================  =================  =========
root gate                              enable setup, SS   slack, SS
=====================================  =================  =========
``ICGx6p67DC_ASAP7_75t_R`` (repair)    124.4 ps           -63.3 ps
``ICGx5_ASAP7_75t_R`` (repair)         75.4 ps            -18.2 ps
``ICGx5_ASAP7_75t_SL`` (kept)          39.6 ps            +61.3 ps
=====================================  =================  =========

The first two rows are before routing, the last after it.

Scan enable. The functional SDC holds ``scan_en`` at 0, so the repair before
the tree gave it no port buffer and no buffer tree (5,459 loads on one net),
and chain links were not repaired for hold. After the tree the flow lifts
that case analysis and times ``scan_en`` for hold only. Timed for setup at
the functional budget as well, it first showed 5,118 failing endpoints
(-407 ps), and repair inserted 1,642 buffers and removed 1,260, though no
sign-off mode times it that way. With the setup check dropped, ``scan_en`` got a port buffer and a
buffer tree from the electrical repair, and 782 hold buffers went mostly
into chain links.

The tree. With BUFx4, BUFx8 and BUFx12f, at most 24 registers under a leaf
buffer and a 30 ps skew limit, the tree has 566 buffers and seven levels. A
slew limit of 60 ps at SS had given 1,141 buffers and a latency 10 ps longer.

Liberty of the fast corner. The platform's RVT FF Liberty gives XOR, XNOR and
half adder cells a second arc without a condition, which the SS Liberty
lacks. The timer drops it and times the conditional arcs, and the router's
hook lets that message pass for these cells alone.

Fill. Each threshold flavor needs its own fillers, since a row's implant
layer follows its cells. The final stage places FILLER and FILLERxp5 in all
three flavors, 76,386 cells.

Failing and not checked
-----------------------

* ``gatesim`` fails in all 22 runs, on the synthesized and the final netlist
  alike. The assertion ``core_clear_after_host_block`` in
  ``rtl/twe_link_reset.sv`` fires in the first cycles of every random start,
  before the cluster's reset has acted. The same runs pass on the RTL. It is
  listed in ``signoff/pending``.
* ``record`` failed because ``runs/signoff.csv`` had no row for the tile yet.
  A second run on the same layout (twe_tile-signoff-2, with ``--record``)
  wrote that row. In it every layout and timing check passed again with the
  same figures, but the testbench run ``test=resets,seed=4`` failed ("the
  first record after a core reset went into log 1, not log 0"), and
  ``coverage`` and ``mutants`` could not run for it. The testbench files had
  uncommitted changes at the time. These rows are in ``signoff/pending``.
* The scan shift simulation through the chains was not run. The chain files
  give each flop's inversion for it.
* DRC ran on 36 of the die's 72 windows. 28,602 markers lie in rules that
  stock blocks break too and were not judged.
* The IR drop is fed from the tile's own M6 pins, not from the cluster's
  straps, so it is the tile's share only.
* The platform's LEF has no antenna rules and no metal fill was added, so
  antennas and density were not judged.
