# eis_warp: image stabilization warp engine

`eis_warp` is the electronic image stabilization warp engine of a phone
application processor's camera ISP. It resamples each frame through a
projective matrix blended per output row, for stabilization and
rolling-shutter correction, with a separable 4x4 bicubic filter, one 10-bit
sample per cycle. The block is hardened once in ASAP7 and placed twice in
the SoC, one engine per camera stream. It comes in two speed grades with
the same function, outline, pins and scan: release 2.1 at 1.25 GHz, the
grade's tape-out base with spare cells in its base layers, and release 1.2
at 1.06 GHz. Release 2.1 has 51,312 synthesized standard cells, 1,608
spare cells and 17 SRAM macros: a 16-macro line cache and a matrix table.

![Routed layout](doc/images/final_2_1.png)

The picture is release 2.1's routed layout, drawn from the final DEF of its
record run's build (`make picture-final`), with the wires up to M7: the
cache stacks in the north, the matrix table in the north-west, the AXI pins
on the south edge. Releases 1.2, 2.0 and 2.1 share this floorplan, and the
routed pictures of the earlier two are `doc/images/final_1_2.png` and
`doc/images/final_2_0.png`. The placement by unit, with the spare clusters
as a unit of their own, is below (`make picture-units`).

![Final layout by unit](doc/images/units_2_1.png)

## Releases

| Release | Core clock at SS | Commit | Sign-off configuration | Record | Builds with |
|---|---|---|---|---|---|
| 2.1 | 800.0 ps (1.25 GHz), spare cells | `ae5fc48` | `signoff/eis_warp_2_1.toml` | `runs/release_2_1.rst` | `make signoff` on this tree |
| 2.0 | 800.0 ps (1.25 GHz) | `9e52e93` | `signoff/eis_warp_2_0.toml` | `runs/release_2_0.rst` | `git checkout 9e52e93 && make signoff` |
| 1.2 | 943.4 ps (1.06 GHz) | `b0d5632` | `signoff/eis_warp_1_2.toml` in that commit | `runs/release_1_2.rst` | `git checkout b0d5632 && make signoff` |
| 1.1 | 943.4 ps | `8dcbd48` | in that commit | `runs/release_1_1.rst` | `git checkout 8dcbd48 && make signoff` |
| 1.0 | 943.4 ps | `b1a3fb5` | in that commit | `runs/release.rst` | `git checkout b1a3fb5 && make signoff-run` |

Each release builds and signs off from its own commit, since each commit
holds its own RTL, constraints, flow and sign-off configuration. Release
2.0 is the 1.25 GHz grade without spares; its commit stays as it is, and
release 2.1 replaces it for tape-out. Release 1.2's commit builds its
layout again unchanged: its final database from an empty build folder has
the same 55,112 cells and 9,876.8 um2 of cell area.

Release 2.1 is commit `ae5fc48`. The whole run with `--record` on commit
`77e0170`, the same design, flow and layout, ended in **SIGNOFF PASS** with
30 checks passed and three with nothing to judge (antenna, levels, faults),
and every own check passed and failed its bad input. It wrote release 2.1's
rows of `runs/signoff.csv`. The release run on commit `ae5fc48`, from a
clean clone, an empty build folder and an empty environment (`make signoff
SIGNOFF_ARGS="--release -j 8" THREADS=8`), took 94 minutes and ended in
**SIGNOFF PASS** with 30 checks passed, the record check among them, and
every own check passed and failed its bad input (`runs/release_2_1.rst`).
Later commits change documents and records, and the ECO stage and its
trial, which do not touch the released layout.

### Metal-only fixes on release 2.1

Release 2.1's base layers hold 133 clusters of spare cells, spread over
every row of the core, the channels between the cache stacks included. A
fix of the engine's function after the masks are made can use them and
change only the wires and vias up to M5: the cells, M1 inside them,
the fill, the supply grid and every wire and via on M6 and M7 stay as they
are. `make eco` takes a released
final database and a patch to the RTL, maps the new logic onto the spares
and routes the touched nets (Spare cells and ECOs in the specification).

