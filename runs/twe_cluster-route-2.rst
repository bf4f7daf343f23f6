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

Flat clock arrival
------------------

The table above takes a tile's registers as its pin arrival plus the clock
tree path of its timing view. We also timed this layout flat in OpenSTA:
the cluster's and the tile's final netlists from sign-off, each with its
extracted parasitics (the tile's under each ``u_tile_N``), and the cluster's
functional SDC after the tree. Arrivals are midway between early and late.

==============================  ================  ================
figure                          SS                FF
==============================  ================  ================
top registers, mean             627.7 ps          361.5 ps
tile registers, mean per tile   647.5 to 650.9    361.9 to 364.4
tile to tile, between means     3.4 ps            2.5 ps
all tile registers, spread      636.7 to 660.6    352.1 to 370.7
==============================  ================  ================

The top's mean here includes the 18 SRAM clock pins. The tiles' registers
lie 20 to 23 ps after the top's at SS and within 3 ps at FF, and the
registers of all eight tiles lie within 24 ps of each other.

Not checked here
----------------

* The flat run is a measurement of ours, outside the flow and outside
  sign-off, which times the tiles by their views.
* The grid script asked for three M8 and M9 straps a rail under each bump
  line, and this grid held three for VDD and one for VSS. twe_cluster-ir-1
  has the effect on the drop and the fix, which came after this run.
