twe_tile-synth-1: first synthesis count and the bank depth
==========================================================

The tile RTL was synthesized alone at the SS corner with RVT and LVT cells,
registers kept, clk at 1,176 ps, once for each accepted bank depth. The plan
asks for the depth that comes nearest 24,000 placed instances.

==========  ======  =====  ===========
BANK_DEPTH  cells   flops  clock gates
==========  ======  =====  ===========
24          10,472  2,955  not counted
32          13,050  3,723  136
40          15,374  4,491  not counted
48          17,304  5,259  not counted
==========  ======  =====  ===========

At the planned depth of 32 the tile is about half the planned size, because
the operand multiplexers came out smaller than the plan's estimate. Placement
adds taps, port buffers, timing repair and hold buffers, typically 15 to 25%
on this kit, so 48 is the depth nearest 24,000 placed instances. We set
``BANK_DEPTH`` to 48. Nothing was padded.

The same run at 1,176 ps left no slack (E2 arrived 4 ps short of the edge),
because synthesis trades spare time for area. At a 600 ps target the stage
arrivals were E1 551 ps, E2 582 ps and E3 632 ps, so the logic itself fits;
the flow synthesizes against a tighter clock than the sign-off period.

Not checked in this run: scan, placement, hold.
