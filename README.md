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

Sign-off gives **SIGNOFF PASS** on the routed layout of run 13 (commit
df4c1cb), in both modes at the SS, TT and FF corners, and the project's own
checks pass on it: clock skew and insertion, the instance audit, the chain
check, the shift through every chain, the four-state reset simulation and
the equivalence of the routed netlist with the RTL. `make signoff` on a
clean clone of commit a1b9346 rebuilt the layout to GDS, ran those checks
and the sign-off command, and gave the same figures and SIGNOFF PASS in 35
minutes. The outline is proposed for RTL freeze.

The table below gives the targets against the measured figures.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, 8x8 blocks | at most 360 cycles a block | 323 | bench `workload`, run 13 |
| Throughput, 32x32 blocks | recorded | 316 cycles an 8x8 tile | bench `large`, run 13 |
| Setup, func, SS | 0 ps | +13.1 ps | sign-off, run 13 |
| Hold, SS and FF, both modes | 0 ps | +11.5 ps (FF) | sign-off, run 13 |
| clk skew, SS | 60 ps | 38.4 ps | `make check-clock`, run 13 |
| clk insertion, SS | 380 ps | 357.8 (latest pin), 334 (mean) ps | `make check-clock`, run 13 |
| Static IR drop | 3% per rail | 1.68% (11.8 mV) | sign-off, run 13 |
| Router violations | 0 | 0 | flow and sign-off, run 13 |
| Off-list instances, routed | 0 | 0 of 265,255 | `make audit`, run 13 |
| SLVT share, routed | at most 28% | 4.35% | `make audit`, run 13 |
| Cells, synthesized | 170,000 ceiling, about 85,000 planned | 104,405 | sign-off, run 13 |
| Outline | 1.4:1 at 63% | 281.232 x 200.880 um (proposed for RTL freeze) | run 13 |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS | run 13 |

Commit df4c1cb holds the flow of run 13.

## Open items

- The clock trunk is the tree builder's. No trunk is hand-built, and the
  double width and spacing rule does not keep it on M6 and M7; it also
  covers the ungated tree below the tap buffers.
- The ungated clock taps are buffers, not the planned always-enabled gates,
  because the equivalence check could not settle a routed netlist with those
  gates (`tools/README.rst`).
- Sign-off reads hold at FF up to 10 ps below the flow's own extraction, so
  the 15 ps hold margin leaves +11.5 ps.
- The drop analysis adds the specified macro powers to the macros' Liberty
  power, 9.2 mW for each register file; the grid passes with that.
- The hand-off views of run 13 were not read back, and no top has read them.
- Five mutants survive (three in control logic), within the bars.
- The assertion `head_free` in `fme_desc_queue` can fire at the first edge
  from an all-ones start, before reset acts (seen in a simulation only).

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
| `make final` | the flow from synthesis through routing, the timing ECO and fill |
| `make gds` | the GDS merge of the routed layout |
| `make handoff` | LEF, netlist, SDC, and timing model and SPEF for each corner |
| `make early` | sign-off's early checks on the placed design |
| `make check-floorplan` | outline, macros, pins, taps and scan chains |
| `make check-clock CLOCK_DEF_STAGE=final` | clk skew and insertion on the routed layout at SS, FF and TT |
| `make check-layout` | unrouted nets, router violations, supplies and slack against `signoff/pending` |
| `make audit` | the instance audit of the routed layout |
| `make scan-shift`, `make reset-x` | the netlist simulations: shift through every chain, and the four-state reset |
| `make equiv` | equivalence of the routed netlist with the RTL |
| `make ir-estimate` | the flow's own static drop estimate |
| `make signoff` | everything above to GDS, then the whole sign-off command |

Each own check has a `-bad` target, or a case under `tests/cases/`, on which
it must fail. `.ci/run` is the CI script; it runs the flow through routing
and the checks above except the GDS, the hand-off views and the whole
sign-off run, which takes about 25 minutes and 36 GB.

The sign-off command is the project's sign-off; what it does not pass is
listed in `signoff/pending`.
