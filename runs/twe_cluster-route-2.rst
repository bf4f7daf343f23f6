twe_cluster-route-2: routed cluster
====================================

The cluster went from RTL to a filled, routed layout and its GDS, with the
tile's routed views and GDS. The first detailed route left violations at
the north edge. Once the pins kept clear of the straps, it routed clean.

Cause and fix
-------------

All 28 router violations lay at the north edge, between host link pins and
VSS, every 5.4 um along the edge::

    violation type: Short  srcs: net:host_tx_data[5] net:VSS  bbox = (151.4400, 412.4690) - (151.4640, 412.5600) on Layer M5
    Violations left: 6 Metal Spacing on M5, 6 Short on M5, 5 Lef58EolKeepOut on M4, 4 Corner Spacing on M4, ...

The M5 straps of the grid run up to the die edge, and the pins are placed
before the grid, so some pins sat on strap tracks. The floorplan now keeps
a stretch of 0.2 um beyond each M5 strap pair free of pins on the north and
south edges. The pins still fit within the spine, since M5 has a 48 nm
pitch.

Results
-------

=========================================  =============  =============
figure                                     first route    second route
=========================================  =============  =============
router violations                          28             0
nets touching another net's metal          6              0
global route overflow at the end           0              0
=========================================  =============  =============

The second route, timed on extracted parasitics:

=========================================  ==================
figure                                     value
=========================================  ==================
die                                        274.54 x 412.56 um
cell area (fill and taps aside)            5,164 um2
instances, fill included                   873,149
setup WNS / TNS at SS                      +127.7 ps / 0
setup WNS at FF                            +304.7 ps
hold WNS at SS / FF                        +23.7 ps / +6.3 ps
top registers, mean clock arrival          622.2 ps SS, 356.8 ps FF
tile registers against that mean           +22.9 ps SS, +2.3 ps FF
tile to tile                               3.2 ps SS, 1.8 ps FF
SRAM clock lead on the mean                66.5 to 73.7 ps SS
port registers of clk around their mean    within 10.9 ps
port registers of host_clk                 within 3.7 ps
=========================================  ==================

A stage run takes seconds here. From synthesis to ``final`` the cluster
took about three minutes, and the GDS another one and a half.

Not checked here
----------------

* The tile figures come from the tile's pin arrival and the clock tree
  path of its timing view. A flat timing run with the tiles' own netlists
  and parasitics is in the sign-off record.
* The grid script asked for three M8 and M9 straps a rail under each bump
  line, and this grid held three for VDD and one for VSS. twe_cluster-ir-1
  has the effect on the drop and the fix, which came after this run.
