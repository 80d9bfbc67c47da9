Input port hold and the port budgets' reference
===============================================

The port budgets count from one register's clock arrival, the one nearest
the mean arrival (``at_mean_arrival``). Sign-off times each corner in a
session of its own, so at FF it takes the register nearest the FF mean. The
flow times SS and FF in one session, where the constraints take the one
register that lies nearest the mean at both corners. The design review of
release 1.2 (Hold at FF from an input port) held this to make every input
port's hold slack about 8.8 ps larger in the flow than in sign-off, from
143.4 against 134.6 ps on release 1.1's layout. We measured the gap
directly and compared the input ports' hold slack at FF endpoint by
endpoint.

Measurement
-----------

Both layouts were built with ``make final THREADS=4`` on this branch at the
800 ps constraints, and each was signed off with
``signoff run signoff/eis_warp_2_0.toml --only slack -j 4``. The flow's
slacks are those of ``flow/hold_slacks.tcl`` on the final database (``make
baseline-hold-slacks BASE_BUILD=build/eis_warp``), the two-corner session of
the final step. The input ports' endpoints are those whose startpoint in
sign-off's FF timing is a port.

For the "after" layout, ``flow/corners.tcl`` carried a trial change that
moved every ``-min`` port delay by the FF gap between the constraints'
register and the register nearest the FF mean, and every ``-max`` delay by
the SS gap, so that hold at FF and setup at SS counted from sign-off's
references. It printed the gaps at each reading of the constraints:

.. code-block:: text

   cts.log    port reference: core_clk at ff from u_line_cache.read_pos[50]$_DFF_P_/CLK, 0.2 ps from u_fill_unit.u_queues.store[857]$_DFF_P_/CLK
   route.log  port reference: core_clk at ff from u_coord_gen.next_last$_DFF_P_/CLK, 0.1 ps from u_fill_unit.u_schedule.burst_address[4]$_DFF_P_/CLK
   route.log  port reference: core_clk at ff from u_fill_unit.u_repack.window_store[59]$_DFF_P_/CLK, -0.1 ps from u_frame_ctrl.dst_base_beats[8]$_DFF_P_/CLK
   final.log  port reference: core_clk at ff from u_line_cache.tap_data[143]$_DFFE_PP_/CLK, 0.0 ps from u_fill_unit.u_queues.store[167]$_DFF_P_/CLK

Every gap at the tree stage, both readings of the routing stage and the
final step was 0.2 ps or less, for ``core_clk`` and ``ring_clk`` at both
corners. On the "before" layout the same change moved the FF hold slack of
every one of the 30,346 endpoints by 0.1 ps at most. With 13,881 core
registers and 609 ring registers, one of them lies within a fraction of a
picosecond of the mean at both corners.

``flow/hold_slacks.tcl`` now reports the same gap without the trial
change, for the constraints as they are. On three more final layouts it
reads 0.1 ps or less:

.. code-block:: text

   this branch, after   hold slacks core_clk ff: reference u_fill_unit.u_queues.store[167]$_DFF_P_/CLK at 137.7 ps, -0.0 ps from the register nearest the mean (137.7 ps)
   release 1.2          hold slacks core_clk ff: reference u_fill_unit.u_queues.store[1973]$_DFF_P_/CLK at 130.0 ps, 0.0 ps from the register nearest the mean (130.0 ps)
   commit 8dcbd48       hold slacks core_clk ff: reference u_fill_unit.u_queues.store[2][281]$_DFFE_PP_/CLK at 127.9 ps, -0.0 ps from the register nearest the mean (128.0 ps)

Release 1.2's layout is its build folder (``/var/cache/eis_warp/build/release_1_2``).
Commit ``8dcbd48`` (release 1.1) was built again with ``make final THREADS=4``
in a scratch worktree. That layout is not release 1.1's own, since its
``ring_out_data[4]`` net has 17.7 fF where release 1.1's timing model gives
23.4 fF, and all three were timed with this branch's constraints.

====================================================  ================  ================
FF hold, flow's final step against sign-off           Before            After (trial)
====================================================  ================  ================
Input port endpoints                                  362               371
Flow minus sign-off, min / median / mean / max (ps)   -9.5 / -0.3 /     -9.6 / -0.5 /
                                                      -1.87 / +4.0      -2.09 / +2.3
All endpoints, min / median / mean / max (ps)         -23.7 / +0.4 /    -20.8 / +0.4 /
                                                      +0.22 / +8.4      +0.26 / +9.0
Worst input port hold, sign-off (ps)                  9.7               6.5
Worst hold, flow / sign-off (ps)                      6.3 / 4.9         7.7 / 4.3
Setup at SS, flow / sign-off (ps)                     37.9 / 41.8       29.0 / 39.3
Sign-off's FF reference, ``core_clk`` (ps)            139.7             140.2
Flow's FF mean, ``core_clk`` (ps)                     137.9             137.7
====================================================  ================  ================

The worst input port endpoint in sign-off was
``u_row_setup.held[16]`` SI from ``scan_in[12]`` on both layouts (flow
11.2 and 7.7 ps, sign-off 9.7 and 6.5 ps).

Finding
-------

The input ports are not more optimistic in the flow than the other
endpoints. They are slightly pessimistic on average, and their largest
optimism (+4.0 and +2.3 ps, at scan inputs) lies under the 10 ps hold
margin and under that of all endpoints (+8.4 and +9.0 ps, at macro pins).
The 8.8 ps of the design review compared the flow's arrival at its register
with sign-off's arrival at another register, each in its own timer. Such a
difference between the timers reaches the capturing registers' clocks as
well, and so it largely cancels in the slack. In that comparison the flow's
register is the earlier one on these layouts (137.9 against 139.7 ps, and
137.7 against 140.2 ps). We did not trace the differences of single input
endpoints, which reach -9.6 ps at ``axi_rdata`` capture registers.

We did not keep the trial change. It gains at most 0.2 ps, and it needs
the constraints' port delay commands wrapped in every layout session. The
setup and hold figures of the two layouts differ by the repair's own
scatter after that small change (final setup 37.9 against 29.0 ps), not by
the reference. ``flow/hold_slacks.tcl`` now writes the reference register
of each clock, its arrival at each corner and its distance from the
register nearest that corner's mean (``references.tsv`` beside the slack
tables), so that a later gap shows in ``make baseline`` next to
sign-off's ``reference`` lines.

Not checked: release 1.1's own layout, where the review's figures came from,
was not timed again, only the rebuild of its commit above, and that rebuild
was not signed off. The flow's hold repair runs on estimated parasitics at
the tree and routing stages, and we compared only the final step with
sign-off.
