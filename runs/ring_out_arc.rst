Clock to ring_out_data[4] from release 1.1 to 1.2
=================================================

The comparison of the timing models (``runs/views_1_2_vs_1_1.rst``) puts the
largest port arc change at the clock to ``ring_out_data[4]``, +272.32 ps in
the func SS model at the table's largest load. Most of it is not a slower
path. In release 1.2 the port's driver is an ``INVx4_ASAP7_75t_L``, whose
Liberty limit is 184.32 fF, where release 1.1 had a driver with a limit of
92.16 fF. The model's load axis runs to the driver's limit, and the
comparison measures each arc by its largest entry, so it set the arc at
184.32 fF in release 1.2 against the arc at 92.16 fF in release 1.1.

Evidence
--------

The port's pin and its late rising arc in the two models (``views/1.1`` and
``views/1.2``, ``eis_warp_func_ss.lib``):

.. code-block:: text

   1.1  capacitance : 23.4438;  max_capacitance : 92.16000;   loads 23.4438, 46.08, 92.16
        row 0: 309.51, 383.16, 530.29         largest entry 564.9
   1.2  capacitance : 22.9091;  max_capacitance : 184.32001;  loads 22.9091, 46.08, 92.16, 184.32
        row 0: 335.78, 402.95, 535.44, 799.97 largest entry 837.22

The difference of the largest entries is 837.22 - 564.90 = 272.32 ps. Every
other ring output keeps 92.16 fF in both models. At the loads that both
tables hold the arc grew far less (late arcs, zero input transition, 1.2's
table interpolated at 1.1's loads):

============  ==================  =========  =========
Load (fF)     Arc                 1.1 (ps)   1.2 (ps)
============  ==================  =========  =========
23.44         late rise           309.5      337.3
23.44         late fall           297.9      334.4
46.08         late rise           383.2      402.9
92.16         late rise           530.3      535.4
92.16         late fall           504.5      521.9
============  ==================  =========  =========

The driver is ``rebuffer1659`` in release 1.2's final netlist
(``/var/cache/eis_warp/build/release_1_2``), the last of three cells that
setup repair put between the ring node's flop and the pin. The flop stands
at the west edge and the pin on the east edge, as for every ring output:

.. code-block:: text

   u_ring_node.ring_out_data[4]$_DFF_P_  SDFHx1_ASAP7_75t_L  (54.4, 140.4)
   rebuffer3776                          BUFx2_ASAP7_75t_L   (55.2, 140.1)   98.1 um of wire to the next
   rebuffer3777                          BUFx6f_ASAP7_75t_L  (75.8, 140.4)  120.4 um
   rebuffer1659                          INVx4_ASAP7_75t_L   (184.2, 153.1) 181.2 um to the pin
   ring_out_data[4]                      pin                 (312.1, 100.2)

The inverter was an ``INVx3_ASAP7_75t_L`` (92.16 fF) in ``place.def`` and is
an ``INVx4_ASAP7_75t_L`` from ``cts.def`` on, and ``rebuffer3777`` went from
``BUFx2`` to ``BUFx6f`` in the same stage. The tree stage's setup repair
sizes every cell, including those on paths that met, and resized 10,501
cells there (``cts.log``):

.. code-block:: text

   [INFO RSZ-0051] Resized 10501 instances: 2294 up, 0 up match, 1263 down, 6944 VT
   [INFO RSZ-9969] Before detailed routing all cells are sized together, for slack and area, whichever ends fail: most of these are on paths that met.

The path had more than 1.6 ns of setup slack, so no failing endpoint called
for the larger inverter. We did not find out which of the tree stage's
repairs took it. The same stage reports this port as the slowest output
that has no slew limit (``cts.log``):

.. code-block:: text

   [INFO RSZ-9982] 252 output port(s) have no buffer and no limit of slew; the slowest is ring_out_data[4] at 521.619. set_max_transition on [all_outputs] gives repairs a limit.

Release 1.1's driver is known from its model alone (92.16 fF, which is the
limit of ``INVx2``, ``INVx3``, ``BUFx2`` and ``BUFx3``). We built commit
``8dcbd48`` again with ``make final THREADS=4``, and there the port is
driven by an ``INVx3_ASAP7_75t_L`` at (176.0, 121.8) through 160.2 um of
wire. That layout is not release 1.1's own (17.7 fF on the port's net
against the model's 23.4 fF), so it shows the kind of path, not its figures.

