Channel straps and placement density
====================================

Release 1.1 left the SoC 0.26 points of the 2.5% static drop limit on VDD
(2.24% in its sign-off run), and the figure had moved by some tenths of a
point between layouts of the same design. Its worst node was a clock buffer
in the pin channel of row bank 2. Release 1.2 keeps the die, the pins and
the macros, so we looked for the cause in the grid and in the cells of that
channel. The same runs took the placement density up, after the power and
area baseline of release 1.1 (Power by group) put 2.44 of the 8.35 mW of
switching power into wire.

Every build below ran ``make final THREADS=4`` in a build folder of its
own, and the sign-off figures come from ``signoff run
signoff/eis_warp_1_2.toml --only power,ir -j 3`` (with ``slack`` for the
last step) on the same final layout. The flow is deterministic: release
1.1's final DEF came back byte for byte at four threads, and sign-off's
power and drop on it equalled the release's (109.64 mW, 2.2449%).

Static drop in the pin channel
------------------------------

Release 1.1's ir report, along the worst node's row (y = 108.81 um):

.. code-block:: text

   x (um)   drop     instance
   180.630  13.12 mV FILLER_395_3304            under the channel's one VDD strap
   182.979  14.42 mV _108870_
   185.247  15.71 mV clkbuf_macro6084           the worst node, 4.6 um east of the strap

So 2.6 mV came from the M1 and M2 rails and 13.1 mV from the strap, its
single-cut via stacks and the mesh above, which fed the whole channel
alone. The other three channels had two VDD straps each. The core's M5
straps are 5.376 um apart and the stacks 50.112 um, so the straps fall
differently in each channel. In row bank 2 the east VDD strap, at x =
186.000 um, reached 84 nm into the right column's 1.08 um halo, and the
grid generator cut it along the whole stack. The grid, not the local
current, set the worst node, and whichever cells the placer put between
that strap and the halo moved the figure from layout to layout.

The grid script now takes, among the M5 offsets centred between reserved
M7 tracks, the one that leaves two whole VDD and VSS pairs in every channel
with the widest margin to the halos: 2.080 um instead of 0.800 um, with
0.300 um left in the tightest channel. The power grid stage stops when a
channel holds fewer than two whole straps of a supply. On release 1.1's
offset it stops with::

   power grid: VDD has 1 whole M5 straps in the channel from 175.912 to 185.976 um

Placement does not see the straps and stayed the same. The drop fell to
1.32% on both rails, now spread evenly over the channels and the south-east
logic. The new worst node, ``clkbuf_leaf_248_core_clk`` at (226.6, 69.4) in
row bank 3's channel, sits 3.7 um from its strap with 2.3 mV on the rails.

Placement density
-----------------

The by-unit picture of release 1.1 shows the units roughly along the data
flow: the coordinate generator and row setup in the west, the window
address under the middle of the stacks, the fill unit's repack beside the
east end of the AXI read data pins and its queues beside the write data
register below row bank 3, and the resampler and output packer over the
write pins. The east strip beside bank column 3 and the south-west corner
stayed empty, because the placer's target density of 0.62, not the room,
set the units' footprints. We raised it to 0.70.

Three draws of the placer, with its seed set by hand in a scratch copy of
the placement script, gave:

=========  =================================  ===========================
Density    Routed wire (um)                   Setup at SS, global routes
=========  =================================  ===========================
0.62       488,942, 482,176, 493,891          +24.4, +17.0, +28.6 ps
0.70       464,148, 470,788, 470,052          +27.5, +26.0, +27.0 ps
0.75       454,572, 459,414, 458,061          +19.4, +34.2, +26.0 ps
=========  =================================  ===========================

The first draw of each row has the placer's default seed, as the flow runs
it. We kept 0.70. At 0.75 the router's first pass overflowed by 5,412
tracks (5,124 at 0.70 and 4,767 at 0.62), and the final setup slack of the
default draw fell from +32.9 to +25.6 ps, for 2% less wire. Neither 0.75
nor any higher density went to sign-off.

We also tried to pull the resampler under stacks 2 and 3, closer to the
channels that feed it, with a fence ([187, 237] x [28, 63] um) that held
its registers and the logic that feeds them. The cone into the tap data
registers shrank from 28,143 to 24,627 um of HPWL, but the routed wire grew
from 464,148 to 476,394 um as the fill queues and the window address moved
aside, and sign-off's power stayed at 109.41 mW (switching 8.208 against
8.212 mW). A looser fence at 0.62 sent the window address into the empty
east strip. The fence was not adopted. The wire power is mostly where the
floorplan puts it: the write data that every cache macro takes, the
macros' read data from the upper row of each stack, and the clock tree.

Figures
-------

Wire power is the baseline's figure, half C V squared of each net's
extracted wire capacitance at its driver's toggle rate, computed the same
way for release 1.2. Setup and hold of the flow are at SS and FF, after
the repair on global routes and at the final step.

==================================  =====================  =====================  =====================
Figure                              Release 1.1            Channel straps         Density 0.70
==================================  =====================  =====================  =====================
Routed wire (router, um)            488,811                488,942                464,148
Switching power (sign-off, mW)      8.381                  8.376                  8.208
Wire power (mW)                     2.436                  --                     2.279
Power at TT (sign-off, mW)          109.64                 109.63                 109.41
Setup, global route (ps)            +14.1                  +24.2                  +27.5
Hold at FF, global route (ps)       +19.9                  +19.4                  +19.6
Setup, final (flow, ps)             +21.2                  +28.8                  +32.9
Hold at FF, final (flow, ps)        +12.4                  +12.2                  +10.9
Setup at SS (sign-off, ps)          +28.5                  --                     +39.9
Hold at FF (sign-off, ps)           +11.8                  --                     +9.8
Static drop VDD (sign-off)          2.24%                  1.32%                  1.25%
Static drop VSS (sign-off)          1.27%                  1.32%                  1.27%
Worst VDD node                      clkbuf_macro6084       clkbuf_leaf_248        rebuffer3856
                                    (185.2, 108.8)         (226.6, 69.4)          (185.4, 91.0)
Standard-cell area, final (um2)     11,494                 11,492                 11,448
==================================  =====================  =====================  =====================

By unit, the wire power moved from the baseline to density 0.70 as
follows (mW): clock tree 1.040 to 0.986, line cache 0.506 to 0.453,
resampler 0.237 to 0.219, the cells at the cache macros' pins 0.205 to
0.198, replay buffer 0.144 to 0.133, coordinate generator 0.092 to 0.087,
repack 0.070 to 0.061, and fill queues 0.066 to 0.068.

With 1.25% on VDD the block now leaves the SoC 1.25 points. The drop and
the power rest on the macros' estimated power, so they are estimates.

Checks run and not run
----------------------

On the final layout of density 0.70, sign-off's placement, macros, grid,
routing and frozen checks passed (``--only
placement,macros,grid,routing,frozen``), with a wire length of 464,148 um
and no router marker, and ``--early`` on the placed DEF passed too. The
whole sign-off run, with drc, lvs, the netlist checks and the rebuilt
views, has not been made on this layout, and the committed views under
``views/1.2`` are not yet written from it. Sign-off's slack check ran only
on the last step. The wire power of the middle step was not computed,
since its sign-off run had no timing for the clock slews that the method
needs.
