# eis_warp: image stabilization warp engine

`eis_warp` is the electronic image stabilization warp engine of a phone
application processor's camera ISP. It resamples each frame through a
projective matrix blended per output row, for stabilization and
rolling-shutter correction, with a separable 4x4 bicubic filter, one 10-bit
sample per cycle. The block is hardened once in ASAP7 at 1.06 GHz and placed
twice in the SoC, one engine per camera stream. It has 58,000 synthesized
standard cells and 17 SRAM macros: a 16-macro line cache and a matrix table.

![Routed layout](doc/images/final.png)

The picture is the routed layout of commit `01e430c` (`make picture-final`),
with the wires up to M7: the cache stacks in the north, the matrix table in
the north-west, the AXI pins on the south edge.

## Targets and results

The design is **signed off**: the whole run of `signoff` on commit
`5c9d388`, whose layout is that of commit `01e430c`, ended in SIGNOFF PASS,
and the project's own checks pass on it (`runs/second_signoff.rst`). Each row names the run in `runs/` that gave
its figure.

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 943.4 ps | +38.1 ps slack (sign-off, extracted) | met | runs/second_signoff.rst |
| Hold at SS, TT and FF | 8 ps uncertainty | +13.0 ps at FF (sign-off) | met | runs/second_signoff.rst |
| Sustained workload, 128 x 256 strip at 5 degrees | 0.85 samples per cycle | 0.962 | met (RTL bench) | runs/second_signoff.rst |
| Standard cells | about 50,000, `WEIGHT_BITS` 8 to 12 | 57,887 synthesized at 8; 72,459 routed | 16% over | runs/second_signoff.rst |
| Starting utilization, outline | 48%, 2:1 | 47.79%, die 312.120 x 156.060 um (48,709 um2) | met | runs/second_signoff.rst |
| SLVT share | at most 28% | 3.5% | met | runs/second_signoff.rst |
| Core skew, insertion | 80 ps, 350 ps | 66.3 ps, at most 307.1 ps (SS) | met | runs/second_signoff.rst |
| Above-leaf clock wire on M6 and M7 | at least 95% | 98.6% | met | runs/second_signoff.rst |
| Reserved M6 and M7 tracks, padding | no wire, no violation | none on the tracks; padding holds | met | runs/second_signoff.rst |
| Scan | 16 chains, full scan | 16 chains of at most 834 flops, flushed | met | runs/second_signoff.rst |
| Routing and DRC | no marker | no router marker; DRC clean on 103 sampled windows | met | runs/second_signoff.rst |
| Static IR drop | 2.5% per rail | 2.15% on VDD, 1.23% on VSS | met | runs/second_signoff.rst |
| Mutants | 85% caught | 27 of 30 (control draw 19 of 20) | met | runs/second_signoff.rst |

`signoff/pending` lists every item that is still open with its figure; it
is empty at commit `5c9d388`.

## State of the work

The RTL was frozen at its state in commit `b332ddb`; from there on an RTL
change needs a reason from a report, a review or a failing test. One change
has been made since, in commit `1267055`: the core takes no crossing while
the ring reset port is low, because the sign-off gate simulation of the
final netlist took a random request at power-up as a commit
(`runs/second_signoff.rst`). Coverage (99.8% of lines, 99.4% of branches)
and mutants run in CI.

Closed: the specification and interface, the reference model and its cases,
the Murphi models of the window and the grant, the RTL, the testbench
(eleven runs, all passing in both simulators), coverage and mutants, the
constraints of both modes, and the flow to a routed GDS with scan, the SoC
rules and the power grid, signed off in both modes at SS, TT and FF.

Open: the hand-off views (LEF, Liberty, abstract). Parts of the sign-off
that are sampled and not exhaustive: the DRC deck ran on 103 of 512
windows, the RTL proof leaves 555 of 41,047 compare points to random
simulation, and LVS traced the GDS's wires to the cells' pins without
device extraction, since the kit has no LVS deck. The kit has no antenna
rules. Three mutants of the main draw survive, and the verification plan
gives the reason for each. The static drop has 0.35 points of margin.

## Using the repository

The project needs the installed `signoff` command, which is its sign-off,
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD,
KLayout, Python 3 with numpy and pytest, and the tools named in
`tools/README.rst`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI: model tests, sign-off's lock, design, bench, coverage and mutants, the flow through placement, equivalence, early sign-off and the floorplan checks |
| `make gds` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, fill and GDS under `build/` |
| `make signoff` | everything from a clean checkout to GDS, the sign-off command, the project's own checks and their bad inputs |
| `make checks` | the own checks: scan shift, four-state reset, SoC rules, SLVT share, outline, clock skew |
| `make picture`, `make picture-final` | the layout pictures of the placed and the routed design |
| `make cases` | regenerates `tests/cases/` from the model |
| `make model` | the Murphi models (outside CI) |

Documents: `doc/specification.rst` (the plan: data flow, formats, window,
floorplan and clocking), `doc/interface.rst` (ports, registers, protocols,
resets), `doc/integration.rst`, `doc/verification.rst`, `doc/models.rst`
and `doc/design_review.rst`. Tool versions and which tool runs each step
are in `tools/README.rst`.
