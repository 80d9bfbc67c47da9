Release 1.2's layout at 800 ps
==============================

This is where the time goes on release 1.2's signed-off layout (commit
``b0d5632``) when the core clock is 800 ps, before any change for the
faster grade. The layout was not built again. Release 1.2's build folder
was timed with this grade's constraints (core clock 800 ps, setup
uncertainty 28.3 ps, the crossings' bound and the 55% budgets following
the period, the absolute port budgets unchanged) by the sign-off command's
timing group, in both modes at SS, TT and FF::

    signoff run signoff/eis_warp_2_0.toml --only timing -D build=build/release_1_2 -j 8 --out build/signoff/baseline_800
    make timing-baseline BASE_BUILD=build/release_1_2 BASE_SIGNOFF=build/signoff/baseline_800 BASELINE=build/baseline_800
    make -o final worst-paths BUILD=build/release_1_2 THREADS=4

The first command's endpoint slacks give the tables below. The second
also times the worst path into each failing group's worst register on the
layout, in a session with the slow corner alone, and again on ideal wires.
Its slacks read 4 to 8 ps below sign-off's on the same paths, since the
flow's timer and sign-off's extraction differ slightly.

Slack by mode and corner
------------------------

Only func setup at SS fails. Hold is unchanged, since the hold
uncertainty and the fast corner's clock stay as they were.

=====  ======  =========  =============  ==========  ========
Mode   Corner  Setup WNS  Setup failing  Setup TNS   Hold WNS
=====  ======  =========  =============  ==========  ========
func   SS      -81.6      404            -15,383     +16.2
func   TT      +117.2     0              0           +13.8
func   FF      +174.9     0              0           +4.8
shift  SS      +3,496.4   0              0           +16.2
shift  TT      +3,707.5   0              0           +13.8
shift  FF      +3,824.4   0              0           +4.8
=====  ======  =========  =============  ==========  ========

Func setup slack at SS, endpoints by bin of 20 ps:

=============  =========
Slack (ps)     Endpoints
=============  =========
-100 to -80    1
-80 to -60     67
-60 to -40     134
-40 to -20     97
-20 to 0       105
0 to 20        189
20 to 40       176
40 to 60       235
60 to 80       252
80 to 100      283
100 and above  29,058
=============  =========

Failing endpoints by unit
-------------------------

The estimate from release 1.2's report (its SS slacks less 143.4 ps) is
confirmed unit by unit. It needs one correction. Of the fill unit's 86
endpoints, 70 are in the queues and 15 in the fill schedule, whose slot
bound and burst address are paths of their own at -50.0 and -46.1 ps.

============================  =========  ==========
Unit                          Endpoints  Worst (ps)
============================  =========  ==========
Coordinate generator          174        -81.6
Resampler                     80         -79.4
Row setup (its multiplier)    42 + 1     -74.3
Fill queues                   70         -54.6
Output packer                 7          -51.7
Fill schedule                 15         -50.0
Window address                4          -18.4
Replay buffer                 10         -15.5
Fill repack                   1          -4.0
============================  =========  ==========

Worst path of each group
------------------------

Every group's worst path is set by logic depth: 16 to 27 cells and a data
delay of 715 to 837 ps, of which the extracted wires add 4 to 15%. None
starts or ends at a port or a macro. The worst path out of a macro has
+285.6 ps and the worst into one +87.0 ps. The launch clock arrives 20 to
51 ps after the capture clock on every one of these paths (launch 212 to
236 ps, capture 180 to 208 ps). Those with a clock gate on the launch clock
are the output packer's row address (``u_frame_ctrl`` strip origin), the
fill schedule's burst address and the coordinate generator's step
registers. The kind is read from the RTL.

=====  =====================================  ==========================  =====  ======  ==================================
Slack  Endpoint group                         Worst startpoint            Cells  Wire %  Set by
=====  =====================================  ==========================  =====  ======  ==================================
-89.7  coord_gen s7_y_high                    s6_recip                    24     6       multiplier (coordinate by reciprocal)
-87.1  coord_gen s7_x_low                     s6_recip                    25     6       multiplier (coordinate by reciprocal)
-87.0  resampler s1_pair                      s0_weight_x                 21     5       multiplier (horizontal weights)
-85.2  resampler s3_pair                      s2_weight_y                 21     5       multiplier (vertical weights)
-81.3  coord_gen s7_x_high                    s6_recip                    26     9       multiplier (coordinate by reciprocal)
-78.6  row_setup u_mul low_q                  b_q                         21     5       multiplier (row setup blend)
-78.4  row_setup u_mul high_q                 b_q                         20     5       multiplier (row setup blend)
-78.0  coord_gen s4_correction                s3_seed                     26     5       multiplier (Newton step, 2 - m x)
-78.0  coord_gen s5_newton                    s4_seed                     23     6       multiplier (Newton step, x c)
-64.6  fill_queues fill_word                  read_pointer                24     9       wide multiplexer (entry select)
-63.2  fill_queues fill_entry                 read_pointer                26     11      wide multiplexer (entry select)
-63.2  out_pack row_addr                      frame_ctrl strip_u0         24     6       adder and shift, gated launch
-62.5  coord_gen flag_matrix                  s7_x_low                    21     10      compare after the product
-61.0  coord_gen s1_w                         step_w                      22     6       48-bit accumulator, gated launch
-56.0  fill_schedule slot_bound               strip_top                   26     5       compare and minimum
-51.3  fill_schedule burst_address            fill_unit chroma            27     6       adder, gated launch
-47.1  coord_gen smp_x                        s7_x_high                   20     10      clamp after the product
-46.6  fill_queues fill_rbank                 read_pointer                24     10      wide multiplexer (entry select)
-45.0  resampler s2_row                       s1_pair                     18     4       adder tree
-23.6  window_addr address_word               rows_sum                    25     4       adder
-20.0  replay_buffer issue_data               window_addr address_word    23     11      adder and compare
=====  =====================================  ==========================  =====  ======  ==================================

The full table of all 35 groups, with adder and and-or cell counts and
both clock latencies, is in ``build/baseline_800/timing.rpt``; the
smaller groups below -20 ps (the coordinate generator's ``s1_x``,
``s6_recip``, ``s1_y``, the row setup's ``p``, ``a_q`` and ``top_raw``,
the output packer's ``axi_awaddr``, the fill repack's ``select_upper``)
are of the same kind.

What it means
-------------

The failing logic is arithmetic in three of the units and selection in the
fill queues. No group is set by a macro, a port or a wire. Release 1.2's
flow repaired these paths to the 943.4 ps clock only, so most of them are
a resizing problem at 800 ps before they are a depth problem. The next
step was therefore to run the whole flow again at 800 ps on release 1.2's
RTL and to see which paths the repair could not close, before any stage
was added to the RTL. That run and its result are in the closure record
of release 2.0.
