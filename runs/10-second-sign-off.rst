======================================================
Run 10: reset synchronizer, port buffers, slew repair
======================================================

Run 09's misses were mended before the second full sign-off run, on the
layout of commit a73ad65 (flow at 8 threads, 2.7 minutes to fill, then the
GDS merge).

============ ================================================================
Miss (09)    Change
============ ================================================================
crossings    the reset synchronizer keeps one second stage; the port gates
             take the synchronized reset itself
structure    the 28 unread AHB inputs are listed with their reasons
sdc          the scan ports get the descriptor budget in ``func``
electrical   a buffer on every port after stitching, design repair 10%
             inside the slew and load limits, hold repaired to 15 ps
============ ================================================================

The second run (commit a73ad65, 25 minutes) passed 25 checks. Two failed and
two stayed open.

============ ================================================================
Check        Result
============ ================================================================
electrical   79 pins over the 320 ps slew limit, worst 384.7 ps
sdc          the two chain 0 entries for the scan ports matched no port
ir           13.96% on VDD, 14.16% on VSS, at the result queue register file
record       no ``runs/signoff.csv`` yet
============ ================================================================

Lines from the report::

    fail slew/func/SS: 79 pins over; worst rebuffer916/A 0.3847 ns (at most 0.32)
    fail unmatched: 2 tighter limits bind nothing: [[timing.port]] scan_in[[]0] matches no port
    figures: power_mw=278.21 setup_slack_ns=0.010484 hold_slack_ns=0.011538 die_area_um2=56494

The slew misses lay on the scan enable tree, a chain of small inverters that
placement repair had built. The functional constraints hold ``scan_en`` and
``scan_mode`` at 0, so the router's timer gave those nets no slew at all and
no repair stage saw them. An OpenROAD session on the same DEF and the flow's
own SPEF counted 132 violations where the router counted none. Design repair
now lifts the case analysis on the two scan controls while it runs. The
glob ``scan_in[[]0]`` did not match the port, and the general scan entry
covers chain 0's wider hclk budget anyway, so the two entries were dropped.

A partial run on the next layout (``--only slack,electrical,sdc,clocks``)
passed electrical (13 of 13) and slack (36 of 36). It was stopped by
accident before its sdc and clocks checks ended, so those two were next
judged in run 11.

The drop itself is run 11's. This run's layout carried the frozen outline,
281.232 x 200.880 um.
