crosstalk-3: extraction as sign-off's, hold repaired at the endpoints, margins back to 5 ps
===========================================================================================

Release 1.1 missed the crosstalk bound at both levels (tile setup -29.7 ps
and hold -17.6 ps, top -22.3 and -64.8 ps) after spending about 590 cells a
tile and 10,000 buffers at the top on blanket hold margins (run record
crosstalk-2). Run record crosstalk-2 named three causes: the ECO's
extraction left out the platform's via resistances, the clock trees kept
coupling on their upper nets, and the margins were laid on every endpoint
where only some missed. This run takes each at its cause.

* Every routed stage (``droute``, ``eco``, ``final``) has OpenROAD extract
  its DEF as sign-off does (``flow/extract.tcl``: the platform's rules and
  the via resistances of ``setRC.tcl``). On the release 1.1 tile the file
  equalled sign-off's ``SS.spef`` byte for byte, the header date aside.
  The router's own extraction keeps about half of that coupling, so it no
  longer times a routed layout. The stages read the SDC again once the
  parasitics are in, so that the port budgets follow the extracted tree as
  in sign-off, and the swap list of the ``eco`` stage reads ``droute.spef``.
* The hold margins are 5 ps at both levels again, as in release 1.0.
* Clock nets above the leaves keep four times each layer's spacing (run
  record clock-coupling-1).
* The ``eco`` stage repairs hold under the bound on the routed database:
  both corners read the bound's copies of the extraction, every placed cell
  is locked, the repair pads endpoints under 2 ps of hold slack at FF, the
  new buffers are legalized, their nets routed again incrementally, and the
  layout extracted and timed again. Rounds go on while an endpoint at FF is
  within 0.5 ps of a miss.

Layouts
-------

The figures come from the layouts of commit a55eda6 (``make final`` of both
levels at the default thread counts), which are the layouts of release
1.2, and from the whole sign-off runs with ``--record`` on them (run
record-1.2). ``make check_crosstalk`` ran on their sign-off parasitics.

Three intermediate layouts showed what the stage had to handle:

* With hold repaired at FF only and SS left on the plain extraction, the
  tile needed 153 buffers, but a top port path (``nbr_stop_req_in`` to
  ``u_neighbor.request_in``) received hold buffers that took its setup under
  the bound to -8.5 ps. Reading the bound at both corners keeps that setup.
  On the layouts of this record, hold at SS under the bound was above
  0.4 ps at both levels after the repair.
* With the SDC read before the parasitics, the router's port budgets
  differed from the check's, and the tile ended 38 port paths at up to
  -1.6 ps in the check (issue_delay to delay registers) after the stage had
  seen them pass.
* With a margin of 1 ps, the tile ended one port path at -0.1 ps in the
  check where the stage saw +0.1 ps. The router times both corners in one
  session and sets the port budgets from both, sign-off and the check one
  corner a session.

Extraction and timing against sign-off
--------------------------------------

The flow's routed timing is the router's timer on the extraction above,
with the SDC read again after it, in the ``final`` stage's report. Slack
in ps.

===============  ======  ======  ======  ======  ======  ======
figure           tile                    cluster top
---------------  ----------------------  ----------------------
\                flow    sign-off  diff  flow    sign-off  diff
===============  ======  ======  ======  ======  ======  ======
setup, SS        55.0    53.5    1.6     134.8   135.6   0.8
hold, SS         29.3    29.3    0.0     10.6    10.6    0.0
setup, FF        195.0   194.4   0.6     305.6   306.4   0.8
hold, FF         10.2    10.2    0.0     7.0     7.0     0.0
===============  ======  ======  ======  ======  ======  ======

The largest difference, 1.6 ps of tile setup at SS, is the root gate's
enable path from ``cfg_valid``, whose input delay counts from the mean
arrival at the port registers: the router sets it with both corners
loaded.

The bound as the ECO sees it, next to ``make check_crosstalk`` on the same
layout. The setup figure of the ECO is that of the swap step (OpenSTA on
``droute.spef``, before the hold buffers), the hold figure that of the
``eco`` stage after its last round (the router's timer).

=====================  ======  ======  ======  ======  ======  ======
figure                 tile                    cluster top
---------------------  ----------------------  ----------------------
\                      ECO     check   diff    ECO     check   diff
=====================  ======  ======  ======  ======  ======  ======
setup, SS, bound       8.4     7.6     0.8     8.0     8.1     0.1
hold, FF, bound        2.0     2.0     0.0     2.0     2.0     0.0
hold, FF, shift mode   \-      2.0     \-      \-      2.0     \-
=====================  ======  ======  ======  ======  ======  ======

The router's own timer reads setup under the bound lower than OpenSTA:
3.3 ps at the tile and -5.1 ps at the top after the stage, against 7.6 and
8.1 ps in the check. Both read the same scaled files. The difference sits
on cells behind long nets whose coupling the bound doubles. On the top's
worst path in the router's timing (``u_tile_4/xout_min[10]`` through
``load_slew15254``, ``load_slew15255`` and ``_19342_`` to
``u_tile_3/xin_min[10]``) the stage ``_19342_`` (AO332x1) behind net
``net15255`` (47.6 fF with the coupling doubled, 170 ps of slew) takes
159.3 ps in the router's timer and 138.7 ps in OpenSTA, and the next stage
5.6 ps more; the rest of the path agrees within 0.2 ps::

    router    1.02   33.99  159.29 1385.90 ^ _19342_/Y (AO332x1_ASAP7_75t_R)
    OpenSTA   1.02   32.82  138.71 1365.05 ^ _19342_/Y (AO332x1_ASAP7_75t_R)

