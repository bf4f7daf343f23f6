eco-1: counter clears as a functional ECO on the release 1.2 cluster
=====================================================================

ECO 1 adds the counter clears and the design revision (*Interface of the
timing-window evaluator cluster*, sections Counter clears and Revisions) to
the signed-off cluster of release 1.2 without touching ``rtl/``, ``tb/``,
the tile or the flow. The method is in the ECO's notes (``eco/eco1``). This
record gives the run of commit 5ebd502's ECO script on the release 1.2
databases, its whole sign-off run with ``--record`` (SIGNOFF PASS, figures in
``runs/signoff.csv`` under ``twe_cluster_eco1``) and the own checks on its
cluster. Excerpts are in ``eco-1.txt``.

Rebuilt base
------------

``make eco`` ran in a clean clone of commit 5ebd502 with an empty build
folder. It rebuilt the tile and the cluster from synthesis, and both
``final.def`` files equal those of run release-1.2 byte for byte, as do the
tile's LEF, timing views and chain table. The ECO's ``final.def``,
netlist, LEF and the three timing views equal those of the build that was
signed off here. The GDS files differ only in the date fields of their
structure headers (530 bytes), which KLayout writes at each stream-out.
The whole ``make eco`` took 15 minutes on 15 cores, the ECO itself (patched
synthesis to routed, extracted database) about 6. The first clean run
stopped before the ECO's GDS because ``make eco`` built the tile's views
but not its GDS, which the cluster's GDS merges; the target now builds both.

What the synthesis changed
--------------------------

The patched RTL was synthesized with the frozen recipe and settings, and
compared end point by end point with the release 1.2 cluster's routed
netlist (``reports/diff.rpt``):

==============================================  =====
item                                            count
==============================================  =====
end points compared                             18,342
end points that differ on the 32,768 samples    96
end points that differ only by proof            7
cells of the changed cones that the layout      196
lacks (35 of them inverters of proved
complements)
old cells that nothing reads after the patch    127
nets added, removed or with changed pins        561
==============================================  =====

The 103 changed end points are the data pins of the three counts' 99
registers (``u_registers.eval_*``, ``u_registers.run_*``,
``u_hazard_collect.count_*``, each half and the carry) and four decoder
registers: ``reg_write``, and ``u_response.q[0]``, ``q[12]`` and ``q[64]``
(the busy refusal of writes to HAZARD_COUNT and PERF, and the revision
bit). The seven found only by proof are the three carries and the four
decoder registers, whose differences need a register write to PERF or
HAZARD_COUNT decoded beside a full low half or a busy cluster, which no
sample drew. Of 230 nets in the changed cones that matched an old net on
every sample, 19 were not equal by proof and were not taken. Besides the
35 inverters, the new cells are mostly small gates (NOR2x1 34, AND2x2 28,
OA211x2 25, AND3x1 15, AOI211x1 11), and the removed ones are the old
counters' last gates of the same kinds (OA211x2 28, AND2x2 26, NOR2x1 25).

The first count of changed nets left out the nets that the new cells read
and the nets of the removed cells (299). A trial layout then rerouted 900
nets against a goal of 598 set from it. The count was corrected to 561 in
commit 60f79dd, and the goal with it, before the layout of this record was
signed off.

Layout
------

From ``logs/eco1.log`` of the ECO's build:

::

    patch: 196 cells added, 434 nets changed, 127 nets removed
    [INFO RSZ-0038] Inserted 52 buffers in 11 nets.
    fillers removed around the new cells: 10286
    [WARNING DPL-9537] On the routed layout 20 cell(s) moved over 12 rows, eco1_21702 by 16.6 um, since no place was free nearer.
    routed again: 494 nets
    setup round 0 under the bound: 17 paths within 5 ps, 48 cells made faster
    [INFO DPL-0001] Placed 9913 filler instances.

