=========================
Run 23: release 1.2
=========================

``make release THREADS=8`` ran on a clean clone of commit d7cb623 with an
empty home folder and the locked limits beside the clone, so that sign-off
compared the locked bench and limits of both configurations. It rebuilt
release 1.1 from the RTL to GDS, with the routed DEF byte for byte release
1.1's (MD5 ``62ef9516ab72ad45a8ab79208eb3f6b6``), synthesized the patched
RTL, ran the ECO stage, whose DEF equals the one of run 22 (MD5
``cc8722ce13112bf823b941a756c52bf2``), passed every own check of both
configurations, and then ran the sign-off command with the release bars on
the block and then on the ECO. Both gave SIGNOFF PASS. The whole run took
130 minutes: about 73 for the own checks, 33 for the block's sign-off and
24 for the ECO's.

Commit d7cb623 differs from the earlier candidate 9e6cb8d only in the
Makefile: ``make signoff`` and ``make release`` now run the two sign-off
runs one after the other, with ``-k``, in place of side by side. A whole
sign-off run of this size takes a large share of the machine's 47 GB (22 GB
were in use when read once during the ECO's run here, and the machine's
notes give up to 36 GB at 90,000 cells), so two at once can run out of it.
A first ``make release`` on 9e6cb8d reached the two runs side by side and
was stopped about four minutes in, when the session's shell was restarted,
before a verdict.

Lines from the block's sign-off report (``signoff/achillea_fme.toml``,
release 1.1's layout)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        33 of 33 items passed, 330 s
    PASS  lvs          7 of 7 items passed, 386 s
    PASS  power        4 of 4 items passed, 625 s
    PASS  ir           2 of 2 items passed, 796 s
    PASS  drc          3 of 3 items passed, 870 s
    PASS  mutants      2 of 2 items passed, 910 s
    PASS  rtl          7 of 7 items passed, 1968 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS achillea_fme: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Lines from the ECO's sign-off report (``signoff/achillea_fme_eco.toml``,
the ECO layout)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 156 s
    PASS  equiv        6 of 6 items passed, 263 s
    PASS  slack        33 of 33 items passed, 263 s
    PASS  crossings    10 of 10 items passed, 281 s
    PASS  frozen       5 of 5 items passed, 334 s
    PASS  mutants      2 of 2 items passed, 405 s
    PASS  lvs          7 of 7 items passed, 448 s
    PASS  gatesim      24 of 24 items passed, 666 s
    PASS  power        4 of 4 items passed, 712 s
    PASS  drc          3 of 3 items passed, 873 s
    PASS  ir           2 of 2 items passed, 883 s
    PASS  rtl          7 of 7 items passed, 1444 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... bench_barrier_start_lower_cycles=4 bench_barrier_start_upper_cycles=10 synth_cells=1.0192e+05 die_area_um2=56494 ... power_mw=146.71 period_ns=0.714 setup_slack_ns=0.00063 hold_slack_ns=0.009261 ...
    SIGNOFF PASS achillea_fme_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The figures of both reports, from their ``report.json``:

========================== ==================== ====================
Figure                     Block (release 1.1)  ECO (release 1.2)
========================== ==================== ====================
Setup, func, SS / TT / FF  +1.66 / +104.4 /     +0.63 / +104.7 /
                           +157.9 ps            +158.0 ps
Setup, shift, SS           +6.536 ns            +6.541 ns
Hold, func, SS / TT / FF   +37.5 / +22.9 /      +35.8 / +22.2 /
                           +9.13 ps             +9.26 ps
Hold, shift, FF            +12.7 ps             +11.9 ps
clk skew / mean latency SS 28.9 / 306.7 ps      28.9 / 306.3 ps
Power on the workload      146.68 mW            146.71 mW
Static drop                1.56% (10.95 mV)     1.56% (10.95 mV)
DRC violations             0                    0
Synthesized cells          103,213              101,917
Placed cells               115,611              115,679
Mutants, all / control     86.7% / 85%          90% / 85%
Lines / branches covered   100% / 100%          100% / 100%
Cells moved / removed /    --                   0 / 0 / 0 / 68
resized / added
Nets rerouted              --                   141
Barrier start, cycles      --                   4 to 10
========================== ==================== ====================

The record checks compared 18 and 20 figures with each
configuration's rows of ``runs/signoff.csv`` (the block's recorded from
release 1.1's layout, the ECO's from the final ECO layout in run 22) and
found them equal. In the ECO's run the drop, DRC, LVS, gate-level
simulation and mutant checks ran on the final ECO layout, where run 22 had
them from the first ECO layout only; the drop is the same 1.56%.

The table below lists the own checks of the same run.

============================== ===============================================
Check                          Result
============================== ===============================================
Bound checkers, bench          12 runs, the shift run and the wrapper bench
                               pass, ``turnaround_cycles`` 4
Random power-up starts         12 runs from each of 9 starts pass
Bound-check list (listed miss) fails only as listed, never on a lane or
                               SATD gate
Release 1.1 layout             clock, layout, audit, shift (72 chains), reset,
                               equivalence, mutant proofs, views and trial top
                               pass as in run 21
ECO bench                      12 runs pass, the four-part run included
Release 1.1 runs on both RTLs  equal but for ``registers`` after 0x000C
ECO layout                     no negative slack in 36 rows, 0 router
                               violations, 0 off-list, 3.68% SLVT
ECO crossings                  3 crossings in each mode and corner pass
ECO clock                      skew 26.6 ps, insertion 323.0 ps at SS
ECO equivalence                proved equal to the patched synthesis
ECO shift and reset            72 chains pass, 0 reset findings
ECO views                      78 timing and limit checks, 13 abstract checks
                               and the trial top pass; the abstract equals
                               release 1.1's
============================== ===============================================

Not run here: a top clock tree, top drop analysis, or top DRC and LVS.
The tag ``v1.2`` is set on d7cb623.
