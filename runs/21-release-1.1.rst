==========================
Run 21: release 1.1
==========================

``make release THREADS=8`` ran on a clean clone of commit 97eb360 with an
empty home folder and the locked limits beside the clone, so that sign-off
compared the locked bench and limits. It rebuilt the block from the RTL to
GDS, ran the project's checks, the mutant proofs, the hand-off views with
their load limits and read-back and the trial top, and then ran the
sign-off command with the release bars. The whole run took 73 minutes.

The routed DEF is byte for byte the final layout of run 20 (MD5
``62ef9516ab72ad45a8ab79208eb3f6b6``), from which ``runs/signoff.csv`` was
recorded, and the record check compared every figure with it.

Lines from the sign-off report::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        33 of 33 items passed, 326 s
    PASS  lvs          7 of 7 items passed, 418 s
    PASS  power        4 of 4 items passed, 669 s
    PASS  ir           2 of 2 items passed, 843 s
    PASS  mutants      2 of 2 items passed, 897 s
    PASS  drc          3 of 3 items passed, 914 s
    PASS  rtl          7 of 7 items passed, 2080 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: ... synth_cells=1.0321e+05 die_area_um2=56494 ... power_mw=146.68 period_ns=0.714 setup_slack_ns=0.001655 hold_slack_ns=0.009131 ...
    SIGNOFF PASS achillea_fme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Both goals hold: 146.68 mW against at most 230, and the frozen die. The
static drop read 1.56% (10.9 mV), sign-off's mean clk latency 307 ps and its
skew 28.9 ps. The mutant table reads 26 of 30 in the whole draw and 17 of
20 in the control draw, as in run 20.

The table below gives the project's checks in the same run.

============================== ===============================================
Check                          Result
============================== ===============================================
Bound checkers, bench          12 runs, the shift run and the wrapper bench
                               pass, ``turnaround_cycles`` 4
Random power-up starts         12 runs from each of 9 starts pass
Floorplan and scan chains      pass, longest chain 264 flops
Clock, SS / TT / FF            skew 26.6 / 28.1 / 28.9 ps, insertion 323.4 /
                               249.6 / 208.3 ps (latest pin)
Routed results                 0 unrouted nets, 0 router violations, no
                               negative slack in 24 rows
Instance audit                 0 off the list of 259,521, SLVT 3.69%
Shift through every chain      72 chains pass
Four-state reset               0 findings
Equivalence, routed netlist    proved equal to the RTL (27 s)
Mutant proofs                  0 and 107 (free winners) differ, 6 and 104
                               equivalent, 102 proved on the tag path, 107
                               proved under the bound of three
Views read back                78 timing and limit checks and 13 abstract
                               checks pass; arcs within 0.6 ps of the
                               layout, load limits within 0.007 fF
Model load limits              SS 36.7 to 149.1 fF, TT 57.6 to 182.2, FF
                               80.1 to 182.2, lowest ``scan_out[1]``
Trial top                      10 checks pass, 0 router violations, shift
                               setup and hold met at SS and FF
============================== ===============================================

CI (``.ci/run``) passed on a clean clone of commit 1c8d881, whose code
equals the release commit's, with an empty home folder: 26 steps, 0
failed, in about 51 minutes. The hand-off views now take about 17 minutes
of that, since each corner's load limits are searched and confirmed in two
timers. A first CI attempt with every environment variable cleared failed
at its first flow step, because the flow scripts' folder was unset; CI now
takes the installed default when ``FLOW_HOME`` is unset.

Not run here: the worst-path and clock-region reports of the release
layout (the SS ``func`` worst paths of the same DEF are quoted in run 20),
and a top clock tree, top drop analysis or top DRC and LVS.
