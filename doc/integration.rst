Integration notes
=================

These notes are for the SoC team that places the two engines. The ports,
registers and protocols themselves are in the interface specification.
They describe release 2.3, the 1.25 GHz grade's tape-out set: release
2.2's function with the write-response count and the AXI valids in reset
mended, laid out again on release 1.2's outline and pins with spare cells,
at an 800 ps core clock. Releases 2.0, 2.1 and 2.2 keep building from their
own commits, and release 1.2 stays the 1.06 GHz grade. The last sections
list what changed for an integrator.

Placement and pins
------------------

The block is a 2:1 rectangle of 312.120 by 156.060 um with its long edge to
the south. The AXI ports, ``core_clk``, ``core_rst_n``, ``frame_start`` and
``frame_done`` sit on the south edge in the fabric bridge's pin order (read
channels in the west half, write channels in the east half, clock, reset and
frame signals in the centre). The ring input and the scan inputs enter on the
west edge, and the ring output and scan outputs leave on the east edge at the
same heights. Every port expects a driver like ``BUFx4_ASAP7_75t_L`` and at
most 4 fF of load.

Of the 458 signal pins, 388 are on the south edge on M5, 37 on the west edge
and 33 on the east edge, both on M4. The table below gives each pin's centre
relative to the block's origin, its lower-left corner. It is generated from
the LEF abstract by ``make pin-table``. Note that the west edge is not in
pin order as a whole. The test controls sit at half height, the ring pins
and ``scan_in[0]`` above them, and ``scan_in[1]`` to ``scan_in[15]`` one in
each fifteenth of the edge.

With the platform's routing tracks at the SoC level too, the block's origin
should lie on a multiple of 0.192 um in x and y. Its pins then stay on the
48 nm M4 and M5 tracks, and its M6 and M7 tracks on the SoC's 64 nm grid.

.. include:: pin_table.rst

Reserved tracks
---------------

Signals use M1 to M7. Every fourth M6 and M7 track is left empty over the
whole block for the SoC's own routing. These are the first of each group of
four, counted from the block's origin with the platform's tracks:

=====  ==========  ==================================  ======
Layer  Direction   Reserved track centres (um)         Tracks
=====  ==========  ==================================  ======
M6     horizontal  y = 0.016 + 0.256 k, k = 0 to 609   610
M7     vertical    x = 0.016 + 0.256 k, k = 0 to 1219  1,220
=====  ==========  ==================================  ======

No wire of the block lies on them, and the LEF abstract has no obstruction
that touches them (``make abstract-check`` holds it to that), so the SoC's
router can cross the block on them. The
other M6 and M7 tracks carry the block's upper signal wires, its clock trunks
and the supply via stacks from M5 to M8.

Power
-----

M8 and M9 carry power. The SoC feeds the block over its M9 straps, 15 for
each rail, 1.6 um wide and 21.504 um apart, running the full height of the
core. VDD and VSS straps alternate 3.072 um apart. The SoC's grid must land
on every strap.

The static drop limit is 2.5% of the supply on each rail, counted from the
SoC's bumps to the cells, so the block's share and the SoC's share add. With
ideal supplies on its M9 straps, the block's own drop in release 2.1's
sign-off is 1.51% on VDD and 1.56% on VSS, at 112.3 mW from the workload's
activity at TT (release 2.0: 1.47% and 1.55% at 111.8 mW; release 1.2:
1.38% and 1.52% at 99.7 mW). The grade's
sign-off holds VDD to 2.0%, so the SoC keeps at least half a point. Both rest on the macros' estimated power, so they are
estimates. The SoC's grid, from the bumps to the block's straps, may take
the rest of the 2.5% on each rail.

Release 1.1's sign-off (``runs/release_1_1.rst``) gave 2.24% on VDD and
1.27% on VSS at 109.6 mW, which left the SoC only 0.26% on VDD (release 1.0:
0.35%). Its worst node was a clock buffer in the pin channel of row bank 2,
where one of the core's M5 VDD straps had been cut at a macro's halo, and
the figure moved by some tenths of a point between layouts of the same
design. Release 1.2 places those straps so that every cache pin channel
keeps two whole VDD and VSS pairs, as the specification describes under
Floorplan, Power grid.

Clocks and resets
-----------------

