ECO 1: counter clears
=====================

ECO 1 lets the host clear the cluster's counters. A register write to PERF
clears both of its counts, a write to HAZARD_COUNT clears the hazard count,
both are done while the cluster is busy, and CONFIG bits 15:12 read 1. The
rules are in *Interface of the timing-window evaluator cluster*, sections
Counter clears and Revisions. Nothing else changes, and the tile is not
touched.

The release 1.2 design stays frozen in ``rtl/``, ``tb/`` and the flow. ECO 1
is a change to the cluster's routed database of release 1.2, made from the
files in this folder:

==================  ========================================================
file                contents
==================  ========================================================
``rtl.patch``       the RTL change (registers, hazard collection, decoder,
                    top wiring)
``tb.patch``        the testbench change: the reference model and the run
                    ``counter_clears``
``design.json``     the design file of the patched copy, with that run added
``diff.py``         the difference between the routed netlist and the
                    synthesis of the patched RTL, as a patch
``frozen_toml.py``  writes the ``[frozen]`` table of the sign-off
                    configuration from the patch
``eco.tcl``         the layout script
``image.tcl``       the picture of the area of the change
``eco.mk``          the make targets
==================  ========================================================

The sign-off configuration is ``signoff/twe_cluster_eco1.toml``. It includes
the cluster's locked limits, its layout settings and the generated
``signoff/twe_cluster_eco1.frozen.toml``.

Building
--------

``make eco`` builds ECO 1 into ``build/twe_cluster_eco1``, the release 1.2
tile and cluster first, then:

#. ``eco_sources`` copies ``rtl/`` and ``tb/`` to ``src/`` and applies both
   patches.
#. ``eco_synth`` synthesizes the patched RTL with the frozen synthesis
   recipe, settings and constraints.
#. ``eco_diff`` writes ``patch.txt`` and ``reports/diff.rpt``.
#. ``eco_frozen_check`` refuses a committed ``[frozen]`` table that differs
   from the patch's (``make eco_frozen`` writes it).
#. ``eco_layout`` runs ``eco.tcl`` on ``build/twe_cluster/final.odb``.
#. The GDS and the abstract and timing views follow with the flow's own
   targets, run in the ECO's folder.

``make eco_signoff`` runs the whole sign-off of ECO 1, and ``make eco_image``
draws ``doc/images/twe_cluster_eco1_change.png``.

Difference
----------

Both netlists are cut at the points that they share by name: ports,
register outputs, clock gate outputs and the outputs of the SRAMs and tiles.
Every net is simulated on the same 32,768 random samples at the cut points.
An end point (register data, clock gate enable, macro input, output port)
that differs on a sample has changed. Every other end point is proved equal
by Z3, which found the end points whose difference the samples missed
(a register write to PERF decoded beside a full low half, for instance).

The cone of each changed end point is copied from the new netlist down to
nets that the routed netlist already has. A new net takes an old net only
where Z3 proves them equal, or takes an inverter where it proves them
complements; nets that agree on the samples alone are not taken. A data pin
behind a buffer chain that serves it alone is rewired at the chain's first
buffer, so that the chain keeps its hold padding. The old cells that nothing
reads any more are removed. The patched netlist is then proved equal to the
new one at every changed end point.

Layout
------

``eco.tcl`` reads the release 1.2 cluster and applies the patch. Each new
cell starts at the median of the drivers of its inputs and the loads of its
output. Every start cell is locked, the fillers within 5 um and 1.2 um of
each new cell give way, slew and load of the new nets are repaired with the
start cells held, and the new cells are legalized. The script stops if a
start cell moved or changed. The changed nets lose their wires and are
routed again incrementally, and the layout is extracted as sign-off
extracts it.

The ECO's paths (through its cells and to its rewired pins) are timed at SS
and FF with sign-off's parasitics and under the crosstalk bound of the
project's own check. Cells on those paths that miss setup under the bound
by less than 5 ps move to a faster threshold voltage. Endpoints that miss
hold under the bound get hold buffers, in rounds, with each round routed
and extracted again. Fill, the traced scan chains (which must match release
1.2's) and the reports close the script.

The results are in run record eco-1.
