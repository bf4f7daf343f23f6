Release notes
=============

The timing-window evaluator cluster is released as a hardened tile and a
top with 18 SRAMs, in two speed grades of the same function and floorplan.
Each release is named by its commit, since tags do not travel with the
repository, and each stays buildable from its commit. Each release run has
a record in ``runs/`` with the reports' excerpts. We keep here what each
release changed, how the figures are measured and every known limitation
in full.

Release 1.4
-----------

Release 1.4 is the signed-off release, at commit 7f7cfc7 (run
release-1.4). It hands off both grades of release 1.3's function: at
850 MHz the tile of release 1.2 and the cluster of ECO 1, which adds
counter clears and a design revision field to the release 1.2 cluster as a
functional ECO on its routed database (``eco/eco1``; the interface note,
sections Counter clears and Revisions), and at 900 MHz the grade's tile
``twe_tile_900`` and cluster ``twe_cluster_900``. Its release run
(``make signoff RELEASE=1`` from a clean checkout of 7f7cfc7, with the lock
beside it, on an otherwise quiet machine) gave SIGNOFF PASS under the
release bars for all five designs: the tile, the release 1.2 cluster,
ECO 1's cluster and the grade's tile and cluster. Every own check passed on
the four handed-off designs, and the 850 MHz tile's, the release 1.2
cluster's and ECO 1's ``final.def`` are byte for byte those of run
release-1.3. ``rtl/`` is that of the RTL freeze at commit 07aa354 (the
plan, section RTL freeze and outline) and ``tb/`` that of commit 0e13c44;
neither has changed since release 1.3. The tile is 77.166 x 83.700 um
and the cluster 274.54 x 412.56 um in both grades.

An earlier run at ef975fd (run release-1.4-rc2) failed one own check on a
make race, which commit 9e13a3a mended; its layouts are byte for byte those
of run release-1.4.

Changes since release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - change
     - reason
   * - ``GRADE=900`` builds, signs off and hands off the 900 MHz grade in
       folders and configurations of its own, with the grade's limits
     - a second speed grade of the released function
   * - The grade's periods and interface budgets are set once per grade in
       ``constraints/grade_850.sdc`` and ``grade_900.sdc``, and every
       period-derived bound of the level SDCs follows them
     - one source for the budgets of both grades
   * - Optional layout settings (``flow/LEVEL/grade_GRADE.tcl``): a fixed
       core size, the clock spacing layers, routability-driven placement,
       port buffers ahead of the root gate, the hold margin under the
       crosstalk bound
     - the grade's tile did not route or time with release 1.3's settings;
       the 850 MHz layouts rebuild byte for byte with them off
   * - A hardened block's views are read from the build folder of the same
       grade in every layout session
     - the grade's cluster had read the 850 MHz tile's Liberty
   * - ECO 1's bench sends its carry clears at a phase of the two clocks
       measured from the simulated edges
     - at 1.111 ns the clear aimed at the carry cycle landed one slot early
   * - ``make signoff`` builds and signs off all five designs, the two grades
       side by side, and hands off and checks four
     - release 1.4 hands off both grades
   * - Own check abstract_pins, and RVT and LVT shares in the SLVT check
     - the grade's tile must drop into the released tile's place

900 MHz grade
~~~~~~~~~~~~~

