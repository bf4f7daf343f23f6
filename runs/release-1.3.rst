release-1.3: make signoff RELEASE=1 from a clean checkout
=========================================================

``make signoff RELEASE=1`` at commit 9a1b7a6, in a fresh clone with an
empty build folder, an empty HOME and the lock beside it, on 15 cores. It
rebuilt the tile and the release 1.2 cluster from synthesis to GDS and ran
their whole sign-off runs, built ECO 1 on the cluster (``make eco``: the
patched sources, their synthesis, the proved difference, the layout
script, GDS and views) and ran its whole sign-off run, all three under the
release bars. It then wrote the hand-off of the tile and of ECO 1's
cluster and ran every own check on both. It ended with exit status
0 after 2 hours 18 minutes. During its first 40 minutes the end of a CI trial and
own checks on the development build of ECO 1 ran beside it, and after that
only documentation edits.

All three designs gave SIGNOFF PASS with the lock compared, and the record
check of each found every figure equal to the one recorded (runs
record-1.2 for the tile and the cluster, eco-1 for ECO 1). The release
rebuilt the layouts exactly: the tile's and the cluster's ``final.def`` are
byte for byte those of run release-1.2, and ECO 1's those of run eco-1.
CI passed on the same commit in 15 minutes (a trial on a clean clone with
an empty HOME, run beside ECO 1's own checks). Excerpts of the reports and every own
check's result line are in ``release-1.3.txt``.

::

    SIGNOFF PASS twe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS twe_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS twe_cluster_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    end points changed: 103
    CHECK twe_cluster.instances: PASS 210251/207000=1.016 0.75..1.25
    CHECK twe_cluster.scan_shift: PASS 10/10 10 (build/handoff/twe_cluster_eco1/final.v)
    CHECK twe_cluster.idle_power_ratio: PASS 0.072 <=0.15 (bound with x as full-load toggling 0.116)
    CHECK twe_cluster.two_tiles_power_ratio: PASS 0.309 <=0.42 (bound with x as full-load toggling 0.341)
    CHECK twe_cluster.handoff_setup_func_SS: PASS 1.3 <=2 (134.5 ps read back, 135.8 ps at sign-off, check_setup clean)
    CHECK twe_cluster.crosstalk_setup_func_SS: PASS 8.1 >=0 (coupling x2 late, x0 early; 135.8 ps at sign-off, check_setup clean, loaded in 55 s, timed in 7 s)
    CHECK twe_cluster.crosstalk_hold_func_FF: PASS 2.0 >=0 (coupling x2 late, x0 early; 7.0 ps at sign-off, check_setup clean, loaded in 53 s, timed in 7 s)
    CHECK twe_cluster.flat_setup_SS: PASS 71.3 >=0 (every path, ports included)
    CHECK twe_cluster.tile_skew_SS: PASS 24.6 <=100 (42072 registers)
    CHECK twe_cluster.flat_hold_FF: PASS 7.0 >=0 (every path, ports included)
    XCHECK PASS

What changed since release 1.2
------------------------------

The tile is release 1.2's, and so are the figures of its sign-off and own
checks. The cluster handed off is ECO 1's (run eco-1):

=====================================  ================  ================
figure                                 release-1.2       release-1.3
=====================================  ================  ================
top setup (SS) and hold (FF)           +135.6, +7.0 ps   +135.8, +7.0 ps
top drop, worst rail                   0.90%             0.90%
cluster power behind the drop          125.69 mW         125.71 mW
top SLVT share                         3.0%              3.0%
top logic cells                        16,005            16,078
top placed cells                       35,456            35,577
cluster placed instances               210,130           210,251
standard cells, full load              36.51 mW          36.52 mW
standard cells, idle (ratio)           2.64 mW (7.2%)    2.64 mW (7.2%)
standard cells, two tiles (ratio)      11.29 mW (30.9%)  11.30 mW (30.9%)
flat skew, SS and FF                   24.6, 21.8 ps     24.6, 21.8 ps
flat setup (SS) and hold (FF)          +71.3, +7.0 ps    +71.3, +7.0 ps
crosstalk bound, top setup/hold        +8.1, +2.0 ps     +8.1, +2.0 ps
hand-off read-back, top                within 0.9 ps     within 1.3 ps
=====================================  ================  ================

ECO 1's frozen check against release 1.2: 248 cells added (at most 392),
900 nets rerouted (at most 1,122), no start cell moved, 127 cells removed
as listed, 31 resized, and no change to ports, clock tree, placement, pins,
pin order or outline.

Notes
-----

* The release 1.2 cluster was signed off again but not handed off, and
  its own checks were not run, since release 1.3 hands off ECO 1's
  cluster. Its layout is byte for byte release 1.2's, whose own checks
  passed (run release-1.2).
* The floorplan check judges ECO 1's routed layout only. The placed layout
  that the ECO starts from is release 1.2's.
* The notes' tables and drop maps come from this run's build (``make
  notes_maps`` and ``make notes`` with ``NOTES_CLUSTER=twe_cluster_eco1``).
  The generator's instance table looked for the top's line under the base
  cluster's folder name and refused the run; it was mended after the
  release commit, which changes no build or check.
* The weaknesses of runs eco-1 and release-1.2 stand, as listed in the
  README.
