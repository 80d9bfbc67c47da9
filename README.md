# eis_warp: image stabilization warp engine

`eis_warp` is the electronic image stabilization warp engine of a phone
application processor's camera ISP. It resamples each frame through a
projective matrix blended per output row, for stabilization and
rolling-shutter correction, with a separable 4x4 bicubic filter, one 10-bit
sample per cycle. The block is hardened once in ASAP7 and placed twice in
the SoC, one engine per camera stream. It comes in two speed grades with
the same function, outline, pins and scan: release 2.0 at 1.25 GHz and
release 1.2 at 1.06 GHz. Release 2.0 has 51,312 synthesized standard cells
and 17 SRAM macros: a 16-macro line cache and a matrix table.

![Routed layout](doc/images/final_2_0.png)

The picture is release 2.0's routed layout, drawn from its release run's
final DEF (`make picture-final FINAL_BUILD=FOLDER FINAL_NAME=final_2_0`),
with the wires up to M7: the cache stacks in the north, the matrix table in
the north-west, the AXI pins on the south edge. Release 1.2 has the same
floorplan, and its routed layout is `doc/images/final_1_2.png`. Release
2.0's placement by unit is `doc/images/units_2_0.png`.

## Releases

| Release | Core clock at SS | Commit | Sign-off configuration | Record | Builds with |
|---|---|---|---|---|---|
| 2.0 | 800.0 ps (1.25 GHz) | `9e52e93` | `signoff/eis_warp_2_0.toml` | `runs/release_2_0.rst` | `make signoff` on this tree |
| 1.2 | 943.4 ps (1.06 GHz) | `b0d5632` | `signoff/eis_warp_1_2.toml` in that commit | `runs/release_1_2.rst` | `git checkout b0d5632 && make signoff` |
| 1.1 | 943.4 ps | `8dcbd48` | in that commit | `runs/release_1_1.rst` | `git checkout 8dcbd48 && make signoff` |
| 1.0 | 943.4 ps | `b1a3fb5` | in that commit | `runs/release.rst` | `git checkout b1a3fb5 && make signoff-run` |

Each release builds and signs off from its own commit, since each commit
holds its own RTL, constraints, flow and sign-off configuration. Release
1.2's commit builds its layout again unchanged: its final database from an
empty build folder has the same 55,112 cells and 9,876.8 um2 of cell area.

Release 2.0 is commit `9e52e93`. The whole run with `--record` on commit
`f60b5ce`, the same design, flow and layout, ended in **SIGNOFF PASS** with
30 checks passed and three with nothing to judge (antenna, levels, faults),
and every own check passed and failed its bad input. It wrote release 2.0's
rows of `runs/signoff.csv`. The release run on commit `9e52e93`, from a
clean clone, an empty build folder and an empty environment (`make signoff
SIGNOFF_ARGS="--release -j 8" THREADS=8`), is recorded in
`runs/release_2_0.rst`: it took 87 minutes and ended in **SIGNOFF PASS**
with 30 checks passed, the record check among them, and every own check
passed and failed its bad input. Later commits change documents and records,
and add `make crossing-proofs`, a proof attempt on the table request's
mutant survivor that is not among the own checks.

### Release notes for integrators, 1.2 to 2.0

| Item | Release 1.2 | Release 2.0 |
|---|---|---|
| Core clock at SS | 943.4 ps (1.06 GHz) | 800.0 ps (1.25 GHz); ring clock 200 MHz and scan shift 100 MHz unchanged |
| Function, ports, registers | | unchanged |
| Latency of each port transaction | | unchanged in core cycles on every stream (AXI read and write address, data and response, frame done, ring): `make release-compare` gives the same transfers in the same order with 0 streams moved |
| Outline, pins | 312.120 x 156.060 um, 460 pins | equal: `make abstract-compare` finds 0 of 460 pins differing |
| Constraints | | core clock 800 ps; port budgets unchanged in absolute time (AXI 377 ps, frame 425 ps, ring 2.75 ns) |
| Power at TT on the workload (estimate) | 99.7 mW, standard cells 16.5 mW | 111.8 mW, standard cells 19.9 mW (15.9 pJ a cycle against 15.5) |
| Standard-cell leakage at TT (sign-off) | 0.194 mW | 0.118 mW |
| Leakage in the models, SS / TT / FF | 3.36 / 2.34 / 2.28 mW | 3.07 / 2.29 / 2.25 mW |
| SLVT share of the routed cells | 15.8% | 3.7% |
| Standard-cell area, routed | 9,877 um2, 55,112 cells | 10,241 um2, 58,418 cells (starting utilization 47.68%, was 47.04%) |
| Hold buffers | 2,106 | 2,206 |
| Port arcs | | move by up to +205 ps at SS (clock to `axi_awlen[0]`); every port meets its budget (`runs/views_2_0_vs_1_2.rst`) |
| Core clock insertion in the models at SS, min to max | 162.9 to 292.4 ps | 191.8 to 327.7 ps |
| Block's static drop, VDD / VSS (estimate) | 1.38% / 1.52% | 1.47% / 1.55%, at least 0.5 point left to the SoC on VDD |
| Scan | 16 chains of 609 to 925 flops | 16 chains of at most 939 flops, in a new order: patterns must come from release 2.0's scan definition |
| Views | `views/1.2/` | `views/2.0/` |

