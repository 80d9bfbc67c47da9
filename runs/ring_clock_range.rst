Ring clock range, and the table word lost at 1.3 ns
===================================================

Exploratory runs of the table crossing unit bench with a steady ring clock
of 1.3 ns (1.62 core periods), 2,000 table writes each, had reported a lost
table word with two of three seeds. The runs were not kept. This record
gives the cause of that report, and the ring clock's range that the
specification now states (Ring clock), with the seeded runs at its bounds.

The lost word at 1.3 ns
-----------------------

``make ring-clock-loss`` replays the run on a copy of the table crossing
bench (``tests/cases/ring_clock_loss``): the bench's steady phase at 1.3 ns,
2,000 table writes, seed 2. The bench reports word 55 lost, and the copy
then follows the word:

.. code-block:: text

   Error: steady ring of 1.62 core periods: table word 55 holds d15d57ba, the last write that returned done c188a3a4
   table crossing: word 55 written at 47230.00 ns, 1.52 ns after the check, at which STATUS bit 3 (table busy) read 1

The word was not lost. The bench checked the table before the write had
reached it. Its wait for an idle crossing reads ``STATUS`` bit 2, which is
commit busy, where table busy is bit 3. Bit 2 is always 0 in this bench, so
the wait is only its fixed 8 ring cycles, 10.4 ns at 1.3 ns. The last
``TABLE_WRITE`` of the phase raised its request at 47,218.7 ns, and the core
copied the staging word at 47,220.4 ns in the middle of a run of row setup
reads, which win the macro. The macro write came after the run, at
47,230.0 ns, while the table write was still busy as software sees it. With
the wait on bit 3 the same run passes, and the table holds every word.

The window opens whenever 8 ring cycles are shorter than a table write that
waits behind reads: about one ring cycle of launch, two core cycles of
synchronizer and up to 18 core cycles of copy, reads and write. That is
below about 2.3 ns (2.9 core periods), so the 5 ns runs of the bench were
never near it. In scratch runs of the same bench (seeds 1 to 3, 0.9 to
2.3 ns, not kept) it reported a word at 1.0, 1.1, 1.2 and 1.3 ns in 7 of 39
runs, and none of the 12 runs at 1.0 to 1.3 ns did with the wait on bit 3.
The same wrong bit meant that the bench's "stays busy" check could never
fire. The bench now reads bit 3 in both places, and ``make ring-clock-loss``
puts bit 2 back in a copy to show the false report.

What limits the ring clock
--------------------------

The handshakes are levels on both sides, so their rate does not matter by
itself. A new bench, ``tb/ring_clock_unit_tb.sv``, runs ``cfg_regs`` and
``matrix_table`` under any ring period, with pauses, a speed-up after each
core reset, core resets (half of them right after a ring edge that takes
the acknowledge), ring resets after table writes, and row setup reads in
runs of 16. It fails on an acknowledge that rises before the macro holds
the staged word, on a word that is not in the macro when the ring next
reads the crossing idle, and on a core reset that never shows in ``STATUS``
bit 4. It found three ways to break the crossing, all outside the range
that the specification now gives. All three rest on the acknowledge being
raised by whichever macro write is done while a request is up.

A ring reset with a short ring period. At 0.8 core periods, seed 1, 20% of
the table writes followed by a ring reset (``+ring_ps=640 +ring_resets=20
+transfers=4000``):

.. code-block:: text

   33416.60  core takes word 31, row setup reads on
   33417.45  ring reset drops the request
   33427.05  ring writes TABLE_WRITE word 40 (same coefficient), request at 33427.69
   33428.60  macro write of word 31, after the reads
   33429.40  core takes word 40; the done pulse of word 31 raises the acknowledge
   33430.20  macro write of word 40
   Error: 33429.800 ns: table write acknowledged while word 40 does not yet hold the staged data

When reads follow the take, the ring reads the crossing idle before the new
word is in the table. From one core period up the new request comes at
least a core cycle after the old done pulse.

A pause across a core reset. At 800 ps with one ring period of 14.4 ns
(18 core periods) after the edge that takes an acknowledge, seed 2
(``+stretch_ps=14400 +reset_max=16 +read_gap_max=4 +transfers=3000``):

.. code-block:: text

   52804.60  core acknowledges word 9; the ring's first flop takes it at 52805.13
   52807.80  core domain in reset, acknowledge cleared at 52808.60
   52819.53  next ring edge takes the cleared acknowledge
   52820.33  ring drops the request and reads the crossing idle
   52820.60  core domain out of reset, request still seen up
   52821.13  ring writes COEF_A for the next table write
   52821.40  core takes word 9 again and copies the new coefficient
   52822.20  macro write of word 9 with the next write's data
   Error: table word 9 holds 56c552c1, the last write that returned done 48e5d94b

With two periods of 9.6 ns the same pause shows the other outcome: the
repeated write of the old word acknowledges the next request early.

