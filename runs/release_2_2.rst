Release 2.2
===========

Release 2.2 is release 2.1's base layers with the write-response guard made
in metal. A write response that finds no burst waiting for it is left out
of the packer's count of outstanding responses and sets ``write_error``
(``STATUS`` bit 11), where release 2.1 let the count wrap and hung the
frame. The cells, their places, the fill and the supply grid are release
2.1's, and only wires and vias from M1 to M5 change. It is signed off on
``signoff/eis_warp_2_2.toml``, whose ``[frozen]`` section starts at release
2.1's final DEF and keeps the base layers, ports, pins, pin order and
outline, and holds M6 to M9.

How it is built
---------------

``make signoff`` builds release 2.2 in three steps:

1. ``make base`` takes the files of release 2.1's commit (``ae5fc48``) with
   ``git archive`` into ``build/base_2_1/src`` and runs that commit's own
   flow there to its views. ``flow/base_check.py`` then holds the final
   DEF to the digest in ``eco/release_2_2/base_final_def.sha256`` and the
   LEF abstract and five timing models to ``views/2.1``, byte for byte.
2. ``make eco`` with an empty ``ECO_PATCH`` runs the ECO stage on that
   database with this commit's RTL, into ``build/eis_warp_2_2``.
3. The sign-off command on ``signoff/eis_warp_2_2.toml``, then the own
   checks on the release's folder. There the ECO's own proof (``make
   eco-equivalence``) stands for the main flow's, and the base's floorplan
   and placement stand for the release's own, since no cell moves.

The whole run with ``--record`` on commit ``cf74bec`` (``make signoff
SIGNOFF_ARGS="--record -j 8" THREADS=8``, on a build folder that held the
base and the ECO stage's output of ``make release-layout``) ended in
**SIGNOFF PASS** with 30 checks passed and four with nothing to judge
(antenna, levels, faults, record), and wrote release 2.2's rows of
``runs/signoff.csv``. Every own check passed and
failed its bad input, the ECO's among them (``make eco-compare``,
``eco-equivalence`` and the bad inputs of the patch, mend, timing,
comparison and proof), and the base check passed. The run took 108
minutes, of which the sign-off command took 52.

The release run followed on commit ``93e0733``, which holds the record's
rows and the same design, flow and layout. A clean clone of commit
``4703f6e`` (the record's design and flow, with documents that came
later), with an empty build folder and an environment with only ``PATH``
set (an empty ``HOME``), built the base and the ECO stage with ``make
release-layout THREADS=8`` in 25 minutes, run at a lower priority beside
the record run: the base passed its digest and view check, and the stage
(848 s) wrote a final DEF and views equal, byte for byte, to the record
run's. The clone was then brought to ``93e0733``, which changes only the
README, the run records, the routed picture and ``runs/signoff.csv``, and
``make signoff SIGNOFF_ARGS="--release -j 8" THREADS=8`` found every
stage up to date and ended in **SIGNOFF PASS** with 30 checks passed, the
record check among them (17 of 17 items against ``runs/signoff.csv``),
and four with nothing to judge (lock, which finds no lock folder in a
clone, antenna, levels, faults). Every own check passed and failed its bad input
again (45 bad inputs), and the whole command took 100 minutes. The LEF abstract and the
five timing models that it built equal ``views/2.2`` byte for byte. Its
main mutant draw read 27 of 30, since the proof of survivor 28 ended in
time there.

Excerpt of the release run's sign-off summary (commit ``93e0733``):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 5 s
   PASS  coverage     3 of 3 items passed, 393 s
   PASS  frozen       9 of 9 items passed, 516 s
   PASS  lvs          7 of 7 items passed, 811 s
   PASS  slack        36 of 36 items passed, 1221 s
   PASS  power        4 of 4 items passed, 1226 s
   PASS  ir           2 of 2 items passed, 2186 s
   PASS  drc          3 of 3 items passed, 2920 s
   PASS  mutants      2 of 2 items passed, 2952 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS eis_warp_2_2: 30 passed; not applicable: lock, antenna, levels, faults

Excerpt of the record run's sign-off summary (commit ``cf74bec``):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 5 s
   PASS  equiv        6 of 6 items passed, 376 s
   PASS  frozen       9 of 9 items passed, 526 s
   PASS  lvs          7 of 7 items passed, 770 s
   PASS  electrical   13 of 13 items passed, 839 s
   PASS  slack        36 of 36 items passed, 842 s
   PASS  power        4 of 4 items passed, 1323 s
   PASS  ir           2 of 2 items passed, 1915 s
   PASS  mutants      2 of 2 items passed, 3080 s
   PASS  drc          3 of 3 items passed, 3090 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS eis_warp_2_2: 30 passed; not applicable: antenna, levels, faults, record

Sign-off's frozen check, with the figures it gives:

