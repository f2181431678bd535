===================================
Run 25: revision B, metal only
===================================

Revision B returns the frame barrier in the result (result bit 47) and
reads revision 1 in CONFIG bits 7:4 (``doc/interface.rst``, "Result";
``doc/specification.rst``, "Revision B"). It is made on the spare database
of run 24 (spare DEF MD5 ``145fa96d561253ee185cd298d1a786e0``) by rewiring
spares alone: no cell is added, moved, removed or resized, every used flop
keeps the clock leaf, scan enable and chain place that the spare stage gave
it, and every wire that the change does not touch stays as it was. The
figures below are from the work build made from the files of commit
96738c0; the own checks ran on it up to commit d51cfd7, whose changes touch
no input of the stages (the views excepted, as said where they are
given).

Function and verification
=========================

The RTL patch ``eco/result_barrier_rtl.patch`` is applied after release
1.2's barrier patch; the bench patch ``eco/result_barrier_bench.patch``
after release 1.2's bench patch. Make applies all four to a copy in
``build/metal/src``, whose synthesis (104,740 cells) is the equivalence
reference (``make metal-synth``).

The bench patch checks result bit 47 against the model on every result of
every run, and reads CONFIG back. It keeps sign-off's twelve runs: release
1.2's four-part run gains a fifth part, ``barrier_mark`` (seed 16), with
descriptor streams that set bit 55 on block and ``ctu_end`` descriptors,
with and without ``hold``, two ``ctu_end`` barriers in a row, a ``ctu_end``
barrier as the last descriptor before idle, and ``rst_n`` with a mark
waiting and an access in the first cycle after it. ``make revb-bench`` (work
build of commit 96738c0)::

    PASS  workload seed 1: 35311 clk cycles, marked 32 of 64
    PASS  sizes seed 2: 41177 clk cycles, marked 5 of 12
    PASS  large seed 12: 66877 clk cycles, marked 5 of 9
    PASS  edges seed 3: 34786 clk cycles, marked 10 of 22
    PASS  stream seed 4: 29435 clk cycles, marked 8 of 13
    PASS  registers seed 6: 55816 clk cycles, marked 2 of 3
    PASS  race seed 7: 32712 clk cycles, marked 13 of 24
    PASS  clk_reset seed 8: 38812 clk cycles, marked 4 of 7
    PASS  bus_reset seed 9: 28052 clk cycles, marked 4 of 9
    PASS  both_resets seed 10: 27848 clk cycles, marked 0 of 3
    PASS  scan_mode seed 11: 52022 clk cycles, marked 7 of 12
    PASS  stream,barrier,barrier_race,barrier_reset,barrier_mark seed 5,13,14,15,16: ..., marked 11 of 12 6 of 64 61 of 101 33 of 33 56 of 82

The other checks of the bench, on the same build:

- ``make revb-bench-bad``: the faulty RTL cases (mark dropped at the job
  store, mark kept across ``rst_n``, CONFIG revision 0) each fail with their
  message.
- ``make revb-bench-compare``: release 1.2's twelve runs give the same
  result lines and cycles with the revision B bench on the revision B RTL as
  with release 1.2's bench on release 1.2's RTL (the ``barrier_mark`` part
  aside), and so do the runs with the barrier clear on every descriptor.
  ``make revb-bench-compare-bad`` fails on a result one cycle late and on a
  mark stuck at 1.
- ``make revb-bench-rtl12``: the revision B bench on release 1.2's RTL fails
  on the expected marks and on CONFIG alone (for example ``workload`` 32
  mark failures and no other), and with every barrier clear only the CONFIG
  reads of ``registers`` fail; ``make revb-bench-rtl12-bad`` fails on a late
  result.
