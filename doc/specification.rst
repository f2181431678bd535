==========================================
Achillea-FME fractional motion estimation
==========================================

.. sectnum::

Design
======

Achillea-FME refines the integer motion vector of each prediction block of
one encode pipe to quarter-sample precision and chooses its interpolation
filter set. A block of 8x8 to 32x32 luma samples is worked as 8x8 tiles. Each
block passes three search stages: a half-sample ring around its integer
vector together with the integer position (stage A), a quarter-sample ring
around the stage A winner (stage B), and three alternative filter sets at the
stage B winner (stage C). A candidate costs the 4x4 SATD of its prediction
against the original samples plus lambda times the rate of its motion vector
difference and filter index.

The unit runs at 1.40 GHz (``clk``) and must accept one 8x8 block every 360
cycles, which is the 4K30 luma rate of one pipe (3.89 M blocks/s). Tables and
coefficients are loaded over a 32-bit AHB-Lite slave on ``hclk`` (400 MHz,
asynchronous to ``clk``). The block is hardened flat on ASAP7 with 32 SRAM
macros and the yield-approved cell list.

Ports, registers, the descriptor and result formats and the reset behaviour
are given in the interface document (doc/interface.rst).

Sizing
------

The table below gives the main parameters.

================================  ==============  ===============================
Parameter                         Value           Note
================================  ==============  ===============================
``LANES``                         4               filter lanes; only 4 is built
Sample width                      10 bits         luma, unsigned
Intermediate sample width         16 bits         signed, after the horizontal pass
Coefficient width                 10 bits         signed, 12 taps
Cost width                        22 bits         unsigned, never saturates
Reference window                  96 x 96         CTU with a 16-sample margin
Original CTU                      64 x 64
Filter sets                       8 x 16 phases   per pass
================================  ==============  ===============================

Search algorithm
================

This section is bit-exact. The reference model (model/fme_model.sv) follows
it line by line and the testbench compares every result with it.

Coordinates
-----------

The reference window holds 96 x 96 samples ``W[Y][X]``, with ``X`` and ``Y``
from 0 to 95. CTU sample ``(cx, cy)`` lies at window position
``(cx + 16, cy + 16)``. A read outside the window is clamped to its edge::

    R(X, Y) = W[clamp(Y, 0, 95)][clamp(X, 0, 95)]

The original CTU holds ``O[cy][cx]``, with ``cx`` and ``cy`` from 0 to 63.

A block lies at ``(bx, by)`` in its CTU, in multiples of 8, and is ``BW``
wide and ``BH`` high (8, 16 or 32). Its tiles are taken in raster order. Tile
``(i, j)`` has its top-left original sample at::

    tx = (bx + 8 i) mod 64        ty = (by + 8 j) mod 64

so a block that crosses the CTU edge wraps, which keeps every descriptor
defined. The integer motion vector ``(mvx, mvy)`` is in samples. For the tile,
the integer reference origin is::

    X0 = 16 + tx + mvx            Y0 = 16 + ty + mvy

A candidate is a displacement ``(qx, qy)`` in quarter samples from the integer
vector, each from -3 to 3, and a filter set ``s``. For a displacement ``q``,
``fl(q) = floor(q / 4)`` and ``ph(q) = q - 4 fl(q)`` (0 to 3); the
coefficient phase is ``4 ph(q)`` in sixteenths.

Interpolation
-------------

``Ch[s][p][k]`` and ``Cv[s][p][k]`` are the horizontal and vertical
coefficient tables (set ``s`` 0 to 7, phase ``p`` 0 to 15, tap ``k`` 0 to
11), 10-bit two's complement. Only phases 4, 8 and 12 are used by the search.
Phase 0 is a plain copy and never reads the tables.

The horizontal pass gives an intermediate sample for integer column ``ix``,
phase ``p`` and row ``Y``::

    I(ix, p, Y) = R(ix, Y) << 4                                      p = 0
    I(ix, p, Y) = clip16((sum[k=0..11] Ch[s][p][k] R(ix-5+k, Y) + 4) >> 3)   p > 0

``clip16`` limits to -32768 to 32767 and ``>>`` is an arithmetic shift.

The prediction of candidate ``(qx, qy, s)`` at tile column ``c`` and row
``r`` (both 0 to 7) is, with ``ix = X0 + c + fl(qx)``, ``px = 4 ph(qx)``,
``iy = Y0 + r + fl(qy)`` and ``py = 4 ph(qy)``::

    P[r][c] = clip10((I(ix, px, iy) + 8) >> 4)                          py = 0
    P[r][c] = clip10((sum[k=0..11] Cv[s][py][k] I(ix, px, iy-5+k) + 1024) >> 11)   py > 0

``clip10`` limits to 0 to 1023. The sums are exact: the horizontal sum fits
in 25 bits and the vertical sum in 31 bits, both signed.

A tile therefore reads reference columns ``X0 - 6`` to ``X0 + 13`` and rows
``Y0 - 6`` to ``Y0 + 13``, for every candidate of every stage.

Distortion
----------

The residual is ``D[r][c] = P[r][c] - O[ty + r][tx + c]``. Each of the four
4x4 quarters of the tile is transformed with the 4-point Hadamard matrix::

    H = | 1  1  1  1 |
        | 1 -1  1 -1 |
        | 1  1 -1 -1 |
        | 1 -1 -1  1 |

    T = H D4 H          satd4 = (sum of |T[u][v]| over 16 terms) >> 1

The SATD of a candidate is the sum of ``satd4`` over the four quarters of
every tile of the block. A residual lies within -1023 to 1023, so ``satd4`` is
at most 32,736 and the SATD of a 32x32 block at most 2,095,104.

Rate and cost
-------------

