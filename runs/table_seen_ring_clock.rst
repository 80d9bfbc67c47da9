Table request survivor and the ring clock
=========================================

Release 2.0's main draw kept one survivor in ``cfg_regs``: the table
request's synchronizer output stuck at 0 for ``table_seen``, so the core
takes a pending table write in every cycle while the request is up. The
crossing proof had found a difference only in a trace with one ring period
of 18.5 core periods (Table crossing proof: a ring period longer than a
core reset), and the open question was whether a ring clock slower than
200 MHz separates the mutant.

We first ran the two copies side by side outside the project, with random
register writes, core resets and row setup reads, and then wrote the
table crossing unit bench (``tb/table_crossing_unit_tb.sv``), which holds
the core to the rule of the interface that the table write's acknowledge
rises only after the macro has been written. The bench is in ``make
unit-benches`` and its mutant in ``make unit-benches-bad``.

A steady ring clock
-------------------

No steady ring period separates the mutant. The difference needs the ring
to read its crossing idle right after it drops the request, while the
mutant still holds a copy of the old word behind a run of row setup reads.
That happens only when the ring's first synchronizer flop has taken the
acknowledge at one edge and its clearing by a core reset at the next,
with the request still up. Then a table write at the next ring edge is
seen by the core two ring periods after the old request fell. The core
reset lasts at least 16 core cycles and acts three edges after its port,
and the ring must also see the core out of reset by that next edge, so the
period across the reset has to be at least about 19 core periods. The two
periods after it must together fit in the 16 cycles of a run of reads. A
ring clock of steady rate gives both or neither, so its rate does not
matter.

==============================  =========  ============  =====================================
Ring clock                      RTL        Mutant        Cases
==============================  =========  ============  =====================================
Steady, 6.25 core periods       0 early    0 early       300 table writes with core resets
Steady, 20, 25, 32, 40 core     0 early    0 early       300 table writes each, 1,575 core
periods                                                  resets over the five
One period of 8 to 18.75        0 early    0 early       16 read offsets each, none with the
                                                         second write at the idle edge
One period of 19 to 19.75       0 early    0 early       6 with the second write in
One period of 20 to 20.75       0 early    3 early       55 with the second write in
One period of 21 to 21.75       0 early    3 early       58 with the second write in
One period of 22 to 30          0 early    0 early       9 with the second write in
==============================  =========  ============  =====================================

The stretched cases keep the ring at 5 ns outside the one long period and
pull the core reset port low for 16 cycles at once after the ring edge
that takes the acknowledge. Past 22.75 core periods the core takes the
write again and raises its acknowledge before the late ring edge, so the
ring never reads idle early. A longer core reset moves the same window to
longer periods.

The mutant's bench run fails with:

.. code-block:: text

   Error: 676961.6 ns: table write acknowledged while word 41 does not yet hold the staged data
   table crossing, one ring period of 20 to 20.75 core periods: 55 cases with the second write at E4, 3 early acknowledges
   table crossing, one ring period of 21 to 21.75 core periods: 58 cases with the second write at E4, 3 early acknowledges
   table crossing: 5966 acknowledges, 6 early, 0 other errors; the second write at E4 in 128 stretched cases

``make unit-benches-bad`` catches 9 of 9 mutants with it, and ``make
unit-benches`` passes 5 of 5 (65 s). The RTL's table contents matched
every table write that returned done in every phase.

What the specification could state
----------------------------------

The design needs no lowest ring rate: the RTL met the acknowledge rule at
every steady period up to 40 core periods and with every stretched period.
The mutant is separated only by a ring clock that pauses or changes rate
within a table write, so the crossing's equivalence argument held for any
steady clock but not for a gated or switched one. The specification states
the ring clock as 5 ns and says nothing on pauses.

In exploratory runs outside the project (the same bench with steady ring
periods of 0.9 to 2.3 ns, 2,000 table writes each, seeds 1 to 3), the
mutant gave early acknowledges with the ring at 1.12 to 2.12 core periods,
and the RTL itself lost one table word at 1.3 ns (1.62 core periods) with
two of the three seeds and none from 1.5 ns up. A ring clock that fast is
far outside the stated 5 ns, and this was not diagnosed further, but the
specification gives no shortest ring period either.

Not run
-------

The crossing proof with its bound of 7 core edges a ring period was not
run. The stretched cases use one core reset length (16 cycles) and one
core clock (800 ps). The sign-off command counts no unit bench, so its
mutant check still lists this survivor.
