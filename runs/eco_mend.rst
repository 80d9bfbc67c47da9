ECO stage with its own mend, release 2.2's change on release 2.1
================================================================

The trial ECO (``runs/eco_trial.rst``) failed sign-off on one slew: the
flag from the packer reaches the frame control over ``eco_3``, about
200 um of wire driven by a spare NAND2x1, and ``spare_031_ao22/A1`` saw
376 ps against the 320 ps limit at SS. The stage chose the nearest spares
and could only report such a fault. We made it mend its own result from
the spares and ran it on release 2.1's final database with main's RTL,
which carries the same write-response guard as the trial's patch.

What changed in the stage
-------------------------

The patch step now chooses each gate's spares by the estimated wire of
its nets. Of the spares of its kind within 20 um of the gate's place, it
takes those with the least star length to the drivers of its inputs and to
its loads, counted at the spares of cells already mapped, at the registers
and at the nearest buffered copy of each base net. The patch record gives
every new net's half-perimeter and star length.

A new mend step (``flow/eco_mend.py``) follows the first layout. It times
the ECO at SS and FF in both modes and asks for:

* a spare ``buf`` within 20 um of the route of every touched net over the
  slew or capacitance limit at SS or on a failing setup path, and of every
  new net of the patch whose pins span more than 100 um. The buffer takes
  the loads nearer to it than to the driver;
* spare ``delay`` cells in front of the load that the worst hold path
  through a patched pin reaches next, where that pin has less than the
  hold margin at FF, one for each 15 ps missing and at most four a pin.

Each round writes the whole edit list (the patch's and the mend's
``net``, ``connect`` and ``reroute`` lines), lays it out again from the
base with the unchanged layout step, and times it again. Three rounds are
allowed after the first. The mend record (``eco/mend.rst``) lists every
buffer and delay cell with its net or pin and its distances. A new
register behind a clock gate still stops the patch step, which now names
the register, its gate and the gate's enable net.

The run
-------

From an empty output folder, on commit ``ad23f9d`` (the mend step merged
with the layout step that holds every other wire and routes the touched
nets below M6)::

    make eco ECO_BASE=/var/cache/eis_warp/base_2_1_ref ECO_OUT=build/eco_22 THREADS=4

``ECO_PATCH`` was empty, so the stage built ``rtl/`` as it stands. The
patch step found the same two changed registers and one new one as the
trial, with the same cones. The 17 spares:

=========  =====  ====================  ========================================
Kind       Used   Distance (um)         Cells
=========  =====  ====================  ========================================
nand2      2      7.7, 17.2             two NAND2
nor2       4      5.5 to 20.0           four NOR2
aoi21      2      7.1, 17.4             stand-ins for a NAND2 and a NOR2
oai21      2      7.0, 18.3             stand-ins for two NAND2
ao22       3      6.1 to 17.9           the flag's OR, two halves of NOR2 chains
inv_a      2      7.7, 17.0             an inverter, a half of a NOR2 chain
inv_b      1      8.2                   a half of a NOR2 chain
flop       1      7.6                   ``flag_response_error``
=========  =====  ====================  ========================================

Against the trial's nearest-spare choice on the same base and cones, the
new nets' estimated wire fell from 483.5 to 446.2 um (half-perimeter) and
from 544.7 to 487.4 um (star). The choice moved the NOR2 chain that
drives ``response_valid`` from cluster 080 to cluster 083, which lies
nearer that register (``eco_5`` 68.1 um, against 87.9 um in the trial).
``eco_3`` keeps its 195.6 um, since both its ends are fixed by the cones.

The mend took two rounds and 149 s. Routed on M4 and M5 below the held
layers, ``eco_3`` is slower than the trial's, which went up to M6 and M7:

.. code-block:: text

   eco mend: round 1 func_ss: worst slew of touched nets 436.8 ps at spare_031_ao22/A1 on net eco_3
   eco mend: round 1: spare_041_buf splits net eco_3 at 110.7 um from its driver (6.2 um off its route),
             1 loads on eco_mend_1; slew 436.8 against 320.0 at spare_031_ao22/A1 (func_ss, shift_ss);
             half-perimeter 195.6 um over the bound of 100 um
   eco mend: round 2 func_ss: worst slew of touched nets 276.0 ps at spare_041_buf/A on net eco_3
   eco mend: Clean after round 2: 1 buffers and 0 delay cells spliced, 4 edits added to the patch's 73.