The candidate's motion vector in quarter samples is ``mx = 4 mvx + qx`` and
``my = 4 mvy + qy``. With the predictor ``(pmvx, pmvy)`` of the descriptor,
also in quarter samples::

    ax = min(|mx - pmvx|, 63)          ay = min(|my - pmvy|, 63)
    rate = mvd_rate[ax] + mvd_rate[ay] + filter_rate[f]
    cost = SATD + ((lambda[li] * rate + 8) >> 4)

``f`` is the filter index (0 for stages A and B), ``li`` the lambda index of
the descriptor, and the three tables are the programmable tables of the
interface document: ``lambda`` has 16 entries of 12 bits, ``mvd_rate`` 64
entries of 8 bits and ``filter_rate`` 4 entries of 8 bits. The rate term is at
most 195,792, so a cost is below 2,290,897 and fits its 22 bits without
saturation.

Stages and candidate order
--------------------------

Every stage keeps a best candidate. A candidate replaces it only if its cost
is strictly lower, so on equal cost the earlier candidate in the order below
wins. ``S`` is the base filter set of the descriptor.

===== ================================================================ ==================
Stage Candidates, in order                                             Best at start
===== ================================================================ ==================
A     ``(qx, qy)`` = (-2,-2), (-2,0), (-2,2), (0,-2), (0,0), (0,2),     none
      (2,-2), (2,0), (2,2); set ``S``, ``f`` = 0
B     around the A winner ``(ua, va)``: (ua-1,va-1), (ua-1,va),        A winner
      (ua-1,va+1), (ua,va-1), (ua,va+1), (ua+1,va-1), (ua+1,va),
      (ua+1,va+1); set ``S``, ``f`` = 0
C     at the B winner: ``f`` = 1, 2, 3 with set ``(S + f) mod 8``      B winner
===== ================================================================ ==================

The result carries the C winner: its quarter-sample vector ``(mx, my)``, its
filter index and its cost.

Clamped footprints
------------------

A block is flagged as clamped when some tile reads outside the window, that
is when ``X0 - 6 < 0``, ``X0 + 13 > 95``, ``Y0 - 6 < 0`` or ``Y0 + 13 > 95``
for some tile. No filter tap reads a clamped sample exactly when the flag is
clear. For a block that does not wrap, this holds for::

    -10 - bx <= mvx <= 74 - bx - BW       -10 - by <= mvy <= 74 - by - BH

so at a CTU-edge tile the exact range is -10 to +10 samples.

Implementation
==============

Data flow
---------

The units are given below in the order of the data flow.

==================== ==================================================================
Module               Function
==================== ==================================================================
``fme_desc_queue``   descriptor skid buffer, 64-entry queue in a register file
``fme_seq``          two block contexts, stage order, horizontal and vertical command
                     streams, CTU buffer ownership
``fme_window``       reference fill, 2 x 8 banks, one aligned row of 15 samples a cycle
``fme_original``     original fill, 2 x 3 banks, one 8-sample tile row a cycle
``fme_coef``         coefficient tables, one horizontal and one vertical read at a time
``fme_lane``         horizontal 12-tap filter, H-to-V buffer, column registers,
                     vertical 12-tap filter (x ``LANES``)
``fme_cost``         residuals, two SATD engines, tile sums, rate, running minimum,
                     result record
``fme_result_queue`` 64-entry result queue in a register file, output register
``fme_ctrl``         AHB-Lite slave, register map, hclk to clk handshake, rate and
                     lambda tables
==================== ==================================================================

Wrappers hide the macros and special cells: ``fme_sram_256x64``,
``fme_sram_128x64``, ``fme_rf_64x64``, ``fme_clock_gate``, ``fme_sync`` and
``fme_reset_sync``.

Work units
----------

A block is worked as stage tasks. A stage task of a block with ``T`` tiles is
``T`` tile tasks, in raster order. A tile task has a horizontal job (window
reads into the lanes' H-to-V buffers) and vertical jobs (one per candidate
or candidate pair), and owns one half of every H-to-V buffer and one original
tile register. Tile tasks use the halves 0, 1, 0, 1 and so on in issue order.

Two block contexts are worked in rounds: A0, A1, B0, B1, C0, C1, where a
context that holds no block is skipped. A context is free for a new block as
soon as its stage C window reads are issued, since the vertical issuer keeps
its own copy of each tile task and the cost unit its own stage jobs. A new
round starts when the last window read of the previous round is issued;
context 0 then takes the next block, and context 1 may take one until
context 0's stage A has started. One block's winner latency is thus hidden
behind the other block's work.

Horizontal job
--------------

A horizontal job is a list of chunks. A chunk is 20 window reads, one per
cycle, of rows ``Y0 - 6`` to ``Y0 + 13`` at one start column ``Xs``. Each
read returns 15 samples ``w[0..14] = R(Xs + n, Y)``. Lane ``L`` filters
``w[L .. L+11]``, whose output is the intermediate sample at integer column
``Xs + 5 + L``; with phase 0 it copies ``w[5 + L] << 4``. Every lane
therefore writes one column of 20 rows per chunk.

Stage A has three chunks of nine half-sample columns ``h0`` to ``h8``
(``hk`` at integer column ``X0 + k - 1``, phase 8) and captures the integer
columns ``i0`` to ``i7`` from the same reads. Stages B and C have three column
groups of eight columns, each in two chunks of four.

===== ======= ============================ =========== ====================== ===================================
Stage Chunk   ``Xs``                       Lanes       Filtered column, slot  Capture
===== ======= ============================ =========== ====================== ===================================
A     0       ``X0 - 6``                   all         ``h[L]``, 0            ``i[L]`` from ``w[6+L]``, slot 3
A     1       ``X0 - 2``                   all         ``h[L+4]``, 1          ``i[L+4]`` from ``w[6+L]``, slot 4
A     2       ``X0 + 2``                   lane 0      ``h8``, 2              none
B, C  2g + c  ``X0 + fl(qx_g) + 4c - 5``   all         column ``4c + L``,     none
                                                       slot 2g+c
===== ======= ============================ =========== ====================== ===================================

