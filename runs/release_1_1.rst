Release 1.1: the row information queue
=======================================

Release 1.1 adds a queue of 48 row information records between the row
setup and the fill, so that the coordinate generator no longer stops at the
fourth row of every strip while the fill builds its lead. It is an ECO on
release 1.0 (commit ``b1a3fb5``): ``rtl/``, ``tb/``, the constraints and the
flow stay as they are, ``make eco`` applies the patches in ``eco/`` to a
copy, and the same flow builds that copy on release 1.0's outline and pins.
The only flow patch holds the die at release 1.0's 312.120 x 156.060 um
(``eco/release_outline_flow.patch``), since the floorplan script sizes the
die from the netlist. Release 1.1 is signed off by its own configuration,
``signoff/eis_warp_1_1.toml``, with the same limits, a ``[frozen]`` table
that holds its ports, pin shapes, pin order and outline to release 1.0's
final layout, and a goal of 0.98 samples per cycle on the workload.

The whole run with ``--record`` on commit ``a0ffde6`` (``make signoff
SIGNOFF_ARGS="--record -j 8" THREADS=8``, which builds release 1.0's final
layout as the frozen start and then release 1.1 to GDS and views) ended in
**SIGNOFF PASS**, 30 passed, with antenna, levels, faults and record having
nothing to judge, and wrote the figures of ``runs/signoff.csv``. Every own
check passed and each failed its bad input. The release run followed on commit ``8dcbd48``,
which holds those figures: from a clean checkout and an empty build folder,
``make signoff SIGNOFF_ARGS="--release -j 8" THREADS=8`` took 46 minutes
and ended in **SIGNOFF PASS** with the release bars, 31 passed (the record
check compared the figures within its 2%), with the same final layout byte
for byte, and every own check passed and failed its bad input again. The
release run's verdict lines:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  frozen       4 of 4 items passed, 316 s
   PASS  slack        36 of 36 items passed, 483 s
   PASS  rtl          7 of 7 items passed, 1272 s
   PASS  ir           2 of 2 items passed, 1590 s
   PASS  drc          3 of 3 items passed, 1814 s
   PASS  mutants      2 of 2 items passed, 1878 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS eis_warp_1_1: 31 passed; not applicable: antenna, levels, faults

The whole run with ``--record``, with what its items said:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 303 s      ports, pins, pin_order, outline: 0 changes
   PASS  bench        16 of 16 items passed, 127 s    twelve runs, BENCH PASS each
   PASS  rtl          7 of 7 items passed             444 of 45238 compare points rest on 20000 random cycles
   PASS  mutants      2 of 2 items passed             27 of 30 caught, 19 of 20 in control logic
   PASS  coverage     3 of 3 items passed             99.616 % of lines, 99.318 % of branches
   PASS  ir           2 of 2 items passed             VDD 2.2449 %, VSS 1.2717 %
   PASS  goals        3 of 3 items passed
   SIGNOFF PASS eis_warp_1_1: 30 passed; not applicable: antenna, levels, faults, record

Runs that decided something
---------------------------

1. The first synthesis with the queue gave 63,466 cells, and the
   floorplan script sized the die from them to 317.520 x 158.760 um. Its
   power grid then failed, since the reserved M6 tracks cut 104 of the
   M5-to-M8 stacks at the new strap positions. The outline is release
   1.0's, so the ECO's copy of the floorplan script takes that die instead
   (commit ``e81ecf4``).
2. On the release 1.0 die the first layout (commit ``37fe120``) met every
   timing, layout and frozen check of sign-off (``--only
   timing,layout,frozen``), but the queue's 1,392 entry flops were clocked
   every cycle: power rose from 109.2 to 112.0 mW (sequential power +1.8 mW,
   clock power +0.9 mW) and the static drop on VDD reached 2.45% of the
   2.5% limit, leaving the SoC 0.05 points. Each entry got its own clock
   gate, with ``scan_en`` as its test enable, so the top passes ``scan_en``
   to the row setup (commit ``a16e388``). Power fell to 109.6 mW, and the
   synthesized cells to 61,215, since the entries lost their load
   multiplexers.
3. The first whole run with ``--record`` on that RTL failed ``rtl``: the
   queue's entries, written as unpacked arrays, were read as a memory
   (``$mem_v2``), which the command's RTL proof cannot model, and the mutant
   check could not try its survivors for equivalence for the same reason.
   The own check ``equivalence-final-bad`` also failed, because release
   1.1's ``frame_done`` is driven by ``INVx1`` and the bad input's swap to
   ``BUFx1`` named a cell that the kit does not have. The entries became a
   packed array of registers (commit ``8cfb740``), and the swap takes the
   smallest existing cell of the other kind (commit ``246cd49``). The RTL
   proof then passed with 444 open points, against release 1.0's 440.