With the coupling at its extracted value the two timers agree within
2 ps, so the gap lies in how they reduce a heavily loaded net, which we
did not trace further. The stage's setup figure under the bound is
therefore pessimistic, and the swaps, which decide setup, come from
OpenSTA.

ECO steps
---------

=======================================  =============  =============
step                                     tile           cluster top
=======================================  =============  =============
setup under the bound after routing      -111.2 ps      -41.9 ps
cells moved to a faster threshold        806 in 2       34 in 1
voltage (rounds)
setup under the bound after the swaps    +8.4 ps        +8.0 ps
hold at FF under the bound before        -18.0 ps, 163  -23.3 ps, 122
repair (endpoints below 0)
hold buffers of the repair (rounds)      313 (1)        253 (1)
hold at FF under the bound after         +2.0 ps        +2.0 ps
=======================================  =============  =============

Before the repair the tile missed sign-off's own hold on one port path
after detailed routing (``scan_in[0]`` to an SI pin, -5.2 ps at FF in the
flow's timing), which run record clock-coupling-1 had also seen. The repair
takes it up with the bound's misses.

Cells and area
--------------

==============================  ===========  ===========
figure                          release 1.1  this run
==============================  ===========  ===========
tile placed instances           22,233       21,832
tile hold buffers               1,401        1,012
tile cell area                  4,016.2 um2  3,991.9 um2
tile utilization after routing  0.657        0.653
top placed cells                45,197       35,456
top hold buffers                13,901       3,973
cluster placed instances        223,079      210,130
SLVT share, tile and top        2.3%, 0.9%   2.3%, 3.0%
==============================  ===========  ===========

The cluster's placed instances are within 1.6% of the specification's
207,000 and the top's hold buffers under 4,500 (release 1.0's 3,585 plus a
quarter). Of the top's 3,973 hold buffers, 3,039 come from the repair on
global routes, most of them on the SRAMs' pins, which need about 50 ps of
hold at every corner, and 253 from the repair under the bound.

Clock coupling
--------------

``make clock_coupling`` on the sign-off SPEF of record-1.2 (run record
clock-coupling-1 gives the method):

=====  ==========  ================  =============  ================
level  tile nets   tile coupling     cluster nets   cluster coupling
=====  ==========  ================  =============  ================
upper  237         188 fF (14.3%)    229            183 fF (12.6%)
leaf   530         1,134 fF (32.0%)  440            550 fF (25.6%)
=====  ==========  ================  =============  ================

The upper nets keep the figures of run record clock-coupling-1 (tile 188
fF, cluster 187 fF there), which halved their coupling against release
1.1 (445 and 370 fF). The worst upper net at the cluster is now the SRAM
tree's root net (``clknet_0_clk_sram_root_out``, 5.1 fF). The trunk's end
(``clk_trunk_4_out``) has 2.8 fF, against 7.8 fF in release 1.1.

Port paths
----------

Run record flat-skew-1 shows from the report lines that no port path gets
common-path credit between its reference register and the capturing
register, in sign-off timing or under the bound. The release 1.1 top's
worst bound miss (-64.8 ps, ``nbr_stop_req_in``) would have passed at
+46.2 ps with that credit. On the layouts of this run the repair pads such
paths like any other endpoint, within the setup that the bound leaves, and
no port path misses the bound.

What failed or stays open
-------------------------

* The router's timer prices cells behind heavily coupled nets slower than
  OpenSTA under the bound (above). The stage's own setup figure under the
  bound is pessimistic by up to 13 ps at the top.
* The hold repair pads at the endpoint. No delay was put on a clock branch,
  since every miss of these layouts was met at its endpoint.
* The bound's hold is judged at FF, as the check does. Hold under the bound
  at SS was timed by the stage only.
* The final stage's report gives the slack of each corner from the first
  clock's group of paths only, which at the top is ``clk``; the overall
  worst line reads both groups. The cluster's figures above were read
  with both groups by the same commands outside the flow.
