twe_cluster-place-1: first floorplan of the cluster
===================================================

The cluster was taken from its synthesized netlist to a legal placed database
at the SS corner, with the scan swap, the clock gates of the RTL, 5% derates,
35 ps of setup uncertainty and the port budgets of both clocks. Clocks are
ideal. The tile's abstract did not exist yet, so the tiles were a stand-in
outline of 70.00 x 76.14 um with its pins on the east edge as the interface
note lists them and a fixed 380 ps of port timing inside the tile. Slack into
and out of the tiles is therefore an estimate, and the stand-in is not part of
the repository.

Floorplan
---------

The floorplan script found the 26 macros by master and name and placed them
as the plan's floorplan section sets out:

==========================================  ==========================
item                                        figure
==========================================  ==========================
die and core                                260.17 x 389.88 um
row pitch (tile and channel)                76.14 + 10 = 86.14 um
tile columns                                x = 0 and 190.17 um
delay SRAM columns                          x = 80.00 and 163.44 um
instruction SRAM column                     x = 121.72 um
first tile row                              y = 4.61 um
log SRAMs                                   y = 345.70 um
host pins (north), scan pins (south)        x = 96.72 to 163.44 um
neighbour pins (west)                       y = 167.87 to 175.87 um
==========================================  ==========================

Cause and fix
-------------

The first run stopped in detailed placement::

    [WARNING DPL-9532] 4060 of them are fixed and lie under a placement
    blockage, first PHY_EDGE_ROW_1_2_Right_2889.
    [ERROR DPL-0033] detailed placement checks failed during check placement.

The half-density strips that keep room for hold buffers beside each SRAM's
pin edge started at the edge of the 2 um macro halo, which is exactly where
the end caps of the cut rows sit. We now start each strip one end cap and one
site further out. The end caps stay where tapcell put them and the strips
still cover 4 um in front of every SRAM pin.

=====================  =================  =================
figure                 before             after
=====================  =================  =================
placed stage           failed (DPL-0033)  legal
setup WNS, placed      n/a                +84.8 ps
setup TNS, placed      n/a                0
hold WNS (ideal)       n/a                +35.0 ps
placed cell area       n/a                3,846.7 um2
=====================  =================  =================

The worst paths after placement are crossbar hops from one tile's ``xout`` to
another tile's ``xin`` across the spine (``u_tile_3`` to ``u_tile_0``, 277 ps
of top logic and wire between the two pins). The next worst group is the
send FIFO's read data into ``host_tx_data``, which crosses from ``clk`` to
``host_clk`` under the 1,176 ps bound and has 164 ps to spare.

Not checked
-----------

* Timing inside the tiles, and the tile port timing, which came from the
  stand-in.
* Hold, clock slew and skew: no clock tree yet.
* Routing, DRC and IR drop.
* Scan chains are not stitched.
