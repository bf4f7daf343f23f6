flat-skew-1: flat skew, the worst flat port path and common-path credit at the ports
=====================================================================================

The eight tiles of the cluster are one hardened layout, so every tile
register has the same insertion behind its tile's clock pin, and the top's
trunk and H are meant to bring ``clk`` to the eight pins at one time. The
flat skew over all tile registers (``make check_flat``) rose from 34.1 ps
(SS) and 24.7 ps (FF) in release 1.0 to 63.7 and 52.1 ps in release 1.1.
This run finds where the rise comes from, prints the worst port path of the
flat check, and looks at common-path credit on port paths under the
crosstalk bound.

Every figure below, unless a row says otherwise, comes from run
release-1.1 rebuild: the layouts of run release-1.1 built again from a clean
clone at commit c3317c2, whose layout scripts, settings and functional SDCs
are those of tag ``v1.1``. Both levels gave SIGNOFF PASS again, and the
rebuild gives the release's figures (flat skew 63.7 and 52.1 ps, flat
setup +76.5 ps at SS, flat hold +4.3 ps at FF). The timer is OpenSTA 3.1.0,
and the flat sessions read the cluster's plain functional SDC written by
``scripts/resolve_sdc.tcl`` from the rebuild's sign-off parasitics.

Flat skew
---------

The earliest and the latest tile register are in different tiles, and the
spread is almost all inside the tile:

======  ========  ===============================================================  ========
corner  register  name                                                             arrival
======  ========  ===============================================================  ========
SS      earliest  ``u_tile_7/u_access.capture_edge[20]$_SDFFE_PP0P_``              610.7 ps
SS      latest    ``u_tile_2/g_bank[2].u_bank.g_entry[37].entry[11]$_SDFF_PP0_``   674.3 ps
FF      earliest  ``u_tile_7/u_access.cfg_rvalid$_SDFF_PP0_``                      340.0 ps
FF      latest    ``u_tile_2/g_bank[2].u_bank.g_entry[37].entry[11]$_SDFF_PP0_``   392.2 ps
======  ========  ===============================================================  ========

The arrival of a register is the mean of its early and late clock arrival,
as the check takes it.

==============================================  ========  ========
part of the spread                              SS (ps)   FF (ps)
==============================================  ========  ========
flat, over 42,072 tile registers                63.7      52.1
top tree, clock pin of u_tile_2 less u_tile_7   4.6       2.8
inside the tiles, behind their clock pins       59.0      49.3
inside the tile, timed alone                    58.9      49.2
==============================================  ========  ========

The clock pins are taken at ``u_tile_N/clkbuf_0_clk/A``. They lie between
397.2 ps (``u_tile_7``) and 401.8 ps (``u_tile_2``) at SS and between
221.0 and 223.9 ps at FF, the same two tiles ending both ranges. Timed
alone on its sign-off SPEF, the tile has the same two registers as its
earliest and latest (225.5 and 284.5 ps at SS, 124.8 and 174.0 ps at FF).

Top tree. Both tiles hang on the same trunk and delay cell and part at the
H root::

    clk -> clk_trunk_0 ... clk_trunk_4 (nets clk_trunk_N_out) -> clk_delay_218332 (clk_delay_out_218282)
        -> clk_h_root (clk_h_root_out)
           -> clk_h_west (clk_h_west_out) -> clk_h_west_north (clk_h_west_north_out) -> clk_h_u_tile_2 -> u_tile_2/clk
           -> clk_h_east (clk_h_east_out) -> clk_h_east_south (clk_h_east_south_out) -> clk_h_u_tile_7 -> u_tile_7/clk

The tree stage had put the eight pins within 0.5 ps of each other on
placement estimates (``clock_balance ss ... tiles 661.6 to 662.1``), and
routing leaves them 2.8 ps apart at FF. The top's hold buffers sit on data
paths and do not reach this part of the tree.

Inside the tile. The earliest register is on the ungated part of the tree
under the root gate, the latest behind the clock gate of bank 2, entry 37::

    u_tile_7: clkbuf_0_clk -> u_root_gate.u_icg -> clkbuf_2_1__f__05459_ -> clkbuf_leaf_14__05459_
              -> clkbuf_leaf_27__05459_ -> clkbuf_leaf_29__05459_ -> u_access.capture_edge[20]$_SDFFE_PP0P_/CLK
    u_tile_2: clkbuf_0_clk -> u_root_gate.u_icg -> clkbuf_2_0__f__05459_ -> clkbuf_leaf_7__05459_
              -> g_bank[2].u_bank.g_entry[37].u_gate.u_icg (net _05322_) -> clkbuf_leaf_0__05322_
              -> g_bank[2].u_bank.g_entry[37].entry[11]$_SDFF_PP0_/CLK

