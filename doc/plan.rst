Timing-window evaluator cluster plan
====================================

The cluster evaluates levelized gate netlists at one gate per tile per cycle.
Eight identical tiles (``twe_tile``, instances ``u_tile_0`` to ``u_tile_7``)
stand in two columns of four on either side of a north-south spine. The tile
is hardened once and placed eight times. The top (``twe_cluster``) holds the
spine with its 18 SRAMs, the instruction fetch, the exchange crossbar, hazard
collection, the memory BIST and the host link. Both levels are built in ASAP7
and closed at the SS corner (0.63 V, 100 C) and the FF corner.

Each cycle the top reads one instruction word and one delay word per tile at
a shared slot address and issues them to the tiles. A tile reads four input
nets from its state banks, evaluates a four-input truth table with X
propagation, forms the output arrival window from the input windows and the
pin delays, checks it against four capture edge times and for glitches, and
writes the result into its home bank. The crossbar lets every tile import one
result per cycle from any other tile. Hazard records go through a FIFO per
tile into two log SRAMs and out over the host link, which also carries
program loads, state loads and unloads, register access and run control.

Ports, data formats, packets, registers, the evaluation rules and the reset
behaviour seen at the pins are given in *Interface of the timing-window
evaluator cluster*, called the interface note below. This plan does not
repeat them.

Targets
-------

==============================  =============================================
item                            target
==============================  =============================================
core clock ``clk``              850 MHz (1.176 ns) at SS
host clock ``host_clk``         625 MHz (1.6 ns), asynchronous to ``clk``
scan shift (mode ``shift``)     100 MHz on every clock, ``scan_en`` high
uncertainty                     setup 35 ps, hold 8 ps, at SS and FF
throughput                      6.8 billion evaluations a second
latency                         at most 8 cycles, instruction SRAM read to the
                                result in another tile's bank
skew between tiles              at most 100 ps
SLVT cells                      at most 28% of cells at each level
static IR drop                  3% per rail at 1.25 times full-load power
idle power                      at most 15% of full-load standard-cell power
two tiles running               at most 42% of full-load standard-cell power
SRAM enables                    none in a cycle without an access
size                            tile about 24,000 placed instances, top about
                                15,000 logic cells and 18 SRAMs, cluster
                                about 207,000 placed instances (section
                                Placed instances)
==============================  =============================================

Full load means every tile issuing an eval slot each cycle with dense
toggling. The power ratios are taken on the final netlist's activity.

Tile
----

Each tile holds four state banks of ``BANK_DEPTH`` nets. Bank 0 is the home
bank, written by the tile's own results. Banks 1 to 3 take imports. State
loads and unloads reach all four banks. Every input pin can read any entry of
any bank, so each pin is a 4 x ``BANK_DEPTH`` to 1 multiplexer of 24 bits.

``BANK_DEPTH`` was planned at 32 and may move from 24 to 48. It sets most of
the tile's size, and we fixed it from the first synthesis as the depth that
comes nearest 24,000 placed instances. At 32 the tile synthesized to 13,050
cells, about half the plan, so we set it to 48 (17,306 cells and 5,259
registers, of which 4,608 are bank entries; runs twe_tile-synth-1 and
twe_tile-place-1). The instruction word keeps one layout over that whole
range.

Top units
---------

* Fetch. One slot counter serves every tile, with a start and end slot, a
  pass count and a run mask. A tile outside the mask reads no SRAM and its
  clock stays off.
* Crossbar. Each destination tile has a 7-to-1 multiplexer of 25 bits (valid,
  value, window) with no register in the top. The eight sources run as a
  vertical trunk in the spine and each destination taps it beside its tile.
  The select comes from the importing tile's ``import_source`` field through
  a short pipeline beside the multiplexer.
* Hazard collection. An eight-entry FIFO per tile, a round-robin arbiter
  writing one record a cycle, and two log SRAMs used in turn.
* Host link. An asynchronous FIFO each way (128 bits, eight entries, Gray
  pointers through two-flop synchronizers behind a wrapper), a packet decoder
  and a response packer on ``clk``.
* Neighbour run and stop. A four-phase request and acknowledge in each
  direction, synchronous to ``clk``.
* Memory BIST. One March controller for all 18 SRAMs, started and read
  through host registers, with its multiplexers inside the SRAM wrappers.

Pipeline and latency
--------------------

Edges are counted from the instruction SRAM read.

====  =======  ==============================================================
edge  stage    work
====  =======  ==============================================================
1     fetch    instruction SRAM read at the shared slot address
2     T0       instruction registered at the tile input, dependence mask,
               delay SRAM read only when eval is set
3     E1       bank read and four-state select for the four pins, delay word
               registered
4     E2       delay add, rise and fall min and max trees, truth table with X
               propagation, rise and fall windows registered
5     E3       union for X, output select, capture and glitch checks, home
               write, ``xout`` and hazard registered
6     hop      crossbar to the importing tile's ``xin`` register
7     write    import written into the remote bank
====  =======  ==============================================================

A result reaches another tile's bank at edge 7, six cycles after the read,
against the limit of eight. E1 and E2 are the loop that sets the clock. The
two spare cycles are kept for wire stages if the floorplan needs them. Adding
one moves the distances below and is a change to the interface note.