| Spares in each cluster | Cell | Use |
|---|---|---|
| 1 scan flop on the core clock, on a scan chain | `SDFHx1` (LVT) | a new register bit, kept in full scan |
| 1 scan flop on the ring clock, in 12 clusters over the ring's registers | `SDFHx1` | a new configuration or status bit |
| 2 inverters, NAND2, NOR2, AOI21, OAI21, AO22, XNOR2 | `INVx1`, `NAND2x1`, `NOR2x1`, `AOI21x1`, `OAI21x1`, `AO22x1`, `XNOR2x2` | conditions, enables, a multiplexer leg, a compare bit |
| 1 buffer, 1 hold delay cell | `BUFx2`, `HB2xp67` | a long new net, a hold repair |

Every register lies within 14.5 um of a cluster (8.5 um on average), and a
fix takes its spares from within 20 um of where its gates connect. A fix
can add register bits, change the next state of existing registers, and
reconnect a register or port to new logic. It cannot change a macro, a
port, a pin or the clock tree, move or resize a cell, add a clock gate, or
use more spares than the clusters near its logic hold (about ten gates and
one flop each), and a timing repair is limited to the spare buffers and
delay cells. The spare flops are ungated leaves of the core tree, so a new
register behind a clock gate needs its enable built from spare gates, which
the stage does not yet build: it stops at such a register and names it.

The stage's trial (`runs/eco_trial.rst`, not released) fixes a write
response that no burst is waiting for: a new flag register and 12 gates in
the output packer and a changed status flag in the frame control, about
150 um away, read over the ring as `write_error`. On release 2.1's final
database it used 17 spares at 5.5 to 20.0 um, added, removed, resized and
moved no cell, and routed 38 touched nets, while the router also moved 68
others, 18 of them clock nets. Its whole sign-off run
(`signoff/eis_warp_2_1_trial.toml`) ended in **SIGNOFF FAIL** with 28
checks passed. The electrical check failed: the 150 um net to the frame
control, driven by a spare NAND2, reaches 376 ps of slew at SS against
320 ps. The record check failed too, since the trial is not released and
its figures are not recorded. Setup and hold in both modes at SS, TT and
FF (+24.1 ps and +6.8 ps at worst), the frozen base layers (no cell added,
removed, resized or moved, 106 nets rerouted) and the equivalence passed.
The project's own proof of the trial's final netlist (`make
eco-equivalence`) decides every point in about a minute and a half: the
patched registers' cones against the synthesis of the patched RTL, then the
whole netlist against the patched RTL (`runs/eco_equivalence.rst`).

The stage now mends such faults itself (`runs/eco_mend.rst`). It chooses
each gate's spare by the estimated wire of its nets, then times the routed
result and splices spare buffers into touched nets that are long or over a
limit, and spare delay cells in front of patched pins short of hold, laying
the whole edit list out again from the base each round. With main's RTL,
which carries the trial's change, on release 2.1's final database, it
spliced one spare buffer into the long net, whose worst slew at SS fell to
260 ps in sign-off. Sign-off's frozen, electrical and slack checks passed
on that layout with release 2.2's configuration, M6 to M9 held (setup
+22.6 ps, hold +6.7 ps, 40 nets rerouted, all of them touched); its whole
run was not made.

### Release notes for integrators, 2.0 to 2.1

