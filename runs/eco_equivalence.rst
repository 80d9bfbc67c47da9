Proof of the trial ECO's netlist
================================

The project's own proof of an ECO's final netlist against the patched RTL
ended undecided on the trial (Trial metal-only ECO on release 2.1), while
the same proof of release 2.1's base netlist passes in 40 s. ``make
eco-equivalence`` now decides it. All runs below used the trial's output
(final netlist, both syntheses, patched RTL and the stage's patch record and
edit list), copied into a build folder of their own, with four threads, and
``-o eco-layout`` so that the stage's earlier steps were not run again.

Why it was undecided
--------------------

The proof is guided by the register list that synthesis writes beside its
netlist, which finds each RTL register by the name of its instance. The
trial puts the new register ``u_out_pack.flag_response_error`` on
``spare_080_flop``, so no instance of the final netlist carries its name.
The guided part of the proof then left the next state of
``u_frame_ctrl.core_flags[3]`` undecided, since that register reads the new
flag, and gave up on its budget. The proof fell back to a search without the
list, which found no relation between the 15,077 stored bits of the RTL and
the 15,113 of the netlist and stopped after 285 s with no answer. Its
suspects (the ring node's ``ring_out_data`` registers, and the fill unit's
``axi_araddr`` registers in an earlier run) lie outside the patch, and
point nowhere near the cause.

The trial record says that a copy with the used spare flop renamed also
ended undecided. The name must be the synthesis's instance name with its
suffix (``u_out_pack.flag_response_error$_DFF_P_``), and with it the whole
proof passes in 39 to 43 s. Under the bare register name
(``u_out_pack.flag_response_error``) the list left 61,539 points undecided,
the ``axi_araddr`` ports first, and the proof ended with no answer after
308 s (beside another proof of ours), as the trial record describes.

A fault in a copied cone is no better served by the whole proof. With the
flop renamed and two inputs of ``spare_031_ao22`` swapped, it left the same
point undecided and ended with no answer after 254 s, without calling the
netlist different.

The fix
-------

``make eco-equivalence`` proves the ECO's netlist in two parts, and fails
unless every point of each is compared and proved equal. An undecided or
skipped point, a missing report and any exit status but 0 fail.

1. The cones. ``flow/eco_cones.py`` reads the stage's patch record and edit
   list for the patched registers and the spare flop that holds each new
   one, and cuts the next-state cone of each out of the final netlist and out
   of the project's synthesis of the patched RTL. The cones end at
   registers, ports, macros and clock gates, which become inputs named by
   the register or port, so the unchanged registers are matched by name.
   A register input takes the value that the register captured, whatever
   pin and polarity its cell gives, so the scan flops of the layout meet
   the plain flops of synthesis.
2. The whole netlist. The same script writes a copy of the final netlist in
   which each used spare flop carries its register's instance name from
   synthesis, and the main flow's proof then runs on that copy against the
   patched RTL. The copy differs from the final netlist in that one name.

The cone proof runs first, because it names the register whose next state
differs where the whole proof would stay undecided.

Results
-------

=============================================  ========================  ==================  ======
Proof                                          Netlist                   Points              Time
=============================================  ========================  ==================  ======
Whole netlist against the patched RTL, before  final, as routed          none compared,      285 s
                                                                         undecided
Whole netlist against the patched RTL          flop, bare register name  none compared,      308 s
                                                                         undecided
Whole netlist against the patched RTL          flop, instance name       2,584 of 2,584      39 s
Cones against the synthesis                    final                     3 of 3              1 s
Whole netlist (bad input)                      flop renamed, two pins    none compared,      254 s
                                               swapped                   undecided
Cones against the synthesis (bad input)        two pins swapped          3 compared,         1 s
                                                                         1 differs
=============================================  ========================  ==================  ======

The report reader fails each of the three undecided runs, and names the
point that the list left open, for instance::

   whole: 1 point undecided by the synthesis hints, among them u_frame_ctrl.core_flags[3]@1 (_7826_[3]@1)

``make -o eco-layout eco-equivalence ECO_OUT=build/eco_trial_21 THREADS=4``
took 77 s, 87 s and 89 s in three runs (the second beside another proof),
most of it reading the netlists for the cones (about 30 s) and the whole
proof:

.. code-block:: text

   eco cones: spare_080_flop holds u_out_pack.flag_response_error
   eco cones: 3 registers, 34 gates in the layout's cones and 20 in synthesis's, 19 inputs
   cones: PASS, 3 of 3 points proved equal, none undecided (1 s)
   whole: PASS, 2584 of 2584 points proved equal, none undecided (39 s)

The layout's cones hold 34 gates against synthesis's 20: the 16 spare
gates, and 18 gates of the base behind the nets that the patch step took in
place of new gates, with the buffers between them and their registers and
ports. The spare flop is an input of the cones, as every register is. Both
sets of cones read the same 19 inputs.

The bad input
-------------

``make eco-equivalence-bad`` writes a copy of the final netlist
(``flow/eco_swap_pins.py``) in which the first patched spare gate of the
edit list with two inputs whose swap changes its function has them swapped,
and runs the same proof on it. It took 47 to 61 s in three runs and
failed, as it must:

.. code-block:: text

   eco swap: spare_031_ao22 (AO22x1_ASAP7_75t_L) pins A1 and B1 swapped, now on _054137_ and eco_3
   cones: differs at u_frame_ctrl.core_flags[3]/D, the netlist's u_frame_ctrl.core_flags[3]/D
   eco-equivalence-bad: the proof failed the swapped netlist, as it must

The proof named ``spare_031_ao22`` as the cell to suspect. The whole proof
does not run after a failed cone proof.

What was not checked
--------------------

The cone proof compares with the project's synthesis of the patched RTL,
not with the RTL, and takes the registers around the cones as matched by
name. The whole proof stands for both: it holds ``scan_en`` at 0, matches
registers by function, not only by name, and does not look for glitches on
clocks or resets, as the main flow's proof does. The target ran on the
trial's output only, not on another patch, and not after a ``make eco``
from an empty folder. It is not part of ``make eco``.