There is no bypass and no interlock. A net written at edge 5 can be read by a
slot issued three cycles later, and an imported net by a slot issued five
cycles after its producer.

Program rules
-------------

The hardware relies on the compiler for the rules below. Their exact text is
in the interface note, section Program rules kept by the compiler.

* Distances. A home-bank result is read from slot s+3 on, an import from slot
  s+5 on, counted in issued slots and across the wrap into the next pass.
* Entry overwrite. No slot from s+1 to s+2 reads a home-bank entry that slot s
  writes, and no slot from s+1 to s+4 reads an entry that slot s imports
  into. Without this rule the value read would depend on whether issue paused
  between the two slots.
* Same-slot pairing. An import in slot s takes the source tile's result of
  slot s. The source must be in the run mask and evaluate in that slot,
  otherwise nothing is written.
* Unused pins. Every pin slot is read, so an unused pin must still name an
  index below ``BANK_DEPTH``. A pin on which the truth table does not depend
  never affects the value, the window or the flags.
* Import from self. An import whose source is the importing tile is no
  import.

Issue rate and hazard reservation
---------------------------------

At full load every tile issues one eval slot per cycle, which gives 8 x
0.85 GHz = 6.8 billion evaluations a second (7.2 billion at 900 MHz, section
Speed grade at 900 MHz). The workload run must therefore
show exactly 8.0 evaluations per cycle over the cycles in which the run
command is set, with no pause.

A hazard record is registered in the tile at edge 5 and written into the
top's FIFO at edge 6, five edges after its fetch. When the top decides
whether to fetch the next slot, the slots fetched at the five edges before
have not yet reached the FIFO, and the new slot is the sixth. Six
check-flagged slots can therefore be in flight beyond the occupancy that the
decision sees. Issue pauses when, for some tile, the FIFO's records plus its
check-flagged slots in flight plus one could exceed eight, so no record is
ever lost.

================================  ===========  ===========
FIFO depth                        4 entries    8 entries
================================  ===========  ===========
checked slots in flight           6            6
slots issued in 6 cycles          4            6
evaluations a second (8 tiles)    4.5 billion  6.8 billion
================================  ===========  ===========

With eight entries, full rate holds while each tile's FIFO holds at most two
records, which the arbiter keeps when hazards are sparse. The arbiter writes
one record a cycle into the log being filled, and only that log takes up what
the host link has not yet sent, since the logs swap only when the drained log
is empty (the interface note, section Hazard logs). Once the log being filled
holds 256 records the arbiter holds, the FIFOs fill and issue pauses, whatever
the drained log still holds. The logs then hold between 256 and 512 records,
depending on what the drained log has left to send. The rate that holds over
a long run is therefore the host link's, which sends one
record per beat of ``host_clk`` while ``host_tx_ready`` stays high. Full rate
holds in the long run while the cluster averages under 625 / 850 = 0.74
hazard records per cycle of ``clk`` at 850 MHz, and under 625 / 900 = 0.69
at 900 MHz, less the beats taken by responses.

Run control
-----------

* Stop drains and does not freeze. Issue stops at a slot boundary in every
  tile at once, the slots in flight finish, and each tile gates its own
  clock once empty. A freeze would need the SRAM outputs held, which the
  macros do not do, so an SRAM is read only in a cycle whose data will be
  registered.
* Restart resumes at the next slot in every tile at once, so same-slot
  imports stay paired.
* Issue pauses without clearing the run command while a neighbour requests a
  stop, while the hazard reservation holds, and while the BIST runs.

Neighbour handshake
~~~~~~~~~~~~~~~~~~~

Only a host command (``NBR_CTRL`` bit 0) raises ``nbr_stop_req_out``. A
received request is never passed on. On ``nbr_stop_req_in`` the cluster
pauses issue and raises ``nbr_stop_ack_out`` once no slot is in flight. When
the incoming request falls the acknowledge falls and issue resumes, unless
the host has also stopped the cluster, in which case it stays stopped until
the next START.

The rule avoids a deadlock between two neighbours. If a cluster passed a
received request on, then after cluster A's host raised a request, cluster B
would raise its own towards A. When A's host lowered its request, A would
still be paused by B's request and would keep passing it back, and B would do
the same. Each would hold the other stopped indefinitely.

Resets
------

Every register resets synchronously, because the ASAP7 scan flops have no
asynchronous reset. Each cluster reset pin goes through a two-flop
synchronizer in its own domain. The tile's ``rst_n`` is a registered copy per
tile, and the tile's root clock gate opens while it is low.

==================  ========================================================
case                what is cleared
==================  ========================================================
core reset alone    all core state, including run control, registers, tiles,
                    hazard FIFOs, logs, BIST, decoder, packer and both host
                    FIFOs on both sides. SRAM contents are kept.
host reset alone    both host FIFOs on both sides, decoder, packer, log
                    drain, the logs' fill counts and ownership. Records in
                    the logs are discarded. Run control, tiles and registers
                    keep running, and a started tile access completes first
                    with its response dropped.
