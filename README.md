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

Release 1.2 adds a frame barrier, so that the firmware can load the next
frame's tables without refused accesses while descriptors keep arriving
(descriptor bit 55, CONTROL `hold` at 0x000C, STATUS bit 2 `held`; see
`doc/interface.rst`). It is a functional ECO on release 1.1's routed
database: the release 1.1 RTL, constraints, bench and flow are unchanged and
`make final` still builds release 1.1's routed DEF byte for byte, while the
RTL and bench changes are patches in `eco/` and the ECO stage adds 12 flops
and 56 gates with no start cell moved or removed (run 22). Both sign-off
configurations, the block (`signoff/achillea_fme.toml`, release 1.1's
layout) and the ECO (`signoff/achillea_fme_eco.toml`), are built and
signed off by `make release`. Release 1.2 is signed off: on a clean clone
of commit d7cb623 (tag `v1.2`), `make release` passed every own check of
both configurations and gave SIGNOFF PASS under the release bars for each
(run 23).

Release 1.1 is signed off (run 21, commit 97eb360). It gates every macro
clock pin and two register groups by access, and takes the workload's power
from 278.3 to 146.7 mW. The outline is frozen.

The table below gives the targets against the figures of release 1.1 (runs 21 and 23) and of the release 1.2 ECO layout (runs 22 and 23).

| Target | Limit | Release 1.1 | Release 1.2 ECO | Source |
|---|---|---|---|---|
| Throughput, 8x8 blocks | at most 360 cycles a block | 323 | 323 | bench `workload` |
| Throughput, 32x32 blocks | recorded | 316 cycles an 8x8 tile | 316 | bench `large` |
| Stage turnaround | at most 4 cycles | 4 | not changed by the ECO | bench checker, `make bench-checks` |
| Barrier start after `hold` is cleared | at most 10 clk cycles (specification) | -- | 4 to 10 seen from the ports | bench, four-part run |
| Setup, func, SS / TT / FF | 0 ps | +1.7 / +104.4 / +157.9 ps | +0.6 / +104.7 / +158.0 ps | sign-off |
| Setup, shift, SS | 0 ps | +6.54 ns | +6.54 ns | sign-off |
| Hold, SS and FF, both modes | 0 ps | +37.5 (SS), +9.1 (FF) ps | +35.8 (SS), +9.3 (FF) ps | sign-off |
| TNS, every mode and corner | 0 | 0 | 0 | sign-off |
| New crossings, SS / FF | within one clk period | -- | +503.8 / +617.0 ps (`hold_send`) | `make eco-crossings` |
| clk skew, SS | 60 ps | 26.6 ps | 26.6 ps | `make check-clock`, `make eco-check-clock` |
| clk insertion, SS | 380 ps | 323.4 (latest pin), 307 (mean) ps | 323.0, 306 ps | the same, sign-off |
| Power, sustained workload | at most 230 mW (goal) | 146.7 mW | 146.7 mW | sign-off goals |
| Static IR drop | 3% per rail | 1.56% (10.9 mV) | 1.56% (10.9 mV) | sign-off |
| Router and DRC violations | 0 | 0 | 0 | flow and sign-off |
| Off-list instances, routed | 0 | 0 of 259,521 | 0 of 259,649 | `make audit`, `make eco-audit` |
| SLVT share, routed | at most 28% | 3.69% | 3.68% | the same |
| Die area | at most 56,500 um2, 1.4:1 | 56,494 um2 (281.232 x 200.880 um) | frozen, the same | sign-off goals and frozen check |
| ECO cells moved / removed / added | 0 / 0 / at most 68 (own goals) | -- | 0 / 0 / 68 | sign-off goals |
| ECO nets rerouted | at most 150 (own goal) | -- | 141 | sign-off goals |
| Cells, synthesized | about 85,000 planned | 103,213 | 101,917 (patched RTL) | sign-off |
| Timing models against the layout | 5 ps or 2% | 0.6 ps at most | 0.6 ps at most | `make check-views`, `make eco-check-views` |
| Model output load limits | within the layout's | 36.7 to 149.1 fF at SS | 36.7 to 149.1 fF, within 0.1 fF of release 1.1 | the same |
| Trial top from the views | 0 violations, every pin reached | 0 violations, 563 of 563 pins | passes (run 23) | `make top-trial`, `make eco-top-trial` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, release bars (runs 21 and 23) | SIGNOFF PASS, release bars (run 23) | sign-off |

## Closed and open

Closed in release 1.2: the frame barrier, as
an ECO on the signed-off layout with its own sign-off configuration, goals
and frozen table (runs 22 and 23). The patched bench covers frames streamed across barriers with table
updates between them, back-to-back CONTROL writes and reads, a quick clear
and set of `hold` at swept phases, and either reset while held (review rows
R33 to R37). The release 1.1 runs give the same results and cycles on the
patched RTL (`make eco-bench-compare`), but for the register test, which
changes at 0x000C.

