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

From release 1.3 on, the cluster handed off is ECO 1's, which adds the
counter clears and the revision field of the interface note (sections
Counter clears and Revisions). Its ports, pins, outline, clock tree and
placement are those of release 1.2, which the ECO's frozen check compares,
and its tiles are the release 1.2 tile. Host software reads CONFIG bits
15:12 (1 for ECO 1, 0 before) before it relies on a clear.

``make handoff LEVEL=twe_tile`` and ``make eco_handoff`` write the folders
``build/handoff/twe_tile`` and ``build/handoff/twe_cluster_eco1``, whose
files are named after the level (``twe_cluster`` for ECO 1's cluster):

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

The SDCs of the folder are plain SDC, written by ``make handoff`` from the
project's constraints on the final layout with sign-off's parasitics. Each
port delay counts from the clock arrival at a named register, the one
nearest the mean arrival at SS and FF (``-reference_pin``), and the files
source nothing. The registers are listed in *Project checks*, section
Hand-off views.

* The shift SDC holds only the scan flops' ``SE`` pins at 1 (every ``SE``
  pin of an ``SDF*`` cell), not the ``scan_en`` port. The clock gates' ``SE``
  pins stay free, so the platform's own Liberty files carry the clock through
  every gate, and ``scan_en`` is timed to each gate against the gate's clock
  with the budget of the other scan ports. A shift SDC must not hold a gate's
  ``SE`` or ``ENA`` at 1. The ``GCLK`` pin of the ICG cells has three arcs
  from ``CLK``: a falling arc with ``when : "(ENA) + (!ENA * SE)"``, a falling
  arc with ``when : "(!ENA * !SE)"`` and the rising and falling arc without a
  condition. OpenSTA takes the arc without a condition as the default and
  disables it once another arc's condition is true, and with ``SE`` at 1 the
  first condition is. No rising edge then leaves the gate, and at the tile
  10,551 endpoints were left unconstrained. A chip team that must hold the
  gates' ``SE`` instead has to remove that ``when`` line from the ten ICG
  cells of each ``asap7sc7p5t_SEQ`` library. In run shift-stock-1 the
  hand-off folders, read with the platform's libraries and these SDCs, gave
  sign-off's shift figures at both levels with ``check_setup`` clean: setup
  4,075.9 ps at SS and hold 7.5 ps at FF at the tile, 945.1 and 7.8 ps at the
  cluster.

Every hand-off folder is read back by ``make check_handoff``, with nothing
but the folder, the platform's stock cell views and, for the cluster, the
tile's folder, as a chip team would read it. The SDC text must hold only SDC
commands and plain Tcl, with no path outside the folder. Each mode is timed
at SS and FF from the netlist, SPEF, SDC and (at the cluster) the tile's
Liberty, and the worst setup and hold must equal sign-off's within 2 ps. The
LEF's pins and outline are compared with the GDS and with the port tables of
*Interface of the timing-window evaluator cluster*, the GDS is opened and its
top cell and cell references listed, and each Liberty corner is read. The
figures of the last run are in the project's checks notes.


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
VDD and VSS alternating. The static drop is shared out between the levels:
0.3% inside a tile, 2.1% from bump to tile pin, within the 3% of the
specification at 1.25 times full load. Full load means every tile issuing
every cycle.

The maps show each cell pin's drop over the outline at full load, with the
bumps and the tile outlines, drawn by ``scripts/ir_maps.py`` (``make
ir_maps``) from the sign-off run of each level.

.. include:: generated/ir.rst

Power is given at TT. Standard cells come from the project's power check on
the final netlists, with the bench's workload, idle and two_tiles runs. The
SRAMs are estimates from the per-macro figures of the plan (section SRAM
power), since their views are typical-only abstracts. For two tiles, the
running tiles' instruction and delay SRAMs and both logs are taken at full
access and the other twelve disabled. At idle no tile runs, and the tile
rows give one of the eight stopped tiles. The power check counts the logic
that the SRAMs' outputs alone drive as still (its notes give the cause), so
its top figure at full load is below sign-off's.

.. include:: generated/power.rst

Clocks and timing
-----------------

The insertion below is the mean clock arrival over each clock's port
registers at the three corners, as sign-off reports it. The tree of ``clk``
is balanced to the tiles' registers.

.. include:: generated/clocks.rst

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

