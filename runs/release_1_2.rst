Release 1.2
===========

Release 1.2 is the power and area recovery of release 1.1 on the same
outline, pins and constraints, with the same function. The whole run with
``--record`` on commit ``635344a`` (``make signoff SIGNOFF_ARGS="--record -j 8"
THREADS=8``, 35 minutes) ended in **SIGNOFF PASS** with 30 checks passed
and wrote release 1.2's rows of ``runs/signoff.csv``, and every own check
passed and failed its bad input. The release run followed on commit
``b0d5632``, which holds those figures. From a clean clone and an empty
build folder, with an empty environment, ``make signoff SIGNOFF_ARGS="--release
-j 8" THREADS=8`` took 36 minutes and ended in **SIGNOFF PASS** with 31
checks passed (the record check among them) and three with nothing to judge
(antenna, levels, faults), and every own check passed and failed its bad
input again.

Each change and the report that called for it is in the commit log from
``16fbc3e``. The baseline is the Power and area baseline of release 1.1.
The same report on release 1.2 is ``make baseline BASE_BUILD=build/eis_warp
BASE_SIGNOFF=build/signoff/eis_warp_1_2 BASELINE=build/baseline_1_2`` on the
whole run with ``--record``.

Before and after
----------------

=========================================  ==================  ==================
Figure                                     Release 1.1         Release 1.2
=========================================  ==================  ==================
Power at TT on the workload (estimate)     109.64 mW           99.65 mW
Macros' estimate                           83.19 mW            83.19 mW
Standard cells                             26.45 mW            16.46 mW
Clock network (gates, tree, clock pins)    19.38 mW            9.66 mW
Register clock pins                        12.63 mW            5.57 mW
Leaf buffers                               5.56 mW             3.25 mW
Root and trunk buffers                     0.85 mW             0.36 mW
Macro clock buffers                        0.26 mW             0.33 mW
Clock gates                                0.08 mW             0.15 mW
Registers, without clock pins              1.89 mW             2.11 mW
Combinational logic                        3.58 mW             3.60 mW
Repair buffers                             1.40 mW             1.05 mW
Hold buffers                               0.192 mW            0.044 mW
Wire (switching on extracted wires)        2.44 mW             1.76 mW
Leakage, sign-off (macros included)        2.33 mW             2.39 mW
Leakage of the standard cells at TT        0.129 mW            0.194 mW
Flops behind a clock gate                  3,958 of 14,503     9,861 of 14,473
Hold buffers                               12,440 (789.7 um2)  2,106 (126.4 um2)
Synthesized cells                          60,403              48,871
Routed cells                               77,168              55,112
Cell area: synthesis, floorplan, final     9,108, 10,165,      8,125, 9,180,
                                           11,494 um2          9,877 um2
Starting utilization                       49.15%              47.04%
Routed wire                                488,811 um          427,545 um
Static drop VDD, VSS (estimate)            2.24%, 1.27%        1.38%, 1.52%
Setup at SS, func                          +28.5 ps            +61.8 ps
Hold at SS / TT / FF, both modes           -- / -- / +11.8 ps  +16.2 / +13.8 /
                                                               +4.8 ps
Core skew at SS (own check)                61.1 ps             65.1 ps
Scan chains                                16, at most 927     16, 609 to 925
Samples per cycle, workload                0.9831              0.9831
=========================================  ==================  ==================

Release 1.1's hold at SS and TT is not in its record. Setup at TT and FF is
+258.6 and +287.3 ps, and shift mode has +3.50 ns at SS.

Hold buffers by the pins that they feed:

=================================  ===========  ===========
Class                              Release 1.1  Release 1.2
=================================  ===========  ===========
Scan-in pins (SI)                  10,821       876
Register D pins                    234          791
Macro pins                         513          320
Logic inputs                       78           65
Ports                              14           0
Mixed                              780          54
All                                12,440       2,106
=================================  ===========  ===========