| Item | Release 2.0 | Release 2.1 |
|---|---|---|
| Function, ports, registers, constraints, core clock | | unchanged: the RTL is release 2.0's |
| Outline, pins | 312.120 x 156.060 um, 460 pins | equal: `make abstract-compare` finds 0 of 460 pins differing |
| Spare cells | none | 1,608 in 133 clusters, 182.8 um2 (1.75% of the standard-cell area) |
| Standard-cell area, routed | 10,244 um2, 58,500 cells (starting utilization 47.68%) | 10,469 um2, 60,258 cells (48.08%, spares counted) |
| Power at TT on the workload (estimate) | 111.8 mW, standard cells 19.9 mW | 112.3 mW, standard cells 20.4 mW (the spares 0.21 mW) |
| Setup at SS, hold at FF (sign-off) | +25.5 ps, +7.7 ps | +22.6 ps, +6.7 ps |
| Core clock insertion in the models at SS, min to max | 191.8 to 327.7 ps | 171.7 to 303.7 ps |
| Port arcs | | move by -125 to +78 ps at SS; every port meets its budget (`runs/views_2_1_vs_2_0.rst`) |
| Leakage in the models, SS / TT / FF | 3.07 / 2.29 / 2.25 mW | 3.08 / 2.29 / 2.25 mW |
| Block's static drop, VDD / VSS (estimate) | 1.47% / 1.55% | 1.51% / 1.56% |
| Scan | 16 chains of at most 939 flops | 16 chains of at most 948 flops, the spare flops among them, in a new order: patterns must come from release 2.1's scan definition |
| Views | `views/2.0/` | `views/2.1/` |

### Release notes for integrators, 1.2 to 2.0

| Item | Release 1.2 | Release 2.0 |
|---|---|---|
| Core clock at SS | 943.4 ps (1.06 GHz) | 800.0 ps (1.25 GHz); ring clock 200 MHz and scan shift 100 MHz unchanged |
| Function, ports, registers | | unchanged |
| Latency of each port transaction | | unchanged in core cycles on every stream (AXI read and write address, data and response, frame done, ring): `make release-compare` gives the same transfers in the same order with 0 streams moved |
| Outline, pins | 312.120 x 156.060 um, 460 pins | equal: `make abstract-compare` finds 0 of 460 pins differing |
| Constraints | | core clock 800 ps; port budgets unchanged in absolute time (AXI 377 ps, frame 425 ps, ring 2.75 ns) |
| Power at TT on the workload (estimate) | 99.7 mW, standard cells 16.5 mW | 111.8 mW, standard cells 19.9 mW (15.9 pJ a cycle against 15.5) |
| SLVT share of the routed cells | 15.8% | 3.7% |
| Hold buffers | 2,106 | 2,206 |
| Views | `views/1.2/` | `views/2.0/` |

## Targets and results

