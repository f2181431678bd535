=============
Release notes
=============

Each release is a commit of this repository with a local tag, and each
stays buildable from its commit: ``make final`` on any later commit still
gives release 1.1's routed DEF byte for byte, and the later stages start
from it. The run records in ``runs/`` hold the figures; this document says
what each release changed.

Release 1.3
===========

Release 1.3 adds spare cells to the tape-out database, and then makes
revision B as a metal-only ECO on those spares.

- The spare database (configuration ``achillea_fme_spare``,
  ``eco/spare.tcl``, run 24) is a placement ECO on release 1.2's routed
  layout after fill: 2,225 spare cells in 108 grid groups and 7 dense
  groups, with 115 scan enable buffers, on free sites with every start cell
  locked. Its function is release 1.2's. The same stage takes back the clock
  to output that release 1.2 gave away on the clk outputs.
- Revision B (configuration ``achillea_fme_metal``, ``eco/revision_b.tcl``,
  run 25) returns the frame barrier in the result (result bit 47) and reads
  revision 1 in CONFIG bits 7:4. Its RTL and bench changes are the patches
  ``eco/result_barrier_rtl.patch`` and ``eco/result_barrier_bench.patch``,
  applied after release 1.2's. The stage uses 49 spares and adds, moves,
  removes or resizes no cell; only the touched nets are routed again, with
  every other wire held.
- The hand-off views of release 1.3 are revision B's (``make
  metal-handoff``).

Release 1.2
===========

Release 1.2 is commit d7cb623 (tag ``v1.2``), recorded in
``runs/23-release-1.2.rst``, with the ECO in
``runs/22-frame-barrier-eco.rst``. ``make release`` on a clean clone of it
gave SIGNOFF PASS under the release bars for both of its configurations,
one after the other, in 130 minutes.

It adds the frame barrier of ``doc/interface.rst`` (descriptor bit 55,
CONTROL ``hold`` at 0x000C, STATUS bit 2 ``held``), so that the firmware can
load the next frame's tables without refused accesses while descriptors keep
arriving. The patches ``eco/barrier_rtl.patch`` and
``eco/barrier_bench.patch`` are applied to a copy in ``build/eco/src``, and
the ECO stage ``eco/barrier.tcl`` adds 12 flops and 56 gates to release
1.1's routed database with no start cell moved or removed. The ECO has its
own sign-off configuration, ``signoff/achillea_fme_eco.toml``, with the same
limits, its own goals and a frozen table that keeps the ports, pins, pin
order, outline and placement of release 1.1. Its views (``make
eco-handoff``) have release 1.1's abstract byte for byte.

The patched bench covers frames streamed across barriers with table updates
between them, back-to-back CONTROL writes and reads, a quick clear and set
of ``hold`` at swept phases, and either reset while held (review rows R33 to
R37). The release 1.1 runs give the same results and cycles on the patched
RTL (``make eco-bench-compare``), but for the register test, which changes
at 0x000C.

Release 1.1
===========

Release 1.1 is commit 97eb360 (tag ``v1.1``), recorded in
``runs/21-release-1.1.rst``, with the power work in
``runs/20-power-recovery.rst``. The RTL gates every macro clock pin by
access and the table and tile registers by their loads, through
``fme_clock_gate``, and changes no function: the locked bench passes as it
is, with 323 cycles a block. Power on the workload fell from 278.3 to
146.7 mW, 126.4 mW of it in the macros and 4.3 mW in the register gates.
The clock tree hangs the macro gates on its trunk, and the routed ECO can
take off hold buffers that late paths no longer need. The timing models
carry per-corner output load limits, the load at which each output meets
its slew limit. The outline is frozen from this release on.

Release 1.0.1
=============

Release 1.0.1 is commit 86b7fbc (tag ``v1.0.1``), recorded in
``runs/19-release-1.0.1.rst``. It changes the hand-off views and the checks,
not the layout. The abstract opens each pin's layer from the pin to the
block edge, and the abstract as 1.0 wrote it is kept beside it as
``achillea_fme_covered.lef``. ``make top-trial`` lays out, routes and times
a top from the views, ``make mutant-proofs`` reruns the mutant proofs, and
the ``flight_bound`` assertion holds the design to three blocks in flight.
No RTL change reaches the netlist, and the routed DEF is byte for byte the
one that release 1.0's commit 655b32a builds (run 16's layout).

Release 1.0
===========

Release 1.0 is commit 655b32a (tag ``v1.0``), recorded in
``runs/16-release.rst``. ``make handoff`` builds the views from it: GDS,
LEF, the routed netlist, a timing model and SPEF for SS, TT and FF, and the
SDC of both modes. ``make cell-list`` writes the approved cell list for the
top.
