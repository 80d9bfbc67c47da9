Worst paths of release 2.1
==========================

These are the worst paths of release 2.1's final database, the layout with
spare cells that commit ``4495b5c`` built and the whole run with
``--record`` on commit ``77e0170`` signed off (Release 2.1), read with its
extracted parasitics (``final.odb``, ``final.spef``). The folder was copied to
``build/eis_warp`` and read with

.. code-block:: text

   make -o final worst-paths BUILD=build/eis_warp THREADS=4

which writes ``build/eis_warp/worst_paths.rpt``. The ``-o final`` keeps the
copied layout as it is: this branch's layout scripts predate the spares,
and their stamps would build it again. Each corner and mode gets a session
of its own, and a second session times the same paths again on wires of a
millionth of the usual resistance and capacitance. The difference is what
the wires cost, loads included. Release 2.0's final database was read the
same way for the comparison below.

The flow's timer reads 7.4 ps less setup slack than sign-off at SS (+15.2
against +22.6 ps in that run) and 0.7 ps less hold slack at FF (+6.0
against +6.7 ps). The macros have a typical
Liberty view only, loaded at SS and FF with twice the cells' derate, so
every figure on a path through a macro is an estimate.

Setup at SS, func mode
----------------------

Wire is what the extracted wires add to the data delay, in ps and as a
share of it. Launch and capture are the clock latencies at the two
registers, from the clock pin, and Late is the launch's arrival less the
capture's. Register names are given without the ``$_DFFE_PP_`` or
``$_DFF_P_`` that synthesis appends.

==  =====  ==============================================  ======================================  =====  ========  ======  =======  ====
#   Slack  Startpoint                                      Endpoint                                Cells  Wire      Launch  Capture  Late
==  =====  ==============================================  ======================================  =====  ========  ======  =======  ====
1   15.2   ``u_fill_unit.u_queues.first_sequence[3][1]``   ``u_fill_unit.u_queues.fill_word[31]``  19     71 (10%)  234.0   201.9    33.9
2   16.8   ``u_fill_unit.u_queues.second_sequence[1][0]``  ``u_fill_unit.u_queues.fill_word[3]``   21     80 (11%)  232.6   202.6    31.8
3   17.3   ``u_fill_unit.u_queues.second_sequence[1][0]``  ``u_fill_unit.u_queues.fill_word[56]``  21     66 (9%)   232.6   201.7    32.7
4   17.7   ``u_fill_unit.u_queues.second_sequence[1][0]``  ``u_fill_unit.u_queues.fill_word[53]``  21     67 (9%)   232.6   200.4    34.0
5   18.5   ``u_resampler.s2_weight_y[2]``                  ``u_resampler.s3_pair[0][20]``          17     47 (7%)   237.8   201.2    38.4
6   19.7   ``u_resampler.s2_weight_y[2]``                  ``u_resampler.s3_pair[0][16]``          16     43 (6%)   237.8   201.7    37.9
7   19.8   ``u_resampler.s2_weight_y[2]``                  ``u_resampler.s3_pair[0][21]``          16     47 (7%)   237.8   201.2    38.4
8   20.1   ``u_resampler.s2_row[2][5]``                    ``u_resampler.s3_pair[1][20]``          17     49 (7%)   234.4   203.4    32.8
9   20.7   ``u_fill_unit.u_queues.second_sequence[1][0]``  ``u_fill_unit.u_queues.fill_word[7]``   20     66 (9%)   232.6   201.1    33.3
10  20.8   ``u_resampler.s2_row[2][5]``                    ``u_resampler.s3_pair[1][19]``          17     49 (7%)   234.4   203.4    32.8
==  =====  ==============================================  ======================================  =====  ========  ======  =======  ====

Every one of them is logic depth. The data delay is 697 to 715 ps over 16
to 21 cells, and the wires add 43 to 80 ps of it. The fill queues' paths
run from the sequence registers that release 2.0 added, through the choice
of the next head, into ``fill_word``. The resampler's run from the vertical
weights and a row word into the vertical pair products. None starts or
ends at a macro or a port: the worst read path, from ``u_bank_1_1`` to
``u_line_cache.capture_window[149]``, has +300.5 ps with 240 ps of macro
clock-to-output, and the worst path into a macro has +118.7 ps.

Every path still launches after it captures, by 31.8 to 38.4 ps. On
release 1.2's layout at 800 ps the worst groups launched 20 to 51 ps late
through clock gates and deep leaf buffers, and on release 2.0's by 38.7 to
55.8 ps, with the row setup's multiplier launching through one level more
than it captured (seven tree cells against six). On release 2.1 neither
holds. No clock gate stands on either side, both clocks pass five tree
cells, and they part after one to three of them. The launching branches
are slower at each level. Path 1 launches through ``clkbuf_2_3__f``,
``clkbuf_leaf_18``, ``clkbuf_4_4__f`` and ``clkbuf_leaf_236`` (96, 143,
198 and 245 ps at their outputs) and captures through ``clkbuf_2_1__f``,
``clkbuf_leaf_12``, ``clkbuf_4_3__f`` and ``clkbuf_leaf_203`` (85, 126, 171
and 212 ps). In paths 5 and 7 the launch passes ``clkbuf_leaf_19`` and
``clkbuf_leaf_45`` (a ``BUFx8`` of 60 ps) and the capture
``clkbuf_leaf_21`` and ``clkbuf_leaf_47`` (44 ps). The final step reads
the tree's skew at SS as 65.9 ps against the 50 ps that it was built for,
and the setup repair closes
every path to its margin, so the paths left at the margin are those with
the largest share of that skew against them.

What the clock tree could do
----------------------------

