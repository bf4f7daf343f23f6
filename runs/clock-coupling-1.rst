clock-coupling-1: wider spacing on the upper clock nets
=======================================================

Run record crosstalk-2 left hold under the crosstalk bound short at both
levels (tile -17.6 ps, cluster -64.8 ps) and traced most of it to coupling
left on the clock trees after the rule of twice the spacing. A path's launch
and capture branches see their own nets' coupling doubled on one side and
removed on the other. A net high in the tree is shared by many registers
but is seldom common to both branches, so its coupling costs the most.

We measured the coupling of every clock net by tree level, then gave the
nets above the leaves a second rule at four times each signal layer's
spacing, and measured again at both levels.

Report by tree level
--------------------

``scripts/clock_coupling.tcl`` reads a DEF with its LEFs and Liberty and a
SPEF, and follows each clock port through every cell whose input has a
combinational arc to an output (buffers, inverters, clock gates). Level 0 is
the net on the port, level n a net whose driver lies n such cells below it.
A leaf net drives at least one register, SRAM or block clock pin. For each
level it gives the nets, the leaf nets, the total and coupling capacitance,
the coupling share and the worst net. It exits 1 without a table when an
input is missing or unreadable, when a port or clock net is not found, when
a SPEF net is not in the layout or the SPEF names another design, or when a
clock net has no parasitics::

    COUPLING_DEF=build/twe_tile/final.def COUPLING_SPEF=build/signoff/twe_tile/parasitics/SS.spef \
    COUPLING_LEFS='TECH_LEF CELL_LEFS' COUPLING_LIBS='SS_LIBS' COUPLING_PORTS=clk \
    COUPLING_TABLE=build/coupling/tile.tsv openroad -no_init -no_splash -exit -threads 1 scripts/clock_coupling.tcl

The cluster adds the SRAM and tile LEFs and Liberty, and ``COUPLING_PORTS='clk
host_clk'``. ``tests/cases/clock_coupling_foreign.sh SPEF FOLDER`` renames the
first net of a copy of the SPEF, as a SPEF of another layout would name it,
and passes only when the report refuses it. On the release 1.1 tile it
printed::

    clock coupling rejects a foreign SPEF: FAIL not measured: net foreign_cfg_addr[0] of
    build/coupling/foreign/foreign.spef is not in the layout .../build/twe_tile/final.def

The report also counts coupling between two nodes of the same net apart. No
clock net has any in these SPEFs.

Fix
---

``flow/cts.tcl`` and ``flow/twe_cluster/cts.tcl`` keep the rule
``clock_spacing`` (twice the spacing) on every clock net and then give
``clock_upper_spacing`` (four times) to each clock net whose every load
passes the clock on, which leaves the leaves at twice. That was 237 of 767
nets at the tile and 190 of 619 at the cluster. Every layer's pitch is twice
its width, so three times the spacing frees the same single track on each
side as twice does, and four times frees two. The rule's widths are now
written in microns. They had come out as 0 by integer division and were
taken as the default, with an ODB-1003 warning for each layer.

Wider wires were not tried, since the router writes a wide rule's wires back
at the least width (run record crosstalk-2, attempt 1). No layer choice or
shield was tried.

Layouts
-------

* release 1.1: the layouts of release 1.1 rebuilt from commit ``c3317c2``
  (tile hold margin 15 ps, cluster 40 ps), with their whole sign-off runs. The
  bound on them gave exactly the figures of crosstalk-2.
* 2x: commit ``a4501fa`` (hold margins 5 ps at both levels), ``make final`` at
  4 threads, parasitics from ``signoff run ... --only slack``.
* 4x upper: this change on top of ``a4501fa``, made and extracted as 2x. A
  second build of its cluster gave the same ``final.def``.

The tile of 4x upper misses hold at one endpoint (below), so its final stage
stops and writes no database to make views from. Both cluster layouts of
this record were therefore built with the views of the release 1.1 tile.

The table figures are from sign-off's SPEF. An OpenROAD extraction of the
release 1.1 tile with the platform's ``setRC.tcl`` and
``rcx_patterns.rules`` gave the same table to 0.01 fF.

Tile
----

Coupling in fF, with its share of the nets' capacitance. Level 2 is the
root gate's output (``_05459_``). Level 5 holds nearly all the outputs of
the 199 clock gates below the root gate, which drive the leaf buffers.

=====  =====  ======  ==============  ==============  ==============
level  nets   leaves  release 1.1     2x              4x upper
=====  =====  ======  ==============  ==============  ==============
0      1      0       0.00            0.00            0.02
1      1      0       0.05            0.05            0.01
2      1      0       3.12 (29.5%)    3.04 (29.4%)    1.08 (10.9%)
3      5      0       11.0 (33.9%)    11.0 (33.6%)    8.1 (24.2%)
4      27     0       18.8 (32.9%)    17.4 (31.1%)    8.6 (16.7%)
5      197    0       409 (31.0%)     399 (30.3%)     168 (13.9%)
6      525    520     1,223 (31.4%)   1,247 (31.6%)   1,121 (32.0%)
7      10     10      14.2 (28.2%)    13.3 (26.2%)    12.4 (26.4%)
upper  237    0       445 (31.1%)     433 (30.4%)     188 (14.3%)
leaf   530    530     1,234 (31.4%)   1,257 (31.5%)   1,132 (32.0%)
all    767    530     1,679 (31.3%)   1,690 (31.2%)   1,320 (27.2%)
=====  =====  ======  ==============  ==============  ==============

The worst upper net fell from 7.0 fF (``_05352_``, 2x) to 3.0 fF
(``clknet_2_1__f__05459_``). The clock nets' capacitance fell from 5,412 to
4,854 fF, of which 446 fF is on the leaves, whose rule did not change.

