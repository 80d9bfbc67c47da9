# eis_warp: image stabilization warp engine

`eis_warp` is the electronic image stabilization warp engine of a phone
application processor's camera ISP. It resamples each frame through a
projective matrix blended per output row, for stabilization and
rolling-shutter correction, with a separable 4x4 bicubic filter, one 10-bit
sample per cycle. The block is hardened once in ASAP7 and placed twice in
the SoC, one engine per camera stream. It comes in two speed grades with
the same outline, pins and scan: release 2.3 at 1.25 GHz, the grade's
tape-out set, and release 1.2 at 1.06 GHz. Release 2.3 has 51,195
synthesized standard cells, 1,630 spare cells for later metal-only fixes,
and 17 SRAM macros: a 16-macro line cache and a matrix table.

![Routed layout](doc/images/final_2_3.png)

The picture is release 2.3's routed layout, drawn from the final DEF of its
record run's build (`make picture-final`), with the wires up to M7: the
cache stacks in the north, the matrix table in the north-west, the AXI pins
on the south edge. Every release from 1.2 shares this floorplan. The routed
pictures of the earlier releases are `doc/images/final_1_2.png`,
`final_2_0.png`, `final_2_1.png` and `final_2_2.png`. The placement by
unit, with the spare clusters as a unit of their own, is below (`make
picture-units`).

![Final layout by unit](doc/images/units_2_3.png)

## Releases

| Release | Core clock at SS | Commit | Sign-off configuration | Record | Builds with |
|---|---|---|---|---|---|
| 2.3 | 800.0 ps (1.25 GHz), spare cells | `98a552a` | `signoff/eis_warp_2_3.toml` | `runs/release_2_3.rst` | `make signoff` on this tree |
| 2.2 | 800.0 ps (1.25 GHz), metal-only change on 2.1 | `93e0733` | `signoff/eis_warp_2_2.toml` | `runs/release_2_2.rst` | `git checkout 93e0733 && make signoff` |
| 2.1 | 800.0 ps (1.25 GHz), spare cells | `ae5fc48` | `signoff/eis_warp_2_1.toml` | `runs/release_2_1.rst` | `git checkout ae5fc48 && make signoff` |
| 2.0 | 800.0 ps (1.25 GHz) | `9e52e93` | `signoff/eis_warp_2_0.toml` | `runs/release_2_0.rst` | `git checkout 9e52e93 && make signoff` |
| 1.2 | 943.4 ps (1.06 GHz) | `b0d5632` | `signoff/eis_warp_1_2.toml` in that commit | `runs/release_1_2.rst` | `git checkout b0d5632 && make signoff` |
| 1.1 | 943.4 ps | `8dcbd48` | in that commit | `runs/release_1_1.rst` | `git checkout 8dcbd48 && make signoff` |
| 1.0 | 943.4 ps | `b1a3fb5` | in that commit | `runs/release.rst` | `git checkout b1a3fb5 && make signoff-run` |

Each release builds and signs off from its own commit, since each commit
holds its own RTL, constraints, flow and sign-off configuration. Release
2.0 is the 1.25 GHz grade without spares, release 2.1 the same grade with
spares, and release 2.2 the write-response guard made in metal on release
2.1's base layers. Release 2.3 mends two faults of release 2.2 at the AXI
ports and is laid out again in full, on release 1.2's outline and pins:

- A stray write response while every addressed burst still had data to
  send was counted as a burst's response, so a frame could end one
  response early. A burst now waits for its response only once its last
  beat has been transferred.
- `axi_arvalid`, `axi_awvalid` and `axi_wvalid` stayed high for three
  core edges after `core_rst_n` fell. The port now gates them, so they are
  0 from its fall, as AXI4 requires while ARESETn is low. The core's own
  reset stays synchronous.

The new compare is a 6-bit compare against a sum, more than the spare
clusters near the packer hold, so the mend was laid out by the ordinary
flow rather than in metal. `make signoff` synthesizes this RTL, lays it
out into `build/eis_warp`, writes the views, runs the sign-off command and
then the own checks on the same folder.

