# eis_warp: image stabilization warp engine

`eis_warp` is the electronic image stabilization warp engine of a phone
application processor's camera ISP. It resamples each frame through a
projective matrix blended per output row, for stabilization and
rolling-shutter correction, with a separable 4x4 bicubic filter, one 10-bit
sample per cycle. The block is hardened once in ASAP7 at 1.06 GHz and placed
twice in the SoC, one engine per camera stream. Release 1.1 has 60,403
synthesized standard cells and 17 SRAM macros: a 16-macro line cache and a
matrix table.

![Routed layout](doc/images/final.png)

The picture is release 1.1's routed layout (`make eco-picture-final`), with
the wires up to M7: the cache stacks in the north, the matrix table in the
north-west, the AXI pins on the south edge.

## Release 1.1

Release 1.1 is commit `8dcbd48`. It adds a queue of 48 row
information records between the row setup and the fill, as an ECO on
release 1.0: the RTL, bench, constraints and flow of release 1.0 stay as
they are, the patches in `eco/` apply to a copy (`make eco`), and the same
flow builds it on release 1.0's die, pins and constraints. From a clean
checkout and an empty build folder, `make signoff SIGNOFF_ARGS="--release
-j 8" THREADS=8` built release 1.0's final layout (the start of the ECO's
frozen check), release 1.1's layout and views, ran the `signoff` command on
`signoff/eis_warp_1_1.toml` with its release bars and then the project's
own checks. The command ended in **SIGNOFF PASS** with 31 checks passed
and three with nothing to judge (antenna, levels, faults), in 46 minutes,
and every own check passed and failed its bad input as it must. The whole run with `--record` on commit
`a0ffde6` before it, on the same layout, also ended in SIGNOFF PASS and
wrote release 1.1's rows of `runs/signoff.csv`. The record is
`runs/release_1_1.rst`.

Release 1.0 is commit `b1a3fb5` (`runs/release.rst`). It still builds and
signs off from that commit by `make signoff`. Its configuration stays in
`signoff/eis_warp.toml`, and at later commits `make signoff-run` would run
it on `build/eis_warp/`; that was not run at this commit.

### Release notes for integrators, 1.0 to 1.1

| Item | Release 1.0 | Release 1.1 |
|---|---|---|
| Function | | Output frames equal to release 1.0's for the same registers and matrices; with a one-deep queue the design gives release 1.0's port transfers cycle for cycle (`make eco-confinement`) |
| Ports, registers | | Unchanged |
| Throughput, workload (128 x 256 strip at 5 degrees) | 34,062 cycles, 0.962 samples per cycle | 33,330 cycles, 0.983 samples per cycle |
| Throughput, strips run (four strips over three passes) | 31,326 cycles | 27,066 cycles |
| Strip start | fourth row waits about 730 cycles | no row waits more than 56 cycles for its record |
| Outline, pins | 312.120 x 156.060 um, 460 pins | equal: `make abstract-compare` finds 0 of 460 pins differing |
| Timing arcs | | port arcs move by up to 156 ps at SS over the models' table ranges (`runs/views_1_1_vs_1_0.rst`); every port meets its budget |
| Core clock insertion at SS, 20 ps input transition | 189.8 to 256.7 ps | 195.2 to 261.6 ps |
| Power at TT on the workload (estimate) | 109.2 mW | 109.6 mW |
| Leakage in the models, SS / TT / FF | 3.06 / 2.29 / 2.25 mW | 3.15 / 2.30 / 2.25 mW |
| Block's static drop, VDD (estimate) | 2.15%, 0.35 points left to the SoC | 2.24%, 0.26 points left to the SoC |
| Scan | 16 chains of at most 834 flops | 16 chains of at most 927 flops |
| Views | `views/` | `views/1.1/` |

## Targets and results

