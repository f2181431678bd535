# Achillea-FME

Achillea-FME is the fractional motion estimation unit of an AV2-class video
encoder. For each prediction block (8x8 to 32x32 luma samples, worked as 8x8
tiles) it refines the integer motion vector to quarter-sample precision and
chooses the interpolation filter set, by 12-tap separable interpolation and a
4x4 SATD plus rate cost over a half-sample ring, a quarter-sample ring and
three alternative filter sets. One unit serves one encode pipe at 1.40 GHz,
one 8x8 block per 360 cycles. It is hardened flat on ASAP7 with 32 SRAM
macros and the yield-approved cell list.

![Placed layout](runs/images/place.png)

The documents are in `doc/`: the specification (`specification.rst`), the
ports, registers and reset behaviour (`interface.rst`), the unit interfaces
(`units.rst`) and the plan review (`design_review.rst`). Runs are recorded in
`runs/`.

## Status

The design is **not signed off**. The RTL, the reference model and the
testbench are complete and pass; the flow reaches placement. Clock tree,
routing, GDS and the full sign-off run are the next milestone.

The table below gives the targets against the latest measured figures.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Throughput, 8x8 blocks | at most 360 cycles a block | 323 | bench `workload`, commit 3c70b9b |
| Throughput, 32x32 blocks | recorded | 323 cycles an 8x8 tile | bench `sizes`, commit 3c70b9b |
| Cells (synthesized) | 170,000 ceiling, about 85,000 planned | 104,658 | run 07 |
| SLVT share | at most 28% | 8.1% (synthesis) | run 07 |
| Off-list instances | 0 | 0 (synthesis) | run 07 |
| clk setup at SS, placed, ideal clocks | 0 at sign-off; -36 ps at placement | +7.6 ps | run 07, commit e8cb2f9 |
| Outline | 1.4:1 at 63% | 284.256 x 203.040 um, 0.623 | run 07 (trial until RTL freeze) |
| clk skew, insertion | 60 ps, 380 ps | not yet built | |
| Static IR drop | 3% per rail | not yet measured | |
| Sign-off | SIGNOFF PASS | lock, design, bench, early checks pass | CI |

## Building and testing

The project needs the machine's installed tools: `signoff` (the sign-off
command), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, Verilator and `tclsh`. `build/` is where every
result goes.

The test command, which CI runs:

    make test

It runs `signoff run signoff/achillea_fme.toml --only lock,design,bench,coverage`.
Other targets: `make mutants`, `make synth`, `make place`, `make early`
(sign-off's early checks on the placed design), `make check-floorplan`, and
`make sim TEST=workload` (a four-state run of one bench test). `make signoff`
runs the whole sign-off command; it fails until the layout reaches GDS.
`.ci/run` is the CI script.

The sign-off command is the project's sign-off; what it does not yet pass is
listed in `signoff/pending`.
