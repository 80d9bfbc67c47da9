Release 2.0
===========

Release 2.0 is the 1.25 GHz grade of the engine: release 1.2's function,
outline, pins and scan, with the core clock at 800 ps at SS. It is signed
off on ``signoff/eis_warp_2_0.toml``, whose frozen outline is release 1.2's
and whose goals hold the period to 0.8 ns, the standard-cell power to
21.4 mW and the static drop to 2.0%.

The whole run with ``--record`` on commit ``f60b5ce`` (``make signoff
SIGNOFF_ARGS="--record -j 8" THREADS=8``, 78 minutes on a build folder
that held the layout and views of ``make views THREADS=8``) ended in **SIGNOFF PASS** with 30 checks
passed and three with nothing to judge (antenna, levels, faults), and
wrote release 2.0's rows of ``runs/signoff.csv``. Every own check passed
and failed its bad input. Commit ``9e52e93`` holds those rows.

The release run followed on commit ``9e52e93``. From a clean clone, an
empty build folder and an environment with only ``PATH`` set (an empty
``HOME``), ``make signoff SIGNOFF_ARGS="--release -j 8" THREADS=8`` took 87
minutes and ended in **SIGNOFF PASS** with 30 checks passed, the record
check among them (17 of 17 items against ``runs/signoff.csv``), and four
with nothing to judge (lock, antenna, levels, faults). Every own check
passed and failed its bad input again.

Excerpt of the release run's sign-off summary (commit ``9e52e93``):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  coverage     3 of 3 items passed, 316 s
   PASS  frozen       4 of 4 items passed, 320 s
   PASS  lvs          7 of 7 items passed, 745 s
   PASS  slack        36 of 36 items passed, 961 s
   PASS  power        4 of 4 items passed, 1382 s
   PASS  ir           2 of 2 items passed, 2530 s
   PASS  drc          3 of 3 items passed, 3237 s
   PASS  mutants      2 of 2 items passed, 3303 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS eis_warp_2_0: 30 passed; not applicable: lock, antenna, levels, faults

The layout is the one of commit ``d1d0f90``. The machine was replaced
between the two, and the empty build folder gave the same final database:
the LEF abstract and the five timing models came out equal, byte for byte,
to the committed ``views/2.0``.

Before and after
----------------

Release 1.2's column is its record (Release 1.2), except where a row names
another source. Release 1.2's layout was built again from commit
``b0d5632`` for the rows marked (a), and came out with the same 55,112
cells and 9,876.8 um2.

=========================================  ==================  ==================
Figure                                     Release 1.2         Release 2.0
=========================================  ==================  ==================
Core clock at SS                           943.4 ps            800.0 ps
Setup at SS, func                          +61.8 ps            +25.5 ps
Setup at TT / FF, func                     --                  +144.2 / +202.6 ps
Hold at SS / TT / FF, both modes           +16.2 / +13.8 /     +22.9 / +15.4 /
                                           +4.8 ps             +7.7 ps
