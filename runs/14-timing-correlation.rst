==========================================
Run 14: routed timing as sign-off reads it
==========================================

On run 13 the flow's final timing report and sign-off disagreed by 3 to 6 ps,
and the flow did not report the ``shift`` mode at all. Hold at FF read 14.9
ps in the flow and 11.5 ps in sign-off, and the 15 ps hold margin of the
routed repair was set to cover that gap. Run 14 is the flow of commit
b4a0811 in a build folder of its own, at 8 threads, followed by the whole
sign-off command with ``--record`` at 4 cores (49 minutes, 9.9 GB).

Cause
=====

The layout of run 13 was timed four ways to separate the causes. Each row of
the table below is a single source of difference.

=================================================== ===========================================
Difference                                          Seen on run 13
=================================================== ===========================================
The router's extraction against OpenRCX             15% more wire capacitance per net (median),
                                                    2% less resistance; in the router's timer,
                                                    hold at FF 14.9 ps with the router's SPEF
                                                    and 11.6 ps with sign-off's (sign-off 11.5)
The sign-off SDC helper in the router's timer       the port budgets took a register 10 ps
                                                    before the mean clock arrival, so
                                                    ``res_ready`` hold read 33.8 ps against 46.0
                                                    and ``ref_valid`` setup 11.0 against 13.1
Both corners in one session                         one mean clock arrival served SS and FF
The clock gates' conditional falling arc            in ``shift``, with SE held at 1, the gated
                                                    registers went untimed (seen on run 14's
                                                    layout: hold at SS 37.9 ps in the flow,
                                                    22.8 in sign-off)
=================================================== ===========================================

OpenRCX run on the routed DEF with the kit's via resistances gives a SPEF
equal to sign-off's below its date line.

Fix
===

The flow now extracts the routed stages from their DEF with OpenRCX
(``flow/extract.tcl``). The ECO stage reads that extraction of the routed
layout instead of extracting it again, and the final report is timed in six
OpenROAD sessions, one for each mode and corner, with the parasitics read
before the constraints (``flow/final_timing.tcl``). The sequential
libraries of those sessions are run-time copies without the condition on
the clock gates' falling clock arc, ten gates in each file. With the
difference gone, the hold margin of the routed repair is 8 ps. That is the 2
ps by which the router's timer may still read register paths apart from
sign-off, and 6 ps for the hold that flat timing at a top takes off a block.
The repair after the clock tree keeps its 15 ps margin on estimated wires.

Result
======

The flow's final report of run 14 equals sign-off's to the last digit in
every row. The table below gives both runs, in ps.

=========================== ======== ========= ======== ========= ===========
Check                       Run 13   Run 13    Run 14   Run 14    Gap, run 14
                            flow     sign-off  flow     sign-off
=========================== ======== ========= ======== ========= ===========
Setup, func, SS             +8.2     +13.1     +14.1    +14.1     0.0
Setup, func, TT             --       +114.5    +114.4   +114.4    0.0
Setup, func, FF             --       +162.6    +160.6   +160.6    0.0
Hold, func, SS              +36.5    +41.9     +22.8    +22.8     0.0
Hold, func, FF              +14.9    +11.5     +11.3    +11.3     0.0
Hold, shift, SS             --       +41.9     +22.8    +22.8     0.0
Hold, shift, FF             --       +11.5     +11.3    +11.3     0.0
Setup, shift, SS            --       +6,660    +6,660   +6,660    0.0
=========================== ======== ========= ======== ========= ===========

The worst hold at SS fell from 41.9 to 22.8 ps on a scan path into
``u_desc_queue.u_skid.out_data[3]``. The same path is the worst at FF
(11.3 ps), and with the smaller margin it carries fewer hold buffers. The hold buffers and their area are given below,
counted in the routed DEF (BUFx2 of the SRAM flavour, 0.073 um2 each).

============================== ============ ============
Hold buffers                   Run 13       Run 14
============================== ============ ============
Inserted after the clock tree  2,834        2,834
Inserted by the routed repair  3,585        1,837
Chains at endpoints            4            4
In the routed layout           6,405        4,666
Area in the routed layout      467 um2      340 um2
Standard-cell area, placed     17,547 um2   17,420 um2
============================== ============ ============

The routed layout holds fewer buffers than were inserted, because later
repair in the same stages removed or replaced some of them.

Lines from the sign-off report::

    PASS  slack        36 of 36 items passed
    PASS  goals        2 of 2 items passed
    figures: ... setup_slack_ns=0.014077 hold_slack_ns=0.011285 ...
    SIGNOFF PASS achillea_fme: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare in the clone that the run started
from. The other figures of sign-off moved little: workload power 278.3 mW,
static drop 1.68% (11.8 mV), clk mean arrival 334 ps at SS, skew 38.4 ps,
port skew 24.1 ps, wire length 820,218 um, router and DRC violations 0.

Not checked here: the clock trunk is still the tree builder's, and the
``shift`` mode is new to the flow's report, so no earlier run can be
compared with it. The project's checks passed on the same layout: clock skew 38.4 ps and
insertion 357.8 ps at SS, the instance audit (0 off the list among 262,994,
SLVT 4.42% of 117,325), the chain check, the shift through all 72 chains,
the four-state reset simulation, the equivalence of the routed netlist with
the RTL, and the read-back of the hand-off views. The flow was run a second
time from a clone of the commit, and its routed DEF and netlist came out
byte for byte the same.

.. image:: images/final.png