Every figure below is release 2.1's, from the whole run with `--record`
of commit `77e0170` (`runs/release_2_1.rst`) unless its row names another
run. Figures marked *estimate* rest on the SRAM macros' typical-only
Liberty view (slack at their pins and through their clock-to-output) or on
their estimated power (2.0 mW for each cache macro and 0.5 mW for the
matrix table on top of their Liberty power).

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 800.0 ps | +22.6 ps slack, extracted (release 2.0: +25.5) | met | record |
| Hold at SS, TT and FF, both modes | 8 ps uncertainty | +16.5 / +12.2 / +6.7 ps, the worst from `scan_in[3]` into the coordinate generator | met | record |
| Sustained workload, 128 x 256 strip at 5 degrees | 0.98 samples per cycle | 0.9831 on the RTL | met | record |
| Standard cells | about 50,000, `WEIGHT_BITS` 8 to 12 | 51,312 synthesized at 8; 60,258 routed, with the tree, scan, repairs and 1,608 spares | met | record |
| Spare cells | at least 1% of the routed standard-cell area; every register within 20 um of a cluster with a flop and eight gates | 1.75%; worst 14.46 um, mean 8.53 um | met | record (`make spare-reach`) |
| Outline | release 1.0's die, 2:1, 48% starting utilization | 312.120 x 156.060 um (48,709.4 um2), frozen to release 1.2's; 48.08% starting utilization with the spares | met | record |
| SLVT share | at most 28% | 3.5% of the routed cells | met | record (own check) |
| Core skew, insertion | 80 ps, 350 ps | 74.6 ps, insertion 220.2 to 294.8 ps at SS on placement estimates; 70.9 ps, 208.9 to 279.8 ps on the extracted wires | met | record (own check); `runs/clock_skew_2_1.rst` |
| Above-leaf clock wire on M6 and M7 | at least 95% | 97.7% of 12,093 um | met | record (own check) |
| Reserved M6 and M7 tracks, padding | no wire, no violation | none on the tracks; padding holds, spares included | met | record (own check) |
| Scan | 16 chains, full scan | 16 chains of at most 948 flops, spare flops included, flushed | met | record (own check) |
| Routing and DRC | no marker | no router marker; DRC clean on 103 of 512 windows in each of two draws (seeds 0 and 1) | met, sampled | record, `runs/release_2_1.rst` |
| Static IR drop | 2.0% on VDD for this grade, 2.5% per rail | 1.51% on VDD, 1.56% on VSS (*estimate*) | met | record |
| Standard-cell power at TT on the workload | at most 21.4 mW | 20.42 mW, spares counted | met | record |
| Power at TT on the workload | none | 112.3 mW (*estimate*) | -- | record |
| Mutants, main draw | 26 of 30, and 14 of 20 in control | 26 of 30 and 20 of 20 (27 of 30 in runs where survivor 28 is set aside in time) | met | record |
| Mutants, second draw (`--seed 1`) | the same | 29 of 30 (2 more proved equivalent) and 18 of 20 | met | `runs/release_2_1.rst` |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.4% of branches | met | record |

