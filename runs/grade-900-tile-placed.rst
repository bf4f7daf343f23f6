grade-900-tile-placed: the first tile of the 900 MHz grade
==========================================================

The tile was synthesized and laid out from ``rtl/`` at 1.111 ns with the
flow and settings of release 1.3 unchanged, scan flops, clock gates, OCV
and uncertainty in, on the same floorplan (``make place route
LEVEL=twe_tile GRADE=900``, four threads to placement and eight after it).
The grade's periods and budgets come from ``constraints/grade_900.sdc``:
723 ps outside the tile on every exchange port, 35 ps of setup and 8 ps of
hold uncertainty. The same commands on the 850 MHz grade rebuilt the tile's
``synth.v`` and ``final.def`` byte for byte those of run release-1.3, so
the grade setting leaves the released grade as it was.

Synthesis and placement
-----------------------

=========================  ============  ============
figure                     850 MHz       900 MHz
=========================  ============  ============
synthesized cell area      3,158.5 um2   3,164.5 um2
placed instances           20,539        20,410
placed utilization         61.1%         60.7%
SLVT share, placed         0.9%          2.0%
setup WNS, ideal clocks    +121.3 ps     +111.9 ps
hold WNS, ideal clocks     +20.3 ps      +21.4 ps
=========================  ============  ============

The 850 MHz column is run release-1.3's build. Synthesis at the shorter
period grew the cells by 0.2%, so the tile keeps its 58% floorplan, as the
plan requires.

Paths by class
--------------

Worst setup slack of each class at SS, from ``make paths`` (the open timer
on the stage's DEF with the platform's wire estimate, clocks propagated
from the tree on):

==================  ==========  ==========  ==========================
class               900 placed  900 tree    850 global route (1.176 ns)
==================  ==========  ==========  ==========================
E1 stage            +140.1      +69.6       +132.0
E2 stage            +112.3      +67.7       +29.8
out of E2           +291.8      +166.9      +190.5
from inputs         +216.2      +14.7       +29.4
to outputs          +187.3      +158.4      +127.0
root gate enable    +245.5      +14.7       +29.4
==================  ==========  ==========  ==========================

With ideal clocks E1 to E2 is the worst class, as the plan expected. Once
the tree is built, the root clock gate's enable from ``ctl_run`` is the
worst path of the tile, as it was at 850 MHz: its input delay of 723 ps
counts from the registers' mean arrival, about 250 ps after the gate's own
clock, which leaves the path 37 ps and 40 ps of gate setup::

    1014.1 ^ ctl_run (in)
    1051.0 ^ u_root_gate.u_icg/ENA (ICGx5_ASAP7_75t_SL)
    1065.7   data required time
      14.7   slack (MET)

The synthesis at 1.111 ns made the E2 stage faster than at 850 MHz, so the
register paths keep more than the plan's estimate of about +6 ps. After
the flow's repair on global routes the tile's worst setup slack was
+5.4 ps, on the root gate's enable.

First routing
-------------

Detailed routing did not close: the router left 103,578 violations after
its first pass and stopped (56,054 shorts and 32,619 spacing rules, most on
M2 and M3). Global routing had looked clean (5 gcell edges over), but only
because the global router gave up the clock spacing rule on 598 of 897
clock nets in its own model, while the database kept the rule for the
detailed router. At 850 MHz it gave it up on 41 nets.

The cause is the clock tree. The tree builder made 696 clock buffers and
50,858 um of clock wire against 566 and 36,144 um at 850 MHz, with 683 leaf
buffers against 560, although the placed wire length is lower (145,634 um
against 153,425). The registers behind each clock gate are spread wider:
the bounding boxes of the 200 gated clock nets add up to 20,507 um against
16,178 um. With the clock spacing rule, the first global routes overflowed
by 113,781 tracks against 38,740 at 850 MHz. Without the rule both tiles
route easily (8,278 and 4,020 tracks on the first routes).

==================================  ============  ============
figure                              850 MHz       900 MHz
==================================  ============  ============
instances after global route        21,519        22,605
utilization after global route      64.9%         65.6%
clock buffers                       566           696
clock wire at the tree (estimate)   36,144 um     50,858 um
clock nets without their rule       41            598
first detailed routing violations   70,278        251,440
==================================  ============  ============

Two trials from the same synthesis followed, with four routing threads:

* Leaf clusters of 36 registers instead of 24 left the tree as long
  (51,132 um, 665 buffers) and the router stopped as before (103,929).
* The clock spacing rule kept to the clock layers (M4 to M6, the new
  setting ``block(clock_spacing_layers)``), with the pin hookups on M2 and
  M3 at the signal spacing: the global router kept the rule on every clock
  net, setup after repair on global routes was +17.7 ps, and detailed
  routing went from 86,159 to 16,672 violations in six rounds and then
  stopped, so it does not close either.

The 16,658 violations left lie in the middle of the tile. The placement is
the reason: the tile's centre holds 320 to 445 instances in each of the
middle bins of an 8 x 8 grid, against 180 to 280 at 850 MHz, and its
corners are emptier, so the timing-driven placement packs the logic of the
faster clock into the centre. The next runs keep the clock rule on M4 to M6
and spread the centre, by a target density nearer the utilization (0.62
against 0.66) or by placement for routability
(``block(routability_driven)``), judged at global and detailed route.

Not checked
-----------

No sign-off run was made on this layout, since it is not routed. The path
table's figures are the open timer's with the platform's wire estimate and
differ by a few ps from the flow's own reports.
