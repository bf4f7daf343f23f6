release-1.4: make signoff RELEASE=1 from a clean checkout
=========================================================

``make signoff RELEASE=1`` at commit 7f7cfc7, in a fresh clone with an
empty build folder, an empty HOME and the lock beside it, on 15 cores, with
nothing else running on the machine. The steps were those that
``scripts/release_run.sh`` now holds (the script was committed after the
run). The run built all five designs from synthesis to GDS and ran the
whole sign-off of each under the release bars: the 850 MHz tile, the
release 1.2 cluster, ECO 1 on that cluster (``make eco``), and the 900 MHz
grade's tile ``twe_tile_900`` and cluster ``twe_cluster_900``. It then
wrote the hand-off of both tiles, of ECO 1's cluster and of the grade's
cluster, and ran every own check on those four. It ended with exit status
0 after 116 minutes.

All five designs gave SIGNOFF PASS under the release bars with the lock
compared, and the record check of each found every figure within 2% of
``runs/signoff.csv``. Every own check passed on the four handed-off
designs: 112 result lines, none failed, with xcheck and the floorplan
rules. This run makes release 1.4. Excerpts of the reports and every own
check's result line are in ``release-1.4.txt``, written by
``scripts/release_excerpt.py`` from the run's log.

CI: a trial of 7f7cfc7 on a clean clone with an empty HOME passed in
14 min 21 s before the run, and a trial of 1f946ec (this record and the
release scripts on top of 7f7cfc7) passed in 13 min 14 s after it,
the second alone on the machine.

::

    SIGNOFF PASS twe_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS twe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS twe_cluster_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS twe_cluster_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS twe_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    CHECK twe_tile_900.abstract_pins: PASS 0 lines differ in 379 pins ==0
    CHECK twe_cluster.idle_power_ratio: PASS 0.068 <=0.15 (bound with x as full-load toggling 0.112)
    CHECK twe_cluster.two_tiles_power_ratio: PASS 0.306 <=0.42 (bound with x as full-load toggling 0.338)
    CHECK twe_cluster.idle_power_ratio: PASS 0.072 <=0.15 (bound with x as full-load toggling 0.116)
    CHECK twe_cluster.two_tiles_power_ratio: PASS 0.309 <=0.42 (bound with x as full-load toggling 0.341)
    release rc 0 after 116 minutes

The first pair of power lines is the grade's cluster, the second ECO 1's
(both checks print the level's name; the excerpt file gives the order).

Rebuilt byte for byte
---------------------

Compared with ``cmp`` on the builds:

* The 850 MHz tile's, the release 1.2 cluster's and ECO 1's ``final.def``
  are byte for byte those of run release-1.3.
* All five ``final.def`` files and all five ``synth.v`` files are byte for
  byte those of run release-1.4-rc2 (commit ef975fd). Its every own check
  result line is the same as this run's, loading and timing seconds left
  out, but for ECO 1's power check, which failed there as not measured and
  passes here (0.072 and 0.309, as in run release-1.3).
* ``make notes GRADE=900`` from this run's build wrote the grade's tables
  in ``doc/generated`` unchanged, and ``make notes`` with
  ``NOTES_CLUSTER=twe_cluster_eco1`` wrote the 850 MHz tables unchanged
  (they name run release-1.3, whose layouts these are). The drop maps were
  not drawn again.

Grade figures
-------------

All from this run: sign-off's report.json of each design and the own
check lines.

=====================================  ==================  ==================
figure                                 850 MHz             900 MHz
=====================================  ==================  ==================
tile setup, SS / hold, FF              +53.5, +10.2        +45.5, +8.2
top setup, SS / hold, FF               +135.8, +7.0        +81.1, +5.8
flat timing setup SS / hold FF         +71.3, +7.0         +81.5, +5.8
skew over 42,072 registers, SS / FF    24.6, 21.8 ps       23.6, 18.4 ps
static drop, tile / top                0.16, 0.90%         0.13, 0.95%
tile utilization after routing         65.3%               65.6%
SLVT share, tile / top                 2.3, 3.0%           3.8, 2.3%
RVT and LVT share, tile                91.6, 6.1%          87.2, 9.0%
RVT and LVT share, top                 92.7, 4.3%          89.4, 8.2%
leakage at TT, tile                    18.3 uW             23.7 uW
leakage at TT, cluster (sign-off)      2.35 mW             2.34 mW
tile power at TT, workload             3.99 mW             4.21 mW
cluster power at TT, sign-off          125.7 mW            132.4 mW
standard cells, full load              36.51 mW            37.97 mW
standard cells, idle (ratio)           2.64 mW (7.2%)      2.57 mW (6.8%)
standard cells, two tiles (ratio)      11.30 mW (30.9%)    11.62 mW (30.6%)
crosstalk bound, tile setup / hold     +7.6, +2.0          +5.4, +3.4
crosstalk bound, top setup / hold      +8.1, +2.0          +9.2, +1.3
placed instances, tile / cluster       21,832 / 210,251    22,672 / 215,569
hand-off read-back, tile / top         1.6, 1.3 ps         0.3, 0.4 ps
throughput                             6.8 G/s             7.2 G/s
=====================================  ==================  ==================

The 850 MHz column is release 1.2's tile and ECO 1's cluster. Standard
cell power is the power check's (top cells and eight tiles, at TT, on the
final netlists with the bench's activity); the grade's bench runs the core
clock at 1.112 ns (see the README's open items). The grade's worst top
path is the neighbour request into ``u_neighbor`` (+81.1 ps), which keeps
647 ps outside the cluster, and its worst tile path is the root clock
gate's enable from ``cfg_valid`` (+45.5 ps). By path class on the grade
tile's final layout (``make paths`` on the same layout in run
release-1.4-rc2): E1 +141.5 ps, E2 +104.0 ps, out of E2 +257.6 ps, to
outputs +168.8 ps. The SRAMs' power in the grade's sign-off is the locked
full-access estimate scaled to 900 MHz (3.18 and 2.12 mW). The grade's
tile abstract has the 850 MHz tile's outline, pins, pin shapes and pin
order (abstract_pins, 0 lines differ in 379 pins).

Notes
-----

* The release 1.2 cluster was signed off again but not handed off, and
  its own checks were not run, since release 1.4 hands off ECO 1's cluster
  at 850 MHz. Its layout is byte for byte release 1.2's.
* ``make paths`` was not run in this run; the path classes above come from
  run release-1.4-rc2, whose grade tile ``final.def`` is byte for byte
  this run's.
* The own checks of the grade print the level's name (``twe_tile.*``,
  ``twe_cluster.*``) but for abstract_pins; each read the grade's
  folders, as its command line in the log shows.
* The weaknesses listed in the README stand.