Setup at SS, shift                         --                  +3.59 ns
Power at TT on the workload (estimate)     99.65 mW            111.84 mW
Macros (Liberty and the macros' estimate)  83.19 mW            91.92 mW
Standard cells                             16.46 mW            19.92 mW
Standard cells, energy a cycle             15.5 pJ             15.9 pJ
Clock network (gates, tree, clock pins)    9.66 mW             11.96 mW
Hold buffers                               0.044 mW            0.074 mW
Standard-cell leakage at TT, sign-off      0.194 mW            0.118 mW
Standard-cell leakage at TT, make leakage  0.1225 mW (a)       0.0841 mW
SLVT cells                                 8,683 of 55,112     2,162 of 58,500
                                           (15.8%)             (3.7%)
Synthesized cells                          48,871              51,312
Routed cells (make baseline)               55,112              58,418
Cell area: synthesis, floorplan, final     8,125, 9,180,       8,409, 9,480,
                                           9,877 um2           10,241 um2
Starting utilization                       47.04%              47.68%
Routed wire                                427,545 um          439,971 um
Hold buffers                               2,106 (126.4 um2)   2,206 (133.1 um2)
Static drop VDD, VSS (estimate)            1.38%, 1.52%        1.47%, 1.55%
Core skew at SS (own check)                65.1 ps             73.3 ps
Core insertion at SS, min to max           215.2 to 280.3 ps   238.5 to 311.8 ps
Scan chains                                16, 609 to 925      16, at most 939
Samples per cycle, workload                0.9831              0.9831
=========================================  ==================  ==================

The standard cells take 19.92 mW against the goal of 21.4 mW, 15.9 pJ a
cycle against release 1.2's 15.5 pJ (+2.8%). The macros' figure rises with
the clock because their Liberty power is energy per access. The leakage
rows count two ways: sign-off's power check on the workload (total
leakage 2.309 mW less the macros' 2.191 mW), and ``make leakage``, which
holds every pin still.

The leakage recovery at the end of the route stage's repairs took the SLVT
cells from 9,915 to 2,162 and ``make leakage`` from 0.1298 to 0.0841 mW at
TT. The "before" figures come from a copy of the route stage with the
recovery step taken out, stopped ahead of detailed routing, on the same
clock tree database. Its global-route setup slack at SS was +30.5 ps
before the recovery and +15.8 ps after.

Hold buffers by the pins that they feed (``make baseline``):

=================================  ===========  ===========
Class                              Release 1.2  Release 2.0
=================================  ===========  ===========
Scan-in pins (SI)                  876          855
Register D pins                    791          886
Macro pins                         320          333
Logic inputs                       65           55
Output ports                       0            36
Mixed                              54           41
All                                2,106        2,206
=================================  ===========  ===========

Release 1.2 had no hold buffer on an output port, and release 2.0 has 36.
By unit, the frame control's register D pins take 280 buffers and the
matrix table's macro pins 242. No hold buffer stands on the ten worst setup
paths at SS.

Standard-cell area by unit in the final layouts (``make picture-units``
reports, um2):

========================  ===========  ===========  ======
Unit                      Release 1.2  Release 2.0  Change
========================  ===========  ===========  ======
Coordinate generator      1,596.1      1,771.4      +11.0%
Row setup                 1,329.9      1,363.3      +2.5%
Window address            1,009.0      1,060.7      +5.1%
Replay buffer             423.0        411.0        -2.8%
Line cache, other         725.5        732.3        +0.9%
Fill unit                 2,327.8      2,366.5      +1.7%
Resampler                 902.8        963.4        +6.7%
Output packer             408.7        407.1        -0.4%
Frame control             309.7        325.6        +5.1%
Configuration             287.9        288.1        +0.1%
Matrix table              231.6        230.3        -0.6%
Ring node, resets         89.0         91.8         +3.1%
Clock tree                235.8        232.9        -1.2%
All                       9,876.8      10,244.4     +3.7%
========================  ===========  ===========  ======

The coordinate generator grew most, by its split Newton product and
quotient products. The resampler's RTL did not change, and its growth comes
from synthesis and repair at the faster clock.

Worst paths
-----------

Sign-off's five worst setup paths at SS run inside the row setup's
multiplier (``u_row_setup.u_mul``, ``b_q`` to ``high_q`` and ``low_q``) at
+25.5 to +27.0 ps, with 26 to 31 cells and no hold buffer. The next ones,
from +605 ps, are the ring reset's synchronizer and register writes into
the frame control. The
least hold slack at FF is +7.7 ps at a cache macro's write data
(``u_bank_2_2``, ``wd_in[2]``), where the flow's last step read 10.9 ps.

Other runs
----------

=======================================================  ===========================================
Run                                                      Result
=======================================================  ===========================================
Mutants, main draw (whole run with ``--record``)         27 of 30 (90%), control 20 of 20
Mutants, second draw (``--seed 1``, with design,         29 of 30 (2 more proved equivalent), control
bench and coverage, ``-j 4``)                            18 of 20
DRC, seeds 0, 1 and 2 (``--only drc --seed N``)          0 markers judged in each draw, 103 of 512
                                                         windows a draw (48,952 and 49,217 markers
                                                         of the 13 rules that stock blocks break,
                                                         not judged, in draws 1 and 2)
Coverage (whole run with ``--record``)                   99.74% of lines, 99.39% of branches
``make release-compare`` (same run)                      12 runs pass on release 1.2's and this RTL
                                                         with the same transfers in the same order
                                                         on every port stream, 0 streams moved
``make bench-gates`` (same run)                          12 of 12 runs pass, 0 entry cycles differing
``make unit-benches-bad`` (same run)                     7 of 7 mutants caught
``make retime-lockstep-bad`` (same run)                  5 of 5 mutants caught
``make bench-queue-downscale`` (same run)                largest occupancy 37 of 48, no record wait
``make clock-skew`` (same run)                           73.3 / 52.8 / 41.5 ps at SS / TT / FF
``make abstract-compare`` (same run)                     460 pins, 0 differ from release 1.2's
``make views-compare``                                   ``runs/views_2_0_vs_1_2.rst``
=======================================================  ===========================================

The main draw's survivors are 2 (``table_seen`` never set, ``cfg_regs``),
8 (the fill schedule's row compare, proved equivalent by ``make
mutant-proofs``) and 26 (the fill queues' second sequence register, caught
by the fill queue unit bench). The second draw's are 29 (the fill queues'
first sequence register takes the pop write in the cycle of a push into
queue 0, caught by the same bench) and the control mutants 98 (the
coordinate generator's ``advance``) and 99 (the resampler's
``s3_strip_last``), which the unit benches catch. Survivor 2 stays open: a
proof on its crossing found a difference only with a ring period longer
than a core reset, and bounded to the stated clocks it was undecided
(``runs/table_crossing_proof.rst``). The draws' answers are in the verification
plan (Mutant survivors).
