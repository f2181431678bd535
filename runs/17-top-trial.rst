=====================================
Run 17: a top laid out from the views
=====================================

Run 17 places the block in a top of its own from the hand-off views alone,
as chip integration would, and routes, powers and times that top. The top
is 315.792 x 235.440 um. The block's abstract is placed at (17.28, 17.28) um
in its own orientation, every port has a top pin on the die edge that faces
its block pin, on the same layer and track, and every net runs straight
across the margin to its block pin. A ring of M8 and M9 in the margin feeds
M9 straps that meet the block's supply straps at their north and south
ends. The shift constraints (``constraints/top_shift.sdc``) are timed at SS
and FF from the timing models on the top's own extraction. The views are
those of run 16 (release 1.0). ``make top-trial`` runs the whole trial in
about 4 s on 4 threads once the views exist.

The margin of 17.28 um is a whole number of every track pitch (M2 period
0.27 um, M5 0.048, M6 0.064, M9 0.08) and of the row height, so the
block's pins stay on the top's tracks. It holds the ring (two 2.0 um rings
1.0 um apart on each of M8 and M9, 6 um off the block) and leaves 6.28 um
between the ring and the die edge for the pins.

Trial 1: the abstract of release 1.0
====================================

The first trial read the abstract exactly as release 1.0 writes it, with
obstructions on M1 to M9 over the whole outline, pins included
(``make top-trial TOP_TRIAL=build/top_covered
TOP_BLOCK_LEF=build/handoff/achillea_fme_covered.lef``). The router routed
all 563 nets and left 52 shorts on M9, one for each block supply strap,
where the top's straps meet the block's under the M9 obstruction. It
reported no fault at the signal pins, but every one of its 563 wires ends
over an obstruction of the pin's layer: the router counts a pin's own
obstruction as no fault, which another router or a top's DRC need not do.
The router's lines are in ``tools/logs/top_trial_router.log``. The trial's
check gave the lines below.

::

    FAIL  routing:drc            52 router violations
    PASS  pins:reached           563 block pins, each overlapped by a wire of its net on its own layer
    FAIL  wires:obstructions     563 nets with wires over an obstruction or vias over the block (0 vias): ahb_haddr[0], ...
    PASS  supply:straps          52 block supply straps, each joined by a top strap at both ends
    FAIL  supply:obstructions    top supply wires over an obstruction: VDD, VSS
    10 checks, 3 failed

Cause
=====

The abstract gives no pin a way in on its own layer. A signal pin is 0.084
um deep (M5) or 0.069 um (M6) at the block edge under a full obstruction of
its layer, and a supply strap ends 2.151 um inside the outline under the M9
obstruction, so the top's strap must cross the obstruction to reach it.

Fix
===

The hand-off step now opens each pin's layer over the pin and a corridor to
the nearest block edge along the layer's direction (``flow/handoff.tcl``).
The supply straps end equally far from the north and south edges, so they
open to both. Three steps were run before the abstract routed clean:

* An opening widened by the layer's least spacing (0.024 um on M5, 0.032
  on M6) left 446 router violations (382 on M6, 64 on M5), each a pin
  against the obstruction beside it. The obstruction is a wide shape, so
  the last row of the spacing table applies, 0.072 um on M5 and M6 and
  1.0 um on M9 for a strap's run.
* Openings widened by that spacing routed without a violation, but the
  abstract check found metal of other nets in them: one M5 wire between
  ``ahb_hready`` and ``ahb_hrdata[2]`` and nine M6 wires beside the
  ``org_data`` pins, on the tracks next to the pins.
* Wires of other nets in an opening now stay covered along their track
  through the whole opening. They stand at the least spacing from the pins,
  which is what a narrow shape needs. The hand-off log gives 229 openings
  on M5 with 1 wire covered, 334 on M6 with 9, and 52 on M9 with none.

The abstract as the router writes it is kept beside the views as
``achillea_fme_covered.lef``. It is equal to the abstract of release 1.0.
Every other view of run 16 came out unchanged.