Crosstalk is not part of sign-off, and the router's cures against it are
off at the top. We time both levels under a bound instead (``make
check_crosstalk``), with every coupling capacitor of the sign-off SPEF
counted twice on late paths and not at all on early ones. This is a bound
on delay, not a noise sign-off, and glitches are not analysed. In run
release-1.3 the tile and ECO 1's cluster meet it in both modes: setup
+7.6 ps at the tile and +8.1 ps at the top, hold +2.0 ps at both. The
layouts reach that with clock nets at twice the spacing and the upper
clock nets at four times, a threshold voltage ECO on the paths that miss
setup under the bound and hold buffers at the endpoints that miss hold
under it. Port paths get no common-path credit under the bound, between
the reference register of their port delay and the capturing register, so
a chip that times the cluster's ports against its own registers can find
them tighter or looser than here. The timing models and the SPEF carry no
crosstalk either, so a chip that needs noise or crosstalk sign-off must run
it on the hand-off folders with its own analysis.

Test
----

Ten scan chains shift at 100 MHz with ``scan_en`` high. Chains 0 to 7 run on
``clk`` and pass through the tiles' own chains, and chains 8 and 9 hold the
host clock domain. Their lengths and order are in the scan definitions. The
project's scan check shifts a pattern through every chain of the hand-off
netlist, with the lengths and polarities of the hand-off chain definitions
(at the cluster, each tile's chain taken from the tile's own definitions).

.. include:: generated/scan.rst

The memory BIST runs from the host link (*Interface of the
timing-window evaluator cluster*, section Cluster registers, BIST_CTRL and
BIST_RESULT). It marches over all 18 SRAMs at once in about 2,560 cycles and
reports the first SRAM and address that fail. The bench's bist run plants a
stuck bit in each SRAM in turn, at a random address and bit, and checks that
BIST_RESULT names that SRAM and address. Sign-off runs it on the cluster's
final routed netlist from three random starts and from all ones. The
bench numbers the SRAMs from 0: the instruction SRAMs 0 to 7, the delay
SRAMs 8 to 15 and the logs 16 and 17.

.. include:: generated/bist.rst

Resets
------

``rst_n`` and ``host_rst_n`` are asynchronous and active low, and each may be
applied alone. Their minimum lengths and what each clears are given in
*Interface of the timing-window evaluator cluster*, section Resets.

Speed grade at 900 MHz
----------------------

The 900 MHz grade is release 1.3's function, laid out again for a core clock
period of 1.111 ns at SS. The tile is built from the released RTL and the
cluster from ECO 1's, so CONFIG bits 15:12 read 1 as in section Hand-off.
With ``GRADE=900``, ``make handoff LEVEL=twe_tile`` and
``make handoff LEVEL=twe_cluster`` write the folders
``build/handoff/twe_tile_900`` and ``build/handoff/twe_cluster_900``. They
hold the files of section Hand-off under the same names, and
``make check_handoff`` reads them back in the same way.

The grade drops into release 1.3's place in the chip. The outlines, the
tile's abstract, pins and pin order, the SRAM placement, the bumps and the
grid are those of release 1.3, and sections Placement and pins and Power
apply unchanged. The project's own check abstract_pins compares the grade
tile's LEF with the 850 MHz tile's, outline and pin shapes in the same order.
The timing models, netlists, parasitics, SDCs and GDS are the grade's own and
must not be mixed with release 1.3's.

The periods and budgets of the grade are set in
``constraints/grade_900.sdc``. ``clk`` has a period of 1.111 ns, and
``host_clk`` keeps its 1.6 ns. The port budgets are:

=============================  ==================================================
ports                          budget
=============================  ==================================================
tile exchange ports            723 ps of input and output delay on ``clk``
                               outside the tile
``host_rx_*``, ``host_tx_*``   0.72 ns of input and output delay on ``host_clk``
``nbr_*``                      0.647 ns of input and output delay on ``clk``
scan ports                     half of the period of each mode's clock
=============================  ==================================================

The tile's exchange ports keep 65% of the period outside the tile, rounded
up to the next ps. The neighbour handshake keeps its 647 ps, because the
wire between two clusters does not get faster. That wire then has
647 + 647 - 1,111 = 183 ps.

The tables below follow sections Power, Clocks and timing and Test. The
SRAMs' full-access estimates are the plan's for the grade (section Speed
grade at 900 MHz, Power), scaled with the frequency. The grade's drop maps
carry the suffix ``_900`` after the run's name.

.. include:: generated/ir_900.rst

.. include:: generated/power_900.rst

.. include:: generated/clocks_900.rst

.. include:: generated/scan_900.rst

.. include:: generated/bist_900.rst

.. include:: generated/instances_900.rst

Not provided
------------

* Antenna data: ASAP7 has no antenna rules, so the abstracts carry none.
* Metal fill: the platform gives no fill rules, and none was added.
* SRAM layouts and sign-off timing of the SRAMs, as above.