both together       the union of the two. The link opens only after both
                    resets have ended and its own sequence has run.
==================  ========================================================

No host port accepts a transfer while the logic behind it is in reset.
``host_rx_ready`` and ``host_tx_valid`` stay low from the start of either
reset until both sides of the link are out of reset. The first beat offered
after ``host_rx_ready`` rises is taken normally.

A reset of either domain runs the host link's reset sequence. Both sides are
blocked first, the resetting side then waits for the other side's
acknowledge through a synchronizer, the FIFO pointers on both sides are
cleared, and the release goes in the reverse order. No stale entry can then
be executed or sent by the side that was not reset.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

For a reset of one domain, counted in cycles of that domain's clock:

* up to 3 edges for the two-flop synchronizer, one of which may be lost to
  metastability,
* 1 edge for the per-tile reset register in the top,
* 1 edge for the tile's port register on its ``rst_n`` pin, since every tile
  port is registered next to its pin,
* 1 edge for the tile's registers, which the root gate clocks while
  ``rst_n`` is low.

Every core register is cleared by the sixth edge after ``rst_n`` falls. We
require at least 8 cycles of the reset's own clock for the synchronizers and
pipelines, which leaves 2 edges of margin. The other domain sees the reset
through its own two-flop synchronizer within 3 of its edges (4.8 ns of
``host_clk`` for a core reset, 3.5 ns of ``clk`` for a host reset), well
inside 8 cycles of either clock (9.4 ns and 12.8 ns).

The host link's reset sequence runs on its own once a reset pin has been
seen, so it does not lengthen the pin's minimum. After the later pin rises,
``link_reset`` falls within 19 ``clk`` + 11 ``host_clk`` cycles and the host
ports open within 19 ``clk`` + 14 ``host_clk`` cycles, at most 45 ns at the
nominal clocks (the interface note, section Resets). The minimum stays 8
cycles of the reset's own clock.

Floorplan
---------

Tile outline
~~~~~~~~~~~~

The tile's core is sized from the synthesized cell area at 58%
utilization, near-square. The plan's first estimate, at a depth of 32, is
kept below for reference; the tile as built is in the second table.

=================================  =====================================
item                               figure
=================================  =====================================
scan registers                     3,900 x 0.365 um² = 1,420 um²
other cells                        20,100 x about 0.08 um² = 1,610 um²
cell area                          about 3,030 um²
core at 58%                        3,030 / 0.58 = 5,220 um²
width at 76 um height              5,220 / 76 = 69 um, rounded to 70 um
outline                            70 x 76 um (5,320 um²)
=================================  =====================================

At ``BANK_DEPTH`` 48 the tile as built (run twe_tile-place-1) is:

=================================  =====================================
item                               figure
=================================  =====================================
cell area after synthesis          3,158.5 um², before the scan swap
core at 58%, scan flops counted    77.17 x 83.70 um die
utilization after placement        61.0%
=================================  =====================================

The delay SRAM (84 um) still lines up with the 83.7 um tile, and the row
pitch of the spine grows from 86 um to 93.7 um.

Cluster outline
~~~~~~~~~~~~~~~

From west to east:

==========================================  ==========
strip                                       width (um)
==========================================  ==========
left tiles (R0, ports east)                 70
channel                                     10
delay SRAMs (mirrored, pins east)           16.72
logic strip                                 25
instruction SRAMs, two per row              16.72
logic strip                                 25
delay SRAMs (pins west)                     16.72
channel                                     10
right tiles (mirrored, ports west)          70
total                                       260.16
==========================================  ==========

In the centre column each row stacks the left tile's instruction SRAM (pins
west) and the right tile's (mirrored, pins east), 2 x 42 = 84 um, so it lines
up with the delay SRAM of the row. With the 77.17 x 83.70 um tile the
floorplan as built (run twe_cluster-place-4) is 274.54 x 412.56 um, with
10 um channels and a 93.7 um row pitch.

From south to north, four SRAM rows of 84 um at an 86 um pitch span
3 x 86 + 84 = 342 um, and the tile rows inside them span 4 x 76 + 3 x 10 =
334 um. The host link, log SRAMs, BIST and hazard collector fill a band
along the north edge whose depth is set by a log SRAM, 42 um. The outline is
260 x 384 um (99,900 um²).

Placed instances
~~~~~~~~~~~~~~~~

The sizes are estimates that set the outlines. The top's figure of about
15,000 counts its logic: the fetch, crossbar, hazard collection, host link,
BIST and control that synthesis builds, with the tie cells split from them
and the gates that timing repair rebuilds. The top has no sizing parameter.

The top's physical cells follow from the floorplan and are counted apart:

* Taps and end caps. The platform's tap rule puts an end cap at both ends of
  every row segment, and the 18 SRAMs and eight tiles cut the top's rows
  into some 5,770 segments, which gives about 11,500 end caps besides the
  taps.
* Repair, hold and port buffers. The spine drives each tile pin over up to
  100 um of wire and each SRAM column over up to 350 um, and the SRAMs' pins
  need hold buffers at every corner.
* The clock tree, which is balanced to the tiles' insertion.