4. The whole run with ``--record`` on commit ``a0ffde6``, above.

Release 1.0 against release 1.1
-------------------------------

Release 1.0's figures are those of its release run (``runs/release.rst``),
whose final layout the rebuild of this run matched byte for byte. Release
1.1's are from the whole run with ``--record`` and its own checks. Hold
buffers are counted from the placer's reports of the clock tree and route
stages.

==========================================  ====================  ====================
Figure                                      Release 1.0           Release 1.1
==========================================  ====================  ====================
Synthesized cells                           57,887                60,403
Flops, clock gates                          13,108, 132           14,503, 180
Placed cells (before the clock tree)        61,285                63,747
Routed cells                                72,463                77,168
Hold buffers, clock tree and route stages   10,213 and 532        11,909 and 531
Starting utilization                        47.79%                49.15%
Final utilization, cells and macros         50.71%                52.39%
Setup, func SS / TT / FF (ps)               +38.1 / +212.7 /      +28.5 / +224.9 /
                                            +275.1                +281.4
Hold, func SS / TT / FF (ps)                +36.9 / +23.1 /       +34.9 / +20.6 /
                                            +13.0                 +11.8
Setup, shift SS / TT / FF (ns)              +3.597 / +3.769 /     +3.546 / +3.743 /
                                            +3.866                +3.851
Hold, shift SS / TT / FF (ps)               +36.9 / +23.1 /       +34.9 / +20.6 /
                                            +13.0                 +11.8
Core skew at SS, own check (ps)             66.3                  61.1
Core insertion at SS, own check (ps)        240.8 to 307.1        250.5 to 311.5
Static drop, VDD / VSS (estimate)           2.15% / 1.23%         2.24% / 1.27%
Power at TT on the workload (estimate)      109.2 mW              109.6 mW
Energy of the workload (estimate)           3,646 nJ              3,585 nJ
SLVT share                                  3.5% of 72,459        4.8% of 77,164
Above-leaf clock wire on M6 and M7          98.6% of 5,263 um     98.4% of 6,594 um
Scan chains                                 16, at most 834       16, at most 927
Wire length                                 473,592 um            488,811 um
Workload, cycles and samples per cycle      34,062, 0.9620        33,330, 0.9831
Strips run (+test=strips +seed=2), cycles   31,326                27,066
==========================================  ====================  ====================

The strips figures come from the same bench build with sign-off's options
and seed (``make bench-queue`` and ``make bench-queue-1-0``); the private
trial of ``runs/workload_trace.rst`` used another memory seed.

Where a figure got worse:

- Setup at SS lost 9.6 ps. The worst path is no longer in the frame
  control but inside the coordinate generator's X/W multiplier, from
  ``u_coord_gen.s6_recip[14]`` to ``u_coord_gen.s7_x_high[43]`` (+21.2 ps in
  the flow's final timing, ``make eco-worst-paths``), 25 cells deep with
  its capture clock 30 ps before its launch clock. That unit's RTL is
  unchanged, so the loss comes from synthesis, placement and the clock tree
  of 4% more cells in the same core, not from the queue. All ten worst
  paths lie in that multiplier, and the worst slack into the row setup is
  47.7 ps and into the fill unit 41.5 ps.
- Hold at FF lost 1.2 ps, still into a cache macro's write data (an
  estimate, as in release 1.0).
- Hold buffers rose by 1,695, about 1.2 for each of the 1,395 new flops.
  We did not trace which endpoints took them.
- The static drop on VDD rose by 0.6 mV at the same worst node as in
  release 1.0, a clock buffer in the pin channel of row bank 2 (185.2,
  108.8 um), with 0.4 mW more power. The layout of step 2 with gated
  entries read 1.50% on VDD, so the figure moves by some tenths of a point
  with placement around that channel.
- Utilization rose by 1.36 points with the queue's 638 um2 of cells (scan
  flops counted), on a die that stays release 1.0's. The starting
  utilization is 1.15 points above the specification's 48%, which the
  floorplan and outline checks report as a waived miss and
  ``signoff/pending`` lists.
- SLVT share and the above-leaf clock wire grew with the 48 new clock
  gates and the repairs of the larger netlist, both far inside their
  limits.

Hand-off views
--------------

``make abstract-compare`` held release 1.1's LEF abstract to release
1.0's: same macro, size, origin, class and 460 pins, every pin's shapes
equal in database units (``compare abstracts: PASS: 460 pins, 0 differ``).
Obstructions differ with the routing and are not compared.
``abstract-compare-bad`` fails on release 1.0's abstract with
``frame_start`` moved one M5 track.