The other ring outputs moved more than bit 4 at equal load, and the
comparison's measure hid it. At 46.08 fF, which every table holds, the late
rising arcs changed by -71.9 ps (``ring_out_data[15]``) to +125.1 ps
(``ring_out_data[0]``), with ``ring_out_data[9]`` at +110.1 and
``ring_out_data[12]`` at +103.2 ps. In release 1.2 they lie between 386.0
and 529.5 ps. Each bit crosses the die through two or three repair cells,
whose sizes and places vary from bit to bit and from run to run.

Does it matter
--------------

Not for timing. Each engine has 2.25 ns inside for a ring path (2.75 ns
outside at 200 MHz, Integration notes, Chaining two engines), and the ring
outputs' setup slack at SS is +1.79 to +1.86 ns in sign-off (``--only
slack``) on the trial layout of the port reference record
(``runs/port_hold_reference.rst``), and +1.75 to +1.87 ns on release 1.2's
layout in a session of our own with the same constraints. Even at 184.32 fF the arc is 837 ps.
In a chain of two engines the load is a short M4 wire and the neighbour's
input buffer, at the low end of every table. An integrator should read the
+272 ps as a wider table, not a slower port. The spread of up to 144 ps
between the sixteen data bits does not matter either, since the ring is
registered at both ends on one clock.

What the flow should do
-----------------------

The comparison should measure a clock-to-output arc at a load that both
tables hold, for example the smaller of the two largest loads, interpolated
in each table, and list a changed ``max_capacitance`` on its own. With
that, bit 4 would have read +5.2 ps at 92.16 fF, and bits 0, 9 and 12 would
have led the ring outputs. This is a change to ``flow/compare_liberty.py``
and was not made here.

The layout should give each ring output a driver of its own next to the
pin, of one size and kept from resizing, so that the port's arc and its
model's load axis stay from release to release. At the tree stage that is
a buffer on each ``ring_out_*`` net placed at the pin, as the input ports
already get, with ``set_dont_touch`` on it. This was not tried.

We tried the router's hint instead, ``set_max_transition 320 [all_outputs]``
(the models' own limit) in the functional constraints, with ``make final
THREADS=4`` on this branch, and timed the ring outputs at SS on the
extracted parasitics with the constraints' 4 fF load:

===============================================  ==============  =================
Ring outputs (17 ports)                          Release 1.2     With the limit
===============================================  ==============  =================
Wire from the last driver to the pin (um)        67 to 226       19 to 105
Cells from the flop to the pin                   2 to 3          3 to 8
Slew at the pin (ps)                             87 to 212       49 to 99
Arrival at the pin (ps)                          353 to 465      382 to 481
Drivers' limit (fF), the model's largest load    92.16, 184.32   46.08 to 368.64
===============================================  ==============  =================

The limit moves the drivers toward the pins and halves the slews, but the
arrivals spread as before and the drivers' sizes vary more, so the models'
load axes would vary more too. We did not keep it. Its final step read
+33.4 ps of setup at SS and +3.1 ps of hold at FF, against +37.9 and
+6.3 ps without it on the same branch, but synthesis ran again as well (the
functional constraints are one of its inputs), so that difference is not
the limit's alone. The layout was not signed off and its models were not
written.

Not checked: release 1.1's own layout was not read, and the arc figures of
the first sections are those of the committed models.