The cluster's total counts every placed instance of the eight tiles and the
top, physical cells included, against about 207,000. The project's instance
check holds the tile's placed instances, the top's logic cells and the
cluster's total each to within a quarter of its figure, and prints the top's
physical cells by class. The first routed top placed 47,413 instances, with
14,984 repair buffers, most of them the router's cures against crosstalk,
which no limit asks for (run twe_cluster-place-5).

.. include:: generated/instances.rst

Channels
~~~~~~~~

Every channel between tiles must be at most 12 um.

* Between a tile and its delay SRAM, 10 um. It holds the top's buffer for
  each tile port and the turn of the port wires, which cross the SRAM on M6
  (the SRAMs block M1 to M4 only).
* Between tile rows, 10 um. It carries the clock branches, the supply and,
  between rows 2 and 3, the neighbour signals from the west edge to the
  spine.
* Logic strips, 25 um each. They hold the crossbar multiplexers, their select
  pipelines and the fetch logic. The trunk of 8 x 25 = 200 wires routes on M5
  here and needs 200 x 0.048 = 9.6 um of the strip's M5 tracks.

Tile pins
~~~~~~~~~

Every tile port is on the east edge, registered inside the tile next to its
pin. The interface note's tile port table gives 274 inputs and 103 outputs,
377 pins, of which 376 are signals. The clock pin sits at the middle of the
edge.

=====================================  ===================================
item                                   figure
=====================================  ===================================
signal pins                            376, 188 on M4 and 188 on M6
pin pitch on each layer                0.384 um (8 M4 tracks, 6 M6 tracks)
edge used by each layer                188 x 0.384 = 72.2 um
edge length                            83.7 um (tile as built)
left for clock pin and corners         11.5 um
=====================================  ===================================

The M4 and M6 pins are offset by half a pitch.

Power grid
~~~~~~~~~~

* Bumps alternate VDD and VSS on a 50 um array over the cluster, so each rail
  has half the bump density of a full array.
* No signal routes above M7. M8 and M9 carry wide paired straps, one for each
  rail, under every bump row and column.
* M7 straps keep full pitch over the tiles and the SRAM columns and land on
  the tiles' M6 supply straps and the SRAMs' grids.
* The crossbar trunk routes on M5 in the logic strips and uses M7 only where
  needed.
* The tile routes signals and supply on M1 to M6, with supply pins on its M6
  straps. The top routes on M1 to M7.

Clocks and scan
---------------

Tile clock
~~~~~~~~~~

The whole-tile clock gate sits inside the tile at its clock root, behind the
clock gate wrapper (the design review, DR-1). Its enable is the OR of ``rst_n``
low, ``ctl_run``, ``cfg_valid`` and the tile's own pipeline and access
activity, taken from the port inputs without a register. Every port register
is on the gated tree, near the mean arrival. The enable path is timed as a
gating check at the root against the 65% input budget, and the top holds
``cfg_valid`` until the access completes.

Bank entries have a clock gate each, because at most two entries of a tile
(one result and one import) are written in a cycle. Pipeline registers are
gated by their stage valid.

Top clock
~~~~~~~~~

* ``clk`` enters at the north edge, runs down the spine to its middle, and
  then branches as a balanced H to the eight tile clock pins.
* The tree is balanced to each tile's clock pin plus the tile's internal
  insertion, which is the same for every tile because they carry the same
  root gate and tree.
* The SRAM clock pins are tapped about 70 ps ahead of the top's registers.
  The macros need 50 ps of hold, which the early clock gives without hundreds
  of hold buffers. Paths into the SRAMs lose the same 70 ps of setup, and
  their outputs gain it.
* ``host_clk`` has a tree of its own in the north band.
* Skew between tiles is measured flat and must stay within 100 ps.

Scan
~~~~

Scan is full. Every clock gate takes ``scan_en`` on its test enable.

* Each tile has eight chains.
* Cluster chains 0 to 7 concatenate the tiles' chains with the top's ``clk``
  registers.
* Chains 8 and 9 hold the ``host_clk`` registers, so no chain changes clock.
* No chain ends on the first stage of a synchronizer.

There are two modes. In ``func`` the clocks run at their periods. In
``shift`` every clock runs at 10 ns with ``scan_en`` high and the port
budgets at 50% of that period.

Timing budgets
--------------

Flop figures are those of the platform's RVT scan flop at SS, about 90 ps
from clock to output and about 35 ps of setup. The SRAM figures rest on the
platform's single-corner SRAM model and are estimates.

Pipeline stages
~~~~~~~~~~~~~~~

A register-to-register stage has 1,176 - 35 - 90 - 35 = about 1,015 ps for
logic and wire.

=====  ==========================================================  ========
stage  logic                                                       target
=====  ==========================================================  ========
E1     7 levels of 2-to-1 multiplexing (128 entries) and the       700 ps
       four-state select
E2     11-bit saturating add, two compare-and-select levels        850 ps
E3     union compare, output select, capture and glitch compares   700 ps
=====  ==========================================================  ========

Tile ports
~~~~~~~~~~

Every tile signal port is an exchange port for the budget, 65% of the period
outside the tile in both directions.

