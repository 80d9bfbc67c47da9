Release 2.1
===========

Release 2.1 is release 2.0 with spare cells in its base layers: the same
RTL, constraints, outline, pins and 800 ps core clock, and 133 clusters of
spare cells that a later fix can use in the metal and via layers alone
(Spare cells and ECOs in the specification). It is the 1.25 GHz grade's
tape-out base. It is signed off on ``signoff/eis_warp_2_1.toml``, which is
release 2.0's configuration with the rebuilt views under ``views/2.1``.

The whole run with ``--record`` on commit ``77e0170`` (``make signoff
SIGNOFF_ARGS="--record -j 8" THREADS=8``, 68 minutes on a build folder that
held the layout and views of ``make views``) ended in **SIGNOFF PASS** with
30 checks passed and three with nothing to judge (antenna, levels, faults),
and wrote release 2.1's rows of ``runs/signoff.csv``. Every own check passed
and failed its bad input, ``make spare-reach`` and ``make spare-reach-bad``
among them. Commit ``bfaba1d`` holds those rows.

The release run followed on commit ``ae5fc48``, which holds the record's
rows and the same design, flow and layout. From a clean clone, an empty
build folder and an environment with only ``PATH`` set (an empty ``HOME``),
``make signoff SIGNOFF_ARGS="--release -j 8" THREADS=8`` took 94 minutes
and ended in **SIGNOFF PASS** with 30 checks passed, the record check among
them (17 of 17 items against ``runs/signoff.csv``), and four with nothing
to judge (lock, antenna, levels, faults). Every own check passed and failed
its bad input again. The LEF abstract and the five timing models that it
built are equal, byte for byte, to the committed ``views/2.1``, and its
main mutant draw read 26 of 30 as the record's did.

Excerpt of the release run's sign-off summary (commit ``ae5fc48``):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 5 s
   PASS  coverage     3 of 3 items passed, 302 s
   PASS  frozen       4 of 4 items passed, 305 s
   PASS  lvs          7 of 7 items passed, 767 s
   PASS  slack        36 of 36 items passed, 820 s
   PASS  power        4 of 4 items passed, 1666 s
   PASS  ir           2 of 2 items passed, 2858 s
   PASS  drc          3 of 3 items passed, 3353 s
   PASS  mutants      2 of 2 items passed, 3434 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS eis_warp_2_1: 30 passed; not applicable: lock, antenna, levels, faults

Excerpt of the record run's sign-off summary (commit ``77e0170``):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 6 s
   PASS  coverage     3 of 3 items passed, 314 s
   PASS  frozen       4 of 4 items passed, 332 s
   PASS  lvs          7 of 7 items passed, 721 s
   PASS  slack        36 of 36 items passed, 1141 s
   PASS  power        4 of 4 items passed, 1198 s
   PASS  ir           2 of 2 items passed, 1984 s
   PASS  drc          3 of 3 items passed, 3076 s
   PASS  mutants      2 of 2 items passed, 3163 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS eis_warp_2_1: 30 passed; not applicable: antenna, levels, faults, record

The sign-off command took the tied spares without any entry in the
configuration: the structure, equivalence, RTL and crossing checks passed
with the spare gates' open outputs and the spare flops on the chains.

Spare cells
-----------

``make spare-reach`` on the final layout:

==========================================  ========================================
Figure                                      Release 2.1
==========================================  ========================================
Clusters                                    133, each with a flop and ten gates
Spare cells                                 1,608: 133 flops and 12 ring-clock flops,
                                            266 inverters, 133 each of NAND2, NOR2,
                                            AOI21, OAI21, AO22, XNOR2, BUFx2 and
                                            HB2xp67, 133 tie cells
Spare area                                  182.8 um2, 1.75% of 10,468.7 um2 of
                                            standard cells
Reach, register to nearest cluster          mean 8.53 um, worst 14.46 um
                                            (``u_matrix_table.pending_data[230]``),
                                            limit 20 um
