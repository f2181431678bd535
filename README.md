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

Release 1.0 is signed off. `make release` on a clean clone of the release
commit 655b32a, with an empty home folder, rebuilt the block from RTL to
GDS, ran every project check and the hand-off views' read-back, and ran the
sign-off command with the release bars: **SIGNOFF PASS**, with nothing open
(run 16, 37 minutes). The outline is frozen, and the RTL with it.

The table below gives the targets against the figures of run 16.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, 8x8 blocks | at most 360 cycles a block | 323 | bench `workload` |
| Throughput, 32x32 blocks | recorded | 316 cycles an 8x8 tile | bench `large` |
| Stage turnaround | at most 4 cycles | 4 | bench checker, `make bench-checks` |
| Setup, func, SS / TT / FF | 0 ps | +14.1 / +114.4 / +160.6 ps | sign-off |
| Setup, shift, SS | 0 ps | +6.66 ns | sign-off |
| Hold, SS and FF, both modes | 0 ps | +22.8 (SS), +11.3 (FF) ps | sign-off |
| TNS, every mode and corner | 0 | 0 | sign-off |
| clk skew, SS | 60 ps | 38.4 ps | `make check-clock` |
| clk insertion, SS | 380 ps | 357.8 (latest pin), 334 (mean) ps | `make check-clock`, sign-off |
| Static IR drop | 3% per rail | 1.68% (11.8 mV) | sign-off |
| Router and DRC violations | 0 | 0 | flow and sign-off |
| Off-list instances, routed | 0 | 0 of 262,994 | `make audit` |
| SLVT share, routed | at most 28% | 4.42% | `make audit` |
| Die area | at most 56,500 um2, 1.4:1 | 56,494 um2 (281.232 x 200.880 um) | sign-off goals |
| Cells, synthesized | about 85,000 planned | 104,405 | sign-off |
| Timing models against the layout | 5 ps or 2% | 0.6 ps at most | `make check-views` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, release bars | sign-off |

## Closed and open

Closed in this release: the flow's routed timing equals sign-off's in every
mode and corner (run 14), hold is repaired to an 8 ps margin on sign-off's
extraction, the hand-off views are read back as a top would read them, the
stage turnaround is measured, and every RTL assertion holds from the first
reset on, so every bench run also passes from all-ones and random power-up
states.

Still open:

- The clock trunk is the tree builder's. No trunk is hand-built, and the
  double width and spacing rule does not keep it on M6 and M7; it also
  covers the ungated tree below the tap buffers.
- The ungated clock taps are buffers, not the planned always-enabled gates,
  because the equivalence check could not settle a routed netlist with those
  gates (`tools/README.rst`).
- Two mutants survive (102 and 107, control logic) with neither a killing
  test nor a proof (run 15). Sign-off's mutant table still shows five
  survivors, because the checker that kills mutant 0 is bound inside the
  design, which sign-off's bench may not do.
- The drop analysis adds the specified macro powers to the macros' Liberty
  power, 9.2 mW for each register file; the grid passes with that.
- The SRAM macros have typical timing views only, so every figure on a macro
  path is an estimate.
- No top has read the views. Pin access by a top router and a top grid's
  connection to the M9 straps were not tried.

## Release 1.0

Release 1.0 is commit 655b32a (tag `v1.0`). Its run record is
`runs/16-release.rst`. `make handoff` builds the views from it: GDS, LEF,
the routed netlist, a timing model and SPEF for SS, TT and FF, and the SDC
of both modes. `make cell-list` writes the approved cell list for the top.

## Building and testing

The project needs the machine's installed tools: `signoff` (the sign-off
command), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator and `tclsh`. `build/` is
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
| `make check-views` | the timing models against the routed netlist, and the abstract against GDS, netlist and models |
| `make cell-list` | the approved cell list from the installed Liberty and LEF |
| `make early` | sign-off's early checks on the placed design |
| `make check-floorplan` | outline, macros, pins, taps and scan chains |
| `make check-clock CLOCK_DEF_STAGE=final` | clk skew and insertion on the routed layout at SS, FF and TT |
| `make check-layout` | unrouted nets, router violations, supplies and slack against `signoff/pending` |
| `make audit` | the instance audit of the routed layout |
| `make scan-shift`, `make reset-x` | the netlist simulations: shift through every chain, and the four-state reset |
| `make equiv` | equivalence of the routed netlist with the RTL |
| `make path-report`, `make clock-regions`, `make clock-picture` | worst paths by group, clk insertion by region, and the clk tree picture |
| `make ir-estimate` | the flow's own static drop estimate |
| `make signoff` | everything above to GDS and the views, then the whole sign-off command |
| `make release` | the same with the release bars |

Each own check has a `-bad` target, or a case under `tests/cases/`, on which
it must fail. `.ci/run` is the CI script; it runs the bench checks, the flow
through routing, the GDS, the views and the checks above except the whole
sign-off run, which takes about 30 minutes and up to 36 GB.

The sign-off command is the project's sign-off; what it does not pass is
listed in `signoff/pending`, which is empty.
