==============================
Achillea-FME integration notes
==============================

.. sectnum::

Placement in the encoder
========================

Achillea-FME is one flat hard block of 281.232 x 200.880 um (56,494 um2),
the outline fixed at RTL freeze (run 10). Its reference and original fill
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

The block's supply pins are on M9 over the whole block, 26 straps of each
net at a 10.8 um pitch. Its static drop target is 3% per rail at full load,
with 3 mW per 256x64 macro and 1.5 mW per other macro; the share of the
encoder's own grid comes on top and is the integrator's. Sign-off fed each
net over all of its M9 straps and read 1.68% (11.8 mV) at the workload's
279 mW (run 12). A top that feeds the block from sparser bumps adds the drop
in M9 between them.

Views
=====

The hand-off views are written from the routed database by ``make handoff``
into ``build/handoff/``. The router writes the timing model and the
parasitics of each corner in a session of its own, because a session with
several corners gives every model the slow clock-to-output. The slow
corner's session also writes the abstract, the netlist and the SDC. The
views are listed below.

============================  ===================================================
File                          Content
============================  ===================================================
``achillea_fme.gds``          layout, with the kit's cell layouts merged in
``achillea_fme.lef``          abstract: outline, pins and obstructions
``achillea_fme.v``            routed netlist without tap, fill and decap cells
``achillea_fme_ss.lib``       timing model at SS, 0.63 V, 100 C
``achillea_fme_tt.lib``       timing model at TT, 0.70 V, 25 C
``achillea_fme_ff.lib``       timing model at FF, 0.77 V, 0 C
``achillea_fme_CORNER.spef``  parasitics of the routed nets, one file a corner
``achillea_fme.sdc``          functional constraints, as the router resolved them
============================  ===================================================

The abstract has every signal port as a pin on M5 or M6 at the block edge
given in section 1, and ``VDD`` and ``VSS`` as pins on M9. Every metal layer
from M1 to M9 is an obstruction over the whole outline, so the top routes
around the block and reaches its pins from outside.

The timing models read ``constraints/achillea_fme_views.sdc``, which is the
functional constraints file without the ``BUFx4_ASAP7_75t_R`` driving cell
on the inputs, because the top counts its own driver. With the functional
file, the router's SS model came out the same, but OpenROAD's model writer
added 12 to 14 ps to the clock tree and clock-to-output arcs. From the
views file, OpenROAD's SS model agrees with the router's within 4 ps on
those arcs. The arcs carry no OCV derate, so the top applies its own.

The models hold the functional mode only, with ``scan_en`` and ``scan_mode``
at 0, so the scan ports have no arcs. Inputs that the logic does not read
(``ahb_hburst``, ``ahb_hprot``, ``ahb_htrans[0]`` and ``ahb_hwdata[31:12]``)
have none either, and ``rst_n`` has a setup check only.

Note that the input hold checks of the models are 120 to 200 ps after the
clock edge at the port, because the block's clock insertion delay lies
inside the model. Flat timing with the netlist and SPEF shows the same
paths directly.

The kit's extraction rules hold one RC model, so the three SPEF files come
from the same extraction and differ only in the numbering of coupling nodes.
The SDC file ties each port budget to the register that the mean clock
arrival rule picked in the routed tree.

The views were first written from a trial routed database, in which the
scan chains were not yet stitched, and the checks and figures of this
section come from that database. ``make handoff`` then wrote them again
from run 13's layout in 95 s on 2 threads; those views have not been read
back. Each corner took about 20 s on 2 threads. The
abstract and the three models were read back and held against the netlist:
all 563 ports appear with their direction, and a clock-to-output arc
matches routed timing (``res_data[8]`` reads 531.1 ps in the SS model at the
4 fF load, against 530.6 ps in the routed design without derates). The
figures below come from the three models.

=====================================  ===========  ===========  ===========
Model figure (ps)                      SS           TT           FF
=====================================  ===========  ===========  ===========
``clk`` clock tree, min to max         271 to 349   205 to 260   168 to 210
``hclk`` clock tree, min to max        146 to 158   112 to 124   93 to 106
``clk`` minimum period                 704          502          436
``res_data`` clock to output, late     508 to 516   372 to 379   299 to 306
``desc_data`` setup, worst             -2           -38          -51
``desc_data`` hold, worst              198          166          147
=====================================  ===========  ===========  ===========

The clock-to-output figures are taken at the smallest load of each table.
No top has yet read the views, and the GDS has not been compared with the
abstract.