Every figure below is release 1.1's, from the whole run with `--record`
of commit `a0ffde6` (`runs/release_1_1.rst`) unless its row names another
run; the release run of commit `8dcbd48` gave the same figures.
Figures marked *estimate* rest on the SRAM macros' typical-only Liberty
view (slack at their pins and through their clock-to-output) or on their
estimated power (2.0 mW for each cache macro and 0.5 mW for the matrix
table).

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 943.4 ps | +28.5 ps slack, extracted | met | record |
| Hold at SS, TT and FF | 8 ps uncertainty | +11.8 ps at FF, into a cache macro's write data (*estimate*) | met | record |
| Sustained workload, 128 x 256 strip at 5 degrees | 0.85 samples per cycle | 0.983 on the RTL; 562 cycles beyond one a sample, traced | met | record, `runs/workload_trace.rst` |
| Standard cells | about 50,000, `WEIGHT_BITS` 8 to 12 | 60,403 synthesized at 8; 77,168 routed, with the tree, scan and repairs | 21% over | record, `runs/synthesis.rst` |
| Outline | die at most 48,710 um2, 2:1, 48% starting utilization | release 1.0's 312.120 x 156.060 um (48,709.4 um2); 49.15% starting utilization | die met; utilization 1.15 points over, listed | record |
| SLVT share | at most 28% | 4.8% of the routed cells | met | record (own check) |
| Core skew, insertion | 80 ps, 350 ps | 61.1 ps, insertion 250.5 to 311.5 ps at SS | met | record (own check) |
| Above-leaf clock wire on M6 and M7 | at least 95% | 98.4% of 6,594 um | met | record (own check) |
| Reserved M6 and M7 tracks, padding | no wire, no violation | none on the tracks; padding holds | met | record (own check) |
| Scan | 16 chains, full scan | 16 chains of at most 927 flops, flushed | met | record (own check) |
| Routing and DRC | no marker | no router marker; DRC clean on 103 of 512 windows | met, sampled | record |
| Static IR drop | 2.5% per rail | 2.24% on VDD, 1.27% on VSS (*estimate*) | met | record |
| Power at TT on the workload | none | 109.6 mW (*estimate*) | -- | record |
| Mutants, main draw | 26 of 30, and 14 of 20 in control | 27 of 30 and 19 of 20 | met | record |
| Mutants, second draw (`--seed 1`) | the same | 30 of 30 and 17 of 20, release 1.0's survivors | met | `runs/release_1_1.rst` |
| Coverage | 90% of lines and branches | 99.6% of lines, 99.3% of branches | met | record |

`signoff/pending` lists the one item that is open: the starting
utilization on release 1.0's die.

## Hand-off views

`make eco-views` builds release 1.1's layout to GDS and writes each view
from its final database into `build/eis_warp_1_1/views/` (`make views`
does the same for release 1.0 in `build/eis_warp/views/`). `make signoff`
builds them before the sign-off command, whose `rebuilt` check holds the
committed LEF abstract and timing models under `views/1.1/` to the ones
just built. The integration notes (`doc/integration.rst`) describe each
view, the pin table, the power feed, clock insertion and the reserved
tracks.

