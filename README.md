# eis_warp: image stabilization warp engine

`eis_warp` is the electronic image stabilization warp engine of a phone
application processor's camera ISP. It resamples each frame through a
projective matrix blended per output row, for stabilization and
rolling-shutter correction, with a separable 4x4 bicubic filter, one 10-bit
sample per cycle. The block is hardened once in ASAP7 at 1.06 GHz and placed
twice in the SoC, one engine per camera stream. It has 58,000 synthesized
standard cells and 17 SRAM macros: a 16-macro line cache and a matrix table.

![Placed layout](doc/images/place.png)

The picture is the placed design of commit `5084e1f` (`make picture`): the
cache stacks in the north, the matrix table in the north-west, the AXI pins
on the south edge.

## Targets and results

The design is **not signed off**. The layout figures come from the first
pass to GDS (RTL of commit `b332ddb`, layout stages of commit `bd0a441`);
each row names the run in `runs/` that gave it. The power grid and the clock
trunk rule were fixed after that pass (`runs/grid_fix.rst`), and the whole
sign-off run has not yet been repeated on the new layout.

| Target | Specification | Measured | Status | Run |
|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C | 943.4 ps | +51.1 ps slack (sign-off, extracted) | met | runs/first_signoff.rst |
| Hold at SS and FF | 8 ps uncertainty | +7.9 ps at FF (sign-off) | met | runs/first_signoff.rst |
| Sustained workload, 128 x 256 strip at 5 degrees | 0.85 samples per cycle | 0.9620 | met (RTL bench) | runs/fill_head.rst |
| Standard cells | about 50,000, `WEIGHT_BITS` 8 to 12 | 57,939 synthesized at 8; 72,091 routed | 16% over | runs/synthesis.rst |
| Starting utilization, outline | 48%, 2:1 | 47.78%, die 312.120 x 156.060 um | met | runs/placement.rst |
| SLVT share | at most 28% | 7.4% | met | runs/first_signoff.rst |
| Core skew, insertion | 80 ps, 350 ps | 61.8 ps, at most 299.5 ps (SS) | met | runs/first_signoff.rst |
| Above-leaf clock wire on M6 and M7 | at least 95% | 89.2% | open | runs/first_signoff.rst |
| Reserved M6 and M7 tracks, padding | no wire, no violation | none on the tracks; padding holds | met | runs/first_signoff.rst |
| Scan | 16 chains, full scan | 16 chains of at most 834 flops, flushed | met | runs/first_signoff.rst |
| Routing and DRC | no marker | no router marker; DRC clean on 103 windows | met | runs/first_signoff.rst |
| Static IR drop | 2.5% per rail | 2.93% on VDD, 3.08% on VSS with the fixed grid (152.6% in the first pass) | open | runs/grid_fix.rst |

`signoff/pending` lists every item that is still open, with its figure.

## State of the work

The RTL is frozen at its state in commit `b332ddb`; from there on an RTL
change needs a reason from a report, a review or a failing test. Coverage
and mutants run in CI.

Closed: the specification and interface, the reference model and its cases,
the Murphi models of the window and the grant, the RTL, the testbench
(eleven runs, all passing in both simulators), coverage and mutants, the
constraints of both modes, and the flow to a routed GDS with scan, the SoC
rules and the power grid.

Open: the items in `signoff/pending`, the known layout faults listed in
`runs/first_signoff.rst`, and the hand-off views (LEF, Liberty, abstract).

## Using the repository

The project needs the installed `signoff` command, which is its sign-off,
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD,
KLayout, Python 3 with numpy and pytest, and the tools named in
`tools/README.rst`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI: model tests, sign-off's lock, design, bench, coverage and mutants, the flow through placement, equivalence, early sign-off and the floorplan checks |
| `make gds` | synthesis, floorplan, power grid, scan, placement, clock tree, routing, fill and GDS under `build/` |
| `make signoff` | everything from a clean checkout to GDS, the sign-off command and the project's own checks |
| `make checks` | the own checks: scan shift, four-state reset, SoC rules, SLVT share, outline, clock skew |
| `make picture` | the layout picture of the placed design |
| `make cases` | regenerates `tests/cases/` from the model |
| `make model` | the Murphi models (outside CI) |

Documents: `doc/specification.rst` (the plan: data flow, formats, window,
floorplan and clocking), `doc/interface.rst` (ports, registers, protocols,
resets), `doc/integration.rst`, `doc/verification.rst`, `doc/models.rst`
and `doc/design_review.rst`. Tool versions and which tool runs each step
are in `tools/README.rst`.