Repair buffered the nets of the two clear signals, which reach 99
registers. Twenty new cells found no free site within 12 rows of their
start and were placed up to 16.6 um away. Under the crosstalk bound the
ECO's worst path missed setup by 45.6 ps in the router's timer (33.5 ps in
OpenSTA): ``u_decoder.u_request.q[79]`` to ``u_response.q[0]``, the old
refusal logic with two new cells behind it. One round of threshold voltage
swaps on the failing paths (48 cells, 31 of them start cells, which keep
their places) took it to +6.6 ps. Hold under the bound stayed at +13.2 ps
or more on the ECO's paths, so no hold buffer was added.

Frozen check and targets
------------------------

==========================  ======================  =============  ========
figure                      synthesis difference    target         measured
==========================  ======================  =============  ========
cells added                 196                     at most 392    248
nets rerouted               561                     at most 1,122  900
start cells moved           0                       0              0
cells removed               127                     listed         127
cells resized                                                      31
==========================  ======================  =============  ========

Ports, clock tree, placement (with the 127 removed cells listed under
``except``), pins, pin order and outline show no change. Of the 900
rerouted nets, 248 are new, 127 removed and 245 old nets with changed
pins. The other 280 kept their pins and were rerouted by the router's
repair around the new wires.

Timing and power before and after
---------------------------------

Before is run release-1.2, after is this record's sign-off run and the own
checks on its layout. Slack in ps.

=========================================  ==========  ========
figure                                     before      after
=========================================  ==========  ========
sign-off setup at SS                       135.6       135.8
sign-off setup at FF                       306.4       306.9
sign-off hold at FF                        7.0         7.0
sign-off hold at SS                        10.6        10.6
bound setup at SS (functional)             8.1         8.1
bound hold at FF (functional, shift)       2.0, 2.0    2.0, 2.0
ECO's paths, sign-off setup at SS                      147.5
ECO's paths, sign-off hold at FF                       36.6
ECO's paths, bound setup and hold                      6.6, 13.2
flat setup at SS, hold at FF               71.3, 7.0   71.3, 7.0
skew over all tile registers, SS and FF    24.6, 21.8  24.6, 21.8
standard-cell power at full load (mW)      36.509      36.519
idle (mW, ratio)                           2.640, 7.2% 2.642, 7.2%
two tiles (mW, ratio)                      11.289,     11.297,
                                           30.9%       30.9%
sign-off power with SRAMs (mW)             125.69      125.71
cluster placed instances                   210,130     210,251
top logic cells                            16,005      16,078
routed wire (um)                           542,088     546,957
=========================================  ==========  ========

The ECO's path figures come from the router's timer in the layout script;
the bound rows above them from the project's crosstalk check (OpenSTA).
The worst paths of the cluster are those of release 1.2, so its sign-off
and bound slacks barely move. The power runs do not clear the counters, so
the power figures show only the added cells and wire.

.. image:: ../doc/images/twe_cluster_eco1_change.png
   :width: 300
   :alt: area of the change, the ECO's cells highlighted beside an instruction SRAM column

The picture (``make eco_image``) shows the box of the 196 patch cells,
117 to 163 um by 283 to 381 um, cells only, with the ECO's cells
highlighted. They sit on both sides of the SRAM column of tiles 3 and 4,
beside the registers and the decoder that they join.

Failed or unchecked
-------------------

* The bench has no HAZARD_COUNT read in the first cycle after a clear: the
  host link lets a read execute two cycles after a write at the earliest,
  which the bench reads.
* The hazard carry test places the clear in the cycle after the wrap only,
  not in the wrap cycle itself, and it takes the record write cycle from
  the ports on the assumption that a free run writes one record a cycle.
* All bench runs take 56 s together in the sign-off's bench, over the 40 s
  that it advises; counter_clears alone takes 20 s, because the hazard
  count's low half must be filled at the host link's drain rate.
* 280 nets were rerouted that the patch does not change. The router's
  repair moves them; no step of the script holds other wires.
* The placed-layout floorplan check does not apply to ECO 1, which has no
  placed stage of its own; its routed layout is judged.
* The router's timer reads the ECO's bound setup about 12 ps lower than
  OpenSTA on the worst path, as in run crosstalk-3.
