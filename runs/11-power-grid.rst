==================================
Run 11: power grid and a hold miss
==================================

Run 10's drop (13.96% on VDD, 14.16% on VSS) came from two causes. In the
drop analysis each register file draws 9.2 mW in 8.4 x 28 um (its Liberty
power, 7.7 mW in the workload, plus the specified 1.5 mW), several times
the density of the cells around it. And the last M9 strap stood at
x = 268 um and the last M7 strap at 264 um, so the result queue register
file (x = 274 to 282 um) and the cells beside it hung on 14 um of 0.288 um
M6. Elsewhere the M7 and M8 straps at 21.6 um left 15 to 38 mV in the M6
and M7 segments between feeds.

The grid changes are given below.

=========================== ====================== ===========================
Item                        Before                 After
=========================== ====================== ===========================
M7, M8, M9 strap pitch      21.6 um                10.8 um, widths unchanged
Register file grid          M5 at 2.7 um, shared   own mesh: M5 0.216 um at
                            with the SRAMs         1.35, M6 at 2.7, M7 at 4.2,
                                                   landing on the core M8
=========================== ====================== ===========================

The flow's own estimate (``make ir-estimate``, OpenROAD's solver with the
sign-off run's instance powers and the specified macro powers) read
97.7 mV and 99.1 mV on run 10's layout, the figures of sign-off, and 11.8
and 11.2 mV on the new grid. M7 signal wire fell from 77.8 to 75.0 mm and
the router still finished without violations.

The third full run (``signoff run --record``, on the layout of commit
893873b's flow, 22 minutes) passed 27 checks and failed one.

============ ================================================================
Check        Result
============ ================================================================
ir           passed, VDD and VSS each fed over 26 M9 pin shapes
slack        hold at FF -0.76 ps on one endpoint, in both modes
============ ================================================================

Lines from the report::

    PASS  ir           2 of 2 items passed, 1136 s
    fail hold/func/FF: -0.000762 ns (at least 0), u_seq.u_vertical.v_ld_slot[4]$_DFFE_PP_/QN to g_lane[1].u_lane.u_buffer.u_macro/raddr_in[3]; 1 of 39842 endpoints miss

The endpoint is a read address pin of a lane register file, whose model
asks 50 ps of hold. The flow's hold repair had stopped at +0.9 ps there
(RSZ-0064, unable to repair all hold checks within the 15 ps margin). The
ECO stage now gives every endpoint left under the margin, with 60 ps of
setup to spare, one more hold buffer before its pin. On the next layout
that was one endpoint, and the flow read +7.8 ps at FF. Run 12 is the full
run on that layout.
