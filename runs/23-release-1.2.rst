================================
Run 23: release 1.2, not signed
================================

``make release THREADS=8`` ran on a clean clone of commit 9e6cb8d with an
empty home folder and the locked limits beside the clone. It rebuilt
release 1.1 from the RTL to GDS, with the routed DEF byte for byte release
1.1's (MD5 ``62ef9516ab72ad45a8ab79208eb3f6b6``), synthesized the patched
RTL, ran the ECO stage, whose DEF equals the one of run 22 (MD5
``cc8722ce13112bf823b941a756c52bf2``), and passed every own check of both
configurations in 70 minutes. The table below lists them.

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

Both sign-off runs then started side by side with the release bars. Each
passed lock, placement, size, structure, design and grid, and the ECO's
bench, and then both stopped when the session's shell was restarted, about
four minutes in. No verdict was reached, so release 1.2 is not signed off
and no ``v1.2`` tag was made. The whole ECO sign-off ran once on the first
ECO layout and the checks that move with the layout ran with ``--record`` on
the final one (run 22), but no single run has given SIGNOFF PASS on the
final ECO layout. The next step is ``make release`` again on this commit.
