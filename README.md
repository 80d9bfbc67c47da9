# eis_warp: image stabilization warp engine

`eis_warp` is the electronic image stabilization warp engine of a phone
application processor's camera ISP. It resamples each frame through a
projective matrix blended per output row, for stabilization and
rolling-shutter correction, with a separable 4x4 bicubic filter, one 10-bit
sample per cycle. The block is hardened once in ASAP7 at 1.06 GHz and placed
twice in the SoC, one engine per camera stream. Release 1.2 has 48,871
synthesized standard cells and 17 SRAM macros: a 16-macro line cache and a
matrix table.

![Routed layout](doc/images/final.png)

The picture is release 1.2's routed layout (`make picture-final` on the
release run's build), with the wires up to M7: the cache stacks in the
north, the matrix table in the north-west, the AXI pins on the south edge.

## Release 1.2

Release 1.2 is commit `b0d5632`. It is the power and area recovery of
release 1.1 on the same outline, pins and constraints, with the same
function: clock gates per register entry and group, hold repair at its
cause (scan chains stitched along the clock leaves, a margin from the
flow's spread against sign-off), the macro clock feed, channel straps and a
denser placement. From a clean clone, an empty build folder and an empty
environment, `make signoff SIGNOFF_ARGS="--release -j 8" THREADS=8` built
the layout and views, ran the `signoff` command on
`signoff/eis_warp_1_2.toml` with its release bars and then the project's
own checks. The command ended in **SIGNOFF PASS** with 31 checks passed and
three with nothing to judge (antenna, levels, faults), in 36 minutes, and
every own check passed and failed its bad input. The whole run with
`--record` on commit `635344a` before it, on the same layout, also ended in
SIGNOFF PASS and wrote release 1.2's rows of `runs/signoff.csv`. The record
is `runs/release_1_2.rst`.

Release 1.1 is commit `8dcbd48` (`runs/release_1_1.rst`) and release 1.0
is commit `b1a3fb5` (`runs/release.rst`). Each still builds and signs off
from its own commit: `git checkout 8dcbd48 && make signoff` for release
1.1, and `git checkout b1a3fb5 && make signoff-run` for release 1.0. Their
sign-off configurations are no longer in later commits.

### Release notes for integrators, 1.1 to 1.2

| Item | Release 1.1 | Release 1.2 |
|---|---|---|
| Function, ports, registers | | Unchanged: all twelve bench runs give equal logs and port records on both releases' RTL (`make release-compare`) |
| Outline, pins | 312.120 x 156.060 um, 460 pins | equal: `make abstract-compare` finds 0 of 460 pins differing |
| Constraints | | the same files |
| Power at TT on the workload (estimate) | 109.6 mW | 99.7 mW, macros' estimate unchanged at 83.2 mW |
| Leakage in the models, SS / TT / FF | 3.15 / 2.30 / 2.25 mW | 3.36 / 2.34 / 2.28 mW |
| Standard-cell area, routed | 11,494 um2, 77,168 cells | 9,877 um2, 55,112 cells |
| Hold buffers | 12,440 | 2,106 |
| Timing arcs | | port arcs move by up to 272 ps at SS at the tables' largest load (clock to `ring_out_data[4]`, where the ring has +1.6 ns); every port meets its budget (`runs/views_1_2_vs_1_1.rst`) |
| Core clock insertion in the models at SS, min to max | 189.5 to 310.4 ps | 162.9 to 292.4 ps |
| Block's static drop, VDD / VSS (estimate) | 2.24% / 1.27% | 1.38% / 1.52%, 1.12 points left to the SoC on VDD |
| Scan | 16 chains of at most 927 flops | 16 chains of 609 to 925 flops, in a new order: patterns must come from release 1.2's scan definition |
| Views | `views/1.1/` | `views/1.2/` |

## Targets and results

Every figure below is release 1.2's, from the whole run with `--record`
of commit `635344a` (`runs/release_1_2.rst`) unless its row names another
run; the release run of commit `b0d5632` gave the same figures.
Figures marked *estimate* rest on the SRAM macros' typical-only Liberty
view (slack at their pins and through their clock-to-output) or on their
estimated power (2.0 mW for each cache macro and 0.5 mW for the matrix
table).

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 943.4 ps | +61.8 ps slack, extracted (release 1.1: +28.5) | met | record |
| Hold at SS, TT and FF, both modes | 8 ps uncertainty | +16.2 / +13.8 / +4.8 ps, the worst into a cache macro's write data (*estimate*) | met | record |
| Sustained workload, 128 x 256 strip at 5 degrees | 0.85 samples per cycle | 0.983 on the RTL | met | record |
| Standard cells | about 50,000, `WEIGHT_BITS` 8 to 12 | 48,871 synthesized at 8; 55,112 routed, with the tree, scan and repairs | met | record |
| Outline | die at most 48,710 um2, 2:1, 48% starting utilization | release 1.0's 312.120 x 156.060 um (48,709.4 um2); 47.04% starting utilization | met | record |
| SLVT share | at most 28% | 15.8% of the routed cells | met | record (own check) |
| Core skew, insertion | 80 ps, 350 ps | 65.1 ps, insertion 215.2 to 280.3 ps at SS | met | record (own check) |
| Above-leaf clock wire on M6 and M7 | at least 95% | 98.1% of 10,888 um | met | record (own check) |
| Reserved M6 and M7 tracks, padding | no wire, no violation | none on the tracks; padding holds | met | record (own check) |
| Scan | 16 chains, full scan | 16 chains of 609 to 925 flops, flushed | met | record (own check) |
| Routing and DRC | no marker | no router marker; DRC clean on 103 of 512 windows in each of three draws (seeds 0, 1, 2) | met, sampled | record, `runs/release_1_2.rst` |
| Static IR drop | 2.5% per rail | 1.38% on VDD, 1.52% on VSS (*estimate*) | met | record |
| Power at TT on the workload | none (release 1.2: 5% below release 1.1) | 99.7 mW (*estimate*), 9.1% below release 1.1 | met | record |
| Mutants, main draw | 26 of 30, and 14 of 20 in control | 27 of 30 and 20 of 20 | met | record |
| Mutants, second draw (`--seed 1`) | the same | 30 of 30 and 17 of 20 | met | `runs/release_1_2.rst` |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.4% of branches | met | record |

`signoff/pending` lists no open item.

## Hand-off views

`make views` builds the layout to GDS and writes each view from its final
database into `build/eis_warp/views/`. `make signoff` builds them before the
sign-off command, whose `rebuilt` check holds the committed LEF abstract and
timing models under `views/1.2/` to the ones just built. The integration
notes (`doc/integration.rst`) describe each view, the pin table, the power
feed, clock insertion and the reserved tracks.

| View | File in `build/eis_warp/views/` | Committed | Check |
|---|---|---|---|
| GDS | `eis_warp.gds` | no | sign-off's `drc` and `lvs` on the same layout |
| LEF abstract | `eis_warp.lef` | `views/1.2/eis_warp.lef` | `make abstract-check`, `make abstract-compare` (pins equal to release 1.1's), `make views-read`, sign-off's `rebuilt` |
| Liberty, functional mode at SS, TT, FF | `eis_warp_func_{ss,tt,ff}.lib` | `views/1.2/` | `make views-read`, sign-off's `rebuilt`; `make views-compare` against release 1.1's |
| Liberty, shift mode at SS, FF | `eis_warp_shift_{ss,ff}.lib` | `views/1.2/` | the same |
| Netlist, without and with supply pins | `eis_warp.v`, `eis_warp_supplies.v` | no | `make equivalence-final` proves the final netlist equal to the RTL |
| SPEF at the slow and the fast RC corner | `eis_warp_slow.spef`, `eis_warp_fast.spef` | no | equal to the flow's extraction |
| SDC, functional and shift mode | `eis_warp_func.sdc`, `eis_warp_shift.sdc` | no | read by OpenSTA alone |
| SoC rules report | `eis_warp_soc_rules.rpt` | no | the rules script on the final layout |

## State of the work

Closed: the specification and interface, the reference model and its
cases, the Murphi models of the window, the grant and the row information
queue, the RTL with its clock gates, the testbench (twelve runs, all
passing, with each reset tested in every cycle of a transfer between the
clocks and with records waiting in the queue), coverage and two mutant
draws, the constraints of both modes, the flow to a routed GDS with scan,
the SoC rules and the power grid, signed off in both modes at SS, TT and FF,
and the hand-off views.

Open, or judged in part:

- DRC is sampled: the deck runs on 103 of the die's 512 windows a draw,
  three draws on release 1.2's GDS.
- The sign-off command's RTL proof leaves some compare points, bits of
  multiplier products, to random cycles. The project's own proof of the
  final netlist against the RTL (`make equivalence-final`) leaves none.
- LVS traces the GDS's wires to the cells' pins without device
  extraction, since the kit has no LVS deck. The kit has no antenna rules.
- Slack at the SRAM pins, the static drop and the power are estimates, as
  marked above. Hold at FF is +4.8 ps, at a cache macro's write data, where
  the flow read 7.1 ps.
- The input ports' hold budgets count from a later reference in the flow's
  two-corner session than in sign-off, so input paths keep less hold slack
  in sign-off than the flow's margin (`doc/design_review.rst`).
- The clock gate probe (`make bench-gates`) compares the per-entry register
  files only; the group gates rest on the bench runs and `make
  release-compare`.
- The queue's wait bound and occupancy are checked by a probe outside the
  sign-off command's bench (`make bench-queue`). The case for the
  specification's bound of 40 records under a vertical downscale peaks at
  37 (`make bench-queue-downscale`).
- Mutant survivors lie in logic that release 1.2 did not change: three in
  the main draw and three control mutants in the second
  (`runs/release_1_2.rst`). Four are caught by unit benches and one is
  proved equivalent outside the sign-off command, whose score does not
  change; the table request's survivor rests on an argument
  (`doc/verification.rst`).
- The timing models carry no path exceptions, so the ring reset port's
  bound into the core comes from the standalone SDC
  (`doc/integration.rst`).
- The clock to `ring_out_data[4]` moved by 272 ps at SS at the model's
  largest load against release 1.1; the cause was not traced.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off,
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD,
KLayout, Python 3 with numpy and pytest, and the tools named in
`tools/README.rst`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI: model tests, sign-off's lock, design, bench, coverage and mutants, the flow through placement, equivalence, early sign-off, the floorplan checks and the queue and gate probes |
| `make bench-copy` | the bench under `build/bench_copy/`, with the two bench patches in `eco/` applied |
| `make gds` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, fill and GDS under `build/` |
| `make views` | the hand-off views from the final database |
| `make signoff` | everything from a clean checkout to GDS and views, the sign-off command on release 1.2, the project's own checks and their bad inputs |
| `make release-compare`, `make bench-gates`, `make bench-queue` | all bench runs on release 1.2's and this RTL with the same transfers on every port stream, and the moves of their stamps; the clock gate probe; the row queue probe, each with its bad input |
| `make unit-benches`, `make mutant-proofs`, `make bench-queue-downscale` | the unit benches and the proof that answer release 1.2's mutant survivors; the row queue under a vertical downscale, each with its bad input |
| `make abstract-compare`, `make views-compare` | the abstract's pins against release 1.1's; the timing models' changes |
| `make baseline` | power, clock gating, hold buffers and area of a signed-off build (`runs/power_area_baseline.rst`) |
| `make check-floorplan-final` | the floorplan check, scan chain rules included, on the final layout |
| `make checks` | the own checks: scan shift, four-state reset, SoC rules, SLVT share, outline, clock skew |
| `make abstract-check`, `make views-read`, `make equivalence-final` | the LEF abstract's pins and reserved tracks, the views read back, the final netlist proved against the RTL |
| `make worst-paths` | the worst setup and hold paths of the final layout by mode and corner (`runs/worst_paths.rst`) |
| `make picture`, `make picture-final`, `make picture-units` | the placed, the routed and the by-unit pictures |
| `make trace-workload` | the workload's cycles traced from a waveform dump |
| `make cases` | regenerates `tests/cases/` from the model |
| `make model`, `make model-bad` | the Murphi models (outside CI), and the queue model's planted fault |

Documents: `doc/specification.rst` (the plan: data flow, formats, window,
throughput, floorplan and clocking), `doc/interface.rst` (ports, registers,
protocols, resets), `doc/integration.rst`, `doc/verification.rst`,
`doc/models.rst` and `doc/design_review.rst`. Run records are in `runs/`,
with an index in `runs/index.rst`. Tool versions and which tool runs each
step are in `tools/README.rst`.