The hold margin is 10 ps on top of the constraints' 8 ps. The final step
read at most 7.8 ps more hold slack at FF than sign-off on release 1.1's
layout, endpoint by endpoint, and 6.8 ps on release 1.2's (12.1 ps at SS,
where the worst sign-off slack is 16.2 ps). The register D pins took more
buffers than before, since the repair now keeps 80 ps of setup slack on the
paths that it delays and buffers the short branch instead. No hold buffer
stands on the ten worst setup paths at SS (the baseline report's table on
sign-off's setup report).

What changed, in the order of the commits:

- Clock gates per entry or per register group in every unit (5,903 more
  flops gated), and register bits that only hold zero dropped. Synthesis
  went from 60,402 to 48,869 cells.
- The scan chains stitched again after the tree, leaf after leaf, each
  starting on an early leaf near its scan input. 95% of the hops join flops
  on one leaf.
- Hold margin 10 ps in place of 20, setup margin 20 ps in place of 0, and
  80 ps of setup slack kept by the hold repair.
- A ``BUFx12`` at each macro clock pin and the matrix table fed ahead of
  its write registers' gate. A second feed one level higher was tried and
  taken out, because on the gated RTL it raised the core skew to 93.9 ps at
  SS (``make clock-skew`` failed in the first whole run).
- The M5 straps placed so that every cache pin channel keeps two whole VDD
  and VSS pairs, and the placement density raised from 0.62 to 0.70
  (Channel straps and placement density).

The static drop was set by the grid, not by local current: at release
1.1's strap offset the east VDD strap of row bank 2's channel was cut by the
right column's halo, and the worst node was a clock buffer in that channel.
With the new offset the worst node of release 1.2 is ``rebuffer4185`` at
(185.5, 93.2) um, 1.38% on VDD and 1.52% on VSS.

Worst paths
-----------

Sign-off's ten worst setup paths at SS on the released layout (the
baseline report's table) carry no hold buffer. Five are logic depth in the
coordinate generator's reciprocal and the resampler's vertical weights,
at +61.8 to +65.6 ps, and the next five are register writes into the frame
control at more than +740 ps. On the layout of commit ``e257f98``, before the
macros' second feed was taken out, ``make worst-paths`` gave capture clocks
33 to 38 ps before the launch clocks on seven of the ten worst paths and 17
ps after on three, against 31 to 51 ps before on release 1.0's ten worst.
We did not run ``make worst-paths`` on the released layout.

Other runs
----------

=======================================================  ===========================================
Run                                                      Result
=======================================================  ===========================================
Mutants, main draw (whole run with ``--record``)         27 of 30 (90%), control 20 of 20
Mutants, second draw (``--seed 1``)                      30 of 30 (2 proved equivalent), control
                                                         17 of 20
Coverage (whole run with ``--record``)                   99.74% of lines, 99.38% of branches
DRC, seeds 0, 1 and 2 (``--only drc --seed N``)          0 markers judged in each draw, 103 of 512
                                                         windows a draw
``make release-compare``                                 all twelve runs pass on release 1.1's and
                                                         1.2's RTL with equal logs and port records
``make bench-gates``                                     7,562,492 writes compared, 0 differences
``make clock-skew``                                      65.1 / 47.3 / 38.8 ps at SS / TT / FF
``make abstract-compare``                                460 pins, 0 differ
=======================================================  ===========================================

The survivors of both draws lie in lines that release 1.2 did not change:
the table request synchronizer's reset (``cfg_regs``), the fill schedule's
row address compare and the fill queues' age compare in the main draw, and
three control mutants (``any_full`` of the fill queues, the coordinate
generator's ``advance`` and the resampler's ``s3_strip_last``) in the
second. They have no new test.

The timing models against release 1.1's are in ``runs/views_1_2_vs_1_1.rst``
(written by ``make views-compare``). The core clock's insertion fell by up
to 26.7 ps, and the largest port arc change is the clock to
``ring_out_data[4]`` at the table's largest load, +272 ps at SS, where the
ring's paths have +1.6 ns. We did not trace that arc.

What did not change or is open: the function and the constraints, the
macros' estimate, and the gate probe's reach (the group gates are covered
by the bench runs and ``make release-compare`` only). The input ports' hold
budgets still count from a later reference in the flow than in sign-off.
