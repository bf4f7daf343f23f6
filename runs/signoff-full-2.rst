signoff-full-2: make signoff from a clean checkout
==================================================

``make signoff`` at commit 08cb2b2, in a fresh clone with an empty build
folder and an empty HOME, on 15 cores. It rebuilt both levels from synthesis
to GDS, ran both whole sign-off runs, wrote the hand-off of both levels and
ran every own check, each level's in a make of its own. It took 73 minutes
35 seconds and ended with exit status 2, on the one listed miss.

Both levels gave SIGNOFF PASS, and the record check of each found every
figure equal to the one recorded in ``runs/signoff.csv``. The layouts are
those of signoff-full-1 and of the earlier stage runs, since the flow repeats
exactly. Excerpts of both reports and every own check's result line are in
``signoff-full-2.txt``.

::

    SIGNOFF PASS twe_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
    SIGNOFF PASS twe_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    CHECK twe_cluster.top_instances: FAIL 47413/15000=3.161 0.75..1.25
    CHECK twe_cluster.idle_power_ratio: PASS 0.069 <=0.15
    CHECK twe_cluster.two_tiles_power_ratio: PASS 0.307 <=0.42
    CHECK twe_cluster.tile_skew_SS: PASS 24.2 <=100 (42072 registers)
    XCHECK PASS

Power ratios on the final netlists
----------------------------------

This is the first run with the ratios on the final netlists of both levels.
Standard-cell power at TT, with the activity of the bench runs simulated on
the cluster's final netlist and the tile's final netlist in all eight
instances, and the parasitics of the two sign-off runs:

=========  ==========  ===========  ==========  =====
run        top (mW)    tiles (mW)   total (mW)  ratio
=========  ==========  ===========  ==========  =====
workload   4.578       30.958       35.536      1
idle       2.307       0.147        2.453       0.069
two_tiles  3.052       7.857        10.909      0.307
=========  ==========  ===========  ==========  =====

The estimate on the tiles alone had given 0.5% and 25.4%. At idle the top's
clock tree and its ungated registers (host link pointers and synchronizers,
run control, fetch counter) are nearly all of the power, as the plan
expected (about 6% idle, 31% for two tiles).

Signals at X for part of a window count as not toggling. The idle run has
the most of them: 31,833 of the 364,791 signals in the top's activity file,
which also holds each tile's own nets. Where they lie was not analysed
further, so their share of the top's cell pins is not known.

What failed or was not checked
------------------------------

* The top's instance count, 47,413 against about 15,000, listed in
  ``signoff/pending`` with its breakdown. The make target fails on it.
* The tile's two control mutants survive, as in every earlier run (90%
  against 70%).
* The hand-off views were written but not read back by any tool beyond the
  cluster's own sign-off, which reads the tile's.
