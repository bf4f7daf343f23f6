twe_cluster-place-5: the top's repair buffers
=============================================

The signed-off top (signoff-full-2) placed 47,413 instances, 14,984 of them
repair buffers, 8,640 of those for slew. Its longest nets run about 100 um
from the spine to a tile pin, or up to 370 um along the SRAM column, so we
broke the buffers down before changing anything. The cluster was then built
again from global placement to its GDS with three changes, and timed by
sign-off (slack and electrical only).

Breakdown
---------

``scripts/repair_breakdown.py`` follows each inserted buffer to the original
driver and loads of its net, and counts it by the class of the net, by the
net's length before repair (driver to farthest load, Manhattan, in
``chains.def``) and by the reason in its name. A repair buffer that
``chains.def`` already holds came from timed global placement. The same
script gave every count below::

    python3 scripts/repair_breakdown.py --def build/twe_cluster/final.def \
        --before build/twe_cluster/chains.def \
        --lef CELL_LEFS SRAM_LEFS build/twe_tile/twe_tile.lef

Before the change (hold buffers aside):

========================  =====  ======  =========  =====  ======  =========  ======
class                     slew   length  placement  setup  total   median um  driver
========================  =====  ======  =========  =====  ======  =========  ======
issue bus                 226    464     135        4      829     75         SRAM
delay bus                 10     33      6          0      49      36         SRAM
crossbar                  1,425  14      732        68     2,239   156        tile
configuration and hazard  1,375  16      866        33     2,290   73         tile
SRAM inputs               1,893  2       1,465      207    3,567   296        AO21x1
host link                 176    0       145        3      324     27         port
scan                      967    4       595        56     1,622   25         SDFHx1
others                    2,568  2       1,374      120    4,064   30         SDFHx1
total                     8,640  535     5,318      491    14,984
========================  =====  ======  =========  =====  ======  =========  ======

The median length and the most common driver are those of the nets that
hold a buffer. No buffer was for capacitance or fanout. 2,387 of the 14,984
sat on nets shorter than 50 um, and the issue and delay buses, driven by the
SRAMs' outputs (500 fF allowed), had 878.

Cause
-----

Almost none of the slew buffers answered a limit. In a trial that routed the
signed-off tree database globally, as the ``groute`` stage does, no pin came
near a limit before repair::

    Pin                                    Limit    Slew   Slack
    rebuffer3660/A                        320.00  137.05  182.95 (MET)
    _21935_/Y                              23.04    2.09   20.95 (MET)

The router's repair at global route also cures nets into or over hardened
blocks against crosstalk (8,031 nets in the signed-off run), which no limit
of the cluster states and sign-off does not time. With the cures off, the
trial's repair inserted nothing, and 130 slew buffers of the earlier stages
were left, against 8,640. The long-wire cuts of that step (415 of the 535)
went with them.

The 5,318 placement buffers are what timed global placement spends on the
clock and on limits at its rough wires (22% more cell area), and it keeps
them. The repair stage then buffers against the same limits on the finished
placement.

Placement and repair estimate signal wires at the platform's mean of all
layers (32.3 ohm/um, 0.173 fF/um). The long nets of the spine are routed
mostly on M4 to M6 (M4 20.3, M5 19.3, M6 11.9 ohm/um). On the signed-off
routes of 40 nets over 100 um in each class, up to their first buffer, the
crossbar ran 93% of its wire on M4 and M6, configuration and hazard 97%, and
the issue bus 66% on M4 and M5.

Fix
---

* The router's noise cures are off for the cluster, in a hook of its own
  beside the router's other settings.
* Global placement keeps none of its own buffers and sizes. Each scan output
  gets one buffer at its pin, which the chain stage connects to the end of
  its chain, as it did with the buffer that placement used to leave there.
* Global placement, repair, the placed stage and the tree estimate signal
  wires on M4 and M5 (``block(signal_wire_layers)``).

We did not assign layers to the buses, move their registers or plan
repeaters. After these three changes the global route showed one slew
violation to repair, the long nets were already routed on M4 to M6, and
setup kept 141.7 ps at sign-off, so nothing called for them.

Results
-------

Repair buffers of the new layout (hold aside):

