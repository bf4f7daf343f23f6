bench-closure-1: tile mutant survivors, coverage holes and meeting requests
===========================================================================

Sign-off runs with ``--only`` on the RTL, at the commits that added each
change: the tile's mutants (``design,bench,mutants``), the cluster's coverage
and mutants (``design,bench,coverage,mutants``) and both levels' bench. The
whole runs of ``make signoff`` repeat them.

Tile mutant survivors
---------------------

Two control mutants of the tile survived every earlier run. Mutant 107 holds
the ``activity`` term of the root clock gate's enable at 1, so the tile's
clock runs while the tile is idle. Mutant 108 starts a state read whenever
the last access was not a write, so the first pipeline stage reloads in
idle cycles. Neither shows at a port: every register that the root gate
clocks reloads the idle 0 that it holds, and the first stage is always
written again before it is read.

The interface note says when the tile's clock runs (section Tile ports,
whole-tile clock gate). ``tb/twe_clock_check.sv`` checks that statement each
cycle: the root gate may open only within five cycles of a cycle with
``rst_n`` low, ``ctl_run`` or ``cfg_valid`` high or a slot or access at the
pins, and no stage gate may open more than five cycles after the last slot
or access. Five cycles is the slot's span from issue to the import write.
The largest gaps seen on the RTL were 5 for the root gate and 4 for the
stage gates.

The checker must see the gates' clock edges, which no port carries, so it
is bound into ``twe_tile`` and into the clock gate cell. The main bench may
not reach inside the design, and sign-off's design check refuses the bind
there, so the checker runs in an extra bench of the tile's configuration
(the cluster's bench with the checker added) on the directed, idle and
resets runs. Both mutants fail it::

    107: BENCH FAIL twe_tb.dut.u_tile_0: the tile clock runs 6 cycles after the last reset, run, access or slot at 25.872 ns
    108: BENCH FAIL twe_tb.dut.u_tile_5: 1 stage clock gates open in an idle cycle, 6 cycles after the last slot or access at 27949.992 ns

========================  =============  =============
tile mutants              before         after
========================  =============  =============
all (30 drawn)            100%           100%
control (20 drawn)        90%            100%
survivors                 107, 108       none
========================  =============  =============

What this form leaves out: an extra bench counts for coverage and mutants
but not at a release, so under ``--release`` the two mutants survive again
(control 90% against the bar of 70%), and the checker does not run on the
synthesized or final netlists, where the cells are inlined and nothing can
be bound. Sign-off's design check reads the main bench only, so it did not
judge the extra bench's bind.

Coverage holes of the cluster
-----------------------------

Coverage of signoff-full-2 left six branches of the cluster unreached: the
host link's reset sequence (``twe_link_reset.sv`` lines 103, 108, 110 and
178), the decoder's wait for a tile access (``twe_decoder.sv`` line 156) and
BIST's wait for the hazard path (``twe_bist.sv`` line 81).

A host reset alone in mid-traffic does not reach line 108 (the core side
seeing the host side block while the link is open). The host reset also
forces the core side, through the synchronized ``host_rst_n``, and that path
moves one host edge before ``host_blocked`` does. Both cross through two
flops, so the core side is forced first and its force holds the synchronizer
of ``host_blocked`` in reset. A core reset reaches the host side the same
way. Lines 103 and 178 need the same thing. All three need a reset pulse
shorter than one cycle of the other side's clock, which the minimum of 8
cycles of each reset rules out. Line 110 is the state machine's default, and
every state code reached from a reset is one of the five states. A tile
access holds the access engine for at most six clk cycles, and the decoder
waits in line 156 only if it gets back to its execute state sooner, which it
cannot, since it gets there only after the access is done or after a link
reset, which lasts longer. The interface note now states the first and the
last of these (section Resets), and the configuration excludes the five
lines with these reasons.

The bench was extended where a case was reachable:

* The resets run now applies a host reset alone while a run goes on and
  both directions carry traffic, and a second host reset 0 to 11 host cycles
  after a first one, over six rounds. With probes in a local build (not
  committed) the second reset landed in every step of the link's release and
  in the open link. After each, the first request is taken and answered, no
  stale answer follows, a register write in flight lands before the resets
  or never, and the records that follow all arrive.
* The bist run starts BIST while records wait in the logs, which reaches
  ``twe_bist.sv`` line 81. The records are compared with the model and the
  BIST must pass.

========================  ===================  ===================
cluster coverage          signoff-full-2       after
========================  ===================  ===================
lines                     98.8% (766 of 775)   100% (763 of 763)
branches                  98.1% (305 of 311)   100% (303 of 303)
points excluded           none                 8 of 415
========================  ===================  ===================

Requests that meet
------------------

The interface note has a new section, Requests that meet, with every place
where two requests can arrive in one cycle, its outcome and the bench run
that shows it. Four rows had no check, and the directed run now has one for
each: requests against a running cluster (refused writes read back), state
writes right after STOP (each read back), BIST started behind waiting
records, and START while a neighbour holds the cluster. Each was seen to
fail once on a broken copy of the RTL in a scratch folder::

    BENCH FAIL response 646 is 80070086...0079, expected 80070086...0078
    BENCH FAIL tile 0 address 00000094 reads 000000 after the write of a58514
    BENCH FAIL tile 0 sent 177 hazard records, the model 36
    BENCH FAIL slots issued after START while the neighbour held the cluster

The bist run now also plants a stuck bit in each of the 18 SRAMs in turn,
at a random address and bit, and checks that ``BIST_RESULT`` names that
SRAM and address. The 11 runs took 28 s together, against 40 s.

What is weak
------------

* The reachability arguments come from reading the RTL and from simulation,
  not from a formal proof.
* Which step of the release a second reset hits depends on the phase of
  the two clocks; coverage shows the lines reached but not every step.
* Four meetings cannot happen through the ports because of the refusal
  rules (state banks, pin 0 select, program SRAMs, run registers). For these
  the runs check the refusals, not the meeting itself. A PERF read while its
  carry ripples is not reached by any run.
