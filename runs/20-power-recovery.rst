==============================
Run 20: power recovery
==============================

Release 1.0 drew 278.3 mW on the sustained workload (``test=workload``,
``seed=1``, 35,311 clk cycles with table loading and fills). The locked
limits now ask for at most 230 mW at the same clock, outline, cell list and
throughput. Run 20 gates every macro clock pin and two register groups by
access, and ends at 146.7 mW.

Where the 278.3 mW went
=======================

The figures below come from sign-off's power check on release 1.0's
layout, rebuilt from the release commit on this machine (routed DEF MD5
``969a2bbb4b922cf1a9e9aca282f95783``, the same as run 16), with
``signoff run --only power,ir``. The groups are summed from
``power/instances.tsv``.

=================================== ========== ==========================
Part                                mW         Note
=================================== ========== ==========================
Specified macro power               81.0       added by sign-off
Macro Liberty power                 147.8      internal, switching, leakage
Registers                           26.4       18,842 flops
Clock tree and gates                11.0       856 buffers, 6 gates
Logic and port buffers              11.0
Hold buffers                        1.0        5,124 cells
Total                               278.3
=================================== ========== ==========================

Sign-off adds the limits' ``macro_mw`` to every macro instance, 3.0 mW for
each of the 22 256x64 SRAMs and 1.5 mW for each of the other ten, 81.0 mW
in all. Its ``macro_power_mw`` of 228.8 mW is this sum plus the macros'
Liberty power, and ``power_mw`` is 197.3 mW of Liberty power (internal
175.1, switching 17.9, leakage 4.2) plus the 81.0 mW. No design change can
move the 81.0 mW, so the goal leaves 149.0 mW for the rest.

The macro Liberty power is almost all clock. The kit's macro views charge
1.345 pJ at each rising clock edge whether or not the macro is enabled,
and every clock pin ran free. The table below gives each group's Liberty
power, the share of the cycles in which each of its macros is read or
written (the mean over its macros, from ``make bench-checks``), and the
internal power that gating by access should leave.

=============== ====== ======== =============== ================ =============
Group           Macros Pins     Liberty (mW)    Access share     Left (mW)
=============== ====== ======== =============== ================ =============
Window          16     16       62.6            14.7%            8.9 + 2.3
Original        6      6        23.4            2.8%             0.6 + 0.8
Coefficients    4      4        15.6            3.3%             0.5 + 0.5
H-to-V          4      8        30.9            30.8% read,      6.9 + 0.8
                                                14.7% write
Queues          2      4        15.3            0.2%             0.03 + 0.3
Total           32     38       147.8                            21.5
=============== ====== ======== =============== ================ =============

The second figure under Left is the group's leakage and switching power,
which gating does not touch.

Changes
=======

