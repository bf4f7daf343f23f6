twe_cluster-place-2: sizing the upper grid
==========================================

The first grid had one VDD and one VSS strap of 1.6 um on M8 and M9 under
each bump line and M7 straps every 5.4 um. We ran the static drop of that
grid on the placed floorplan to size it before routing. The figures below
are estimates and only compare grids.

* The tile was a stand-in outline of 77.17 x 83.70 um (the tile's placed size)
  drawing an assumed 30 mW each. The analysis puts each tile's current into
  one node, which makes the drop at the tile pessimistic.
* The SRAMs drew 3.0 and 2.0 mW each, plus their clock pin power at 20%
  activity, and the top's cells 20% activity. The total was 336 mW.
* Each bump was a 16 um pad of sources at 0.63 V, at the sites that the grid
  script writes to ``bumps.csv``.
* M8 and M9 took 8.4e-3 and 8.9e-3 ohm per um, the extraction rules' values,
  since the platform gives them none.

Results on VDD, worst drop at full supply of 0.63 V:

===================================  ==========  ==========  ============
grid                                 tile node   SRAM pin    top cells
===================================  ==========  ==========  ============
M7 at 5.4 um, one pair               5.31%       2.56%       4.26%
M7 at 2.7 um, one pair               3.62%       2.04%       2.93%
M7 at 5.4 um, two pairs              2.81%       1.39%       1.88%
M7 at 5.4 um, three pairs            2.39%       1.11%       1.36%
M7 at 2.7 um, three pairs (kept)     1.54%       0.93%       1.01%
===================================  ==========  ==========  ============

On the first grid VSS dropped 5.42% against 5.47% on VDD, so the grids were
compared on VDD alone.

Cause and fix
-------------

With one strap of each rail under a bump line, most of the current entered
the grid through a single 1.6 um strap under each pad, and the drop was made
in M8 and M9 on the way to the next line. M8 and M9 carry no signals, so
three strap pairs at a 2.64 um step (six straps, 14.8 um across, inside the
pad) cost nothing in routing and halved the drop. Halving the M7 pitch took
another third off, mostly at the tiles, whose current reaches their M6 pins
through M7 alone. M7 straps now take about 40% of the layer's tracks. The
top routes the crossbar trunk on M5, so we accept that.

The kept grid leaves the drop to the tile pins at 1.54% against the top's
share of 2.1%, with the tile's current in one node. The drop at the tiles
scales with the tile power, which is not known yet, so the margin is
0.56 point or about 36% more current.

Not checked
-----------

* The tile's real power and its pin shapes. The IR run with the tile's own
  figures and with the sign-off's source model comes before routing.
* Via cut spacing between M6 and M9 against the DRC deck: the cut pitches
  follow the platform notes, but no DRC has run on this grid yet.
* Current density, which the analysis did not report.
