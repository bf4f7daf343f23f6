release-1.4-rc2: make signoff RELEASE=1 from a clean checkout at ef975fd
=========================================================================

This is the second release run of the grade. It did not make release 1.4;
run release-1.4 did, at a later commit.

``make signoff RELEASE=1`` at commit ef975fd, in a fresh clone with an
empty build folder, an empty HOME and the lock beside it, on 15 cores. It
built all five designs from synthesis to GDS and ran the whole sign-off of
each under the release bars: the tile and the release 1.2 cluster, ECO 1 on
that cluster (``make eco``), and the 900 MHz grade's tile and cluster. The
two grades were built side by side, and the three cluster sign-off runs
and both flat timing runs took turns on the queue. It then wrote the
hand-off of both tiles, ECO 1's cluster and the grade's cluster and ran
every own check on the four. It ended with exit status 2 after 132
minutes, on one miss (below). During its first 28 minutes a CI trial of the
same commit ran beside it and passed, and after that only documentation
edits and a rerun of the missed check.

Five designs gave SIGNOFF PASS under the release bars with the lock
compared, and the record check of each found every figure within 2% of the
one recorded. The own checks of the 850 MHz tile and of both levels of the
grade passed, every one. ECO 1's own power check failed as not measured
(below), so the make failed and release 1.4 is not made.

The release rebuilt the 850 MHz grade exactly: the tile's, the release 1.2
cluster's and ECO 1's ``final.def`` are byte for byte those of run
release-1.3. The record check of each design found every figure within 2%
of ``runs/signoff.csv``. The grade's figures there were recorded from the
build of a first release run at de99e70, which stopped on two faults that
commit ef975fd mends (below).

::

    SIGNOFF PASS twe_tile_900: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS twe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS twe_cluster_900: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS twe_cluster_eco1: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS twe_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    CHECK twe_cluster.power: FAIL not measured: [Errno 2] No such file or directory: 'build/twe_cluster_eco1/checks/power/workload.top.saif'
    make[4]: *** [scripts/checks.mk:323: build/twe_cluster_eco1/checks/power/two_tiles.top.bound.saif] Error 1

First release run (release-1.4-rc1)
-----------------------------------

A first ``make signoff RELEASE=1`` at commit de99e70 (run release-1.4-rc1) gave SIGNOFF PASS for
both tiles, and two faults:

* The grade tile's own check abstract_pins ran before the 850 MHz tile's
  hand-off existed and failed as not measured (``No such file or directory:
  'build/handoff/twe_tile/twe_tile.lef'``). The grade tile's hand-off now
  waits for the 850 MHz tile's.
* The grade cluster's record check failed on three figures (cell area
  4,185.4 against 4,578.7 um2, power 132.4 against 99.5 mW, wire 537,950
  against 552,097 um). The recorded figures came from a development run on
  the earlier grade tile, whose power check ran before the tile's own run
  had passed and so counted no tile power. They were recorded again from
  that release build with ``--only size,placement,routing,power,slack
  --record``, for both levels of the grade.

That run was stopped during ECO 1's sign-off run. A partial run beside it
was killed by the kernel for memory (its routing check, which this record
does not use).

Grade figures
-------------

=====================================  ============  ============
figure                                 850 MHz       900 MHz
=====================================  ============  ============
tile setup, SS / hold, FF              +53.5, +10.2  +45.5, +8.2
top setup, SS / hold, FF               +135.8, +7.0  +81.1, +5.8
flat timing setup SS / hold FF         +71.3, +7.0   +81.5, +5.8
skew over 42,072 registers, SS         24.6 ps       23.6 ps
tile port registers around the mean    10.2 ps       9.1 ps
static drop, tile / top                0.16, 0.90%   0.13, 0.95%
tile utilization after routing         65.3%         65.6%
SLVT share, tile / top                 2.3, 3.0%     3.8, 2.3%
RVT and LVT share, tile                91.6, 6.1%    87.2, 9.0%
RVT and LVT share, top                 92.7, 4.3%    89.4, 8.2%
leakage at TT, tile                    18.3 uW       23.7 uW
leakage at TT, cluster top cells       2.35 mW       2.34 mW
tile power at TT, workload             3.99 mW       4.21 mW
crosstalk bound, tile setup / hold     +7.6, +2.0    +5.4, +3.4
crosstalk bound, top setup / hold      +8.1, +2.0    +9.2, +1.3
idle and two-tile power ratios         see below     6.8%, 30.6%
placed instances, tile / cluster       21,832 / ...  22,672 / 215,569
throughput                             6.8 G/s       7.2 G/s
=====================================  ============  ============

The 850 MHz column is ECO 1's cluster and release 1.2's tile, whose
layouts are byte for byte those of run release-1.3, so its figures are
those of that run. The grade's worst top path is the neighbour request
into ``u_neighbor`` (+81.1 ps), which keeps 647 ps outside the cluster,
and its worst tile path is the root clock gate's enable from
``cfg_valid`` (+45.5 ps). By path class on the grade tile's final layout
(``make paths``): E1 +141.5 ps, E2 +104.0 ps, out of E2 +257.6 ps, to
outputs +168.8 ps. The SRAMs' power in the grade's sign-off is the locked
full-access estimate (3.18 and 2.12 mW).

Not checked
-----------

* ECO 1's own power check (idle and two-tile ratios) was not measured in
  this run. The bound of the two_tiles run read the workload's activity
  file, which the rule did not name as a prerequisite, and under the
  parallel schedule it started first. The own checks of release 1.3 ran
  one after another and did not meet it. Commit 9e13a3a names the
  prerequisite. The check was started again alone on this build, without
  the fix and without ``-j``, as ``make check_power`` with ECO 1's folders
  and its own output folder (``build/twe_cluster_eco1/checks_rerun``). It
  passed: idle ratio 0.072 (at most 0.15), two-tile ratio 0.309 (at most
  0.42). That rerun is not part of the release run.
* ECO 1's other own checks passed in the run: SLVT share, instances, scan
  shift, channels, latency, the floorplan rules, the hand-off read-back,
  the crosstalk bound (setup +8.1 ps, hold +2.0 ps), flat timing (setup
  +71.3 ps at SS, hold +7.0 ps at FF, skew 24.6 ps) and xcheck.
* The CI trial that ran beside the run took 27 min 47 s, over the 20 min
  aimed at, because it shared the machine. Alone it took 15 min 27 s at
  commit e5e0e5d.
