=================
Achillea-FME runs
=================

.. sectnum::

Run table
=========

Every run that decided something is listed below, with its record. Slacks
are at the SS corner on ``clk`` with ideal clocks, 5% derates and the
specified uncertainties, from the flow's own report at placement; hold is
the worst hold slack there. Overflow is that of the global-route estimate
after its extra passes, in tracks. Cells are the synthesized standard cells.

==== ========= ========== ========= ========== ======== ======== ===== ========== =========================
Run  Commit    Stage      WNS (ps)  TNS (ps)   Hold     Overflow DRC   Cells      Record
==== ========= ========== ========= ========== ======== ======== ===== ========== =========================
01   47ee059   synthesis  --        --         --       --       --    94,252     `01-first-synthesis`_
02   47ee059   placement  -104.6    -1,093     +17      0        --    94,252     `02-first-placement`_
03   7cee2e4   placement  -40.9     -464       --       --       --    99,297     `03-05-rtl-timing`_
04   6157e4a   placement  -37.0     -235       --       --       --    99,296     `03-05-rtl-timing`_
05   a0d4c38   placement  -103.4    -1,476     +24      --       --    104,747    `03-05-rtl-timing`_
06   9736076   placement  -54.5     --         +17      17       --    104,664    `06-07-setup-repair`_
07   e8cb2f9   placement  +7.6      0          +24      22       --    104,658    `06-07-setup-repair`_
08   2ef48f9   clock tree +5.2      0          +7 (FF)  --       --    104,658    `08-first-clock-tree`_
==== ========= ========== ========= ========== ======== ======== ===== ========== =========================

No run has reached routing yet, so no DRC count exists. Run 08 is a trial of
the clock tree stage outside CI.

.. _01-first-synthesis: 01-first-synthesis.rst
.. _02-first-placement: 02-first-placement.rst
.. _03-05-rtl-timing: 03-05-rtl-timing.rst
.. _06-07-setup-repair: 06-07-setup-repair.rst
.. _08-first-clock-tree: 08-first-clock-tree.rst