=======================================  ============
item                                     figure
=======================================  ============
input and output delay outside           765 ps
left inside the tile                     1,176 - 765 = 411 ps
less setup uncertainty                   376 ps
=======================================  ============

The 376 ps covers clock to output and the wire to the pin for an output, and
the pin to the register's setup for an input. Because every port register
sits next to its pin, we expect about 120 ps on the output side and about
70 ps on the input side.

Crossbar hop
~~~~~~~~~~~~

Each tile is closed alone with 765 ps outside every port. The two budgets do
not add across a hop (765 + 765 ps is more than the period). The real path
runs from the source tile's ``xout`` register to the destination's ``xin``
register, and we time it flat.

=========================================  ========
part                                       figure
=========================================  ========
clock to output and pin wire (source)      120 ps
400 um of trunk and 7-to-1 multiplexer     700 ps
pin to register setup (destination)        70 ps
setup uncertainty                          35 ps
skew between tiles, at most                100 ps
total                                      1,025 ps
margin to 1,176 ps                         151 ps
=========================================  ========

The tiles use about 120 ps and 70 ps of their 376 ps, and that slack pays
for the hop. The destination's budget alone would leave the hop 765 - 120 =
645 ps. Hold on short hops between tiles of the same row may need buffers in
the top, and is closed at FF with the same skew.

Fetch
~~~~~

The instruction SRAM's output is valid 218 ps after its clock pin, 148 ps
after the mean edge with the early tap. The wire to the farther tile's pin is
about 52 um (logic strip, delay SRAM, channel). That gives about 250 ps at
the tile pin against 765 ps.

Cluster ports
~~~~~~~~~~~~~

==================  ===========  ===============  ===============
group               clock        outside          inside
==================  ===========  ===============  ===============
host link, north    host_clk     720 ps           845 ps
neighbour, west     clk          647 ps           494 ps
scan                10 ns        50%              50%
==================  ===========  ===============  ===============

The inside figures are the period less the outside delay and 35 ps of
uncertainty.

Drivers and loads
~~~~~~~~~~~~~~~~~

Both levels use the same port model, and the flow's constraints use it too.

* Every input is driven by ``BUFx2_ASAP7_75t_R``. Each tile input is driven
  in the top by a port buffer of that class a few microns away, and a cluster
  input by a like buffer in the neighbouring block.
* Every output drives 4 fF. That is up to 15 um of wire at 0.17 fF/um
  (2.6 fF) to the port buffer in the channel, plus one register or buffer
  pin of about 0.5 fF, rounded up.

Power and IR drop
-----------------

SRAM power
~~~~~~~~~~

=========  =====  ==============  ==============  ==============
macro      count  full access     disabled        full load
=========  =====  ==============  ==============  ==============
256x128    8      3.0 mW          0.05 mW         24 mW
256x64     10     2.0 mW          0.05 mW         20 mW
total      18                                     44 mW
=========  =====  ==============  ==============  ==============

For the drop we take every SRAM at full access. Each 86 um spine row then
draws 10 mW (two delay SRAMs and two instruction SRAMs).

IR drop
~~~~~~~

Static drop is the supply current times the grid's resistance. The grid is a
linear network and the current at a fixed supply is proportional to power,
so the drop scales with the load. 3% at 1.25 times full load is 3 / 1.25 =
2.4% at full load. The drops of the two levels add along the path from bump
to tile pin to cell, so we share the 2.4% out.

=====================================  =========
level                                  at full load
=====================================  =========
tile, from its M6 pins                 0.3%
top, bump to tile pin and SRAM grid    2.1%
total                                  2.4%
=====================================  =========

We expect a tile fed at its M6 pins to drop about 0.2%, inside its 0.3%.
Bumps are modelled as pad areas of source points at their real positions,
one rail at a time.

Power ratios
~~~~~~~~~~~~

Idle (clock running, nothing issued) must stay at most 15%, and two tiles
running at most 42%, of full-load standard-cell power. The clock gating is
laid out to reach this.

* A stopped tile's root gate is off, so its whole tree and all its registers
  stop. Only its leakage and the top's branch to its clock pin remain.
* A tile outside the run mask reads no SRAM and stays gated.
* In the top, the entries of the hazard and host FIFOs are written through
  clock gates. Only the host link's pointers and synchronizers, the run
  control and the fetch counter run every cycle.

Our estimate of the idle share counts clock loads. There are about 37,700
registers at full load, 31,200 in the tiles and 6,500 in the top (3,776 in
the hazard FIFOs, 2,048 in the host FIFOs, the rest in control). Under 1,000
of them stay ungated at idle, under 3% of the register clock load. With the
top's tree to the eight tile pins and the SRAM taps, we put the running clock
load at idle under 10% of the full-load tree. If the clock takes 40% of
full-load power, idle is about 4% plus leakage, about 6%. Two tiles add 2/8
of the tiles' share (about 93% of the instances), about 23%, and the top's
work for them, together about 31%.

These are estimates before synthesis. The figures that count come from the
power of the final netlist on the activity of the idle and two_tiles runs,
against the workload run.

SLVT
~~~~

