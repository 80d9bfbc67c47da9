Trial metal-only ECO on release 2.1
===================================

We ran the metal-only ECO stage (``make eco``) on release 2.1's final
database, with a fix of the kind we expect to make after tape-out, to prove
that the stage and the spare cells carry such a fix. The trial is not
released, and main keeps release 2.1's RTL.

The change
----------

``eco/trial/response_count.patch`` drops a write response that no burst is
waiting for from the packer's count and reports it as ``write_error``.
Release 2.1 lets the count wrap to 63 there, after which the planner never
issues another burst and the frame hangs. ``eco/trial/README.rst`` gives the
registers and what a testbench must do to see the fix.

=================================  ==========  ============================================
Register                           Unit        Change
=================================  ==========  ============================================
``response_valid``                 out_pack    counts a response only when one is due
``flag_response_error`` (new bit)  out_pack    pulses when a response finds none due
``core_flags[3]``                  frame_ctrl  also set by ``flag_response_error``
=================================  ==========  ============================================

``frame_ctrl``'s flag sits about 150 um west and 50 um north of the packer's
response registers. The flag is read over the ring in ``STATUS`` bit 11. The
existing bench passes on the patched RTL (12 of 12 runs, built with the
project's bench options on a copy). The bench case of the fault itself is
not written yet.

How the stage ran
-----------------

The base was a copy of release 2.1's build folder (final DEF sha256
``234081ab5c3c``, 1,212 spare cells in 100 clusters), and the command was::

    make eco ECO_BASE=build/eis_warp ECO_PATCH=eco/trial/response_count.patch ECO_OUT=build/eco_trial THREADS=4

The patched RTL is synthesized twice. The project's own synthesis gives the
netlist that sign-off compares the layout with (``files.synth``). A second
synthesis uses only the spares' masters and the flop that the spare scan
flops stand for, and the patch is taken from it. The patch step compared
16,697 points (register next states, clock-gate enables, macro inputs and
output ports) against the base's final netlist on 2,048 random patterns. It found two
changed registers and one new one, and no other difference once the scan
outputs were set aside. Each cone was copied down to registers, ports and
nets that the base already carries. Six such nets took the place of new
gates, each after an exhaustive comparison over its inputs, so the reset
mux and the response handshake were not built again.

=====================================  =======  =====  ======  ================
Register                               Change   Gates  Inputs  Nets of the base
=====================================  =======  =====  ======  ================
``u_frame_ctrl.core_flags[3]``         changed  3      5       4
``u_out_pack.response_valid``          changed  9      10      2
``u_out_pack.flag_response_error``     new      10     10      2
=====================================  =======  =====  ======  ================

The two packer cones share eight gates, so the packer took 12 new gates and
one flop, and ``frame_ctrl`` took two gates. One gate of the
``core_flags[3]`` cone (the OR of the two packer flags) was placed beside
the packer, where its inputs are. The packer's response count lies 9 to
12 um from the die's south edge, so half of the 20 um diamond around it
falls off the core, and only clusters 065 and 068 and a few cells of 069 lie
within reach. They hold too few NOR2 and NAND2 spares, so two NOR2 gates
were built as an AO22 and an inverter, and three NAND2 gates and one NOR2
gate took AOI21 and OAI21 spares.

=======================================  ========  ===============  =============  =============
New cell                                 Function  Spare            Distance (um)  Note
=======================================  ========  ===============  =============  =============
``_120489_``                             AO22      spare_031_ao22   6.6
``_106808_``                             NOR2      spare_031_nor2   7.5
``_093209_``                             NAND2     spare_065_nand2  7.9
``_120571_``                             NOR2      spare_065_ao22   6.5            chain of two
``_120571_``                             NOR2      spare_065_inv_a  7.9            chain of two
``_112761_``                             NAND2     spare_065_oai21  7.4            stands in
``_112760_``                             NOR2      spare_068_nor2   17.8
``_120569_``                             NOR2      spare_068_aoi21  17.0           stands in
``_120568_``                             NAND2     spare_065_aoi21  7.1            stands in
``_120567_``                             NOR2      spare_069_nor2   19.6
``_113056_``                             NAND2     spare_068_oai21  18.3           stands in
``_094238_``                             NAND2     spare_068_nand2  16.8
``_112562_``                             NOR2      spare_065_nor2   5.9
``_120576_``                             NOR2      spare_068_ao22   17.5           chain of two
``_120576_``                             NOR2      spare_065_inv_b  8.0            chain of two
``_120570_``                             INV       spare_068_inv_a  16.6
``u_out_pack.flag_response_error``       flop      spare_065_flop   7.9
=======================================  ========  ===============  =============  =============