The main draw reads 26 or 27 of 30 from run to run. Its mutant 28 (the
window address origin's next word, bit 2 stuck at 1) is set aside as
equivalent only when sign-off's proof of it ends within 20 s, which it did
in release 2.0's record run and not in its release run nor in release 2.1's
record run. The window address unit bench catches it (`make
unit-benches-bad`). Either figure meets the specification's 26.

`signoff/pending` lists no open item.

## Hand-off views

`make views` builds the layout to GDS and writes each view from its final
database into `build/eis_warp/views/`. `make signoff` builds them before the
sign-off command, whose `rebuilt` check holds the committed LEF abstract and
timing models under `views/2.1/` to the ones just built. The integration
notes (`doc/integration.rst`) describe each view, the pin table, the power
feed, clock insertion and the reserved tracks.

| View | File in `build/eis_warp/views/` | Committed | Check |
|---|---|---|---|
| GDS | `eis_warp.gds` | no | sign-off's `drc` and `lvs` on the same layout |
| LEF abstract | `eis_warp.lef` | `views/2.1/eis_warp.lef` | `make abstract-check`, `make abstract-compare` (pins equal to release 2.0's), `make views-read`, sign-off's `rebuilt` |
| Liberty, functional mode at SS, TT, FF | `eis_warp_func_{ss,tt,ff}.lib` | `views/2.1/` | `make views-read`, sign-off's `rebuilt`; `make views-compare` against release 2.0's |
| Liberty, shift mode at SS, FF | `eis_warp_shift_{ss,ff}.lib` | `views/2.1/` | the same |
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
rules and the power grid, the leakage recovery, the spare cells and their
reach, signed off in both modes at SS, TT and FF at 800 ps, and the
hand-off views.

Open, or judged in part:

- The metal-only ECO stage's trial fails sign-off on one slew violation
  (Metal-only fixes on release 2.1). The stage fails on slack, patched-pin
  hold and slew, but mends none of them: the hold pass with spare delay
  cells and the buffer split of long nets are proposed, as is the hold
  multiplexer for a new register behind a clock gate. The router moves
  some nets that the edits do not touch, clock nets among them. The
  project's clock skew check now times the tree on the extracted wires:
  on the trial it reads release 2.1's skew and insertion, and finds the
  3,512 pins below one moved trunk clocked up to 1.9 ps earlier
  (`runs/clock_skew_2_1.rst`). The design review
  (`doc/design_review.rst`) lists each case with its fix and state.
- The write-response guard counts a stray response while the addressed
  bursts still have data to send, which in a running frame is nearly
  always, so the frame then ends one response early and `write_error`
  comes late, in the next frame when that one starts at once (`make
  bench-response-early` fails). A metal-only compare that also subtracts
  the bursts still sending data is proposed in the design review.
- DRC is sampled: the deck runs on 103 of the die's 512 windows a draw.
- The sign-off command's RTL proof leaves 710 of 45,873 compare points to
  20,000 random cycles, most of them in the coordinate generator's
  products. The project's own proof of the final netlist against the RTL
  (`make equivalence-final`) leaves none.
- LVS traces the GDS's wires to the cells' pins without device
  extraction, since the kit has no LVS deck. The kit has no antenna rules.
- Slack at the SRAM pins, the static drop and the power are estimates, as
  marked above.
- The specification now bounds the ring clock (Ring clock): one to 15 core
  periods, and one steady period from the fall of `core_rst_n` to 24 core
  cycles after its rise; outside that window it may pause. The ring domain
  itself is timed at 5 ns only. The word that the exploratory 1.3 ns runs
  reported lost was a check made too early: the table crossing bench waits
  for an idle crossing on the commit busy bit, not the table busy bit, and
  the word landed 1.52 ns after the check (`make ring-clock-loss`,
  `runs/ring_clock_range.rst`). `make ring-clock` passes 46 seeded runs
  inside the range, and `make ring-clock-bad` fails 12 just beyond it as
  named. Beyond the range a ring reset at 0.8 core periods, or a pause
  across a core reset, lets the done pulse of an older macro write
  acknowledge a new table write, or lets the core copy the next write's
  data into the old word.
- The table request synchronizer's mutant survivor (`table_seen` never set)
  is caught by a steady ring clock of 1.0 to 1.3 ns (`make
  ring-clock-bad`), inside the crossings' range but below the ring domain's
  timed 5 ns, and by the table crossing unit bench with a ring period
  stretched across a core reset (`runs/table_seen_ring_clock.rst`). The
  sign-off command counts neither bench, and the crossing proof stays
  undecided (`runs/table_crossing_proof.rst`).
- The sign-off command's mutant score counts no unit bench, so survivors
  caught only by the unit benches (`make unit-benches-bad`, 9 of 9) still
  count as survivors there, and one proved equivalent (`make
  mutant-proofs`) too. The main draw reads 26 or 27 of 30 from run to run
  (Targets and results).
- The specification's bound of 40 records under a vertical downscale holds
  by a new count, one of whose steps rests on the runs; the cases reach 38
  (`make bench-queue-downscale-narrow`) and 37 (`make
  bench-queue-downscale`), and about 140 variants reached no more than 38
  (`runs/row_queue_downscale_bound.rst`).
- The clock gate probe (`make bench-gates`) compares the per-entry register
  files only; the group gates rest on the bench runs and `make
  release-compare`.
- Three flops of the coordinate generator carry no information
  (`s5_product_low[41]`, `s7_x_high[44]`, `s7_y_high[44]`), found by the
  design review of release 2.0. They stay in release 2.1, whose RTL is
  release 2.0's unchanged, so that the tape-out base differs from the
  signed-off 2.0 only by its spares; they cost three flops.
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
| `make signoff` | everything from a clean checkout to GDS and views, the sign-off command on release 2.1's configuration, the project's own checks and their bad inputs |
| `make release-compare`, `make bench-gates`, `make bench-queue` | all bench runs on release 1.2's and this RTL with the same transfers on every port stream, and the moves of their stamps; the clock gate probe; the row queue probe, each with its bad input |
| `make ring-clock`, `make ring-clock-bad`, `make ring-clock-loss` | the table write crossing inside the ring clock's range and just beyond it; the exploratory 1.3 ns run replayed with its early check and with the table busy bit |
| `make unit-benches`, `make mutant-proofs`, `make retime-lockstep`, `make bench-queue-downscale`, `make bench-queue-downscale-narrow` | the unit benches and the proof that answer the mutant survivors; the retimed units beside release 1.2's, output for output; the row queue under a vertical downscale on a 24-sample and an 8-sample strip, each with its bad input |
| `make bench-eco-trial`, `make bench-response-guard` | the write-response guard's bench cases (one stray response after the start; a stray at each meeting point of the design review) on this RTL, where they must pass, and on release 2.1's RTL (the trial's patch reversed), where they must fail |
| `make bench-response-early` | a stray response while every addressed burst still has data to send, which fails on this RTL (open, design review) |
| `make abstract-compare`, `make views-compare` | the abstract's pins against release 2.0's; the timing models' changes against release 2.0's |
| `make spare-reach` | the spare cells of the final layout by kind, their share of the area, and each register's distance to the nearest cluster, by unit, with its bad input |
| `make spare-density`, `make spare-density-bad` | the registers within 20 um of each spare cluster, by unit and at the core edge, and with `SPARE_PATCH_RECORD` an ECO's needed gates against the spares near them; its bad inputs |
| `make eco ECO_BASE=FOLDER ECO_PATCH=FILE ECO_OUT=FOLDER`, `make eco-bad`, `make eco-timing-bad` | the metal-only ECO stage on a released build folder and a patch to the RTL, and its bad inputs: a patch with too few spares in reach, and a routed ECO timed against a 25 ps hold margin at its patched pins |
| `make eco-equivalence ECO_OUT=FOLDER`, `make eco-equivalence-bad` | the ECO's final netlist proved against the patched RTL and its synthesis, failing on any point that differs or stays undecided, and its bad input: the same netlist with two inputs of one patched spare gate swapped |
| `make timing-baseline`, `make leakage`, `make slack-compare` | a layout's slacks by unit and register group; standard-cell leakage and SLVT share; the flow's slacks against sign-off's |
| `make output-hold` | hold at every output port with its hold buffers and without them, beside another layout's (`runs/output_hold_buffers.rst`) |
| `make baseline` | power, clock gating, hold buffers and area of a signed-off build (`runs/power_area_baseline.rst`) |
| `make check-floorplan-final` | the floorplan check, scan chain rules included, on the final layout |
| `make checks` | the own checks: scan shift, four-state reset, SoC rules, SLVT share, outline, clock skew and insertion on the final SPEF (`CLOCK_PARASITICS=estimated` for placement estimates) |
| `make abstract-check`, `make views-read`, `make equivalence-final` | the LEF abstract's pins and reserved tracks, the views read back, the final netlist proved against the RTL |
| `make worst-paths` | the worst setup and hold paths of the final layout by mode and corner (`runs/worst_paths.rst`) |
| `make picture`, `make picture-final`, `make picture-units` | the placed, the routed and the by-unit pictures, of this build or of another build folder's final DEF (`FINAL_BUILD`, `UNITS_BUILD`) |
| `make trace-workload` | the workload's cycles traced from a waveform dump |
| `make cases` | regenerates `tests/cases/` from the model |
| `make model`, `make model-bad` | the Murphi models (outside CI), and the queue model's planted fault |

Documents: `doc/specification.rst` (the plan: data flow, formats, window,
throughput, floorplan and clocking), `doc/interface.rst` (ports, registers,
protocols, resets), `doc/integration.rst`, `doc/verification.rst`,
`doc/models.rst` and `doc/design_review.rst`. Run records are in `runs/`,
with an index in `runs/index.rst`. Tool versions and which tool runs each
step are in `tools/README.rst`.
