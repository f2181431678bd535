=====================================
Run 13: SIGNOFF PASS, buffers at taps
=====================================

The flow of commit df4c1cb ran in the project's build folder at 8 threads
(synthesis to fill in about 5 minutes, then the GDS merge), with buffers in
place of the always-enabled gates at the ten ungated clock taps and the
hold chains of the ECO stage. The whole sign-off command then ran with
``--record`` (26.5 minutes) and wrote ``runs/signoff.csv``.

Lines from the report::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    figures: power_mw=278.41 setup_slack_ns=0.01309 hold_slack_ns=0.011487 die_area_um2=56494 wire_length_um=8.2196e+05
    SIGNOFF PASS achillea_fme: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's figures for the run are given below, with run 12's for the same
flow with gates at the taps.

================================ ============ ============ ===================
Figure                           Run 12       Run 13       Limit
================================ ============ ============ ===================
Setup WNS, func, SS              +6.7 ps      +13.1 ps     0
Setup WNS, func, TT              --           +114.5 ps    0
Setup WNS, func, FF              --           +162.6 ps    0
Hold WNS, both modes, SS         +42.0 ps     +41.9 ps     0
Hold WNS, both modes, FF         +5.6 ps      +11.5 ps     0
Setup WNS, shift, SS             +6.66 ns     +6.66 ns     0
clk insertion (mean arrival)     318 ps       334 ps       380 ps
clk skew                         36.5 ps      38.4 ps      60 ps
Port skew                        23.6 ps      24.1 ps
Static drop                      1.68%        1.68%        3% per rail
Power, workload                  279.0 mW     278.4 mW
Router violations                0            0            0
Placed cells                     119,180      119,073
================================ ============ ============ ===================

The project's own checks ran on the same layout and passed. The clock check
(``make check-clock CLOCK_DEF_STAGE=final``) read 38.4 ps of skew and
357.8 ps of insertion at SS over every register and macro clock pin, 31.3
and 227.2 ps at FF, and 33.5 and 273.4 ps at TT; it takes the latest pin for
insertion, where sign-off gives the mean arrival. The instance audit found
no instance off the list among 265,255, and 5,181 SLVT cells among 119,073
counted (4.35%). The chain check, the shift through all 72 chains, the
four-state reset simulation, the routed results check and the equivalence
of the routed netlist with the RTL (28 s) passed. ``make handoff`` wrote the
views from this layout.

The CI script passed on a clean clone of commit 6b9d79d, whose flow is this
run's, with an empty home folder: 17 steps in 22 minutes, the flow through
routing and equivalence included, while this sign-off run used the machine
too.

``make signoff`` on a clean clone of commit a1b9346, with an empty home
folder, then rebuilt the level to GDS, ran the project's checks (all
passed) and the sign-off command, in 35 minutes. It gave the same figures
to the last digit and SIGNOFF PASS with the record check passing; the lock
check had nothing to compare in that clone.

Not checked here: the hand-built trunk of the clock plan does not exist (the
tree builder's buffers carry the trunk, whose double width and spacing rule
does not keep it on M6 and M7), and the views of ``make handoff`` were not
read back.

.. image:: images/final-13.png