Cells are RVT by default. LVT and SLVT may be used where timing needs them,
and SLVT must stay at most 28% of cells at each level.

Verification
------------

The reference model comes first. It is written in SystemVerilog from the
interface note, untimed and slot by slot, and it rejects a program that
breaks a program rule.

The self-checking cluster testbench is written from this plan and the
interface note by someone other than the RTL's author. It generates random
levelized programs that keep the program rules, loads them over the host
link, runs them, unloads the state and compares state and hazard records
with the model. The sign-off command runs it on RTL and on both netlists.
All runs together must finish within 40 seconds.

==================  ========================================================
run                 what it does and checks
==================  ========================================================
workload            every tile issues each cycle with dense toggling and a
                    check flag on every slot with sparse hazards. Prints
                    ``FIGURE evaluations_per_cycle`` (8.0 required) and
                    gives the activity for power and IR
two_tiles           two tiles in the run mask with imports between them, the
                    others gated with no SRAM access. Activity for the
                    two-tile ratio
idle                clock running and nothing issued, then a state unload
                    from the stopped, gated cluster. Activity for the idle
                    ratio
random              random programs, program reload over a previous program,
                    state compared with the model, run on seeds 1 and 2
host_stalls         random gaps in ``host_rx_valid`` and ``host_tx_ready``
                    low during loads, runs and unloads
resets              each reset alone at its minimum length in mid-traffic,
                    both together, in each cycle of a transfer between the
                    clocks and in the middle of a delay-word load, with an
                    access in the first cycle after each reset
neighbour           a neighbour's stop while running, STOP while stopped by
                    the neighbour, and ``NBR_CTRL`` with ``nbr_stop_ack_in``
log_backpressure    ``host_tx_ready`` held low for the first 3,000 cycles of
                    a run, by which time the log being filled is full and
                    issue has paused, then every record counted out
bist                the March test passing on good models, then failing at
                    the right SRAM and address with a stuck bit set through
                    a package variable of the testbench
directed            gates of one to four inputs with both checks, the glitch
                    example of the interface note, program rules at their
                    shortest distances with and without a pause, a counter
                    carried from pass to pass through bank 0, import from
                    self, source outside the run mask, loads and unloads on
                    a gated cluster
==================  ========================================================

SRAM models
~~~~~~~~~~~

The platform's simulation models of ``fakeram_256x64`` and
``fakeram_256x128`` OR each write into the old word, in an array that starts
at X. A program load would read back X in every zero bit and a March test
would fail on a good SRAM. The project simulates both macros with its own
models, with the pins of the platform's LEF. They overwrite on a write, give
X on a read while not enabled and corrupt the array on an unknown address.
The sign-off configuration names them as the macro models. The layout keeps
the platform's LEF and Liberty.

The models also count the cycles in which each SRAM is enabled, in a package
that the testbench reads. The workload run compares each count with the
accesses that the program and the host traffic imply, and fails on any
difference.

Checks
~~~~~~

The sign-off command checks the testbench on RTL and netlists, coverage and
mutants, equivalence, structure and clock-domain crossings, timing in both
modes at the slow and fast corners with extracted parasitics and 5% OCV,
port budgets and the registers at ports, slew, capacitance and fanout,
placement, routing, antennas, the grid and static IR drop, DRC and LVS, and
the throughput goal. Our own scripts cover what it does not measure:

* flat timing across the hierarchy, for the hop and the fetch paths,
* skew between tiles, measured flat,
* SLVT share at each level,
* the floorplan and scan targets on the placed design (utilization,
  keep-outs, pin sides, macro orientation, chains, routing layers),
* the idle and two-tile power ratios,
* a scan shift simulation through every chain,
* a short four-state simulation in which no control output is unknown after
  reset (``host_rx_ready``, ``host_tx_valid``, ``nbr_stop_ack_out``,
  ``nbr_stop_req_out``, and at the tile ``xout_valid``, ``hz_valid``,
  ``cfg_rvalid``, ``ctl_busy``).

Each of these scripts is seen to fail once on a bad input before it is
trusted.

RTL freeze and outline
----------------------

RTL freeze is declared at commit 07aa354, the last commit that changed
``rtl/``. Both levels were routed and taken through a whole sign-off run on
that RTL (runs twe_tile-signoff-3 and twe_cluster-signoff-4). From here on a
change to the RTL is made as an ECO, and coverage is part of every landing.

The outline, from the routed layouts:

===============  ======================  ============  =====================
level            die (width x height)    area          basis
===============  ======================  ============  =====================
``twe_tile``     77.166 x 83.700 um      6,458.8 um²   core sized for 58%
                                                       utilization
``twe_cluster``  274.54 x 412.56 um      113,264 um²   floorplan of the plan
===============  ======================  ============  =====================

Open figures:

=============================  ============================================
figure                         source
=============================  ============================================
power ratios                   power of the final netlist on the bench runs
SRAM timing                    single-corner model, estimate
=============================  ============================================

ECO 1
-----

