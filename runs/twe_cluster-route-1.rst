twe_cluster-route-1: the cluster's clock tree
==============================================

The cluster was taken from its placed database through the new ``chains``
and ``cts`` stages. This record covers the clock tree, which took three
tries before the SRAM clocks came out right.

Chains
------

The top's 6,199 ``clk`` flops were stitched by location behind tile 7 on
chains 0 to 7 (775 or 774 each), and the 781 ``host_clk`` flops made chains
8 and 9 (391 and 390). Each synchronizer's first stage sits directly ahead
of its own second stage, for all 26 of them. The stage writes
``twe_cluster.scandef`` and ``twe_cluster.chains``; the table lists the
tiles' flops in place (6,030 to 6,039 a chain for 0 to 7).

Cause and fix
-------------

The tile clock pins and the 18 SRAM clock pins leave the clock net before
the tree is built. The tiles then hang on a trunk down the spine and an H
of BUFx12f cells, and delay cells balance the tiles' registers (pin arrival
plus the insertion in the tile's timing view) against the top's mean.

In the first try each SRAM took the register-tree net whose arrival came
closest to 70 ps ahead of the mean. The wires to the far SRAMs loaded those
nets, so whole branches came late, and hold repair stopped at its buffer
limit::

    port_skew ss mean 647.7 min 412.6 max 1013.9 ports 6988 worst +366.2 at u_imem_7.bist_fail$_SDFF_PP0_/CLK
    [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 7087 buffers

A buffer beside each SRAM pin kept the wire off the branch, but the lead
still spread from -80 to +146 ps. The SRAMs now get a tree of their own
from the end of the trunk, built by the tree builder on that net alone, and
delay cells set its lead like the tiles':

    balance round 4: registers 653.1 ps, tile registers +14.8 ps, SRAMs -77.7 ps against them
    9 delay cells on the clock

=================================  ===================  ==================
figure (after the tree, SS)        SRAMs on reg. tree   SRAM tree of own
=================================  ===================  ==================
SRAM lead on the registers' mean   -218 to +59 ps       71 to 82 ps
hold buffers added in ``cts``      7,087 (limit)        1,063
worst hold after repair            -99 ps               +6.0 ps (FF)
=================================  ===================  ==================

Two constraints changed on the way. ``scan_en`` got port delays from both
clocks, which the flow needs once it lifts the case analysis after the
tree. Request bits 95:64 and 107:104 reach no register, and measured from
the registers' mean arrival they counted as unconstrained endpoints, so
they keep the bare clock.

Not checked here
----------------

* Flat timing through the tiles; the balance uses the tile's view.
* The delay cells come in steps of about 31 ps, so the tiles' registers
  land within 16 ps of the top's mean before routing and 23 ps after.
