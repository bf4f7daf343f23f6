twe_cluster-ir-1: static drop of the placed cluster
====================================================

We ran the router's drop analysis (``flow/twe_cluster/ir.tcl``) on the
placed cluster, before routing, at the typical corner (0.7 V). The grid is
the one that ``grid.tcl`` builds, up to the M8 and M9 straps, with M8 and M9
given the extraction rules' resistance. Each of the 45 bumps from
``bumps.csv`` is a 16 um pad source on its own rail. Every SRAM draws the
plan's figure (3.0 mW a 256x128, 2.0 mW a 256x64, 44 mW in all), every
tile the 0.87 mW of its own full-load run, and the top's cells the timer's
estimate at default activity.

=========================  ============  ============  ============
figure                     VDD           VSS before    VSS after
=========================  ============  ============  ============
total power                63.3 mW       63.3 mW       63.3 mW
worst drop                 6.25 mV       10.4 mV       6.17 mV
worst drop, share          0.89%         1.48%         0.88%
average drop               1.17 mV       3.94 mV       1.15 mV
=========================  ============  ============  ============

Both rails stay under the top's share of 2.1%. The worst place on both is
the row end at (147.7, 273) in the east logic strip of the spine, at the
channel between tile rows 2 and 3, where the instruction SRAMs of two rows
draw through the spine, as DR-8 foresaw.

In the first run VSS dropped 1.7 times as much as VDD. The grid held three
M9 straps for VDD but only one for VSS under each bump column, and likewise
on M8 under each row, although the script asks for three of each. Drawn in
pairs, the tool dropped the first strap of every later pair next to the
earlier pair's last one. ``grid.tcl`` now draws each bump line's six
straps in one call, and the second run (VSS after) has all of them. VDD was
the same in both runs.

Not checked
-----------

* The top's own power here is an estimate at default activity, not the
  workload's. Sign-off's ``ir`` check uses the workload's power and the
  same bump pads (``signoff/twe_cluster.bumps.toml``).
* Current density, for which ASAP7 gives no limit.