Closed in release 1.1: the workload's power is 146.7 mW against the goal of
230 mW (278.3 mW in release 1.0), with every macro clock pin gated by its
port's access and two register groups gated (runs 20 and 21). The timing
models give each output the load at which it meets its slew limit.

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
- The locked bench's own bound-check list (`tb/fme_bound_checks.f`) fails,
  and stays as a listed miss: `make bench-bound` runs it on every bench run
  of the release 1.1 design, and passes only while every run fails on the
  gates that open for table writes and fills while the engine is quiet (the
  four coefficient macros, the table, and in one run the window and original
  macros) and on its gate count (46 against 6), never on a lane or SATD
  gate. Its count of six gates and its rule that every gate is closed at
  rest do not hold with the macro gates. `tb/fme_gated_checks.f` checks the
  lane and SATD gates as before.
- No bench run reads or writes a register file in scan mode, so the
  `scan_mode` term of their gate enables is tested by the wrapper bench
  alone.
- Setup at SS is +1.7 ps in release 1.1 and +0.6 ps on the ECO layout,
  limited by the descriptor port paths behind their hold buffers. The ECO
  does not touch those paths; its new flops load eight clock leaves, which
  moves the mean clock arrival that the port budgets count from. The margin steps that run 14 named (cloning the coefficient
  decode, splitting the H-to-V write enable) were not taken, since neither
  path is the worst.
- The drop analysis adds the specified macro powers to the macros' Liberty
  power; the grid passes with that.
- The SRAM macros have typical timing views only, so every figure on a macro
  path is an estimate.
- No top clock tree was built, and the trial top's GDS went through no DRC
  or LVS.
- The ECO's gates load existing flops whose outputs also reach ports (the
  clk reset synchronizer, `desc_hold`, the AHB response flops), so the
  ECO's models give later clock-to-output than release 1.1's: `desc_ready`
  by 32.6 ps at SS (20.8 at TT, 14.8 at FF), the other clk outputs by 10 to
  14 ps, `ahb_hrdata` by up to 43 ps, and AHB input setup by up to 177 ps
  (`make eco-model-compare`). Every port keeps its budget in sign-off. A
  buffer beside each of those flops would take most of it back, at one
  more cell each; it was not done.
- The tightest new path, from `held` into the table's access check, has
  11.8 ps at SS.
- From the ports the bench sees the barrier descriptor's start only as a
  bound: the lower bound is checked against 10 clk cycles and the upper one
  (10 cycles, by the first descriptor taken with a full queue) is printed.
  The case of `hold` cleared while a table access is performed cannot be
  made from one in-order AHB master, and RTL simulation cannot show two
  synchronizer flops resolving an hclk cycle apart (R37).
- The release 1.1 bench's register run stops at its first 0x000C access on
  the patched RTL, so that run is compared only up to there.
- Scan chains 0 and 33 read inverted at `scan_out` against release 1.1,
  because each gained an odd number of flops; the shift simulation reads the
  ECO's chain report.
- The tags of the releases are in the project's repository; a clone that
  does not fetch tags finds each release by the commit that this file names.

## Release 1.2

Release 1.2 is commit d7cb623 (tag `v1.2`), recorded in
`runs/23-release-1.2.rst`, with the ECO in `runs/22-frame-barrier-eco.rst`.
`make release` on a clean clone of it gave SIGNOFF PASS under the release
bars for both configurations, one after the other, in 130 minutes.
It adds the frame barrier of `doc/interface.rst` by the patches
`eco/barrier_rtl.patch` and `eco/barrier_bench.patch`, which make applies to
a copy in `build/eco/src`, and by the ECO stage `eco/barrier.tcl` on release
1.1's routed database. The ECO has its own sign-off configuration,
`signoff/achillea_fme_eco.toml`, with the same limits, its own goals and a
frozen table that keeps the ports, pins, pin order, outline and placement of
release 1.1. Its views (`make eco-handoff`) have release 1.1's abstract byte
for byte. Releases 1.1 and 1.0.1 stay buildable from their tags.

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

It runs `signoff run signoff/achillea_fme.toml --only lock,design,bench,coverage`;
`make eco-test` does the same for the ECO configuration.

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
| `make eco-test` | sign-off's lock, design and bench checks of the ECO configuration |
| `make eco-bench`, `make eco-bench-compare` | the patched bench, and the release 1.1 runs on both RTLs |
| `make eco-synth`, `make eco-layout` | synthesis of the patched RTL, and the ECO stage on the routed layout |
| `make eco-paths`, `make eco-crossings` | the touched paths before and after, and the new crossings |
| `make eco-check-layout`, `make eco-audit`, `make eco-check-clock` | the routed checks on the ECO layout |
| `make eco-equiv`, `make eco-scan-shift`, `make eco-reset-x` | equivalence with the patched synthesis, and the netlist simulations |
| `make eco-handoff`, `make eco-check-views`, `make eco-lef-compare`, `make eco-model-compare` | the ECO's views, read back and compared with release 1.1's |
| `make bench-bound` | the release 1.0 bound-check list, a listed miss |
| `make signoff` | everything above to GDS and the views, then the whole sign-off command on both configurations |
| `make release` | the same with the release bars |

Each own check has a `-bad` target, or a case under `tests/cases/`, on which
it must fail. `.ci/run` is the CI script; it runs the bench checks, the flow
through routing, the GDS, the views, the ECO through routing with its
checks, and the checks above except the whole sign-off runs and the ECO's
views.

The sign-off command is the project's sign-off; what it does not pass is
listed in `signoff/pending`, which is empty.