Registers beyond 14 um                      72 of 14,683, none beyond 16 um
Power at TT on the workload                 0.213 mW (the flops' clock pins), of
                                            which 1.5 uW leakage
==========================================  ========================================

Before and after
----------------

Release 2.0's column is its record (Release 2.0). Release 2.1's figures come
from the record run of commit ``77e0170`` and, where marked, from the own
targets on the same build (``make leakage``, ``make baseline`` with
``BASE_BUILD=build/eis_warp BASE_SIGNOFF=build/signoff/eis_warp_2_1``,
``make clock-skew``).

=========================================  ==================  ==================
Figure                                     Release 2.0         Release 2.1
=========================================  ==================  ==================
Setup at SS / TT / FF, func                +25.5 / +144.2 /    +22.6 / +152.7 /
                                           +202.6 ps           +209.4 ps
Setup at SS / TT / FF, shift               +3.59 ns at SS      +3.58 / +3.76 /
                                                               +3.86 ns
Hold at SS / TT / FF, both modes           +22.9 / +15.4 /     +16.5 / +12.2 /
                                           +7.7 ps             +6.7 ps
Routed cells (spares)                      58,500              60,258 (1,608)
Standard-cell area, final                  10,244.4 um2        10,468.7 um2
Starting utilization                       47.68%              48.08%, spares
                                                               counted
Routed wire                                439,971 um          445,656 um
Power at TT on the workload (estimate)     111.84 mW           112.34 mW
Standard cells                             19.92 mW            20.42 mW
Standard cells, energy a cycle             15.9 pJ             16.3 pJ
Standard-cell leakage at TT, sign-off      0.118 mW            0.120 mW
Standard-cell leakage at TT, make leakage  0.0841 mW           0.0848 mW
SLVT cells (make leakage)                  2,162 of 58,500     2,084 of 60,258
                                           (3.7%)              (3.5%)
Static drop VDD, VSS (estimate)            1.47%, 1.55%        1.51%, 1.56%
Core skew at SS / TT / FF (own check)      73.3 / 52.8 /       74.6 / 53.4 /
                                           41.5 ps             42.0 ps
Core insertion at SS, min to max           238.5 to 311.8 ps   220.2 to 294.8 ps
Hold buffers (make baseline)               2,206               2,378
Scan chains                                16, at most 939     16: 621 in the ring
                                                               chain, 947 or 948 in
                                                               the core chains
Samples per cycle, workload                0.9831              0.9831
=========================================  ==================  ==================

The standard cells take 0.50 mW more than in release 2.0, and the spares
themselves 0.21 mW of it, nearly all at their flops' clock pins. Setup at
SS is 2.9 ps lower, and the worst setup path moved from the row setup's
multiplier to the fill queues' sequence registers into ``fill_word``. The
tree, with 145 more sinks, came out 17 ps shorter at SS, and the worst hold
at FF is now the scan input ``scan_in[3]`` into the coordinate generator,
1.0 ps below release 2.0's worst.

Hold buffers by the pins that they feed (``make baseline``):

=================================  ===========  ===========
Class                              Release 2.0  Release 2.1
=================================  ===========  ===========
Register D pins                    886          1,076
Scan-in pins (SI)                  855          931
Macro pins                         333          223
Logic inputs                       55           59
Output ports                       36           3
Mixed                              41           86
All                                2,206        2,378
=================================  ===========  ===========

The 36 hold buffers of release 2.0's write channel ports fell to 3. They
were the hold repair's padding of ports that met the 10 ps margin narrowly
(Hold buffers on release 2.0's output ports), and the new tree leaves those
ports more hold slack.

Other runs
----------

=======================================================  ===========================================
Run                                                      Result
=======================================================  ===========================================
Mutants, main draw (whole run with ``--record``)         26 of 30 (86.7%), control 20 of 20
Mutants, second draw (``--seed 1``, with design,         29 of 30 (2 more proved equivalent), control
bench and coverage, ``-j 4``, on commit ``77e0170``)     18 of 20
Coverage (whole run with ``--record``)                   99.74% of lines, 99.39% of branches
DRC (whole run with ``--record``, seed 0)                0 markers judged, 103 of 512 windows
                                                         (47,730 markers of the 14 rules that stock
                                                         blocks break, not judged)
DRC, seed 1 (``--only drc --seed 1 -j 2``)               0 markers judged, 103 of 512 windows
                                                         (49,303 not judged)
``make release-compare`` (same run)                      12 runs pass on release 1.2's and this RTL
                                                         with the same transfers in the same order
                                                         on every port stream, 0 streams moved
``make unit-benches-bad`` (same run)                     9 of 9 mutants caught
``make spare-reach`` (same run)                          worst 14.46 um, mean 8.53 um
``make abstract-compare`` (same run)                     460 pins, 0 differ from release 2.0's
``make views-compare``                                   ``runs/views_2_1_vs_2_0.rst``
=======================================================  ===========================================

The RTL is release 2.0's (``git diff 9e52e93 -- rtl`` is empty), so the
mutant draws are the same as release 2.0's. The main draw's survivors are
2 (``table_seen`` never set), 8 (proved equivalent by ``make
mutant-proofs``), 26 (caught by the fill queue unit bench) and 28 (the
window address origin's next word, caught by the window address unit
bench). Survivor 28 is set aside as equivalent only when sign-off's 20 s
proof of it ends in time: it was in release 2.0's record run and not in
its release run, nor in this record run, so the draw reads 27 or 26 of 30
from run to run. Survivor 2 is now caught by the table write crossing unit
bench with one ring period stretched across a core reset (Table request
survivor and the ring clock). The second draw's survivors 29, 98 and 99 are
caught by the unit benches, as in release 2.0.
