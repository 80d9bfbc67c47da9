Runs
====

One row for each run that decided something. Stages are those of the
Makefile; slacks are at the SS corner with ideal clocks before the clock
tree. Hold, overflow and DRC are judged only from the clock tree and routing
on, which no run has reached yet. Each record below gives the diagnosis and
the figures.

=========================================  =========  ========  ========  ====  ========  ====  ==========  ====================
Run                                        Stage      WNS (ps)  TNS (ps)  Hold  Overflow  DRC   Area (um2)  Record
=========================================  =========  ========  ========  ====  ========  ====  ==========  ====================
Synthesis, WEIGHT_BITS 8, 10, 12           synthesis  -124.6    -19,697   --    --        --    8,569.5     synthesis.rst
First placement, design rules only         placement  -68.8     -2,837    --    --        --    --          placement.rst
Setup repair after global placement        placement  +6.3      0         --    --        --    --          placement.rst
Synthesis at a 5% tighter clock (control)  placement  -86.6     -1,430    --    --        --    --          placement.rst
Integrated RTL, WEIGHT_BITS 10             placement  +33.1     0         --    --        --    --          placement.rst
Strip end hang (w_clamp case)              RTL bench  --        --        --    --        --    --          bench_strip_end.rst
Fill head rule                             RTL bench  --        --        --    --        --    --          fill_head.rst
WEIGHT_BITS 8, commit 2b9f855              placement  +10.8     0         --    --        --    22,863      placement.rst
Commit 5084e1f, 8 threads (CI and make)    placement  +64.0     0         --    --        --    --          placement.rst
=========================================  =========  ========  ========  ====  ========  ====  ==========  ====================

The area of a placed run is the placed cell area with the macros, as the
placer reports it. A dash is a figure that the stage does not give.
