==============================
Achillea-FME integration notes
==============================

.. sectnum::

Placement in the encoder
========================

Achillea-FME is one flat hard block, 284.256 x 203.040 um in the current
trial outline (run 07), fixed at RTL freeze. Its reference and original fill
ports face west, toward the reference cache, its descriptor and result ports
face north across the channel to motion search and mode decision, the AHB
slave faces south, and the clocks and resets enter at the south end of the
east edge. The scan ports are on the east edge.

Clocks and resets
=================

``clk`` runs at 1.40 GHz and ``hclk`` at 400 MHz, asynchronous to each
other. Both run at 10 ns in scan shift. ``clk`` must reach the block at its
south-east corner, where its tree starts; the block's own insertion delay is
held to at most 380 ps at the slow corner, to match the encoder's other
units.

``rst_n`` may assert and release at any time; the block synchronizes both
edges. ``hresetn`` must be released on an hclk edge, as AHB-Lite requires;
its assertion may be asynchronous. The minimum lengths are in the interface
document: 32 clk cycles for ``rst_n`` and 16 hclk cycles for ``hresetn``.

Port timing
===========

Every port is timed against the mean clock arrival at the block's registers,
with the budgets of the specification: 285 ps for the fill ports, 357 ps for
the descriptor and result ports and 1.125 ns for the AHB ports, in and out.
Drivers are taken as ``BUFx4_ASAP7_75t_R`` and loads as 4 fF. Every output
comes from a register, except the ready and valid outputs and ``res_data``,
which pass one AND gate with the block's synchronized reset.

Power
=====

The block's supply pins are on M9 over the whole block. Its static drop
target is 3% per rail at full load, with 3 mW per 256x64 macro and 1.5 mW
per other macro; the share of the encoder's own grid comes on top and is the
integrator's. The drop has not yet been measured.

Views
=====

The hand-off views (GDS, LEF, Liberty, netlist, SPEF and SDC) are built from
the routed database, which the flow does not yet reach. Until then only the
synthesized netlist and the placed DEF exist, under ``build/``.
