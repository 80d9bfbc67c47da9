Power and area baseline of release 1.1
======================================

Release 1.2 recovers power and area on release 1.1's outline, pins,
constraints and function, so every change of it is measured against the
figures below. They come from release 1.1's whole sign-off run with
``--record`` on commit ``a0ffde6``: its build folder
(``build/eis_warp_1_1``) and the sign-off command's output folder
(``build/signoff/eis_warp_1_1``). The release run on commit ``8dcbd48``
gave the same layout byte for byte and the same figures. Sign-off put the
design at 109.64 mW at TT on the workload, of which 83.19 mW is its
estimate for the macros.

The baseline was made with the scripts of commit ``0cc61da`` from copies of those two
folders, as the run left them. The Makefile did not include
``flow/baseline.mk`` yet, so it was named on the command line:

.. code-block:: text

   make -f Makefile -f flow/baseline.mk baseline BASE_BUILD=<release 1.1 build folder> \
       BASE_SIGNOFF=<its sign-off folder> BASELINE=build/baseline_1_1 THREADS=4

It took 35 seconds and wrote ``build/baseline_1_1/baseline.rpt``, from
``flow/power_breakdown.py`` (power, clock gating, idle registers, area) and
``flow/hold_buffers.py`` (hold buffers, scan hops, and the hold slack
comparison with the per-endpoint slacks that ``flow/hold_slacks.tcl``
times on ``final.odb``). A second run into another folder gave the same
report and slack tables byte for byte. The scripts read sign-off's outputs
as they are: the power of each instance (``power/instances.tsv``), the
workload's activity (``activity/activity.tcl``), the slack of each
endpoint and the clock slews (``timing/func/*/sta.tsv``), the TT
parasitics and ``report.json``. Every table below is taken from the report.

Power by group
--------------

=======================================  ======  ========  =========  =======  =======  =====  =====
Group                                    Cells   Internal  Switching  Leakage  Total    Wire   Share
=======================================  ======  ========  =========  =======  =======  =====  =====
Clock gates (``ICGx1``)                  180     0.078     0.000      0.001    0.079    0.000  0.3%
Clock tree root and trunk (``clkbuf_``)  220     0.306     0.544      0.002    0.851    0.283  3.2%
Clock tree leaves (``clkbuf_leaf_``)     671     2.013     3.544      0.002    5.559    0.755  21.0%
Macro clock buffers (``clkbuf_macro``)   17      0.036     0.223      0.000    0.259    0.002  1.0%
Register clock pins (estimate)           14,503  12.633    --         --       12.633   --     47.8%
Registers, the rest                      14,503  1.072     0.777      0.040    1.888    0.274  7.1%
Combinational logic                      44,966  1.537     1.984      0.062    3.583    0.573  13.5%
Hold buffers (``hold*``)                 12,440  0.097     0.090      0.005    0.192    0.007  0.7%
Repair cells                             4,171   0.196     1.189      0.018    1.403    0.541  5.3%
Standard cells                           77,168  17.967    8.351      0.129    26.447   2.436  100%
Macros, Liberty                          17      48.471    0.030      2.191    50.692   0.025
Macros, sign-off estimate                17                                    83.192
Design, as sign-off gives it                                                   109.640
=======================================  ======  ========  =========  =======  =======  =====  =====

All figures are in mW. The clock network (gates, tree and the registers'
clock pins) takes 19.38 mW, 73% of the standard cells' 26.45 mW, and the
registers' clock pins alone take 12.63 mW. We estimate them from the kit's
Liberty: the ``CLK`` internal power of each SDFH cell (VDD and VSS tables)
at the pin's own TT clock slew from sign-off's timing, each ``when``
condition weighted by the duties of the D, SE, SI and QN pins, times the
pin's clock toggle rate. On the 3,374 registers whose D, SI and QN never
toggled, where the clock pin is all of a register's internal power, the
estimate equals sign-off's figure (ratio 1.000). Sign-off's clock group
(6.75 mW) is the first four rows, its sequential group (14.52 mW) the next
two and its combinational group (5.18 mW) the last three.

Wire is the part of the switching power that charges the extracted wire
capacitance of ``TT.spef`` (half C V squared at 0.7 V, at the driver's
toggle rate), 2.44 of 8.35 mW. The repair cells are 3,479 ``rebuffer``
(1.293 mW), 511 ``remap`` (0.039 mW), 46 ``load_slew`` (0.054 mW) and 135
port buffers (0.017 mW). The macros' own Liberty views give 50.69 mW,
about 2.98 mW for each of the 17, and sign-off adds ``power.macro_mw`` of
the limits (16 x 2.0 + 0.5 = 32.5 mW) to reach its 83.19 mW.

Leakage is 0.129 mW. The 3,693 SLVT cells (4.8% of the cells, 361.6 um2)
leak 38.5 uW, 30% of it, and the 73,475 LVT cells 91.0 uW.

Power by unit
-------------

Registers, clock gates and macros carry their unit in their name. Other
cells take the unit of the nearest register or macro that they feed, else
of the nearest that feeds them, and the tree buffers are a row of their
own. ``u_line_cache.u_bank_R_C`` is the sixteen cache macros with the
cells that feed their pins. Clock is the unit's register clock pins and
clock gates, and registers is the rest of their power. The macros' own
power is in the total only (47.712 mW of the first row and 2.980 mW of the
matrix table's).

================================  ======  =====  =====  =========  =====  =====  ======  =========  =====  ======
Unit                              Cells   Flops  Clock  Registers  Logic  Hold   Repair  Switching  Wire   Total
================================  ======  =====  =====  =========  =====  =====  ======  =========  =====  ======
u_line_cache.u_bank_R_C           1,018   0      0.000  0.000      0.031  0.037  0.414   0.453      0.205  48.194
clock tree                        908     0      6.669  --         --     --     --      4.310      1.040  6.669
u_fill_unit.u_queues              12,773  2,627  3.208  0.063      0.123  0.010  0.135   0.184      0.066  3.539
u_resampler                       6,863   730    0.915  0.567      1.534  0.039  0.108   1.196      0.237  3.163
u_matrix_table                    2,006   521    0.043  0.003      0.001  0.001  0.000   0.002      0.001  3.026
u_line_cache                      4,291   713    0.868  0.545      0.762  0.020  0.278   0.942      0.506  2.473
u_coord_gen                       12,380  1,358  1.752  0.219      0.315  0.021  0.120   0.331      0.092  2.426
u_line_cache.u_replay_buffer      3,645   774    0.952  0.170      0.230  0.025  0.228   0.401      0.144  1.606
u_row_setup                       9,383   2,394  1.333  0.051      0.170  0.004  0.027   0.137      0.039  1.584
u_fill_unit.u_repack              4,806   874    1.079  0.139      0.188  0.014  0.057   0.212      0.070  1.477
u_out_pack                        3,926   742    0.922  0.038      0.103  0.007  0.028   0.106      0.033  1.098
u_line_cache.u_window_addr        6,312   1,927  0.550  0.086      0.114  0.010  0.003   0.098      0.025  0.763
u_fill_unit.u_schedule            3,660   511    0.657  0.004      0.010  0.002  0.004   0.009      0.003  0.676
u_frame_ctrl                      2,508   681    0.225  0.002      0.001  0.002  0.000   0.001      0.000  0.230
u_cfg_regs                        1,789   552    0.149  0.001      0.001  0.000  0.001   0.000      0.000  0.152
u_fill_unit, u_ring_node, resets  917     99     0.059  0.000      0.002  0.000  0.000   0.001      0.000  0.063
================================  ======  =====  =====  =========  =====  =====  ======  =========  =====  ======

Outside the macros, the clock is most of each unit's power. The
exceptions are the resampler and the line cache's own capture and select
logic, where logic and wires are larger, and the cells at the macro pins.

Clock gating
------------

Of the 14,503 flops, 3,958 (27.3%) are behind one of the 180 clock gates,
found by walking each flop's ``CLK`` net up through the tree buffers to a
gate or to the clock port. The gates open rarely on the workload, so the
flops behind them cost almost nothing:

======================================================================  =====  =====  =========================  ============
Gates                                                                   Count  Flops  ENA high (min, mean, max)  Flops' power
======================================================================  =====  =====  =========================  ============
``u_matrix_table.u_capture_gate``                                       1      256    0.1191                     0.039 mW
``u_row_setup.g_entry[].u_gate`` (row queue)                            48     1,392  0.0010, 0.0010, 0.0010     0.006 mW
``u_line_cache.u_window_addr.g_origin_bank[].g_origin_entry[].u_gate``  128    1,536  0.0009, 0.0009, 0.0009     0.006 mW
``u_matrix_table.u_write_gate``                                         1      262    0.0009                     0.001 mW
``u_frame_ctrl.u_active_gate``, ``u_waiting_gate``                      2      512    0.0009                     0.002 mW
======================================================================  =====  =====  =========================  ============

The other 10,545 flops are clocked every cycle. Of them, 7,448 change their
output in under 1% of the cycles of their clock (8.86 mW) and 9,541 in
under 10% (11.90 mW). Over all the registers that the report lists there,
12.14 of their 13.48 mW is their clock pins. The largest groups, by
register name with the bit indices taken out:

=====================================================  =====  ======  ============  ============  =====  ==============
Register                                               Flops  Toggle  Under 1%      Under 10%     All    Kind
=====================================================  =====  ======  ============  ============  =====  ==============
``u_fill_unit.u_queues.store`` (4 queues, 8 x 77)      2,464  0.19%   2,464, 3.026  2,464, 3.026  3.026  enabled
``u_line_cache.u_replay_buffer.entry_data`` (4 x 141)  564    3.22%   252, 0.318    560, 0.767    0.774  enabled
``u_out_pack.beat_queue`` (4 x 82)                     328    0.72%   328, 0.409    328, 0.409    0.409  enabled
``u_resampler.skid_data``                              160    0.00%   160, 0.213    160, 0.213    0.213  enabled
``u_fill_unit.u_repack.word_info_store`` (4 x 35)      140    0.01%   140, 0.179    140, 0.179    0.179  enabled
``u_out_pack.axi_wdata``                               128    1.85%   48, 0.064     128, 0.171    0.171  enabled
``u_line_cache.u_window_addr.in_entry``                110    2.47%   91, 0.119     101, 0.133    0.160  enabled
``u_line_cache.u_replay_buffer.entry_top``             56     0.05%   56, 0.071     56, 0.071     0.071  enabled
``u_cfg_regs.coef`` (ring clock)                       256    0.00%   256, 0.065    256, 0.065    0.065  enabled
``u_coord_gen.s1_*`` to ``s7_*`` (50 registers)        925    4.45%   703, 0.927    793, 1.052    1.386  enabled
``u_row_setup`` outside the queue (46 registers)       1,002  0.79%   756, 0.991    1,000, 1.350  1.354  enabled, plain
``u_fill_unit.u_repack`` (38 registers)                873    2.86%   285, 0.363    861, 1.190    1.212  enabled, plain
``u_fill_unit.u_schedule`` (47 registers)              511    0.10%   503, 0.651    511, 0.662    0.662  enabled, plain
=====================================================  =====  ======  ============  ============  =====  ==============

The under columns give the flops and their mW, and All the mW of the
group. Toggle is the group's mean share of cycles in which the output
changes. Enabled registers hold their value through a recirculating
multiplexer (synthesis suffix ``$_DFFE_PP_``), and plain ones
(``$_DFF_P_``) load every cycle. The last four rows are sums of the
report's rows for those registers. The coordinate generator's W path does
not move on this workload (``s1_w``, ``s5_newton``, ``s6_recip``,
``s7_x_low`` and ``s7_y_low`` at 0.00%), while ``s1_x`` and ``s1_y``
change in 13.6% of cycles. The fill unit's four queues are the largest
single group: 2,464 flops that hold a word for many cycles and cost
3.03 mW, of which 3.00 mW is their clock pins.

Hold buffers
------------

Release 1.1 has 12,440 ``hold*`` instances (789.7 um2, 6.9% of the final
standard-cell area, 0.192 mW). We walk forward from each through buffers
and inverters to the pins that it feeds:

======================================================  =======  ==========  ==========
Pins fed                                                Buffers  Area (um2)  Power (mW)
======================================================  =======  ==========  ==========
Scan-in pins (SI) only                                  10,821   671.3       0.144
Macro pins only (cache 207, matrix table 306)           513      35.8        0.036
Register D pins only                                    234      16.6        0.007
Logic inputs only                                       78       5.7         0.001
Output ports                                            14       0.8         0.000
Two or more of these (mostly SI with a macro or D pin)  780      59.7        0.003
All                                                     12,440   789.7       0.192
======================================================  =======  ==========  ==========

Of the D pins, the frame control has 91 buffers and the repack 68, and the
other units 15 or fewer each.

The 16 chains, traced from ``scan_in[k]`` through SI and QN, have 14,503
hops, and 11,327 of them (78%) carry hold buffers, 11,599 in all
(730.7 um2, 0.148 mW). Chain 15 has the most (946), chains 13 and 0 the
fewest (about 500). Hops are short, and sharing a clock leaf does not
spare them:

=================================  =====  =================  =======
Hops                               All    With hold buffers  Buffers
=================================  =====  =================  =======
Same leaf buffer, under 5 um       8,445  5,908 (70.0%)      5,976
Same leaf buffer, 5 um and over    95     26                 31
Other leaf buffer, under 5 um      5,106  4,763 (93.3%)      4,883
Other leaf buffer, 5 to 20 um      765    581                659
Other leaf buffer, 20 um and over  76     33                 33
From a scan_in port                16     16                 17
=================================  =====  =================  =======

The leaf is the ``clkbuf_leaf`` buffer above each flop's ``CLK``, through
any clock gate, and the hop length is centre to centre in ``final.def``.
Sign-off's hold slack at the SI pins, by the buffers on the hop (ps):

=======  ======  =====  ======  =========  ======  =========
Buffers  Leaf    Hops   FF min  FF median  FF max  SS median
=======  ======  =====  ======  =========  ======  =========
0        same    2,606  17.8    23.6       45.4    56.4
1        same    5,861  21.0    29.1       34.2    66.6
0        other   570    15.5    23.1       58.7    55.3
1        other   5,194  11.8    26.2       57.7    62.8
2        either  272    21.7    --         85.2    --
=======  ======  =====  ======  =========  ======  =========

Hops without a buffer keep at least 15.5 ps at FF, and the buffered ones
end at a median of 26 to 29 ps. How much of that the buffers add, and so
how many of them a smaller margin would save, was not timed.
``build/baseline_1_1/scan_hops.tsv`` lists every hop with its launch and
capture flop, both leaf buffers, its length, its buffers and both sign-off
slacks.

No hold buffer lies on the 10 worst setup paths of sign-off's func SS
report (``timing/func/SS/setup.rpt``, which holds five paths a group): the
five ``u_coord_gen.s6_recip[14]`` to ``s7_x_high`` paths at 28.5 to 38.9 ps
and five crossing paths at 751 to 760 ps.

Hold slack of the final step against sign-off
----------------------------------------------

``flow/hold_slacks.tcl`` times ``final.odb`` as ``flow/finish.tcl`` does:
both corners in one session, ``final.spef`` read for each, the func
constraints and propagated clocks. Its worst slacks are those of the final
log (12.4 ps at FF, 35.1 ps at SS). All 30,379 hold endpoints (30,099 pins
and 280 output ports) appear in both, and we compare them one by one. A
positive difference means that the flow saw more slack than sign-off (ps):

==========================  =========  =====  =====  =====  =====  ====  ====  ====
FF, flow minus sign-off     Endpoints  Min    p1     p5     p50    p95   p99   Max
==========================  =========  =====  =====  =====  =====  ====  ====  ====
All endpoints               30,379     -18.3  -9.0   -5.5   +0.4   +2.0  +4.4  +7.8
SI pins                     14,503     -3.1   -0.3   +0.1   +0.4   +1.1  +1.6  +3.9
Register D pins             13,968     -12.6  -7.9   -5.7   +0.2   +1.5  +2.1  +5.5
Macro pins                  1,448      -9.7   -6.5   -1.4   +3.1   +5.5  +6.2  +7.8
Clock gate enables          180        +0.4   +0.6   +0.8   +1.8   +2.7  +3.1  +3.4
Output ports                280        -18.3  -17.7  -16.6  -15.2  -5.3  +1.9  +3.5
Sign-off slack under 30 ps  13,626     -6.8   -0.4   +0.0   +0.4   +1.1  +2.3  +6.2
==========================  =========  =====  =====  =====  =====  ====  ====  ====



=======================  =========  =====  =====  =====  =====  =====  =====  =====
SS, flow minus sign-off  Endpoints  Min    p1     p5     p50    p95    p99    Max
=======================  =========  =====  =====  =====  =====  =====  =====  =====
All endpoints            30,379     -33.6  -16.3  -9.7   +0.9   +3.8   +8.6   +15.1
SI pins                  14,503     -5.4   -0.5   +0.2   +1.0   +2.2   +3.2   +6.9
Register D pins          13,968     -21.2  -13.8  -10.1  +0.5   +3.0   +4.0   +11.8
Macro pins               1,448      -27.1  -13.2  -6.3   +6.3   +10.7  +12.1  +15.1
Clock gate enables       180        +1.0   +1.2   +1.5   +3.5   +4.9   +5.8   +6.3
Output ports             280        -33.6  -32.0  -30.8  -28.3  -6.8   +2.8   +6.2
=======================  =========  =====  =====  =====  =====  =====  =====  =====

The flow is at most 7.8 ps optimistic at FF, at the cache macros' write
pins (``u_bank_1_1`` ``wd_in[50]``: flow 99.3 ps, sign-off 91.4 ps). At the
endpoints that bind, those under 30 ps in sign-off, it is at most 6.2 ps
optimistic, and at the worst endpoint (``u_matrix_table.tab_rd_data[174]``
SI) 0.6 ps (12.4 against 11.8 ps). At SS the same macro pins reach
+15.1 ps, but no SS hold slack is under 34.9 ps in sign-off.

Two causes were seen, each on one endpoint read side by side:

- At ``u_bank_2_2`` ``wd_in[54]`` (flow 19.1 ps, sign-off 14.5 ps at FF)
  the flow's data arrives 2.5 ps later (230.7 against 228.2 ps), with 3 to
  9% more load on its three nets than sign-off reports, and the macro's
  clock arrives 2.1 ps earlier (157.2 against 159.3 ps).
- The output ports' budgets take their reference register from both
  corners in the flow's session (``u_fill_unit.u_schedule.record_top[2]``,
  143.4 ps at FF), while sign-off's FF session takes the register nearest
  its own FF mean (``u_resampler.s1_weight_y[10]``, 134.6 ps). The later
  reference delays the output hold requirement in the flow, which is the
  latency mixing that ``signoff help closing`` warns of. The rest of the
  15 to 18 ps at the ports was not traced.

The larger loss comes before the final step. Hold repair after global
routing left 19.9 ps at FF (``route.log``), the final extraction 12.4 ps
and sign-off 11.8 ps. Between these worst slacks the 20 ps margin (on top
of the constraints' 8 ps uncertainty) lost 7.5 ps from the repair to the
final layout and 0.6 ps from the final step to sign-off, and the last step
differs from sign-off by at most 7.8 ps at any endpoint.

Cell area
---------

Standard-cell area from the kit's LEF sizes, of the ``CLASS CORE`` cells
as ``flow/check_outline.py`` counts them, so the four tie cells are left
out (um2):

============================  =========  =========  ========  ======
Unit                          Synthesis  Floorplan  Final     Growth
============================  =========  =========  ========  ======
u_fill_unit.u_queues          1,444.6    1,636.1    1,839.8   +27%
u_coord_gen                   1,467.7    1,566.7    1,690.6   +15%
u_row_setup                   1,236.6    1,411.1    1,566.2   +27%
u_line_cache.u_window_addr    860.7      1,001.1    1,130.1   +31%
u_resampler                   855.6      908.8      954.4     +12%
u_fill_unit.u_repack          568.1      631.8      696.5     +23%
u_line_cache                  564.4      616.4      656.2     +16%
u_line_cache.u_replay_buffer  440.4      496.8      554.8     +26%
u_out_pack                    425.1      479.2      534.9     +26%
u_fill_unit.u_schedule        430.4      467.6      503.5     +17%
u_frame_ctrl                  272.6      322.2      375.0     +38%
u_cfg_regs                    230.9      271.1      314.3     +36%
u_matrix_table                176.9      214.9      286.9     +62%
clock tree                    0.0        0.0        186.2
u_ring_node                   78.0       82.7       88.2      +13%
u_line_cache.u_bank_R_C       35.3       35.3       86.6      +145%
u_fill_unit, resets           20.7       23.2       29.5      +43%
All                           9,107.8    10,165.1   11,493.9  +26%
Cells                         60,402     60,402     77,164
============================  =========  =========  ========  ======

The floorplan's cells are the synthesized ones with the scan flops swapped
in (+1,057 um2), and the final units are assigned as for power. The
outline check computes the starting utilization from the floorplan's DEF,
as cells and macros over the rows' box:

.. code-block:: text

   die 312.120 x 156.060 um, core (rows) 307.800 x 151.740 um = 46705.572 um2
   cells 10165.118 um2 + macros 12791.940 um2 = 22957.058 um2
   utilization 22957.058 / 46705.572 = 49.15%
   at 48%: 0.48 x 46705.572 - 12791.940 = 9626.735 um2 of cells, 538.383 um2 less than the floorplan's
   at 49%: 0.49 x 46705.572 - 12791.940 = 10093.790 um2 of cells, 71.327 um2 less than the floorplan's

What was not measured
---------------------

- Glitch power. Sign-off's activity comes from a run without cell delays,
  and the macros' power rests on their typical-only views and the limits'
  estimate, so every power figure here is an estimate.
- The wire share takes each net's toggle rate from its driver and the TT
  voltage. The pin share is what remains of sign-off's switching power.
- The unit of a cell without a unit in its name is an attribution by
  connection, not a fact of the RTL.
- The enable signal of each enabled register was not traced. Its kind
  comes from the synthesis suffix of its name.
- How many hold buffers a smaller margin would save, since the slack of
  each buffered hop without its buffers was not timed.
- The change of each endpoint's hold slack from the repair after global
  routing to the final extraction. Only the worst slacks of the logs are
  compared above.
- Sign-off's setup report holds five paths a group, so its 10 worst setup
  paths are five core paths and five crossing paths.