The whole run with `--record` on the design of commit `84d68a8` ended in
**SIGNOFF PASS** with 30 checks passed and four with nothing to judge
(antenna, levels, faults, record), and every own check passed and failed
its bad input. It wrote release 2.3's rows of `runs/signoff.csv`. Release
2.3 is commit `98a552a`, which holds those rows. The release run there,
from a clean clone with an empty build folder and an empty environment,
ended in **SIGNOFF PASS** with 30 checks passed, the record check among
them (17 of 17), and every own check passed and failed its bad input; its
final DEF and views equal the record run's byte for byte
(`runs/release_2_3.rst`). Later commits change documents and records
only.

### Metal-only fixes

Release 2.3's layout, like release 2.1's, holds 133 clusters of spare
cells spread over every row of the core, the channels between the cache
stacks included. A fix of the engine's function after the masks are made
uses them and changes only wires and vias from M1 to M5: the cells, the
fill, the supply grid and every wire of an untouched net stay as they are,
and M6 to M9 do not change at all.

| Spares in each cluster | Cell | Use |
|---|---|---|
| 1 scan flop on the core clock, on a scan chain | `SDFHx1` (LVT) | a new register bit, kept in full scan |
| 1 scan flop on the ring clock, in 34 clusters over the ring's registers | `SDFHx1` | a new configuration or status bit |
| 2 inverters, NAND2, NOR2, AOI21, OAI21, AO22, XNOR2 | `INVx1`, `NAND2x1`, `NOR2x1`, `AOI21x1`, `OAI21x1`, `AO22x1`, `XNOR2x2` | conditions, enables, a multiplexer leg, a compare bit |
| 1 buffer, 1 hold delay cell | `BUFx2`, `HB2xp67` | a long new net, a hold repair |

The metal-only ECO stage made release 2.2 on release 2.1's base layers.
It maps the changed registers' cones onto spares within 20 um, routes the
touched nets with every other wire held, mends slew, setup and hold from
the spares, compares both DEFs net by net and proves its netlist against
the RTL (Spare cells and ECOs in the specification). Release 2.3 needs none
of it, so its scripts and patches stay in the tree outside the build and
CI: `flow/eco.mk`, `flow/eco_equiv.mk`, `flow/base.mk`, the `flow/eco_*`
and `flow/base_check.py` scripts, `eco/trial/`, `eco/release_2_2/` and
`signoff/eis_warp_2_2.toml`. They run at commit `93e0733` (`make base`,
`make eco`, `make release-layout`, the `eco-` targets and `make signoff`
there). A fix on release 2.3 would take them into the build again with
release 2.3's final database as the base.

### Release notes for integrators, 2.2 to 2.3

| Item | Release 2.2 | Release 2.3 |
|---|---|---|
| Function | a stray write response while every addressed burst still has data to send is counted, so the frame can end one response early and `write_error` come late or in the next frame | such a response is flagged in `write_error` and left out of the count; the frame ends after all its responses |
| Reset | `axi_arvalid`, `axi_awvalid`, `axi_wvalid` high for up to three core edges after `core_rst_n` falls | all three 0 from the fall of `core_rst_n`; every other output still follows three edges later |
| Port arcs | | every arc moves with the new layout, by -119 to +138 ps at SS (`runs/views_2_3_vs_2_2.rst`), and every port meets its budget; new combinational arcs from `core_rst_n` to the three valids, which need the block's exception at the SoC (`doc/integration.rst`) |
| Registers, ports, outline, pins | 312.120 x 156.060 um, 460 pins | no new register or bit; pins equal: `make abstract-compare` finds 0 of 460 pins differing |
| Layout | release 2.1's cells, places and tree with 40 nets in new metal | laid out again: 60,348 cells, 10,457 um2 (48.08% starting utilization), new clock tree |
| Setup at SS, hold at FF (sign-off) | +22.6 ps, +6.7 ps | +26.4 ps, +4.3 ps |
| Core clock insertion in the models at SS, min to max | 171.7 to 303.7 ps | 168.5 to 303.1 ps |
| Power at TT on the workload (estimate) | 112.3 mW, standard cells 20.4 mW | 112.3 mW, standard cells 20.4 mW |
| Scan | 16 chains of at most 948 flops | 16 chains of at most 948 flops in a new order: patterns must come from release 2.3's scan definition |
| Views | `views/2.2/` | `views/2.3/` |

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