.. code-block:: text

   pass base_layers: 0 changes
   pass ports: 0 changes
   pass pins: 0 changes
   pass pin_order: 0 changes
   pass outline: 0 changes
   pass layer/M6: 0 changes
   pass layer/M7: 0 changes
   pass layer/M8: 0 changes
   pass layer/M9: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=40

The frozen check holds whole layers and counts the rerouted nets, but it
judges no single net's wires. The configuration's goal on
``nets_rerouted`` (at most 40, the nets that the change touches) and ``make
eco-compare``, which compares the two DEFs net by net and names every net
and layer that changed, stand in for a check of each untouched net.

The ECO
-------

The stage found two changed registers and one new one, by random
simulation of the new synthesis against release 2.1's final netlist, and
copied their cones:

====================================  =======  =====  ======
Register                              Change   Gates  Inputs
====================================  =======  =====  ======
``u_frame_ctrl.core_flags[3]``        changed  3      5
``u_out_pack.response_valid``         changed  9      10
``u_out_pack.flag_response_error``    new      10     10
====================================  =======  =====  ======

Seventeen spares took the 15 new cells. Each gate's spare was chosen among
those of its kind within 20 um by the estimated wire of its nets, and the
new nets' estimate came to 446.2 um of half-perimeter, against 483.5 um for
the nearest spares (``runs/eco_mend.rst``).

=========  ====  ====================  ==================================================
Kind       Used  Distance (um)         Use
=========  ====  ====================  ==================================================
flop       1     7.6                   ``flag_response_error`` (``spare_080_flop``)
nand2      2     7.7, 17.2             NAND2
nor2       4     5.5 to 20.0           NOR2
aoi21      2     7.1, 17.4             in place of a NAND2 and a NOR2
oai21      2     7.0, 18.3             in place of two NAND2
ao22       3     6.1 to 17.9           the flag's OR into ``core_flags[3]``, two halves of
                                       NOR2 chains
inv_a      2     7.7, 17.0             an inverter, a half of a NOR2 chain
inv_b      1     8.2                   a half of a NOR2 chain
buf        1     6.2 off the route     ``spare_041_buf``, spliced by the mend
delay      0                           no patched pin under the 10 ps hold margin at FF
=========  ====  ====================  ==================================================

The flag travels from the packer at the south edge to the frame control,
``eco_3``, 195.6 um of half-perimeter from ``spare_080_nand2``. Routed on
M4 and M5 it reached 436.8 ps of slew at SS against 320 ps. The mend
spliced ``spare_041_buf`` 110.7 um from the driver, laid the whole edit
list out again from the base, and the worst slew of the touched nets fell
to 276.0 ps in the stage's timing (sign-off: 260.4 ps at ``spare_041_buf/A``). The least hold
at a patched pin was 19.0 ps at FF, so no delay cell was needed.

The layout step routed the 40 touched nets in a scratch design read from
the base's DEF, in which every other net's wires are special wires, on M2
to M5, and put those routes into the base database (``runs/eco_held_routes.rst``).
``make eco-compare``:

.. code-block:: text

   cells: base 781724, eco 781724; added 0, removed 0, resized 0, moved 0
   nets: 40 with changed connections, 40 with changed wires (40 of the 40 touched, 0 others, 0 of them clock nets)
   held layers: M6 M7
   changed layers: M1 M2 M3 M4 M5 V1 V2 V3 V4 (9 masks, one for each metal or via layer with a shape added or removed)

Signal and clock wire by layer, all nets (the touched nets in brackets):

=====  ==========================  ==========================  ========
Layer  Release 2.1 (um)            Release 2.2 (um)            Change
=====  ==========================  ==========================  ========
M2     67,835.6 (47.3)             67,817.8 (29.5)             -17.7
M3     113,469.5 (50.8)            113,465.1 (46.4)            -4.4
M4     92,285.3 (102.7)            92,916.9 (734.3)            +631.6
M5     66,599.5 (51.3)             66,876.6 (328.5)            +277.2
M6     71,621.7 (69.1)             71,621.7 (69.1)             0
M7     33,844.2 (14.5)             33,844.2 (14.5)             0
=====  ==========================  ==========================  ========

M1 carries no routed signal wire; it changes only where the new vias land
on the spares' pins. A fix made so needs nine masks: M1 to M5 and V1 to
V4. Two touched nets that had M6 wire (``_017964_``, ``_017965_``) keep
all of it and gain a branch below M6.

The stage took 961 s on eight threads from the release layout's start
(``make release-layout``), 149 s of it in the mend's two rounds.

Timing before and after
-----------------------

The stage's own timing (release 2.1's database, then release 2.2's, on
their extracted SPEF):

