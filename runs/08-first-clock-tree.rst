==============================
Run 08: first clock tree trial
==============================

The clock tree stage (``flow/cts.tcl``) was run once on a clean build of
commit 2ef48f9's flow, in a scratch build folder, and measured by
``scripts/clock_report.tcl`` over every register and macro clock pin, with
each pin's latency taken as the middle of its early and late arrival. The
stage took 46 s and 2.3 GB.

The tree uses LVT buffers with clock wires estimated on M5. The 38 macro
clock pins were taken off the clock before the tree was built and joined
afterwards, each behind its own BUFx4 fed from the net of the nearest
ungated leaf buffer. Setup and hold were then repaired with listed cells,
the SRAM-flavour BUFx2 freed for hold only.

========================== ======== ======== ======== =======
Figure                     SS       FF       TT       Limit
========================== ======== ======== ======== =======
clk skew (ps)              69.7     48.3     56.0     60
clk insertion, max (ps)    404.4    257.4    310.6    380
clk insertion, mean (ps)   345.3    221.9    266.3
clk setup WNS (ps)         +5.2
clk hold WNS (ps)          +33.1    +7.0
Hold buffers               2,877
========================== ======== ======== ======== =======

The tree misses both clock limits at SS, and the latest pin at every corner
is a window macro's clock (``u_window.g_buffer[1].g_bank[3]``): the macro
buffers hang one level too deep for the columns furthest from the
south-east entry. No trunk was built yet, the six clock gates stand where
placement left them, and no always-enabled gates exist at the ungated taps.
These were left to the later clock tree runs. The figures rest on placement
estimates, not extracted wires.
