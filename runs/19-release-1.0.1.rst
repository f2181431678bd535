============================
Run 19: release 1.0.1
============================

``make release THREADS=8`` ran on a clean clone of commit 86b7fbc with an
empty home folder. It rebuilt the block from the RTL to GDS, ran the
project's checks, the mutant proofs, the hand-off views with their
read-back and the trial top, and then ran the sign-off command with the
release bars. The whole run took 47 minutes.

The routed DEF is byte for byte the one that release 1.0's commit 655b32a
rebuilds (MD5 ``969a2bbb4b922cf1a9e9aca282f95783``), so every layout figure
of run 16 holds. The only RTL change of the release is the simulation-only
``flight_bound`` assertion, and synthesis gave the same netlist. The timing
models, SPEF, netlist and SDC views equal those built from the release 1.0
layout in the project checkout; only the abstract changed.

Lines from the sign-off report::

    PASS  slack        36 of 36 items passed, 335 s
    PASS  ir           2 of 2 items passed, 804 s
    PASS  mutants      2 of 2 items passed, 958 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... die_area_um2=56494 ... power_mw=278.28 period_ns=0.714 setup_slack_ns=0.014077 hold_slack_ns=0.011285 ...
    SIGNOFF PASS achillea_fme: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The static drop read 1.68% (11.78 mV), as in run 16. The mutant table is
unchanged, 28 of 30 in the whole draw and 17 of 20 in the control draw,
with survivors 0, 6, 102, 104 and 107, since sign-off counts a mutant as
caught only by its own bench. The lock check had nothing to compare in the
clone; in the project checkout ``make test`` passes it.

The project's checks in the same run gave the results below.

============================== ===============================================
Check                          Result
============================== ===============================================
Bound checkers, bench          12 runs pass, ``turnaround_cycles`` 4
Random power-up starts         12 runs from each of 9 starts pass
Floorplan and scan chains      33 passed, longest chain 264 flops
Clock, SS / TT / FF            skew 38.4 / 33.5 / 31.3 ps, insertion 357.8 /
                               273.4 / 227.2 ps (latest pin)
Routed results                 0 unrouted nets, 0 router violations, no
                               negative slack in 24 rows
Instance audit                 0 off the list of 262,994, SLVT 4.42%
Shift through every chain      72 chains pass
Four-state reset               0 findings
Equivalence, routed netlist    proved equal to the RTL (27 s)
Mutant proofs                  0 and 107 (free winners) differ, 6 and 104
                               equivalent, 102 proved on the tag path, 107
                               proved under the bound of three
Views read back                69 timing checks and 13 abstract checks pass,
                               pin access clear on 615 pin shapes
Trial top                      10 checks pass, 0 router violations, shift
                               hold +18.0 ps at FF (``scan_in[0]``, hclk)
============================== ===============================================

Not run here: the faulty cases of each check, which CI runs, the
worst-path and clock-region reports, and the trial with the abstract of
release 1.0, which run 17 records.
