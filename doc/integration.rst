==============================
Achillea-FME integration notes
==============================

.. sectnum::

Placement in the encoder
========================

Achillea-FME is one flat hard block of 281.232 x 200.880 um (56,494 um2),
the outline fixed at RTL freeze. Its reference and original fill ports face
west, toward the reference cache, its descriptor and result ports face north
across the channel to motion search and mode decision, the AHB slave faces
south, and the clocks and resets enter at the south end of the east edge.
The scan ports are on the east edge. Figures in this document come from run
14 (commit b4a0811) unless another run is named.

Pins
----

Every signal pin lies on the block edge, on the layer given below. The
table gives each port group by edge, with the span of its pins along that
edge from the south-west corner of the block, as the abstract of run 14
gives them. The supply pins are described under Power.

=========== ============================================= ====== ===== ======================
Edge        Ports                                         Pins   Layer Span (um)
=========== ============================================= ====== ===== ======================
West        ``org_data``, ``org_valid``, ``org_ready``    62     M6    y 24.2 to 33.3
West        ``ref_data``, ``ref_valid``, ``ref_ready``    122    M6    y 90.3 to 129.7
North       ``desc_data``, ``desc_valid``, ``desc_ready`` 66     M5    x 236.8 to 243.9
North       ``res_data``, ``res_valid``, ``res_ready``    66     M5    x 256.1 to 271.6
South       AHB-Lite inputs and outputs that the slave    69     M5    x 166.4 to 247.9
            uses
South       Unread AHB inputs (``ahb_hburst``,            28     M5    x 2.2 to 4.1 and
            ``ahb_hprot``, ``ahb_htrans[0]``,                          x 278.3 to 279.0
            ``ahb_hwdata[31:12]``)
East        ``hclk``, ``clk``, ``hresetn``, ``rst_n``     4      M6    y 12.3 to 14.1
East        ``scan_in``, ``scan_out``                     144    M6    y 16.3 to 196.4
East        ``scan_en``, ``scan_mode``                    2      M6    y 77.8 and 135.2
=========== ============================================= ====== ===== ======================

The unread AHB inputs are left unconnected inside the block, so their pins
have a shape and a label but no metal behind them.

Clocks and resets
=================

``clk`` runs at 1.40 GHz and ``hclk`` at 400 MHz, asynchronous to each
other. Both run at 10 ns in scan shift. ``clk`` must reach the block at its
south-east corner, where its tree starts. The top balances its own clk
branches to the block's insertion delay, which is given below from the
routed layout. The mean is sign-off's mean arrival at the registers, and the
latest is the project's clock check over every register and macro clock pin,
both on the release 1.1 layout (runs 20 and 21; sign-off's clocks check
gives the means at every corner).

======== ============ ============ ============ ============
Corner   clk mean     clk latest   clk skew     hclk mean
======== ============ ============ ============ ============
SS       307 ps       323 ps       26.6 ps      117 ps
TT       233 ps       250 ps       28.1 ps      91 ps
FF       191 ps       208 ps       28.9 ps      77 ps
======== ============ ============ ============ ============

The specification holds the insertion delay at SS to 380 ps and the skew to
60 ps. The port budgets (Port timing) count from the mean arrival.

``rst_n`` may assert and release at any time, because the block
synchronizes both edges. ``hresetn`` must be released on an hclk edge, as AHB-Lite requires;
its assertion may be asynchronous. The minimum lengths, which the top's
reset controller must hold, are 32 clk cycles for ``rst_n`` and 16 hclk
cycles for ``hresetn``. Once released, ``hresetn`` stays high for at least
three hclk cycles. No port accepts a transfer while the logic behind
it is in reset. The interface document gives what each reset does alone.

Port timing
===========

Every port is timed against the mean clock arrival at the block's
registers. The budgets below are the specification's, as input and output
delays on both sides of the boundary. Drivers are taken as
``BUFx4_ASAP7_75t_R`` and loads as 4 fF.

