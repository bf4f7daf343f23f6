twe_cluster-place-4: cluster placed with the routed tile's views
================================================================

The tile's abstract and its SS, TT and FF timing views, written from its
routed database, replaced the earlier views. The cluster was synthesized
against the tile's Liberty and taken to a legal placed database in
``build/twe_cluster`` at SS, with scan flops, the RTL's clock gates, 5%
derates, the 10% SRAM derate, 35 ps of setup uncertainty and every port
budget. Clocks are ideal. The outline and macro positions are those of
twe_cluster-place-3, since the tile's size did not change.

Results
-------

======================================  ==================
figure                                  value
======================================  ==================
die                                     274.54 x 412.56 um
placed instances (taps included)        36,695
logic cells (taps and macros aside)     24,069
registers (all scan flops)              7,006
clock gates                             98
placed cell area                        4,275.6 um2
SLVT share of logic cells               8.1%
setup WNS / TNS (SS, ideal clocks)      +166.0 ps / 0
hold WNS (ideal clocks)                 +29.6 ps
global placement overflow               0.0997
======================================  ==================

The worst ``clk`` path now leaves a tile. The tile's view puts its
registers about 240 ps behind its clock pin, and with ideal clocks the
router takes that insertion as balanced by the top's tree::

     -238.4 -238.4   clock network delay (ideal)
      483.2  244.7 v u_tile_7/scan_out[2] (twe_tile)
       50.8  336.8 v rebuffer2524/Y (BUFx2_ASAP7_75t_SL)
       49.7  386.5 v output10926/Y (BUFx2_ASAP7_75t_L)
             387.0 v scan_out[2] (out)
     -588.0  553.0   output external delay
              166.0   slack (MET)

Cause and fix
-------------

Two things needed care, and neither is a fault of the layout:

* Synthesis of the cluster stops once the tile's Liberty exists, because
  the RTL list also holds the tile's own sources
  (``the library has a cell 'twe_tile', which takes the place of this
  text``). This run gave synthesis the RTL without ``rtl/twe_tile*.sv``.
* A plain timer on the same placed DEF, with ideal clocks, reported the tile
  inputs up to 412 ps short. The clock net is not buffered before the tree,
  so its estimated slew at the tile pins lies far beyond the view's table
  and the tile's clock insertion read as 836 ps instead of 240 to 300 ps.
  That figure means nothing until the tree is built, and the flow's own
  timer does not show it.

Not checked
-----------

* Hold, skew and the SRAM clock taps: no clock tree yet.
* Routing, DRC and the IR run with the tile's power.
* The cluster's own scan flops are in no chain yet, and ``check_floorplan``
  fails its layer rule on the supply straps on M8 and M9, which the plan
  puts there.
* Early sign-off with ``signoff/twe_cluster.toml`` on ``synth.v`` fails only
  ``sdc``, for want of the port model and the scan ports' functional budget
  in that configuration (twe_cluster-place-3 gives the entries). A copy of
  the configuration with those two entries gave SIGNOFF PARTIAL on
  ``placed.def``, with lock, placement, exceptions, constrained and sdc
  passed in both modes.
