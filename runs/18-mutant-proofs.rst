===============================
Run 18: mutant proofs from make
===============================

Run 15 left mutants 102 and 107 of sign-off's control draw as survivors and
ran its equivalence jobs from a scratch folder. Each survivor is now a patch
in ``tests/cases`` (``mutant_0.patch`` to ``mutant_107.patch``, with the file
and line that sign-off names), which make applies to a copy of the RTL in the
build folder. ``make mutant-proofs`` reruns every job and passes only on the
verdict that each job expects. It took 4 min 14 s on the RTL of this run. The
verdict lines are in ``tools/logs/mutant_proofs.log``.

Outcome
=======

The jobs and their verdicts are given below. A job that ends without an
answer fails its target.

====== =================== ================================== ================== =======
Mutant Target              Job                                Verdict            Time
====== =================== ================================== ================== =======
0      ``mutant-0``        top, replace                       not equivalent     114 s
6      ``mutant-6``        top, replace, both ways            equivalent         24, 26 s
102    ``mutant-102``      ``fme_seq``, reset                 not equivalent     2 s
102    ``mutant-102``      tag path, k-induction              proved             22 s
102    ``mutant-102``      SATD engine, k-induction           proved             9 s
102    ``mutant-102``      tag path, tag at the cost input    fails, as expected 3 s
104    ``mutant-104``      ``fme_seq``, reset                 equivalent         9 s
107    ``mutant-107``      ``fme_seq``, reset                 not equivalent     3 s
107    ``mutant-107``      contexts, bound of 3, PDR          proved             8 s
107    ``mutant-107``      contexts, bound of 4, PDR          fails, as expected 7 s
====== =================== ================================== ================== =======

Mutant 102
==========

The mutant sets row bit 1 of the vertical tag (``v_tag``, bit 5) at reset.
At the ``fme_seq`` boundary it is not equivalent, because ``vo_tag`` carries
the row while ``vo_valid`` is low. The cost unit is the tag's only reader,
and it takes the row into ``row_index`` and ``row_orig`` on every cycle,
which the two SATD engines read whenever their clock gate is open. The
boundary must therefore hold the cost unit and both engines.

The equivalence check gave no answer on ``fme_seq`` with the cost unit (657
s and 833 s), nor on one SATD engine against a copy whose inputs are held at
zero while ``in_valid`` is low (270 s), so the open formal tools stand in
for this step. ``tests/cases/fme_tag_path.sv`` joins the vertical issuer,
the tag delay and the cost unit, with every other port free. Its miter
proves by k-induction that the two copies stay in a relation in which every
register is equal, except the tag's bit 5 and the registers that it reaches,
which are equal whenever their stage is valid. The proof holds from any
power-up state shared by both copies, under any reset, so it holds at the
top. The SATD engines are proved on their own for inputs that differ only
while ``in_valid`` is low, and the tag path takes their outputs as equal.
The rate and the running minimum read only registers that the relation holds
equal. The same miter that also compares ``vo_tag`` fails, as it must.

::

   [tag_path_miter_path] summary: successful proof by k-induction.
   [tag_path_miter_satd] summary: successful proof by k-induction.
   [tag_path_miter_compared] summary:   failed assertion tag_path_miter.same_vo_tag

Mutant 107
==========

The mutant writes the tail entry of the four-entry flight list on every
cycle. The write reaches a block in flight only when four blocks are in
flight, so that the tail is the head. The specification now gives three
as the most, with the reason (Schedule and throughput, Blocks in flight),
and ``flight_bound`` in ``fme_seq_context.sv`` asserts it in every bench
run, sign-off's included. No bench run can reach the mutant's state,
because the bound lies below the list's depth.

At the ``fme_seq`` boundary the check is not equivalent, since the free
winner inputs can hold a fourth block. The equivalence check takes no
assumption, so the open formal tools prove the contexts against the mutant
with the properties of ``flight_bound`` and ``flight_order`` assumed of the
original copy (``tests/cases/flight_buffer_miter.sv``). The miter states
them again, because the open front end does not read the RTL's concurrent
assertions. With a limit of four, the list's depth, the same miter fails.
The failing step and compare differ between runs of the prover (step 25 on
``same_d_ready`` in this run, step 16 on ``same_last_row`` in a later
``make mutant-proofs``), and the target accepts any of the miter's
compares. In the trace of an earlier run the head entry was overwritten and
the wrong buffer was released.

::

   [flight_buffer_miter_limit3] DONE (PASS, rc=0)
   [flight_buffer_miter_limit4] summary:   failed assertion flight_buffer_miter.same_d_ready at flight_buffer_miter.sv:239.5-239.64 step 25

The tightened assertion is seen to fail once. ``make bench-checks-bad``
withholds the stage C winners from the flight list from cycle 400 of the
workload run (``tests/cases/flight_pop_withheld.sv``), which ends with
``flight_bound: more than 3 blocks in flight``. A probe bound into the
bench for this record, and not kept, saw three blocks in flight in the
workload, sizes, large, edges and stream runs, and the third was admitted
at least 61 cycles after the stage C winner before it.

Checks on this RTL
==================

The changed assertion is simulation code only. Synthesis of this RTL gave
a netlist byte for byte the same as the release netlist (SHA-256
``b0be3a9a...ca898a``). The results of the checks are given below.

=========================================== ==================================================
Check                                       Result
=========================================== ==================================================
``make bench-checks``                       12 runs pass, ``FIGURE turnaround_cycles 4``
``make bench-checks-bad``                   the four faulty cases fail as they must
``make bench-random``                       12 runs from each of 9 starts pass
``make test``                               design 14 of 14, bench 16 of 16, coverage 6 of 6
``make mutants``                            PASS, 2 of 2 items, 422 s: the same survivors (0 and 6 of the whole
                                            draw, 102, 104 and 107 of the control draw)
=========================================== ==================================================

Not done
========

The bound of three rests on the latencies of the vertical issuer and the
cost unit, and is checked by the bench's runs, not proved. A proof of it
would need the sequencer, the window, the lanes and the cost unit in one
boundary. The proof of mutant 102 is split in two at the SATD engines, and
the rate and the running minimum are taken as equal from their equal
inputs without a run of their own. The lock check of ``make test`` was not
applicable in the working copy, which has no lock folder beside it.
