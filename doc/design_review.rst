Design review
=============

The cluster plan was reviewed before design work by working concrete cases
through it, from the requirements and the plan alone. DR-1 to DR-8 are the
faults that this review showed. IN-1 to IN-5 come from a second reading of
the plan against the interface note (*Interface of the timing-window
evaluator cluster*). Each fix is now in the plan or the interface note.
DR-9 to DR-13 come from a review of the 900 MHz grade's plan and limits
(the plan, section Speed grade at 900 MHz), made from the side of the
budgets. Their fixes are in that section and in the grade's constraints, and
their runs are those of release 1.4.
ECO-1 to ECO-7 are the hazards of the counter clears of ECO 1 (the
interface note, sections Counter clears and Revisions) and of its layout.
Their bench run is the ECO's ``counter_clears`` on the patched copy, and the
tests of that run are named in the column before the status.

A row's status names the run that showed the fix, at the commit that the
README's results table names, or says that the row's runs are pending. Bench
runs are those of the plan, section Verification.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 30 17 6

   * - case
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - Whole-tile clock gate shut through reset and host access. At power-up
       ``ctl_run`` is low and the pipeline is unknown, so the root gate passes
       no edge, no tile register sees its synchronous reset, and ``hz_valid``
       and the other control outputs stay X. With the cluster stopped and
       every tile gated, the ``cfg_valid`` of a state unload reaches an
       unclocked port register and ``cfg_rvalid`` never rises. Registering
       ``ctl_run`` on the free-running clock instead puts one port register
       about 130 ps ahead of the gated ones, outside the 59 ps allowed around
       the mean.
     - high
     - The enable is the OR of ``rst_n`` low, ``ctl_run``, ``cfg_valid`` and
       the tile's own activity, taken from the port inputs without a
       register, so every port register stays on the gated tree. It is timed
       as a gating check at the root against the 65% input budget. The top
       holds ``cfg_valid`` until the access completes.
     - four-state check after reset, bench runs idle and directed (loads and
       unloads on a stopped, gated cluster), sign-off clocks at the tile
     - passed: xcheck, bench, sign-off clocks (twe_tile-signoff-3)
   * - DR-2
     - Neutral unused pins set off the glitch check. An inverter with
       ``check_glitch`` and three pins at [2047, 0] has a latest earliest
       arrival of 2047 and an earliest latest arrival of 0, so every gate of
       fewer than four inputs writes a glitch record and the log throttles
       issue.
     - high
     - A pin takes part only when the truth table depends on it and its
       window is not empty. The dependence mask comes from the truth table at
       T0. With no pin taking part the window is empty and no hazard is
       flagged.
     - bench run directed (gates of one, two and three inputs with both
       checks), bench run random on seeds 1 and 2
     - passed: bench runs directed and random
   * - DR-3
     - Four-entry hazard FIFO too small. A record reaches the top's FIFO five
       edges after its fetch, so six checked slots can be in flight. With four
       entries a program that checks every slot issues four slots in six
       cycles, 4.5 billion evaluations a second, and counting only detected
       hazards instead loses records when the logs are full.
     - high
     - Eight entries per tile. Issue pauses when occupancy plus check-flagged
       slots in flight could exceed the depth. The plan states the record
       rates under which full rate holds.
     - bench run workload (``FIGURE evaluations_per_cycle`` at 8.0 with a
       check flag on every slot), bench run log_backpressure
     - passed: bench workload 8.0 a cycle, log_backpressure
   * - DR-4
     - A reset of one domain cuts a packet of two beats. The core resets alone
       while the host holds the second beat of a delay write, and the fresh
       decoder takes that data beat as a header. A host reset alone leaves the
       first beat in the decoder, which then takes the next header as data.
     - high
     - Every beat in either direction is a whole packet. A delay word is
       written as two half-word packets, and the second writes the SRAM only
       if the first half for the same tile and slot is held. Decoder, packer
       and log drain are reset by either domain's reset.
     - bench run resets (each reset alone in the middle of a delay-word load,
       first packet after reset checked)
     - passed: bench run resets
   * - DR-5
     - The platform's SRAM models OR each write into the old word, in an
       array that starts at X. A program load reads back X in every zero bit,
       a March step w1, w0, r0 fails on a good SRAM, and the second fill of a
       log returns the OR of two records.
     - high
     - The project's own models for both macros (overwrite on write, X on a
       read while not enabled, corruption on an unknown address), named as
       the macro models in sign-off. Layout keeps the platform's LEF and
       Liberty.
     - bench run bist (passes, then fails with a stuck bit set through a
       package variable), bench run random on seeds 1 and 2 (program
       reload)
     - passed: bench run bist
   * - DR-6
     - The window union for an X output needs a third 11-bit compare and
       select after the two tree levels, about 250 to 300 ps at SS, which
       takes E2 to about 1,140 ps against about 1,020 ps available.
     - medium
     - E2 ends with the rise and fall windows registered. E3 takes the union,
       the output select and the capture and glitch compares. The home write
       stays at edge 5.
     - placed timing of the first tile netlist at SS within 5% of the period,
       with the E2 and E3 worst paths in its run record, sign-off slack at
       the tile
     - passed: placed +121 ps (twe_tile-place-1), routed +41.5 ps
   * - DR-7
     - Bank 0 takes no state load. A register of the simulated netlist is a
       net that a tile writes into bank 0 in pass p and reads in pass p + 1,
       and it needs an initial value there.
     - medium
     - State loads and unloads address all four banks.
     - bench run directed (a counter carried from pass to pass, loaded and
       unloaded through bank 0)
     - passed: bench run directed
   * - DR-8
     - Spine IR drop against the top's share, under a thinned M7. Each 86 um
       spine row draws about 10 mW of SRAM power over a 100 um band, and
       alternating bumps halve each rail's density. The spine alone reaches
       about 1.9% with bumps as pads and 3.9% as points, against the top's
       former share of 2.0%, while M7 was spaced wider over that band.
     - medium
     - Full M7 pitch over the SRAM columns, the crossbar trunk on M5 in the
       logic strips, paired M8 and M9 straps under every bump row and column,
       bumps modelled as pad areas. The split is 0.3% for the tile and 2.1%
       for the top.
     - IR run of the cluster floorplan with SRAM powers and real bump
       sources, run once the grid was routed (twe_cluster-ir-1), sign-off
       ir at both levels
     - IR run twe_cluster-ir-1 0.89%; sign-off ir at the cluster
   * - IN-1
     - A pause changes what a slot reads from an entry being overwritten.
       Slot s writes home entry e at its edge 5 and slot s+1 reads e. Without
       a pause, s+1 reads the old value. When a hazard or neighbour pause
       falls between the two slots, s+1 reads the new one. Imports behave
       alike up to s+4.
     - high
     - The entry-overwrite rule of the interface note (section Program rules
       kept by the compiler). The testbench's program generator keeps it, and
       the reference model rejects a program that breaks it.
     - bench run directed
     - passed: bench run directed
   * - IN-2
     - A reset of one domain alone lets the other side use a stale FIFO
       entry. A core reset clears the core side's read pointer while the host
       side's write pointer still shows a request, so the fresh decoder
       executes it. A host reset alike leaves the core side's entries, and a
       stale response or hazard beat is sent.
     - high
     - Reset sequence of the host link. Both sides are blocked, the resetting
       side waits for the other side's acknowledge through a synchronizer,
       both pointers are cleared, and the release goes in reverse order.
     - bench run resets
     - passed: bench run resets
   * - IN-3
     - A host reset alone clears the log drain and the decoder but not the
       units they serve. A log keeps its fill count and ownership for a drain
       that restarted, so records are sent twice or the logs never swap. A
       tile access started before the reset answers a decoder that no longer
       waits for it.
     - medium
     - The logs' fill counts and ownership are cleared with the drain and
       their records discarded. A started tile access completes before the
       decoder is reset, and its response is dropped.
     - bench run resets
     - passed: bench run resets
   * - IN-4
     - Nothing said what raises ``nbr_stop_req_out`` or ends a stop. If a
       cluster passed a received request on, two neighbours would each keep
       the other's request high after both hosts released theirs, and
       neither would resume.
     - high
     - Only a host command raises the outgoing request, and a received
       request is never passed on. Issue resumes when the incoming request
       falls, unless the host has also stopped the cluster.
     - bench run neighbour
     - passed: bench run neighbour
   * - IN-5
     - The glitch check did not say whether arrivals are taken before or
       after the pin delays. The two readings flag different gates, so the
       RTL and the reference model could disagree on the same program.
     - medium
     - Before the pin delays, on the input windows of the taking-part pins.
       The interface note gives a worked example that is flagged only under
       this reading.
     - bench run directed
     - passed: bench run directed
   * - DR-9
     - Neighbour budget taken as a share of the shorter period. With 55% of
       1,111 ps (611 ps) outside the cluster at both ends, the wire from one
       cluster's ``nbr_*`` output to the next cluster's input gets
       611 + 611 - 1,111 = 111 ps, against 118 ps at 850 MHz, although the
       wire itself does not change.
     - medium
     - The grade keeps 647 ps outside the cluster on the ``nbr_*`` ports,
       which leaves the wire 183 ps. The top's part of these paths had
       +135.8 ps at 850 MHz and can give up 65 ps.
     - sign-off slack and constrained checks of ``twe_cluster_900`` under
       647 ps
     - passed: run release-1.4, top setup +81.1 ps on the ``nbr_*`` paths
   * - DR-10
     - The long-run hazard rate is set by the host link, which drains one
       record per 625 MHz beat, 0.69 records per core cycle at 900 MHz
       (0.74 at 850 MHz) less response beats, and not by the logs. With
       hazards on 10% of evaluations the cluster makes 0.8 records a cycle,
       issue pauses once the log being filled holds 256 records, and issue
       falls to about 6.25 billion evaluations a second, under 7.2 billion.
       The workload run (0.125 records a cycle) does not show it, and the
       plan's bound of one record a cycle was wrong at both grades.
     - medium
     - The plan states the long-run condition at each grade. The grade's
       bench runs every test with the core clock at 1.111 ns, so the
       crossings and the log backpressure see the grade's clock ratio.
     - bench runs of ``twe_cluster_900`` at 1.111 ns, log_backpressure among
       them
     - passed: run release-1.4, every bench run at 1.111 ns
   * - DR-11
     - No room for upsizing in a fixed outline. The routed tile stands at
       65.3% of its core against the floorplan check's ceiling of 66%, with
       about 45 um² left. A synthesis at 1.111 ns that grows the cells takes
       the floorplan above 58%, and any cell upsized for timing has almost no
       area to take.
     - medium
     - The outline stays. Threshold-voltage swaps, which keep footprints in
       ASAP7, come first, and upsizing stays within the floorplan check's
       range. A grade that needs more says so with its figures.
     - floorplan check on the grade's tile, placed and routed, and the
       utilization check
     - passed: run release-1.4, tile 65.6% routed
   * - DR-12
     - The starting estimate took the tile's worst path for a register path
       and charged it the whole 65 ps, so the tile seemed to miss by 12 ps.
       That +53.5 ps path is the root clock gate's enable from an input
       port, which loses only about 23 ps (35% of 65 ps) at 1,111 ps.
       Register paths have at least +71.3 ps and lose all 65 ps, so with
       nothing changed the tile passes by about 6 ps. The estimate also
       named E2 to E3 as the loop that sets the clock, which is E1 to E2.
     - low
     - The estimate is given by path class, and E1 and E2 are named as the
       loop.
     - the grade's first placed tile at 1.111 ns, with its worst paths by
       class in run record grade-900-tile-placed
     - passed: runs grade-900-tile-placed and grade-900-tile-routed
   * - DR-13
     - The tile's 65% exchange budget is not among the tile's locked limits.
       A tile configuration of the grade that set 60% on its ports would
       still sign off, and the lock comparison would pass.
     - low
     - None in the lock, because a partition's port budgets belong to the
       level's own configuration, as at 850 MHz. The real paths from tile to
       top to tile are judged by flat timing with the ports, and the grade's
       tile configuration keeps 65% in and out.
     - flat check of the grade's cluster, every path with the ports, and the
       65% port budget in ``twe_tile_900``
     - passed: run release-1.4, flat setup +81.5 ps and hold +5.8 ps
   * - ECO-1
     - Carry in flight at a clear. Each count's upper half takes the lower
       half's carry one cycle late, so a clear in the cycle after the lower
       half wraps would let that carry into the cleared upper half and read
       65,536 too many.
     - high
     - The clear also clears the carry register, ahead of counting. The
       interface note says that a carry in flight is dropped.
     - ``hazard_carry`` (a HAZARD_COUNT clear one cycle after the wrap from
       0xFFFF), ``perf_cycle_carry`` and ``perf_carry`` (PERF's two counts)
     - passed: bench run counter_clears (run eco-1)
   * - ECO-2
     - Events in the clear's own cycle. Counted or dropped, a host that
       reads PERF right after a clear sees a different count, and the eval
       and cycle counts of a steady run stop matching.
     - medium
     - They are dropped, and the count holds exactly the events of the cycles
       after the clear. A read n cycles after the clear returns the events
       of n - 1 cycles.
     - ``steady_clears`` (eval count exactly 8 times the cycle count after a
       clear, reads back to back), ``perf_cycle_carry`` (the count 200
       cycles later)
     - passed: bench run counter_clears (run eco-1)
   * - ECO-3
     - A clear in mid-run is refused. While the cluster is busy every RWRITE
       but one to NBR_CTRL is refused, so a host could clear the counts only
       between runs, which the change is meant to avoid.
     - high
     - Writes to HAZARD_COUNT and PERF are done at any time, like a write to
       NBR_CTRL, and the refusal rule says so.
     - ``perf_clears_under_hazards``, ``hazard_clears_under_issue`` (clears
       answered done while busy)
     - passed: bench run counter_clears (run eco-1)
   * - ECO-4
     - One register's clear reaching the other's counts, from a shared
       decode or a shared clear signal.
     - medium
     - Each address has its own clear, and each count its own.
     - ``perf_clears_under_hazards`` (HAZARD_COUNT exact after PERF clears
       while records are written), ``hazard_clears_under_issue`` (PERF exact
       after HAZARD_COUNT clears while slots issue)
     - passed: bench run counter_clears (run eco-1)
   * - ECO-5
     - Resets. A host reset that cleared the counts would lose them on every
       link recovery, and a clear right after a core reset could meet
       counters not yet out of reset.
     - medium
     - A core reset clears all three counts, a host reset keeps them, and a
       clear is the first access allowed after either.
     - ``core_reset_clears`` (a clear as the first request after a core
       reset), ``host_reset_keeps_counts``
     - passed: bench run counter_clears (run eco-1)
   * - ECO-6
     - Host software cannot tell a cluster with the clears from one without,
       since a write to either register is answered done by both.
     - medium
     - CONFIG bits 15:12 give the revision, 1 from ECO 1 on.
     - ``check_revision``, and the model's CONFIG compare in every run
     - passed: bench runs (run eco-1)
   * - ECO-7
     - Hold padding lost in the layout. The ECO rewires 103 register data
       pins, and a rewired pin behind hold buffers would drop them with the
       old cone.
     - medium
     - A pin behind a buffer chain that serves it alone is rewired at the
       chain's first buffer, and the ECO's paths are repaired for hold under
       sign-off and under the crosstalk bound.
     - sign-off slack at FF, the crosstalk check on ECO 1's cluster
     - passed: run eco-1