| View | File in `build/eis_warp_1_1/views/` | Committed | Check |
|---|---|---|---|
| GDS | `eis_warp.gds` | no | sign-off's `drc` and `lvs` on the same layout |
| LEF abstract | `eis_warp.lef` | `views/1.1/eis_warp.lef` | `make abstract-check`, `make abstract-compare` (pins equal to release 1.0's), `make views-read`, sign-off's `rebuilt` |
| Liberty, functional mode at SS, TT, FF | `eis_warp_func_{ss,tt,ff}.lib` | `views/1.1/` | `make views-read`, sign-off's `rebuilt`; `make views-compare` against release 1.0's |
| Liberty, shift mode at SS, FF | `eis_warp_shift_{ss,ff}.lib` | `views/1.1/` | the same |
| Netlist, without and with supply pins | `eis_warp.v`, `eis_warp_supplies.v` | no | `make equivalence-final` proves the final netlist equal to the RTL |
| SPEF at the slow and the fast RC corner | `eis_warp_slow.spef`, `eis_warp_fast.spef` | no | equal to the flow's extraction |
| SDC, functional and shift mode | `eis_warp_func.sdc`, `eis_warp_shift.sdc` | no | read by OpenSTA alone |
| SoC rules report | `eis_warp_soc_rules.rpt` | no | the rules script on the final layout |

The make targets of this section run on release 1.1 with the `eco-`
prefix (`make eco-abstract-check`), and on release 1.0 without it.

## State of the work

Release 1.0's RTL was frozen at its state in commit `b332ddb`, with one
change since, in commit `1267055` (`runs/second_signoff.rst`). Release 1.1
changes it only through `eco/row_queue_rtl.patch`: the row setup, and one
connection of the top that gives the queue's clock gates the scan enable.

Closed: the specification and interface, the reference model and its
cases, the Murphi models of the window, the grant and the row information
queue, the RTL, the testbench (twelve runs, all passing, with each reset
tested in every cycle of a transfer between the clocks and with records
waiting in the queue), coverage and two mutant draws, the constraints of
both modes, the flow to a routed GDS with scan, the SoC rules and the power
grid, signed off in both modes at SS, TT and FF, and the hand-off views.

Open, or judged in part:

- Release 1.1's starting utilization is 49.15% on release 1.0's die,
  against the specification's 48% with 1 point of tolerance. The die is
  held for the SoC, so the floorplan and outline checks report the miss as
  waived, and `signoff/pending` lists it.
- DRC is sampled: the deck runs on 103 of the die's 512 windows a draw.
  Release 1.1's GDS had one draw (seed 0); release 1.0's had three.
- The sign-off command's RTL proof leaves 444 of 45,238 compare points,
  bits of multiplier products, to 20,000 random cycles. The project's own
  proof of the final netlist against the RTL (`make equivalence-final`)
  leaves none.
- LVS traces the GDS's wires to the cells' pins without device
  extraction, since the kit has no LVS deck. The kit has no antenna rules.
- Slack at the SRAM pins, the static drop and the power are estimates, as
  marked above. The static drop leaves 0.26 points of the 2.5% limit to the
  SoC on VDD, and moved by some tenths of a point between layouts of the
  same design (`runs/release_1_1.rst`).
- The queue's wait bound and occupancy are checked by a probe outside the
  sign-off command's bench (`make bench-queue`), and the specification's
  bound of 40 records under a vertical downscale has no case. A vertical
  zoom with a memory slower than the verification plan's can still fill
  the queue at a strip start.
- Mutant survivors are release 1.0's: the main draw's three and one
  control survivor, the second draw's control survivors
  (`doc/verification.rst`).
- The synthesized netlist is 21% above the planned 50,000 cells (release
  1.0: 16%); the queue adds about 2,500 cells.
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
| `bash .ci/run` | the CI: model tests, sign-off's lock, design, bench, coverage and mutants, the flow through placement, equivalence, early sign-off and the floorplan checks, for release 1.0 and for release 1.1 |
| `make eco` | release 1.1's copy of the RTL, the bench and the floorplan script under `build/eco/`, with the patches in `eco/` applied |
| `make eco-TARGET` | any target below on release 1.1, in `build/eis_warp_1_1/` (`make eco-gds`, `make eco-views`) |
| `make gds` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, fill and GDS under `build/` |
| `make views` | the hand-off views from the final database |
| `make signoff` | everything from a clean checkout to GDS and views (release 1.0's final layout, then release 1.1's), the sign-off command on release 1.1, the project's own checks and their bad inputs |
| `make eco-confinement`, `make bench-queue`, `make bench-queue-1-0` | the ECO changes only the units it needs and behaves as release 1.0 with a one-deep queue; the queue probe on release 1.1, and its failure on release 1.0 |
| `make abstract-compare`, `make views-compare` | release 1.1's abstract pins against release 1.0's; the timing models' changes |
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
