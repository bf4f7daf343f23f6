check-names-1: own checks named by configuration
================================================

The own checks of the four handed-off designs of release 1.4 were run
again at commit 101427e, whose result lines name the sign-off configuration
of the design judged. They read a hard-linked copy of run release-1.4's
build, so they judged the released layouts, sign-off runs and hand-off
folders. The layout and synthesis tools were taken off the path for the
run, so that no stage could be rebuilt, and none was. The four make
commands of ``make signoff``'s own-check step ran side by side and ended
with exit status 0 after 83 minutes:

* ``make -k tile_own_checks`` and ``make -k tile_own_checks GRADE=900``
* ``make -k eco_own_checks``
* ``make -k cluster_own_checks GRADE=900``

The bad inputs of the grade's tile and cluster were then run with
``GRADE=900``, and the hand-off bad inputs of both tiles. The result lines
are in ``check-names-1.txt``.

Result
------

The run printed 114 result lines (105 CHECK lines, 7 floorplan check
verdicts and 2 xcheck verdicts), as many as run release-1.4's excerpt
holds, and every one passes. With the configuration's name put back to the level's and the
loading and timing seconds left out, the 114 lines equal release-1.4's one
for one, so no figure moved. Each line names the design that it judged:

=================  ============  ================  ======
configuration      CHECK lines   floorplan check   xcheck
=================  ============  ================  ======
twe_tile           21            placed, final     none
twe_tile_900       22            placed, final     none
twe_cluster_eco1   31            final             PASS
twe_cluster_900    31            placed, final     PASS
=================  ============  ================  ======

::

    CHECK twe_cluster_eco1.idle_power_ratio: PASS 0.072 <=0.15 (bound with x as full-load toggling 0.116)
    CHECK twe_cluster_900.idle_power_ratio: PASS 0.068 <=0.15 (bound with x as full-load toggling 0.112)
    floorplan check of twe_tile_900, placed.def: all rules pass
    xcheck twe_cluster_eco1: PASS

``make notes NOTES_RUN=release-1.4 GRADE=900`` and ``make notes
NOTES_RUN=release-1.3 NOTES_CLUSTER=twe_cluster_eco1`` on this build read
the new names and wrote ``doc/generated`` unchanged, and ``make
check_faults_notes`` refused every case at both grades.

Bad inputs
----------

Every bad input of the grade's tile and cluster failed its check under the
configuration's name (``CHECK fault.twe_tile_900.instances: PASS rejected,
twe_tile_900.instances: FAIL 11336/24000=0.472 0.75..1.25``). Two bad inputs
did not reach their check, both faults of the test harness, mended before
their lines in the excerpt were taken:

* The hand-off generator's ``held`` case stopped with ``5259 lines of
  set_case_analysis 1``. It expected one such line, but the shift SDCs hold
  each scan flop's select (run shift-stock-1), 5,259 lines at each tile, so
  ``make check_faults_handoff`` stopped at the plant. The generator now
  drops those lines and holds ``scan_en`` at the port (commit 238dd23), and
  both tiles reject all four hand-off faults. The shift setup fails untimed
  with 10,821 unconstrained endpoints at both.
* The latency check's bad input at the grade printed ``FAIL no measured
  failure on the bad input``. The late import was planted in ``rtl/``,
  while the grade's cluster simulates ECO 1's patched copy, so the run
  used the unchanged tile. The fault now goes into the copy that the run
  reads, and the run stops if it is missing from the file list (commit
  78acd33). The grade fails at 9 cycles against 8, as the 850 MHz cluster
  does.

CI
--

A CI trial of 101427e on a clean clone with an empty HOME passed in
13 min 14 s. It shows the tile's own checks failing on their planted
faults under both names (``CHECK fault.twe_tile_900.utilization: PASS
rejected, twe_tile_900.utilization: FAIL 0.301 0.575..0.660``).

What was not run
----------------

* No layout stage, sign-off run or release run.
* ECO 1's bad inputs, which have no target of their own, and the release
  1.2 cluster's own checks, which release 1.4 does not hand off.
* The bad inputs of the 850 MHz cluster, whose lines would read as before
  (``twe_cluster``).
