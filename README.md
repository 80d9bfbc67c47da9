# eis_warp: image stabilization warp engine

`eis_warp` is the electronic image stabilization warp engine of a phone
application processor's camera ISP. It resamples each frame through a
projective matrix blended per output row, for stabilization and
rolling-shutter correction, with a separable 4x4 bicubic filter, one 10-bit
sample per cycle. The block is hardened once in ASAP7 and placed twice in
the SoC, one engine per camera stream. It comes in two speed grades with
the same outline, pins and scan: release 2.2 at 1.25 GHz, the grade's
tape-out set (release 2.1's base layers with release 2.2's metal), and
release 1.2 at 1.06 GHz. Release 2.2 has 51,616 synthesized standard
cells, 1,608 spare cells of which 18 now carry logic, and 17 SRAM macros:
a 16-macro line cache and a matrix table.

![Routed layout](doc/images/final_2_2.png)

The picture is release 2.2's routed layout, drawn from the final DEF of its
record run's build (`make picture-final FINAL_BUILD=build/eis_warp_2_2`),
with the wires up to M7: the cache stacks in the north, the matrix table in
the north-west, the AXI pins on the south edge. Releases 1.2, 2.0, 2.1 and
2.2 share this floorplan, and release 2.2 differs from release 2.1 only in
40 nets on M1 to M5, too few to see at this scale. The routed pictures of
the earlier releases are `doc/images/final_1_2.png`, `final_2_0.png` and
`final_2_1.png`. The placement by unit, with the spare clusters as a unit
of their own, is below (`make picture-units`, release 2.1's base layers).

![Final layout by unit](doc/images/units_2_1.png)

## Releases

| Release | Core clock at SS | Commit | Sign-off configuration | Record | Builds with |
|---|---|---|---|---|---|
| 2.2 | 800.0 ps (1.25 GHz), metal-only change on 2.1 | `93e0733` | `signoff/eis_warp_2_2.toml` | `runs/release_2_2.rst` | `make signoff` on this tree |
| 2.1 | 800.0 ps (1.25 GHz), spare cells | `ae5fc48` | `signoff/eis_warp_2_1.toml` in that commit | `runs/release_2_1.rst` | `git checkout ae5fc48 && make signoff`, or `make base` here |
| 2.0 | 800.0 ps (1.25 GHz) | `9e52e93` | `signoff/eis_warp_2_0.toml` | `runs/release_2_0.rst` | `git checkout 9e52e93 && make signoff` |
| 1.2 | 943.4 ps (1.06 GHz) | `b0d5632` | `signoff/eis_warp_1_2.toml` in that commit | `runs/release_1_2.rst` | `git checkout b0d5632 && make signoff` |
| 1.1 | 943.4 ps | `8dcbd48` | in that commit | `runs/release_1_1.rst` | `git checkout 8dcbd48 && make signoff` |
| 1.0 | 943.4 ps | `b1a3fb5` | in that commit | `runs/release.rst` | `git checkout b1a3fb5 && make signoff-run` |

Each release up to 2.1 builds and signs off from its own commit, since each
commit holds its own RTL, constraints, flow and sign-off configuration.
Release 2.0 is the 1.25 GHz grade without spares, and release 2.1 the same
grade with spares. Release 1.2's commit builds its layout again unchanged:
its final database from an empty build folder has the same 55,112 cells
and 9,876.8 um2 of cell area.

Release 2.2 is the write-response guard made in metal on release 2.1's
base layers, the way a fix is made after the masks. `make signoff` builds
it in three steps. `make base` takes release 2.1's commit (`git archive
ae5fc48`, so a full clone is needed) into `build/base_2_1/src`, runs that
commit's own flow there, and holds the result to release 2.1: its final
DEF to the digest in `eco/release_2_2/base_final_def.sha256`, and its LEF
abstract and timing models to `views/2.1`, byte for byte. `make eco` then
maps this tree's RTL onto the base's spare cells and routes the touched
nets into `build/eis_warp_2_2` (Metal-only fixes, below). Sign-off runs on
that folder, followed by the own checks. The next full layout takes the
guard from the RTL like any other logic: the ordinary flow (`make views`
into `build/eis_warp`) synthesizes this RTL, and its sign-off
configuration starts from release 2.1's, without `[frozen]` base layers.
CI runs that flow on this RTL through placement; it has not been run to routing for release 2.2.

The whole run with `--record` on commit `cf74bec` ended in **SIGNOFF
PASS** with 30 checks passed and four with nothing to judge (antenna,
levels, faults, record), and every own check passed and failed its bad
input. It wrote release 2.2's rows of `runs/signoff.csv`. Release 2.2 is commit
`93e0733`, which holds those rows. The release run there, from a clean
clone with an empty build folder and an empty environment, ended in
**SIGNOFF PASS** with 30 checks passed, the record check among them (17 of
17), and every own check passed and failed its bad input; its base and ECO
stage, built in that clone, gave the record's final DEF and views byte for
byte (`runs/release_2_2.rst` says how the clone was brought from the
record's design to the release commit). Later commits change documents and
records only.

### Metal-only fixes

Release 2.1's base layers hold 133 clusters of spare cells, spread over
every row of the core, the channels between the cache stacks included. A
fix of the engine's function after the masks are made uses them and
changes only wires and vias from M1 to M5: the cells, the fill, the supply
grid and every wire and via of an untouched net stay as they are, and M6
to M9 (the clock trunks and the layers that the SoC routes over the block)
do not change at all. `make eco` takes a released final database and the
new RTL (or a patch to it), maps the changed registers' cones onto the
spares and routes the touched nets (Spare cells and ECOs in the
specification).

| Spares in each cluster | Cell | Use |
|---|---|---|
| 1 scan flop on the core clock, on a scan chain | `SDFHx1` (LVT) | a new register bit, kept in full scan |
| 1 scan flop on the ring clock, in 12 clusters over the ring's registers | `SDFHx1` | a new configuration or status bit |
| 2 inverters, NAND2, NOR2, AOI21, OAI21, AO22, XNOR2 | `INVx1`, `NAND2x1`, `NOR2x1`, `AOI21x1`, `OAI21x1`, `AO22x1`, `XNOR2x2` | conditions, enables, a multiplexer leg, a compare bit |
| 1 buffer, 1 hold delay cell | `BUFx2`, `HB2xp67` | a long new net, a hold repair |

The stage finds the changed registers by random simulation of the new
synthesis against the base's final netlist and copies their cones by
register name. It chooses each gate's spare within 20 um by the estimated
wire of its nets. It routes the touched nets in a scratch design read from
the base's DEF, in which every other net's wires are special wires, on M2
to M5, and puts those routes into the base database. It then times the
result in both modes at SS, TT and FF and mends it: a spare buffer into a
touched net that is long or over the slew or capacitance limit, spare
delay cells in front of a patched pin under the 10 ps hold margin at FF,
each round laid out again from the base. It fails, naming the object, on a
gate with no spare in reach, a new register behind a clock gate (the spare
flops are ungated leaves, and the stage does not build the hold
multiplexer), a violation left after three rounds, an untouched net or a
held layer that changed, and any cell that changed. `make
eco-equivalence` proves the ECO's netlist against the new RTL.

Release 2.2 is this stage's first released fix: the write-response guard
on release 2.1's final database (`runs/release_2_2.rst`). It used 17
spares at 5.5 to 20.0 um for 15 new cells, the new flag register on
`spare_080_flop`, and one spare buffer (`spare_041_buf`) that the mend
spliced into the flag's 196 um net to the frame control, whose slew at SS
fell from 436.8 to 260.4 ps in sign-off. It needed no delay cell. It added,
removed, resized and moved no cell and rerouted 40 nets, all of them
touched and none a clock net, on nine masks (M1 to M5 and V1 to V4). The
stage took 961 s on eight threads.

The trial of the stage on release 2.1 (`runs/eco_trial.rst`, not
released) made the same change before the stage mended or held anything.
Its sign-off run failed on 376 ps of slew on that net, and its router
moved 68 untouched nets, 18 of them clock nets.

### Release notes for integrators, 2.1 to 2.2

| Item | Release 2.1 | Release 2.2 |
|---|---|---|
| Function | a write response with no burst waiting for it wraps the packer's count of outstanding responses and the frame never ends | such a response is not counted and sets `write_error`, `STATUS` bit 11 (read over the ring at 0x01), sticky until the next accepted `frame_start`; the frame ends as usual |
| Registers | | one new core register (`u_out_pack.flag_response_error`, on a spare flop), no new software register or bit |
| Ports, outline, pins | 312.120 x 156.060 um, 460 pins | equal: `make abstract-compare` finds 0 of 460 pins differing |
| Base layers (cells, places, fill, supply grid) | | equal: sign-off's frozen base layers, 0 cells added, removed, resized or moved |
| Masks that change | | nine: M1 to M5 and V1 to V4; M6 to M9 and their vias unchanged |
| Scan | 16 chains, 621 ring flops and 947 or 948 core flops | the same chains in the same order: the used spare flop stays on its chain, so release 2.1's scan definition holds; its captured value now carries the new flag |
| Port arcs | | `axi_bvalid` and `axi_bresp` take up to 121 ps more setup at SS and `axi_bready` is up to 93 ps later out, from the new logic on them, and `core_rst_n` takes 32.7 ps more setup at SS in shift mode; every other arc moves by at most 3 ps, and every port meets its budget (`runs/views_2_2_vs_2_1.rst`) |
| Setup at SS, hold at FF (sign-off) | +22.6 ps, +6.7 ps | +22.6 ps, +6.7 ps |
| Power at TT on the workload (estimate) | 112.3 mW, standard cells 20.4 mW | 112.3 mW, standard cells 20.4 mW |
| Views | `views/2.1/` | `views/2.2/` |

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

Every figure below is release 2.2's, from the whole run with `--record`
of commit `cf74bec` (`runs/release_2_2.rst`) unless its row names another
run. Figures marked *estimate* rest on the SRAM macros' typical-only
Liberty view (slack at their pins and through their clock-to-output) or on
their estimated power (2.0 mW for each cache macro and 0.5 mW for the
matrix table on top of their Liberty power).

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 800.0 ps | +22.6 ps slack, extracted (release 2.1: +22.6) | met | record |
| Hold at SS, TT and FF, both modes | 8 ps uncertainty | +17.7 / +12.5 / +6.7 ps (release 2.1: +16.5 / +12.2 / +6.7) | met | record |
| Sustained workload, 128 x 256 strip at 5 degrees | 0.98 samples per cycle | 0.9831 on the RTL | met | record |
| Standard cells | about 50,000, `WEIGHT_BITS` 8 to 12 | 51,616 synthesized from this RTL at 8; 60,258 routed (release 2.1's cells), with the tree, scan, repairs and 1,608 spares | met | record |
| Metal-only change | release 2.1's cells, places, fill and supply grid; ports, pins and outline; M6 to M9 unchanged | 0 cells added, removed, resized or moved; 40 nets rerouted, all touched, none a clock net; M6 to M9 0 changes; 9 masks | met | record (`frozen`, goal on `nets_rerouted`), `make eco-compare` |
| Spare cells | at least 1% of the routed standard-cell area; every register within 20 um of a cluster with a flop and eight gates | 1.75%, 18 of 1,608 used; worst 14.46 um, mean 8.53 um | met | record (`make spare-reach`) |
| Outline | release 1.0's die, 2:1, 48% starting utilization | 312.120 x 156.060 um (48,709.4 um2), frozen to release 1.2's; 48.08% starting utilization with the spares | met | record |
| SLVT share | at most 28% | 3.5% of the routed cells (2,084) | met | record (own check) |
| Core skew, insertion | 80 ps, 350 ps | 70.9 ps, insertion 208.9 to 279.8 ps at SS on the extracted wires (release 2.1 alike; 74.6 ps and 220.2 to 294.8 ps on placement estimates) | met | record (own check), `runs/clock_skew_2_1.rst` |
| Above-leaf clock wire on M6 and M7 | at least 95% | 97.7% of 12,093 um | met | record (own check) |
| Reserved M6 and M7 tracks, padding | no wire, no violation | none on the tracks; padding holds, spares included | met | record (own check) |
| Scan | 16 chains, full scan | 16 chains of at most 948 flops, the used spare flop included, flushed | met | record (own check) |
| Routing and DRC | no marker | no router marker; DRC clean on 103 of 512 windows in each of two draws (seeds 0 and 1) | met, sampled | record, `--only drc --seed 1` |
| Static IR drop | 2.0% on VDD for this grade, 2.5% per rail | 1.51% on VDD, 1.56% on VSS (*estimate*) | met | record |
| Standard-cell power at TT on the workload | at most 21.4 mW | 20.42 mW, spares counted | met | record |
| Power at TT on the workload | none | 112.3 mW (*estimate*) | -- | record |
| Mutants, main draw | 26 of 30, and 14 of 20 in control | 26 of 30 and 20 of 20 (27 of 30 in the release run) | met | record |
| Mutants, second draw (`--seed 1`) | the same | 29 of 30 (2 more proved equivalent) and 18 of 20 | met | `--only bench,coverage,mutants --seed 1` on this RTL (`doc/verification.rst`, Release 2.2) |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.4% of branches | met | record |

The main draw reads 26 or 27 of 30 from run to run. Its mutant 28 (the
window address origin's next word, bit 2 stuck at 1) is set aside as
equivalent only when sign-off's proof of it ends within 20 s, which it did
in release 2.0's record run and not in its release run nor in the record
runs of releases 2.1 and 2.2. The window address unit bench catches it
(`make unit-benches-bad`). Either figure meets the specification's 26. No
run of the sign-off bench drives a stray write response, so a draw that
fell on the guard would leave a survivor; `make
bench-response-guard-mutants` plants five mutants of the guard and its
bench case catches all five.

`signoff/pending` lists no open item.

## Hand-off views

`make eco` writes release 2.2's GDS and views from the ECO's final database
into `build/eis_warp_2_2/views/`, with the main flow's own view targets. `make signoff` builds them before the
sign-off command, whose `rebuilt` check holds the committed LEF abstract and
timing models under `views/2.2/` to the ones just built. The integration
notes (`doc/integration.rst`) describe each view, the pin table, the power
feed, clock insertion and the reserved tracks.

| View | File in `build/eis_warp_2_2/views/` | Committed | Check |
|---|---|---|---|
| GDS | `eis_warp.gds` | no | sign-off's `drc` and `lvs` on the same layout |
| LEF abstract | `eis_warp.lef` | `views/2.2/eis_warp.lef` | `make abstract-check`, `make abstract-compare` (pins equal to release 2.1's), `make views-read`, sign-off's `rebuilt` |
| Liberty, functional mode at SS, TT, FF | `eis_warp_func_{ss,tt,ff}.lib` | `views/2.2/` | `make views-read`, sign-off's `rebuilt`; `make views-compare` against release 2.1's |
| Liberty, shift mode at SS, FF | `eis_warp_shift_{ss,ff}.lib` | `views/2.2/` | the same |
| Netlist, without and with supply pins | `eis_warp.v`, `eis_warp_supplies.v` | no | `make eco-equivalence` proves the ECO's final netlist equal to the RTL |
| SPEF at the slow and the fast RC corner | `eis_warp_slow.spef`, `eis_warp_fast.spef` | no | equal to the flow's extraction |
| SDC, functional and shift mode | `eis_warp_func.sdc`, `eis_warp_shift.sdc` | no | read by OpenSTA alone |
| SoC rules report | `eis_warp_soc_rules.rpt` | no | the rules script on the final layout |

## State of the work

Closed: the specification and interface, the reference model and its
cases, the Murphi models of the window, the grant and the row information
queue, the RTL with its clock gates, the retimed stages of release 2.0 and
the write-response guard, the testbench (twelve runs, all passing) with
the guard's cases, coverage and two mutant draws, the constraints of both
modes, the flow to a routed GDS with scan, the SoC rules and the power
grid, the leakage recovery, the spare cells and their reach, the
metal-only ECO stage with its mend, held wires and own proof, release 2.2
signed off in both modes at SS, TT and FF at 800 ps, and the hand-off
views.

Open, or judged in part:

- The write-response guard counts a stray response while the addressed
  bursts still have data to send, which in a running frame is nearly
  always, so the frame then ends one response early and `write_error`
  comes late, in the next frame when that one starts at once (`make
  bench-response-early` fails on this RTL, and is a listed miss). A compare
  that also subtracts the bursts still sending data is proposed in the
  design review. It is left for the next full layout: its cone is a 6-bit
  compare against a sum, more than the clusters by the packer hold, whose
  trial and release already needed stand-ins for NAND2 and NOR2.
- The ECO stage does not build the hold multiplexer for a new register
  behind a clock gate; it stops and names the register (`make
  eco-gated-bad`). Its buffer split has met only a long net, not a setup
  or capacitance failure, and a delay cell in front of a load whose net
  has M6 or M7 wire would be refused by the layout step with its own
  error. `make eco` rewrites its run time on every call, so the stage's
  961 s is the figure of the release layout's first run.
- Sign-off's frozen check holds whole layers and counts rerouted nets but
  judges no single net's wires. The goal on `nets_rerouted` (at most the
  40 touched) and `make eco-compare`, which compares both DEFs net by net,
  stand in for a check of each untouched net.
- DRC is sampled: the deck runs on 103 of the die's 512 windows a draw.
- The sign-off command's RTL proof leaves 713 of 45,875 compare points to
  20,000 random cycles, most of them in the coordinate generator's
  products. The project's own proof of the ECO's netlist against the RTL
  (`make eco-equivalence`) decides every point, on a copy in which the
  used spare flop carries the new register's name.
- LVS traces the GDS's wires to the cells' pins without device
  extraction, since the kit has no LVS deck. The kit has no antenna rules.
- Slack at the SRAM pins, the static drop and the power are estimates, as
  marked above.
- The spares stand on a uniform lattice: 39 of 133 clusters have no
  register within 20 um, while the packer's clusters are short of NAND2
  and NOR2. The specification (Spare placement for the next layout) says
  what the next full layout does instead; the base layers stay as they
  are.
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
  design review of release 2.0. They stay in releases 2.1 and 2.2, whose
  base layers are release 2.0's logic with spares; they cost three flops.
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
| `bash .ci/run` | the CI, in four lanes side by side: model tests, sign-off's lock, design, bench, coverage and mutants, the flow through placement, equivalence, early sign-off, the floorplan checks, the probes and unit benches, the ring clock runs, the guard's cases, and the base, density and skew checks' bad inputs |
| `make bench-copy` | the bench under `build/bench_copy/`, with the two bench patches in `eco/` applied |
| `make gds` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, fill and GDS of this RTL under `build/eis_warp`, the next full layout's flow |
| `make views` | the hand-off views from the final database |
| `make base`, `make base-check-bad` | release 2.1's final database and views built again from its commit in `build/base_2_1`, held to the committed DEF digest and to `views/2.1`; the check's bad input |
| `make release-layout` | release 2.2: the base, then the ECO stage with this RTL into `build/eis_warp_2_2` |
| `make signoff` | release 2.2 from a clean clone: the release layout, GDS and views, the sign-off command on `signoff/eis_warp_2_2.toml`, the project's own checks on the release's folder and their bad inputs |
| `make release-compare`, `make bench-gates`, `make bench-queue` | all bench runs on release 1.2's and this RTL with the same transfers on every port stream, and the moves of their stamps; the clock gate probe; the row queue probe, each with its bad input |
| `make ring-clock`, `make ring-clock-bad`, `make ring-clock-loss` | the table write crossing inside the ring clock's range and just beyond it; the exploratory 1.3 ns run replayed with its early check and with the table busy bit |
| `make unit-benches`, `make mutant-proofs`, `make retime-lockstep`, `make bench-queue-downscale`, `make bench-queue-downscale-narrow` | the unit benches and the proof that answer the mutant survivors; the retimed units beside release 1.2's, output for output; the row queue under a vertical downscale on a 24-sample and an 8-sample strip, each with its bad input |
| `make bench-eco-trial`, `make bench-response-guard` | the write-response guard's bench cases (one stray response after the start; a stray at each meeting point of the design review) on this RTL, where they must pass, and on release 2.1's RTL (the trial's patch reversed), where they must fail |
| `make bench-response-early` | a stray response while every addressed burst still has data to send, which fails on this RTL (open, design review) |
| `make abstract-compare`, `make views-compare` | the abstract's pins against release 2.1's; the timing models' changes against release 2.1's |
| `make spare-reach` | the spare cells of the final layout by kind, their share of the area, and each register's distance to the nearest cluster, by unit, with its bad input |
| `make spare-density`, `make spare-density-bad` | the registers within 20 um of each spare cluster, by unit and at the core edge, and with `SPARE_PATCH_RECORD` an ECO's needed gates against the spares near them; its bad inputs |
| `make eco ECO_BASE=FOLDER ECO_OUT=FOLDER [ECO_PATCH=FILE]` | the metal-only ECO stage on a released build folder with this RTL or a patch to it: patch, layout with held wires, mend, comparison, timing and views |
| `make eco-bad`, `make eco-gated-bad`, `make eco-slew-bad`, `make eco-hold-bad`, `make eco-timing-bad`, `make eco-compare-bad` | the stage's bad inputs: a patch with too few spares in reach, a new register behind a clock gate, a net still over the slew limit with no round left, a pin needing more delay cells than a chain holds, a patched pin under a 25 ps hold margin, and DEFs with moved untouched wires or an unread line |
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
