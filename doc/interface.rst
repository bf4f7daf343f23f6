Interface of the timing-window evaluator cluster
=================================================

This note gives what is seen at the ports and registers of ``twe_cluster`` and
of its hardened tile ``twe_tile``. A testbench can be written from it alone.
Times are in cycles of ``clk`` unless ``host_clk`` is named. Edges are counted
from the instruction fetch (edge 1), as in the pipeline table of the plan.

Data formats
------------

Net (24 bits), as held in a state bank and as carried by ``cfg_wdata`` and
``cfg_rdata``:

========  ======================================================
bits      field
========  ======================================================
23:22     value: 00 zero, 01 one, 10 X, 11 Z
21:11     window min (earliest arrival), 0 to 2047
10:0      window max (latest arrival), 0 to 2047
========  ======================================================

A window is empty when min is greater than max. The empty window written by an
evaluation is [2047, 0].

Instruction word (64 bits, one per tile and slot in the instruction SRAM):

========  ======================================================
bits      field
========  ======================================================
0         eval: the slot evaluates a gate
1         check_capture
2         check_glitch
18:3      truth table, bit ``3 + m`` is the output for minterm m,
          where m = {in3, in2, in1, in0}
24:19     out_index: home-bank entry written, and the entry that an
          import writes in its bank
56:25     input slot k (k = 0 to 3) at bits 25+8k to 32+8k:
          index at the low six bits, bank at the high two
58:57     import_bank: 0 none, 1 to 3 the bank written
61:59     import_source: tile whose result is imported
63:62     reserved, written as zero
========  ======================================================

Delay word (128 bits, one per tile and slot in the delay SRAM). Pin k uses
bits 32k to 32k+31:

