twe_cluster-route-3: fill beside the SRAMs and the VSS straps
==============================================================

The first whole sign-off of the routed cluster (twe_cluster-signoff-2)
failed ``lvs`` on wells, and the drop analysis (twe_cluster-ir-1) found too
few VSS straps. Both were fixed in the layout, and the cluster was built
again from the floorplan.

Cause and fix
-------------

``lvs`` found n-wells with no tap::

    fail wells: 606 n-wells reach no tap (fill every row): 158.112,361.53 um, 158.112,360.99 um, ...

The floorplan holds a 4 um strip beside each SRAM's pin edge at half
density, for the SRAM inputs' hold buffers. The filler step skips
placement blockages, so those strips kept their gaps. In the logic strips,
which are 21 um wide with a tap only at each row end, the wells of the rows
between the strips were then cut off from both taps. The ``final`` stage
now removes the placement blockages before it fills.

The grid script drew the M8 and M9 straps under each bump line in three
pairs. The tool dropped the first strap of each later pair, next to the
last strap of the pair before, so VSS had one strap a line and VDD three.
Each line's six straps are now drawn in one call.

=========================================  ============  ============
figure                                     route-2       route-3
=========================================  ============  ============
n-wells with no tap (sign-off)             606           0
M9 straps, VDD / VSS                       15 / 5        15 / 15
instances, fill included                   873,149       1,026,302
setup WNS / TNS at SS                      +127.7 / 0    +127.2 / 0
hold WNS at FF                             +6.3 ps       +6.3 ps
router violations                          0             0
=========================================  ============  ============

The clock figures moved by under 4 ps. The second sign-off run
(twe_cluster-signoff-3) judges this layout.

Not checked here
----------------

* The wells were also counted by a script of our own on the GDS (n-well
  polygons that touch no tap cell): 618 on the route-2 GDS, 0 on this one.
  It is not part of the flow.
