# Achillea-FME

Achillea-FME is the fractional motion estimation unit of an AV2-class video
encoder. For each prediction block (8x8 to 32x32 luma samples, worked as 8x8
tiles) it refines the integer motion vector to quarter-sample precision and
chooses the interpolation filter set, by 12-tap separable interpolation and a
4x4 SATD plus rate cost over a half-sample ring, a quarter-sample ring and
three alternative filter sets. One unit serves one encode pipe at 1.40 GHz,
one 8x8 block per 360 cycles. It is hardened flat on ASAP7 with 32 SRAM
macros and the yield-approved cell list.

<img src="runs/images/revision-b.png" width="480" alt="Release 1.3 layout, revision B, with the used spares marked">

The documents are in `doc/`: the specification (`specification.rst`), the
ports, registers and reset behaviour (`interface.rst`), the unit interfaces
(`units.rst`), the plan review (`design_review.rst`), the integration notes
with the hand-off views (`integration.rst`) and the release notes
(`release_notes.rst`). Runs are recorded in `runs/`.

## Status

Release 1.3, in progress, is the block's tape-out database with spare
cells (run 24) and revision B, a metal-only ECO on those spares (run 25),
which returns the frame barrier in result bit 47 and reads revision 1 in
CONFIG. Its hand-off views are revision B's (`make metal-handoff`). Both new
configurations are signed off on the work build: SIGNOFF PASS for
`achillea_fme_spare` (run 24) and `achillea_fme_metal` (run 25), with the
normal bars, since the sign-off command writes the record (`--record`) only
outside a release run. `make release` on a clean clone, which would make
release 1.3, has not run to its end (see Still open). Release 1.2 (commit
d7cb623, tag `v1.2`) is the latest signed-off release; the block and ECO
layouts that run 23 signed off are rebuilt byte for byte (release 1.1 DEF
MD5 `62ef9516ab72ad45a8ab79208eb3f6b6`, release 1.2 DEF
`cc8722ce13112bf823b941a756c52bf2`).

## Targets

Release 1.3's figures: the spare database (configuration
`achillea_fme_spare`) and revision B (`achillea_fme_metal`), from the
sign-off runs and own checks of runs 24 and 25 on the work build. Release
1.1's and 1.2's figures are in their run records (runs 21 to 23).

| Target | Limit | Spare database | Revision B | Source |
|---|---|---|---|---|
| Throughput, 8x8 blocks | at most 360 cycles a block | 323 | 323 | bench `workload` |
| Throughput, 32x32 blocks | recorded | 316 cycles an 8x8 tile, the nine-block `large` run from its first to its last result | 316 | bench `large` |
| Stage turnaround | at most 4 cycles | not measured; 4 on release 1.1's RTL | not measured | bench checker, `make bench-checks` (release 1.1 RTL) |
| Barrier start after `hold` is cleared | at most 10 clk cycles | 4 to 10 seen from the ports | 4 to 10 | sign-off bench figures |
| Result bit 47 and CONFIG revision | as `doc/interface.rst` | -- (release 1.2 function) | checked on every result of 12 runs | `make revb-bench` |
| Setup, func, SS / TT / FF | 0 ps | +2.40 / +105.1 / +157.9 ps | +3.89 / +105.2 / +158.1 ps | sign-off |
| Setup, shift, SS | 0 ps | +6.56 ns | +6.56 ns | sign-off |
| Hold, SS / TT / FF, both modes | 0 ps | +34.6 / +19.7 / +8.9 ps | +34.6 / +19.7 / +8.9 ps | sign-off |
| clk outputs' clock to output against release 1.1, SS | within 5 ps (issue) | +4.6 ps at most (`res_valid`) | +4.8 ps at most (`res_valid`) | `make spare-paths`, `make revision-b-paths` |
| clk skew and insertion, SS | 60 ps; 380 ps | 29.1 ps; 325.4 ps | 29.1 ps; 325.4 ps | `make spare-check-clock`, `make revision-b-check-clock` |
| Clock pin slew, TT | 60 ps | 47.4 ps | 47.4 ps | sign-off clocks |
| Power, sustained workload | at most 230 mW (goal) | 147.3 mW | 147.3 mW | sign-off |
| Static IR drop | 3% per rail | 1.58% (11.0 mV) | 1.58% (11.0 mV) | sign-off |
| Router and DRC violations | 0 | 0 | 0 | stage, sign-off |
| Off-list instances, routed | 0 | 0 of 261,533 | 0 of 261,533 | `make spare-audit`, `make revision-b-audit` |
| SLVT share, routed | at most 28% | 3.61% | 3.61% | the same |
| Die area | at most 56,500 um2 | 56,494 um2, frozen | 56,494 um2, frozen | sign-off goals and frozen check |
| Cells added / moved / removed / resized | own goals | 2,340 / 0 / 0 / 0 (at most 2,340 / 0 / 0) | 0 / 0 / 0 / 0 | sign-off goals |
| Nets rerouted | own goals | 1,395 (at most 1,500) | 89 (at most 120) | sign-off goals |
| Spare plan, both cases within 20 um | all assigned | 97 of 97 (19.8 um), 47 of 47 (11.9 um) | 49 spares used, 18.3 um | `make spare-plan`, run 25 |
| Mutants, all / control | 85% / 70% | 90% / 85% | 90% / 85% | sign-off |
| Coverage, lines / branches | 90% | 100% / 100% | 100% / 100% | sign-off |
| Timing models against the layout | 5 ps or 2% | -- | 0.6 ps at most; load limits 36.7 to 149.1 fF at SS | `make metal-check-views` |
| Abstract against release 1.1's | equal | -- | byte for byte | `make metal-lef-compare` |
| Trial top from the views | 0 violations, every pin reached | -- | 0 violations, 563 of 563 pins | `make metal-top-trial` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, normal bars (run 24) | SIGNOFF PASS, normal bars (run 25) | sign-off |