Distances run from the place of the new cell (the median of what it
connects to) to the spare's centre. 17 of the 1,112 free spares were used.

Routing
-------

The layout step connected 57 spare and register pins, destroyed the wires
of the 22 touched nets that had any, and routed the 38 touched nets (16 new
ones, the 4 tie nets of the used clusters, 2 old D nets and 16 nets that
gained a load). The detailed router took about a minute and left no
violation. It also changed the wires of 43 nets that the edits did not
touch, although every other net was dont_touch during the route. The first
runs, without that, changed 94. Of the 43, 33 are clock nets: the core
clock's trunk nets ``clknet_2_2__f_core_clk`` and ``clknet_4_1__f_core_clk``,
two of its leaf nets, and 29 nets of the gated clocks behind the fill
queues' clock gates. The changes are small: 20 of the 43 nets changed by less
than 0.5 um of wire, and the largest, the core clock's trunk net, by 6.9 um.
The layout step's own comparison of every cell's master, place and
orientation, fill included, found no cell added, removed, resized or moved.

=====  ============================  ==========================
Layer  Touched nets, before / after  Other nets, change (um)
=====  ============================  ==========================
M2     40.9 / 78.8 um                +0.4
M3     54.0 / 106.6 um               -0.8
M4     104.6 / 270.8 um              -5.4
M5     62.0 / 164.2 um               +2.1
M6     35.7 / 471.3 um               +9.7
M7     1.0 / 114.5 um                -0.5
=====  ============================  ==========================

Most of the new wire is the 150 um net from the packer to ``frame_ctrl``.
The views were written again from the ECO's database. The LEF abstract's 460
pins equal release 2.1's, and 883 lines of its obstructions differ. The SoC
rules report on the ECO's layout passes all three rules (no wire on the
reserved tracks, 97.8% of the clock wire above the leaves on M6 and M7, the
padding).

Sign-off
--------

``signoff run signoff/eis_warp_2_1_trial.toml --only frozen,slack,equiv -j 4``
on the last layout gave:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 254 s
   PASS  equiv        6 of 6 items passed, 461 s
   PASS  slack        36 of 36 items passed, 777 s
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 81

The verdict line of such a run reads SIGNOFF PARTIAL, since ``--only``
leaves the other checks out. Every check that ran passed, slack in both
modes at SS, TT and FF. The 81 rerouted nets are the 38 touched and the 43
others above; on the first layout, without the other nets held, frozen
counted 132. Worst slack in ps, before (release 2.1) and after the ECO,
from the stage's own timing (one corner a session on its extraction) and
from sign-off's slack check (the release's figures from ``signoff run
signoff/eis_warp_2_0.toml --only slack -D build=build/eis_warp``, whose
modes and constraints are the release's):

=====  ======  ===============  =============  ===============  =============
Mode   Corner  Setup, stage     Hold, stage    Setup, sign-off  Hold, sign-off
=====  ======  ===============  =============  ===============  =============
func   SS      17.0 / 17.0      22.5 / 21.0    25.6 / 24.3      21.4 / 22.3
func   TT      137.0 / 133.3    12.6 / 12.6    138.8 / 135.1    13.9 / 13.9
func   FF      194.0 / 191.6    7.1 / 6.9      195.6 / 192.7    5.3 / 4.3
shift  SS      3575.9 / 3548.2  22.5 / 21.0    3582.3 / 3559.2  21.4 / 22.3
shift  TT      3755.8 / 3738.4  12.6 / 12.6    3760.5 / 3744.2  13.9 / 13.9
shift  FF      3858.6 / 3847.4  7.1 / 6.9      3861.9 / 3851.2  5.3 / 4.3
=====  ======  ===============  =============  ===============  =============

The loss of 1.0 ps of hold at FF that sign-off sees is on a path that the
ECO did not touch (``u_fill_unit.u_queues.fill_cbank[0]`` to the enable of
macro ``u_bank_0_0``). The router moved the core clock's trunk net
``clknet_2_2__f_core_clk`` (29.18 fF before, 29.20 fF after; 29.07 fF on the
first layout), and the launch clock of that path now arrives 0.7 ps earlier.
Holding the other nets did not spare that net.

