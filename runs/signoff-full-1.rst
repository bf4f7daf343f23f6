signoff-full-1: make signoff from a clean checkout
==================================================

``make signoff`` at commit 1345cbd, in a fresh clone with an empty build
folder and an empty HOME, on 15 cores. It rebuilt the tile from synthesis to
GDS, ran the tile's whole sign-off, wrote the tile's views, rebuilt the
cluster against them, ran the cluster's whole sign-off and then the own
checks. It took 65 minutes 48 seconds and ended with exit status 2.

Both levels gave SIGNOFF PASS, and the record check of each found every
figure equal to the one recorded in ``runs/signoff.csv`` from
twe_tile-signoff-3 and twe_cluster-signoff-4. The tile's final DEF and
netlist were byte for byte those of the build that was signed off, so the
flow repeats exactly at its pinned thread counts.

::

    SIGNOFF PASS twe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS twe_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    CHECK twe_cluster.top_instances: FAIL 47413/15000=3.161 0.75..1.25
    CHECK twe_cluster.flat_setup_SS: PASS 41.5 >=0
    CHECK twe_cluster.flat_hold_FF: PASS 6.5 >=0

What failed
-----------

* The top's instance count, a miss already listed in ``signoff/pending``.
  The make target fails on it, as it should.
* The own checks ran for the cluster only. The target passed ``LEVEL`` twice
  on one make line, and make keeps the last value, so the tile's checks
  (SLVT, instances, utilization, scan shift) and the cluster's scan shift did
  not run. The four-state check was not part of the target.
* The power ratios were still the estimate on the eight tiles' netlists.

Fixes that followed
-------------------

* Each level's checks run in a make of their own, the cluster's include the
  scan shift, and the four-state check joins them (commit d3dbf06).
* The power ratios are taken on the final netlists of both levels
  (commit c7adc1f).
* ``make signoff`` ends with the hand-off views of both levels, the cluster's
  abstract and timing models included (commit 44b5eef).

The run that followed is signoff-full-2.
