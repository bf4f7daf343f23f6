full-load-ir-1: static drop at full-load power
==============================================

The tile's sign-off power, and so its drop, was the average over the whole
workload run, loads and drains included: 0.873 mW in twe_tile-signoff-3,
where a tile issuing every cycle draws about 3.87 mW. The cluster takes each
tile's current from the tile's own run, so the top's drop also counted the
tiles at about a quarter of their full load. The specification's limit holds
at full load.

The tile's configuration now takes the cluster's power window, between the
workload run's two PERF reads (7,582.3 to 10,196.2 ns). Three runs measured
the result:

* twe_tile-signoff-4, a whole tile run at 1f45853, SIGNOFF PASS.
* twe_cluster-ir-2, ``--only power,ir`` on the layout of signoff-full-2 at
  4c9f584, with the tile's new run.
* twe_cluster-signoff-6, a whole cluster run at f0adc6c on the top's new
  layout (run twe_cluster-place-5 and the core inset of that commit),
  SIGNOFF PASS.

Power behind the drop, next to the power check
----------------------------------------------

The power check's figures are those of signoff-full-2: standard cells at TT
on the final netlists, with the same workload window.

===========================  ==============  ==============  ================
power at TT (mW)             before          sign-off now    power check
===========================  ==============  ==============  ================
one tile                     0.873           3.864           3.870
top, standard cells          6.32            6.32            4.58
top, SRAMs and tiles         95.36           119.29          not counted
cluster, total               101.68          125.61          35.54 (cells)
===========================  ==============  ==============  ================

"Before" is signoff-full-2 and "sign-off now" is twe_cluster-ir-2, on the
same layout. The tile agrees with the check within 0.2%. The top's standard
cells differ by 38%. We compared the two instance by instance: clock tree
and registers agree within 2%, and the difference lies in the repair buffers
and gates of the instruction and delay buses, which run from the SRAMs'
outputs to the tiles. In the check OpenROAD gives the SRAMs' output pins,
and the logic that they alone drive, no activity, whatever the activity file
or ``set_power_activity`` says, so those cells report 0 W. Sign-off counts
them. The check's notes (``scripts/checks/README.rst``) give the ratios with
the whole difference added, which stay inside their limits. The top's
macro row is the tiles at 8 x 3.864 mW and the SRAMs at the figures that
their Liberty and the specification's per-macro power give, which sign-off
notes as estimates.

Drop
----

=========================  ==============  ==============  ==============
static drop at TT          before          full load       full load,
                                                           new top layout
=========================  ==============  ==============  ==============
tile, VDD                  0.048%          0.123%          0.123%
tile, VSS                  0.059%          0.194%          0.194%
top, VDD                   0.960%          0.961%          0.927%
top, VSS                   0.858%          0.859%          0.867%
=========================  ==============  ==============  ==============

The tile's drop grew with its power, 4.4 times, and stays under its share
of 0.3%. The top's hardly moved. Its worst points are in the spine, at a
clock buffer beside the instruction SRAMs of rows 2 and 3 on VDD and at
``u_imem_0`` on VSS, where the SRAMs draw. Each tile draws through its own
M6 pins from the straps over it, under bumps 50 um apart, so four times its
current adds little on the way from the bumps to the spine. Both levels meet
their shares at full load, so the grid was not changed. The maps are in
``doc/images`` (``make ir_maps``).

What was not checked
--------------------

* The SRAMs' power is an estimate, as above, and most of the top's drop
  comes from it.
* Current density: ASAP7 gives no limit.
* Dynamic drop: sign-off's drop is static.
