# eis_warp: image stabilization warp engine

`eis_warp` is the electronic image stabilization warp engine of a phone
application processor's camera ISP. It resamples each frame through a
projective matrix blended per output row, for stabilization and
rolling-shutter correction, with a separable 4x4 bicubic filter, one 10-bit
sample per cycle. The block is hardened once in ASAP7 at 1.06 GHz and placed
twice in the SoC, one engine per camera stream. It has about 59,000
standard cells and 17 SRAM macros: a 16-macro line cache and a matrix table.

![Placed layout](doc/images/place.png)

The picture is the placed design (cache stacks in the north, the matrix
table in the north-west, AXI pins on the south edge).

## Targets and results

Figures come from commit `COMMIT` unless a row names another run; the run
records in `runs/` give the commands.

| Target | Specification | Measured | Status |
|---|---|---|---|
| Core clock, SS 0.63 V 100 C | 943.4 ps | placed WNS PLACED_WNS ps, TNS 0 | met at placement |
| Sustained workload (128 x 256 strip, 5 degrees) | 0.85 samples per cycle | 0.9620 | met (RTL bench) |
| Standard cells | about 50,000, `WEIGHT_BITS` 8 to 12 | 58,529 at `WEIGHT_BITS` 8 | 17% over, see runs/synthesis.rst |
| Starting utilization, outline | 48%, 2:1 | 47.90%, 312.12 x 156.06 um die | met |
| SLVT share | at most 28% | 5.3% of placed cells | met |
| Scan | 16 chains, full scan | 16 chains of 609 to 834 flops | stitched after global placement |
| Ring and core resets, crossings | interface specification | bench runs pass | met (RTL) |
| Clock skew 80 ps, insertion 350 ps | | not built yet | open |
| Hold at FF, routing, IR drop, DRC, LVS | | not built yet | open |

The design is not signed off. Routing, the clock tree, the GDS and a whole
sign-off run are still to come; `signoff/pending` lists what is open.

## What is closed and what is open

Closed: the specification and interface, the reference model and its cases,
the Murphi models of the window and the grant, the whole RTL, the testbench
(eleven runs, all passing), coverage, the constraints of both modes, and the
flow through placement with scan, the SoC rules and the power grid.

Open: the clock tree, routing, GDS, hand-off views and the whole sign-off run.

## Using the repository

The project needs the installed `signoff` command (the project's sign-off),
the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, OpenROAD,
Python 3 with numpy and pytest, and the tools named in `tools/README.rst`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI: model tests, sign-off's lock, design, bench and mutants, the flow through placement, equivalence, early sign-off and the floorplan checks |
| `make place` | synthesis, floorplan, power grid, scan and placement under `build/` |
| `make picture` | the layout picture of the placed design |
| `make check-floorplan` | the floorplan and scan targets on the placed design |
| `make cases` | regenerates `tests/cases/` from the model |
| `make model` | the Murphi models (outside CI) |

Documents: `doc/specification.rst` (the plan: data flow, formats, window,
floorplan and clocking), `doc/interface.rst` (ports, registers, protocols,
resets), `doc/integration.rst`, `doc/verification.rst`, `doc/models.rst`
and `doc/design_review.rst`. Tool versions and which tool runs each step
are in `tools/README.rst`.