``core_clk`` runs at 1.25 GHz (1.06 GHz in release 1.2) and ``ring_clk`` at 200 MHz, asynchronous to
each other. Both must run while their resets are asserted. The ring clock
may be gated, or moved to another period within its limits, while the core
is out of reset, but not around a core reset, and it must never run faster
than the core clock. The specification gives the limits (Ring clock). The ring domain is timed at 5 ns alone, so a faster
ring clock needs it timed again at that period. ``core_rst_n`` is
also ARESETn of both AXI ports: the fabric bridge must reset its engine-side
ports with it, because a bridge left running would deliver the remaining
beats of a burst that the reset abandoned. Reset lengths and what each reset
does are in the interface specification.

``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid`` fall with ``core_rst_n``
itself, through an AND gate and a port buffer, and not three edges later as
the core does. The timing models therefore carry a combinational arc from
``core_rst_n`` to each of the three (95 to 190 ps at SS at the tables' smallest
input transition and load). The block
times these paths with a maximum delay of one core period on top of the two
port budgets (``set_max_delay -ignore_clock_latency`` in the standalone
SDC), because the fall is asynchronous and the rise never reaches the
outputs. The SoC needs the same exception, or its timer holds the arc to a
single cycle from the reset's driver to the fabric.

The ring reset port also reaches the core through a two-flop synchronizer,
and while it is low the core takes no commit and no table write. A ring
reset therefore never needs the core reset with it.

The SoC balances its clock tree to the block's insertion delay, the time from
a clock port to the block's register and macro clock pins. The Liberty models
give it for each clock and corner as their minimum and maximum clock tree
paths, over the input transition at the port. Release 2.3's tree is built
again with the new layout, so its insertion differs from release 2.2's,
which kept release 2.1's tree wire for wire. Its functional-mode models
give:

========  ======  ========  ========  ==============  ==============
Clock     Corner  Min (ps)  Max (ps)  Min, 2.2 (ps)   Max, 2.2 (ps)
========  ======  ========  ========  ==============  ==============
core_clk  SS      168.5     303.1     171.7           303.7
core_clk  TT      130.5     238.0     131.1           235.6
core_clk  FF      108.6     198.2     107.8           193.7
ring_clk  SS      105.9     172.4     97.2            168.9
ring_clk  TT      79.9      136.0     72.5            135.3
ring_clk  FF      65.0      113.3     58.2            114.0
========  ======  ========  ========  ==============  ==============

These are the smallest and largest entries of the minimum and maximum clock
tree paths over the models' transition range, as ``make views-compare``
reads them (``runs/views_2_3_vs_2_2.rst``), so they span more than the
20 ps edge of release 1.1's table below. On the registers and macros
themselves, with the constraints' port driver, ``make clock-skew`` reads
206.1 to 274.6 ps at SS on release 2.3's layout, on its extracted wires
(208.9 to 279.8 ps on release 2.1's and 2.2's).
Release 1.2's models gave 162.9 to 292.4 ps for the core clock at SS.

The functional-mode models of release 1.1 (committed under ``views/1.1/``)
gave, for the same edge and with release 1.0's for comparison:

========  ======  ========  ========  ==============  ==============
Clock     Corner  Min (ps)  Max (ps)  Min, 1.0 (ps)   Max, 1.0 (ps)
========  ======  ========  ========  ==============  ==============
core_clk  SS      195.2     261.6     189.8           256.7
core_clk  TT      145.1     191.8     141.7           190.9
core_clk  FF      116.7     152.1     114.0           153.3
ring_clk  SS      94.4      103.9     99.4            107.8
ring_clk  TT      72.9      79.8      76.1            83.3
ring_clk  FF      59.5      65.5      62.2            68.8
========  ======  ========  ========  ==============  ==============

The shift-mode models give the same paths. In release 1.1, at 312 ps of
input transition the core clock's paths at SS grew to 225.7 and 291.9 ps, and
the project's clock skew script read 250.5 to 311.5 ps at SS on the same
layout, because it puts the ``BUFx4_ASAP7_75t_L`` driver of the block's
constraints in front of the port and estimates the wires from placement,
while the models start at the port and use the extracted parasitics.

Chaining two engines
--------------------

