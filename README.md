# Achillea-FME

Achillea-FME is the fractional motion estimation unit of an AV2-class video
encoder. For each prediction block (8x8 to 32x32 luma samples, worked as 8x8
tiles) it refines the integer motion vector to quarter-sample precision and
chooses the interpolation filter set, by 12-tap separable interpolation and a
4x4 SATD plus rate cost over a half-sample ring, a quarter-sample ring and
three alternative filter sets. One unit serves one encode pipe at 1.40 GHz,
one 8x8 block per 360 cycles. It is hardened flat on ASAP7 with 32 SRAM
macros and the yield-approved cell list.

![Routed layout](runs/images/final.png)

The documents are in `doc/`: the specification (`specification.rst`), the
ports, registers and reset behaviour (`interface.rst`), the unit interfaces
(`units.rst`), the plan review (`design_review.rst`) and the integration
notes with the hand-off views (`integration.rst`). Runs are recorded in
`runs/`.

## Status

Release 1.1 is signed off. It gates every macro clock pin and two register
groups by access, with no change of function, and takes the workload's
power from 278.3 to 146.7 mW at the same clock, outline, cell list and 323
cycles a block. `make release` on a clean clone of the release commit, with
an empty home folder and the locked limits beside it, rebuilt the block from
RTL to GDS, ran every project check, the mutant proofs, the hand-off views'
read-back and the trial top, and ran the sign-off command with the release
bars: **SIGNOFF PASS**, with nothing open (run 21, commit 97eb360, 73
minutes). The outline is frozen.
Release 1.0.1 stays buildable from its tag.

The table below gives the targets against the figures of run 21.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, 8x8 blocks | at most 360 cycles a block | 323 | bench `workload` |
| Throughput, 32x32 blocks | recorded | 316 cycles an 8x8 tile | bench `large` |
| Stage turnaround | at most 4 cycles | 4 | bench checker, `make bench-checks` |
| Setup, func, SS / TT / FF | 0 ps | +1.7 / +104.4 / +157.9 ps | sign-off |
| Setup, shift, SS | 0 ps | +6.54 ns | sign-off |
| Hold, SS and FF, both modes | 0 ps | +37.5 (SS), +9.1 (FF) ps | sign-off |
| TNS, every mode and corner | 0 | 0 | sign-off |
| clk skew, SS | 60 ps | 26.6 ps | `make check-clock` |
| clk insertion, SS | 380 ps | 323.4 (latest pin), 307 (mean) ps | `make check-clock`, sign-off |
| Power, sustained workload | at most 230 mW (goal) | 146.7 mW (278.3 in release 1.0) | sign-off goals |
| Static IR drop | 3% per rail | 1.56% (10.9 mV) | sign-off |
| Router and DRC violations | 0 | 0 | flow and sign-off |
| Off-list instances, routed | 0 | 0 of 259,521 | `make audit` |
| SLVT share, routed | at most 28% | 3.69% | `make audit` |
| Die area | at most 56,500 um2, 1.4:1 | 56,494 um2 (281.232 x 200.880 um) | sign-off goals |
| Cells, synthesized | about 85,000 planned | 103,213 | sign-off |
| Timing models against the layout | 5 ps or 2% | 0.6 ps at most | `make check-views` |
| Model output load limits | within the layout's | 36.7 to 149.1 fF at SS, at most 0.007 fF over | `make check-views` |
| Trial top from the views | 0 violations, every pin reached | 0 violations, 563 of 563 pins (run 21) | `make top-trial` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, release bars | sign-off |

## Closed and open

Closed in release 1.1: the workload's power is 146.7 mW against the goal of
230 mW (278.3 mW in release 1.0). Every macro clock pin is gated by its
port's access (38 gates), and the rate and lambda tables and the cost unit's
original tiles have register gates, with the clock skew and insertion
within their limits and every other figure met (runs 20 and 21). The timing
models now give each output the load at which it meets its slew limit at
that corner, and `make check-views` compares them with the layout.

Still open:

- The clock trunk is the tree builder's. No trunk is hand-built, and the
  double width and spacing rule does not keep it on M6 and M7; it also
  covers the ungated tree below the tap buffers.
- The ungated clock taps are buffers, not the planned always-enabled gates,
  because the equivalence check could not settle a routed netlist with those
  gates (`tools/README.rst`).
- This kit streams no layer above M9, so no top fed the block's straps from
  above. Fed at their ends alone, as the trial top does, the straps would
  drop far over the 3% (an estimate from release 1.0's geometry), so a chip
  must land bumps or a redistribution layer on them, within the 1.44% that
  the block leaves. No top drop analysis was run.
- The proofs of mutants 102 and 107 run on the open formal tools, because
  the equivalence check gave no answer on 102 and takes no assumption for
  107. The in-flight bound of three is asserted in every bench run but not
  proved. Sign-off's mutant table counts seven survivors (0, 2, 7 and 13 of
  30, and 102, 104 and 107 of 20), as sign-off counts them; each has a bound
  checker that catches it or a proof.
