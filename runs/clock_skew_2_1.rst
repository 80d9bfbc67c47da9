Clock skew and insertion of release 2.1 on extracted wires
==========================================================

The project's own skew check (``make clock-skew``) judges the core clock
against the 80 ps skew and 350 ps insertion limits at SS, TT and FF, one
corner a session. Up to release 2.1 it timed the final layout on placement
estimates (``estimate_parasitics -placement``), so the routed clock wires
never entered the figures that every release quoted, and an ECO that moved
clock wires could not change them. The check now reads the final database
with the SPEF that the final stage extracted from it, the same one that
the ECO's timing reads. It fails when that SPEF is missing and when any
clock net is left without parasitics in it, which would otherwise be timed
as a bare pin load. ``CLOCK_PARASITICS=estimated`` times the same database
on estimates for comparison.

Both figures are the arrivals at every register and macro clock pin of
``core_clk`` (14,224 pins), from the port with the constraints' driver and
with their late derate. Skew is the latest arrival less the earliest.

Release 2.1
-----------

The commands, on release 2.1's final database (``final.odb`` and
``final.spef`` of its build folder, read only)::

    make clock-skew CLOCK_DB=BASE/final.odb THREADS=4
    make clock-skew CLOCK_DB=BASE/final.odb CLOCK_PARASITICS=estimated THREADS=4

.. code-block:: text

   clock skew: SS on extracted wires: 14224 register clock pins, insertion 208.9 to 279.8 ps, skew 70.9 ps
     (earliest u_matrix_table.u_table.u_macro/clk, latest u_line_cache.u_bank_0_1.u_macro/clk)
   clock skew: PASS SS

======  ====================  ==============  ====================  ==============
Corner  Insertion, estimates  Skew, estimate  Insertion, extracted  Skew, extracted
======  ====================  ==============  ====================  ==============
SS      220.2 to 294.8 ps     74.6 ps         208.9 to 279.8 ps     70.9 ps
TT      164.4 to 217.8 ps     53.4 ps         156.2 to 207.3 ps     51.1 ps
FF      132.3 to 174.3 ps     42.0 ps         126.2 to 166.5 ps     40.3 ps
======  ====================  ==============  ====================  ==============

The estimates were pessimistic. Over all 14,224 pins they arrive 8.5 ps
later than on the extracted wires at SS on average (5.5 ps at TT, 3.5 ps at
FF), from 4.2 ps earlier (``u_fill_unit.u_queues.store[54]``) to 22.0 ps
later (``spare_129_flop``, in the north-east corner of the core). The earliest and latest
pins are the same macros both ways. Release 2.1 therefore meets both limits
on its routed tree, with 9.1 ps of skew margin and 70.2 ps of insertion
margin at SS, against 5.4 ps and 55.2 ps on estimates.

The trial ECO
-------------

The trial's router rerouted 18 clock nets that the edits did not touch,
the core trunk ``clknet_2_3__f_core_clk`` among them (Trial metal-only ECO
on release 2.1). The same check on the trial's ``final.odb`` and
``final.spef`` gives release 2.1's figures to 0.1 ps both ways, so the
limits hold after the ECO. On estimates it cannot see the moved wires at
all. On extraction it does, and a comparison of every pin's arrival
(``CLOCK_ARRIVALS=FILE`` writes them) shows where:

=========================================  ===========  ===========
Arrival change, trial against 2.1          SS           FF
=========================================  ===========  ===========
Pins moved by 0.5 ps or more               3,372        3,280
Largest change                             -1.92 ps     -1.45 ps
Largest delay added                        +0.16 ps     +0.10 ps
Change between any two pins, at most       2.08 ps      1.55 ps
=========================================  ===========  ===========

At SS every pin that moved by 0.5 ps or more hangs below
``clknet_2_3__f_core_clk``: its 3,512 sinks all arrive 0.15 to 1.92 ps
earlier, and no pin outside it moves by more than 0.41 ps. They are 1,677 fill unit registers,
730 of the resampler, 607 of the packer, 303 of the line cache and 55 spare
flops. The trunk's new route carries less wire: its extracted net fell from
13.05 fF to 12.69 fF, and its summed resistance from 1,883 to 1,794 ohm.
Neither the earliest nor the latest pin of the tree lies below it, so the
skew and insertion figures did not change, but a quarter of the block is
now clocked up to 2 ps earlier than the base that sign-off and the timing
models describe. At FF that is hold lost on paths that launch there and
capture elsewhere. Sign-off's own skew figure on the trial (39.1 ps, the
same as the base) and its hold check, both on extraction, passed.

Bad inputs
----------

``make clock-skew-bad`` runs the check on a small layout of 70 flops behind
two clock buffers (``tests/cases/clock_skew_bad``). Its SPEF puts the east
buffer's branch behind 3 kohm of wire, so it fails on skew alone at every
corner. The same layout with that branch left out of the SPEF fails on the
unannotated net, and with no SPEF it fails on the missing file:

.. code-block:: text

   clock skew: FAIL SS: skew 103.4 ps over 80
   clock skew: FAIL SS: 1 clock nets have no parasitics in tests/cases/clock_skew_bad/layout_east_missing.spef: clk_east
   Error: check_clock_skew.tcl, 30 clock skew: missing SPEF tests/cases/clock_skew_bad/missing.spef of tests/cases/clock_skew_bad/layout.def

The earlier bad case, the same flops on the clock port alone with no SPEF,
failed only on its missing tree.

Not run
-------

The main layout flow was not run, and release 2.1's database was read, not
built again. The SPEF is the final stage's own extraction, which both
corners read. Sign-off extracts each corner again, so its figures can
differ from these. The check judges global skew over every pin of the tree
and does not time launch and capture pairs, so the 2 ps that the trial
moved in one quarter is measured here but not judged. The proposal to hold
clock nets while the ECO routes (design review of the spare cells and the
metal-only ECO stage) stays open.