============================== ======= ==========
Ports                          Clock   Budget
============================== ======= ==========
Reference and original fill    clk     285 ps
Descriptor in, result out      clk     357 ps
AHB-Lite and ``hresetn``       hclk    1.125 ns
Scan, ``func`` mode            clk     357 ps
Scan chain 0, ``func`` mode    hclk    1.125 ns
Scan, ``shift`` mode           both    3 ns
============================== ======= ==========

In ``shift`` the functional ports keep their budgets of ``func``.

Every output comes from a register, except the ready and valid outputs and
``res_data``, which pass one AND gate with the block's synchronized reset.
``rst_n`` is asynchronous. Its wire to the synchronizer is held to one clk
period.

Power
=====

The block's supply pins are on M9 over the whole block, 26 straps of each
net, 1.6 um wide at a 10.8 um pitch with 1.0 um between the straps of a
pair. They run from y 2.151 to 198.729 um, and the first strap from the
west is a VSS strap at x 5.36 um. The abstract leaves M9 open over each
strap and out to the north and south edges.

The kit has no layer above M9 that reaches the GDS. Its technology LEF
lists V9 and a Pad layer, but the KLayout technology that streams a DEF to
GDS maps V9 (95/0) and has no entry for Pad, and the DRC deck reads Pad only
as the enclosure of V9. A top drawn in this kit can therefore join the
straps only on M9 at their ends: its own M9 straps, of the block's width
and pitch, cross the block edge and overlap the end of each strap. The trial top of run 17 joins
all 52 straps so, at both ends, from a ring of M8 and M9 in its margin.

The specification allows a static drop of 3% per rail at full load, with 3
mW per 256x64 macro and 1.5 mW per other macro. Sign-off fed each net over
all of its M9 straps and read 1.56% (10.9 mV) at the workload's 146.7 mW in
release 1.1 (1.68% at 278.3 mW in release 1.0). Since the drops of the
levels add, the top's grid may drop at most 1.44% (10.1 mV) from its supply
to the block's M9 pins. That share holds only for a supply spread over the
straps' length. Fed at the strap ends alone, at release 1.0's power, the
top's 8 to 11 um of strap between its ring and a strap end drops about 16
to 21 mV, and the block's M9 about 94 mV more at the middle of a strap
(estimates from the geometry of run 17). The edge joint of the trial
therefore proves the connection only, not the drop. A chip must feed the
straps from above, with bumps or a redistribution layer landed on the M9
straps through V9, at a pitch that keeps its own drop within 10.1 mV. Those
layers lie outside what this kit streams and checks, so no such top was
drawn here.

Views
=====

The hand-off views are written by ``make handoff`` into ``build/handoff/``
from the routed database. The timing model and the SPEF of each corner are
written in a session of their own, because a session with several corners
gives every model the slow clock-to-output. The slow corner's session also
writes the abstract and the constraints of both modes. The views are
listed below.

=============================== =====================================================
File                            Content
=============================== =====================================================
``achillea_fme.gds``            layout, with the kit's cell layouts merged in
``achillea_fme.lef``            abstract: outline, pins, obstructions on M1 to M9
                                with an opening for each pin's access
``achillea_fme.v``              routed netlist without tap, fill and decap cells
``achillea_fme_ss.lib``         timing model at SS, 0.63 V, 100 C
``achillea_fme_tt.lib``         timing model at TT, 0.70 V, 25 C
``achillea_fme_ff.lib``         timing model at FF, 0.77 V, 0 C
``achillea_fme_CORNER.spef``    sign-off extraction of the routed layout
``achillea_fme_func.sdc``       functional constraints, resolved on the routed tree
``achillea_fme_shift.sdc``      shift constraints, resolved on the routed tree
=============================== =====================================================

The abstract covers every layer over the outline but for an opening on
each pin's own layer, over the pin and out to the nearest block edge along
the layer's direction, widened by the spacing that a wide shape must keep
from the pin (0.072 um on M5 and M6, 1.0 um beside the M9 straps). Wires of
other nets that reach into an opening stay covered along their track. The
abstract as the router first writes it, with every layer covered, is kept
beside the views as ``achillea_fme_covered.lef``.

