========================
Achillea-FME plan review
========================

.. sectnum::

Scope
=====

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second set of cases (R18 to R23) came
from a later reading of the plan and the requirements. Changes made to the
architecture while the RTL was written are listed as R24 and R25. A reading
of the requirements gave R26, and one of the routed design R27. The clock
gating of release 1.1 was reviewed the same way, by a reader who had no part
in it, and gave R28 to R32. The frame barrier of release 1.2 was reviewed
against the requirements, the plan and the release 1.1 RTL and interface
before its RTL was written, and gave R33 to R37. The spare cells and the
metal-only revision of release 1.3 were reviewed the same way against the
requirements, the plan, the release 1.2 RTL, ECO scripts and run records,
and gave R38 to R41. Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that covers
it. Bench runs are named by their ``+test=`` argument.

Findings
========

The table below lists every finding.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 32 15

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With every input registered before any logic, ``res_ready`` reaches the
       result logic one edge late, so a result is offered twice or dropped; an
       AHB data phase cannot insert wait states or ERROR for the transfer just
       sampled.
     - serious
     - Outputs still come from registers, but ``res_ready`` and the AHB
       address-phase inputs may drive their next state. Receiving ports use a
       two-entry skid buffer with a registered ready.
     - ``stream``, ``registers``
   * - R2
     - Stage A costs the +1/2 candidates on a grid shifted by one column.
     - serious
     - Vertical jobs read whole columns per lane; the +1/2 group reads
       ``h1`` to ``h8`` with a fixed rotation of the lanes into the cost unit
       (specification, Vertical job).
     - every run compares each result with the model
   * - R3
     - A streaming 12-tap vertical filter needs 19 to 20 inputs for 8 outputs,
       so stage B would take 320 cycles.
     - serious
     - Each lane has two 20-sample column registers, loaded four samples a
       cycle, and a window that starts at any of nine rows: one output a
       cycle.
     - ``workload`` (cycles per block)
   * - R4
     - A port accepts a beat on the first edge of a clk reset and the reset
       then clears it.
     - serious
     - Superseded by R18: ready and valid outputs are gated by the
       synchronized reset, which also resets all logic on the same edge.
     - ``clk_reset``
   * - R5
     - AHB transfers in the first two cycles after ``hresetn`` rises are lost.
     - serious
     - The release of ``hresetn`` acts at once (R18).
     - ``bus_reset``
   * - R6
     - An hclk reset clears the request fields in mid-handshake and a wrong
       entry is written.
     - serious
     - Address, data and direction take no reset; only the request flop does.
     - ``bus_reset``
   * - R7
     - A clk reset during a table access stalls the bus or reports ERROR for a
       write that took effect.
     - serious
     - The hclk side ends the access with ERROR when it sees the clk side in
       reset; a write is done fully or not at all, and either is allowed.
     - ``clk_reset``
   * - R8
     - The busy check races descriptor acceptance, so a block runs on mixed
       coefficients.
     - serious
     - The clk side holds ``desc_ready`` low, then checks the queue and the
       contexts, and only then performs or refuses the access.
     - ``race``
   * - R9
     - The clock plan misses 60 ps of skew and 380 ps of insertion.
     - serious
     - LVT buffers and gates, gates and tap buffers among their registers,
       SRAM clocks joined after the tree; budget rebalanced in R22.
     - clock check on the routed layout (runs 09 to 14)
   * - R10
     - Unit estimates and cell area were low.
     - minor
     - Estimates corrected; the outline is set at RTL freeze.
     - first synthesis (run 01)
   * - R11
     - At ``LANES`` = 2 the H-to-V buffer cannot hold two stage B tasks.
     - minor
     - ``LANES`` stays 4 (R23); only 4 is built.
     - none: not built
   * - R12
     - Footprints beyond about +-10 samples at CTU-edge tiles change the cost
       silently.
     - minor
     - The exact range is specified and the result has a ``clamped`` flag.
     - ``edges``
   * - R13
     - A CTU with no descriptors never frees its buffers.
     - minor
     - A ``ctu_end`` descriptor finishes a CTU without a block.
     - ``stream``
   * - R14
     - Four costs finish in one cycle, which one compare cannot take.
     - minor
     - Two SATD engines (R24): at most two costs finish together and pass a
       pre-minimum.
     - every run compares each result with the model
   * - R15
     - Hold at the SRAM inputs has no HB cells to repair it.
     - minor
     - The slowest listed buffer repairs hold; area allowed for.
     - hold at FF after routing (runs 09 to 14)
   * - R16
     - 64 chains of 300 flops leave too little margin.
     - minor
     - The chain count is set from the first synthesis for at most 285 flops.
     - chain check and shift simulation (at most 264 flops, run 14)
   * - R17
     - Blocks above 8x8 overflow the decoupling.
     - minor
     - Recorded: about 344 cycles an 8x8 tile.
     - ``large`` (316 cycles an 8x8 tile over nine 32x32 blocks, from the
       run's first to its last result; the last block runs without the other
       context beside it, so the sustained rate is higher)
   * - R18
     - ``rst_n`` and ``hresetn`` assert asynchronously into synchronously
       reset flops and live ports; some flops and SRAM enables take the reset
       a cycle apart from others.
     - serious
     - ``rst_n`` is synchronized on both edges and only the synchronizer's
       output resets and gates; ``hresetn`` is ORed with its two-flop copy.
     - ``clk_reset``, ``bus_reset``, ``both_resets``
   * - R19
     - Closed clock gates keep the lanes and SATD engines from seeing reset
       edges after power-up.
     - serious
     - Every clock gate is forced open while the clk reset is active; the
       minimum reset length covers it.
     - ``both_resets`` (random start state); four-state reset simulation
   * - R20
     - A ``ctu_end`` descriptor frees buffers before its fills complete or
       while earlier blocks still read them.
     - serious
     - It is processed in order and frees only when both fills are complete
       and every earlier block has its result.
     - ``stream``
   * - R21
     - A clk reset clears read data that the hclk side is about to take.
     - serious
     - Read data and outcome registers take no reset and change only while an
       access is performed.
     - ``clk_reset``
   * - R22
     - The clock insertion budget adds up to 395 ps against 380 ps.
     - minor
     - Rebudgeted to 30, 150, 60 and 115 ps, 355 ps in all.
     - clock check of run 14 (``make check-clock``)
   * - R23
     - Choosing ``LANES`` by closeness to 85,000 cells can pick three lanes,
       which cannot meet 360 cycles.
     - serious
     - ``LANES`` stays 4 unless synthesis exceeds about 110,000 cells.
     - first synthesis (run 01)
   * - R24
     - The plan's stage A shares vertical outputs between up to four
       candidates, which needs four SATD engines fed in an irregular order.
     - change
     - Stage A instead pairs each ``qy`` = 0 candidate, a plain copy, with the
       ``qy`` = -2 job of its column group, so stage A takes 96 vertical
       cycles (85 planned) and two SATD engines serve all stages. The block
       stays within the 360-cycle goal (specification, Schedule).
     - ``workload``
   * - R25
     - Blocks of two contexts must not overtake each other, and a context must
       not be reused while its last stage is still being costed.
     - change
     - Rounds of A0, A1, B0, B1, C0, C1; blocks enter only at a round's start;
       the cost unit keeps each context's best and takes stage jobs in order.
     - ``workload``, ``sizes``
   * - R26
     - The requirements bound the stage turnaround (the next window read at
       most 4 cycles after the last cost), but the plan gives no figure and
       no test measures it.
     - minor
     - Specified (Schedule, Stage turnaround) with the cycles that the other
       block's work takes left out; no RTL change was needed.
     - turnaround checker in every bench run (``make bench-checks``), 4
       cycles in ``workload``
   * - R27
     - The flow's routed timing read hold at FF 3.4 ps above sign-off and
       did not time ``shift``, so the 15 ps hold margin rested on a gap that
       no run measured.
     - minor
     - The routed layout is extracted and timed as sign-off does it, one mode
       and corner a session; the hold margin of the routed repair is 8 ps
       (2 ps between timers and 6 ps for flat timing at a top).
     - run 14: flow and sign-off equal in every mode and corner
   * - R28
     - The ECO took a hold buffer off a late path when the hold slack less
       the buffer's FF delay kept the margin. At SS the buffer's delay is
       2.1 to 2.4 times larger, and a test circuit went from +26.2 ps to
       -7.1 ps of hold at SS after the removal.
     - minor
     - Each corner is judged on its own worst hold path through the buffer,
       with that corner's buffer delay (``flow/eco.tcl``).
     - run 20's final layout: no buffer passes the corrected test, hold at
       SS +37.5 ps
   * - R29
     - The specification gave the macro gate enables at least 95 ps of setup
       slack, a figure of the layout with the gates on the leaf nets; on the
       trunk they have 62.3 ps (65.8 ps on run 20's final layout).
     - minor
     - Figure corrected, with its run.
     - worst-path reports, group "register to clock gate enable"
   * - R30
     - In the ``clk_reset`` and ``both_resets`` runs, 23 window, original and
       H-to-V ports are still enabled, and their gates pulse, at the first
       edge of the internal reset, against the text that the reset holds the
       macro gates shut.
     - note
     - Text corrected: the reset holds every macro enable off from its
       second edge. The reads are of state that the reset discards, as in
       release 1.0.
     - ``clk_reset``, ``both_resets``
   * - R31
     - The clock tree script placed a macro gate outside the macro only if
       the pin's centre lay on or beyond the macro edge, which it never does
       (the pin is 24 nm wide from the edge), so every gate started over its
       macro and legalization moved it.
     - note
     - The gate now starts outside the nearer macro edge.
     - run 20's final layout, ``make check-floorplan``
   * - R32
     - The script and the specification said that a macro gate's delay of
       about 60 ps stands in for the tap buffer and leaves, while the
       insertion budget gives those 175 ps.
     - note
     - Text corrected: the tree builder balances each macro gate against the
       taps and their leaves.
     - ``make check-clock``, skew 26.6 ps at SS
   * - R33
     - A hold written by the firmware alone cannot keep frames apart: the
       CONTROL write lands three clk edges after its data phase at best, and
       by then up to 68 descriptors of frame N+1 are in the skid buffer,
       queue and contexts, to be costed with frame N's tables.
     - serious
     - Descriptor bit 55 marks a frame's first descriptor, and an armed hold
       stops the queue head at it. The table access condition widens to the
       held state.
     - ``barrier`` part of the four-part run (frames streamed across
       boundaries, hold armed at random points, every result against the
       model with its frame's tables)
   * - R34
     - With ``held`` = 1, a clear and a set of ``hold`` 2.5 ns apart let
       descriptors start in the gap, and STATUS polls that follow still read
       the old ``held`` through the synchronizer, so the next table access is
       refused.
     - serious
     - A ``hold`` change is sent to clk only after the previous value is
       echoed, and STATUS bit 2 reads 0 while the echo, the sent value or
       ``hold`` differ from CONTROL. The first RTL compared only the sent
       value and the echo, which lag ``hold`` by one hclk edge, and the
       bench caught it; ``hold`` itself was added to the term.
     - ``barrier_race`` part (clear and set 0 to 3 hclk apart, hclk phase
       swept over a clk period, descriptors always offered)
   * - R35
     - The frozen functional SDC names only the release 1.1 crossing flops,
       so the new hold flop would be timed as an hclk to clk path, 258 ps
       of setup and a hold check that needs about 220 ps of buffers.
     - serious
     - An ECO constraints file beside the frozen ones bounds ``hold_send``
       to one clk period with no hold check. The clk to hclk bits leave from
       ``status_clk``, which the frozen SDC covers.
     - ``make eco-crossings`` at SS and FF, sign-off's slack and crossings
       checks on the ECO layout
   * - R36
     - A read of CONTROL in the cycle after a write to it returns the old
       value, because read data is taken at the end of the address phase
       and write data comes in the data phase.
     - minor
     - The CONTROL read data and the ``hold`` term of STATUS bit 2 take the
       write data of a CONTROL write in its data phase.
     - ``registers``, ``barrier_race`` part (back-to-back write and read,
       both values)
   * - R37
     - With ``hold`` = 1 and the engine idle, ``rst_n`` changes STATUS bits
       1 and 2 on one clk edge, and their synchronizers can resolve an hclk
       cycle apart, so STATUS shows held and in reset together.
     - minor
     - Bit 2 reads 0 while bit 1 reads 1.
     - ``barrier_reset`` part (``rst_n`` asserted and released at swept
       phases with STATUS read every hclk cycle)
   * - R38
     - Spare flops with their clocks tied low are unclocked registers with
       unconstrained D pins, which fail sign-off's constrained check, the
       clock report's clocked sinks and the scan checks, on the spare
       database and on revision B, which leaves most spares unused.
     - serious
     - Every spare flop has D tied low and goes, with its group's other
       flops, into a chain of its clock between two flops that share an
       ungated leaf, which it also takes. Chains stay at most 285 long.
     - Spare trial with one group (sign-off structure, crossings, equiv,
       constrained, clocks and rtl passed; frozen logic objected, run 24);
       the whole sign-off run of the spare database (constrained, clocks,
       structure and slack passed, SIGNOFF PASS, run 24) and of revision B
       (run 25); ``make spare-scan-shift`` (72 chains, spare flops included,
       passed) and ``make revision-b-scan-shift``
   * - R39
     - Revision B's clock joins would use up the descriptor input path's
       margin, which release 1.2's five clock joins took from +1.7 to
       +0.63 ps at SS through the mean clock arrival that its budget counts
       from, and a metal-only change cannot resize anything to win it back.
     - serious
     - The spare flops are clocked in the spare stage, so revision B changes
       no clock net. The grid group nearest the descriptor skid registers
       hangs its flops on their leaf, so that their capture clock follows
       the mean that the spare flops raise.
     - Setup at SS on the spare database +2.40 ps (sign-off, run 24; release
       1.2 +0.63 ps), the descriptor path +3.02 ps with its capture clock at
       326.6 ps against a mean of 306.5 ps (``make spare-paths``); revision B
       in run 25
   * - R40
     - A buffer beside each source flop does not take back the port timing
       that release 1.2 lost: ``ahb_hrdata`` moved on the clock side, where
       five new hclk flops joined the response flops' leaf, and ``res_valid``
       through a NAND2 beside the reset synchronizer that also loads
       ``~scan_mode``.
     - serious
     - Each arc is split into clock arrival and data delay. The release 1.2
       hclk flops move to a leaf that launches no output, the barrier's
       reset term reads a reset distribution net that reaches no output, and
       the held term reads ``desc_hold`` through the hold buffer on its QN.
     - ``make spare-paths``: every clk output within 5 ps of release 1.1 at
       SS (``res_valid`` +4.6 ps the most), ``ahb_hrdata`` +23.9 ps and
       ``ahb_hreadyout`` +27.7 ps left on the data side, with the cause
       (run 24); open in the README
   * - R41
     - The revision is larger than planned (the tag is held in eleven
       places, each scan flop needs a two-spare hold mux, the job store a
       four-way select), mostly in the cost unit and at the queue corner
       where the grid gives about four groups, and release 1.2's change uses
       wide gates that no single spare supplies, so a count alone cannot
       show that a change fits.
     - serious
     - Dense groups at the queue corner, the context registers, the job
       store, the minimum unit, the AHB slave and the control unit's
       synchronizers and crossing registers. The plan check assigns both
       cases cell by cell, wide gates broken into two-input spares.
     - ``make spare-plan``: release 1.2's change 97 of 97 spares within
       19.8 um, revision B's estimate 47 of 47 within 11.9 um (run 24);
       ``make spare-plan-bad``: a spare set without flops assigns 36 of 47
       and fails; revision B as built used 49 spares, farthest 18.3 um
       (run 25)
