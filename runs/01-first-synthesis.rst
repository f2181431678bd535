======================================
Run 01: first synthesis, LANES chosen
======================================

The first synthesis of the full RTL at ``LANES`` = 4 (commit 47ee059, with
the synthesis script of that day, late derate 1.10) gave the figures below,
from ``build/synth/achillea_fme.summary.rpt``.

====================== ==========
Figure                 Value
====================== ==========
Standard cells         94,252
Flops                  15,940
Inverters              18,834
Clock gates            6
SLVT share             9.0%
Cell area              13,436 um2
Macro area             17,887 um2
Runtime                36 s
====================== ==========

The count lies 9,000 above the estimate of 85,000, so closeness to 85,000
would pick three lanes. Three lanes cannot meet the 360-cycle goal (plan
review R23), and 94,000 cells fit the sign-off machine's capacity of about
110,000, so ``LANES`` stays at 4.

The inverters come from ASAP7's flops, which have only an inverted output
where synthesis must keep each register's polarity.

With 15,940 flops, 64 chains would have held at most 254 each. The netlist of
run 05 has 18,843 flops, so the scan ports were widened to 72 chains (one for
hclk, 71 for clk, at most 266 flops each).