## Targets and results

Every figure below is release 2.0's, from the whole run with `--record`
of commit `f60b5ce` (`runs/release_2_0.rst`) unless its row names another
run. Figures marked *estimate* rest on the SRAM macros' typical-only
Liberty view (slack at their pins and through their clock-to-output) or on
their estimated power (2.0 mW for each cache macro and 0.5 mW for the
matrix table on top of their Liberty power).

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 800.0 ps | +25.5 ps slack, extracted (release 1.2 at 943.4 ps: +61.8) | met | record |
| Hold at SS, TT and FF, both modes | 8 ps uncertainty | +22.9 / +15.4 / +7.7 ps, the worst into a cache macro's write data (*estimate*) | met | record |
| Sustained workload, 128 x 256 strip at 5 degrees | 0.98 samples per cycle | 0.9831 on the RTL | met | record |
| Standard cells | about 50,000, `WEIGHT_BITS` 8 to 12 | 51,312 synthesized at 8; 58,418 routed, with the tree, scan and repairs | met | record |
| Outline | release 1.0's die, 2:1, 48% starting utilization | 312.120 x 156.060 um (48,709.4 um2), frozen to release 1.2's; 47.68% starting utilization | met | record |
| SLVT share | at most 28% | 3.7% of the routed cells | met | record (own check) |
| Core skew, insertion | 80 ps, 350 ps | 73.3 ps, insertion 238.5 to 311.8 ps at SS | met | record (own check) |
| Above-leaf clock wire on M6 and M7 | at least 95% | 97.9% of 11,548 um | met | record (own check) |
| Reserved M6 and M7 tracks, padding | no wire, no violation | none on the tracks; padding holds | met | record (own check) |
| Scan | 16 chains, full scan | 16 chains of at most 939 flops, flushed | met | record (own check) |
| Routing and DRC | no marker | no router marker; DRC clean on 103 of 512 windows in each of three draws (seeds 0, 1, 2) | met, sampled | record, `runs/release_2_0.rst` |
| Static IR drop | 2.0% on VDD for this grade, 2.5% per rail | 1.47% on VDD, 1.55% on VSS (*estimate*) | met | record |
| Standard-cell power at TT on the workload | at most 21.4 mW | 19.92 mW | met | record |
| Power at TT on the workload | none | 111.8 mW (*estimate*) | -- | record |
| Mutants, main draw | 26 of 30, and 14 of 20 in control | 27 of 30 and 20 of 20 | met | record |
| Mutants, second draw (`--seed 1`) | the same | 29 of 30 (2 more proved equivalent) and 18 of 20 | met | `runs/release_2_0.rst` |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.4% of branches | met | record |

`signoff/pending` lists no open item.

## Hand-off views

`make views` builds the layout to GDS and writes each view from its final
database into `build/eis_warp/views/`. `make signoff` builds them before the
sign-off command, whose `rebuilt` check holds the committed LEF abstract and
timing models under `views/2.0/` to the ones just built. The integration
notes (`doc/integration.rst`) describe each view, the pin table, the power
feed, clock insertion and the reserved tracks.