The gate's output net ``_05322_`` drives two leaf buffers, 24 um to the
north and 22 um to the south, and is routed 152.5 um long against a
bounding box of 53.1 um. Its route to the northern buffer runs down to the
south edge of the tile, west along it on M6, up the west edge on M5 and M3
and back east. On the flat SS report the wire alone takes 31 ps::

                    65.37   26.91 1711.07 ^ u_tile_2/g_bank[2].u_bank.g_entry[37].u_gate.u_icg/GCLK (ICGx4_ASAP7_75t_SL)
                                          u_tile_2/_05322_ (net)
                   115.20   30.96 1742.04 ^ u_tile_2/clkbuf_leaf_0__05322_/A (BUFx12f_ASAP7_75t_R)

Of the tile's 766 clock nets no other three-pin net is routed more than 1.2
times its bounding box. The ten registers behind ``clkbuf_leaf_0__05322_``
are the ten latest of the tile, 279.9 to 284.5 ps at SS, while 96% of
the tile's registers lie between 230 and 245 ps.

Cause
-----

The clock spacing rule of release 1.1 (``flow/cts.tcl``, section Clock
wires). The tile's tree is built as before the rule: the tree stage
reports the latency of run twe_tile-route-1, 236.2 to 256.3 ps. The
detour is made by global routing. We took the tile from the tree stage to
the final layout three times on the rebuild's inputs, at 4 threads: as
committed, with the ``assign_ndr`` line left out, and with the rule given
net by net to every clock net except the 199 output nets of the entry clock
gates (every ``GCLK`` but the root gate's). The router's own register
arrivals after each stage, and the clock nets' capacitance from the
platform's extraction rules with ``setRC.tcl`` (which gives sign-off's
figures on the rebuild's tile), were:

=========================  ================  ================  ================
tile layout                clock rule        no clock rule     rule off the
                                                               gate outputs
=========================  ================  ================  ================
cts, SS (ps)               227.9 to 247.6    228.0 to 247.1    228.2 to 246.6
groute, SS (ps)            237.3 to 318.8    234.3 to 257.8    235.5 to 258.7
final, SS (ps)             227.1 to 285.5    223.9 to 246.4    227.3 to 249.8
final, FF (ps)             125.2 to 174.0    121.2 to 138.9    124.4 to 143.9
clock wire                 38,971 um         32,806 um         34,197 um
clock net coupling         1,679 fF (31%)    2,259 fF (45%)    1,819 fF (37%)
bound, hold func FF        -17.6 ps (244)    -19.4 ps (475)    -24.2 ps (720)
=========================  ================  ================  ================

The last row is ``make check_crosstalk_hold_func_FF`` on each layout, with
that extraction for parasitics and the endpoints below zero in brackets.

The run as committed gave a ``final.def`` identical to the rebuild's, so
each difference comes from the rule alone. Without it the spread inside the
tile is 22.5 ps at SS and 17.7 ps at FF on the router's own extraction,
against 58.4 and 48.8 ps with it. With the rule off the gate outputs it is
22.5 and 19.5 ps, and the rule still keeps 440 of its 580 fF of coupling
off the clock nets. Hold under the crosstalk bound is worse on both new
layouts, with the worst path between registers in each. The gate outputs
are on the late capture branch of many of these paths, and the bound
counts their coupling twice.

Proposed fix: in section Clock wires of ``flow/cts.tcl``, give the rule with
``assign_ndr -net`` to every clock net but the outputs of the entry clock
gates, in place of ``assign_ndr -all_clocks``. Those nets run between leaf
buffers across the whole tile, and one of them is the net that the global
router detours. It brings the tile's spread back to that of release 1.0
but costs hold under the bound (6.6 ps and 476 more endpoints on this
layout), which the hold repair against the bound would have to take up.
The section is being changed for the crosstalk bound at the same time, so
the fix is not committed here. The top's trunk and H were not
detoured and its tile pins lie within 4.6 ps, so ``flow/twe_cluster/cts.tcl``
needs no change for the skew.

Worst port path of the flat check
---------------------------------

The crash of OpenSTA that kept the flat check from printing a path from an
input port does not come from the input ports. A path object returned by
``find_timing_paths`` is freed by the next search, and reading it after that
search ends the timer with a segmentation fault. This reproduces on two
flops of the platform's SEQ RVT FF Liberty, read alone::

    module two_flops (clk, in1, out1);
      input clk;
      input in1;
      output out1;
      wire n1;
      DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(in1), .QN(n1));
      DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .D(n1), .QN(out1));
    endmodule