In stage B, group ``g`` (0 to 2) has ``qx_g = ua + g - 1`` and set ``S``,
where ``(ua, va)`` is the A winner. In stage C every group has ``qx_g = ub``,
the qx of the B winner ``(ub, vb)``, and set ``(S + g + 1) mod 8``. The
phase of a B or C group is ``4 ph(qx_g)``.

H-to-V buffer
-------------

Each lane has a 64 x 64 register file. Half ``h`` holds words 32h to 32h+31.
Slot ``n`` of a half is five words at ``32h + 5n``; word ``m`` of a slot holds
rows ``4m`` to ``4m + 3`` of one column, row ``4m + e`` in bits ``16e + 15``
to ``16e``.

Vertical job
------------

A vertical job costs one candidate (the primary) and, in stage A, a second
candidate with ``qy = 0`` from the same columns (the secondary). It has two
halves, tile columns 0 to 3 and 4 to 7. For each half every lane loads one
slot into a 20-sample column register, five words at one a cycle, and then
makes eight outputs, rows ``r`` = 0 to 7, one a cycle. The two column
registers of a lane alternate, so a half costs eight cycles and a job
sixteen.

For tile row ``r`` and displacement ``qy`` the filter window starts at column
register index ``fl(qy) + 1 + r`` (0 to 8) with phase ``4 ph(qy)``; phase 0
copies index ``fl(qy) + 6 + r``. The secondary always copies index ``6 + r``.

The lane that gives each tile column of a half, and the slot it reads, follow
the horizontal layout.

========================= ============================ ====================== ========
Candidate group           Lanes 1 to 3, half ``hf``    Lane 0, half ``hf``    Rotation
========================= ============================ ====================== ========
A, ``qx`` = -2            slot ``hf``, column L        slot ``hf``, column 0  0
A, ``qx`` = 0             slot ``3 + hf``, column L    slot ``3 + hf``        0
A, ``qx`` = +2            slot ``hf``, column L - 1    slot ``hf + 1``, col 3 1
B, C, group ``g``         slot ``2g + hf``, column L   slot ``2g + hf``       0
========================= ============================ ====================== ========

Vertical jobs of a tile task run in candidate order. In stage A the primaries
are the candidates with ``qy`` = -2 and +2, and the ``qy`` = 0 candidate of
each group is the secondary of the ``qy`` = -2 job, so stage A has six jobs.
Stage B has eight jobs and stage C three.

Cost
----

The cost unit takes four primary and four secondary predicted samples a
cycle, one row of one 4x4 quarter, and the original tile row of the same
task. One SATD engine takes the primary rows and one the secondary rows. A
quarter's SATD is known after its fourth row and is added to its candidate's
sum. After the last tile of a stage task, each candidate's rate is added and
the candidate enters the running minimum. A pair that finishes in one cycle
passes a pre-minimum first (the primary wins a tie, being earlier in order),
so the running minimum stays one 22-bit compare and select.

The stage winner goes back to the sequencer, which needs its ``(qx, qy)`` for
the next stage. After stage C the result record is written to the result
queue. Blocks finish in descriptor order.

Internal interfaces
-------------------

Every unit registers its outputs. The latencies below are fixed, and the
sequencer relies on them.

============================ ========= =====================================================
Path                         Cycles    Meaning
============================ ========= =====================================================
``WIN_LAT``                  4         window read command to aligned samples and tag
``COEF_LAT``                 2         coefficient read to taps, held until the next read
``ORG_LAT``                  3         tile read command to its first row
``H_LAT``                    6         lane input to the H-to-V write of that sample's word
``V_LD_LAT``                 2         column load command to the word being usable
``V_LAT``                    6         vertical output command to the predicted samples
============================ ========= =====================================================

Schedule and throughput
=======================

The rates of the engines are: one window read a cycle (four horizontal
outputs, one in each lane), one vertical output per lane a cycle, and four
residuals a cycle into each SATD engine. The worst-case work of one 8x8 block
is given below.

===== ========== =================== =================
Stage Candidates Horizontal (cycles) Vertical (cycles)
===== ========== =================== =================
A     9          60                  96
B     8          120                 128
C     3          120                 48
Block 20         300                 272
===== ========== =================== =================

The horizontal engine is the bottleneck. Within a round, the stage B job of
the first context waits for its stage A winner, which comes about 175 cycles
after its horizontal job starts, while the other context's stage A fills 60
of them. The round of two 8x8 blocks then takes about 655 cycles, or 328 a
block, against the 360 required. The workload run of the testbench measures
323 cycles a block (run 14).

A block of more than one tile runs each stage over all its tiles before the
stage winner is chosen, so in a sustained stream a tile costs about the sum
of the stage maxima (344 cycles). This is not a bound: a mix of sizes can
take a few cycles more. The sizes run gives 323 cycles an 8x8 tile over
twelve blocks of sizes up to 32x32, and the large run 316 over nine 32x32
blocks (run 14). Both figures are taken from a run's first result to its
last, and the large run's last block runs without the other context beside
it, so they fall below the sustained rate.

Blocks in flight
----------------

A block is in flight from its admission until its stage C winner reaches the
sequencer, which then pops the block's CTU buffer and last-block flag from
the four-entry flight list. At most three blocks are in flight, one fewer
than the list holds.

