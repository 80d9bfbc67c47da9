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
project's bench options on a copy). The fault's own bench case is ``make
bench-eco-trial`` (Release 2.1 in the verification plan): on release 2.1's
RTL the frame is not done after 1,410,720 cycles, and on the patched copy
both frames end in 33,330 cycles with exact output and ``write_error`` set
after the first alone.

How the stage ran
-----------------

The base was release 2.1's final database, the one that the whole run with
``--record`` on commit ``77e0170`` signed off and that the release run on
``ae5fc48`` built again to the same views. The stage was that of commit
``225e0fc``, and the command was::

    make eco ECO_BASE=build/eis_warp ECO_PATCH=eco/trial/response_count.patch ECO_OUT=build/eco_trial_21 THREADS=8

The patched RTL is synthesized twice. The project's own synthesis gives the
netlist that sign-off compares the layout with (``files.synth``). A second
synthesis uses only the spares' masters and the flop that the spare scan
flops stand for, and the patch is taken from it. The patch step compared
16,697 points (register next states, clock-gate enables, macro inputs and
output ports) against the base's final netlist on 2,048 random patterns. It
found two changed registers and one new one, and no other difference once
the scan outputs were set aside. Each cone was copied down to registers,
ports and nets that the base already carries. Six such nets took the place
of new gates after an exhaustive comparison over their inputs, so the reset
multiplexer and the response handshake were not built again.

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
falls off the core, and clusters 080, 083 and 084 are the ones within
reach. They hold too few NOR2 and NAND2 spares, so two NOR2 gates were
built as an AO22 and an inverter, and three NAND2 gates and one NOR2 gate
took AOI21 and OAI21 spares.

=======================================  ========  ===============  =============  =============
New cell                                 Function  Spare            Distance (um)  Note
=======================================  ========  ===============  =============  =============
``_120489_``                             AO22      spare_031_ao22   7.2
``_106808_``                             NOR2      spare_031_nor2   7.4
``_093209_``                             NAND2     spare_080_nand2  7.7
``_120571_``                             NOR2      spare_080_ao22   6.1            chain of two
``_120571_``                             NOR2      spare_080_inv_a  7.7            chain of two
``_112761_``                             NAND2     spare_080_oai21  7.0            stands in
``_112760_``                             NOR2      spare_083_nor2   18.2
``_120569_``                             NOR2      spare_083_aoi21  17.4           stands in
``_120568_``                             NAND2     spare_080_aoi21  7.1            stands in
``_120567_``                             NOR2      spare_084_nor2   20.0
``_113056_``                             NAND2     spare_083_oai21  18.3           stands in
``_094238_``                             NAND2     spare_083_nand2  17.2
``_112562_``                             NOR2      spare_080_nor2   5.5
``_120576_``                             NOR2      spare_083_ao22   17.9           chain of two
``_120576_``                             NOR2      spare_080_inv_b  8.2            chain of two
``_120570_``                             INV       spare_083_inv_a  17.0
``u_out_pack.flag_response_error``       flop      spare_080_flop   7.6
=======================================  ========  ===============  =============  =============

Distances run from the place of the new cell (the median of what it
connects to) to the spare's centre. 17 of the 1,475 free spares were used,
at 5.5 to 20.0 um.

Routing
-------

The layout step connected 57 spare and register pins, destroyed the wires
of the 22 touched nets that had any, and routed the 38 touched nets (16 new
ones, the 4 tie nets of the used clusters, 2 old D nets and 16 nets that
gained a load). The detailed router left no violation. It also changed the
wires of 68 nets that the edits did not touch, 18 of them clock nets: the
core clock's trunk net ``clknet_2_3__f_core_clk``, its leaf net
``clknet_leaf_18_core_clk``, and 16 nets of gated clocks. The layout
step's own comparison of every cell's master, place and orientation, fill
included, found no cell added, removed, resized or moved.

=====  ============================  ==========================
Layer  Touched nets, before / after  Other nets, change (um)
=====  ============================  ==========================
M2     43.6 / 68.3 um                +1.7
M3     48.9 / 119.0 um               +0.2
M4     102.7 / 321.3 um              -3.9
M5     51.3 / 131.7 um               +7.0
M6     69.1 / 463.1 um               -2.1
M7     14.5 / 135.5 um               -3.5
=====  ============================  ==========================