The netlist is the final stage's netlist, which the equivalence check proves
equal to the RTL. The kit's extraction rules hold one RC model, so the
three SPEF files are the same extraction. Each SDC file ties the port
budgets to the register that the mean clock arrival rule picked in the
routed tree.

The timing models are written from the functional constraints without the
driving cell on the inputs, because the top counts its own driver. Their
setup and hold arcs carry the block's 5% derates, while the delay arcs
leave them to the top. A top that derates cell and net delays by 5% then
times the block as flat timing does. The scan ports keep arcs at their
functional budgets. The unread inputs have no arcs, and ``rst_n`` has a
setup arc only. The input hold requirements of the fill and queue ports
lie 130 to 174 ps after the clock edge at the port over the three corners
(``make check-views`` on run 21), because the block's clock insertion delay
lies inside the model.

Each output of a model has its own ``max_capacitance``, the largest
external load at which the output stays within its slew and load limits at
that corner. The model writer gives every output its buffer's own 92.16
fF, which leaves out the port net inside the block and the slew limit, so
the hand-off step (``flow/model_limits.tcl``) replaces it. The step loads
the outputs of the routed netlist, with the corner's SPEF and every input at
the model's ``max_transition``, and finds the largest load at which the
slew at the port stays within the model's ``max_transition`` (320 ps), the
slew at the driver within the kit's limit and the driver's load within its
own limit. The search runs in the router's timer. The loads found are then
timed again in OpenROAD, which sign-off runs and which reads the slew of
some port buffers up to 9 ps higher at the same load, and an output that
fails there is lowered until it passes. Each limit is rounded down to 0.1
fF, and ``achillea_fme_CORNER.limits.rpt`` lists every output with its limit
and what bound it. The inputs keep the writer's ``max_transition`` of 312.2
to 320.0 ps, which the block's own cells confirm.

The views of the release 1.1 layout (run 21) give the output limits below,
in fF. ``org_ready`` has a stronger port buffer than the other outputs.

==================================== ============== ============== ==============
Outputs                              SS             TT             FF
==================================== ============== ============== ==============
``ref_ready``                        47.6           73.1           89.7
``org_ready``                        149.1          182.2          182.2
``desc_ready``, ``res_valid``        41.1 to 58.4   66.2 to 85.9   91.7 to 91.9
``res_data``                         40.9 to 51.1   66.0 to 78.0   91.3 to 91.9
``ahb_hrdata``                       40.2 to 41.4   64.7 to 66.4   91.1 to 91.9
``ahb_hreadyout``, ``ahb_hresp``     40.9 to 41.3   65.3 to 66.0   91.7 to 91.9
``scan_out``                         36.7 to 47.6   57.6 to 72.4   80.1 to 91.9
==================================== ============== ============== ==============

The slew limit binds 167 of the 174 outputs at SS and 128 at TT, and the
driver's load limit 157 at FF. OpenROAD lowered 7 outputs at SS and 45 at
TT. The lowest limit at every corner is that of ``scan_out[1]``. The views
of the release 1.0.1 layout gave 31.3 to 59.1 fF at SS, lowest at
``scan_out[27]``.
A top that keeps each output's load within its model's limit meets the
block's slew and load limits in OpenROAD at every corner (``make
check-views``, and ``make top-limits`` at SS and FF).

``make check-views`` reads the views back as a top would. It places the
block in a top of its own with every port on a top port, and times that top
at each corner, once from the abstract and the model and once from the
routed netlist and its SPEF. In the second top it also searches each
output's largest load and each input's largest slew, in the same way as the
hand-off step. A model limit may exceed that figure by 0.02 fF or ps, twice
the step at which the search stops, which also covers the top's stub wire
at each port. The routed block is then timed in OpenROAD with every output
at the model's limit, and no output may go over a limit there. On run 21's
views the check gave the results below.

