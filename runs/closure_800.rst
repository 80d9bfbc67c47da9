Closing the 800 ps grade
========================

Release 1.2's layout timed at 800 ps fails 404 endpoints at SS, down to
-81.6 ps, every one set by logic depth (Release 1.2's layout at 800 ps).
That layout was repaired for 943.4 ps only. The first question was
therefore how much of the gap the flow closes by itself once synthesis and
repair aim at 800 ps, and the RTL and flow changes below were judged
against that.

Release 1.2's RTL, built again at 800 ps
----------------------------------------

``make final THREADS=4`` on commit ``e0ce3ac`` (release 1.2's RTL, the
800 ps constraints) met timing at every stage, and sign-off's slack check
(``signoff run signoff/eis_warp_2_0.toml --only slack``) passed with
+41.8 ps of setup at SS and +4.9 ps of hold at FF. Synthesis at the real
clock and the repairs size and restructure the same logic that failed on
the old layout. The cost is in the cells: 17.5% of the routed cells were
SLVT (release 1.2: 15.8%), and the standard-cell leakage at TT on the
workload was 0.203 mW (0.194 mW).

The worst slack of each unit, read from the flow's stages on that build
(before repair at placement from a copy of the step stopped ahead of its
setup repair):

========================  =====================  ===============  =====
Unit                      Placement, no repair   Placement        Final
========================  =====================  ===============  =====
Coordinate generator      -15.7                  +38.4            +37.9
Row setup                 +24.5                  +37.5            +46.1
Resampler                 --                     +29.0            +48.3
Output packer             --                     +57.7            +58.2
Fill unit                 --                     +40.6            +38.9
Line cache                --                     +64.4            +43.8
Whole design              -15.7                  +29.0            +37.9
========================  =====================  ===============  =====

The requirement for placement, within 40 ps of the period at SS with scan,
gates, derates and uncertainty, held with room on this build and on every
later one.

RTL changes
-----------

Each change moves logic between registers of one stage and the next, inside
cycles that the unit already had. No unit's latency changed, so the
specification's latencies stand, and the bench runs on release 1.2's RTL
and on this one give equal port records cycle for cycle.

======================================  ==================================================  ======================  ========
Unit (commit)                           Change                                              Worst at SS, before to  Latency
                                                                                            after
======================================  ==================================================  ======================  ========
Coordinate generator (``b2461c8``)      Newton product registered in stage 5 as two 6 x 36  Newton step -15.7 to    0
                                        products, added in stage 6                          +3.7 before repair
Coordinate generator (``298147a``)      Quotient products in three parts of the             stage 7 -15.4 to +22.4  0
                                        reciprocal, added in stage 8                        before repair
Fill queues (``8f7a1b7``)               Sequence numbers of each queue's two oldest words   fill unit +38.9 to      0
                                        in registers of their own                           +43.2 at final
Fill queues (``a6eb521``, ``efe696b``)  Next head chosen for both outcomes of the grant,    (with the above)        0
                                        the grant picks one
Window address (``8ac498b``)            Row origin subtracted in the residency stage and    into the replay buffer  0
                                        registered                                          +81.7 to +179.7
======================================  ==================================================  ======================  ========

The row setup's blend, the resampler's weight products and the output
packer's row address needed no change at 800 ps. Their paths met after
the placement's repair in every build, at +29.0 ps or better. Before repair
the row setup's multiplier read from -5.8 to +34.8 ps over three placements
of unchanged logic, so the repair and not the RTL decides it. Each of the
changes that were worked out for them adds a cycle to a unit (the
resampler's vertical products and pair sums in two stages) or a clock gate
(the packer's row base loaded a cycle early). An added cycle moves the
port stamps of every bench run, and the bench places its error responses
and resets at fixed times, so such a change needs every run read again by
hand (``make release-compare-delay`` shows the four runs that change).
That cost was not justified by slack that the flow already met.

The changes cost synthesized cells (51,310 against 50,338 on release 1.2's
RTL at 800 ps) and time in sign-off's RTL proof, which leaves more
multiplier bits to random cycles (about 354 open points in the coordinate
generator against about 227).

Flow changes
------------

Leakage recovery. After the last setup repair, ahead of detailed routing,
every SLVT cell goes back to its LVT twin, from the most setup slack down,
and stays there where the worst path through it keeps the 20 ps setup
margin. Release 1.2's flow had no such step. ``repair_timing
-recover_power`` runs after it and changed no cell on these layouts.

=============================================  ==================  ==================
Release 1.2's RTL at 800 ps (``make leakage``)  Without recovery   With recovery
=============================================  ==================  ==================
SLVT cells                                     10,106 of 57,825    2,398 (4.2%)
                                               (17.5%)
Standard-cell leakage at TT, sign-off          0.203 mW            0.122 mW
Standard-cell power at TT on the workload      19.60 mW            19.32 mW
Setup at SS, final step / sign-off             +37.9 / +41.8 ps    +17.8 / +25.0 ps
Hold at FF, final step / sign-off              +6.3 / +4.9 ps      +8.8 / +5.3 ps
=============================================  ==================  ==================

On this release's RTL the step returned 7,753 of 9,915 SLVT cells, and the
final layout has 2,162 SLVT cells of 58,418 (3.7%).

Margins. At 800 ps the three margins of ``flow/backend_settings.tcl`` were
measured again and kept, each with its reason beside it. The hold margin of
10 ps covers the final step's optimism against sign-off, up to 7.0 ps at
the endpoints under 30 ps. The setup margin of 20 ps is what the recovery
keeps. A trial at 10 ps ended at +5.4 ps in the final step for 1.4% less
leakage. The hold repair keeps 80 ps of setup slack. A trial at 40 ps put
in as many delay cells and ended 3 ps lower.

Placement regions. Regions that held a unit's registers along the data flow
during global placement were tried in five forms. The coordinate generator
between the row setup and the window address, the resampler in the empty
east strip beside bank column 3, and the packer's data over the AXI write
pins, together, lost 33.5 ps at placement and lengthened the wire by 28%.
The coordinate generator alone gained 6.1 ps at placement, which the
leakage recovery then spent (+18.4 against +17.8 ps final, 3.2 ps less hold
at FF, 9% more wire). No region was kept. The worst paths lie inside the
units, whose nets a region does not shorten, and holding one unit moved the
others away from the stacks. On this RTL the coordinate generator and the
row setup fill the south-west corner. The east strip stays empty north of
the resampler. It lies beside the ring and scan outputs alone, and at the
placer's target density of 0.70 the cells take about 40% of the free rows.

Result
------

On main with both the RTL changes and the flow changes (``make final
THREADS=8``, commit ``a348a42``):

========================  ============  =============
Stage                     Setup at SS   Hold at FF
========================  ============  =============
Placement                 +40.1         --
Clock tree                +39.2         +10.0
Global routes             +37.9         +2.8
After repair and recovery +15.8         +10.0
Final                     +19.9         +9.1
========================  ============  =============

The ten worst setup paths after recovery are in the row setup's
multiplier, the resampler's horizontal products, the fill schedule's slot
bound and the coordinate generator's stage 7, at +19.9 to +22.0 ps in the
final step, with 15 to 20 cells and no hold delay cell. ``make
clock-skew`` reads 73.3 ps at SS against 80 (insertion 238.5 to 311.8 ps).
No skew is used on purpose. The sign-off figures of this layout are in the
record of release 2.0.