ECO 1 adds the counter clears of the interface note (sections Counter
clears and Revisions) to the frozen design as a functional ECO at the top.
The tile is not touched, and the eight tiles keep release 1.2's views.
``rtl/`` and ``tb/`` stay those of release 1.2, so that make still rebuilds
its databases. The change lives in ``eco/eco1/``: the RTL and testbench
patches, which make applies to a copy under ``build/``, the difference
against the routed netlist, the layout script and their notes.

* The patched RTL is synthesized with the frozen settings. Every end point
  of its netlist is compared with the release 1.2 cluster's routed netlist,
  by simulation and by proof, and only the cones of the changed end points
  go into the layout, beside the logic that they join.
* No start cell moves. The changed nets are routed incrementally, and setup
  and hold are repaired on the ECO's paths only, under sign-off and under
  the crosstalk bound.
* The sign-off configuration ``twe_cluster_eco1`` includes the cluster's
  locked limits. Its frozen table compares the layout with release 1.2's
  for ports, clock tree, placement, pins, pin order and outline, and its
  targets bound the cells added and nets rerouted by twice what the
  synthesis changes.
* The bench gains the run ``counter_clears`` (design review ECO-1 to ECO-7).

Release 1.3 hands off the tile and ECO 1's cluster.

.. include:: generated/eco.rst

Speed grade at 900 MHz
----------------------

The 900 MHz grade is release 1.3's function, synthesized again and laid out
at 1.111 ns at SS (0.63 V, 100 C). The tile is built from ``rtl/`` and the
cluster from ECO 1's patched copy of the RTL, so CONFIG reads revision 1.
The RTL does not change, and the grade is closed in the implementation. The
850 MHz grade stays as released.

We keep release 1.3's floorplan, so that the grade drops into the same place
in the chip. The outlines are those of release 1.3 (tile 77.166 x 83.700 um,
cluster 274.536 x 412.560 um), and so are the pins, the pin order, the SRAM
placement and orientation, the bump array, the grid and the clock structure.

``GRADE=900`` on the make command line selects the grade. It builds in
``build/twe_tile_900`` and ``build/twe_cluster_900``, and it signs off with
the configurations ``twe_tile_900`` and ``twe_cluster_900``, each of which
includes the grade's locked limits. The grade's cluster places the grade's
tile. The periods and budgets of each grade are set once, in
``constraints/grade_900.sdc`` (``constraints/grade_850.sdc`` at 850 MHz).
That file is read ahead of each level's SDC in every mode, and the level's
SDC derives the other figures from it.

Budgets
~~~~~~~

=============================================  ============  ============
budget                                         850 MHz       900 MHz
=============================================  ============  ============
core clock ``clk``, period                     1,176 ps      1,111 ps
host clock ``host_clk`` (625 MHz), period      1,600 ps      1,600 ps
uncertainty, setup                             35 ps         35 ps
uncertainty, hold                              8 ps          8 ps
tile exchange ports, outside, in and out       765 ps        723 ps
host link, outside the cluster                 720 ps        720 ps
neighbour handshake, outside the cluster       647 ps        647 ps
scan ports in ``func``, on ``clk``             588 ps        555.5 ps
scan ports in ``func``, on ``host_clk``        800 ps        800 ps
reset bound, ``rst_n``                         1,176 ps      1,111 ps
reset bound, ``host_rst_n``                    1,600 ps      1,600 ps
clock domain crossing bound                    1,176 ps      1,111 ps
scan shift (mode ``shift``)                    100 MHz       100 MHz
=============================================  ============  ============

The tile's exchange ports have 65% of the period outside the tile, rounded
up to the next ps. At 1,111 ps that is 722.15 ps, so the SDC sets 723 ps,
as it set 765 ps for 764.4 ps at 850 MHz. In the functional mode each scan
port gets half the period of its own clock. A reset pin is bounded by one
period of its domain, and a crossing by the shorter of the two periods.

The neighbour handshake keeps 647 ps and does not follow the period, because
the wire between two clusters is no shorter at 900 MHz. That wire
has what the two clusters' budgets leave of the period, 647 + 647 - 1,111 =
183 ps. A 55% share of 1,111 ps (611 ps) would leave it 111 ps, against
118 ps at 850 MHz. The top's own part of those paths had +135.8 ps at
850 MHz (run release-1.3), so the top can give up the 65 ps.

Throughput
~~~~~~~~~~

Every tile evaluates one gate per cycle, which gives 8 x 0.9 GHz = 7.2
billion evaluations a second, against 6.8 billion at 850 MHz. We read the
figure from the workload run's evaluations per cycle with the core clock at
0.9 GHz. The grade's bench runs every test with the core clock at 1.111 ns,
so the crossings between the clocks see the grade's clock ratio.

Full rate over a long run needs the host link to keep up with the hazard
records. The link drains one record per 625 MHz beat, so the records must
average under the figures below, less the beats that responses take.

=============================================  ============  ============
figure                                         850 MHz       900 MHz
=============================================  ============  ============
host link beats per ``clk`` cycle              625 / 850     625 / 900
hazard records per ``clk`` cycle, long run     under 0.74    under 0.69
=============================================  ============  ============