The abstract check (``scripts/check_abstract.py``) gained three rules:
no obstruction of a pin's layer within the narrow spacing of the pin and its
corridor, and no wide one within the wide spacing (``pins:access``); the
outline blocked on every used layer but for those accesses
(``obstructions:outline``); and no drawn metal in an opening that does not
join a pin of its layer (``obstructions:openings``). On the release 1.0
abstract ``pins:access`` fails on all 615 pin shapes. ``make
check-views-bad`` now also covers ``ref_data[0]`` on M6 again and expects::

    FAIL  pins:access            1 pin shapes under or too near an obstruction of their layer: ref_data[0] M6 (0 90.624 0.069 90.656)

Trial 2: the abstract with pin access
=====================================

With the new abstract the router left no violation (``make top-trial``)::

    PASS  routing:drc            0 router violations
    PASS  routing:nets           0 signal nets without wires
    PASS  block:placement        u_fme firm in R0 at 17.28 17.28 um
    PASS  pins:reached           563 block pins, each overlapped by a wire of its net on its own layer
    PASS  pins:top               every top net reaches its top pin
    PASS  wires:obstructions     no signal wire over an obstruction of the abstract, no via over the block
    PASS  supply:straps          52 block supply straps, each joined by a top strap at both ends
    PASS  supply:obstructions    no top supply wire over an obstruction of the abstract
    PASS  timing:ss              shift setup and hold met on clk and hclk, every port with an arc timed
    PASS  timing:ff              shift setup and hold met on clk and hclk, every port with an arc timed
    10 checks, 0 failed

``make top-trial-bad`` cuts the wire of ``org_data[3]`` 1 um short of the
block and expects ``FAIL  pins:reached  1 of 563 block pins not reached:
org_data[3]``, which it gets. The two trials compare as follows.

============================================ ============== ==============
Result                                       Trial 1        Trial 2
============================================ ============== ==============
Router violations                            52 (M9 short)  0
Block pins overlapped by their net's wire    563 of 563     563 of 563
Nets with a wire over an obstruction         563            0
Supply straps joined at both ends            52 of 52       52 of 52
Supply wires over an obstruction             VDD, VSS       none
Signal wire length (um)                      9,736          9,736
Vias                                         248            248
============================================ ============== ==============

.. image:: images/top-trial.png

Power grid
==========

The kit's technology LEF lists V9 and a Pad layer above M9, but neither
can carry a top's grid in this kit. The KLayout technology that streams the
DEF to GDS maps V9 to 95/0 and has no entry for Pad, so Pad shapes are lost
in the GDS, and the DRC deck reads Pad (96/0) only for the enclosure of
V9, with no width, spacing or density rule of its own. The top therefore
joins the block on M9 at the straps' ends. The top's grid is pdngen's ring
with M9 straps of the block's width, pitch and pair spacing (1.6 um, 10.8
um, 1.0 um), found from the abstract's supply pins. The grid stops its
straps 1.04 um short of the block, and each strap that lines up with a
block strap of its net is carried on to overlap that strap's end by 1.6
um, 104 ends in all. The grid check then reads every shape of VDD and VSS
connected.

The block's drop of 1.68% (11.8 mV) in sign-off fed each net over all of
its M9 straps, so the top has 1.32% (9.2 mV) of the specification's 3%.
Fed at the strap ends alone, neither the top's share nor the block's own
figure holds. These are estimates from the trial's geometry, with M9 at
0.401 ohm a square and the workload's 278.3 mW (0.398 A a net, 15.3 mA a
strap):

====================================================== ========= ===========
Part of the path                                       Estimate  Share of 3%
====================================================== ========= ===========
Top strap from the VDD ring to a strap end (11.2 um)   21.4 mV   3.1%
Top strap from the VSS ring to a strap end (8.2 um)    15.6 mV   2.2%
Block M9 strap fed at both ends, at its middle         94 mV     13.4%
====================================================== ========= ===========