========  ======================================================
bits      field (within the pin's 32 bits)
========  ======================================================
7:0       rise min
15:8      rise max
23:16     fall min
31:24     fall max
========  ======================================================

Hazard record (64 bits), as written in a log and sent to the host:

========  ======================================================
bits      field
========  ======================================================
63:48     pass count of the slot's issue
47:45     tile
44:37     slot
36:31     net index (out_index)
30:27     capture-edge flags, bit 27 for edge time 0
26        glitch flag
25:24     output value
23:13     output window min
12:2      output window max
1:0       reserved, zero
========  ======================================================

The tile's ``hz_record[42:0]`` is bits 44:2 of this record.

Evaluation
----------

Each eval slot reads four input nets (pins 0 to 3) and computes one output
net. The rules below are exact, and the reference model follows them.

* Pin value. Z is read as X.
* Output value. The minterms consistent with the pin values are those whose
  bit k equals pin k's value where that value is 0 or 1. If the truth table
  gives the same bit for all of them, that bit is the output; otherwise the
  output is X.
* Dependence. Pin k is a dependence of the truth table when some minterm m
  has ``tt[m] != tt[m ^ (1 << k)]``.
* Taking part. Pin k takes part when it is a dependence and its input window
  is not empty (min at most max).
* Pin windows. For a taking-part pin, rise = [in_min + rise_min,
  in_max + rise_max] and fall = [in_min + fall_min, in_max + fall_max]. Each
  sum saturates at 2047.
* Output window. For output 1, min over the taking-part pins of the rise
  minimum and max of the rise maximum; for output 0 the same with fall; for X
  the minimum of both minima and the maximum of both maxima. With no pin
  taking part the output window is [2047, 0].
* Capture hazard. Flag j (j = 0 to 3) is set when check_capture is set, the
  output window is not empty, and capture edge time j lies in
  [out_min, out_max], ends included.
* Glitch hazard. With check_glitch set and at least one taking-part pin, let
  L be the largest input min and E the smallest input max over the
  taking-part pins, both taken from the input windows before the pin delays.
  The glitch flag is set when L - E is greater than the tile's glitch
  threshold, with L - E taken as a signed number and the threshold as an
  unsigned one, 0 to 2047. A negative L - E therefore never sets the flag.
* A hazard record is produced for an eval slot when any flag is set.

Worked example for the glitch rule: pin 0 [100, 110] with every delay 40, pin 1
[130, 140] with every delay 10, truth table AND of pins 0 and 1, threshold 10.
L = 130, E = 110, L - E = 20 > 10, so the glitch flag is set, although both
delayed windows are [140, 150].

Program rules kept by the compiler
-----------------------------------

The hardware has no bypass and no interlock. The compiler keeps these rules,
counted in issued slots (a slot issued later in time, including across the
wrap from end slot to start slot into the next pass):

* A net written to bank 0 by slot s can be read from slot s+3 on.
* A net imported by slot s can be read from slot s+5 on.
* No slot from s+1 to s+2 reads a bank-0 entry that slot s writes, and no
  slot from s+1 to s+4 reads an entry that slot s imports into. Without this
  rule the value read would depend on whether issue stalled between the two
  slots.
* An import in slot s takes the result that the source tile produced in the
  same slot s. The source must be in the run mask and evaluate in that slot,
  otherwise nothing is written.
* An import whose source is the importing tile itself is no import.
* An import does not depend on the importing slot's own eval bit.
* out_index is below BANK_DEPTH in every slot that evaluates or imports.
* Input indices are below BANK_DEPTH (48). A read of an index at or above
  BANK_DEPTH returns value 0 with the window [0, 0].

The distance and overwrite rules concern only the pins that the truth table
depends on. A pin that it does not depend on may name any entry below
BANK_DEPTH.

Tile ports (``twe_tile``)
-------------------------

Every signal port is registered inside the tile next to its pin.

===================  ====  =====  =========================================
port                 dir   width  meaning
===================  ====  =====  =========================================
clk                  in    1      core clock
rst_n                in    1      synchronous reset, active low
issue_valid          in    1      a slot is issued this cycle
issue_slot           in    8      its slot number
issue_instr          in    64     its instruction word
issue_delay_valid    in    1      the delay word of the slot issued one
                                  cycle earlier, present for eval slots
issue_delay          in    128    that delay word
xin_valid            in    1      an import arrives for the slot whose
                                  issue_valid was high four cycles earlier
xin_value            in    2      imported value
xin_min, xin_max     in    11     imported window
xout_valid           out   1      this tile's result of an eval slot
xout_value           out   2      result value
xout_min, xout_max   out   11     result window
hz_valid             out   1      a hazard record is presented
hz_record            out   43     bits 44:2 of the hazard record
cfg_valid            in    1      access request, held until cfg_rvalid
cfg_write            in    1      1 write, 0 read
cfg_addr             in    9      tile address, see below
cfg_wdata            in    24     write data
cfg_rvalid           out   1      one-cycle pulse: the access is done
cfg_rdata            out   24     read data (zero for a write)
ctl_run              in    1      the top may issue; high in every cycle in
                                  which issue_valid is high
ctl_busy             out   1      a slot or an access is in progress
scan_en              in    1      scan shift enable
scan_in              in    8      eight scan chains, stitched after global
                                  placement
scan_out             out   8      the chains' ends
===================  ====  =====  =========================================

Slot timing at the tile, for a slot fetched at edge 1: issue_valid, issue_slot
and issue_instr are registered at edge 2; issue_delay_valid and issue_delay at
edge 3; the home write, xout and hz are registered at edge 5; xin is
registered at edge 6 and written into the bank named by the slot's
import_bank at the slot's out_index at edge 7.

Tile address map (``cfg_addr``):

=============  ======  ======================================================
address        access  meaning
=============  ======  ======================================================
0x000-0x0FF    RW      state entry: bits 7:6 bank, bits 5:0 index. An index at
                       or above BANK_DEPTH reads zero and ignores writes.
0x100-0x103    RW      capture edge time 0 to 3 (bits 10:0), reset 0
0x104          RW      glitch threshold (bits 10:0, unsigned, 0 to 2047),
                       reset 0
0x105          RO      BANK_DEPTH
others         RW      read zero, writes ignored
=============  ======  ======================================================

Access protocol: the top drives cfg_write, cfg_addr and cfg_wdata with
cfg_valid, holds them until it samples cfg_rvalid, then lowers cfg_valid for at
least one cycle before the next access. The tile performs each access once.
cfg_rvalid rises at the third edge after cfg_valid is first high at the pin,
for reads and writes alike; the top must not rely on that latency and waits
for cfg_rvalid. State entries are written and read only while the tile is
idle (the top refuses them while the cluster runs); registers 0x100 to 0x105
may be read at any time. Should a state write meet a home write or an import
to the same bank in one cycle, the pipeline's write is kept and the state
write is lost; the top's refusal rules prevent it.

An eval slot is always followed one cycle later by its delay word
(issue_delay_valid). ctl_busy is high from the edge that registers
issue_valid until the import-write edge of that slot, and from the edge that
registers cfg_valid until its registered copy falls.

Whole-tile clock gate: the tile's clock runs in a cycle when rst_n is low,
ctl_run is high, cfg_valid is high, or the tile's pipeline or access logic
holds work. A stopped tile therefore still answers an access and still
resets.

Cluster ports (``twe_cluster``)
-------------------------------

=====================  ====  =====  ========  =================================
port                   dir   width  clock     meaning
=====================  ====  =====  ========  =================================
clk                    in    1                core clock, 850 MHz
host_clk               in    1                host link clock, 625 MHz,
                                              asynchronous to clk
rst_n                  in    1      async     core reset, active low
host_rst_n             in    1      async     host link reset, active low
host_rx_valid          in    1      host_clk  a packet beat is offered; the
                                              host may lower it before the
                                              beat is taken
host_rx_data           in    128    host_clk  the beat
host_rx_ready          out   1      host_clk  the beat is taken when valid and
                                              ready are both high
host_tx_valid          out   1      host_clk  a packet beat is offered; once
                                              high, it and host_tx_data hold
                                              until the beat is taken
host_tx_data           out   128    host_clk  the beat
host_tx_ready          in    1      host_clk  the host takes it; the beat is
                                              taken when valid and ready are
                                              both high
nbr_stop_req_in        in    1      clk       a neighbour asks this cluster to
                                              stop
nbr_stop_ack_out       out   1      clk       this cluster has drained
nbr_stop_req_out       out   1      clk       this cluster asks its neighbour
                                              to stop
nbr_stop_ack_in        in    1      clk       the neighbour has drained
scan_en                in    1                scan shift enable
scan_in                in    10               chains 0 to 7 on clk, 8 and 9 on
                                              host_clk
scan_out               out   10               the chains' ends
=====================  ====  =====  ========  =================================

Host packets
------------

Every beat in either direction is one whole packet. Request beats:

=========  ==============================================================
bits       field
=========  ==============================================================
127:120    opcode
119:117    tile
115:108    slot or register address (cfg address for tile access at
           116:108)
103:96     tag, returned in the response
63:0       data
others     zero
=========  ==============================================================

Fields that an opcode does not use are ignored: the tile of a register
access, START or STOP, the slot field of START and STOP, and the data of a
read, for example.

===========  =======  ========================================================
opcode       name     action
===========  =======  ========================================================
0x01         IWRITE   write data to the tile's instruction SRAM at slot
0x02         DWRLO    hold data as bits 63:0 of the tile's delay word at slot.
                      The held half is kept across other requests until the
                      next DWRLO replaces it, or a DWRHI or either reset
                      releases it.
0x03         DWRHI    if the held half is for the same tile and slot, write
                      {data, held half} to the delay SRAM at slot; otherwise
                      nothing is written and the response is an error. Either
                      way the held half is released.
0x04         TWRITE   tile access write: cfg address 116:108, data 23:0
0x05         TREAD    tile access read; the response data 23:0 is cfg_rdata
0x06         RWRITE   cluster register write, address 115:108, data 31:0
0x07         RREAD    cluster register read; response data 31:0
0x08         START    start issue from the next slot
0x09         STOP     stop issue at the next slot boundary
===========  =======  ========================================================

Every request beat receives exactly one response beat, in request order:

=========  ==============================================================
bits       field
=========  ==============================================================
127:120    0x80 done, 0x81 refused
119:112    the request's opcode
103:96     the request's tag
63:0       read data for TREAD and RREAD, the reason for a refusal, else
           zero
others     zero
=========  ==============================================================

Refusal reasons: 1 the cluster is busy, 2 unknown opcode, 3 the first half of
a delay word is missing. While the cluster is busy (STATUS bit 1), IWRITE,
DWRLO, DWRHI, TWRITE, RWRITE (except to NBR_CTRL, and from revision 1 on
to HAZARD_COUNT and PERF), a TREAD of a state entry, and START are refused
with reason 1, a DWRHI whether or not its first half is held. RREAD and a
TREAD of any tile address from 0x100 up are done at any time. STOP is always
done.

A hazard beat carries 0x82 at 127:120 and the record at 63:0. Hazard beats and
response beats interleave in any order.

Cluster registers
-----------------

==========  ============  ======  ===========================================
address     name          access  meaning
==========  ============  ======  ===========================================
0x00        CONFIG        RO      7:0 BANK_DEPTH, 11:8 number of tiles (8),
                                  15:12 design revision (see Revisions)
0x01        STATUS        RO      0 run command set, 1 busy, 2 stopped by
                                  neighbour, 3 hazard stall, 4 BIST running,
                                  5 BIST done, 6 BIST failed,
                                  7 nbr_stop_ack_in, 8 nbr_stop_req_out
0x02        START_SLOT    RW      7:0, reset 0
0x03        END_SLOT      RW      7:0, reset 255
0x04        RUN_MASK      RW      7:0 one bit per tile, reset 0xFF
0x05        PASS_LIMIT    RW      15:0, 0 runs until STOP, reset 0
0x06        PASS_COUNT    RW      15:0 pass of the next slot, reset 0
0x07        NEXT_SLOT     RW      7:0 slot fetched next, reset 0
0x09        NBR_CTRL      RW      0 raises nbr_stop_req_out, reset 0;
                                  accepted while busy
0x0A        BIST_CTRL     WO      0 starts the memory BIST
0x0B        BIST_RESULT   RO      0 done, 1 failed, 6:2 first failing SRAM
                                  (0 to 7 instruction SRAMs by tile, 8 to
                                  15 delay SRAMs by tile, 16 and 17 the
                                  logs), 15:8 its address; 6:2 and 15:8
                                  read zero unless the BIST failed
0x0C        HAZARD_COUNT  RC      31:0 records written to the logs
0x0D        PERF          RC      31:0 eval slots issued, summed over the
                                  tiles; 63:32 cycles in which the run
                                  command was set. Both wrap.
==========  ============  ======  ===========================================

RC: read-only, and from revision 1 on a write clears the counts (see Counter
clears). In revision 0 the counts clear only on core reset, and a write to
either register is ignored like a write to any other read-only register.

Register reads return 32 bits in data 31:0, except PERF, which returns 64.

Busy (STATUS bit 1) is high while the run command is set, any slot is in
flight (for seven cycles after its issue), any tile reports ctl_busy (seen one
cycle late), or the BIST runs. STATUS bit 2 is high while the neighbour's
request or this cluster's acknowledge is high. Bit 3 is a registered copy of
the hazard reservation's pause while the run command is set.

Writes to read-only or unknown addresses are answered done and ignored, and
reads of unknown addresses return zero. Bits outside a register's fields are
ignored on a write and read as zero. The BIST leaves the SRAM contents
undefined, so the program is loaded again after it. State entries reset to
zero with the core reset.
BIST_CTRL reads zero. A TWRITE response carries zero data. A DWRHI refused
because the cluster is busy still releases the held half; a refused DWRLO
leaves the held half as it was.

Counter clears
--------------

From revision 1 on (CONFIG bits 15:12 = 1):

* A register write (RWRITE) to PERF clears both of its counts, the eval slots
  issued and the cycles with the run command set. A register write to
  HAZARD_COUNT clears the hazard count. The write data are ignored, and the
  write is answered done, as any other register write. Neither write changes
  the other register's counts. Like a write to NBR_CTRL, these writes are
  done at any time, also while the cluster is busy, so a host can clear the
  counts in the middle of a run.
* The cycle of the clear is the ``clk`` cycle in which the cluster executes
  the write, the same cycle in which a write to a RW register takes effect.
  A read executes in the cycle after the decoder takes its request, and a
  write, START or STOP one cycle later.
  After a clear, a count holds exactly the events of the cycles after that
  cycle: eval slots issued, cycles with the run command set, and records
  written to a log. Events in the cycle of the clear itself are dropped.
* Each count is kept in two 16-bit halves, and a carry from the lower half
  reaches the upper half one cycle later; a read adds a carry still in
  flight. A carry that is in flight in the cycle of the clear is dropped with
  the rest, so it never reaches the cleared count.
* A read executed in the first cycle after the clear returns zero for the
  cleared counts, since no later event has been counted yet; a read executed
  n cycles after it returns the events of the n - 1 cycles between.
* A core reset still clears all three counts. A host reset keeps them, as it
  keeps the other registers.

Revisions
---------

CONFIG bits 15:12 give the design's revision, so that host software can tell
whether the counter clears are there.

========  ===================  ==========================================
revision  release              change
========  ===================  ==========================================
0         up to release 1.2    no counter clears: writes to HAZARD_COUNT
                               and PERF are ignored, and refused while
                               busy
1         ECO 1 (release 1.3)  counter clears (Counter clears), and writes
                               to HAZARD_COUNT and PERF done while busy;
                               nothing else changes
========  ===================  ==========================================

Run control
-----------

* START sets the run command. Issue then proceeds one slot a cycle in every
  tile of RUN_MASK, from NEXT_SLOT up to END_SLOT, then from START_SLOT with
  PASS_COUNT one higher. With RUN_MASK zero the slot counter and the pass
  count run as usual and no tile issues.
* When the slot at END_SLOT is issued and PASS_LIMIT is not zero and the new
  PASS_COUNT equals PASS_LIMIT, the run command clears after that slot.
* If NEXT_SLOT lies beyond END_SLOT, the slot counter counts up, wraps from
  255 to 0 and goes on to END_SLOT.
* STOP clears the run command. Issue stops at the next slot boundary in every
  tile at once; slots in flight finish; busy falls once they have.
* A later START resumes at NEXT_SLOT, the slot after the last one issued, so
  same-slot imports stay paired.
* Issue pauses, without clearing the run command, while nbr_stop_req_in is
  high, while the hazard reservation holds, and while the BIST runs.
* Hazard reservation: issue pauses when, for some tile, the records in its
  hazard FIFO plus its check-flagged eval slots in flight plus one could
  exceed eight. No record is ever lost.
* BIST_CTRL sets STATUS bit 4 at once, but the march starts only when the
  hazard FIFOs and both logs are empty, so the host must keep taking beats.

Neighbour handshake
-------------------

Both directions are four-phase. Only NBR_CTRL bit 0 raises nbr_stop_req_out;
a received request is never passed on. On nbr_stop_req_in high the cluster
pauses issue and raises nbr_stop_ack_out once no slot is in flight and no
tile access is under way (every tile's ctl_busy low), so a register read of
a tile delays the acknowledge by a few cycles. The
acknowledge falls after nbr_stop_req_in falls, and issue resumes then if the
run command is still set. The host reads nbr_stop_ack_in in STATUS bit 7.
Both outputs are low during core reset. A request held high through a core
reset is acknowledged normally once the reset has ended.

Hazard logs
-----------

Records enter an eight-entry FIFO per tile, tagged with the pass count and
the tile. A round-robin arbiter writes one record a cycle into the log being
filled. The two logs are used in turn: when the log being drained is empty and
the log being filled holds records, they swap. The drained log's records are
sent to the host in the order written. Order between tiles' records of one
cycle is the arbiter's and is free for the testbench. When a response and a
hazard beat both wait, they take turns. After either reset the first record
goes into log 0. HAZARD_COUNT counts a record when it
is written into a log. During the link reset of a host reset the arbiter
holds, so records wait in the tile FIFOs and only the logs' contents are
discarded.

Resets
------

``rst_n`` and ``host_rst_n`` are each synchronised in their own domain. Each
must be held low for at least 8 cycles of its own clock.

* Core reset alone clears all core state: run control, registers, tiles (by
  a registered reset per tile), hazard FIFOs, logs, BIST, decoder and packer,
  and both FIFOs of the host link on both sides. SRAM contents are kept.
* Host reset alone clears both FIFOs of the host link on both sides, the
  decoder, the packer, the log drain and the logs' fill counts and ownership.
  Records still in the logs are discarded. Run control, the tiles and the
  registers keep running. A tile access that has started completes, since
  the tile access logic is not reset with the link, and its response is
  dropped. It may still be running while the decoder is in reset.
* During either reset, and until both sides of the link are out of reset,
  host_rx_ready and host_tx_valid are low. No stale FIFO entry is executed or
  sent after a reset.
* The first beat offered after host_rx_ready rises is taken and answered
  normally.
* Either reset alone starts both sides of the link from any state. Power-up
  needs ``rst_n``: ``host_rst_n`` alone starts only the link, and the core
  keeps its power-up state.

Reset timing of the link, in cycles after the later reset pin rises:

=========================================  ==================================
event                                      at most
=========================================  ==================================
link_reset falls (core side open)          19 clk + 11 host_clk cycles
host ports open (host_rx_ready may rise)   19 clk + 14 host_clk cycles
=========================================  ==================================

At the nominal clocks the whole sequence takes at most 45 ns. The link
blocks within 3 host_clk cycles of host_rst_n falling and within 3 clk +
3 host_clk cycles of rst_n falling; link_reset rises within 3 clk cycles of
rst_n falling and within 3 host_clk + 3 clk cycles of host_rst_n falling. A
beat that crosses a host port within that blocking time may be delivered or
dropped, but never twice and never after the sequence.

Each reset forces both sides of the host link, its own side directly and the
other side through a synchronizer of the other clock, and the other side is
forced before any state change that the reset causes can reach it. While the
link releases or is open, neither side therefore sees the other block again
without being forced itself, and a new reset of either kind in any step of
the release starts the sequence again on both sides. A reset pulse shorter
than one cycle of the other side's clock may be missed there. Such a pulse is
outside the minimum lengths above, and the link's behaviour after it is not
specified. A tile access is complete at most 6 clk cycles after the decoder
starts it, and the link stays closed for longer than that after any reset, so
a request taken after a reset never waits for an access that began before
it.

Requests that meet
------------------

Some resources serve more than one requester. The table gives every place
where two requests can arrive in the same cycle, what the cluster does, and
the bench run that reaches the case and checks the outcome. Where the refusal
rules keep two requests apart, the outcome column gives what the RTL would do
if they met, and the run checks that they do not.

====================  ======================  ================================  ====================
place                 requests in one cycle   outcome                           bench run
====================  ======================  ================================  ====================
state bank 0          home write, state       The home write is kept and a      test=directed,seed=8
                      write                   state write to any entry of the
                                              bank is lost. They never meet,
                                              because state writes are
                                              refused while busy, and busy
                                              lasts until the last import is
                                              written.
state banks 1 to 3    import, state write     The import is kept and the        test=directed,seed=8
                                              state write is lost, kept apart
                                              as in bank 0. A home write and
                                              an import never share a bank.
tile pin 0 select     slot at T0, state read  The slot takes the select and     test=directed,seed=8
                                              the read would return its pin 0
                                              net. They never meet, because
                                              state reads are refused while
                                              busy.
program SRAMs         fetch or delay read,    The write takes the port. They    test=directed,seed=8
                      IWRITE or DWRHI         never meet, because program
                                              writes are refused while busy.
log SRAM              record write, drain     Never the same log. The logs      test=log_backpressure,seed=6
                      read                    swap only when the drained log
                                              is empty, and a record granted
                                              in the swap cycle goes to word 0
                                              of the log just emptied. Should
                                              they meet, the write would take
                                              the port.
hazard arbiter        records of several      One record a cycle, in            test=log_backpressure,seed=6
                      tiles                   round-robin order. The others
                                              wait in their FIFOs and none is
                                              lost. The order between tiles is
                                              free, and each tile's order is
                                              kept.
tile hazard FIFO      record in, record out   Both are done.                    test=log_backpressure,seed=6
``host_tx_data``      response, hazard beat   They take turns. Neither is       test=log_backpressure,seed=6
                                              lost, and the order between them
                                              is free.
running cluster       any request while busy  IWRITE, DWRLO, DWRHI, TWRITE, a    test=directed,seed=8
                                              state TREAD, RWRITE other than
                                              NBR_CTRL, and START are refused
                                              (reason 1) and change nothing.
                                              RREAD, a TREAD from 0x100 up,
                                              STOP and NBR_CTRL are done.
tile registers        TREAD or TWRITE, a      A read is done and the slot uses  test=directed,seed=8
                      checked slot at E3      the value as before. A write is
                                              refused while busy, so the
                                              registers never change under a
                                              run.
run registers         RWRITE or RREAD, issue  A write is refused while busy.    test=directed,seed=8
                                              In the RTL an issue wins over a
                                              NEXT_SLOT or PASS_COUNT write. A
                                              read returns the value of its
                                              cycle.
issue                 STOP, neighbour stop    Both stop issue and neither is    test=neighbour,seed=5
                                              lost, so the order is free. The
                                              handshake completes, and issue
                                              does not resume when the
                                              request falls.
issue                 START, neighbour stop   START is done and sets the run    test=directed,seed=8
                                              command. Nothing issues until
                                              the request falls.
every SRAM            BIST, functional        BIST takes the ports. BIST_CTRL   test=bist,seed=7
                      access                  is refused while busy. While the  test=directed,seed=8
                                              BIST runs, issue pauses and
                                              program writes are refused. The
                                              march waits until the hazard
                                              FIFOs and logs are empty, so
                                              waiting records are sent intact
                                              first.
tile result (xout)    imports by several      Every importing tile takes the    test=random,seed=1
                      tiles                   result.
host link             reset, beats in both    A beat that crosses while the     test=resets,seed=4
                      directions              link blocks is delivered or
                                              dropped, never twice and never
                                              after the sequence. A tile
                                              access under way completes and
                                              its response is dropped. A host
                                              reset discards the records in
                                              the logs, and the tile FIFOs
                                              keep theirs.
====================  ======================  ================================  ====================
