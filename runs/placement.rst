Placement at 943.4 ps
=====================

The first layouts of the full design, each taken through synthesis,
floorplan, power grid, scan swap, global placement, chain stitching and
detailed placement with ``make place``, and timed at the SS corner with the
scan flops, the clock gates, 5% derates, 10% on the macros and 3% setup
uncertainty, with ideal clocks. The target at this stage is a WNS no worse
than 5% of the period (-47 ps).

First runs, WEIGHT_BITS 10
--------------------------

The first run repaired only design rules after global placement, and missed
by 68.8 ps. The worst paths were all in the resampler's multiply trees, from
the registered weights through the partial products into the first sum
register (``s0_weight_y`` to ``s3_pair``, chains of FAx1 cells). We added
setup repair after global placement to the placement script and ran the
same floorplan again. As a control, a run that instead synthesized against a
5% tighter clock was worse.

========================================================  ========  ==========
Run                                                       WNS (ps)  TNS (ps)
========================================================  ========  ==========
Design-rule repair only                                   -68.8     -2,837
Setup repair after global placement                       +6.3      0
Synthesis at a 5% tighter clock, no setup repair          -86.6     -1,430
Setup repair, integrated RTL before commit ``8bb7119``    +33.1     0
========================================================  ========  ==========

WEIGHT_BITS 8
-------------

With ``WEIGHT_BITS`` at 8 and the fill's new head rule (RTL of commit
``2b9f855``), the run gave:

.. code-block:: text

   floorplan: cells 9561.4 um2 (13105 flops as scan flops), macros 12791.9 um2,
              die 312.120 x 156.060 um, core 46705.6 um2, utilization 47.86%
   worst slack max 10.8
   tns max 0.0
   check_floorplan: 12 passed, 0 failed

The worst path is still in the resampler, from ``s0_weight_x`` through the
horizontal products into ``s1_pair``, with 10.8 ps to spare. The placed
netlist has 61,214 cells, 6.3% of them SLVT. Starting utilization is
47.86% and not 48%, because the core's height is rounded to whole pairs of
rows.

Thread count
------------

The run above used six threads. The same flow at eight threads, the
Makefile's default, on commit ``5084e1f`` (which adds only the core-reset
flop in front of the ring's synchronizer and test changes), gave the same
figure in CI's clean checkout and in a separate build folder:

.. code-block:: text

   floorplan: cells 9525.0 um2 (13106 flops as scan flops), macros 12791.9 um2,
              die 312.120 x 156.060 um, core 46705.6 um2, utilization 47.78%
   worst slack max 64.0
   tns max 0.0

The two runs at eight threads repeat exactly. We did not separate whether
the thread count or the small RTL change moved the slack from +10.8 ps; the
figures in the README are those of eight threads on ``5084e1f``. The placed netlist has 61,076 cells, 9.5%
of them SLVT.

Not yet judged here: clock skew and insertion, hold, and everything after
the clock tree.