The block's M5 and M7 straps run in parallel with its M9 and lower the last
row, but not by the factor needed. The drop solver was run once on the
routed top with the block's power on its supply pins. It takes the block
as a single load on one node and every top M9 shape as a source, and read
195 mV (27.9%), which measures that lumped node rather than the top's grid,
so no figure of the solver is given for the top's share. A top must feed
the block's straps over their length from above M9, by bumps or a
redistribution layer on V9 and Pad, at a pitch that keeps its share within
9.2 mV. That could not be drawn or checked in this kit.

Shift timing at the top
=======================

The top times ``shift`` from the models and its own wires, one corner a
session. The neighbours' registers are clocked on virtual clocks whose
latency is the block's mean clk and hclk arrival of the integration notes
(SS 334 and 102 ps, FF 209 and 64 ps). Every port with an arc in the model
is timed. The 28 unread AHB inputs have no arc. The results of trial 2 are
given below in ps.

======= ======= ============ ========================= ============ =========================
Corner  Clock   Setup WNS    Worst setup endpoint      Hold WNS     Worst hold endpoint
======= ======= ============ ========================= ============ =========================
SS      clk     +6,715.5     ``scan_in[68]``           +67.3        ``desc_valid``
SS      hclk    +6,651.3     ``scan_out[0]``           +58.0        ``scan_in[0]``
FF      clk     +6,858.3     ``scan_out[64]``          +26.5        ``desc_data[45]``
FF      hclk    +6,798.0     ``scan_out[0]``           +18.0        ``scan_in[0]``
======= ======= ============ ========================= ============ =========================

No path failed. Trial 1 gave the same figures, since the wires are the
same. The view check reads the mean clk arrival at FF as 189.8 ps from the
early arrivals alone. With that latency the FF hold at ``desc_data[45]``
would be about 19 ps lower, near 7 ps, still met.

Slew and load limits
====================

The models give each input a ``max_transition`` and each output a
``max_capacitance``. ``make top-limits`` drives every input of the routed
block at its model slew and loads every output with its model load, and
lets the block's own cells judge both on the sign-off extraction.

=========================================== ================= =================
Item                                        SS                FF
=========================================== ================= =================
Model input ``max_transition``              312.4 to 320.0 ps 312.2 to 320.0 ps
Inputs over a limit at that slew            0                 0
Model output ``max_capacitance``            92.2 fF           92.2 fF
Outputs over their load limit there         21 of 174         21 of 174
Outputs over their slew limit there         174 of 174        4 of 174
Worst output load slack there               -3.27 fF          -3.27 fF
Worst output slew slack there               -573.8 ps         -40.0 ps
Largest load met by every output            28 fF (32 fails)  80 fF (88 fails)
=========================================== ================= =================

The input limits agree with the block's: at the model's slew every load
pin of a port net sits at its 320 ps limit and none goes over. The output
limit does not. The model takes the output buffer's own 92.16 fF and leaves
out the port net inside the block, up to 3.27 fF, and at SS the slew limit
of 320 ps binds long before the load limit. ``scan_out[27]`` goes over it
first, at 32 fF, and ``scan_out[5]`` and ``scan_out[15]`` follow by 36
fF. Their buffers are BUFx2 of the SRAM flavour from hold repair. A top
must keep the load of every output below 28 fF at SS, which the 4 fF of the
constraints does.
The model's output limits are therefore optimistic and are not changed in
this run.

Not done
========

No top clock tree was built, and the neighbours' clocks are ideal with the
block's mean latency. The top's GDS was not written or checked with the
kit's DRC deck, and no LVS was run at the top. The drop figures above are
hand estimates. The functional mode was not timed at the top in this run,
since ``make check-views`` times it from the same models. The SS and FF
loads of the last table were bracketed by single runs at 20, 28, 32, 36 and
37 fF (SS) and 72, 80 and 88 fF (FF) with ``TOP_LIMITS_LOAD``.
