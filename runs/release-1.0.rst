release-1.0: make signoff RELEASE=1 from a clean checkout
=========================================================

``make signoff RELEASE=1`` at commit 4333645, in a fresh clone with an empty
build folder and a new, empty HOME, on 15 cores. It rebuilt both levels from
synthesis to GDS, ran both whole sign-off runs under the release bars
(``--release``, with nothing open in ``signoff/pending``), wrote the
hand-off of both levels, read both back and ran every own check, each
level's in a make of its own. It took 1 hours 26 minutes and ended with exit status
0.

Both levels gave SIGNOFF PASS, and the record check of each found every
figure equal to the one recorded in ``runs/signoff.csv`` from the earlier
whole runs twe_tile-signoff-4 and twe_cluster-signoff-6, whose layouts the
run rebuilt byte for byte. Excerpts of both reports and every own check's
result line are in ``release-1.0.txt``.

::

    SIGNOFF PASS twe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS twe_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    CHECK twe_cluster.top_logic_instances: PASS 15993/15000=1.066 0.75..1.25
    CHECK twe_cluster.idle_power_ratio: PASS 0.080 <=0.15 (bound with x as full-load toggling 0.121)
    CHECK twe_cluster.two_tiles_power_ratio: PASS 0.315 <=0.42 (bound with x as full-load toggling 0.345)
    CHECK twe_tile.handoff_setup_func_SS: PASS 0.0 <=2 (41.5 ps read back, 41.5 ps at sign-off, check_setup clean)
    CHECK twe_cluster.handoff_setup_func_SS: PASS 0.0 <=2 (177.9 ps read back, 177.9 ps at sign-off, check_setup clean)
    CHECK twe_cluster.flat_hold_SS: PASS 29.4 >=0
    CHECK twe_cluster.tile_skew_SS: PASS 34.1 <=100 (42072 registers)
    CHECK twe_cluster.flat_hold_FF: PASS 7.8 >=0
    XCHECK PASS

What changed since signoff-full-2
---------------------------------

==================================  ================  ================
figure                              signoff-full-2    release-1.0
==================================  ================  ================
tile power behind its drop          0.873 mW          3.864 mW
tile drop, VDD and VSS              0.048%, 0.059%    0.123%, 0.194%
top drop, VDD and VSS               0.960%, 0.858%    0.927%, 0.867%
cluster power behind the drop       101.7 mW          124.9 mW
top setup (SS) and hold (FF)        +138.6, +6.5 ps   +177.9, +7.8 ps
top placed instances                47,413            34,952
top logic cells                     15,979            15,993
top repair buffers                  14,984            1,703
top hold buffers                    2,897             3,585
top SLVT share                      14.6%             3.4%
cluster placed instances            220,599           208,138
tile control mutants                90%               100% (90% at a
                                                      release)
cluster lines and branches          98.8%, 98.1%      100%, 100%
idle and two-tiles power ratios     6.9%, 30.7%       8.0%, 31.5%
==================================  ================  ================

The causes and fixes are in the records full-load-ir-1 (the tile's power
window), twe_cluster-place-5 (the router's crosstalk cures off at the top,
no buffers kept from placement, wires estimated on M4 and M5) and
bench-closure-1 (the clock gate check, the link reset cases and the
exclusions). The top's core now stops one row short of its north and south
edges, so no rail, cell or strap reaches past the outline, and its repair on
global routes cuts nets over 250 um, which kept the delay SRAMs' address
nets within their slew limit once extracted. The power ratios rose because
the top's new clock tree (840 cells against 777) draws more, 1.99 against
1.52 mW at idle and 2.12 against 1.64 mW at full load, while the top's
logic at full load, with fewer buffers, draws less (1.11 against 1.51 mW).

What failed or was not checked
------------------------------

* Under the release bars the tile's two control mutants survive again
  (control 90% against 70%), since the clock gate check that catches them is
  an extra bench, which a release does not count.
* The own power check leaves out the logic that the SRAMs' outputs alone
  drive (0.9 mW of the top's 5.5 mW in sign-off); with that added the ratios
  are 10.2% and 33.1%.
* DRC covers the windows that sign-off draws (its note gives the count), not
  the whole die, and the SRAMs are black boxes without layout.