Two engines placed side by side, with the east edge of one facing the west
edge of the other, chain by straight wires: ``ring_out_valid`` and
``ring_out_data`` of the west engine meet ``ring_in_valid`` and
``ring_in_data`` of the east one, and ``scan_out[i]`` meets ``scan_in[i]``.
Each east pin sits at exactly the height of its west partner, so the wires
run on one M4 track each. ``ring_clk`` and ``ring_rst_n`` come from the SoC
to the west edge of each engine and are not chained.

The port budgets close such a chain. A ring port has 2.75 ns outside on each
side of the 5 ns period, so each engine uses at most 2.25 ns inside, and
0.5 ns is left for the wire between the engines and the difference in
``ring_clk`` arrival at the two. In shift mode each side has 5.5 ns of the
10 ns period outside, which leaves 1 ns. The budgets count from the mean
clock arrival at each engine's registers.

The two engines' rings must be reset together, with the ring's controller,
and no packet may be sent during a ring reset. Packets are addressed by hop
count: the first engine on the ring, the west one when the controller feeds
it, is the target of hop count 0, and the east one of hop count 1.

AXI attributes
--------------

The engine issues INCR bursts of 16-byte beats with one ID and expects
responses in order. The bridge ties ARSIZE and AWSIZE to 4, ARBURST and
AWBURST to INCR, the IDs to 0, and sets the cache and protection attributes
for the camera buffers. No burst crosses a 4 KB boundary.

Test
----

Scan is full scan over 16 chains, shifted at 100 MHz with ``scan_mode`` and
``scan_en`` at 1. In functional mode the SoC must hold both at 0, which the
block's constraints assume. No chain mixes the two clock domains: chain 0
holds the ring domain and chains 1 to 15 the core, which share the core's
flops evenly. In release 2.1 the longest chain has 948 flops (release 2.0:
939, release 1.2: 925), the spare flops among them, and two chained engines
give 16 chains of twice that at most, each still in one domain.

The chains are stitched once the clock tree stands, leaf after leaf from
west to east, so the order of the flops in every chain follows each
release's tree. Release 2.1's order differs from release 2.0's, and
patterns made for an earlier release do not apply. A metal-only fix keeps
the chains as they are, since a spare flop that it uses is already on one. The ASAP7
scan flop has only an inverted output, so the chains invert between their
flops. The pattern generator must take the chain order and inversions from
the scan definition that the flow writes. In scan mode
the reset ports drive the registers' resets directly, bypassing the
synchronizers, so the tester controls reset during capture.

Views
-----

``make signoff`` builds release 2.3's layout to GDS and writes every view
from its final database into ``build/eis_warp/views/``. Release 2.3's
LEF abstract and Liberty models are committed under ``views/2.3/``, and
sign-off compares them with the views that it rebuilds. Release 2.2's are
under ``views/2.2/``, release 2.1's under ``views/2.1/``, release 2.0's under ``views/2.0/``, release 1.2's under
``views/1.2/``, release 1.1's under ``views/1.1/`` and release 1.0's under
``views/``. Each timing model is written in a session of its own, with only
its corner's libraries loaded, and without the port driver on the clock
inputs. Release 1.1's own ``eco-`` targets are gone, and its views are
rebuilt from its own commit: in a checkout of commit ``8dcbd48``, ``make
signoff`` builds release 1.0's final database as its start, then builds and
signs off release 1.1, and writes its views into
``build/eis_warp_1_1/views/``. The block is one cell, ``eis_warp``, in every
view.

========================  ==================================================  =================================================
View                      Files                                               Contents
========================  ==================================================  =================================================
GDS                       ``eis_warp.gds``                                    The routed layout with the cells' layouts merged
LEF abstract              ``eis_warp.lef``                                    Outline, pins, supply straps on M9, and
                                                                              obstructions that leave the reserved tracks open
Liberty, functional mode  ``eis_warp_func_ss.lib``, ``_func_tt.lib``,         Port timing and clock insertion at SS, TT and FF
                          ``_func_ff.lib``
Liberty, shift mode       ``eis_warp_shift_ss.lib``, ``_shift_ff.lib``        Port timing at SS and FF, both clocks at 100 MHz
Netlist                   ``eis_warp.v``, ``eis_warp_supplies.v``             The final netlist, without and with supply pins
SPEF                      ``eis_warp_slow.spef``, ``eis_warp_fast.spef``      Extracted parasitics at the slow and the fast RC
                                                                              corner, equal because the kit has one set of
                                                                              extraction rules
