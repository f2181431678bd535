=================
Achillea-FME runs
=================

.. sectnum::

Run table
=========

Every run that decided something is listed below, with its record. Up to
run 07 the slacks are at the SS corner on ``clk`` with ideal clocks, 5%
derates and the specified uncertainties, from the flow's report at
placement (run 08 after the clock tree), and hold is the worst hold slack
there. From run 09 on they are sign-off's on the routed layout: setup WNS and TNS at SS in ``func``, and
hold the worst over SS and FF in both modes. Overflow is that of the global
route, in gcell edges from run 09 on and in tracks before, and DRC is the
router's violation count. Cells are the synthesized standard cells, and the
area is the die's. A dash marks a figure that the run did not give, and
n/r one that it gave but the record did not keep.

==== ========= ========== ========= ========== ========= ======== ===== ========== ======== =========================
Run  Commit    Stage      WNS (ps)  TNS (ps)   Hold (ps) Overflow DRC   Cells      Area     Record
==== ========= ========== ========= ========== ========= ======== ===== ========== ======== =========================
01   47ee059   synthesis  --        --         --        --       --    94,252     --       `01-first-synthesis`_
02   47ee059   placement  -104.6    -1,093     +17       0        --    94,252     n/r      `02-first-placement`_
03   7cee2e4   placement  -40.9     -464       --        --       --    99,297     n/r      `03-05-rtl-timing`_
04   6157e4a   placement  -37.0     -235       --        --       --    99,296     n/r      `03-05-rtl-timing`_
05   a0d4c38   placement  -103.4    -1,476     +24       --       --    104,747    n/r      `03-05-rtl-timing`_
06   9736076   placement  -54.5     --         +17       17       --    104,664    57,715   `06-07-setup-repair`_
07   e8cb2f9   placement  +7.6      0          +24       22       --    104,658    57,715   `06-07-setup-repair`_
08   2ef48f9   clock tree +5.2      0          +7 (FF)   --       --    104,658    57,715   `08-first-clock-tree`_
09   11553c1   sign-off   +12.9     0          +0.05     0        0     104,658    57,715   `09-first-full-pass`_
10   a73ad65   sign-off   +10.5     0          +11.5     n/r      0     104,405    56,494   `10-second-sign-off`_
11   893873b   sign-off   +7.3      0          -0.76     n/r      0     104,405    56,494   `11-power-grid`_
12   d9360d2   sign-off   +6.7      0          +5.6      n/r      0     104,405    56,494   `12-first-pass`_
13   df4c1cb   sign-off   +13.1     0          +11.5     1        0     104,405    56,494   `13-final-layout`_
14   b4a0811   sign-off   +14.1     0          +11.3     1        0     104,405    56,494   `14-timing-correlation`_
15   dfcc57a   mutants    --        --         --        --       --    104,405    --       `15-mutant-survivors`_
16   655b32a   release    +14.1     0          +11.3     1        0     104,405    56,494   `16-release`_
17   dea6642   top trial  +6,651    0          +18.0     --       0     --         74,350   `17-top-trial`_
18   925b196   mutants    --        --         --        --       --    104,405    --       `18-mutant-proofs`_
19   86b7fbc   release    +14.1     0          +11.3     1        0     104,405    56,494   `19-release-1.0.1`_
20   85461d0   sign-off   +1.7      0          +9.1      5        0     103,213    56,494   `20-power-recovery`_
21   97eb360   release    +1.7      0          +9.1      5        0     103,213    56,494   `21-release-1.1`_
22   9e6cb8d   ECO        +0.6      0          +9.3      --       0     101,917    56,494   `22-frame-barrier-eco`_
23   d7cb623   release    +0.6      0          +9.3      --       0     101,917    56,494   `23-release-1.2`_
24   96738c0   spares     +2.4      0          +8.9      --       0     101,917    56,494   `24-spare-database`_
25   96738c0   metal ECO  +3.9      0          +8.9      --       0     104,740    56,494   `25-revision-b`_
==== ========= ========== ========= ========== ========= ======== ===== ========== ======== =========================

The worst paths and the clk tree of run 14's layout are recorded in
`14-worst-paths`_. Run 17 is the trial top laid out from the views of run
16. Its slacks are the top's in ``shift`` (setup at SS, hold the worst of
SS and FF), its DRC count is that of the corrected abstract (52 with the
abstract of release 1.0), and its area is the top die's. Run 20 is the power recovery of release 1.1; its row gives the final
layout, whose sign-off run failed only DRC and LVS on a stale GDS, and its
record gives the trials before it. Run 22 is the frame barrier of release
1.2, an ECO on run 21's layout. Its cells are the patched synthesis that
equivalence compares with, and it has no global route of its own. Run 23 is
release 1.2: both configurations, the block and the ECO, signed off under
the release bars from one clean clone; its row gives the ECO's figures.
Run 24 is the spare database of release 1.3, a placement ECO on run 23's
layout, and run 25 is revision B, a metal-only ECO on run 24's layout. Both
were signed off on the work build, with ``--record`` and the normal bars;
run 24's cells are release 1.2's patched synthesis, and run 25's the
synthesis of both patches.

Runs 08 to 19 ran outside CI, which takes the flow through routing on every
landing. Runs 09 to 14, 16 and 19 are whole sign-off runs, and runs 16 and
19 are releases 1.0 and 1.0.1, with the same layout. Run 12 passed with
always-enabled gates at the ungated clock taps, and run 13 signs off the
layout with buffers there. Run 14 times the routed layout as sign-off does
and repairs hold to a smaller margin. ``signoff.csv`` holds run 14's main
figures; it is written by the sign-off command with ``--record``, and its
check holds later runs to them.

.. _01-first-synthesis: 01-first-synthesis.rst
.. _02-first-placement: 02-first-placement.rst
.. _03-05-rtl-timing: 03-05-rtl-timing.rst
.. _06-07-setup-repair: 06-07-setup-repair.rst
.. _08-first-clock-tree: 08-first-clock-tree.rst
.. _09-first-full-pass: 09-first-full-pass.rst
.. _10-second-sign-off: 10-second-sign-off.rst
.. _11-power-grid: 11-power-grid.rst
.. _12-first-pass: 12-first-pass.rst
.. _13-final-layout: 13-final-layout.rst
.. _14-timing-correlation: 14-timing-correlation.rst
.. _14-worst-paths: 14-worst-paths.rst
.. _15-mutant-survivors: 15-mutant-survivors.rst
.. _16-release: 16-release.rst
.. _17-top-trial: 17-top-trial.rst
.. _18-mutant-proofs: 18-mutant-proofs.rst
.. _19-release-1.0.1: 19-release-1.0.1.rst
.. _20-power-recovery: 20-power-recovery.rst
.. _21-release-1.1: 21-release-1.1.rst
.. _22-frame-barrier-eco: 22-frame-barrier-eco.rst
.. _23-release-1.2: 23-release-1.2.rst
.. _24-spare-database: 24-spare-database.rst
.. _25-revision-b: 25-revision-b.rst