- Release 1.2's patched bench passes on the spare database's function
  (sign-off's bench check of ``achillea_fme_spare``, run 24), and the locked
  release 1.1 bench passes unchanged on the block configuration (sign-off
  ``bench`` in ``make test``, CI).
- Sign-off's bench, mutants and coverage checks of ``achillea_fme_metal``
  are given under Sign-off below.

Netlist change
==============

The netlist change (``eco/revision_b_netlist.tcl``) finds every object by
register, port or spare name and stops where a structure that it splices
into differs from what it expects. It uses 49 spares, against the plan
check's estimate of 47 (run 24). By function the two differ as follows:
the job store's read select took five two-input spares where the estimate
counted two ao22 and an or2 (+2); the waiting mark's next value took an
and2 beside its hold mux (+1); the mark read out of the minimum unit's
result register took an inverter that the estimate left out (+1); the write
data bit 47 took three hold cells, as many as bit 48 has, where the
estimate counted two (+1); the context's mark term took two nand2 and an
inverter where the estimate counted four gates (-1); and the CONFIG term
took one ao21 where the estimate counted three gates (-2).

=========== ===== ==================================================
Spare kind  Used  Roles
=========== ===== ==================================================
flop        11    the eleven new registers
oai21       13    the hold-mux second halves, two read-select terms
nand2       10    the hold-mux first halves, the waiting-mark terms
or2         6     read-select and pass terms
inv         3     the marks read out of three registers
hold        3     result queue write bit 47, as many as bit 48 has
and2        1     the waiting mark's next value
ao21        1     the CONFIG revision term on ``ahb_hrdata[4]``
ao22        1     the horizontal issuer's select
=========== ===== ==================================================

By group: jobs 19, context 14, g1208 4, minimum 4, g1107 3, queue 2, g0803,
g1207 and g1309 one each. The farthest spare stands 18.3 um from the
register or pin that it serves (``spare_minimum_oai214``, the job store's
read select). The whole list, with each spare's role and distance, is
``build/revision_b/layout/revision_b_spares.rpt``.

Two existing pins change their net: the D pin of ``ahb_hrdata[4]``'s flop
(the CONFIG term) and the result queue macro's ``wdata_in[47]``, which
leaves the tie cell that release 1.2 gave it. That tie cell stays in place
with its output unconnected (net ``net7976``, one pin, no wire), since a
metal-only change removes no cell.

The stage's own figures (``revision_b_summary.rpt``)::

    spares used                                        49
    spare flops used                                   11
    farthest spare from its anchor (um)              18.3
    cells added                                         0
    cells removed                                       0
    cells moved                                         0
    cells resized                                       0
    nets rerouted (pins changed or new)                89
    other nets whose wires changed                      5
    antenna violations                                  0
    router violations                                   0
    signal nets without wires                           0

Routing with every other wire held
==================================

An incremental route of the 89 nets lets the router change 5 more nets.
The stage therefore routes the 89 nets a second time, in a database where
every other net's wiring (125,634 nets, 2,270,033 shapes) is held as special
wiring, and splices the new wiring into the patched layout
(``revision_b_held.def``). There 0 other nets differ from the spare
database, with 0 router violations; fill is not touched. The 89 nets take
M2 297.0 um, M3 551.7 um, M4 369.5 um, M5 114.3 um and M6 12.7 um, so the
masks that change are M2 to M6 and the vias from V1 (M1 to M2) to V5 (M5 to
M6); the base layers and M1 are those of the spare database. 24 of the
existing nets among the 89 changed their set of metal layers.

Touched paths
=============

``make revision-b-touched`` times every path through each of the 89 nets,
on the spare database and on revision B, with the sign-off extraction of
each: setup and hold at SS and hold at FF (ps). Lines from
``build/spare/paths/touched/touched.rpt``::

    net                                 setup SS               hold SS               hold FF
                                          before     after      before     after      before     after
    u_desc_queue_out_data_55_n             58.21     18.90       63.16     83.88       20.68     31.10
    barrier_take_n_out                      21.0     19.71      211.86    213.18      100.12    100.15
    _071761_                                73.2     52.85      270.62    284.93       128.7    133.73
    revb_desc_barrier_next                absent     62.15      absent    103.61      absent     42.43
    revb_waiting_next                     absent     69.09      absent    122.69      absent     51.11
    revb_store_read_barrier               absent    118.19      absent    212.78      absent     89.05
    spare_g1208_flop3_qn                  575.73    332.36       58.75     72.86       19.52     27.12
    revb_result_barrier_hold_3            absent    332.36      absent    168.62      absent     45.17
    net7976                              untimed   untimed     untimed   untimed     untimed   untimed

    touched paths: worst after the change: setup SS 18.90 ps, hold SS 72.86 ps, hold FF 27.12 ps
    touched paths: PASS

The tightest new path starts at the descriptor queue head's bit 55, which
release 1.2 kept for the barrier's start gate and which now also feeds the
context's mark: its setup at SS fell from 58.2 to 18.9 ps. The gate of the
start block (``barrier_take_n_out``) keeps 19.7 ps. Hold is tightest at the
result mark's own flop (27.1 ps at FF). Tie nets of the groups used, and
the tie cell's output that bit 47 left (``net7976``), carry no timed path.
Every touched net's slack is positive; ``make revision-b-touched-bad``
fails on a report with one path made 5 ps late.

The port arcs and the descriptor path against release 1.1 at SS (``make
revision-b-paths``): every clk output within 4.8 ps (``res_valid``, the
spare database's +4.6 ps and 0.2 ps more clock arrival), ``desc_ready``
+0.4 ps, ``ahb_hrdata`` as on the spare database (bit 0 +24.0 ps,
``hreadyout`` +27.7 ps), and the descriptor input path +4.51 ps with its
capture clock at 326.7 ps (spare database +3.02 ps and 326.6 ps).

Own checks
==========

On the same build: ``make revision-b-equiv`` (the layout netlist, its used
spare flops named as their registers and the unused ones tied, against the
synthesis of both patches: EQUIVALENT, register by register with scan held
off) and ``revision-b-equiv-bad`` (a copy whose waiting mark ignores the
engine reset fails with a counterexample); ``revision-b-check-layout`` (0
nets without wires, 0 router violations, 0 supply nets failing, no negative
slack in 36 rows); ``revision-b-audit`` (0 off-list instances of 261,533,
SLVT 3.61%); ``revision-b-check-clock`` (skew 29.1 ps SS, insertion
325.4 ps SS; the clock nets are the spare database's);
``revision-b-scan-shift`` (every chain, the used spare flops in their
places) and ``revision-b-reset-x`` passed.

Hand-off views
==============

Release 1.3's views are revision B's (``make metal-handoff``, into
``build/metal/handoff``): GDS and SPEF from the held layout, and LEF,
netlist, Liberty per corner with output load limits, and SDC from the
stage's database, which has the held layout's cells, pins and connections
and differs only in the wires of the 89 touched nets and five inner nets.
A first set written from a database read back from the held DEF failed
``make metal-lef-compare`` on pin order alone (VDD and VSS came first; 9 of
10 checks passed), so the rule now reads the stage's database.

- ``make metal-check-views``: every arc of the SS, TT and FF models within
  0.6 ps of the layout's timing, output load limits 36.7 to 149.1 fF at SS
  (57.5 to 182.2 at TT, 80.1 to 182.2 at FF) and within 0.02 fF of the
  layout's, and the abstract against GDS, netlist and models (13 checks):
  all passed.
- ``make metal-top-trial``: a top laid out, routed and timed in shift from
  the views alone: 0 router violations, 563 of 563 block pins reached, 52
  straps joined at both ends, setup and hold met at SS and FF.
- ``make metal-lef-compare``: the abstract is release 1.1's, byte for byte.
- ``make metal-model-compare``: the models against release 1.1's, at SS
  the largest change of each group (ps; release 1.2's in brackets, from
  run 22):

  ========================= ================ =================== =====================
  Arc group                 Revision B       Release 1.2         Largest at
  ========================= ================ =================== =====================
  AHB input setup           +175.0           (+177.0)            ``ahb_hwdata[0]``
  AHB input hold            +84.6            (+66.1)             ``ahb_hsize[1]``
  AHB clock to output       +26.3            (+43.2)             ``ahb_hreadyout``
  Queue clock to output     +0.9 late,       (+32.6,             ``res_valid``,
                            +2.9 early       ``desc_ready``)     ``res_data[22]``
  Fill clock to output      +0.6             (+10.0)             ``ref_ready``
  Queue and fill inputs     within 9.6       --                  ``desc_data[35]``
  Scan outputs              -10.9 to -10.5   --                  ``scan_out[0]``
  Output load limits        within 0.5 fF    (0.1 fF)            ``ahb_hrdata[26]``
  ========================= ================ =================== =====================

  The AHB input setup and hold come from release 1.2's CONTROL write path:
  the CONTROL read data and STATUS bit 2's ``hold`` term take the write data
  in its data phase (review row R36), so ``ahb_hwdata[0]`` reaches the
  response registers through the decode. The hclk minimum period arc of
  the model rises by 54.7 ps with those paths. Every port keeps its budget
  in sign-off's slack check. The clk outputs are within 5 ps of release
  1.1's in the models as in the port arc report.

Picture
=======

The used spares are marked in the picture of the revision B layout
(``make revision-b-picture``).

.. image:: images/revision-b.png
   :width: 700

Sign-off
========

``signoff run signoff/achillea_fme_metal.toml --record`` on the work build
of commit 96738c0 (normal bars; the command does not take ``--record`` with
``--release``) gave::

    PASS  lock         3 of 3 items passed, 1 s
    PASS  bench        16 of 16 items passed, 373 s
    PASS  coverage     6 of 6 items passed, 649 s
    PASS  equiv        6 of 6 items passed, 919 s
    PASS  electrical   13 of 13 items passed, 1017 s
    PASS  slack        33 of 33 items passed, 1062 s
    PASS  frozen       5 of 5 items passed, 1070 s
    PASS  mutants      2 of 2 items passed, 1333 s
    PASS  lvs          7 of 7 items passed, 1517 s
    PASS  gatesim      24 of 24 items passed, 2323 s
    PASS  routing      5 of 5 items passed, 2687 s
    PASS  power        4 of 4 items passed, 2764 s
    PASS  drc          3 of 3 items passed, 3114 s
    PASS  ir           2 of 2 items passed, 3296 s
    PASS  clocks       16 of 16 items passed, 3530 s
    PASS  rtl          7 of 7 items passed, 4622 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS achillea_fme_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================== ====================================================
Item                            Revision B
=============================== ====================================================
Setup, func, SS / TT / FF       +3.89 / +105.2 / +158.1 ps
Setup, shift, SS                +6.56 ns
Hold, SS / TT / FF              +34.6 / +19.7 / +8.9 ps (both modes)
clk skew and mean arrival, SS   29.6 ps; 306.5 ps
Clock pin slew, TT              47.4 ps at most (limit 60)
Power, workload                 147.29 mW (goal 230)
Static drop                     1.58% VDD, 1.51% VSS (limit 3%)
Router and DRC violations       0; 0 of 125,937 nets open
Frozen                          ports, pins, pin order, outline, base layers: 0 changes
Goals                           cells added, moved, removed and resized 0;
                                nets rerouted 89 (at most 120)
Equivalence                     with the synthesis of both patches: 102 of 102
                                outputs, 19,020 of 19,020 registers
Mutants                         90% all (27 of 30), 85% control (17 of 20)
Coverage                        100% lines (1,507), 100% branches (524)
Cells, synthesized              104,740 (the reference of both patches)
Throughput                      323 cycles a block, 316 a tile at 32x32
=============================== ====================================================

The worst setup path at SS is the one of the spare database, ``res_ready``
to the result queue's output register bit 48 (+2.40 ps there, +3.89 ps
here), and the worst hold path is unchanged. The run took 77 minutes beside
other work on the machine.