The new paths keep a wide margin: at the patched pins the least setup slack
is +107.2 ps at SS (``response_valid``'s D) and the least hold slack +17.6 ps
at FF (the new flop's output).

Function
--------

The ECO's final layout was compared with the spare-cell synthesis of the
patched RTL by the patch step's own simulation, with ``spare_065_flop``
taken as ``flag_response_error``: all 16,697 points agreed on three draws of
4,096 random patterns, from the final DEF and from the final netlist alike.
The equivalence proofs gave:

======================================================  ==================================
Proof                                                   Result
======================================================  ==================================
Spare-cell synthesis against the patched RTL (eqcheck)  equivalent, 36 s
Release 2.1's final netlist against its RTL (eqcheck)   equivalent, 41 s
ECO's final netlist against the patched RTL (eqcheck)   inconclusive, no register relation
Sign-off equiv, files.synth the spare-cell synthesis    ERROR, 397 of 14,768 undecided
Sign-off equiv, files.synth the project's synthesis     pass, 6 of 6 items, 109 s and 461 s
======================================================  ==================================

The eqcheck proof of the ECO's netlist (``make eco-equivalence``) ended
undecided after 5 minutes in every form we tried: with the hints of either
synthesis, and on a copy whose used spare flop carries the register's name.
It names the fill unit's ``axi_araddr`` registers as suspects, which the
edits do not reach, and finds no trace. Sign-off's own proof of the same
netlist against the project's synthesis of the patched RTL passes, so we
take this as a limit of the eqcheck proof on this netlist, not a fault of
the patch. It stays open, and ``make eco`` leaves that proof out.

Sign-off's own check first ran with ``files.synth`` set to the spare-cell
synthesis. It left the next states of 397 registers undecided after 3,299 s,
all behind multipliers: 252 in the coordinate generator
(``u_coord_gen.s4_correction``, ``s7_x_low`` and the like) and 145 in the
resampler (``s1_pair``, ``s3_pair``). That synthesis builds the multipliers
from quite different gates than the release's. ``files.synth`` is now the
project's own synthesis of the patched RTL, which matches the layout
wherever the RTL is unchanged, and the check then passed in 109 s on the
first layout and in 461 s on the last, with scan_en held at 0.

Run time
--------

The whole stage took 767 s from an empty output folder, on four threads
(``make eco THREADS=4``), while no other heavy tool of ours ran (other work
shared the machine):

=====================================  ========
Step                                   Time (s)
=====================================  ========
Patched RTL copy                       1
Project's synthesis                    82
Spare-cell synthesis                   264
Patch step                             31
Layout step (edits to extraction)      74
DEF comparison                         33
Timing before, 6 sessions              41
Timing after, 6 sessions               41
GDS                                    22
Views                                  179
Whole stage                            767
=====================================  ========

The same stage without the other nets held took 716 s and 707 s in two
earlier runs. Runs with the same inputs gave the same final DEF, byte for
byte.

The bad input
-------------

``make eco-bad`` runs the stage's synthesis and patch step on
``tests/cases/eco_no_spare/compare.patch``, a 12-bit address compare in the
packer. The patch step stops before any layout work:

.. code-block:: text

   eco patch: FAILED: no free spare within 20.0 um of gate _085232_ (AO22x1_ASAP7_75t_L, cone of
   u_out_pack.address_repeat) at (87.5, 58.7) after 200 orders; the spares of its ways (ao22) nearest
   it: spare_037_ao22 13.7 um, spare_034_ao22 14.4 um, spare_031_ao22 27.6 um, spare_040_ao22 28.2 um

It takes about 5 minutes, most of it synthesis, so it is not one of the own
checks.

Not run
-------

The trial's whole sign-off run is scheduled separately. Here only frozen,
slack and equiv were run, and the bench case of the fault is still to be
written from ``eco/trial/README.rst``. The other wires were not held: the
closing notes' method of making every other net special in a scratch DEF
session was not tried. Holding them by dont_touch left 43 untouched nets,
33 of them clock nets, changed by up to 6.9 um each, at a cost of 1.0 ps of
hold at FF.
