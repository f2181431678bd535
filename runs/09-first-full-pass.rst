==========================================
Run 09: first routed layout and sign-off
==========================================

The whole flow ran for the first time from the netlist to the GDS on commit
11553c1, in the project's build folder at 8 threads: floorplan, grid, scan
swap, placement, scan stitching, clock tree, routing, timing ECO and fill,
then the GDS merge. The stages took 2 s, 1 s, 1 s, 27 s, 19 s, 23 s, 11 s,
16 s and 7 s, and the GDS merge 3.4 minutes. The sign-off command then ran
in full (``signoff run signoff/achillea_fme.toml``, 22 minutes).

Flow results
============

The router finished with no overflow, no violation and no unrouted net, on
M2 to M7 with a quarter of each layer held back. The stacked macros now
stand six M4 tracks apart; with abutted macros a trial had left 26 faults at
the lowest pin of each upper macro. The ECO stage found 37 hold misses at FF
on the extracted layout (-7.4 ps worst) and 6 setup misses at SS (-1.2 ps),
and repaired them with 1,485 added or changed cells.

======================================== =========== ==========
Figure (flow's own extraction)           After route After ECO
======================================== =========== ==========
clk setup WNS at SS (ps)                 -1.2        +4.3
clk hold WNS at SS (ps)                  -3.5        +29.9
clk hold WNS at FF (ps)                  -7.4        +9.8
hclk setup WNS at SS (ps)                +583.6      +583.4
Router violations                        0           0
======================================== =========== ==========

The clock check on the routed DEF (``make check-clock CLOCK_DEF_STAGE=final``)
read 39.5 ps of skew and 317.0 ps of insertion at SS, 36.6 and 204.0 at FF,
and 35.2 and 244.2 at TT. The instance audit of the routed DEF found no
instance off the list among 262,267, and 4,726 SLVT cells in 115,916 counted
(4.08%). The shift simulation passed on all 72 chains, the four-state reset
check passed, and the chain check passed.

Sign-off
========

The verdict was SIGNOFF FAIL. Most checks failed only because their pending
rows were no longer needed. The real misses are listed below.

============ =================================================================
Check        Miss
============ =================================================================
ir           drop 14.68% on VDD, 11.85% on VSS, at the result queue register
             file in the north-east corner
crossings    the reset synchronizer's first stage fed two second stages
structure    28 unread AHB inputs not listed
sdc          no budget given for the scan ports in ``func``
electrical   29 pins over the slew limit by up to 12 ps; 230 ports without a
             buffer
record       no ``runs/signoff.csv`` yet
============ =================================================================

Lines from the report::

    fail drop/VDD: 14.678 % (at most 3), 103 mV at u_result_queue.u_store.u_macro (277.916, 186.768)
    fail reset/rst_n: rst_n to u_rst_sync.meta_n: stage 1 of 2 (u_rst_sync.meta_n) must feed one flip-flop of its own clock and nothing else
    fail slew/func/SS: 29 pins over; worst rebuffer64/A 0.3324 ns (at most 0.32)
    fail port_buffers: 230 ports meet logic with no buffer or pad between
    figures: power_mw=277.5 setup_slack_ns=0.012915 hold_slack_ns=5.1e-05 clock_latency_ns=0.290 clock_skew_ns=0.0395

Timing passed in both modes at every corner, with +12.9 ps of setup at SS
and +0.05 ps of hold at FF, the latter about 10 ps below the flow's own
figure. Equivalence, gate simulation, power, routing, DRC, LVS, antennas,
placement, macros and grid passed.

The drop comes from the power density: 277.5 mW over 57,715 um2, of which
228.8 mW is counted in the macros. The drop analysis adds the specified
macro powers (3 mW and 1.5 mW) to what the macros' Liberty files give
(3.9 mW and 7.7 mW), so a register file draws 9.2 mW in it. The grid work is
run 10's.

The layout picture of this run was not kept; run 10's follows the same
floorplan.