## Closed and open

Done for release 1.3, which is not released yet:

- Spare cells in the tape-out database (run 24): 2,225 spares (368 scan
  flops) in 108 grid groups at most 20 um apart and 7 dense groups, with 115
  scan enable buffers, placed on free sites of release 1.2's routed layout
  with no start cell moved, removed or resized. The plan check assigns
  release 1.2's change (97 spares, farthest 19.8 um) and revision B's
  estimate (47, farthest 11.9 um) in full, and fails on a spare set without
  flops. Every clk output's clock to output is within 5 ps of release 1.1's
  at SS again (release 1.2 gave `desc_ready` +32.6 ps), and setup at SS is
  +2.40 ps (release 1.2: +0.63 ps).
- Revision B as a metal-only ECO (run 25): 49 spares rewired, 0 cells
  added, moved, removed or resized, 89 nets routed with every other wire
  held, so that no other net and no fill cell changed. Result bit 47
  `barrier` and CONFIG `revision` are checked by the patched bench on every
  result, and release 1.2's runs give the same results and cycles on
  revision B's RTL but for bit 47 and CONFIG.
- `make signoff` and `make release` take all four configurations.

Still open:

- Release 1.3 is not released: `make release` on a clean clone of a
  release commit, which rebuilds and signs off all four configurations one
  after the other, takes about four hours on this machine and has not run
  to its end. It was started three times on clean clones: the first two
  were stopped for faults that the work build's own checks then found
  (`spare-equiv` was undecided on the 368 unpaired spare flops;
  `metal-lef-compare` failed on the abstract's pin order), and the third to
  leave the machine to CI and to the two new configurations' sign-off runs.
  There is no tag `v1.3` and no release run record, and neither new
  configuration has been signed off under the release bars (the sign-off
  command refuses `--record` with `--release`), though `signoff/pending`
  is empty.
- `ahb_hrdata` bits 0, 2, 3 and 9 and `ahb_hreadyout` leave the block up to
  23.9 and 27.7 ps later than in release 1.1 at SS, on the data side: their
  output wires couple to release 1.2's AHB decode wires laid beside them,
  and `hreadyout` carries release 1.2's extra load. Each keeps over 1 ns of
  its 1.125 ns budget; laying their wires again in the spare stage took
  back bit 7 only.
- 58 grid groups, in the lanes and above the window macros, hang their
  spare flops on a gated leaf, because no ungated register stands within
  reach there and a run taken 30 to 67 um away broke the 60 ps clock slew
  limit. Those flops can serve only logic under that clock gate.
- Sign-off's frozen check keeps ports, pins, pin order, outline and
  placement for the spare database, not logic: its logic comparison takes
  in the scan inputs, so the flop after each run of spare flops differs
  (trial of one group, run 24). The equiv and rtl checks and the own
  equivalence compare the function.
- The own equivalence of both new layouts ties each unused spare flop to a
  constant on its output, which reaches SI pins alone and is read only with
  scan_en high; the check runs with scan_en held low.
- Revision B used 49 spares against the plan's estimate of 47 (run 25).
- The result queue's tie cell for write data bit 47 stays in revision B
  with its output unconnected, since a metal-only change removes no cell.
- Duplicates that remain (`duplicates`): the spare stage script repeats
  about 90 lines of site search and fill handling and several small
  procedures of release 1.2's ECO stage script (`eco/barrier.tcl`), which
  could not be shared without changing the input of release 1.2's stage;
  the ECO timing session repeats the shape of the frozen flow's timing
  scripts, which could not change without running the release 1.1 stages
  again.
- The revision B view rules reuse release 1.2's rules in a sub-make, where
  make warns that two rules name revision B's SPEF; the revision B rule is
  the one used.
- From release 1.2: setup margin on the descriptor input paths is small
  (+2.40 ps on the spare database); the tightest new path of 1.2, `held`
  into the table's access check, has 11.8 ps at SS; the bench sees the
  barrier start only as a bound from the ports; the release 1.1 register
  run is compared only up to its first 0x000C access; scan chains 0 and 33
  read inverted at `scan_out` against release 1.1.
- From release 1.1 and earlier: the clock trunk is the tree builder's, with
  no double width and spacing rule on M6 and M7; the ungated clock taps are
  buffers, not always-enabled gates, because the equivalence check could
  not settle a routed netlist with them; no layer above M9 feeds the
  straps, so a chip must land bumps or a redistribution layer on them and
  no top drop analysis was run; mutants 102 and 107 are proved by the open
  formal tools, and the in-flight bound of three is asserted but not
  proved; the locked bench's bound-check list (`make bench-bound`) fails as
  a listed miss on the macro and table gates; no bench run reads or writes
  a register file in scan mode; the SRAM macros have typical timing views
  only; no top clock tree was built, and the trial top's GDS went through
  no DRC or LVS.
- The full sign-off runs stay outside CI.

## Releases

| Release | Commit | Tag | Run record | What changed |
|---|---|---|---|---|
| 1.0 | 655b32a | `v1.0` | `runs/16-release.rst` | first signed-off layout and hand-off views |
| 1.0.1 | 86b7fbc | `v1.0.1` | `runs/19-release-1.0.1.rst` | views and checks: abstract pin access, trial top, mutant proofs; same layout |
| 1.1 | 97eb360 | `v1.1` | `runs/21-release-1.1.rst` | macro and register clock gating, 278.3 to 146.7 mW; outline frozen |
| 1.2 | d7cb623 | `v1.2` | `runs/23-release-1.2.rst` | frame barrier as a functional ECO on release 1.1's layout |
| 1.3 | not released | -- | runs 24 and 25 | spare cells in the database, revision B as a metal-only ECO |

`doc/release_notes.rst` says what each release changed. Each release stays
buildable from its commit; the tags are local to this repository, so a
clone that does not fetch them finds each release by the commit above.

## Building and testing

The project needs the machine's installed tools: `signoff` (the sign-off
command), the synthesis, layout, simulation and equivalence tools named in
`tools/README.rst`, OpenROAD, KLayout, Verilator, Yosys with SymbiYosys
(two mutant proofs) and `tclsh`. `build/` is where every result goes.