``spare_041_buf`` splits ``eco_3`` into 110.7 and 84.9 um of
half-perimeter, and the worst slew of the touched nets at SS fell from
436.8 to 276.0 ps, now at the buffer's input. No patched pin was under the
10 ps hold margin at FF (the least, 19.0 ps, at ``spare_080_flop/QN``), so
no delay cell was used. The layout step found no cell added, removed,
resized or moved and no router violation, and the DEF comparison found 40
nets changed, all of them touched, with nothing added or removed on M6 or
M7 (9 masks, M1 to M5 and V1 to V4).

Worst slack in ps from the stage's own timing, before (the base) and
after the ECO:

=====  ======  =================  ===============
Mode   Corner  Setup              Hold
=====  ======  =================  ===============
func   SS      15.2 / 15.2        18.4 / 18.4
func   TT      152.5 / 153.8      11.8 / 12.7
func   FF      208.7 / 208.2      6.0 / 5.5
shift  SS      3572.7 / 3542.6    18.4 / 18.4
shift  TT      3752.3 / 3732.9    11.8 / 12.7
shift  FF      3855.5 / 3840.0    6.0 / 5.5
=====  ======  =================  ===============

The hold at FF went from 6.0 to 5.5 ps on ``axi_rdata[9]`` into
``u_fill_unit.u_repack.capture_data[9]``, a path that the edits do not
reach and whose wires did not move. Its clock arrivals changed by a
fraction of a picosecond in the new extraction. The timing step passed
every rule. The whole stage took 821 s on four threads (753 s for the
trial on eight), 149 s of it in the mend.

Hold with a raised margin
~~~~~~~~~~~~~~~~~~~~~~~~~

No patched pin needed a delay cell at the flow's margin, so we ran the
mend once more on the same folder with ``ECO_HOLD_MARGIN=25`` (``make
eco-mend ... ECO_HOLD_MARGIN=25``, 188 s), and then again with the flow's
margin to restore the run above. In round 1 it spliced the same buffer
and put ``spare_080_delay`` 3.3 um from
``u_out_pack.length_write[1]$_DFFE_PP_/SI``, the scan input that the worst
hold path from ``spare_080_flop/QN`` reaches. The hold at that pin rose
from 19.0 to 38.8 ps at FF in both modes, the whole design's hold stayed
at 5.5 ps, and the mend was clean after round 2 with one buffer and one
delay cell.

Sign-off on the mended layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran sign-off's frozen, electrical and slack checks on the stage's
output with the trial's configuration, whose frozen start was the base's
final DEF::

    signoff run signoff/eis_warp_2_1_trial.toml --only electrical,slack,frozen -D build=build/eco_22 \
        --out build/signoff/eco_22_held -j 4

It took 12 minutes, and every check that ran passed:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 280 s
   PASS  electrical   13 of 13 items passed, 691 s
   PASS  slack        36 of 36 items passed, 694 s
   figures: period_ns=0.8 setup_slack_ns=0.022618 hold_slack_ns=0.006709
   SIGNOFF PARTIAL eis_warp_2_1_trial (not signed off): 3 passed; not run: lock, design, bench, ...

The frozen check found no cell added, removed, resized or moved and 40
nets rerouted, the touched ones. The largest slew in the design at SS is
now the spliced buffer's input, ``spare_041_buf/A`` at 260.4 ps against
320 ps, where the trial failed on 376.3 ps at ``spare_031_ao22/A1``.
Worst slack in ps in sign-off, release 2.1 (its record run) against this
run:

=====  ======  =================  ===============
Mode   Corner  Setup              Hold
=====  ======  =================  ===============
func   SS      22.6 / 22.6        16.5 / 17.7
func   TT      152.7 / 153.1      12.2 / 12.5
func   FF      209.4 / 209.5      6.7 / 6.7
shift  SS      3583.0 / 3554.0    16.5 / 17.7
shift  TT      3760.7 / 3741.7    12.2 / 12.5
shift  FF      3862.0 / 3848.2    6.7 / 6.7
=====  ======  =================  ===============