Blocks of at most two rounds can be in flight, because a context takes a
block only at the start of a round, and the first stage B chunk of a round
waits for context 0's stage A winner, which the cost unit returns after every
winner of the round before. Of the earlier round, only context 1's block can
still be in flight when the next round admits its two blocks. Context 0's
stage C winner returns once the vertical jobs of its last chunk and the cost
pipeline are through. That takes less than the 120 cycles of window reads
(the rest of its own last chunk and five chunks of context 1's stage C) that
pass before the round can end. If context 1 holds no block, the earlier
round has only one.

The assertion ``flight_bound`` holds the design to three blocks in every
bench run.

Stage turnaround
----------------

Between the stages of one block, the next stage's first window read issues
at most 4 cycles after that stage's last cost is written into the running
minimum. The path runs from the minimum's done flag through the winner
register, the context's stage flag and the chunk planner to the next-chunk
register and the read issue. Cycles in which the window or an H-to-V
half serves the other block do not count, which covers three cases: a read
of the other block issues, the other block's chunk waits in the next-chunk
register, or the first tile of the next stage waits for a half that the
other block's tile task still owns. The bench's turnaround checker measures
each stage change in all bench runs and fails above 4 cycles. In the
workload run on commit 03e4eda, 96 changes take 1 cycle and 32 take 4
(``FIGURE turnaround_cycles 4``). Counted with only the other block's issued reads
left out, the largest gap in the ``large`` run is 541 cycles, of which 504
wait behind the other block's queued chunk and 35 for a half that the other
block holds.

Memories
========

The 32 macros are the kit's, behind wrappers, as listed below.

============== ===== ===================== =============== ==========================================
Use            Count Macro                 Size (um)       Organization
============== ===== ===================== =============== ==========================================
Window         16    ``fakeram_256x64``    16.72 x 42.00   2 buffers x 8 banks; word ``w`` (six samples)
                                                           of row ``Y`` in bank ``w mod 8`` at address
                                                           ``2Y + w div 8``
Original       6     ``fakeram_256x64``    16.72 x 42.00   2 buffers x 3 banks; word ``w`` (0 to 10) of
                                                           row ``cy`` in bank ``w mod 3`` at address
                                                           ``4cy + w div 3``
Coefficients   4     ``fakeram7_128x64``   16.72 x 21.60   horizontal pair and vertical pair; address
                                                           ``16 s + p``; taps 0 to 5 in the first
                                                           macro, 6 to 11 in the second, tap ``k`` in
                                                           bits ``10(k mod 6) + 9`` to ``10(k mod 6)``
H-to-V         4     ``fakeregfile_64x64`` 8.36 x 28.00    one per lane, 1R1W
Queues         2     ``fakeregfile_64x64`` 8.36 x 28.00    descriptor and result, one entry a word
============== ===== ===================== =============== ==========================================

A word holds six samples, sample ``e`` in bits ``10e + 9`` to ``10e``; bits
63 to 60 are zero. A read of 15 samples touches at most four consecutive
words, which lie in four different banks. The design never reads a 1R1W
entry in the cycle it is written.

Each macro clock pin runs only in the cycles in which its port is read or
written. The kit's macro views charge every clock edge whether or not the
macro is enabled, about 3.8 mW a pin at 1.40 GHz, so with free-running clocks
the 38 clock pins would take about 148 mW on the workload. Each SRAM wrapper
therefore feeds its macro's clock through a clock gate enabled by the chip
enable, and each register-file wrapper has a gate on the read clock, enabled
by the read enable, and one on the write clock, enabled by the write enable.
The gate enables are the macro enables themselves, so a macro's data, enable
and clock timing all start from the same registers. A read of a gated macro
holds the last word read, where a free-running macro reads unknown data in
a cycle without a read. The four-state bench runs of release 1.0, with free
running macro clocks, show that the design uses read data only after a
read.

The share of the clock cycles in which each group is read or written in the
workload run is given below (``make bench-checks``, 35,275 cycles from the
release of reset). A window bank is read in about one cycle in seven, since
a row read touches three or four of the eight banks of one buffer. The
queues are touched once a block.

================ ======= ========================= ==================
Group            Port    Cycles with an access     Mean share a macro
================ ======= ========================= ==================
Window, buffer 0 read    9,600                     13.6%
Window, buffer 0 write   1,536                     1.1%
Window, buffer 1 read    9,600                     13.6%
Window, buffer 1 write   1,536                     1.1%
Original         read    1,536                     1.5%
Original         write   2,816                     1.3%
Coefficients     read    2,176                     3.1%
Coefficients     write   288                       0.2%
H-to-V           read    10,880                    30.8%
H-to-V           write   5,440                     14.7%
Descriptor queue read    64                        0.2%
Descriptor queue write   64                        0.2%
Result queue     read    64                        0.2%
Result queue     write   64                        0.2%
================ ======= ========================= ==================

Gating each bank on its own meets timing with room to spare (the macro gate
enables have at least 65 ps of setup slack at SS on run 20's final layout),
so no group gate is used.

Clocks, resets and crossings
============================

The engine, the memories and the tables run on ``clk``. The AHB-Lite slave
runs on ``hclk``. Table and coefficient accesses cross from ``hclk`` to
``clk`` by a four-phase request and acknowledge. The request's address, data
and direction are held stable from before the request rises until the
acknowledge is seen, and take no reset. On the clk side the read data and
outcome registers take no reset either, and change only while an access is
performed, before the acknowledge rises. ``req``, ``ack`` and the two status
bits cross through two-flop synchronizers. No other signal crosses.

``rst_n`` is synchronized, assertion and release alike, by two clk flops, and
only the synchronizer's output resets the clk logic and gates the ports. A
reset that asserts between clock edges therefore reaches every flop, SRAM
enable and port on the same edge. ``hresetn`` passes two synchronizer flops
and a third that holds the assertion, so that its assertion takes effect on
an hclk edge while its release, which AHB-Lite makes synchronous, takes
effect at once. The hclk
logic then accepts an address phase in the first cycle after the release.
The holding flop samples the pin itself, and the synchronizer holds 1 only
from the second hclk edge after the release, so ``hresetn`` must stay high
for three hclk cycles: every edge that can then see it fall finds the
synchronizer at 1, and the assertion takes the synchronized path.

All other flops take their domain's reset synchronously, so that every flop
but the reset synchronizers can be a scan flop. While the clk reset is active,
every register clock gate is forced open, so gated registers see reset edges
however their enables power up. The macro gates open only for an access.
A read that was issued before the reset can still reach a window, original
or H-to-V macro at the first edge of the reset, and the reset holds every
macro enable off from the second edge on. ``scan_mode`` holds both internal resets inactive
and the SRAM enables off.

The minimum lengths of the interface document follow from these paths.
``rst_n`` needs two edges in the synchronizer, at least four edges of
internal reset with the gates open, and the hclk side's two-flop view of it
(three hclk cycles, 7.5 ns, or 11 clk cycles), which gives 17 clk cycles
against the 32 required. ``hresetn`` needs three hclk edges to assert, and
the clk side must finish an access it has started (at most 12 clk cycles,
8.6 ns), see the request fall (three clk cycles) and drop its acknowledge,
which the hclk side sees two hclk edges later. That is at most 10 hclk
cycles against the 16 required.

The wait states of a table or coefficient access follow from the same
paths, counted from the hclk edge that ends its address phase. ``req``
rises at the fourth edge (10 ns), the request synchronizer gives it to the
clk side within three clk edges (2.1 ns, one of them for a late resolution),
and the acknowledge rises at most 12 clk cycles (8.6 ns) later, 20.7 ns in
all and before the ninth hclk edge (22.5 ns). The acknowledge synchronizer
gives it to the hclk side at the tenth edge, or the eleventh if it resolves
late, and the response register raises ``ahb_hreadyout`` at the twelfth. The
data phase therefore holds at most 12 hclk wait states at the rated clocks.

Test
====

Every flop except those of the two reset synchronizers is a mux-scan flop.
ASAP7's scan flop ``SDFHx*`` has only an inverted output, so chains invert
at every stage and the shift simulation allows for it. Chains are split by
clock domain, hold at most 300 flops each, and are stitched by location after
placement. No chain ends on a synchronizer's first stage. The chain count was
set from the netlist of run 05 so that no chain holds more than 285 flops.

Chain 0 holds the 97 ``hclk`` flops. Chains 1 to 71 share the 18,740 ``clk``
flops, 263 or 264 each. Each ``clk`` chain takes a band of rows with an equal
share of the flops, runs west along its lower half and back east along its
upper half, and has its ``scan_in`` and ``scan_out`` pins on the east edge at
the height of its band, chain 1 lowest.

In ``shift`` both clocks run at 10 ns, ``scan_en`` and ``scan_mode`` are 1,
``scan_mode`` holds the resets inactive and the SRAM enables off, and
``scan_en`` is the test enable of every clock gate. In ``func`` both are 0.
In shift the macro gates therefore open every cycle while the macro enables
stay off.

Floorplan
=========

The outline is a rectangle of 1.4:1 whose core holds the macros and the scan
netlist's cells at 63% utilization. The cell area that counts is that of the
synthesized standard cells with every flop at the size of its scan twin,
which replaces it in layout (16,350 um2 for the frozen netlist of run 10).
Taps, fill, clock tree, port buffers and repair cells are not counted. The
macros take 18,298 um2 (22 x 702.24, 4 x 361.15 and 6 x 234.08). The core
height is rounded to the 2.16 um row and track period and the width to
0.432 um, with a 2.16 um margin on every side.

The outline was fixed at RTL freeze from the netlist of run 10 and is given
below. The flow keeps it, and for any other netlist only reports the outline
that the rule above would give.

=========================== ======================
Dimension                   Value
=========================== ======================
Die width                   281.232 um
Die height                  200.880 um
Die area                    56,494 um2
Core                        276.912 x 196.560 um
Starting utilization        0.637
=========================== ======================

The 26 large macros stand in six columns along the west edge, in the order
of the data flow, with the pins of each pair facing a shared channel. The
columns are given below from the west.

====== ============================================== ============ =========
Column Contents                                       Pins face    Channel
====== ============================================== ============ =========
W1     window buffer 0, banks 0 to 3                  east         A
W2     window buffer 0, banks 4 to 7                  west         A
W3     window buffer 1, banks 0 to 3                  east         B
W4     window buffer 1, banks 4 to 7                  west         B
O1     original buffer 0, horizontal coefficient pair east         C
O2     original buffer 1, vertical coefficient pair   west         C
====== ============================================== ============ =========

Channel A holds buffer 0's bank select and fill staging, channel B buffer 1's
bank select, the buffer select and the alignment, and channel C the original
and coefficient read registers. East of the macro region the four lanes are
stacked south to north, each beside its H-to-V register file. The cost unit,
sequencer and control sit at the east edge, with the queue register files at
the north-east corner. Pins: ``ref_`` and ``org_`` west, ``desc_`` and
``res_`` north, ``ahb_`` south, the clocks and resets at the south end of the
east edge, ``scan_`` east.

Macros in a column stand 0.288 um (six M4 tracks) apart. Abutted, the lowest
pin of each upper macro lay beside the full-height M4 obstruction of the one
below, and the router left spacing faults there. Every port has a buffer of
its own beside its pin.

Clock tree and power grid
=========================

``clk`` enters at the south-east corner. Clock buffers and gates are LVT,
except where the tree builder slows a gate to balance it (one macro gate
is an RVT ``ICGx1`` in run 20's final layout).
Every register sees exactly one cell at its tap. The register gates (four
lanes, two SATD engines, the original tiles of the cost unit and the rate
and lambda tables) stand among their own registers, and the ungated
registers form ten groups by location, each behind a tap buffer (``BUFx4``
at first, sized by the tree builder). The tree builder balances the taps
and their leaves. Every clk net from the port through tree buffers, the
ungated tree below the tap buffers included, is routed at double width and
spacing. Always-enabled gates stood at the ungated taps first, but a routed
netlist with them could not be proved equal to the RTL, because their
latches have no partner there.

Each macro clock pin has its own gate from the RTL, 38 in all (one per SRAM,
a read and a write gate per register file). Each macro gate is placed beside
its pin as an ``ICGx4`` before the tree is built and hangs on the trunk like
the register gates and tap buffers, so the tree builder balances each macro
gate against the taps and their leaves and sizes it (35 of the 38 macro
gates are ``ICGx1`` in run 20's final layout). Fed instead from the ungated
leaf nets, as the macro clock buffers of release 1.0 were, the gates put
the latest macro pin 53 ps after the mean register and the skew at 64.5 ps.
``hclk`` has a small tree in the east.

The insertion budget at the slow corner is 30 ps at the root, 150 ps on the
trunk, 60 ps in the gate and 115 ps in the leaves, 355 ps in all against the
380 ps limit, with skew held to 60 ps. The trunk is not hand-built. The
tree builder's buffers carry it, and the trunk rule gives double width and
spacing but does not keep it on M6 and M7.

Signals route on M1 to M7. The grid has M1 rails and straps on M5 to M9, with
the supply pins on M9 over the whole block; M5 straps cross each SRAM's M4
supply pins. The static drop must stay within 3% per rail with 3 mW per
256x64 macro and 1.5 mW per other macro.

Timing at the known risks
=========================

The budget is 714 ps less 21 ps of setup uncertainty, with 5% derates on
cells and nets and 10% on the SRAMs, which have a typical view only. The plan
for each risky path is given below.

==================== ==========================================================
Path                 Plan
==================== ==========================================================
Window read          macro clock to output (218 ps, 240 derated) and the 8-way
                     bank select into a register in the channel; buffer select
                     and alignment take the next cycles, and the row is
                     registered again at the lanes
Coefficient fanout   the taps are registered in channel C, then once per lane;
                     each copy feeds that lane's 12 multipliers
Filter adder trees   partial products compressed across the taps over
                     pipelined stages, with RVT and LVT flops only
Running minimum      the registered 22-bit cost against the registered minimum,
                     compare and select only
Stage turnaround     the winner feeds the next stage's first window read
                     through registers in the sequencer
Clock diagonal       the tree builder's trunk, balanced into the west columns
Ports                fill registers at the west edge, queue registers at the
                     north-east
==================== ==========================================================

Approved cell list
==================

A script makes the list at build time from the installed Liberty and LEF. It
drops logic cells below x1 drive (every ``xp`` cell, among them the half adder
and the HB hold buffers), SLVT flops, latches and clock gates, and AO, AOI, OA
and OAI cells with more than six inputs, counted from Liberty's pins. Tap,
fill and decap cells have no logic function and stay on the list. Tie cells
are x1. Synthesis and every repair use only listed cells. The instance audit
counts SLVT over standard-cell instances without taps, fill and decap, which
is the stricter count, and allows at most 28%.

Hold is repaired with the slowest listed buffer, since no HB cell is listed.

Frame barrier (release 1.2)
===========================

The firmware loads the next frame's lambda and rate tables, and sometimes new
coefficients, at a frame boundary, while the motion search already sends the
next frame's descriptors. Up to 68 descriptors (skid buffer, queue, head and
both contexts) can be inside the block when a CONTROL write lands, so a hold
set by the firmware alone cannot separate the frames. The motion search
marks the first descriptor of a frame with ``barrier``, and the firmware
arms ``hold``, which stops the queue at that descriptor. The interface
document gives the behaviour seen at the ports and registers.

Release 1.2 is made as a functional ECO on the routed release 1.1 database.
The release 1.1 RTL, constraints and flow are unchanged, and ``make final``
still gives its routed database. The RTL, model and testbench changes are
patches in ``eco/`` that make applies to a copy in the build folder.

Registers and crossing
----------------------

The change adds the registers below.

=================================== ====== ===========================================
Register                            Clock  Function
=================================== ====== ===========================================
``u_ctrl.u_ahb.control_phase``      hclk   data phase of a CONTROL write
``u_ctrl.u_ahb.hold``               hclk   CONTROL bit 0
``u_ctrl.u_ahb.hold_send``          hclk   value sent to clk
``u_ctrl.u_hold_sync``              clk    two-flop synchronizer of ``hold_send``
``u_ctrl.status_clk[2]``            clk    echo of the synchronized ``hold``
``u_ctrl.status_clk[3]``            clk    ``held``
``u_ctrl.u_status_sync`` bits 2, 3  hclk   synchronizers of the echo and ``held``
``u_desc_queue.out_data[55]``       clk    head ``barrier`` bit
=================================== ====== ===========================================

``hold_send`` takes ``hold`` only while the echo equals ``hold_send``, so
that a new value is sent only after the clk side has returned the previous
one. A quick clear and set therefore cannot leave the hclk side reading a
``held`` that belongs to the earlier value. STATUS bit 2 is the synchronized
``held`` ANDed with ``hold``, ``hold_send`` and the echo, and with the
inverse of bit 1, so it reads 0 while any of them disagree or the clk side is
in reset. The CONTROL read data and the ``hold`` term of bit 2 take the
write data of a CONTROL write in its data phase, so that a read addressed in
the next cycle sees the written value.

On clk, ``held`` is set when the synchronized ``hold`` is 1, the queue head
is valid with ``barrier`` set and the sequencer is idle (no context, no block
in flight and none pending in the cost unit). It stays set while a table
access that it allowed is still in progress (``desc_hold`` high). The head's
start into the sequencer is blocked while the synchronized ``hold`` and the
head's ``barrier`` bit are both 1, and while ``held`` is 1. The table access
check of ``u_ctrl.u_table`` performs an access when the engine is idle or
``held`` is 1. With ``hold`` at 0 throughout, ``held`` stays 0 and the block
is cycle for cycle release 1.1, but for result bit 47 in revision B. ``desc_ready`` and the descriptor input path
are not touched.

``hold_send`` to ``u_hold_sync`` is the only new hclk to clk path. The
release 1.1 constraints name only the 1.1 crossing flops, so the ECO has a
constraints file of its own, used beside the frozen ones, that gives this
path the same bound as the table request (one clk period, clock latency
ignored, no hold check). The two new status bits leave from ``status_clk``,
which the release 1.1 constraints already cover.

The ECO
-------

The change is made on the routed release 1.1 database after fill, because
that is the layout that was signed off and that ``make final`` rebuilds byte
for byte. The ECO stage (``eco/barrier.tcl`` with the netlist change in
``eco/barrier_netlist.tcl``) finds every object by register name, port or
macro pin, checks the structure of the three gates it splices into, and
stops if any differs. The netlist change is written by hand rather than
copied from synthesis, because the patched synthesis restructures the
logic around the changed registers and a copied cone would leave dead
gates that could not be removed without removing start cells. Every new
gate is built from register outputs and ports, the internal resets
included.

The patch plan below was taken from the netlist change list and gives the
ECO configuration's own goals.

================================ ======= =============================================
Item                             Plan    Content
================================ ======= =============================================
Flops added                      12      seven hclk, five clk, ``SDFHx1`` RVT
Gates added                      56      decode, ``hold`` and echo logic, held, start
                                         block, response terms, inverters for QN
Start cells moved or removed     0       fill under new cells aside
Nets rerouted                    at most new nets, moved pins, clock leaves, scan
                                 150     links and scan enables, and the router's
                                         changes to neighbouring nets
================================ ======= =============================================

Fill and decap cells under the chosen sites are removed, the new cells are
placed on the freed sites beside their loads with every start cell locked,
and the gaps are filled again. Each new flop joins the nearest ungated leaf
net of its clock, and its domain's scan chain between two existing flops,
so that chain 0 and chains 33, 36 and 57 grow by seven, one, two and two
flops and no chain ends on a synchronizer's first stage. Only the touched
nets are rerouted, by incremental global routing and detailed routing.

Spare cells and revision B (release 1.3)
========================================

A base-layer tape-out leaves later changes to metal alone. Release 1.3
therefore adds spare cells to the routed release 1.2 layout, as a placement
ECO whose database is the tape-out database (``achillea_fme_spare``), and
then makes revision B as a metal-only change that rewires some of those
spares and adds nothing (``achillea_fme_metal``). The spare set below was
sized with revision B's function already known, from the two planning cases
of the plan check, and was committed with the spare database before
revision B's RTL change was written. It is not changed for revision B.

Spare groups
------------

Spares stand in groups. Each group is built from the approved list at x1 or
above, in the RVT flavour, and holds the cells given below. The hold delay
cell is the SRAM flavour of ``BUFx2``, which hold repair also uses, because
the kit's delay cells are below x1 drive and off the list. About one logic
cell in six is a scan flop, as in the release 1.2 netlist change (12 of 68).

========== ====================== ====== ======= ======== ==========
Kind       Cell                   Grid   Dense   Decode   Input tie
========== ====================== ====== ======= ======== ==========
flop       ``SDFHx1``             3      6       8        D low
inv        ``INVx1``              2      3       6        high
nand2      ``NAND2x1``            1      4       4        high
nor2       ``NOR2x1``             1      2       2        high
and2       ``AND2x2``             1      4       12       low
or2        ``OR2x2``              1      2       12       low
ao21       ``AO21x1``             1      2       2        low
ao22       ``AO22x1``             1      2       2        low
aoi21      ``AOI21x1``            1      1       1        high
oai21      ``OAI21x1``            1      4       4        high
xor2       ``XOR2x1``             1      1       1        low
buf        ``BUFx2``              1      1       1        low
hold       ``BUFx2`` (SRAM)       1      3       2        low
tiehi      ``TIEHIx1``            1      1       1        --
tielo      ``TIELOx1``            1      1       1        --
Total                             18     37      59
========== ====================== ====== ======= ======== ==========

Every gate input is tied through its group's own tie cells, so that every
spare output rests at 0, and outputs are left open. A spare is named
``spare_<group>_<kind>`` with a number where the group holds more than one
of the kind (``spare_g1007_flop2``), and is marked dont_touch. A hold mux
for a scan flop, which has no enable, is a nand2 with an oai21, or a nor2
with an ao21: D = oai21(en, QN, nand2(en, d)).

Spare flops cannot have a tied clock, because an unclocked register fails
the constrained and clock checks, and a flop outside every chain fails the
scan checks. Each spare flop therefore has D tied low, and each group's
flops go as one run into a scan chain of their clock, between two flops
that share an ungated leaf clocking no port register, at the place that
lengthens the chain least. The run takes that leaf, so its SI paths see the
skew of an existing link. A clk leaf takes one run. Where no such place
adds less than 20 um of chain, a leaf that captures an input may serve,
and then the gated leaf of the chain neighbours. The lanes' registers all
hang on their lane's clock gate, and above the window macros the nearest
ungated register stands 30 to 67 um from the groups. Runs taken that far
broke the 60 ps clock slew limit at TT, so 58 grid groups, in the lanes and
above the window macros, hang on a gated leaf and can serve only logic under
that clock gate. Each group's flops take the scan enable through a BUFx2 of
their own, fed from the enable net of the nearest start flop, because
joined straight to their neighbour's enable net they pushed 139 enable pins
over the slew limit. Spare flops are on hclk in the groups beside the AHB
slave and the control unit's hclk registers, and in grid groups whose
nearest joinable register is on hclk, and on clk elsewhere. Chains stay at
most 285 flops long.

Placement and count
-------------------

The core is cut into 20 um tiles, 14 by 10. Every tile with at least
100 um2 of rows (cells and fill) gets a grid group at the centre of its free
sites, which gives one or two columns down each macro channel and a 20 um
grid over the lanes, cost unit, sequencer, control and queue corner. That
is 108 of the 140 tiles. The seven dense groups stand at the centre of the
registers listed below.

=========== ================================================ ======= ========
Group       Registers                                        Clock   Content
=========== ================================================ ======= ========
queue       result queue                                     clk     dense
context     context descriptor tag, context tags, ``ctu_end`` clk     dense
            flag, horizontal issuer's job register
jobs        tag bits of the cost unit's job store            clk     dense
minimum     minimum unit's task and result tags              clk     dense
ahb         AHB slave                                        hclk    decode
status      status and acknowledge synchronizers             hclk    dense
crossing    clk registers that STATUS reads                  hclk    dense
=========== ================================================ ======= ========

The crossing group gives hclk flops where a new synchronizer's first stage
stands beside its clk source. The set holds 108 x 18 + 6 x 37 + 59 = 2,225
cells, 368 of them flops, which is 2.2% of the 101,917 logic cells of the
release 1.2 netlist, and 115 scan enable buffers come with it. Spares are
placed on free sites after the fill under them is removed, with every start
cell locked, and the gaps are filled again.

The stage's own goals follow from this count: 2,340 cells added, none
moved or removed, and at most 1,500 nets rerouted. The nets are the 713 new
ones (two tie nets and one enable net a group, one QN a flop), about 480
whose pins change (chain links before and after each run, enable sources,
clock leaves, the port timing pins), about 100 AHB response wires laid again
and up to 200 neighbours that the router changes.

The plan check (``make spare-plan``) assigns two cases cell by cell to
unused spares within 20 um (Manhattan, centre of the spare to the cell),
a wide gate counted as the two-input spares that it breaks into:
release 1.2's netlist change as built (68 cells, 97 spares), and revision
B's estimate in ``tests/cases/spare_plan_revision_b.txt`` (47 spares). A
first set with four dense groups and 16 two-input gates in the AHB group
left 32 of release 1.2's spares and 2 of revision B's without a spare in
reach. The set above assigns both in full.

Port timing
-----------

Release 1.2 moved some clock-to-output arcs. The spare stage takes them
back at their cause, which a timing session splits into the launching
register's clock arrival and the data delay after it.

==================== ======================================================
Arc                  Cause and change
==================== ======================================================
``ahb_hrdata``       Five release 1.2 hclk flops hung on the response
                     registers' leaf. All seven release 1.2 hclk flops move
                     to the nearest hclk leaf that launches no output.
``res_*``,           The barrier's engine reset term loaded the reset
``org_ready``,       synchronizer's QN and ``~scan_mode``. Both its inputs
``ref_ready``        move to the nearest reset distribution net that carries
                     rst and reaches no output port.
``desc_ready``       The held term's inverter read ``desc_hold``'s QN 25 um
                     away. It reads the hold buffer that already stands on
                     that net.
==================== ======================================================

The descriptor input path counts from the mean clock arrival of the clk
registers, which the spare flops raise. The grid group nearest the
descriptor skid registers hangs its flops on their leaf, so that the capture
clock follows the mean.

Revision B
----------

Revision B returns the frame barrier in result bit 47 and reads 1 in CONFIG
bits 7:4. Its RTL change (``eco/result_barrier_rtl.patch``, after the
barrier patch) carries descriptor bit 55 beside the tag wherever the tag is
held on its way to the result. The vertical issuer and the tag delay line
carry a tile tag of context, stage and candidate, and the cost unit's
pipeline carries only the job-store entry, so bit 55 needs the eleven
registers below.

=============================================== ==========================================
Register                                        Function
=============================================== ==========================================
``u_seq.u_context.barrier_waiting``             ``ctu_end`` mark waiting for the next block,
                                                cleared by the engine reset
``u_seq.u_context.desc_barrier``                descriptor bit 55, ORed with the waiting mark
``u_seq.u_context.barrier[0]``, ``[1]``         mark of each context
``u_seq.u_horizontal.job[58]``                  mark of the horizontal issuer's job
``u_cost.job_store[0..3][59]``                  mark of each job-store entry
``u_cost.u_minimum.task_barrier``               mark of the minimum unit's task
``u_cost.u_minimum.result_barrier``             result bit 47
=============================================== ==========================================

The mark leads each job record, so every existing register keeps its name.
On the layout the change uses only spares of the spare database. Each new
register is a spare flop, which keeps its clock leaf, scan enable and chain
place, and its load enable is a mux of a nand2 and an oai21 spare. The job
store's four-way read select, the waiting-mark logic, the CONFIG term on
``ahb_hrdata[4]`` and three hold cells on the result queue's write data bit
47 (as many as bit 48 has) take the rest. Two existing pins move: the D of
``ahb_hrdata[4]`` and the result queue's ``wdata_in[47]``, which left its
tie cell. The netlist change is written in ``eco/revision_b_netlist.tcl``,
finds every object by register, port or spare name, and stops where a
structure it splices into differs. The touched nets are routed with every
other net held as a special wire, and their wiring is spliced into the
patched layout, so that no other wire and no fill cell changes.

Size and sign-off
=================

The design is one flat level. The plan estimated about 85,000 cells. The
frozen netlist has 104,405 synthesized standard cells at ``LANES`` = 4 (runs
10 to 14). The first synthesis gave 94,252 (run 01). The extra horizontal filter
stage of run 03 and the vertical products split over two stages in run 05,
both made to meet the clock at placement, took it to 104,747, and the
reset synchronizer change of run 10 to 104,405. Nothing was added or removed
to move the count.

``LANES`` stays at 4 unless synthesis exceeds the sign-off machine's
capacity of about 110,000 cells, because three lanes cannot meet the
360-cycle goal: the horizontal passes of stages B and C alone would take at
least 320 cycles. The locked limits hold the kit, a cell ceiling, the clocks
by mode, the port budgets in ``func``, the 3% drop, M7 as the top signal
layer, the macro powers and the throughput goal. The outline joined them at
RTL freeze, as a goal of at most 56,500 um2 of die area. The project's own scripts measure skew, insertion delay,
utilization, outline, pin sides, macro orientation, chain lengths, the
approved list and the SLVT share, and run the scan shift and four-state reset
simulations. The block is a single level, so flat timing across a hierarchy
does not apply.