The slack around the registers bounds how far their clocks could move.
Moving the capture clock later by d takes d from setup on the paths out of
the capturing register and from hold into it. Moving the launch clock
earlier takes it from setup into the launching register and from hold
out of it.

============  ===================================  ===================  ============  =================  =============
Paths         Registers                            Setup out (capture)  Hold in (FF)  Setup in (launch)  Hold out (FF)
============  ===================================  ===================  ============  =================  =============
1             ``first_sequence`` to ``fill_word``  232.2                28.9          76.7               34.2
2 to 4, 9     ``second_sequence`` to               312.0 to 419.1       15.3 to 31.4  46.2               12.5
              ``fill_word``
5 to 7        ``s2_weight_y`` to ``s3_pair``       235.9 to 293.4       21.5 to 23.8  458.9              22.8
8, 10         ``s2_row`` to ``s3_pair``            210.2 to 283.2       24.1 to 24.8  175.0              17.0
============  ===================================  ===================  ============  =================  =============

- Useful skew on the capturing leaves. The ``fill_word`` registers
  (``clkbuf_leaf_199``, ``202`` and ``203``) and the ``s3_pair`` registers
  (``clkbuf_leaf_284``, ``305`` and ``308``) keep over 210 ps of setup on
  the paths out of them, so a delay of 20 to 30 ps in front of each of
  those leaves gives these paths that much, at the cost of hold into them
  (15.3 ps or more at FF), which the hold repair that follows makes good.
  It is done after the tree and ahead of the repairs, with
  ``insert_buffer -load_pins`` on each leaf net, since the tree builder
  ignores ``set_clock_latency`` on pins.
- Earlier launch suits the resampler's weight registers (459 ps of setup
  into them) but not the fill queues' sequence registers, which have only
  46.2 ps into them and 12.5 ps of hold out.
- Evening out the tree. A skew target nearer what the tree reaches, or
  stronger buffers at the level that parts these branches
  (``clkbuf_4_4__f`` and ``clkbuf_leaf_45`` are ``BUFx8``), would take
  some of the 32 to 38 ps back from every group at once, at the cost of
  clock power. Neither was tried.

Hold at FF, func mode
---------------------

Skew is the capture clock's arrival less the launch clock's, where a port's
launch is the register that the port budgets count from. Delay cells are
the hold delay cells on the path, in ps.

==  =====  ================================================================================  =====================================================================================  =====  ====  ===========
#   Slack  Startpoint                                                                        Endpoint                                                                               Cells  Skew  Delay cells
==  =====  ================================================================================  =====================================================================================  =====  ====  ===========
1   6.0    ``axi_rdata[9]``                                                                  ``u_fill_unit.u_repack.capture_data[9]``                                               2      22.8  24
2   6.5    ``axi_rdata[10]``                                                                 ``u_fill_unit.u_repack.capture_data[10]``                                              2      20.8  22
3   6.7    ``scan_in[0]``                                                                    ``u_cfg_regs.u_set_waiting_sync.first_stage`` (SI)                                     1      7.0   0
4   8.1    ``axi_rdata[13]``                                                                 ``u_fill_unit.u_repack.capture_data[13]``                                              2      22.9  25
5   8.2    ``frame_start``                                                                   ``u_frame_ctrl.start_request``                                                         2      16.4  0
6   8.3    ``axi_rdata[14]``                                                                 ``u_fill_unit.u_repack.capture_data[14]``                                              2      22.8  25
7   8.6    ``scan_in[11]``                                                                   ``u_row_setup.ys_last[15]`` (SI)                                                       1      13.5  29
8   8.7    ``spare_026_ring_flop``                                                           ``u_cfg_regs.cfg_dst_y_base[3]`` (SI)                                                  0      11.1  0
9   9.0    ``u_line_cache.u_window_addr.g_origin_bank[3].g_origin_entry[10].entry_word[8]``  ``u_line_cache.u_window_addr.g_origin_bank[3].g_origin_entry[29].entry_word[9]`` (SI)  0      24.0  0
10  9.2    ``axi_rdata[23]``                                                                 ``u_fill_unit.u_repack.capture_data[23]``                                              2      22.0  28
==  =====  ================================================================================  =====================================================================================  =====  ====  ===========

The hold paths are the short ones that the hold repair left at its margin:
0 to 2 cells, with the capture clock 7 to 24 ps after the launch. Eight of
the ten start at an input port, five of them on the AXI read data into the
fill repack, which the repair padded with 22 to 28 ps of delay cells. Four
end on a scan input, one of them from a spare flop on the ring clock
(``spare_026_ring_flop``), whose scan hop is as short as any other. The
worst path into a macro has +11.6 ps (``u_fill_unit.u_queues.fill_word[27]``
into ``u_bank_2_0``), with 29.6 ps of skew against it.

Shift mode
----------

======  =======  ===================  ================================================  =============================
Check   Slack    Startpoint           Endpoint                                          Limit
======  =======  ===================  ================================================  =============================
Setup   +3573.0  ``core_rst_n``       ``u_out_pack.u_row_gate.u_cell`` (ENA)            10 cells, wire 172 ps (38%)
Hold    +6.0     ``axi_rdata[9]``     ``u_fill_unit.u_repack.capture_data[9]``          as in func mode
======  =======  ===================  ================================================  =============================

Shift runs at 10 ns, so setup has a wide margin. The worst path is the
core reset port into a clock gate's enable, behind its 5.5 ns port budget.
The data pins of the scan flops stay timed in shift, so the worst hold
path is the func one.

Not checked
-----------

The figures are the flow's timer on the final database. The useful skew
and the evened tree were not tried, so their cost in hold buffers and clock
power is not known. The slack around the registers is read for the ten
worst paths only, and the capturing leaves hold other registers whose
paths out of them were not read one by one.
