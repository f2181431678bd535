=====================================================
Runs 06 and 07: setup repair at placement, run 07 met
=====================================================

Run 05 left lane 0's horizontal filter stretched between the window's
output in the west and the lane's register file in the east. All four
lanes read the same 150-bit window bus and 120-bit coefficient bus, so the
placer pulls every horizontal filter toward the window and coefficient
units, where there is no room, and each filter is drawn out over 90 to
130 um. A three-input add then carried about 220 ps of wire.

Two kinds of fix were tried on copies of run 05's netlist, in a scratch
folder. Fences that keep each lane's horizontal half in its own band beside
its register file removed the long filter wires but pulled the window's
output register 125 um east and pushed shared logic into slivers between
the fences: the worst slack stayed at -102.5 ps, and at -111.9 ps when both
halves were fenced. Setup repair right after design repair (flow/place.tcl)
took the same netlist from -103.4 to -4.1 ps, with one failing endpoint.
Only the setup repair was kept.

Run 06 (commit 9736076, with the packed slot bus of commit df19f15) placed
at -54.5 ps on a single endpoint, lane 0's ``total_sum[6]`` behind one full
adder whose sum output took 262 ps; the next endpoint had +8.7 ps. Run 07
(commit e8cb2f9, the control tables by entry) met the clock at placement:

==================================== ==============
Figure (run 07)                      Value
==================================== ==============
clk worst setup slack at SS          +7.6 ps
clk failing endpoints                0
hclk worst setup slack               +601.6 ps
worst hold slack (ideal clocks)      +24.2 ps
Standard cells (synthesis)           104,658
Flops                                18,843
SLVT share (synthesis)               8.1%
Die                                  284.256 x 203.040 um (1.4:1)
Utilization, floorplan and placed    0.623, 0.64
Global-route estimate overflow       22 tracks
Floorplan check                      29 passed, 0 failed
==================================== ==============

.. image:: images/place.png

The picture (``runs/images/place.png``) is made from run 07's placed DEF by
``flow/picture.tcl`` at 1,100 pixels.

The horizontal filters are still stretched: setup repair hides the long
wires with sizing and buffering rather than removing them, so the paths may
return after the clock tree. The global-route estimate still overflows by
22 tracks, near the mouths of channels B and C. Both were left to the clock
tree and routing runs. Slacks here use ideal clocks and placement
parasitics; none of this is a sign-off figure.