SDC                       ``eis_warp_func.sdc``, ``eis_warp_shift.sdc``       The block's constraints in functional and shift
                                                                              mode, with their variables written out
SoC rules report          ``eis_warp_soc_rules.rpt``                          The rules script's report on the final layout
========================  ==================================================  =================================================

The Liberty models give the block's area as its outline (48,709.4 um2) and
its leakage from the final netlist at each corner. A model has no path
exceptions, so it carries a setup arc from ``ring_rst_n`` to ``core_clk``
that the block itself bounds only by a maximum delay of one core period
beyond the port's ring budget (the port enters the core through a two-flop
synchronizer). An SoC run on the models takes that bound from the
standalone SDC. The SPEF files at the slow and the fast RC corner hold the
same parasitics, since the kit has one set of extraction rules.

Two targets read the views back as an integrator would. ``make
abstract-check`` holds the LEF abstract to the pin order, the supply pins
and the reserved tracks, and ``make views-read`` reads the abstract into the
placer and every Liberty model into the timing tool, and fails when a model's
pins differ from the abstract's. Two more compare them with release 2.2's.
``make abstract-compare`` fails when a pin differs from release 2.2's
abstract, whose pins are release 1.2's, and ``make views-compare`` reports
how the timing models moved.

Estimates
---------

Some figures rest on models that are not sign-off quality, and are
estimates:

- Timing at the SRAM pins (setup and hold into the macros and their
  clock-to-output) uses the kit's typical-only SRAM views, which the block
  times at every corner with a 10% derate. The block's slack on those paths
  is an estimate, and so is any figure of the Liberty models that a path
  through a macro sets.
- The static drop and the power rest on an estimated macro power of 2.0 mW
  for each of the 16 cache macros and 0.5 mW for the matrix table on top of
  their Liberty power. With their Liberty power the macros take 91.9 mW of
  release 2.1's 112.3 mW.

Spare cells and metal-only fixes
--------------------------------

Release 2.3's layout carries 1,630 spare cells in 133 clusters, placed
over every row of the core, the channels between the cache stacks
included. Each cluster holds a scan flop on the core clock, two inverters,
a NAND2, NOR2, AOI21, OAI21, AO22 and XNOR2, a buffer, a hold delay cell
and the tie cell that holds all their inputs low. The 34 clusters over the
ring's registers also hold a scan flop on the ring clock (12 in releases
2.1 and 2.2, whose placement put fewer clusters there). Every register of
the design lies within 15.1 um of a cluster (Manhattan, centre to centre;
8.6 um on average), and the spares take 190.8 um2. They are LVT, as most
of the logic is.