A ring period longer than a core reset. At 17 core periods, 40 of 1,474
core resets of the minimum length never show in ``STATUS`` bit 4, so
``COMMIT`` and ``TABLE_WRITE`` can return done while the core is in reset.
No table word was lost at steady periods up to 40 core periods.

Runs
----

``make ring-clock`` runs the cases inside the range and ``make
ring-clock-bad`` those just beyond it (``tests/cases/ring_clock/runs.json``),
each with its seeds. The bench holds 943.4 ps as 944 ps, its time step
being 1 ps. ``make ring-clock`` builds the bench and runs in 39 s, and
``make ring-clock-bad`` builds it once more with the mutant and runs in
23 s.

===============================  =====  ==============  =====  ==============================================
Case                             Core   Ring            Seeds  Result
===============================  =====  ==============  =====  ==============================================
Shortest, ring reset after       800    800 ps          1-8    pass (3,000 table writes each)
every write                      944    944 ps          1-8    pass
1.3 ns, both resets              800    1.3 ns          1-3    pass
Stated clock, both resets        800    5 ns            1-3    pass
                                 944    5 ns            1-3    pass
Longest, minimum core resets     800    12.0 ns         1-3    pass
                                 944    14.16 ns        1-3    pass
Pauses of 1 us outside core      800    0.8, 12.0 ns    1-3    pass
resets                           944    0.944 ns        1-3    pass
Speed-up to one core period 24   800    12.0 ns         1-3    pass
cycles after a core reset        944    14.16 ns        1-3    pass
0.8 core periods, ring resets    800    640 ps          1, 5   3 and 4 early acknowledges, 2 words missing
                                 944    754 ps          1, 4   2 and 3 early acknowledges
17 core periods                  800    13.6 ns         1      40 core resets unseen
                                 944    16.05 ns        1      40 core resets unseen
Two 12-period pauses across      800    800 ps          3      5 early acknowledges, 2 words missing
a core reset                     944    944 ps          3      5 early acknowledges, 2 words missing
One 18-period pause across       800    800 ps          2      1 word missing (the trace above)
a core reset
Speed-up 2 or 4 cycles after     800    12.0 ns         1      4 early acknowledges, 1 word missing
a core reset                     944    14.16 ns        3      3 early acknowledges, 1 word missing
Table request mutant, steady     800    1.3 ns          1      15 early acknowledges
===============================  =====  ==============  =====  ==============================================

``make ring-clock`` passes 46 of 46 runs and ``make ring-clock-bad`` finds
12 of 12 failing as named. Sweeps outside the targets put the edges where
the derivation puts them: with a ring reset after every write, early
acknowledges at 0.80 and 0.85 core periods and none at 0.90, 0.95, 1.00 and
1.05 (eight seeds each, both grades); core resets unseen from 17 core
periods, none at 16; a speed-up 2 or 8 cycles after a core reset fails, one
16 or more cycles after passes; one stretched period fails from 18 core
periods and two from 10 each.

At the stated 5 ns the window rule was not needed in these runs: one or two
ring periods of 10 to 24 core periods across a core reset, with 5 ns before
and after, gave no failure on four seeds at either grade. The copy of the
next write's data needs a ring period under two core periods after the
pause, and the early acknowledge three periods within the 18 cycles of the
repeated write, which 5 ns misses at 800 ps (6.25 core periods) and only
just meets at 943.4 ps (5.3).

The table request mutant (``table_seen`` never set), which no steady ring
period of 6.25 to 40 core periods separated, gives early acknowledges at
steady periods of 1.0 to 1.3 ns and none from 1.6 ns up. Those periods lie
inside the crossings' range but below the 5 ns at which the ring domain is
timed.

A change that would lift the shortest period
--------------------------------------------

A copy of ``cfg_regs`` in which the acknowledge takes a done pulse only when
the request was already seen in the cycle before that write (one more core
flop, ``table_seen`` delayed by a cycle, and one more term in the
acknowledge's condition) passed the ring reset runs at 0.5 and 0.8 core
periods and the two 12-period pauses, on seeds 1, 2, 3 and 5. It does not
mend the 18-period pause, where the core copies the next write's data into
the old word, nor every early acknowledge after a speed-up 2 cycles after a
core reset. The RTL is unchanged; the change is not needed inside the
stated range.

Not run
-------

The bench drives the register writes directly, one every four ring cycles,
and writes at once after a ring reset, which is sooner than a packet
through the ring node could. Its simulation has no path delay, so the one
core period of delay spread behind the 15-period bound is analysis; the
runs see unseen resets from 17 core periods and none at 16. The commit
crossing was not checked under these clocks. No netlist was simulated, and
the ring domain was not timed at any period other than 5 ns. The sign-off
command's mutant check counts no unit bench, so it still lists the table
request mutant.