==========================  ======  =====  ===========  ============
class                       before  after  after, slew  after, setup
==========================  ======  =====  ===========  ============
issue bus                   829     45     33           12
delay bus                   49      5      3            2
crossbar                    2,239   440    305          135
configuration and hazard    2,290   358    186          172
SRAM inputs                 3,567   546    279          267
host link                   324     3      2            1
scan                        1,622   351    148          203
others                      4,064   490    366          124
total                       14,984  2,238  1,322        916
==========================  ======  =====  ===========  ============

The same buffers by net length before repair:

==============  ======  =====
length, um      before  after
==============  ======  =====
under 25        1,134   21
25 to 50        1,253   123
50 to 100       2,738   180
100 to 200      3,269   675
200 and more    6,590   1,239
==============  ======  =====

The top as a whole, from ``make check_instances`` and the flow's reports:

====================================  ===========  ===========
figure                                before       after
====================================  ===========  ===========
placed instances, top                 47,413       34,712
logic cells                           15,979       15,962
tap cells                             12,600       12,600
repair buffers                        14,984       2,238
hold buffers                          2,897        3,105
clock tree cells                      777          555
port buffers                          176          252
placed instances, cluster             220,599      207,898
cell area (fill and taps aside)       5,164.3 um2  4,176.4 um2
SLVT share of the top's cells         14.7%        3.0%
====================================  ===========  ===========

Timing, in ps:

====================================  ===========  ===========
figure                                before       after
====================================  ===========  ===========
placed, setup WNS (ideal clocks)      +186.4       +207.5
global route, setup WNS at SS         +138.5       +197.1
global route, hold WNS at FF          +9.6         +9.8
final, setup WNS at SS                +150.4       +198.1
final, hold WNS at FF                 +6.3         +9.0
sign-off, setup at SS                 +138.6       +141.7
sign-off, hold at FF                  +6.5         +8.5
sign-off, electrical                  PASS         PASS
====================================  ===========  ===========

The global route ended without overflow and detailed routing left no
violation. Sign-off's lines for the new layout::

    PASS  electrical   13 of 13 items passed, 272 s
    PASS  slack        36 of 36 items passed, 273 s
    figures: period_ns=1.176 setup_slack_ns=0.14169 hold_slack_ns=0.008458

Its worst setup path at SS runs from ``nbr_stop_ack_in`` into the neighbour
handshake, as a port budget does, and its worst hold at FF reaches a scan
input. A second run of the stages from global placement to global route
gave the same ``chains.def`` and ``groute.def``, byte for byte.

The scan shift check passes on the new final netlist (``CHECK
twe_cluster.scan_shift: PASS 10/10 10``), so the chains still close through
the new scan output buffers. The floorplan check fails the same two rules
(``scan.chains`` and ``layers``) on the new placed layout as on the
signed-off one.

Weak points and what was not checked
------------------------------------

* Crosstalk is analysed nowhere, in the flow or in sign-off. The cures that
  were turned off answered it on nets into and over the tiles and SRAMs,
  which now have no such margin.
* The slew margin is smaller. The least slew slack in sign-off at SS was
  213 ps before, at an SRAM output, and is 51 ps now (268.6 ps against
  320 ps), at a BUFx5 that drives bit 10 of the delay SRAMs' write data into
  five SRAMs.
  The SRAM inputs keep 546 repair buffers, mostly behind the AO21
  multiplexers of the SRAM wrappers, each of which drives one input of all
  eight SRAMs of its kind over about 260 um. Stronger drivers or planned
  repeaters there were not tried.
* Hold buffers rose by 208. Those on the tiles' hazard records into the
  hazard FIFOs went from 384 to 1,027, since the removed buffers had supplied
  that delay.
* The top still fails the instance check (34,712 against at most 18,750).
  Its taps and logic alone place 28,562.
* Only the slack and electrical groups of sign-off ran on the new layout.
  DRC, LVS, clocks and port skew, IR drop, power, equivalence and the
  gate-level benches were not run, nor the project's flat timing, skew,
  channel, latency and power checks. The figures of the README for the cluster (skew, IR drop,
  power ratios) are those of the earlier layout.