with ``create_clock`` of 1,000 ps on ``clk``, an input and an output delay
of 100 ps, and::

    set registers [all_registers]
    set between [lindex [find_timing_paths -from $registers -to $registers] 0]
    puts "between registers: [get_property $between slack]"
    set from_input [lindex [find_timing_paths -from [get_ports in1]] 0]
    puts "from the input: [get_property $from_input slack]"
    puts "between registers again: [get_property $between slack]"

    between registers: 953.418213
    from the input: 885.666565
    Segmentation fault (exit status 139)

It crashes the same with the second search ``-to [all_outputs]``, and runs
through when the first path is not read again. The timer is at fault in
that it crashes instead of refusing a freed path, and a script must read
each path before its next search. On the flat design, searches ``-from``
every input port but the clocks and ``-through`` the input nets ran at SS
and FF, and ``-from [all_inputs]`` at FF.

``scripts/checks/flat_timing.tcl`` now searches ``-from`` the input ports
and ``-to`` the output ports for setup and hold at each corner, reads each
path before the next search, and prints the worse of the two in full with
its clock paths. The judging is unchanged. A check that finds no port path,
or cannot print it, ends with ``FAIL not measured``. The bad input is the
plain SDC without its 574 port delays (``tests/cases/no_port_delays.py``,
``make check_faults_flat_ports``).

=====  ======  ==========  =================  ===================  ============================
check  corner  every path  between registers  into an output port  from an input port
=====  ======  ==========  =================  ===================  ============================
setup  SS      +76.5       +76.5              +157.9               +164.3 (``nbr_stop_req_in``)
hold   SS      +12.8       +12.8              +190.3               +63.8 (``nbr_stop_ack_in``)
setup  FF      +316.5      +491.5             +316.5               +318.9 (``nbr_stop_req_in``)
hold   FF      +4.3        +4.3               +96.6                +30.9 (``nbr_stop_ack_in``)
=====  ======  ==========  =================  ===================  ============================

All slacks are in ps. The output paths end at ``host_tx_data[102]``
(setup), ``nbr_stop_req_out`` (hold, SS) and ``host_tx_valid`` (hold, FF).
The worst hold port path at FF, as the check now prints it, ends::

      2.17  367.73 ^ g_hazard[4].u_hazard_fifo.g_entry[1].word[14]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)
      0.00  367.73 v input external delay
      ...
      0.04  463.06 v u_neighbor.ack_in$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
      ...
      2.80  418.38 ^ u_neighbor.ack_in$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
      8.00  426.38   clock uncertainty
      0.00  426.38   clock reconvergence pessimism
      5.77  432.15   library hold time
                30.91   slack (MET)

Common-path credit at the ports
-------------------------------

No port path gets common-path credit, at either level, in sign-off timing
or under the bound. The launch clock of a port path is the clock path of
its reference register, and the timer gives no credit for the part that
path shares with the capture register's. Paths between registers in the
same sessions get it, 26.2 and 101.1 ps on two of the top's failing hold
paths between registers under the bound.

The worst failing port path of the bound's hold session at the top
(``check_crosstalk_hold_func_FF``, -64.8 ps, which is the session's worst
slack) runs from ``nbr_stop_req_in`` to ``u_neighbor.request_in$_SDFF_PP0_``.
Its reference register ``g_hazard[2].u_hazard_fifo.g_entry[6].word[18]``
and the capture register share the trunk, the delay cells and the register
tree down to ``clkbuf_2_1_0_clk``::

    launch (early):   18.81  233.43 ^ clkbuf_2_1_0_clk/Y (BUFx12f_ASAP7_75t_R)
    capture (late):   28.72  344.43 ^ clkbuf_2_1_0_clk/Y (BUFx12f_ASAP7_75t_R)
                       0.00  482.15   clock reconvergence pessimism
                            -64.79   slack (VIOLATED)

The 111.0 ps that the two branches differ at the shared buffer would be
credited between registers, and would put the path at +46.2 ps. The
largest parts are the first delay cell after the trunk
(``clk_delay_018330``, 57.1 ps early and 97.3 ps late) and the first level
of the register tree (``clkbuf_1_0_0_clk``, 27.7 and 55.2 ps). The top's
port miss is therefore the bound's model at the ports. Its worst path
between registers, -29.5 ps into ``u_imem_3.u_ram``, is a miss of the
layout under the bound.