Most of the new wire is the 150 um net from the packer to ``frame_ctrl`` on
M6 and M7. The views were written again from the ECO's database, and the
SoC rules report on its layout passes. ``make clock-skew`` on the ECO's
database reads the release's figures (74.6 ps at SS), but it times the
tree on placement estimates and so does not see the moved clock wires.

Timing
------

Worst slack in ps, before (release 2.1) and after the ECO, from the stage's
own timing (one mode and corner a session, on its extraction):

=====  ======  =================  ===============
Mode   Corner  Setup              Hold
=====  ======  =================  ===============
func   SS      15.2 / 16.7        18.4 / 18.3
func   TT      152.5 / 153.7      11.8 / 12.7
func   FF      208.7 / 209.5      6.0 / 6.7
shift  SS      3572.7 / 3538.6    18.4 / 18.3
shift  TT      3752.3 / 3731.9    11.8 / 12.7
shift  FF      3855.5 / 3840.9    6.0 / 6.7
=====  ======  =================  ===============

At the patched pins the least setup slack is +106.0 ps at SS and the least
hold slack +18.9 ps at FF, both in cluster 080 (``spare_080_ao22`` and the
new flop's output).

Sign-off
--------

The whole run on the trial's configuration, ``signoff run
signoff/eis_warp_2_1_trial.toml -D build=build/eco_trial_21 -j 8``
(55 minutes, beside other runs), ended in **SIGNOFF FAIL**:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 387 s
   PASS  frozen       5 of 5 items passed, 520 s
   PASS  lvs          7 of 7 items passed, 776 s
   FAIL  electrical   11 of 13 items passed, 1286 s
           fail slew/func/SS: 1 pins over; worst spare_031_ao22/A1 0.3763 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst spare_031_ao22/A1 0.3763 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 1290 s
   PASS  drc          3 of 3 items passed, 3247 s
   PASS  mutants      2 of 2 items passed, 3256 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL eis_warp_2_1_trial (not signed off): 28 passed; failed: electrical, record; not applicable: antenna, rebuilt, levels, faults

Two checks failed. The electrical check found one pin over the slew limit
in both modes at SS: ``spare_031_ao22/A1`` in the frame control, at the far
end of the 150 um net ``eco_3`` from the packer, which a spare NAND2x1
drives (376 ps against 320 ps). The stage chose the nearest spares of each
kind and inserts no buffer into a long net, so nothing in it prevented
this. Its timing step now fails on such a slew (``make eco-timing`` on this
trial: 360.8 ps at the same pin in the flow's timer), and the fix, the
cluster buffer nearest the net's middle spliced in, is proposed in the
design review and not built. The record check failed because the trial's
figures are not in ``runs/signoff.csv``: the trial is not released and was
not run with ``--record``.

Every other check passed. The frozen check found no cell added, removed,
resized or moved, and 106 nets rerouted (the 38 touched and 68 others), with
the base layers, ports, pins, pin order and outline kept. Equivalence of the
final netlist with the project's synthesis of the patched RTL passed, and so
did the bench (0.9831 samples per cycle), coverage and both mutant scores on
the patched RTL (27 of 30 and 20 of 20).

Worst slack in ps, release 2.1 (its record run) against the trial, in
sign-off:

=====  ======  =================  ===============
Mode   Corner  Setup              Hold
=====  ======  =================  ===============
func   SS      22.6 / 24.1        16.5 / 17.3
func   TT      152.7 / 151.6      12.2 / 11.6
func   FF      209.4 / 209.1      6.7 / 6.8
shift  SS      3583.0 / 3549.9    16.5 / 17.3
shift  TT      3760.7 / 3738.6    12.2 / 11.6
shift  FF      3862.0 / 3846.8    6.7 / 6.8
=====  ======  =================  ===============

Sign-off's core clock skew is 39.1 ps on both layouts, and the power on the
workload 112.34 mW on both. The stage took 753 s on eight threads, from an
empty output folder to the views.

Earlier runs on a layout with 100 clusters
------------------------------------------

The stage was first built and run on an earlier layout of release 2.1,
with 1,212 spares in 100 clusters (final DEF sha256 ``234081ab5c3c``),
before the cluster sites were sampled at every row height. Those runs gave
the same cones and 17 spares at 5.9 to 19.6 um. The figures below are
theirs. In the last of them every other net was held dont_touch during the
detailed route, and ``signoff run signoff/eis_warp_2_1_trial.toml --only
frozen,slack,equiv -j 4`` gave:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 254 s
   PASS  equiv        6 of 6 items passed, 461 s
   PASS  slack        36 of 36 items passed, 777 s
   figures: cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 81

The verdict line of such a run reads SIGNOFF PARTIAL, since ``--only``
leaves the other checks out. Every check that ran passed, slack in both
modes at SS, TT and FF. The 81 rerouted nets are the 38 touched and 43
others, 33 of them clock nets (the core clock's trunk nets
``clknet_2_2__f_core_clk`` and ``clknet_4_1__f_core_clk`` among them),
changed by up to 6.9 um each; without the other nets held, frozen counted
132. Worst slack in ps, before (release 2.1) and after the ECO,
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
~~~~~~~~

The ECO's final layout was compared with the spare-cell synthesis of the
patched RTL by the patch step's own simulation, with ``spare_065_flop``
taken as ``flag_response_error``: all 16,697 points agreed on three draws of
4,096 random patterns, from the final DEF and from the final netlist alike.
The equivalence proofs gave:

===============================================================  ===================================
Proof                                                            Result
===============================================================  ===================================
Spare-cell synthesis against the patched RTL (own proof)         equivalent, 36 s
Release 2.1's final netlist against its RTL (own proof)          equivalent, 41 s
ECO's final netlist against the patched RTL (own proof)          inconclusive, no register relation
The same on the final layout's trial (``make eco-equivalence``)  equivalent: cones 1 s, whole 39 s
Sign-off equiv, files.synth the spare-cell synthesis             ERROR, 397 of 14,768 undecided
Sign-off equiv, files.synth the project's synthesis              pass, 6 of 6 items, 109 s and 461 s
===============================================================  ===================================

The project's equivalence proof of the ECO's netlist ended undecided after
5 minutes in every form we tried then: with the hints of either synthesis,
and on a copy whose used spare flop carries the register's name. It named
the fill unit's ``axi_araddr`` registers as suspects, which the edits do
not reach, and a copy under the bare register name gives that result again
on the final layout's trial. The cause was the new register's name: the synthesis's
register list places every register by its instance name, and finds none
for a register held by a spare flop. ``make eco-equivalence`` now proves
the patched registers' cones against the synthesis of the patched RTL and
then the whole netlist, on a copy whose spare flop carries the register's
instance name from synthesis. On the final layout's trial every point of
both is decided and equal (Proof of the trial ECO's netlist). It is not
yet part of ``make eco``.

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
~~~~~~~~

On the earlier layout the whole stage took 767 s from an empty output folder, on four threads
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
packer. On release 2.1's final database the patch step stops before any
layout work (4 minutes 41 s, most of it synthesis, so it is not one of the
own checks):

.. code-block:: text

   eco patch: FAILED: no free spare within 20.0 um of gate _085232_ (AO22x1_ASAP7_75t_L, cone of
   u_out_pack.address_repeat) at (87.5, 58.7) after 200 orders; the spares of its ways (ao22) nearest
   it: spare_043_ao22 13.7 um, spare_037_ao22 14.4 um, spare_046_ao22 28.2 um, spare_031_ao22 28.3 um

Not run
-------

The closing notes' method of holding every other net, as special nets in a
scratch DEF session, was not tried, so the router still moves some wires
that the edits do not touch (68 nets on the final layout; 43 with the other
nets held dont_touch, on the earlier layout). The dont_touch hold came into
the stage (commit ``3c021d5``) after the run on the final layout and was
not run on it. The design review of the spares
and the stage lists what the stage does not yet do.