=============================== ========================================= ==============================
View                            Checked against                           Result
=============================== ========================================= ==============================
Models, SS, TT and FF           routed netlist and SPEF in the same top   largest difference 0.6 ps
                                                                          (``scan_out[9]``, SS); limit
                                                                          5 ps or 2%
LEF outline                     frozen die and the GDS outline            281.232 x 200.880 um, equal
LEF pins                        GDS pin shapes and labels                 565 pins (563 signal bits,
                                                                          ``VDD``, ``VSS``) on 615 shapes
LEF obstructions                outline, pins and GDS (run 17)            M1 to M9 cover it but for the
                                                                          615 pin accesses, which hold
                                                                          no obstruction and no metal
                                                                          of another net
LEF, netlist and models         each other                                563 bits in 32 ports, same
                                                                          directions and widths
Model port limits, SS, TT, FF   largest output load and input slew of     no limit over the figure,
                                the routed netlist and SPEF in the same   largest excess 0.007 fF
                                top                                       (``res_data[55]``, TT) and
                                                                          0.008 ps (``ref_data[56]``,
                                                                          SS)
Model load limits, SS, TT, FF   routed block in OpenROAD at the model's   every output within its
                                limits                                    limits, least slew slack
                                                                          0.00 ps (``ahb_hrdata[16]``, TT)
=============================== ========================================= ==============================

Each check was also seen to fail on a faulty copy of a view: a model with
one clock-to-output arc 40 ps late, a model with the load limit of
``scan_out[27]`` put back to 92.16 fF and the slew limit of ``desc_valid``
raised to 340 ps, an abstract with one pin moved, one with ``ref_data[0]``
under an obstruction again and a netlist without ``res_ready`` (``make
check-views-bad``). The raised limits fail as follows.

::

    FAIL  ss:output_load           1 of 174 outputs over the layout's figure, first scan_out[27] (model 92.16 fF, layout 31.364 fF, allowed 0.02)
    FAIL  ss:input_slew            1 of 361 inputs over the layout's figure, first desc_valid (model 340.00 ps, layout 319.770 ps, allowed 0.02)
    FAIL  ss:output_load_openroad  1 of 174 outputs over a limit at the model's load, first scan_out[27] (92.16 fF, slew slack -573.75 ps at output12024/Y, load slack -1.93 fF)

``make top-trial`` lays the views out as a top would (run 17). The block's
abstract is placed 17.28 um inside a top die in its own orientation, each
port gets a top pin on the die edge that faces its block pin, on the same
layer and track, and the router routes the top's nets and its supply
straps onto the block's. The trial passes only with no router violation,
every block pin overlapped by a wire of its net on its own layer, no top
wire over an obstruction, every supply strap joined at both ends, and the
shift constraints met at SS and FF from the models on the top's own
extraction. On run 17's views it routed clean, with the worst shift hold
at FF 26.5 ps (``desc_data[45]``) and 18.0 ps (``scan_in[0]``) against
neighbours clocked at the mean arrivals of Clocks and resets.

In the check's top each port reaches its block pin through a stub in a top
SPEF. Without it flat timing loses the resistance of the block's port nets
and reads up to 5 ps early, so a top's SPEF must carry its nets to the
block's pins. At FF the worst input hold at the top, counted from the mean
clock arrival, is 9.9 ps (``desc_data[45]``, ``make check-views`` on run
14), or 3.9 ps after the 6 ps that flat timing can add.

Release 1.2 views
=================

``make eco-handoff`` writes the same views of the release 1.2 ECO layout into
``build/eco/handoff/``. The abstract is byte for byte release 1.1's, so a
top placed for release 1.1 takes release 1.2 unchanged, and the output load
limits are within 0.1 fF of release 1.1's. The constraints
views carry the new crossing's exception (``hold_send`` into its clk
synchronizer, one clk period, no hold check).

The timing models differ from release 1.1's as given below (SS, the largest
change of each group, from ``make eco-model-compare``).