The test command, which CI runs:

    make test

It runs `signoff run signoff/achillea_fme.toml --only lock,design,bench,coverage`;
`make eco-test`, `make spare-test` and `make metal-test` do the same for the
other three configurations.

| Target | What it does |
|---|---|
| `make final` | release 1.1's flow from synthesis through routing, fill and the routed timing |
| `make eco-layout` | release 1.2's ECO stage on release 1.1's routed layout |
| `make spare-layout` | the spare stage on release 1.2's layout |
| `make revision-b-layout`, `make revision-b-held`, `make revision-b-gds` | revision B's metal-only stage, its routing with every other wire held, and its GDS |
| `make metal-handoff` | release 1.3's views from revision B: GDS, LEF, netlist, SDC, and Liberty and SPEF per corner |
| `make spare-plan` | the spare plan check of both planning cases |
| `make spare-paths`, `make revision-b-paths`, `make revision-b-touched` | port arcs and the descriptor path against release 1.1, and revision B's touched paths before and after |
| `make revb-bench`, `make revb-bench-compare`, `make revb-bench-rtl12` | revision B's bench, and release 1.2's runs on both RTLs |
| `make spare-equiv`, `make revision-b-equiv` | equivalence of each layout's netlist with its synthesis |
| `make signoff` | every own check of the four configurations (block, ECO, spare database, revision B), then the whole sign-off command on each, one after the other |
| `make release` | the same with the release bars |

Each configuration's own checks are listed in the `Makefile`
(`OWN_CHECKS`, `ECO_OWN_CHECKS`, `SPARE_OWN_CHECKS`, `METAL_OWN_CHECKS`);
each check has a `-bad` target, or a case under `tests/cases/`, on which it
must fail. `.ci/run` is the CI script: the bench checks, the flow through
routing, the views, the ECO, spare and revision B stages through routing
with their layout and netlist checks, and the plan check, but no whole
sign-off run. It passed in 4,966 s (83 minutes) at the landing of commit
9ecf043.

The sign-off command is the project's sign-off; what it does not pass is
listed in `signoff/pending`, which is empty.
