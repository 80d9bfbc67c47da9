Spare density of release 2.1
============================

Release 2.1's 133 spare clusters stand on a lattice with a 14 um reach
over every row, placed without regard to where the registers went. The
trial ECO found too few NAND2 and NOR2 spares beside the packer at the
south edge, while clusters in the east of the core went unused. We measured
both on release 2.1's final DEF with the trial's patch record, read only::

    make spare-density SPARE_DEF=BASE/final.def SPARE_PATCH_RECORD=TRIAL/eco/patch.rst

.. code-block:: text

   Clusters with no functional register within 20 um: 39 of 133
   Group 1: 13 new cells around (210.6, 11.5), clusters within reach: spare_080, spare_083, spare_084
     short of their own kind: NAND2 5 against 2, NOR2 6 against 3; 8 spares stand in or chain, 15 used of 27 within reach
   Group 2: 2 new cells around (67.2, 59.5), clusters within reach: spare_031
     short of their own kind: none; 0 spares stand in or chain, 2 used of 13 within reach
   spare density: done

Registers within 20 um of each cluster (Manhattan, centre to centre):

=================  ========
Registers          Clusters
=================  ========
0                  39
1 to 24            6
25 to 49           3
50 to 99           7
100 to 199         14
200 to 399         23
400 or more        41
=================  ========

35 of the 39 clusters without a register lie east of x = 228 um. North of
y = 60 um and east of x = 240 um the core holds only fill, 288 spares and
21 other cells. The 39 clusters hold 468 spares and 52.3 um2, 29% of the
spare area.

Near the packer the trial's 13 new cells needed these kinds, against the
spares within 20 um of their places:

========  ======  =====  ====  =========================
Kind      Needed  There  Used  Used as
========  ======  =====  ====  =========================
flop      1       2      1     the new flag register
inv_a/b   1       6      3     INV 1, NOR2 in chains 2
nand2     5       2      2     NAND2 2
nor2      6       3      3     NOR2 3
aoi21     0       2      2     NAND2 1, NOR2 1
oai21     0       2      2     NAND2 2
ao22      0       2      2     NOR2 in chains 2
xnor2     0       2      0
buf       0       2      0
delay     0       2      0
========  ======  =====  ====  =========================

Registers at the core edge do not see fewer clusters than those inside
(2.47 against 2.27 within 20 um on average), so the shortage comes from
the mix of one NAND2 and one NOR2 per cluster against a dense fix. The
proposals for the next full layout are in the specification (Spare
placement for the next layout).

A scratch session on the trial's database and SPEF swapped the driver of
the long net ``eco_3`` (``spare_080_nand2``, NAND2x1) and read the slew at
``spare_031_ao22/A1`` at SS in the flow's timer: 360.8 ps with NAND2x1,
252.2 ps with NAND2x1p5 and 221.3 ps with NAND2x2, against the 320 ps limit.
The wires stay as routed for the x1 driver, so these are estimates.

``make spare-density-bad`` fails on both of its inputs, as it must: the
trial's record read against a small layout that lacks spares 080 and 083
("the patch record uses 2 spare(s) that the layout does not hold"), and
that layout cut off inside its components. The survey is a report and
judges no limit. It was not run on the trial's own DEF, whose spares stand
where the base's do.