========================= ============ ===================================
Arc group                 Change (ps)  Largest at
========================= ============ ===================================
AHB input setup           +177.0       ``ahb_hwdata[0]``
AHB input hold            +66.1        ``ahb_hsize[1]``
AHB clock to output       +43.2        ``ahb_hrdata[0]``
Queue clock to output     +32.6        ``desc_ready``
Fill clock to output      +10.0        ``org_ready``
Other setup and hold      within 0.7
========================= ============ ===================================

The AHB changes come from the CONTROL decode and the new response terms,
and the clk output changes from the ECO gates that load the flops behind
those ports. Every port keeps its budget.

The firmware's sequence for a frame barrier is given in the interface
document (frame barrier, normal sequence). A top that does not use the
barrier leaves CONTROL at 0, and the block then behaves as release 1.1.

Release 1.3 views
=================

``make metal-handoff`` writes the views of release 1.3, which are revision
B's, into ``build/metal/handoff/``: GDS and SPEF from the layout with every
other wire held, and LEF, netlist, Liberty per corner and SDC from the
revision B stage's database. The abstract is byte for byte release 1.1's,
so a top placed for release 1.1 or 1.2 takes release 1.3 unchanged, and the
output load limits are within 0.5 fF of release 1.1's. The SDC views
carry release 1.2's crossing exception; revision B adds no clock, mode or
exception.

The timing models differ from release 1.1's as below (SS, the largest
change of each group, ``make metal-model-compare``, run 25).

========================= ============ ===================================
Arc group                 Change (ps)  Largest at
========================= ============ ===================================
AHB input setup           +175.0       ``ahb_hwdata[0]``
AHB input hold            +84.6        ``ahb_hsize[1]``
AHB clock to output       +26.3        ``ahb_hreadyout``
Queue clock to output     +2.9         ``res_data[22]`` (early)
Fill clock to output      +0.6         ``ref_ready``
Queue and fill inputs     within 9.6   ``desc_data[35]``
Output load limits        +0.5 fF      ``ahb_hrdata[26]``
========================= ============ ===================================

The AHB changes come from release 1.2's CONTROL decode and response terms.
The spare stage took back the clk outputs' clock to output that release 1.2
gave away (``desc_ready`` +32.6 ps in release 1.2). Every port keeps its
budget.

A top that reads result bit 47 gets the frame barrier of the result's own
descriptor or of a ``ctu_end`` descriptor before it (interface document,
Result); CONFIG bits 7:4 read 1 from revision B on and 0 before, so
firmware can tell the revisions apart.

Approved cells
==============

``make cell-list`` writes the yield-approved list afresh from the installed
Liberty and LEF by the specification's four rules, and prints the count
that each rule leaves out. Of the 848 kit cells read, 244 are below x1
drive, 33 are SLVT sequential cells and 52 are AOI, OAI, AO or OA cells with
more than six inputs. That leaves 519 approved cells, 40 of which are tap,
fill and decap cells. The top applies
``build/cells/dont_use.txt`` as its don't-use list in synthesis and in
every layout repair. The instance audit of the routed block,
``scripts/audit_cells.tcl``, reads the list from the same folder, so the top
can run the same script on its own DEF. On run 20's final layout it found no
instance off the list among 259,521, and 3.69% SLVT among 115,611 counted.

Known limits
============

The SRAM macros have typical timing views only, which serve every corner
with a 10% derate, so every figure on a path to or from a macro is an
estimate. The static drop analysis adds the specified macro powers to the
macros' Liberty power, which the clock gates have cut to 0.15 to 1.9 mW a
register file, so a register file counts 1.65 to 3.4 mW. If the
specification meant its figures as totals, the drop is overstated.

The router's timer and OpenROAD read the slew of a port buffer differently
at the same load. OpenROAD reads up to 9 ps more at the driver of an output
with a short port net, and the router's timer reads more at the port of one
with a long net, so each output limit is the lower of the two. A top timed
by another tool may find a few outputs slightly over their limit at the
model's load.

The following were not checked. No top clock tree was built, no top grid
fed the straps from above M9, and no top GDS went through DRC or LVS. The
drop that a top adds is an estimate.