A fix after tape-out is made in the wires and vias from M1 to M5. The
cells, the fill and the supply straps stay as they are, and so do the
ports, pins, outline, the clock tree and every wire of a net that the fix
does not touch, and nothing on M6 to M9 changes. The project's ECO stage
(``make eco`` at commit ``93e0733``, where it made release 2.2 on release
2.1's base layers) synthesizes the changed RTL onto the spares' cell kinds,
copies the cones of the registers that changed, maps each new gate onto a
free spare within 20 um by the wire of its nets, routes the touched nets
with every other wire held, and splices spare buffers and delay cells
where the result misses a slew, setup or hold limit. Release 2.2 is such a
fix: 18 spares, 40 nets, nine masks (M1 to M5 and V1 to V4). The spare
flops are ungated leaves of the core tree and stay on them, so a fix adds
no clock wire. A new register that the RTL puts behind a clock gate would
need a hold multiplexer made from spare gates, which the stage does not
build; it stops and names the register.

A fix cannot change a macro, a port or a pin, add or resize a cell, add a
clock gate, or take more spares than the clusters near its logic hold
(about ten gates and one flop each; a wide compare or a new datapath does
not fit). Such a change stops the stage with the gate's name, and then
needs a new placement. Its timing repair is limited to the clusters'
buffers and delay cells. The stage writes every view again into
``ECO_OUT/views/``: the SoC gets new timing models, a new netlist and new
parasitics, and the LEF abstract keeps its pins, with only its obstructions
following the new wires. Each fix is signed off with a configuration of its
own whose frozen start is the release's final DEF
(``signoff/eis_warp_2_2.toml`` is release 2.2's). The stage's scripts stay
in this tree (``flow/eco.mk``, ``flow/base.mk`` and the ``flow/eco_*``
scripts), but release 2.3's build and CI do not include them, so a fix on
release 2.3 starts by taking them into the build again. The ``eco-``
targets of release 2.1 have nothing to do with release 1.1's.

Release 2.3 against release 2.2
-------------------------------

Release 2.3 mends two faults at the AXI ports and is laid out again inside
the same outline and pins:

- A stray write response while every addressed burst still has data to
  send is now flagged in ``write_error`` and left out of the count, so the
  frame ends after all its responses. Release 2.2 counted it and could end
  the frame one response early.
- ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid`` are 0 from the fall
  of ``core_rst_n``, where release 2.2 held them for up to three core
  edges. The models carry the new arcs from ``core_rst_n`` to them, and the
  SoC needs the block's exception on those paths (Clocks and resets).
- No register, bit, port or pin is added, and the outline and all 460 pins
  are equal to release 2.2's (``make abstract-compare``).
- The layout, the clock tree and the scan chains are new. Every port arc
  moves, by -119 to +138 ps at SS, and every port meets its budget
  (``runs/views_2_3_vs_2_2.rst``). The core clock's insertion in the models
  is 168.5 to 303.1 ps at SS (171.7 to 303.7 ps). The SoC must read
  release 2.3's models, netlist and parasitics, and take its patterns from
  release 2.3's scan definition (16 chains of at most 948 flops).
- Setup at SS is +26.4 ps (+22.6 ps) and hold at FF +4.3 ps (+6.7 ps) in
  sign-off. Power on the workload is 112.3 mW, of which the standard cells
  take 20.4 mW, an estimate, as in release 2.2. The block's static drop on
  VDD is 1.45% (1.51%).

Release 2.2 against release 2.1
-------------------------------

Release 2.2 adds the write-response guard: a write response that no burst
is waiting for is not counted and sets ``write_error`` (``STATUS`` bit 11),
so the frame ends as usual where release 2.1 hung. The pins, outline,
scan chains and their order, clock tree and insertion are release 2.1's.
The write response inputs ``axi_bvalid`` and ``axi_bresp`` take up to
121 ps more setup at SS and ``axi_bready`` comes up to 93 ps later, from
the new logic on them, and ``core_rst_n`` takes 32.7 ps more setup at SS
in shift mode. Every other arc moves by at most 3 ps, and every port meets
its budget (``runs/views_2_2_vs_2_1.rst``). The SoC must read release
2.2's models, netlist and parasitics; the LEF abstract differs from
release 2.1's only in its obstructions.

Release 2.1 against release 2.0
-------------------------------

Release 2.1 adds the spare cells to release 2.0's design, inside the same
outline and pins. Nothing that the SoC connects to changes:

- The RTL, constraints and the core clock of 800 ps are release 2.0's, and
  the outline and all 460 pins are equal to release 2.0's (``make
  abstract-compare``).
- The spares raise the starting utilization from 47.68% to 48.08% and the
  standard-cell area from 10,244 to 10,469 um2. Power on the workload is
  112.3 mW (111.8 mW), of which the standard cells take 20.4 mW (19.9 mW),
  an estimate. The block's static drop on VDD is 1.51% (1.47%).
- The core clock's insertion in the models is 20 to 24 ps shorter at SS
  (171.7 to 303.7 ps), and the port arcs move by -125 to +78 ps at SS
  (``runs/views_2_1_vs_2_0.rst``). An SoC run must read release 2.1's
  models.
- Setup at SS is +22.6 ps (+25.5 ps) and hold at FF +6.7 ps (+7.7 ps) in
  sign-off.
- The scan chains are stitched again on the new tree and hold the spare
  flops. The longest chain has 948 flops (939), and patterns must come from
  release 2.1's scan definition.

Release 2.0 against release 1.2
-------------------------------

Release 2.0 runs the core clock at 800 ps in place of 943.4 ps, inside
release 1.2's outline and pins. It changes nothing that the SoC connects to
but the clock, the timing models and the scan order:

- The ports, registers and protocols are unchanged, and so is the latency
  of every port transaction in core cycles. ``make release-compare`` runs
  the bench on release 1.2's RTL and on release 2.0's, and every run gives
  the same transfers in the same order on every port stream, with no cycle
  stamp moved. The retimed units moved logic between existing stages and
  added none.
- The outline and all 460 pins are equal to release 1.2's (``make
  abstract-compare``). The constraints put the core clock at 800 ps. The
  port budgets stay in absolute time (AXI 377 ps, frame start and done
  425 ps, ring 2.75 ns), so they are now a larger share of the period.
