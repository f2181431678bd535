=======================================
Run 15: the five surviving mutants
=======================================

Sign-off's mutant check draws 30 mutants from the whole RTL and 20 from the
control logic, and the bench caught 28 and 17 of them on run 13's RTL. This
record gives each survivor's outcome after the bench work of commit 03e4eda.
Sign-off's bench may not reach inside the design (its design check counts a
``bind`` as doing so), so the new checkers that a survivor needs run on the
simulator with ``+bound_checks`` (``make bench-checks``), outside sign-off's
mutant check, whose table therefore stays as it was.

Equivalence jobs compared the original RTL, written as a reference by
synthesis, with a synthesized netlist of the mutated RTL, or the other way
round, with the macros compared at their pins and both clocks named. Only an
equivalent verdict counts as a proof. The verdict lines of every job are in
the tools' log excerpts (``tools/logs/mutant_proofs.log``).

Survivors
=========

The outcome of each survivor is given below.

====== ================================================ ==========================================
Mutant Change                                           Outcome
====== ================================================ ==========================================
0      ``u_window.read_valid`` stuck at 1               Killed by the clock gate checker: every
       (``fme_window.sv``)                              bench run fails with ``clock gate ...
                                                        g_lane[0]...u_gate_check open with no
                                                        block in flight``. No port changes.
6      bit 3 of ``delta_sec_y`` inverted in the sign    Equivalent: proved twice, from any
       test of ``index_sec_y`` (``fme_rate.sv``)        power-up state, 34 s each
102    bit 5 of the reset value of the vertical tag     Survives. Three proofs at the top ended
       (``fme_seq_vertical.sv``)                        without an answer (808, 1213 and 1238 s).
                                                        The tag is read only while ``v_valid``
                                                        is set, which reset clears, and the
                                                        specification gives it no reset value.
104    ``next_last_tile`` loaded on every cycle, not    Equivalent: proved at the ``fme_seq``
       only when a chunk is ready                       boundary with every input free, from a
       (``fme_seq_horizontal.sv``)                      reset of four clk cycles, 10 s. At the
                                                        top no answer after 750 s.
107    the tail of ``flight_buffer`` written on every   Survives. Not equivalent at the
       cycle (``fme_seq_context.sv``)                   ``fme_seq`` boundary: with the cost
                                                        unit's winner input free,
                                                        ``org_release[0]`` differs in frame 22.
                                                        In the design ``flight_count`` never
                                                        passes 3 (every run), while the
                                                        ``flight_bound`` assertion allows 4.
                                                        At the top no answer after 1229 s.
====== ================================================ ==========================================

Mutant 0 holds the window's read stage valid after its last read. Stale
tags then reach the lanes with their enables set, and the lane clock gates
stay open at rest. The units document enables each lane and SATD gate only
while one of its commands or pipeline stages is valid, so every gate is
closed at rest, and the gate checker, bound into each kit gate cell,
checks this from eight cycles after the engine comes to rest. It
also counts the gates (six) so that a missing bind fails. It passes on the
unchanged design and on mutants 6, 102, 104 and 107. An equivalence job
found the difference at ``g_lane[1].u_lane.u_buffer.u_macro.wen_in`` in
frame 15 from a power-up state, which no port shows after reset.

Mutant 6 inverts bit 3 of the difference in its sign test. A signed
compare with zero reads the sign bit alone, so the mutant cannot change the
result, and the jobs confirm it. They were the original RTL against the
synthesized mutant (34 s) and the mutated RTL against its own netlist (35 s),
both proved from any power-up state.

Mutant 104 loads the next chunk's last-tile flag on every cycle instead of
when a chunk is ready. The proof was made on the sequencer alone, with all
its inputs free, so it holds at the top as well (10 s). The same pair at
the top gave no answer after 750 s.

Mutants 102 and 107 stay listed as survivors: neither a killing test nor a
proof was found. For 107 a test would need a fourth block in flight, which
the two-context schedule does not reach, so the ``flight_bound`` assertion
is looser than the design. Whether a bench run can reach a fourth entry was
not settled.

Sign-off's check
================

``signoff run --only mutants -j 4`` on the RTL of commit dfcc57a, whose
assertions hold from the first reset on, drew the same mutants and gave the
same table, with mutant 0 now at ``fme_window.sv:275``. The whole draw
scored 28 of 30 (93.3%), which counts mutants 7 and 30 that sign-off proved
equivalent, with 0 and 6 surviving. The control draw scored 17 of 20 (85%),
with 102, 104 and 107 surviving. Both are above their bars. The run took
7.5 minutes.

Not done
========

The equivalence jobs ran from a scratch folder and are not make targets, so
they cannot be rerun from the repository. The gate checker reads the bench's
own notion of rest, so a defect that kept a gate open while a block was in
flight would not be seen by it.