``GRADE=900`` on the make command line builds the grade into
``build/twe_tile_900`` and ``build/twe_cluster_900``, signs it off with the
configurations ``twe_tile_900`` and ``twe_cluster_900`` and hands it off in
``build/handoff/twe_tile_900`` and ``build/handoff/twe_cluster_900``. Its
periods and budgets are set once in ``constraints/grade_900.sdc`` (the
850 MHz grade's in ``grade_850.sdc``), and its layout settings in
``flow/twe_tile/grade_900.tcl``. The RTL is unchanged. The grade closes in
the layout with release 1.3's core size, leaf clock clusters of up to 32
registers, the tile's clock spacing rule on M4 to M6 only, a target density
of 0.62 with routability-driven placement, and hold under the crosstalk
bound repaired to 4 ps (runs grade-900-tile-placed and
grade-900-tile-routed). The grade's tile abstract has the 850 MHz tile's
outline, pins, pin shapes and pin order (own check abstract_pins). The
grade's bench runs every test with the core clock at 1.111 ns.

.. image:: images/twe_cluster_900_routed.png
   :width: 300
   :alt: routed cluster of the 900 MHz grade, on release 1.3's floorplan

After release 1.4
~~~~~~~~~~~~~~~~~

The commits after 7f7cfc7 change nothing in ``rtl/``, ``constraints/``
or ``signoff/``, and no layout script or setting. ``tb/`` is commit
0e13c44's testbench, with the comment and failure message of the bench run
``log_backpressure`` as the locked bench holds them.

=======  ================================================================
commit   change
=======  ================================================================
634f2f4  ``scripts/release_run.sh`` and ``scripts/release_excerpt.py``,
         which run a release and write its excerpt for ``runs/``; the
         earlier release record renamed release-1.4-rc2
1f946ec  run records release-1.4 and release-1.4-rc2, rows of the table of
         runs, README, plan note
ecd13e3  README and run record corrections
bfab874  run record correction
101427e  own check result lines name the sign-off configuration (below),
         in the checks' scripts, their benches, their make recipes and
         ``tests/xcheck``; the notes generator and the release excerpt read
         either naming; CI runs the tile's layout checks and their planted
         faults at both grades
238dd23  the hand-off checks' bad input ``held`` is planted again; its
         generator had stopped since the shift SDCs hold the scan selects
78acd33  the latency check's bad input at the grade and ECO 1 goes into the
         sources that their run reads (make recipe); the grade's run had
         simulated the unchanged tile and was not measured
cefad82  ``tb/twe_tb_runs.svh`` as the locked bench holds it: the bench run
         ``log_backpressure``'s comment and its record count's failure
         message say that issue pauses once the log being filled is full;
         the check is unchanged
=======  ================================================================

The other commits change documents and run records only: the short README,
these notes, the flow's and the checks' notes, and run check-names-1.

Own check names
~~~~~~~~~~~~~~~

From commit 101427e on, every own check's result line names the sign-off
configuration of the design that it judged: ``twe_tile``,
``twe_tile_900``, ``twe_cluster``, ``twe_cluster_eco1`` or
``twe_cluster_900`` (``CHECK twe_cluster_eco1.idle_power_ratio: ...``), and
so do the floorplan check's and xcheck's verdicts (``floorplan check of
twe_tile_900, placed.def: all rules pass``, ``xcheck twe_cluster_900:
PASS``). Before that commit the lines gave the level's name, so in run
release-1.4 and earlier ECO 1's cluster and the grade's cluster both print
``twe_cluster.*`` and the grade's tile ``twe_tile.*``, apart from
abstract_pins (``twe_tile_900.abstract_pins``), while each read the folders
of its own design. The floorplan check's and xcheck's verdicts named no
design (``floorplan check: all rules pass``, ``xcheck: PASS``). The records
already in ``runs/`` keep their lines as logged. ``make ci`` shows the
tile's checks failing on their planted faults under the names
``twe_tile`` and ``twe_tile_900``. Run check-names-1 ran the own checks of
the four handed-off designs at 101427e on run release-1.4's build: each of
the 114 lines names its design, and with the level's name put back they
equal release-1.4's one for one. The bad inputs of the grade's tile and
cluster failed under the grade's names there, once the two bad inputs above
were mended.

Release 1.3
-----------

Commit 9a1b7a6, run release-1.3: ECO 1 on the cluster, counter clears and
the design revision (run eco-1); the tile is release 1.2's. The run
record's section What changed since release 1.2 gives the figures.

ECO 1
~~~~~

Run eco-1: the synthesis of the patched RTL changed
103 end points of the release 1.2 cluster, all of them proved, and the ECO
added 196 cells from it and removed 127. The frozen check of ECO 1's
configuration compares with the release 1.2 layout. Its figures in run
release-1.3, against the targets set from the synthesis difference:

=====================  ======================  =============  ========
frozen check figure    synthesis difference    target         measured
=====================  ======================  =============  ========
cells added            196                     at most 392    248
nets rerouted          561                     at most 1,122  900
start cells moved      0                       0              0
=====================  ======================  =============  ========

Ports, clock tree, placement, pins, pin order and outline show no change
from release 1.2, the 127 removed cells listed. ``make eco`` builds ECO 1
alone (the release 1.2 databases first); the ECO's notes in ``eco/eco1``
describe its steps.

Release 1.2
-----------

Commit bb21745, run release-1.2: extraction as sign-off's in every routed
stage, hold repair under the crosstalk bound and spaced clock nets; the
top's hold buffers fell from 13,901 to 3,973. The run record's section
What changed since release 1.1 gives the figures and causes.

Release 1.1
-----------

Commit a51f7a3, run release-1.1: the crosstalk bound, the floorplan check
at the cluster and flat timing with the ports. Its early cluster run failed
in CI, which commit cdc031f mended without a change to the layouts. The run
record's section What changed since release-1.0 gives the figures.

Release 1.0
-----------

Commit 4333645, run release-1.0: the first release of both levels. The run
record's section What changed since signoff-full-2 gives the figures.

How the figures are measured
----------------------------

Power ratios
~~~~~~~~~~~~

The power ratios are standard-cell power at TT on the final netlists of both
levels (the top's cells with its clock tree, and the eight tiles), with the
activity of the testbench's idle, two_tiles and workload runs simulated on
those netlists and the parasitics extracted by sign-off. SRAM power is left
out. The power table of the integration notes adds the SRAMs' estimates.
Each ratio has a bound beside it, with every signal's time at X counted as
toggling at its full-load rate.

Estimates and views read back
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs' timing, in the cluster's own timing and in its Liberty models at
every corner, and their power rest on the platform's typical-only fakeram
views and are estimates. The SRAMs' power in the 900 MHz grade's sign-off
is the plan's full-access estimate scaled with the frequency (3.18 and
2.12 mW). The netlists, parasitics, plain SDCs of both modes, abstracts,
layouts, chain definitions and the Liberty models of all three corners of
both levels, in both grades, were read back from the hand-off folders with
the platform's own libraries, and the timing read back equalled sign-off's
within 2 ps in both modes at SS and FF.

Known limitations
-----------------

Nothing is open in ``signoff/pending``. These stand, each with its reason.

The grade
~~~~~~~~~

* The grade's bench runs the core clock at 1.112 ns, not 1.111 ns: the
  simulator rounds the half period to 0.556 ns at the bench's 1 ps
  precision, and ``tb/`` is frozen. Sign-off notes this in its power check
  and times the mode at 1.111 ns.
* The grade's tile is sensitive to its clock tree. The same settings with a
  core one site narrower gave a tree of 1,024 buffers instead of 597, and
  the root gate's enable from the ports, which has the least slack of the
  tile in both grades, then missed by 12 ps at global route (run
  grade-900-tile-routed). The settings were chosen from trials judged at
  global route, each set by a cause read in the tree and paths.
* In run release-1.4 and earlier, the grade's own checks print the level's
  name (``twe_tile.*``, ``twe_cluster.*``) in their result lines, except
  abstract_pins; the folders they read are the grade's. From commit
  101427e on, the lines name the configuration (section Own check names).

The ECO
~~~~~~~

* ECO 1's run ``counter_clears`` passes at 1.111 and 1.176 ns (and at
  1.110, 1.113 and 1.25 ns), but fails at a core clock of 1.0 ns in its
  run-cycle carry test. With the core clock that much faster than
  ``host_clk``, some core cycles can be reached by no clear sent from the
  host clock, and the test does not choose a reachable one. Neither grade
  runs at 1.0 ns.
