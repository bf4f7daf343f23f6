Integration of the timing-window evaluator cluster
==================================================

The cluster ``twe_cluster`` is a hardened block of 274.536 x 412.56 um. It
holds eight hardened tiles ``twe_tile`` (77.166 x 83.700 um each) in two
columns and its own spine of logic and SRAMs between them. Chip integration
receives both levels, so that the tile can also be checked on its own. This
note gives what a chip team needs to place, power, clock, time and test the
cluster. What is seen at its ports is specified in *Interface of the
timing-window evaluator cluster*.

Hand-off
--------

``make handoff LEVEL=twe_tile`` and ``make handoff LEVEL=twe_cluster`` write
one folder for each level under ``build/handoff/``:

======================  ======================================================
file                    content
======================  ======================================================
``final.gds``           layout, with the standard cells' layouts merged in
``LEVEL.lef``           abstract: outline, pins and obstructions
``LEVEL_ss.lib``        timing model at SS (0.63 V, 100 C)
``LEVEL_tt.lib``        timing model at TT
``LEVEL_ff.lib``        timing model at FF
``final.v``             scan-inserted netlist, tiles and SRAMs as instances
``LEVEL.scandef``       scan chain definitions
``LEVEL.spef``          extracted parasitics of the level's own nets
``LEVEL_func.sdc``      functional mode constraints
``LEVEL_shift.sdc``     scan shift mode constraints
======================  ======================================================

Each timing model is written in a session with its corner alone, from the
functional SDC without its driving cells, so no corner borrows another's
delays and no arc counts a driver twice. The models leave out the SDC's path
exceptions that are given with ``-through`` or ``-to``, so they can be
slightly tighter than the cluster's own timing. The platform's extraction
rules have a single corner, so one SPEF serves all three.

The SRAMs are the platform's ``fakeram_256x64`` and ``fakeram_256x128``
abstracts. They have no layout in the GDS, and their timing and power come
from typical-only views, so they must be replaced by real memories of the
same pins.

Every hand-off folder is read back by ``make check_handoff``, with nothing
but the folder, the platform's cell views and, for the cluster, the tile's
folder, as a chip team would read it. Each mode is timed at SS and FF from
the netlist, SPEF, SDC and (at the cluster) the tile's Liberty, and the
worst setup and hold must equal sign-off's within 2 ps. The LEF's pins and
outline are compared with the GDS and with the port tables of *Interface of
the timing-window evaluator cluster*, the GDS is opened and its top cell and
cell references listed, and each Liberty corner is read. The figures of the
last run are in the project's checks notes (``scripts/checks/README.rst``).
Two things an integrator needs beside the folder:

* The SDCs set port delays relative to the clock tree's mean arrival through
  the sign-off command's SDC helper (``/opt/signoff/sdc.tcl``), which they
  source. Without it, the port budgets must be written out as plain delays.
* In scan shift, ``scan_en`` holds every clock gate open. OpenSTA passes no
  rising edge through an ASAP7 clock gate whose enable or test pin is held
  at 1, so shift-mode timing needs copies of the sequential Liberty files
  with that arc condition dropped, as sign-off and the read-back make them.

Placement and pins
------------------

All signal pins are on M4 (horizontal edges) and M5 (vertical edges):

==========================================  ===================================
ports                                       place
==========================================  ===================================
``clk``                                     middle of the north edge, M5
``host_clk``, ``rst_n``, ``host_rst_n``,    north edge, above the spine
``host_rx_*``, ``host_tx_*``
``scan_en``, ``scan_in``, ``scan_out``      south edge, under the spine
``nbr_*``                                   west edge, in the channel between
                                            the second and third tile rows
                                            from the south
==========================================  ===================================

Signals are routed on M2 to M7, and the supply grid reaches M9. The
abstract obstructs M1 to M9 over the whole outline, so the level above
routes around the cluster and joins it only at its pins and bumps.

Power
-----

The VDD and VSS pins of the abstract include the grid's M9 straps (1.6 um
wide), and the cluster expects bumps on a 50 um array over its whole area,
VDD and VSS alternating. The static drop
is shared out between the levels: 0.3% inside a tile, 2.1% from bump to tile
pin, within the 3% of the specification at 1.25 times full load.

At full load (every tile issuing every cycle) the standard cells draw
35.5 mW at TT, 4.6 mW in the top and 31.0 mW in the eight tiles, from the
activity of the workload run on the final netlists (own power check of run
signoff-full-2). The SRAMs add an
estimated 44 mW at full access (3.0 mW per 256x128, 2.0 mW per 256x64). Idle
standard-cell power is 6.9% of full load, and two running tiles draw 30.7%.

Clocks and timing
-----------------

============  ==========  ====================================================
clock         period      insertion at the cluster's registers (SS, TT, FF),
                          sign-off of run signoff-full-2
============  ==========  ====================================================
``clk``       1.176 ns    631, 463 and 364 ps, balanced to the tiles' registers
``host_clk``  1.6 ns      187, 130 and 99 ps
============  ==========  ====================================================

The two clocks are asynchronous, and every crossing between them is inside
the cluster. The port budgets that the cluster was closed to are:

=============================  ==================================================
ports                          budget
=============================  ==================================================
``host_rx_*``, ``host_tx_*``   0.72 ns of input and output delay on ``host_clk``
``nbr_*``                      0.647 ns of input and output delay on ``clk``
scan ports                     half of the period of each mode's clock
=============================  ==================================================

Every input is driven through a BUFx2 and every output loads about 4 fF in
the cluster's own timing. A chip that drives or loads the ports harder must
time them with the timing models.

Test
----

Ten scan chains shift at 100 MHz with ``scan_en`` high. Chains 0 to 7 run on
``clk`` and pass through the tiles' own chains, and chains 8 and 9 hold the
host clock domain. Their lengths and order are in the scan definitions. The
memory BIST runs from the host link (*Interface of the timing-window
evaluator cluster*, section Cluster registers, BIST_CTRL and BIST_RESULT).

Resets
------

``rst_n`` and ``host_rst_n`` are asynchronous and active low, and each may be
applied alone. Their minimum lengths and what each clears are given in
*Interface of the timing-window evaluator cluster*, section Resets.

Not provided
------------

* Antenna data: ASAP7 has no antenna rules, so the abstracts carry none.
* Metal fill: the platform gives no fill rules, and none was added.
* SRAM layouts and sign-off timing of the SRAMs, as above.
