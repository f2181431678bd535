===============================================
Run 12: first SIGNOFF PASS, with gates at taps
===============================================

The fourth full run (``signoff run --record``, 26 minutes) read the layout
of commit d9360d2's flow, with the extra hold buffer of the ECO stage and
the always-enabled clock gates at the ungated taps. Every check passed.

Lines from the report::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    figures: power_mw=278.96 setup_slack_ns=0.006701 hold_slack_ns=0.00556 die_area_um2=56494
    SIGNOFF PASS achillea_fme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures of the run are given below.

================================ ============ ==================================
Figure                           Value        Limit or note
================================ ============ ==================================
Setup WNS, func, SS              +6.7 ps      0
Hold WNS, func, SS               +42.0 ps     0
Hold WNS, func and shift, FF     +5.6 ps      0
Setup WNS, shift, SS             +6.66 ns     10 ns clock
clk insertion (mean arrival)     318 ps       380 ps
clk skew                         36.5 ps      60 ps
Port skew                        23.6 ps
Static drop                      1.68%        3% per rail (11.8 mV)
Power, workload                  279.0 mW     228.8 mW in the macros
Router violations                0
Placed cells                     119,180      without fill, taps and decap
Utilization                      66.3%        cells, taps and macros
================================ ============ ==================================

The layout was not kept as the final one. The project's own equivalence
check could not settle the routed netlist with the ten always-enabled gates
(section 2 of ``tools/README.rst``), so the next flow puts buffers at those
taps, and run 13 signs off that layout. The picture of this run is
``images/final-12.png``.