| View | File in `build/eis_warp/views/` | Committed | Check |
|---|---|---|---|
| GDS | `eis_warp.gds` | no | sign-off's `drc` and `lvs` on the same layout |
| LEF abstract | `eis_warp.lef` | `views/2.0/eis_warp.lef` | `make abstract-check`, `make abstract-compare` (pins equal to release 1.2's), `make views-read`, sign-off's `rebuilt` |
| Liberty, functional mode at SS, TT, FF | `eis_warp_func_{ss,tt,ff}.lib` | `views/2.0/` | `make views-read`, sign-off's `rebuilt`; `make views-compare` against release 1.2's |
| Liberty, shift mode at SS, FF | `eis_warp_shift_{ss,ff}.lib` | `views/2.0/` | the same |
| Netlist, without and with supply pins | `eis_warp.v`, `eis_warp_supplies.v` | no | `make equivalence-final` proves the final netlist equal to the RTL |
| SPEF at the slow and the fast RC corner | `eis_warp_slow.spef`, `eis_warp_fast.spef` | no | equal to the flow's extraction |
| SDC, functional and shift mode | `eis_warp_func.sdc`, `eis_warp_shift.sdc` | no | read by OpenSTA alone |
| SoC rules report | `eis_warp_soc_rules.rpt` | no | the rules script on the final layout |

## State of the work

Closed: the specification and interface, the reference model and its
cases, the Murphi models of the window, the grant and the row information
queue, the RTL with its clock gates and the retimed stages of release 2.0,
the testbench (twelve runs, all passing), coverage and two mutant draws,
the constraints of both modes, the flow to a routed GDS with scan, the SoC
rules and the power grid, the leakage recovery, signed off in both modes at
SS, TT and FF at 800 ps, and the hand-off views.

Open, or judged in part:

- DRC is sampled: the deck runs on 103 of the die's 512 windows a draw,
  three draws on release 2.0's GDS.
- The sign-off command's RTL proof leaves 709 of 45,778 compare points to
  20,000 random cycles (release 1.2: 444 of 45,238), most of them in the
  coordinate generator's products. The project's own proof of the final
  netlist against the RTL (`make equivalence-final`) leaves none.
- LVS traces the GDS's wires to the cells' pins without device
  extraction, since the kit has no LVS deck. The kit has no antenna rules.
- Slack at the SRAM pins, the static drop and the power are estimates, as
  marked above. Hold at FF is +7.7 ps, at a cache macro's write data, where
  the flow read 10.9 ps.
- The table request synchronizer's mutant survivor (`table_seen` never set)
  is caught by the table crossing unit bench only with a ring period
  stretched across a core reset (20 to 21.75 core periods, then 5 ns); a
  ring clock of any steady rate, 6.25 to 40 core periods in the bench,
  leaves it equivalent (`runs/table_seen_ring_clock.rst`). The
  specification says nothing on a ring clock that pauses, nor on its
  shortest period. The crossing proof stays undecided
  (`runs/table_crossing_proof.rst`).
- The sign-off command's mutant score counts no unit bench, so survivors
  caught only by the unit benches (`make unit-benches-bad`, 9 of 9) still
  count as survivors there, and one proved equivalent (`make
  mutant-proofs`) too.
- The specification's bound of 40 records under a vertical downscale holds
  by a new count, and the cases reach 38 (`make
  bench-queue-downscale-narrow`) and 37 (`make bench-queue-downscale`);
  the specification's derivation still names a rate of 48 cycles a row
  where the fill takes 50 (`runs/row_queue_downscale_bound.rst`).
- The clock gate probe (`make bench-gates`) compares the per-entry register
  files only; the group gates rest on the bench runs and `make
  release-compare`.
- Three flops of the coordinate generator carry no information
  (`s5_product_low[41]`, `s7_x_high[44]`, `s7_y_high[44]`), found by the
  design review of release 2.0, and are left as they are.
- The timing models carry no path exceptions, so the ring reset port's
  bound into the core comes from the standalone SDC
  (`doc/integration.rst`).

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
| `make signoff` | everything from a clean checkout to GDS and views, the sign-off command on release 2.0's configuration, the project's own checks and their bad inputs |
| `make release-compare`, `make bench-gates`, `make bench-queue` | all bench runs on release 1.2's and this RTL with the same transfers on every port stream, and the moves of their stamps; the clock gate probe; the row queue probe, each with its bad input |
| `make unit-benches`, `make mutant-proofs`, `make retime-lockstep`, `make bench-queue-downscale`, `make bench-queue-downscale-narrow` | the unit benches and the proof that answer the mutant survivors; the retimed units beside release 1.2's, output for output; the row queue under a vertical downscale on a 24-sample and an 8-sample strip, each with its bad input |
| `make bench-eco-trial` | the trial ECO's bench case on this RTL, where it must fail, and on the copy with the trial's patch, where it must pass |
| `make abstract-compare`, `make views-compare` | the abstract's pins against release 1.2's; the timing models' changes |
| `make timing-baseline`, `make leakage`, `make slack-compare` | a layout's slacks by unit and register group; standard-cell leakage and SLVT share; the flow's slacks against sign-off's |
| `make output-hold` | hold at every output port with its hold buffers and without them, beside another layout's (`runs/output_hold_buffers.rst`) |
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