Every figure below is release 2.3's, from the whole run with `--record`
on the design of commit `84d68a8` (`runs/release_2_3.rst`) unless its row
names another run. Figures marked *estimate* rest on the SRAM macros'
typical-only Liberty view (slack at their pins and through their
clock-to-output) or on their estimated power (2.0 mW for each cache macro
and 0.5 mW for the matrix table on top of their Liberty power).

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 800.0 ps | +26.4 ps slack, extracted (release 2.2: +22.6) | met | record |
| Hold at SS, TT and FF, both modes | 8 ps uncertainty | +22.1 / +12.0 / +4.3 ps (release 2.2: +17.7 / +12.5 / +6.7) | met | record |
| Stray write response while every addressed burst has data to send | `frame_done` after all responses, `write_error` set (Interface, AXI write port) | every frame of `make bench-response-early` ends after all its responses with `write_error`; fails on release 2.2's compare | met | record (own check) |
| ARVALID, AWVALID, WVALID in reset | 0 from the fall of `core_rst_n` (AXI4, Reset) | 0 from the fall and at every edge while low (`make bench-valids-reset`); each fails with its gate taken out | met | record (own check) |
| Sustained workload, 128 x 256 strip at 5 degrees | 0.98 samples per cycle | 0.9831 on the RTL | met | record |
| Standard cells | about 50,000, `WEIGHT_BITS` 8 to 12 | 51,195 synthesized at 8; 60,348 routed, with the tree, scan, repairs and 1,630 spares | met | record |
| Outline and pins | release 1.2's ports, pins, pin order, die and core | equal (`frozen`: 4 of 4); 0 of 460 pins differ from release 2.2's | met | record, `make abstract-compare` |
| Spare cells | at least 1% of the routed standard-cell area; every register within 20 um of a cluster with a flop and eight gates | 1.82%; worst 15.09 um, mean 8.61 um | met | record (`make spare-reach`) |
| Outline | release 1.0's die, 2:1, 48% starting utilization | 312.120 x 156.060 um (48,709.4 um2); 48.08% starting utilization with the spares | met | record |
| SLVT share | at most 28% | 4.0% of the routed cells (2,432) | met | record (own check) |
| Core skew, insertion | 80 ps, 350 ps | 68.5 ps, insertion 206.1 to 274.6 ps at SS on the extracted wires | met | record (own check) |
| Above-leaf clock wire on M6 and M7 | at least 95% | 97.2% of 12,584 um | met | record (own check) |
| Reserved M6 and M7 tracks, padding | no wire, no violation | none on the tracks; padding holds, spares included | met | record (own check) |
| Scan | 16 chains, full scan | 16 chains of 643 to 948 flops, flushed | met | record (own check) |
| Routing and DRC | no marker | no router marker; DRC clean on 103 of 512 windows (seed 0) | met, sampled | record |
| Static IR drop | 2.0% on VDD for this grade, 2.5% per rail | 1.45% on VDD, 1.40% on VSS (*estimate*) | met | record |
| Standard-cell power at TT on the workload | at most 21.4 mW | 20.40 mW, spares counted | met | record |
| Power at TT on the workload | none | 112.3 mW (*estimate*) | -- | record |
| Mutants, main draw | 26 of 30, and 14 of 20 in control | 27 of 30 and 20 of 20 (26 of 30 in the release run) | met | record |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.4% of branches | met | record |

