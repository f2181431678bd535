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
after its extra passes. Area is the standard-cell area of the netlist.

==== ========= ========== ========= ========== ======== ======== ===== ========== =========================
Run  Commit    Stage      WNS (ps)  TNS (ps)   Hold     Overflow DRC   Cells      Record
==== ========= ========== ========= ========== ======== ======== ===== ========== =========================
01   47ee059   synthesis  --        --         --       --       --    94,252     `01-first-synthesis`_
02   47ee059   placement  -104.6    -1,093     +17      0        --    94,252     `02-first-placement`_
03   7cee2e4   placement  -40.9     -464       --       --       --    99,297     `03-05-rtl-timing`_
04   6157e4a   placement  -37.0     -235       --       --       --    99,296     `03-05-rtl-timing`_
05   a0d4c38   placement  -103.4    -1,476     +24      --       --    104,747    `03-05-rtl-timing`_
==== ========= ========== ========= ========== ======== ======== ===== ========== =========================

No run has reached the clock tree or routing yet, so no DRC count exists.

.. _01-first-synthesis: 01-first-synthesis.rst
.. _02-first-placement: 02-first-placement.rst
.. _03-05-rtl-timing: 03-05-rtl-timing.rst
