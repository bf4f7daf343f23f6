twe_tile-place-1: tile placed at 1,176 ps
=========================================

The tile (``BANK_DEPTH`` 48) was taken by ``make place LEVEL=twe_tile`` from RTL
to a legal placed database at the SS corner, with scan flops swapped in, the
clock gates of the RTL, 5% early and late derates, 35 ps of setup uncertainty
and every signal port at 765 ps. Clocks are ideal here, since the tree is built
by the later clock tree stage (twe_tile-route-1). The netlist after global placement was proved equal to the RTL
by ``make equiv``.

Results
-------

======================================  ==================
figure                                  value
======================================  ==================
cells after synthesis                   17,306
registers (all scan flops after swap)   5,259
clock gates                             200
cell area after synthesis               3,158.5 um2
die                                     77.17 x 83.70 um
utilization, scan netlist / placed      58.0% / 61.1%
placed instances (taps included)        20,491
SLVT share of placed logic cells        1.0%
setup WNS / TNS                         +120.8 ps / 0
hold WNS (ideal clocks)                 +27.0 ps
global placement overflow               0.099
======================================  ==================

The stages took 4 s (synthesis), 1 s each for floorplan, scan swap and grid,
6 s for global placement, 5 s for repair and 1 s for detailed placement. The
equivalence check took 6 s.

Worst path of each stage
------------------------

================  ======================  ===================  ========
stage             start                   end                  slack
================  ======================  ===================  ========
E1 bank read      ``t0_valid``            ``e1_net[9]``        +134.4
E2 window add     ``e1_net[83]``          ``e2_rise_min[9]``   +120.8
E3 checks, write  ``e2_rise_min[1]``      ``hz_valid``         +310.1
================  ======================  ===================  ========

E2 sets the clock. It is the delay add (majority gates and a short chain of
full adders) followed by the compare and select trees::

    0.0    0.0 ^ e1_net[83]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
   58.6   58.6 v e1_net[83]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
   36.1  188.3 ^ _18112_/Y (MAJx2_ASAP7_75t_L)
   39.5  284.0 ^ _18115_/CON (FAx1_ASAP7_75t_L)
   40.2  414.0 ^ _18128_/CON (FAx1_ASAP7_75t_L)
   53.2  496.0 v _18130_/Y (OR3x1_ASAP7_75t_SL)
         981.0   data arrival time
         120.8   slack (MET)

Cause and fix
-------------

The first placement of this RTL had 38.9 ps of setup slack, on an E2 path.
Synthesis met the clock with 6 ps to spare by its own estimate and traded all
further speed for area, so the delay add and the trees were built only as
fast as that estimate asked. We gave synthesis the technology and cell LEFs,
for its wire estimates, and now have it build for 85% of the period (the
timing aim in the synthesis settings).

The worst slack then moved by up to 60 ps between placements that differ in
almost nothing: moving one pin (``issue_instr[5]``) by one M6 track took it
from 117.3 to 58.7 ps.
Setup repair now aims at 100 ps of slack instead of 0, which brought the same
two placements to 132.3 and 120.8 ps. The floorplan with the pins snapped to
the tracks of the database is the one kept.

===================================  ======  ========  ===============
run                                  cells   WNS (ps)  placed area um2
===================================  ======  ========  ===============
aim 100%, no LEF, repair to 0        17,333  +38.9     3,710.9
aim 100%, LEF, repair to 0           17,346  +68.0     3,729.0
aim 85%, LEF, repair to 0            17,306  +117.3    3,729.3
same, one pin one track lower        17,306  +58.7     n/a
aim 85%, LEF, repair to 100 ps       17,306  +120.8    3,733.8
same, one pin one track higher       17,306  +132.3    n/a
===================================  ======  ========  ===============

Not checked
-----------

* Hold, clock slew and pulse widths: the gated clock nets have no tree yet.
* Routing and DRC: not run.
* IR drop was only estimated, with OpenROAD's grid analysis fed at
  every M6 strap and 4.1 mW of power from a guessed input activity of 0.3
  and no clock tree. With M5 straps every 5.4 um the worst drop was 0.62%
  (VDD) and 0.80% (VSS), against the tile's share of 0.3%. With M5 straps
  every 2.7 um it was 0.23% and 0.27%, and we kept that. The M7 straps of
  the cluster feed fewer points than this analysis assumes, so the figure is
  optimistic until the sign-off run with real sources.
* Scan chains are not stitched; each SI pin is tied to its own flop's output.
* Early sign-off on ``placed.def`` passed lock, placement, exceptions,
  constrained and sdc (SIGNOFF PARTIAL) once its configuration gave every
  port the 765 ps budget (50% in shift), a BUFx2_ASAP7_75t_R driver and a
  4 fF load. Without those entries its ``sdc`` check fails. That run was on
  the placement with 117.3 ps.