The frozen check does not hold M6 and M7 in this configuration. We then
ran the same three checks with release 2.2's configuration, which also
holds M6 to M9, taking the base from its copy::

    signoff run signoff/eis_warp_2_2.toml --only frozen,electrical,slack -D build=build/eco_22 \
        -D base=/var/cache/eis_warp/base_2_1_ref --out build/signoff/eco_22_r22 -j 4

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 282 s
   PASS  electrical   13 of 13 items passed, 698 s
   PASS  slack        36 of 36 items passed, 701 s
   figures: period_ns=0.8 setup_slack_ns=0.022618 hold_slack_ns=0.006709

The project's own proof of the mended netlist (``make eco-equivalence``,
84 s) passed: the three patched cones, with ``spare_041_buf`` in the one
of ``core_flags[3]``, 3 of 3 points against the synthesis of the RTL, and
the whole netlist 2,584 of 2,584 points against the RTL, none undecided.

Before the held routes
~~~~~~~~~~~~~~~~~~~~~~

The stage first ran with the earlier layout step, which routed the touched
nets on all layers and let the router move 64 other nets (27 of them clock
nets). There ``eco_3`` went up to M6 and M7, the mend took the same
``spare_041_buf`` and the worst slew of the touched nets fell from 360.9 to
216.7 ps. The stage took 934 s. Sign-off's electrical and slack checks on
that layout (``signoff run signoff/eis_warp_2_1_trial.toml --only
electrical,slack -D build=build/eco_22 -j 4``, 12 minutes) passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 694 s
   PASS  slack        36 of 36 items passed, 695 s
   figures: period_ns=0.8 setup_slack_ns=0.02352 hold_slack_ns=0.006531

With ``ECO_HOLD_MARGIN=25`` on that layout the mend put the same delay
cell as below, and the hold at ``spare_080_flop/QN`` rose from 18.5 to
38.6 ps.

Bad inputs
----------

=========================  ===========================================  ====================================================
Target                     Bad input                                    Result
=========================  ===========================================  ====================================================
``make eco-bad``           ``tests/cases/eco_no_spare``, a 12-bit       fails: no free spare within 20.0 um of gate
                           compare in the packer                        ``_096954_`` (AO22x1, cone of
                                                                        ``u_out_pack.address_repeat``)
``make eco-slew-bad``      round 1 of the run, judged again with no     fails: still violating, net ``eco_3`` (slew 436.8
                           round left                                   against 320.0 at ``spare_031_ao22/A1``)
``make eco-hold-bad``      the last round, judged again with a hold     fails: patched pin ``spare_080_ao22/Y``, hold
                           margin of 100 ps                             31.5 ps needs 5 more delay cells, beyond the 4
                                                                        allowed
``make eco-gated-bad``     ``tests/cases/eco_gated_register``, a new    fails: new register
                           bit behind the waiting set's clock gate      ``u_frame_ctrl.waiting_replaced$_DFF_P_`` sits
                                                                        behind clock gate
                                                                        ``u_frame_ctrl.u_waiting_gate.u_cell``
``make eco-timing-bad``    the run, timed with a 25 ps margin           fails: hold 19.0 ps at patched pin
                                                                        ``spare_080_flop/QN``
``make eco-compare-bad``   moved and unreadable copies of the run's     fails, as it must
                           DEF
=========================  ===========================================  ====================================================

``make eco-bad`` and ``make eco-gated-bad`` ran on the earlier commit
``27e13da``, whose patch step is the same. ``make eco-slew-bad`` and ``make
eco-hold-bad`` each take about 15 s, since they judge the run's own round
folders again.
``tests/cases/eco_no_spare/compare.patch`` was written against release
2.1's RTL and no longer applied to main's; it now carries the same change
against main's ``out_pack.sv``.

Not run
-------

Sign-off's whole run was not made on the mended layout, only the frozen,
electrical and slack checks, and its equivalence check was left to the
project's own proof. The hold multiplexer for a new register behind a clock gate
is not built. The mend has not yet met a setup failure, a capacitance
violation or a base net over a limit, so those paths of the script ran
only on their inputs' parsing. A delay cell in front of a load whose net
has wire on M6 or M7 would take the load off that net, which the layout
step refuses, so the mend would stop there with the layout step's error
rather than its own.