A program that flags a hazard on one evaluation in ten exceeds both. With
eight tiles issuing it makes 0.8 records a cycle, and issue pauses once the
log being filled holds 256 records (section Issue rate and hazard
reservation). Issue then follows the link's 625 million records a second,
about 6.25 billion evaluations a second. The workload run makes 0.125
records a cycle and stays well below either limit, so it does not show this.
The bench run log_backpressure holds ``host_tx_ready`` low long enough for
the log being filled to fill and issue to pause.

Area and utilization
~~~~~~~~~~~~~~~~~~~~

The outline is fixed. The tile therefore keeps 58% utilization at the
floorplan only while the grade's synthesized cell area stays that of
850 MHz. Threshold-voltage swaps keep a cell's footprint in ASAP7, and we use
them first. Upsizing must stay within the floorplan check's routed range,
at most 66%. A grade that needs more area says so with its figures, and the
outline does not grow. SLVT stays at most 28% of cells at each level.

=============================================  ============  ============
tile                                           850 MHz       900 MHz
=============================================  ============  ============
cell area after synthesis                      3,158.5 um²   3,164.5 um²
placed instances                               20,539        20,410
utilization after placement                    61.1%         60.7%
=============================================  ============  ============

The 900 MHz figures are those of the grade's first synthesis at 1.111 ns and
its first placed tile. After routing the grade's tile stands at 65.6% of
its core, against 65.3% at 850 MHz (run release-1.4), under the floorplan
check's 66%.

Power
~~~~~

The SRAMs' full-access estimates scale with the frequency. The drop shares
and the power ratios stay those of 850 MHz, and the ratios are taken against
the grade's own full load.

=============================================  ============  ============
figure                                         850 MHz       900 MHz
=============================================  ============  ============
full access, one 256x128 SRAM                  3.0 mW        3.18 mW
full access, one 256x64 SRAM                   2.0 mW        2.12 mW
drop at full load, tile                        0.3%          0.3%
drop at full load, top                         2.1%          2.1%
idle, of full-load standard-cell power         at most 15%   at most 15%
two tiles, of full-load standard-cell power    at most 42%   at most 42%
=============================================  ============  ============

Starting estimate
~~~~~~~~~~~~~~~~~

At 1,111 ps the period is 65 ps shorter, and a path loses the part of that
which falls inside the level. A register-to-register path loses all of it. A
path from a tile port loses 35% of it, about 23 ps, because the other 65% is
outside the tile. A neighbour port path loses all 65 ps, because its outside
budget stays at 647 ps.

Release 1.3 (run release-1.3) is the starting point. With nothing changed,
its figures move as below.

=============================================  ==============  ============
path class                                     1,176 ps        1,111 ps
=============================================  ==============  ============
tile port paths (root clock gate's enable)     +53.5 ps        about +31 ps
register paths, flat check                     at least +71.3  about +6 ps
top                                            +135.8 ps       about +71 ps
tile and top under the crosstalk bound         +7.6, +8.1 ps   about -57 ps
=============================================  ==============  ============

The tile's worst setup path at 850 MHz is the root clock gate's enable from
an input port, which is a port path. The tile's register paths and flat
timing would keep about +6 ps, the tile's port paths about +31 ps and the top
about +71 ps. Under the project's crosstalk bound both levels would miss by
up to 57 ps. The loop that sets the clock is E1 to E2.

Cells are RVT by default, and the tile used 2.3% SLVT at release 1.3. The
SLVT allowance and LVT cells are therefore the main levers, for E1 and E2
first.

Results
~~~~~~~

The grade is signed off in run release-1.4, with no RTL change. The tile
needed layout settings of its own (``flow/twe_tile/grade_900.tcl``), for
reasons given in runs grade-900-tile-placed and grade-900-tile-routed:

* release 1.3's core size, so that the outline and pins do not follow the
  grade's slightly larger synthesis,
* the clock spacing rule on M4 to M6 only, which the global router keeps,
* a target density of 0.62 with routability-driven placement, which
  spreads the crowded centre,
* leaf clock clusters of up to 32 registers, which keep the port registers'
  insertion near 850 MHz's,
* the scan enable port's buffer placed ahead of the root gate,
* hold under the crosstalk bound repaired to 4 ps.

The cluster kept release 1.3's settings. Against the starting estimate:

=============================================  ==============  ==============
path class                                     estimate        release-1.4
=============================================  ==============  ==============
tile port paths (root clock gate's enable)     about +31 ps    +45.5 ps
E1 and E2 stages, tile                         about +6 ps     +104.0 ps
top                                            about +71 ps    +81.1 ps
flat check, every path                         about +6 ps     +81.5 ps
tile and top under the crosstalk bound         about -57 ps    +5.4, +9.2 ps
=============================================  ==============  ==============

The E1 and E2 figure is from ``make paths`` on the grade tile's final
layout of run release-1.4-rc2, whose ``final.def`` is byte for byte that of
run release-1.4; the others are sign-off's and the own checks' of run
release-1.4.

The estimate was pessimistic for the register paths, since synthesis at
1.111 ns made E2 faster, and for the crosstalk bound, which the ``eco``
stage's threshold voltage swaps meet at both grades. The tile has 3.8%
SLVT cells and the top 2.3%, under the 28% allowance.

