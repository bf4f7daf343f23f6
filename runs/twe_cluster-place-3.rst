twe_cluster-place-3: cluster placed with the tile's placed size and timing
==========================================================================

The tile came out of its own placement at 77.17 x 83.70 um, taller than the
plan's 76 um, and its first abstract and timing views were not written yet.
We wrote views of the tile's placed database (ideal clocks, SS, TT and FF,
from its SDC without the driving cell) outside the repository and took the
cluster with them from synthesis to a legal placed database at SS, with the
scan swap, the RTL's clock gates, 5% derates, the 10% SRAM derate, 35 ps of
setup uncertainty and every port budget. Clocks are ideal.

Floorplan
---------

The floorplan script derives every position from the tile's and the SRAMs'
outlines, so the taller tile moved the row pitch and the outline and nothing
else:

==========================================  ==========================
item                                        figure
==========================================  ==========================
die and core                                274.54 x 412.56 um
row pitch (tile and channel)                83.70 + 10 = 93.70 um
tile columns (R0, MY)                       x = 0 and 197.37 um
delay SRAM columns (MY, R0)                 x = 87.17 and 170.61 um
instruction SRAM column (R0 and MY)         x = 128.89 um
tile rows                                   y = 0.77, 94.46, 188.35, 282.05 um
log SRAMs                                   y = 368.35 um
host pins (north), scan pins (south)        x = 103.89 to 170.61 um
neighbour pins (west)                       y = 179.21 to 187.21 um
==========================================  ==========================

With the plan's 70 x 76 um tile the outline was 260.17 x 389.88 um
(twe_cluster-place-1). The larger tile adds 14.4 um to the width and 22.7 um
to the height, 12% of the cluster's area.

Results
-------

======================================  ==================
figure                                  value
======================================  ==================
placed instances (taps included)        37,973
registers (all scan flops)              7,006
clock gates                             98
placed cell area                        4,615.7 um2
SLVT share of logic cells               4.6%
setup WNS / TNS (SS, ideal clocks)      +193.4 ps / 0
hold WNS (ideal clocks)                 +30.8 ps
global placement overflow               0.099
======================================  ==================

The worst ``clk`` path is the BIST's background bit on the instruction SRAMs'
shared write data, which reaches all eight SRAMs of the centre column, 370 um
tall, through a chain of buffers::

      47.1   47.1 ^ u_bist.element[0]$_SDFFE_PP0P_/QN (SDFHx4_ASAP7_75t_SL)
      27.1  210.3 ^ _18777_/Y (AND2x4_ASAP7_75t_SL)
      66.7  428.3 ^ load_slew12005/Y (BUFx5_ASAP7_75t_R)
      83.9  896.1 ^ rebuffer6920/Y (BUFx2_ASAP7_75t_R)
            897.6 ^ u_imem_0.u_ram/wd_in[25] (fakeram_256x64)
     -50.0 1091.0   library setup time
             193.4   slack (MET)

The send FIFO's words into ``host_tx_data`` keep 213 ps under the 1,176 ps
crossing bound, and the crossbar hops between tiles are no longer near the
top of the list, since the tile's own port registers leave the hop most of
the cycle.

Early sign-off on ``placed.def``, with a configuration of our own that names
the tile's views and adds the port model and the functional budget of the
scan ports (see below), gave SIGNOFF PARTIAL: lock, placement (taps),
exceptions, constrained and sdc passed in both modes.

Cause and fix
-------------

Nothing failed in this run. Two things were found on the way:

* The stage hashes do not cover the tile's LEF and Liberty, so a new tile
  view does not redo the cluster's floorplan. We removed the floorplan stamp
  by hand to force the run.
* Sign-off's ``sdc`` check fails the SDC's driving cell and load, and the
  functional delays on ``scan_in[7:0]`` and ``scan_out[7:0]``, unless the
  configuration lists them. It passed once these entries were added::

      [[timing.port]]
      name = ["*"]
      driver = "BUFx2_ASAP7_75t_R"
      load_ff = 4

      [[timing.port]]
      name = ["scan_in*", "scan_out*"]
      modes = ["func"]
      input_pct = [0, 50]
      output_pct = [0, 50]

  A tile with views for SS and FF alone stops the sdc, exceptions and
  constrained checks (no entry for TT), so the tile's views must include TT.

Not checked
-----------

* Timing inside the tiles, and the tile's clock insertion, which these views
  take as ideal.
* Hold, clock slew and skew: no clock tree yet.
* Routing, DRC and the IR run with the tile's own power.
* The cluster's scan chains are not stitched. Chains 0 to 7 pass through the
  tiles by the RTL, the top's own flops are not in any chain yet.