``make eco-views-compare`` compared the timing models with release 1.0's.
Each arc is measured by the largest entry of its tables, so these are
bounds over the models' transition and load ranges, not the slack at the
specification's 4 fF. The largest changes at SS in functional mode, in ps:

============  ==========================  ==========================  ==============================
Port group    Setup                       Hold                        Clock to output
============  ==========================  ==========================  ==============================
axi_ar*       -58.4 (axi_arready)         +39.9 (axi_arready)         +102.3 (axi_arlen[0])
axi_r*        -54.9 (axi_rdata[29])       +58.2 (axi_rvalid)          +2.8 (axi_rready)
axi_aw*       -46.1 (axi_awready)         +10.5 (axi_awready)         +122.0 (axi_awlen[5])
axi_w*        +8.3 (axi_wready)           +0.6 (axi_wready)           +49.5 (axi_wdata[53])
axi_b*        +15.0 (axi_bresp[1])        -17.0 (axi_bresp[0])        -4.5 (axi_bready)
frame_*       -21.1 (frame_start)         +27.7 (frame_start)         -46.4 (frame_done)
ring_in*      -93.1 (ring_in_data[8])     +52.3 (ring_in_data[14])    none
ring_out*     none                        none                        +155.9 (ring_out_data[1])
scan_in       -39.4 (scan_in[14])         +31.9 (scan_in[14])         none
scan_out      none                        none                        +54.2 (scan_out[10])
============  ==========================  ==========================  ==============================

Clock insertion, minimum and maximum clock tree paths over the input
transition range (ps):

========  ========  ====================  ====================
Model     Clock     Minimum, 1.0 to 1.1   Maximum, 1.0 to 1.1
========  ========  ====================  ====================
func_ss   core_clk  184.0 to 189.5        307.5 to 310.4
func_ss   ring_clk  93.6 to 88.8          161.2 to 154.2
func_tt   core_clk  136.9 to 140.5        235.9 to 235.9
func_ff   core_clk  110.3 to 113.2        192.4 to 190.2
func_ff   ring_clk  58.0 to 56.2          106.0 to 100.4
========  ========  ====================  ====================

The port groups' changes come from the placement of their registers and
port buffers, which moved with the larger netlist; every port still meets
its budget in sign-off's ``slack`` and ``sdc`` checks. The whole comparison,
by mode and corner, is ``runs/views_1_1_vs_1_0.rst``. Leakage in the models
is 3.15, 2.30 and 2.25 mW at SS, TT and FF (release 1.0: 3.06, 2.29, 2.25).
The committed LEF and Liberty under ``views/1.1/`` passed the ``rebuilt``
check.

Verification
------------

The bench of release 1.1 (``doc/verification.rst``) passed all twelve runs
in sign-off, and ``make bench-queue`` showed every row's wait for its
record within the specification's 56 cycles outside the slow-memory zoom
(largest 31 cycles, on a 16-sample strip), the narrow strip's largest
occupancy at 37 of 48, and the queue full only in the slow zoom.
``make bench-queue-1-0`` failed on release 1.0's RTL as it must, for
example:

.. code-block:: text

   ERROR bench, core cycle 2772: row queue: workload, strip 1, row 3 waited 724 cycles for its record behind a full queue

``make eco-confinement`` showed that only the row setup, the top (one
connection) and the bench differ from release 1.0, and that release 1.0's
bench gives equal logs and port records, cycle for cycle, on release 1.0's
RTL and on release 1.1's with a one-deep queue in all eleven runs. The main
mutant draw caught 27 of 30 and 19 of 20, with release 1.0's survivors
only. The second draw (``signoff run signoff/eis_warp_1_1.toml --only
design,bench,coverage,mutants --seed 1 -j 4`` on the same RTL) caught 30 of
30, with one more mutant proved equivalent, and 17 of 20, with release 1.0's
three control survivors of that draw. The progress model (``make model``, outside CI)
found no deadlock at any depth from 1 to 48 and finds the planted stale-top
fault (``doc/models.rst``). The workload trace is in
``runs/workload_trace.rst``.

Not checked
-----------

- DRC ran on 103 of the die's 512 windows, as in release 1.0. No other draw
  was run on release 1.1's GDS.
- The specification's bound of 40 waiting records under a vertical
  downscale has no bench case. The probe's checks run outside sign-off.
- Gate-level simulation of the new ``row_queue`` run ran only inside
  sign-off's ``gatesim`` check.
- ``make worst-paths`` failed on release 1.1's layout at first, because its
  ideal-wire session asked for a port by ``get_pins``. It was mended in
  commit ``e2ef160``, after the release commit, and the report above is
  from the mended script on the same layout.
