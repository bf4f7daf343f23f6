grade-900-cluster-routed: the 900 MHz cluster on the grade's tile
==================================================================

The cluster of the 900 MHz grade was synthesized from ECO 1's patched
sources and laid out at 1.111 ns against the grade's tile views of run
grade-900-tile-routed (``make gds LEVEL=twe_cluster GRADE=900`` at commit
5237f40), then signed off with ``signoff run
signoff/twe_cluster_900.toml --record``, handed off and given every own
check (``make handoff LEVEL=twe_cluster GRADE=900``, ``make
cluster_own_checks GRADE=900``). The cluster's settings are release 1.3's.
No grade file was needed at this level.

The tile's own views
--------------------

The first layout read the 850 MHz tile's Liberty. The layout sessions took
a hardened block's views from ``build/twe_tile`` whatever the grade, and
the final stage stopped on its limits check::

    Check limits: fail, 8 pin(s) are over a limit (pulse width, period or skew 8)

The eight pins are the tiles' ``clk`` pins, whose minimum period in the
850 MHz tile's view is 1,114 ps. Timed alone with the grade's tile views at
SS and FF the same layout had no such miss (1,034.5 ps at SS). From commit
5237f40 the sessions read the block's views from the build folder of the
same grade (``flow::hardened_dir``), and the layout above is the one built
so.

Sign-off
--------

The run passed 28 checks and failed one::

    FAIL  levels       0 of 1 items passed, 0 s
            fail twe_tile: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL twe_cluster_900 (not signed off): 28 passed; failed: levels; ...

The levels check looked for the tile's run under the 850 MHz tile's name,
``build/signoff/twe_tile``, which had judged the other grade's GDS. The
configuration now names the grade tile's report (``report`` under the
tile's ``[[macro]]``, commit e5e0e5d). The release run signs the cluster
off with it.

=====================================  ============  ============
figure                                 850 MHz       900 MHz
=====================================  ============  ============
top setup, SS                          +135.8 ps     +78.2 ps
top hold, FF                           +7.0 ps       +8.1 ps
port skew on ``clk``, SS               not kept      24.2 ps
static drop, worst rail                0.90%         1.06%
throughput goal                        6.8           7.2
SRAM power at TT, workload             44.5 mW       46.8 mW
=====================================  ============  ============

The 850 MHz column is ECO 1's cluster in run release-1.3. The top's worst
setup path at 900 MHz is the neighbour request into ``u_neighbor``, which
keeps 647 ps outside the cluster (design review DR-9). At 850 MHz it was the acknowledge. It keeps
+78.2 ps of the 65 ps that it gave up.

The power check's figure for the macros is 93.5 mW at 900 MHz against
120.4 mW at 850 MHz, while its per-instance table gives the SRAMs 46.8 and
44.5 mW. We did not find what the rest of the figure counts for the tiles
at either grade, and left it.

Own checks
----------

Every own check passed on this build:

================================  ====================================
check                             result
================================  ====================================
SLVT share, top                   4.2%
top logic, placed instances       16,005 and 218,637
scan shift                        10 of 10 chains, hand-off netlist
channels                          10.188 um (at most 12)
latency                           6 cycles (at most 8)
idle power ratio                  7.2% (bound with X 11.5%)
two tiles power ratio             31.1% (bound 34.2%)
floorplan rules, placed, routed   every rule
hand-off read-back                setup 79.0 against 78.2 ps, hold 8.1
crosstalk bound                   setup +6.0 ps, hold +2.2 ps
flat timing, every path           setup +79.0 ps (SS), hold +5.0 ps (FF)
skew over 42,072 registers        25.6 ps (SS), 19.8 ps (FF)
xcheck                            pass
================================  ====================================

Not checked here
----------------

This build used the grade's tile with hold repaired to 2 ps under the
crosstalk bound, which failed the tile's crosstalk check. The cluster with
the tile of commit e5e0e5d is signed off and checked in run release-1.4.