Cluster
-------

Level 5 of ``clk`` is the trunk's end (``clk_trunk_4_out``), on which the
register tree, the H to the tiles and the SRAM tree hang through the
balance delay cells. Level 7 is the root of the H, 11 the root of the SRAM
tree and 9 the register tree's first buffers.

========  =====  =====  ======  ============  ============  ============
clock     level  nets   leaves  release 1.1   2x            4x upper
========  =====  =====  ======  ============  ============  ============
clk       0      1      0       0.22          0.14          0.00
clk       1      1      0       0.46          0.56          0.20
clk       2      1      0       0.23          0.08          0.07
clk       3      1      0       2.65          3.11          0.77
clk       4      1      0       1.45          1.81          0.58
clk       5      1      0       7.81 (21%)    6.63 (18%)    3.10 (9%)
clk       6      3      0       0.04          0.04          0.02
clk       7      3      0       3.19          3.39          1.76
clk       8      4      0       10.2          8.3           3.8
clk       9      6      0       13.4          10.7          7.2
clk       10     10     8       5.9           4.9           2.5
clk       11     3      0       10.4          10.7          6.7
clk       12     5      0       19.5          18.7          10.7
clk       13     12     0       20.9          24.2          10.9
clk       14     32     0       42.1          38.6          24.0
clk       15     144    59      269           258           160
clk       16     293    293     490           452           450
host_clk  0      1      0       1.37          0.44          0.68
host_clk  1      1      0       1.22          1.42          0.35
host_clk  2      5      0       0.29          0.17          0.13
host_clk  3      10     0       0.79          0.51          0.34
host_clk  4      12     0       15.8          16.2          7.8
host_clk  5      69     69      48.0          44.2          45.3
all       upper  190    0       370 (26.0%)   354 (25.6%)   187 (13.6%)
all       leaf   429    429     596 (26.3%)   551 (25.5%)   550 (25.4%)
all       all    619    429     965 (26.2%)   905 (25.6%)   736 (20.8%)
========  =====  =====  ======  ============  ============  ============

Bound and sign-off
------------------

Slack in ps. The bound is ``make check_crosstalk`` on the layout and its
sign-off parasitics. Endpoints below 0 are those of the hold session, with
the port paths among them in parentheses.

===================  ========  ========  ========  ========  ==========  =========
layout               sign-off  sign-off  setup     hold      hold        endpoints
                     setup     hold      bound     bound     between     below 0
                                                             registers
===================  ========  ========  ========  ========  ==========  =========
tile, release 1.1    +56.6     +3.8      -29.7     -17.6     -17.6       244 (58)
tile, 2x             +56.3     +4.4      -24.7     -26.4     -21.2       557 (125)
tile, 4x upper       +55.0     -5.9      -45.0     -17.9     -9.6        158 (71)
cluster, rel. 1.1    +122.7    +10.7     -22.3     -64.8     -29.5       121 (6)
cluster, 2x          +105.4    +7.9      -35.8     -58.4     -26.7       380 (4)
cluster, 4x upper    +138.9    +7.8      -6.0      -13.4     -7.4        43 (3)
===================  ========  ========  ========  ========  ==========  =========

Against 2x at the same margins, the wider rule takes 12 ps off hold between
registers at the tile and 19 ps at the cluster, and 45 ps off the cluster's
worst path, ``nbr_stop_req_in`` to ``u_neighbor.request_in``, whose input
delay counts from a reference register's clock with no common-path credit.
With hold margins of 5 ps, hold between registers under the bound is now
better than release 1.1 reached with 15 and 40 ps.

The tile's setup bound went from -24.7 to -45.0 ps. Its worst path on
both layouts is a decode path from ``t0_instr`` into ``e1_net``. The clock's
part of it is 10 ps smaller on 4x upper (launch 262.5 ps, capture 202.7 ps,
against 270.2 and 197.5), and its data path is 21 ps slower. The ECO's own timing started at -86.4 ps on 4x and
-125.9 on 2x and swapped 490 and 1,044 cells, but it still lacks the via
resistances that sign-off sets (crosstalk-2).

Layout cost
-----------

===============================  ==============  ==============
figure                           2x              4x upper
===============================  ==============  ==============
tile cell area                   3,967.6 um2     3,968.8 um2
tile utilization                 0.6487          0.6489
tile router violations           0               0
tile wire written as taper       1,533 um        1,788 um
cluster cell area                4,375.2 um2     4,416.9 um2
cluster router violations        0               0
cluster wire written as taper    911 um          964 um
===============================  ==============  ==============

Both levels routed without overflow. The router keeps the rule except near
pins, where it writes the wire as taper.

What failed or stays open
-------------------------

* The tile of 4x upper misses sign-off hold at one endpoint, ``scan_in[0]``
  to the SI pin of ``g_bank[2].u_bank.g_entry[36].entry[14]``, by 5.9 ps at
  FF in both modes (-2.7 ps at SS in the flow, whose final stage stops on
  it). The flow aims hold at 5 ps on global-route parasitics, and the routed
  clock shifted this port path by more. The 2x tile passed at +4.4 ps. The
  hold repair at the endpoints in the eco stage is not in this commit.
* The cluster was not built on the tile of this change, since that tile has
  no views. Its figures come from the release 1.1 tile's views.
* The leaves are unchanged and now hold 86% of the tile's clock coupling and
  75% of the cluster's. Most of it is in the wiring into the register pins.
* Only the functional hold and setup sessions of the bound were run. The
  shift mode and whole sign-off runs were not.