* ECO 1's bench reads a cleared count two cycles after the clear at the
  earliest, as the host link allows, not in the first cycle. Its hazard
  carry test clears in the cycle after the low half wraps, not in the wrap
  cycle, and takes the record write cycles from the ports on the rule of
  one record a cycle in a free run. Its runs take 56 s together, over the
  40 s that the sign-off command advises (run eco-1). With the clears sent
  at a measured phase of the clocks, ``counter_clears`` alone took 48 s at
  1.176 ns and 58 s at 1.111 ns in a development run.
* The ECO's detailed routing rerouted 280 nets whose pins the patch does
  not change, around the new wires. They are counted in the 900 rerouted
  nets (run eco-1).
* In run release-1.4 and earlier, ECO 1's own checks print
  ``twe_cluster.*``, as the grade's cluster's do (section Own check names).

Crosstalk and timing
~~~~~~~~~~~~~~~~~~~~

* The crosstalk bound (``make check_crosstalk``: every coupling capacitance
  of the sign-off SPEF counted twice on late paths and not at all on early
  ones) is a bound on delay, not a noise analysis, and glitches are not
  analysed. It passes at both levels by 2.0 ps of hold, the margin that the
  ``eco`` stage's repair keeps. Port paths get no common-path credit
  between their reference register and the capturing register under it,
  which makes it stricter on them than on paths between registers (run
  flat-skew-1). Its hold is judged at FF only.
