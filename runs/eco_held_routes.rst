Trial ECO routed with every other wire held
===========================================

The trial ECO on release 2.1 (Trial metal-only ECO on release 2.1) routed
its 38 touched nets in the base database, and the router also moved the
wires of 68 nets that the edits did not touch, among them the core clock's
trunk ``clknet_2_3__f_core_clk``. It changed M6 and M7, which carry the
clock trunks and lie under the SoC's own routing. Neither dont_touch nor
the FIXED wire type kept the router off those nets. A fix made that way
would need new masks for every layer from M1 to M7.

Cause and fix
-------------

The router loads the regular wires of the whole design and moves any of
them to make way, so no flag on a net holds it. Special wires are another
matter: the router takes them as fixed. The layout step now routes in two
sessions:

1. ``flow/eco_route.tcl`` reads the base's final DEF into a scratch design
   and turns the wire of every net outside the edits into special wire of
   that net (62,901 nets, 1.36 million shapes, under 2 s). The edits are
   applied inside an incremental global route, and the touched nets are
   routed with the routing layers set to M2 to M5. A touched net that
   already has wire on M6 or M7 is held whole too, and the pins that it
   gains are routed as a branch net from its nearest old pin, whose via
   onto that pin is left out of the held wire. The scratch design is
   written as DEF. It comes from the DEF and not the database because the
   conversion crashes on a design read from the .odb.
2. ``flow/eco.tcl`` reads the base's final database, makes the edits as
   before (the ``net``, ``connect`` and ``reroute`` lines of the edit
   list), replaces the wires of the touched nets with the scratch routes,
   adds each branch to its net's old wire, runs the router's check on the
   whole layout, checks every cell, and writes ``final.odb``,
   ``final.def``, ``final.v`` and ``final.spef`` as before.

Setting the routing layers to M2 to M5 is what keeps the new wire off the
held layers. A per-net layer range was tried first, and the router left it
for three of the touched nets (new M6 and M7 wire). With the range set for
the whole scratch design, a touched net with old wire above M5 is routed
anew, which moved the M6 wire of ``_017964_`` and ``_017965_`` and the M6
and M7 wire of ``net2453``. These three nets now keep their old wire and
gain a branch.

``flow/eco_compare.py`` was rewritten. It reads every statement of the
COMPONENTS, NETS and SPECIALNETS sections of both DEFs and fails on one
that it cannot read. It lists every net whose wires changed, touched or
not, with the layers that it uses before and after and the layers of the
change, and gives the signal and clock wire by layer. It fails naming each
untouched net that changed, each shape added or removed on a held layer
(``eco_held_layers`` in ``flow/settings.tcl``), and any cell change.

How it ran
----------

The base was ``/var/cache/eis_warp/base_2_1_ref``, a copy of release 2.1's
final database. Main's RTL already holds the trial's change, so
``eco/trial/response_count.patch`` no longer applies to it and the
synthesis and patch steps were not run. The layout step took the trial's
edit list (``eco/edits.txt`` of the trial's output folder, 16 new nets, 57
pins, 38 nets to reroute) and ran on four threads::

    make -o eco-patch eco-layout eco-compare eco-compare-bad ECO_BASE=/var/cache/eis_warp/base_2_1_ref ECO_OUT=build/eco_held THREADS=4

Results
-------

==================================  =====================  ======================
Figure                              Trial (base database)  Held wires (this run)
==================================  =====================  ======================
Nets with changed wires             106                    38
Touched nets among them             38                     38
Other nets among them               68 (25 clock nets)     0
Special net shapes changed          0                      0
Layers changed                      M1 to M7, V1 to V6     M1 to M5, V1 to V4
Masks a fix would need              13                     9
Router violations                   0                      0
Cells added, removed, resized,      0                      0
moved
Layout step, edits to extraction    68 s                   16 s + 15 s
==================================  =====================  ======================

The trial's figures are those of ``eco_compare.py`` on its final DEF, which
fails with 118 failures, among them every M6 and M7 change (``net _014640_
changed on the held layers M6 M7``). It counts 25 of the 68 other nets as
clock nets where the trial's record gives 18: the comparison counts every
net that the DEF marks ``USE CLOCK``. The layout step times are the step's
own counters (scratch route, then edits to extraction), which leave out
reading the design. ``make eco-layout`` took 48 s of wall time from start
to end, at a peak of 1.7 GB.

The change uses M1 to M5 and the vias V1 to V4. We count one mask for each
metal or via layer on which a shape was added or removed: M1 (the landing
of the new vias onto pins), V1, M2, V2, M3, V3, M4, V4 and M5, so nine
masks. No wire or via on M6, M7 or above changes, and the supply grid is
unchanged.

Signal and clock wire by layer in um, over all nets, and the touched nets
alone:

=====  ==================  ==================  =============================
Layer  All nets, before    All nets, after     Touched nets, before / after
=====  ==================  ==================  =============================
M2     67,835.6            67,818.7            43.6 / 26.8
M3     113,469.5           113,466.0           48.9 / 45.5
M4     92,285.3            92,941.9            102.7 / 759.2
M5     66,599.5            66,891.0            51.3 / 342.9
M6     71,621.7            71,621.7            69.1 / 69.1
M7     33,844.2            33,844.2            14.5 / 14.5
=====  ==================  ==================  =============================

The touched nets' 69.1 um on M6 and 14.5 um on M7 are the old wires of the
three held nets. The 150 um net ``eco_3`` from the packer to the frame
control, which the trial routed on M6 and M7, now runs on M4 and M5.

Sign-off's frozen check on a scratch copy of the trial's configuration,
with ``start`` set to the base's final DEF and ``layers = ["M6", "M7"]``
added to ``[frozen]`` (the copy is not committed), ``signoff run COPY -D
build=build/eco_held --only frozen --out build/signoff/frozen_held -v -j 4``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 261 s
           pass base_layers: 0 changes
           pass ports: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass layer/M6: 0 changes
           pass layer/M7: 0 changes
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=38

On the trial the same layer items failed with 50 changes on M6 and 36 on
M7.

A second run of the layout step from no stamps wrote the same final DEF,
byte for byte (sha256 ``e4fd5c2feda8``), and the frozen check ran on it.

Timing
------

``make eco-timing`` on this layout fails, as the trial's now does, on the
slew at the far end of ``eco_3``, which a spare NAND2x1 drives:

.. code-block:: text

   timing: FAILED func ss max slew 435.8 against 320.0 at spare_031_ao22/A1 on net eco_3
   timing: FAILED shift ss max slew 435.8 against 320.0 at spare_031_ao22/A1 on net eco_3

The slew is 75 ps worse than the trial's 360.8 ps, because the net now
runs on M4 and M5, whose resistance per um in the platform's values is
about 1.7 times that of M6 and M7. Every other rule passes. Worst slack in ps from the stage's own timing,
release 2.1 against this layout:

=====  ======  =================  ===============
Mode   Corner  Setup              Hold
=====  ======  =================  ===============
func   SS      15.2 / 15.2        18.4 / 18.4
func   TT      152.5 / 152.9      11.8 / 12.0
func   FF      208.7 / 210.2      6.0 / 6.7
shift  SS      3572.7 / 3539.8    18.4 / 18.4
shift  TT      3752.3 / 3731.9    11.8 / 12.0
shift  FF      3855.5 / 3842.0    6.0 / 6.7
=====  ======  =================  ===============

The least hold at a patched pin is +19.0 ps at FF (``spare_080_flop/QN``).
Keeping long new nets below M6 makes the spare buffer in such a net, which
the design review proposes, a need rather than a margin.

Views
-----

``make eco-views`` wrote the GDS and every hand-off view from this
database. The SoC rules report on its final DEF passes: 94,370 shapes of
62,698 routed nets clear of the reserved tracks, and 97.7% of 12,093 um of
clock wire above the leaves on M6 and M7. The GDS (138,310,490 bytes) is
within 40 kB of the trial's, so the signal vias were streamed.

Bad inputs
----------

``make eco-compare-bad`` writes two copies of the ECO's final DEF with
``tests/cases/eco_compare_bad/bad_defs.py``. In the first, the M2 wires of
the untouched net ``_000001_`` are moved one track up and the M6 wires of
the untouched net ``_000031_`` one track right. The comparison fails on it:

.. code-block:: text

   FAILED: net _000001_ (signal) changed, not touched by the edits, on M2
   FAILED: net _000031_ (signal) changed, not touched by the edits, on M6
   FAILED: net _000031_ changed on the held layers M6
   eco compare: FAILED, 3 failures

In the second, one routing line has a word that DEF does not have there,
and the comparison stops on it:

.. code-block:: text

   eco compare: FAILED: not read: build/eco_held/eco/compare_bad/unread.def line 919042:
   unknown end SIDEWAYS ( 93033 * ) in M2 ( 92349 53505 ) SIDEWAYS ( 93033 * )

The line number is that of the net's statement. The trial's own final DEF
is a third bad input and fails as given above.

The router's check of the final layout was run once by hand on a copy of
this database in which one M2 wire of ``eco_3`` was laid over a wire of
``_000001_``. It found four violations (a short on M2, an end-of-line
keep-out, a dead end), where it finds none on the layout as routed.

Not run
-------

The whole stage (``make eco``) was not run, since the patch no longer
applies to main's RTL, and no sign-off check but frozen was run. The
stop on a pin taken off a net with wire on M6 or M7 was not
met by the trial and was not exercised, and the branch from the nearest old
pin was seen on three nets of one trial only. The conversion to special
wires was not tried on a design read from the .odb, which is said to crash,
and the equivalence, slack and electrical checks of sign-off were not run
again on this layout, whose netlist is the trial's.