The main draw's survivors are mutants 2 (the table request synchronizer,
caught by `make ring-clock-bad` and the table crossing unit bench), 8
(proved equivalent by `make mutant-proofs`) and 26 (caught by the unit
benches, `make unit-benches-bad`). In the release run mutant 28 (the
window address origin's next word, bit 2 stuck at 1) survived as well, as
in earlier releases' runs; the window address unit bench catches it.
Either figure meets the specification's 26. No second draw (`--seed 1`) and no
second DRC draw was run on release 2.3. No run of the sign-off bench drives
a stray write response or a reset with a valid held, so a draw that fell on
the guard or on the valids' gates would leave a survivor; `make
bench-response-guard-mutants` plants five mutants of the guard and catches
all five, and the bad inputs of `make bench-response-early` and `make
bench-valids-reset` plant two and three more.

`signoff/pending` lists no open item.

## Hand-off views

`make views` writes release 2.3's GDS and views from the final database
into `build/eis_warp/views/`. `make signoff` builds them before the
sign-off command, whose `rebuilt` check holds the committed LEF abstract and
timing models under `views/2.3/` to the ones just built. The integration
notes (`doc/integration.rst`) describe each view, the pin table, the power
feed, clock insertion, the reserved tracks and the exception that the
gated AXI valids need at the SoC.

| View | File in `build/eis_warp/views/` | Committed | Check |
|---|---|---|---|
| GDS | `eis_warp.gds` | no | sign-off's `drc` and `lvs` on the same layout |
| LEF abstract | `eis_warp.lef` | `views/2.3/eis_warp.lef` | `make abstract-check`, `make abstract-compare` (pins equal to release 2.2's), `make views-read`, sign-off's `rebuilt` |
| Liberty, functional mode at SS, TT, FF | `eis_warp_func_{ss,tt,ff}.lib` | `views/2.3/` | `make views-read`, sign-off's `rebuilt`; `make views-compare` against release 2.2's |
| Liberty, shift mode at SS, FF | `eis_warp_shift_{ss,ff}.lib` | `views/2.3/` | the same |
| Netlist, without and with supply pins | `eis_warp.v`, `eis_warp_supplies.v` | no | `make equivalence-final` proves the final netlist equal to the RTL |
| SPEF at the slow and the fast RC corner | `eis_warp_slow.spef`, `eis_warp_fast.spef` | no | equal to the flow's extraction |
| SDC, functional and shift mode | `eis_warp_func.sdc`, `eis_warp_shift.sdc` | no | read by OpenSTA alone |
| SoC rules report | `eis_warp_soc_rules.rpt` | no | the rules script on the final layout |

## State of the work

Closed: the specification and interface, the reference model and its
cases, the Murphi models of the window, the grant and the row information
queue, the RTL with its clock gates, the retimed stages of release 2.0,
the write-response guard and count and the AXI valids gated by the reset
port, the testbench (twelve runs, all passing) with the cases of the
write-response count and the valids in reset, coverage and the main mutant
draw, the constraints of both modes, the flow to a routed GDS with scan,
the SoC rules and the power grid, the leakage recovery, the spare cells and
their reach, release 2.3 signed off in both modes at SS, TT and FF at
800 ps, and the hand-off views. The metal-only ECO stage, with its mend,
held wires and own proof, made release 2.2 and runs at that commit.

Open, or judged in part:

- The fault report's own frame of a stray response (14 edges after the
  start, responses 60 cycles after the last beat) ends after all its
  responses with `write_error` on release 2.2's compare too, since the
  count falls back into step at the change of pass and `frame_done` waits
  for the fill's last reads. Only the frames of `make bench-response-early`
  with slow responses after the stray, and the earlier workload frames,
  separate the two compares (`doc/verification.rst`, Release 2.3). The
  case's reason was found with a debug print of the packer's count, and
  the mended RTL lines had been read before the case was written.
- The three gated valids are checked in zero-delay simulation only, so a
  glitch on them is not seen. `axi_rready`, `axi_bready` and `frame_done`
  still fall three edges after `core_rst_n`, as AXI4 allows. The paths
  from `core_rst_n` to the valids carry a maximum delay of one core period
  beyond the two budgets, which the SoC must repeat (`doc/integration.rst`);
  in shift mode that bound sets the worst setup slack at SS (+336.5 ps).
- No second mutant draw (`--seed 1`) and no second DRC draw were run on
  release 2.3.
- The ECO stage's targets and bad inputs are outside this tree's build and
  CI and were last run at commit `93e0733`. The stage does not build the
  hold multiplexer for a new register behind a clock gate; it stops and
  names the register. Sign-off's frozen check of a metal-only fix holds
  whole layers and counts rerouted nets but judges no single net's wires,
  for which `make eco-compare` stands in there.
- DRC is sampled: the deck runs on 103 of the die's 512 windows a draw.
- The sign-off command's RTL proof leaves 703 of 45,876 compare points to
  20,000 random cycles, most of them in the coordinate generator's
  products. `make equivalence-final` proves the final netlist against the
  RTL.
- LVS traces the GDS's wires to the cells' pins without device
  extraction, since the kit has no LVS deck. The kit has no antenna rules.
- Slack at the SRAM pins, the static drop and the power are estimates, as
  marked above.
- The spares stand on a uniform lattice: 41 of release 2.3's 133 clusters
  have no register within 20 um (`make spare-density`), while the packer's
  clusters are short of NAND2 and NOR2. Release 2.3 keeps the lattice and
  mix, since its layout serves only the two mends; the specification
  (Spare placement for the next layout) says what a later layout should
  do.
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
  design review of release 2.0. They stay in releases 2.1 to 2.3; they
  cost three flops.
- The timing models carry no path exceptions, so the ring reset port's
  bound into the core and the bound from `core_rst_n` to the three gated
  valids come from the standalone SDC (`doc/integration.rst`).

## Using the repository

The project needs the installed `signoff` command, which is its sign-off,
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD,
KLayout, Python 3 with numpy and pytest, and the tools named in
`tools/README.rst`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI, in four lanes side by side: model tests, sign-off's lock, design, bench, coverage and mutants, the flow through placement, equivalence, early sign-off, the floorplan checks, the probes and unit benches, the ring clock runs, the write-response and valids-in-reset cases, and the density and skew checks' bad inputs |
| `make bench-copy` | the bench under `build/bench_copy/`, with the two bench patches in `eco/` applied |
| `make gds` | synthesis, floorplan, power grid, scan, placement with spares, clock tree, routing, fill and GDS of this RTL under `build/eis_warp` |
| `make views` | the hand-off views from the final database |
| `make signoff` | release 2.3 from a clean clone: the layout, GDS and views, the sign-off command on `signoff/eis_warp_2_3.toml`, the project's own checks on the same folder and their bad inputs |
| `make release-compare`, `make bench-gates`, `make bench-queue` | all bench runs on release 1.2's and this RTL with the same transfers on every port stream, and the moves of their stamps; the clock gate probe; the row queue probe, each with its bad input |
| `make ring-clock`, `make ring-clock-bad`, `make ring-clock-loss` | the table write crossing inside the ring clock's range and just beyond it; the exploratory 1.3 ns run replayed with its early check and with the table busy bit |
| `make unit-benches`, `make mutant-proofs`, `make retime-lockstep`, `make bench-queue-downscale`, `make bench-queue-downscale-narrow` | the unit benches and the proof that answer the mutant survivors; the retimed units beside release 1.2's, output for output; the row queue under a vertical downscale on a 24-sample and an 8-sample strip, each with its bad input |
| `make bench-eco-trial`, `make bench-response-guard` | the write-response guard's bench cases (one stray response after the start; a stray at each meeting point of the design review) on this RTL, where they must pass, and on a copy without the guard, where they must fail |
| `make bench-response-early`, `make bench-response-early-bad` | strays while every addressed burst still has data to send, on the workload and on a 326-burst case; the bad inputs are release 2.2's compare and one without the held last beat |
| `make bench-valids-reset`, `make bench-valids-reset-bad` | ARVALID, AWVALID and WVALID held at 1 and a core reset that falls between edges: all three 0 from the fall; the bad inputs take each valid's gate out |
| `make abstract-compare`, `make views-compare` | the abstract's pins against release 2.2's; the timing models' changes against release 2.2's |
| `make spare-reach` | the spare cells of the final layout by kind, their share of the area, and each register's distance to the nearest cluster, by unit, with its bad input |
| `make spare-density`, `make spare-density-bad` | the registers within 20 um of each spare cluster, by unit and at the core edge, and with `SPARE_PATCH_RECORD` an ECO's needed gates against the spares near them; its bad inputs |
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