* The router's timer reads setup under the bound up to 13 ps lower than
  OpenSTA on cells behind heavily coupled nets (run crosstalk-3), so the
  ``eco`` stage's own setup figure under the bound is pessimistic. The
  threshold voltage swaps, which decide setup, come from OpenSTA.
* The router times both corners in one session and sets the port budgets
  with both loaded, so the flow's routed figures differ from sign-off's by
  up to 1.6 ps (run crosstalk-3). At the top, the ``final`` stage's report
  gives each corner's slack from the first clock's group of paths only;
  its overall lines read both.
* The leaves of both clock trees, whose rule is still twice the spacing,
  now hold most of the clock coupling (86% at the tile, 75% at the top, run
  clock-coupling-1).
* The router's repair against crosstalk is off at the top, where it had
  added some 8,500 buffers. No limit asks for it, and sign-off does not time
  crosstalk.

Verification
~~~~~~~~~~~~

* The tile's clock gate check, which catches the two control mutants that
  change only how often the tile's clock gates open, looks inside the design.
  It therefore runs as an extra bench of the tile's configuration, which
  counts for coverage and mutants but not at a release and not on the
  netlists. Under the release bars the two remain survivors (control 90%
  against 70%, run bench-closure-1).
* Five branches of the link's reset sequence and of the decoder can be
  reached by no input that keeps the minimum reset lengths. The interface
  note (section Resets) settles why, and the cluster's configuration
  excludes them from coverage with the reasons. The argument comes from
  reading the RTL and from simulation, not from a proof.

Power
~~~~~

* The own power check counts the logic that the SRAMs' outputs alone drive
  as still, because OpenROAD's power analysis gives those pins no activity.
  In run release-1.0 its top figure at full load was 0.9 mW under
  sign-off's 5.5 mW; with the whole difference added, the ratios were 10.2%
  and 33.1%.

Tools
~~~~~

* OpenSTA ends with a segmentation fault when a path that
  ``find_timing_paths`` returned is read after a later search, where it
  should refuse the freed path. The project's scripts read each path before
  the next search. The smallest case, two flops, is in run flat-skew-1.
* The router's hook still allows the message ODB-1003 at the tree stage,
  which the clock rules no longer raise since their widths are written in
  microns. It was left in, since a change to the hooks rebuilds every stage.

Layout and extraction
~~~~~~~~~~~~~~~~~~~~~

* ASAP7 has no antenna rules, and the platform gives no metal fill rules,
  so no metal fill was added and antennas and metal density are not judged.
  Filler cells close every row at both levels.
* The platform's extraction rules have one corner, so the SS, TT and FF
  parasitics of sign-off are one extraction, and the hand-off carries one
  SPEF for each level.
* The floorplan check runs at the cluster in ``make signoff`` only, since CI
  builds no cluster layout. The plan gives the cluster no utilization, so
  that rule only holds the top's cells under the placement density (0.099
  against 0.55 in run floorplan-check-1), and the check does not compare the
  traced chain lengths with the cluster's scandef.