Each change was judged on a routed layout, because sign-off's power check
needs routed nets (on the placed DEF it stopped with "extraction found no
routed net"), and the flow reaches routing in about five minutes.

=================================================== ============= ===========
Change                                              power_mw      Saving (mW)
=================================================== ============= ===========
Release 1.0                                         278.28
Macro clock gates, fed from the ungated leaf nets   150.95        127.33
Tile and table register gates                       146.62        4.33
Macro gates on the trunk, hold buffer ECO           146.03        0.59
Review changes (final layout)                       146.68        -0.65
=================================================== ============= ===========

Macro clock gates. Each SRAM wrapper feeds its clock pin through a gate
enabled by the chip enable, and each register-file wrapper has one gate on
the read clock and one on the write clock, 38 gates in all, test enable on
``scan_en`` (commit b31e9b1). The measured macro Liberty power fell from
147.8 to 21.4 mW, as the access shares predicted. The gate enables are the
macro enables themselves. Their worst setup slack at SS was 95.7 ps with
the gates on the leaf nets and 62.3 ps with the gates on the trunk, so no
enable is registered a cycle ahead and no group gate was needed.

Register gates. The rate and lambda tables (736 flops, written only over the
bus) and the original tile registers of the cost unit (1,280 flops, loaded
only with a tile row) got gates of their own, enabled by their load
condition or reset (commit f5625eb). The flops behind a gate went from
12,548 of 18,842 (66.6%, the lanes and SATD engines) to 14,564 (77.3%).
Registers fell from 26.2 to 23.3 mW and the clock tree from 10.0 to 8.6 mW.
The fill and read channels of the window and the descriptor decode were
left ungated: their registers load in most cycles of a block or hold few
flops (the window's skid registers take 0.6 mW in all).

Macro gates on the trunk. Fed from the net that fed the nearest ungated leaf
buffer, as the macro clock buffers of release 1.0 were, each gate added
about 62 ps where the buffer had added about 25 ps. The latest macro pin
then came 53 ps after the mean register, and ``make check-clock`` failed::

    clk    ss       18780      302.2      313.9      366.7       64.5  g_lane[1].u_lane.u_buffer.u_macro/wclk
    FAIL  clk:skew:ss            64.5 ps against 60.0

A stronger gate did not help: an ``ICGx8DC`` cut the gate's delay to 40
ps, but its clock pin load made the leaves behind the same net later. The
gates now stand beside their pins before the tree is built and hang on the
trunk, like the register gates and the tap buffers, so the tree builder
balances each gate against the taps and their leaves. Skew at SS fell to
25.0 ps and insertion to 345.8 ps (commit 08d4137).

That layout missed setup at SS by 5.4 ps on ``res_ready`` into the result
queue's count, which the tree had clocked 45 ps before the port's reference
register. Both next counts are now formed from register state, and
``res_ready`` only selects between them (commit 1d69ac0). The next miss was
1.7 ps on ``desc_data[57]`` into the descriptor skid register, behind three
hold buffers at the port. The ECO on the routed layout now takes one hold
buffer off each path within 5 ps of setup at SS, where every path through
the buffer keeps the 8 ps hold margin with 1.2 times the buffer's own delay
taken off (commit b7904e1). It took off four, and setup at SS ended at +1.9 ps.

Review and final layout
=======================

A review of the change by a reader who had no part in it (rows R28 to R32
of the plan review) found that the ECO step judged a buffer against the
worst hold slack with the buffer's FF delay, while at SS the buffer's delay
is more than twice that. On a test circuit the step broke hold at SS (+26.2
to -7.1 ps). Each corner is now judged on its own worst hold path through
the buffer, and on this layout no buffer passes that test. The review also
found that the clock tree script never placed a macro gate outside its
macro as meant, because the pin's centre lies inside the macro edge; the
gate now starts outside the nearer edge (commit 85461d0). With both
changes the final layout has setup at SS +1.7 ps, hold at FF +9.1 ps and
at SS +37.5 ps, and 26.6 ps of skew and 323.4 ps of insertion at SS by
``make check-clock``. The tree builder sized 35 of the 38 macro gates down
to ``ICGx1``, one of them RVT. The reviewer also ran the bench with random
read data in every cycle that does not follow a read of that port, in a
scratch copy of the wrappers, and every run passed.

Hold buffers. The hold repairs run afresh on each layout's own clock
arrivals, so no buffer of release 1.0 is carried over. The hold repairs
placed 5,124 cells (4,666 of the hold buffer type) in release 1.0 and 4,866
(4,834 of that type, port buffers included) in the final layout, which take
0.81 mW against 1.00 mW. The margin steps that run 14 named were not taken.
On the final layout the register paths of the lane filters, which the
coefficient decode limits, have 13.8 ps at SS, the H-to-V write data 16.1
ps and the macro gate enables 65.8 ps, while the worst path is an input,
``desc_valid`` into the descriptor skid register, at 1.7 ps.

Power after
===========

The figures below are sign-off's on the final layout (commit 85461d0).

========================== ============ ============ ===========
Part                       Before (mW)  After (mW)   Saving (mW)
========================== ============ ============ ===========
Specified macro power      81.0         81.0         0
Macro, window              62.6         11.1         51.4
Macro, original            23.4         1.4          22.0
Macro, coefficients        15.6         1.0          14.6
Macro, H-to-V              30.9         7.6          23.3
Macro, queues              15.3         0.3          15.0
Registers                  26.4         23.1         3.3
Clock tree and gates       11.0         9.5          1.5
Logic and port buffers     11.0         10.8         0.2
Hold buffers               1.0          0.8          0.2
Total                      278.3        146.7        131.6
========================== ============ ============ ===========

Sign-off's power figures on the final layout were internal 45.3, switching
16.2, leakage 4.2, clock 9.5, sequential 23.1 and combinational 11.7 mW,
with 102.4 mW in the macros, 81.0 of them specified. The static drop went
from 1.68% (11.8 mV) to 1.56% (10.9 mV). Synthesis gives 103,213 cells,
against 104,405 in release 1.0. The difference is spread over adder and
logic cells (full adders +298, majority -257, XNOR -314, AO32 -345) and was
not traced to a unit.

Sign-off runs
=============

The layout before the review (commit 38cc0e2) passed a whole sign-off run
with the lines below, at 146.03 mW, 1.28% drop, setup +1.9 ps and hold
+12.5 ps::

    PASS  slack        33 of 33 items passed, 324 s
    PASS  power        4 of 4 items passed, 765 s
    PASS  ir           2 of 2 items passed, 1010 s
    PASS  mutants      2 of 2 items passed, 1071 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS achillea_fme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run on the final layout wrote ``runs/signoff.csv`` (``signoff run
--record``). It passed every check but DRC and LVS, which read the GDS of
the layout before the review, since the build folder had not merged the
new one::

    FAIL  lvs          0 of 3 items passed, 742 s
            fail gds/cells: 315640 cells differ between the GDS and the database ...
    figures: ... power_mw=146.68 period_ns=0.714 setup_slack_ns=0.001655 hold_slack_ns=0.009131 ...
    SIGNOFF FAIL achillea_fme (not signed off): 26 passed; failed: drc, lvs; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run 21 rebuilds the final layout from a clean clone, GDS included, and
runs the whole check under the release bars.

Sign-off's mutant draw changed with the RTL. The whole draw catches 26 of
30 (survivors 0, 2, 7 and 13) and the control draw 17 of 20 (102, 104 and
107). Survivors 0, 7, 102, 104 and 107 are those of release 1.0 under the
same lines (7 was numbered 6 there). Survivor 2 inverts ``in_valid`` in the
result queue's count, which only stalls admission, and survivor 13 takes
the vertical taps in every cycle, which the held read data of a gated macro
hides until a table write. ``tb/fme_state_check.sv`` now checks the count
against the entries held and the taps against the reads, and both mutants
fail every bench run with it (``make bench-checks-bad``). The gate enable
mutants (tied to 1 or 0, test enable cut, read and write gates swapped) fail
the macro clock check or the bench, and those that drop ``scan_mode`` from a
register file's gate enable fail the wrapper bench alone, because no bench
run reads or writes a register file in scan mode.
