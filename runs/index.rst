Runs
====

One row for each run that decided something. Stages are those of the
Makefile; slacks are at the SS corner with ideal clocks before the clock
tree, and with the built tree and extracted parasitics from the clock tree
on. Hold is the worst of SS and FF. The DRC count is sign-off's. Each record
gives the diagnosis and the figures.

=========================================  =========  ========  ========  =====  ========  ===  ==========  ===================
Run                                        Stage      WNS (ps)  TNS (ps)  Hold   Overflow  DRC  Area (um2)  Record
=========================================  =========  ========  ========  =====  ========  ===  ==========  ===================
Synthesis, WEIGHT_BITS 8, 10, 12           synthesis  -124.6    -19,697   --     --        --   8,569.5     synthesis.rst
First placement, design rules only         placement  -68.8     -2,837    --     --        --   --          placement.rst
Setup repair after global placement        placement  +6.3      0         --     --        --   --          placement.rst
Synthesis at a 5% tighter clock (control)  placement  -86.6     -1,430    --     --        --   --          placement.rst
Integrated RTL, WEIGHT_BITS 10             placement  +33.1     0         --     --        --   --          placement.rst
Strip end hang (w_clamp case)              RTL bench  --        --        --     --        --   --          bench_strip_end.rst
Fill head rule                             RTL bench  --        --        --     --        --   --          fill_head.rst
Workload trace, start and drain            RTL bench  --        --        --     --        --   --          workload_trace.rst
WEIGHT_BITS 8, commit 2b9f855              placement  +10.8     0         --     --        --   22,863      placement.rst
Commit 5084e1f, 8 threads (CI and make)    placement  +64.0     0         --     --        --   --          placement.rst
First pass, clock tree                     cts        +40.6     0         +20.0  --        --   --          first_signoff.rst
First pass, global route                   groute     +35.9     0         +6.2   0         --   --          first_signoff.rst
First pass, final and sign-off             final      +51.1     0         +7.9   0         0    10,643      first_signoff.rst
Grid fix, final                            final      +43.5     0         +11.5  0         --   --          grid_fix.rst
Second pass, clock tree                    cts        +23.5     0         +20.0  --        --   --          second_signoff.rst
Second pass, global route                  groute     +22.8     0         +1.0   0         --   --          second_signoff.rst
Second pass, final and sign-off            final      +38.1     0         +13.0  0         0    10,707      second_signoff.rst
RTL proof, synthesis trial (not adopted)   final      +33.9     0         +10.3  0         --   10,762      rtl_proof.rst
Whole run with --record, commit b73fbd0    final      +38.1     0         +13.0  0         0    10,707      closure.rst
Release 1.0                                final      +38.1     0         +13.0  0         0    10,707      release.rst
Release 1.1, workload trace                RTL bench  --        --        --     --        --   --          workload_trace.rst
Release 1.1, die sized from the netlist    floorplan  --        --        --     --        --   --          release_1_1.rst
Release 1.1, queue entries not gated       final      +44.0     0         +7.7   0         --   11,726      release_1_1.rst
Release 1.1, first run with --record       final      +40.2     0         +7.4   0         0    11,550      release_1_1.rst
Release 1.1, whole run with --record       final      +28.5     0         +11.8  0         0    11,494      release_1_1.rst
Release 1.2, channel straps                final      +28.8     0         +12.2  0         --   11,492      channel_straps_density.rst
Release 1.2, density 0.70                  final      +39.9     0         +9.8   0         --   11,448      channel_straps_density.rst
Density 0.75 (not adopted)                 final      +25.6     0         +11.5  0         --   --          channel_straps_density.rst
Release 1.2, gated RTL, no setup margin    final      +23.4     0         +5.0   0         --   9,875       release_1_2.rst
Release 1.2, macros' second feed           final      +54.9     0         +9.2   0         0    9,891       release_1_2.rst
Release 1.2, whole run with --record       final      +61.8     0         +4.8   0         0    9,877       release_1_2.rst
Release 1.2                                final      +61.8     0         +4.8   0         0    9,877       release_1_2.rst
Resampler fence (not adopted)              final      +39.1     0         +10.7  0         --   --          channel_straps_density.rst
Release 1.2's layout at 800 ps             final      -81.6     -15,383   +4.8   --        --   9,877       timing_baseline_800.rst
Release 1.2's RTL built at 800 ps          final      +41.8     0         +4.9   0         --   --          closure_800.rst
Leakage recovery, release 1.2's RTL        final      +25.0     0         +5.3   0         --   --          closure_800.rst
Coordinate region (not adopted)            final      +18.4     0         +5.6   0         --   --          closure_800.rst
Retimed RTL, without leakage recovery      final      +46.1     0         +3.2   0         --   --          closure_800.rst
Release 2.0, whole run with --record       final      +25.5     0         +7.7   0         0    10,244      release_2_0.rst
Release 2.0, no leakage recovery (copy)    groute     +30.5     0         --     0         --   --          release_2_0.rst
Table crossing proof, ring period bounded  RTL proof  --        --        --     --        --   --          table_crossing_proof.rst
Release 2.0, output port hold buffers      final      --        --        +11.1  --        --   --          output_hold_buffers.rst
Release 2.1, worst paths (spare cells)     final      +15.2     0         +6.0   --        --   --          worst_paths.rst
Table request survivor, ring clock         RTL bench  --        --        --     --        --   --          table_seen_ring_clock.rst
Row queue bound, vertical downscale        RTL bench  --        --        --     --        --   --          row_queue_downscale_bound.rst
Release 2.1, whole run with --record       final      +22.6     0         +6.7   0         0    10,469      release_2_1.rst
Trial ECO on release 2.1 (not released)    eco        +24.1     0         +6.8   --        --   --          eco_trial.rst
Release 2.1 and trial, skew on extraction  final      --        --        --     --        --   --          clock_skew_2_1.rst
Release 2.1, spare density and the trial   final      --        --        --     --        --   --          spare_density_2_1.rst
Ring clock range, lost word at 1.3 ns      RTL bench  --        --        --     --        --   --          ring_clock_range.rst
Trial ECO, proof of its final netlist      eco proof  --        --        --     --        --   --          eco_equivalence.rst
Trial ECO with other wires held            eco        +15.2     0         +6.7   --        --   --          eco_held_routes.rst
ECO with its own mend, main's RTL on 2.1   eco        +22.6     0         +6.7   --        --   --          eco_mend.rst
Release 2.2, whole run with --record       eco        +22.6     0         +6.7   0         0    10,469      release_2_2.rst
Release 2.3, first layout                  final      +26.2     0         +3.4   0         --   10,448      release_2_3.rst
Release 2.3, whole run with --record       final      +26.4     0         +4.3   0         0    10,457      release_2_3.rst
=========================================  =========  ========  ========  =====  ========  ===  ==========  ===================

The area of a placed run is the placed cell area with the macros, as the
placer reports it; that of the final run is the standard-cell area alone. A dash is a figure that the stage does not give.

``signoff.csv`` holds the figures of the last whole sign-off run, written
by the sign-off command itself (``signoff run ... --record``).

Figures that rest on the SRAM macros' typical-only Liberty view (slack at
the macros' pins and through their clock-to-output) or on their estimated
power (static drop and power) are estimates in every record.