At the tile the worst failing port path of the same session runs from
``scan_in[0]`` to ``g_bank[2].u_bank.g_entry[36].entry[14]$_SDFF_PP0_`` at
-14.2 ps, with reference register
``g_bank[3].u_bank.g_entry[23].entry[9]``. Both share the tree down to
``clkbuf_2_0__f__05459_`` (61.98 ps early, 82.31 ps late), so 20.3 ps of
credit is missing and the path would pass at +6.2 ps. The tile's worst
miss, -17.6 ps, is between registers and is the layout's.

The bound's session reads the project SDC, whose reference register is
chosen at run time under the scaled parasitics, and it is not the register
of the plain hand-off SDC. With the hand-off SDC's reference,
``g_bank[0].u_bank.g_entry[42].entry[20]``, the same tile port path shares
only the path down to the root gate (27.86 ps early, 33.69 ps late). It
misses by -13.2 ps, and 5.8 ps of credit would leave -7.4 ps. That part
is the spread of two separate branches under the bound, which counts
coupling twice on one and not at all on the other.

In the flat check's timing the worst hold port path above also shares the
top tree down to ``clkbuf_2_1_0_clk``, 36.3 ps apart at FF and 63.8 ps at
SS, with no credit. Its reference register stands for a register outside
the cluster, which shares none of this tree, so giving credit there would
be optimistic. At the tile the same holds for the part of the tile's own
tree that an outside register does not share.

=======================================  =========================  ====================
worst failing port path, bound, hold FF  tile                       top
=======================================  =========================  ====================
slack                                    -14.2 ps                   -64.8 ps
shared clock path ends at                ``clkbuf_2_0__f__05459_``  ``clkbuf_2_1_0_clk``
late less early at that pin              20.3 ps                    111.0 ps
slack with that credit                   +6.2 ps                    +46.2 ps
worst between registers                  -17.6 ps                   -29.5 ps
=======================================  =========================  ====================

What was run and what was not
-----------------------------

* Run: the tile timed alone at SS and FF on its sign-off SPEF; three
  layouts of the tile from the tree stage on (as committed, without the
  clock rule, and with the rule off the gate outputs) and their clock nets'
  extraction; flat sessions at SS and FF with the changed flat check; the
  bad input at SS; the bound's hold session at both levels with a report of
  the worst failing port path added to a scratch copy of
  ``scripts/checks/crosstalk.tcl``, and the tile's once more with the plain
  hand-off SDC.
* The arrivals of the two new tile layouts are the router's own timing of
  the final stage, not sign-off's. Neither was signed off, and only the
  bound's hold session was timed on them, on our own extraction.
* The proposed fix is not committed, and no cluster layout was built with
  it.
* The top's bound was not timed with the plain hand-off SDC, whose
  reference register ``g_hazard[4].u_hazard_fifo.g_entry[1].word[14]``
  shares the register tree with ``u_neighbor.request_in`` down to the same
  ``clkbuf_2_1_0_clk``.
* The bad input of the flat check was run with ``make
  check_faults_flat_ports`` on the rebuild's sign-off runs and hand-off SDC
  (``CHECK fault.twe_cluster.flat_ports_SS: PASS rejected``), not within
  the whole ``make check_faults``.

Release 1.2 layouts
-------------------

The tiles of release 1.2 were built with the upper clock nets at four times
the spacing (run record clock-coupling-1) and the other changes of run
crosstalk-3, not with the fix proposed above. ``make clock_detours`` on the
release 1.1 tile lists ``_05322_`` first, at 2.87 times its pin box, and on
the release 1.2 tile no three-pin clock net above 1.84 times its box. The
router's own timing of the release 1.2 tile puts its registers between
225.5 and 245.7 ps at SS, a spread of 20.2 ps. In run release-1.2 the flat
check gives:

=====================  ===========  ===========
figure                 release-1.1  release-1.2
=====================  ===========  ===========
flat skew, SS          63.7 ps      24.6 ps
flat skew, FF          52.1 ps      21.8 ps
=====================  ===========  ===========

The rule that caused the detour is still on those nets, and no change
keeps the global router from such a detour. A detour of that kind now
shows in ``make clock_detours`` and in the flat skew, but neither fails a
layout on it.