- The timing models' port arcs moved by up to +205 ps at SS (clock to
  ``axi_awlen[0]`` at the tables' common loads), and the core clock's
  insertion by up to +35.3 ps (``runs/views_2_0_vs_1_2.rst``). An SoC run
  must read release 2.0's models.
- The scan chains are stitched again on the new tree. The longest chain
  has 939 flops (925), and patterns must come from release 2.0's scan
  definition.
- Power on the workload is 111.8 mW (99.7 mW), of which the standard cells
  take 19.9 mW (16.5 mW), an estimate. The block's static drop on VDD is
  1.47% (1.38%). The share of SLVT cells fell from 15.8% to 3.7%, and the
  models' leakage with it, to 3.07, 2.29 and 2.25 mW at SS, TT and FF
  (3.36, 2.34 and 2.28 mW).
- The worst hold slack in sign-off is +7.7 ps at FF (+4.8 ps), with 2,206
  hold buffers (2,106).

Release 1.2 against release 1.1
-------------------------------

Release 1.2 recovers power and area inside release 1.1's outline. It
changes nothing that the SoC connects to, but it changes the scan order:

- The ports, registers and protocols are unchanged, and so are the output
  frames. ``make release-compare`` runs the bench on release 1.1's RTL and
  on release 1.2's, and every run must give equal logs and equal transfers
  at the ports, cycle for cycle.
- The outline and all 460 pins are equal to release 1.1's (``make
  abstract-compare``), and the constraints are the same files.
- Inside the block, registers are clock-gated by entry and by group,
  register bits that only hold zero are dropped, the placement density is
  0.70, every cache pin channel keeps two whole M5 VDD and VSS pairs, and
  each macro clock pin has its own BUFx12 leaf buffer. The
  specification describes these under Floorplan and Clocking.
- The scan chains are stitched again along the clock tree's leaves, so the
  chain order is new, and patterns must come from release 1.2's scan
  definition. The longest chain has 925 flops (927).
- Hold is repaired to a margin of 10 ps on top of the constraints' 8 ps
  uncertainty, in place of 20 ps. The margin covers the largest gap seen
  between the flow's estimated hold slack and sign-off's (9.7 ps, on
  release 1.1's layout), so the block carries far fewer hold buffers. Its
  worst hold slack in sign-off is +4.8 ps at FF (+11.8 ps).
- The timing models' port arcs moved by up to 272 ps (clock to ``ring_out_data[4]`` at the table's largest load, with the ring's paths at +1.6 ns) at SS, and the core
  clock's insertion by up to -26.7 ps (``make views-compare``). An SoC run
  must read release 1.2's models.
- Power on the workload is 99.7 mW (release 1.1: 109.6 mW), leakage in the
  models 3.36 mW at SS (3.15 mW), and the block's own static drop on VDD
  1.38% (2.24%), both estimates.

Release 1.1 against release 1.0
-------------------------------

Release 1.1 adds the row information queue of the specification, so that
no output row after the first of a strip waits more than 56 cycles for its
record. It changes nothing that the SoC connects to:

- The ports, registers and protocols are unchanged, and the output frames
  are the same. The workload takes 33,330 cycles instead of 34,062 (0.983
  samples per cycle instead of 0.962), and a frame of several strips saves
  about 730 cycles a strip.
- The outline and all 460 pins are equal to release 1.0's
  (``make abstract-compare``). Only the obstructions differ.
- The timing models' port arcs moved by up to 156 ps at SS over their
  table ranges, with the new placement of port registers and buffers, and
  the core clock's insertion by up to 5.4 ps (``runs/views_1_1_vs_1_0.rst``).
  An SoC run must read the models under ``views/1.1/``.
- Power on the workload is 109.6 mW (release 1.0: 109.2 mW), leakage in the
  models 3.15 mW at SS, and the block's own static drop on VDD 2.24%
  (2.15%), both estimates.
- Scan chains are up to 927 flops long (834).

