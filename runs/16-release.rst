=========================
Run 16: release 1.0
=========================

``make release THREADS=8`` ran on a clean clone of commit 655b32a with an
empty home folder. It rebuilt the block from the RTL to GDS, ran the
project's checks and the hand-off views with their read-back, and then ran
the sign-off command with the release bars, under which nothing may stay
open. The whole run took 37 minutes. Its routed DEF is byte for byte run
14's, so run 14's records hold for it.

Lines from the sign-off report::

    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    figures: ... die_area_um2=56494 ... power_mw=278.28 period_ns=0.714 setup_slack_ns=0.014077 hold_slack_ns=0.011285 ...
    SIGNOFF PASS achillea_fme: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check passed against ``runs/signoff.csv`` of run 14. The lock
check had nothing to compare in the clone; in the project checkout it
passes.

The project's checks in the same run gave the results below.

============================== ===============================================
Check                          Result
============================== ===============================================
Bound checkers, bench          12 runs pass, ``turnaround_cycles`` 4
Random power-up starts         108 runs pass
Floorplan and scan chains      33 passed, longest chain 264 flops
Clock, SS / TT / FF            skew 38.4 / 33.5 / 31.3 ps, insertion 357.8 /
                               273.4 / 227.2 ps (latest pin)
Routed results                 0 unrouted nets, 0 router violations, no
                               negative slack in 24 rows
Instance audit                 0 off the list of 262,994, SLVT 4.42%
Shift through every chain      72 chains pass
Four-state reset               0 findings
Equivalence, routed netlist    proved equal to the RTL (26 s)
Views read back                69 timing checks and 11 abstract checks pass,
                               largest model difference 0.6 ps
============================== ===============================================

Not run here: the faulty cases of each check, which CI runs, and the
worst-path and clock-region reports of run 14's record.
