release-1.2: make signoff RELEASE=1 from a clean checkout
=========================================================

``make signoff RELEASE=1`` at commit bb21745 (tag ``v1.2``), in a fresh
clone with an empty build folder and the lock beside it, on 15 cores with
no other run beside it (only the drop maps and tables of the integration
notes were drawn from its reports near the end). It rebuilt both levels
from synthesis to GDS, ran both whole sign-off runs under the release
bars, wrote the hand-off of both levels, read both back and ran every own
check. It ended with exit status 0 after 1 hour 52 minutes, against 1 hour
26 minutes for release 1.0 on a quiet machine (release 1.1 ran beside CI
trials). Most of the difference is in the own checks: the flat check now
also searches the port paths, and took about 9 minutes a corner.

Both levels gave SIGNOFF PASS, with the lock compared, and the record check
of each found every figure equal to the one recorded from the whole runs
record-1.2 on the layouts of run crosstalk-3. The release rebuilt those
layouts exactly: its ``final.def`` of each level is byte for byte the
file that the record runs read. CI passed on the same commit in 11
minutes. Excerpts of both reports and every own check's result line are in
``release-1.2.txt``.

::

    SIGNOFF PASS twe_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS twe_cluster: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    CHECK twe_cluster.instances: PASS 210130/207000=1.015 0.75..1.25
    CHECK twe_cluster.idle_power_ratio: PASS 0.072 <=0.15 (bound with x as full-load toggling 0.116)
    CHECK twe_cluster.two_tiles_power_ratio: PASS 0.309 <=0.42 (bound with x as full-load toggling 0.341)
    CHECK twe_tile.handoff_setup_func_SS: PASS 1.6 <=2 (55.0 ps read back, 53.5 ps at sign-off, check_setup clean)
    CHECK twe_cluster.handoff_setup_func_SS: PASS 0.9 <=2 (134.6 ps read back, 135.6 ps at sign-off, check_setup clean)
    CHECK twe_tile.crosstalk_setup_func_SS: PASS 7.6 >=0 (coupling x2 late, x0 early; 53.5 ps at sign-off, check_setup clean, loaded in 63 s, timed in 9 s)
    CHECK twe_tile.crosstalk_hold_func_FF: PASS 2.0 >=0 (coupling x2 late, x0 early; 10.2 ps at sign-off, check_setup clean, loaded in 63 s, timed in 11 s)
    CHECK twe_cluster.crosstalk_setup_func_SS: PASS 8.1 >=0 (coupling x2 late, x0 early; 135.6 ps at sign-off, check_setup clean, loaded in 52 s, timed in 7 s)
    CHECK twe_cluster.crosstalk_hold_func_FF: PASS 2.0 >=0 (coupling x2 late, x0 early; 7.0 ps at sign-off, check_setup clean, loaded in 58 s, timed in 9 s)
    CHECK twe_cluster.flat_setup_SS: PASS 71.3 >=0 (every path, ports included)
    CHECK twe_cluster.tile_skew_SS: PASS 24.6 <=100 (42072 registers)
    CHECK twe_cluster.flat_hold_FF: PASS 7.0 >=0 (every path, ports included)
    CHECK twe_cluster.tile_skew_FF: PASS 21.8 <=100 (42072 registers)
    XCHECK PASS

What changed since release 1.1
------------------------------

=====================================  ================  ================
figure                                 release-1.1       release-1.2
=====================================  ================  ================
tile setup (SS) and hold (FF)          +56.6, +3.8 ps    +53.5, +10.2 ps
top setup (SS) and hold (FF)           +122.7, +10.7 ps  +135.6, +7.0 ps
tile cell area                         4,016.2 um2       3,991.9 um2
tile power                             3.946 mW          3.994 mW
tile drop, worst rail                  0.17%             0.16%
top drop, worst rail                   0.91%             0.90%
cluster power behind the drop          125.4 mW          125.7 mW
tile and top SLVT share                2.3%, 0.9%        2.3%, 3.0%
tile placed instances                  22,233            21,832
tile hold buffers                      1,401             1,012
top placed cells                       45,197            35,456
top hold buffers                       13,901            3,973
cluster placed instances               223,079           210,130
standard cells, full load              35.97 mW          36.51 mW        
standard cells, idle (ratio)           2.46 mW (6.8%)    2.64 mW (7.2%)  
standard cells, two tiles (ratio)      11.03 mW (30.7%)  11.29 mW (30.9%)
flat skew, SS and FF                   63.7, 52.1 ps     24.6, 21.8 ps
flat setup (SS) and hold (FF)          +76.5, +4.3 ps    +71.3, +7.0 ps
crosstalk bound, tile setup/hold       -29.7, -17.6 ps   +7.6, +2.0 ps   
crosstalk bound, top setup/hold        -22.3, -64.8 ps   +8.1, +2.0 ps
=====================================  ================  ================

The standard-cell power is that of the project's power check (the
README's ratios), at TT on the final netlists with the testbench's
activity. Release 1.1's figures are from the same check on its layouts
rebuilt from commit c3317c2, which gave release 1.1's figures throughout.
It rose by 1.5% at full load although the top lost about 10,000 hold
buffers: those sat on paths that seldom toggle, while the tiles' wider
clock spacing and hold buffers lengthened their wire by 4.9% and the tile's power rose from
3.946 to 3.994 mW, which eight tiles multiply.

The layout changes are the extraction as sign-off's in every routed stage,
the hold margins of 5 ps, the wider spacing on the upper clock nets and the
hold repair under the crosstalk bound (runs clock-coupling-1 and
crosstalk-3). They took about 10,000 hold buffers off the top and 400
cells off each tile, and the bound now passes at both levels. The flat
skew fell back with the tiles' clock trees: release 1.1's tile had one
entry gate's output net detoured by global routing to 2.87 times its pin
box (``_05322_``, run flat-skew-1), and ``make clock_detours`` finds no
three-pin clock net above 1.84 times its box in this tile. That was not
the aim of a change; the report now shows such a detour.

What failed or was not checked
------------------------------

* Nothing failed. The standard-cell power did not fall with the hold
  buffers, as above.
* The router's timer reads setup under the crosstalk bound lower than
  OpenSTA on cells behind heavily coupled nets, so the ``eco`` stage's own
  setup figure under the bound (-5.1 ps at the top) is pessimistic against
  the check's +8.1 ps (run crosstalk-3).
* The crosstalk bound gives port paths no common-path credit and judges
  hold at FF only; it is a bound on delay and analyses no glitches.
* The SRAMs' timing and power rest on typical-only views and are
  estimates, as before.