=====  ======  ===================  ===============
Mode   Corner  Setup (ps)           Hold (ps)
=====  ======  ===================  ===============
func   SS      +15.2 / +15.2        +18.4 / +18.4
func   TT      +152.5 / +153.8      +11.8 / +12.7
func   FF      +208.7 / +208.2      +6.0 / +5.5
shift  SS      +3572.7 / +3542.6    +18.4 / +18.4
shift  TT      +3752.3 / +3732.9    +11.8 / +12.7
shift  FF      +3855.5 / +3840.0    +6.0 / +5.5
=====  ======  ===================  ===============

Sign-off, release 2.1's record run against release 2.2's:

=========================================  ==================  ==================
Figure                                     Release 2.1         Release 2.2
=========================================  ==================  ==================
Setup at SS / TT / FF, func                +22.6 / +152.7 /    +22.6 / +153.1 /
                                           +209.4 ps           +209.5 ps
Setup at SS / TT / FF, shift               +3.58 / +3.76 /     +3.55 / +3.74 /
                                           +3.86 ns            +3.85 ns
Hold at SS / TT / FF, both modes           +16.5 / +12.2 /     +17.7 / +12.5 /
                                           +6.7 ps             +6.7 ps
Worst slew at SS                           --                  260.4 ps at
                                                               ``spare_041_buf/A``
Routed cells, spares used                  60,258, none        60,258, 18
Synthesized cells                          51,312              51,616
Routed wire                                445,656 um          446,542 um
Power at TT on the workload (estimate)     112.34 mW           112.34 mW
Standard cells                             20.42 mW            20.42 mW
Static drop VDD, VSS (estimate)            1.51%, 1.56%        1.51%, 1.56%
SLVT cells (own check)                     2,084 (3.5%)        2,084 (3.5%)
Scan chains (own check, flushed)           16: 621, 947, 948   16: 621, 947, 948
Samples per cycle, workload                0.9831              0.9831
=========================================  ==================  ==================

The hold at FF stays +6.7 ps, and the worst path does not reach the
change. The stage's own timer reads 0.5 ps less there, on
``axi_rdata[9]`` into ``u_fill_unit.u_repack.capture_data[9]``.

Clock skew and insertion
------------------------

``make clock-skew`` now times the final database on its extracted SPEF
(``runs/clock_skew_2_1.rst``). No clock wire moved, and release 2.2 reads
release 2.1's figures to the tenth of a picosecond:

======  ================================  ================================  ==========================  ==========================
Corner  Insertion 2.1, estimates          Insertion 2.1 and 2.2, extracted  Skew 2.1, estimates          Skew 2.1 and 2.2, extracted
======  ================================  ================================  ==========================  ==========================
SS      220.2 to 294.8 ps                 208.9 to 279.8 ps                 74.6 ps                     70.9 ps
TT      164.4 to 217.8 ps                 156.2 to 207.3 ps                 53.4 ps                     51.1 ps
FF      132.3 to 174.3 ps                 126.2 to 166.5 ps                 42.0 ps                     40.3 ps
======  ================================  ================================  ==========================  ==========================

Other runs
----------

=======================================================  ===========================================
Run                                                      Result
=======================================================  ===========================================
Mutants, main draw (whole run with ``--record``)         26 of 30 (86.7%), control 20 of 20; the
                                                         release run 27 of 30 (90.0%)
Mutants, second draw (``--seed 1``, with bench and       29 of 30 (2 more proved equivalent), control
coverage, ``-j 4``, on this RTL)                         18 of 20
Coverage (whole run with ``--record``)                   99.74% of lines, 99.39% of branches
DRC (whole run with ``--record``, seed 0)                0 markers judged, 103 of 512 windows
                                                         (47,736 markers of the 14 rules that stock
                                                         blocks break, not judged)
DRC, seed 1 (``--only drc --seed 1 -j 2``)               0 markers judged, 103 of 512 windows
                                                         (49,309 not judged)
SoC rules (``views/eis_warp_soc_rules.rpt``)             pass; 97.7% of the above-leaf clock wire on
                                                         M6 and M7
``make eco-equivalence``                                 3 of 3 cone points and 2,584 of 2,584 points
                                                         of the whole netlist proved
``make abstract-compare``                                460 pins, 0 differ from release 2.1's
``make views-compare``                                   ``runs/views_2_2_vs_2_1.rst``
``make base`` in a clean clone                           final DEF digest and 6 views equal release
                                                         2.1's; the ECO stage then wrote the same
                                                         final DEF and views, byte for byte, in 848 s
=======================================================  ===========================================

The main draw's survivors are release 2.1's: 2 (``table_seen`` never set,
caught by the table crossing unit bench and by a steady 1.3 ns ring clock),
8 (proved equivalent by ``make mutant-proofs``), 26 (caught by the fill
queue unit bench) and 28 (caught by the window address unit bench). The
second draw's survivors 29, 98 and 99 are caught by the unit benches.
Neither draw fell on the guard, and no run of the sign-off bench drives a
stray response. ``make bench-response-guard-mutants`` plants five mutants
of the guard, and its bench case catches all five.