- The locked bench's own bound-check list (`tb/fme_bound_checks.f`) is no
  longer run: its count of six gates and its rule that every gate is closed
  at rest do not hold with the macro gates. `tb/fme_gated_checks.f` runs the
  same turnaround checker and checks the lane and SATD gates as before.
- No bench run reads or writes a register file in scan mode, so the
  `scan_mode` term of their gate enables is tested by the wrapper bench
  alone.
- Setup at SS is +1.7 ps, limited by the descriptor port paths behind their
  hold buffers. The margin steps that run 14 named (cloning the coefficient
  decode, splitting the H-to-V write enable) were not taken, since neither
  path is the worst.
- The drop analysis adds the specified macro powers to the macros' Liberty
  power; the grid passes with that.
- The SRAM macros have typical timing views only, so every figure on a macro
  path is an estimate.
- No top clock tree was built, and the trial top's GDS went through no DRC
  or LVS.

## Release 1.1

Release 1.1 is commit 97eb360 (tag `v1.1`), recorded in
`runs/21-release-1.1.rst`, with the
power work in `runs/20-power-recovery.rst`. The RTL gates every macro clock
pin by access and the table and tile registers by their loads, through
`fme_clock_gate`, and changes no function: the locked bench passes as it
is, with 323 cycles a block. Power on the workload fell from 278.3 to
146.7 mW, 126.4 mW of it in the macros and 4.3 mW in the register gates.
The clock tree hangs the macro gates on its trunk, and the routed ECO can
take off hold buffers that late paths no longer need. The timing models carry
per-corner output load limits. Release 1.0.1 stays buildable from its tag
`v1.0.1`.

## Release 1.0.1

Release 1.0.1 is commit 86b7fbc (tag `v1.0.1`), recorded in
`runs/19-release-1.0.1.rst`. It changes the hand-off views and the checks,
not the layout. The abstract now opens each pin's layer from the pin to the
block edge, and the abstract as 1.0 wrote it is kept beside it as
`achillea_fme_covered.lef`. `make top-trial` lays out, routes and times a
top from the views, `make mutant-proofs` reruns the mutant proofs, and the
`flight_bound` assertion holds the design to three blocks in flight. No RTL
change reaches the netlist, and the routed DEF is byte for byte the one
that release 1.0's commit 655b32a builds (run 16's layout).

## Release 1.0

Release 1.0 is commit 655b32a (tag `v1.0`). Its run record is
`runs/16-release.rst`. `make handoff` builds the views from it: GDS, LEF,
the routed netlist, a timing model and SPEF for SS, TT and FF, and the SDC
of both modes. `make cell-list` writes the approved cell list for the top.

## Building and testing

The project needs the machine's installed tools: `signoff` (the sign-off
command), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator, Yosys with SymbiYosys
(two mutant proofs) and `tclsh`. `build/` is
where every result goes.

The test command, which CI runs:

    make test

It runs `signoff run signoff/achillea_fme.toml --only lock,design,bench,coverage`.

Other targets:

| Target | What it does |
|---|---|
| `make mutants` | sign-off's mutant check of the testbench |
| `make bench-checks`, `make bench-random` | bench runs with the bound checkers, and from all-ones and random power-up states |
| `make final` | the flow from synthesis through routing, the timing ECO, fill and the routed timing report |
| `make gds` | the GDS merge of the routed layout |
| `make handoff` | LEF, netlist, SDC of both modes, and timing model and SPEF for each corner |
| `make check-views` | the timing models against the routed netlist, and the abstract against GDS, netlist, models and pin access |
| `make top-trial` | a top laid out, routed and timed in shift from the views alone |
| `make top-limits` | the models' slew and load limits tried on the routed block |
| `make mutant-proofs` | the proofs of the mutants that sign-off's bench leaves alive |
| `make cell-list` | the approved cell list from the installed Liberty and LEF |
| `make early` | sign-off's early checks on the placed design |
| `make check-floorplan` | outline, macros, pins, taps and scan chains |
| `make check-clock CLOCK_DEF_STAGE=final` | clk skew and insertion on the routed layout at SS, FF and TT |
| `make check-layout` | unrouted nets, router violations, supplies and slack against `signoff/pending` |
| `make audit` | the instance audit of the routed layout |
| `make scan-shift`, `make reset-x` | the netlist simulations: shift through every chain, and the four-state reset |
| `make equiv` | equivalence of the routed netlist with the RTL |
| `make path-report`, `make clock-regions`, `make clock-picture` | worst paths by group in both modes, clk insertion by region, and the clk tree picture |
| `make ir-estimate` | the flow's own static drop estimate |
| `make signoff` | everything above to GDS and the views, then the whole sign-off command |
| `make release` | the same with the release bars |

Each own check has a `-bad` target, or a case under `tests/cases/`, on which
it must fail. `.ci/run` is the CI script; it runs the bench checks, the flow
through routing, the GDS, the views and the checks above except the whole
sign-off run, which takes about 75 minutes with the release bars (run 21).

The sign-off command is the project's sign-off; what it does not pass is
listed in `signoff/pending`, which is empty.
