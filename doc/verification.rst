Verification plan
=================

The engine is verified against the reference model at its ports. The model
(``model/eis_model.py``) follows the specification step by step and gives
the final memory and the sticky flags of a frame. ``model/gen_cases.py``
writes the cases under ``tests/cases/``, each with its register writes, the
initial memory, the expected output region and the expected flags. The
testbench (``tb/eis_warp_tb.sv``) was written from the specification alone:
it drives the ring and ``frame_start``, serves both AXI ports from a memory
model, and compares every word of the output region and the flags with the
case.

Memory model
------------

The memory model holds 4 MB and decodes address bits 21 to 4, and checks
that the upper bits equal the case's. It asserts that no burst crosses a
4 KB boundary, that a write address comes before its data, and that every
beat is a full aligned 16 bytes. A core reset drops every burst it holds, as
the fabric bridge does. For the workload it answers a read 32 cycles after
the address, then one beat per cycle, with up to eight bursts outstanding,
and accepts every write at once, with each response eight cycles after the
last beat. Other runs add random latency, gaps in every channel, long
blocked stretches and error responses.

Runs
----

===============  ========================================================================
Run              What it covers
===============  ========================================================================
workload         One 128 by 256 luma strip at 5 degrees; prints
                 ``FIGURE samples_per_cycle``, and gives the activity for power. From
                 output row 16 on, every row must take at most 128 cycles.
strips           Two strips per pass and a pass change through Y, Cb and Cr, with a
                 chroma stride that puts segments across 4 KB.
chroma           Chroma passes from table buffer 1 while buffer 0 holds other matrices,
                 then Cb and Cr passes with a second strip at column 128.
edges            Taps off all four edges and corners; a strip that starts 130 rows above
                 the frame; homographies with perspective inside the envelope, one with
                 ``W`` below 1 and one with ``W`` rising along each row as ``y`` falls.
envelope         Out-of-envelope scale and shear, 40 degrees, saturated positions, a
                 clamped ``W``: each completes with its flags. 15 degrees without flags,
                 and ``y`` just inside the saturation limit without flags.
                 A shear of 1.0 that clamps taps at the left of every row's window.
fill             Long write stalls and bursty reads on 15 degrees and the workload, then
                 an 8x zoom that keeps the reads on two banks, so the fill queues fill
                 and force their writes, and samples are refused and replayed.
axi              Random back-pressure and error responses on both ports with 4 KB
                 crossings, then the same frame without errors to see the flags clear.
registers        Every register over the ring, hop counts, taken packets, busy and
                 core-in-reset status, empty and ignored frames, a commit during a frame,
                 a commit landing in the cycle of an accepted start and one cycle either
                 side, and the blend over 32 strips and both table buffers.
core_reset       Core reset in mid-burst on both ports, a start in the first cycle after
                 it, and an exact frame after a new commit. Core reset in each core cycle
                 of a commit and of a table write.
ring_reset       Ring reset cutting a packet, during a frame, and at each of 14 offsets
                 into a commit and a table write, each followed by a checked frame.
both_resets      Both resets together at their minimum length from a random start, in a
                 frame, and at each of 11 offsets into a commit.
===============  ========================================================================

Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog. On
the RTL of commit ``1267055`` with the testbench of commit ``ca6cdf2``, all
eleven runs pass in the simulator used by sign-off, in 12.3 s of simulation
together (``signoff run --only bench,coverage``). The four-state simulator
has not been run on these tests. The sign-off command also runs them for
coverage and mutants.

Reset tests
-----------

Every reset test holds its port low for the minimum length (16 cycles of its
own clock), follows it with an access in the first cycle of the domain out of
reset, and then runs a frame that is checked against the case. The offsets of
a transfer are counted from the port edges that the testbench sees. The node
writes when word 2 of a packet arrives, the request rises one ring edge
later, and the core first sees it behind the second core edge after that (the
seen edge). The core acknowledges a commit one core edge later, and a table
write three edges later, after the macro write. The ring samples the
acknowledge on its next edge and sees it low again four ring edges later.

==============  ===========  ===================================================  =====================
Reset           Transfer     Offsets                                              First access
==============  ===========  ===================================================  =====================
``ring_rst_n``  commit,      port falls 0 to 13 ring cycles after the packet      ``ID`` read
                table write  starts (``ring_reset``)
``core_rst_n``  commit,      port falls in each core cycle from three edges       ``frame_start``
                table write  before the seen edge until the ring sees the
                             acknowledge low: -3 to 25 with seed 9
                             (``core_reset``)
both            commit       ports fall together 0 to 10 ring cycles after the    ``frame_start`` and
                             packet starts (``both_resets``)                      ``ID`` read
==============  ===========  ===================================================  =====================

A table write must always reach the table, since the word holds noise
before it and the frame uses the word.

For a commit, the testbench decides the outcome of each offset from the
times it knows: the core's copy and the rise of its acknowledge (one core
edge after the seen edge), the reset acting (the third core edge after the
port falls, which still takes the core's last update) and clearing the
acknowledge (the fourth), and the ring edges. The ring's choice is made by
the first stage of its acknowledge synchronizer, which samples on the rising
``ring_clk`` edge. Once it has taken a 1, the ring drops the request, so only
the first ring edge after the acknowledge rises counts. The three outcomes
that the interface states are checked as follows:

=====================  ===========================================  ==========================================
Outcome                When                                         Checked
=====================  ===========================================  ==========================================
Not taken              The copy edge comes after the reset acts     The start in the first cycle runs the
                                                                    committed frame
Taken again            The copy edge is at or before the reset      The start in the first cycle runs the
                       acting, and the first ring edge after the    committed frame
                       acknowledge rises comes after it is cleared
Cleared                The copy edge is at or before the reset      The start in the first cycle runs an
                       acting, and the first ring edge after the    empty frame, ``STATUS`` shows no set
                       acknowledge rises comes no later than the    waiting, and a new commit runs a checked
                       edge that clears it                          frame
=====================  ===========================================  ==========================================

In every case the ``COMMIT`` write returns done and ``STATUS`` shows the
commit crossing idle after the first frame. With seed 9 the offsets fall as
follows:

===========  ===========
Outcome      Offsets
===========  ===========
Not taken    -3
Taken again  -2, -1
Cleared      0 to 25
===========  ===========

Most of this split is fixed by the clocks. The request rises on a ring
edge, the seen edge lies one to two core cycles after it, and the ring's
next edge comes 5 ns after the request rose. The acknowledge is cleared on
the core edge that lies the offset plus four cycles after the seen edge. At
offsets -2 and -1 that edge always comes before the ring's, from offset 1 on
always after it, and at offset 0 it depends on where the seen edge falls. Runs
of seeds 1 to 8 and 10 to 13 outside sign-off put offset 0 among the cleared
commits for ten seeds and among those taken again for seeds 2 and 4. The
sign-off run (seed 9) sees only the cleared side at offset 0.

A probe outside the testbench showed, for seed 9 at offsets -3 to 2, the
copy, the acknowledge and the first stage of the ring's synchronizer at the
times that the testbench derives. With the deciding edge moved one core edge
earlier, to the reset acting, the run fails at offset 0, where the ring
samples the acknowledge between those two edges.

The first version of this check failed at offsets 0 to 21 with seed 9. It
expected a commit that the ring still showed busy when the core's reset
acted to survive into the waiting set, but the RTL clears it once the ring
has sampled the acknowledge. The interface did not state the outcome of a
commit that the core copied before its reset acted. It now does (Interface
of the EIS warp engine, Resets), and the run checks each offset against it.

The commit landing with a start is placed on the seen edge. The start port
is registered, so a start sampled on the seen edge is accepted in the cycle
of the copy. A start sampled one edge earlier must also leave the commit
waiting, and one sampled an edge later must run it, which holds the
testbench's count of the crossing to the exact cycle. A probe outside the
testbench showed the copy and the accepted start in one core cycle, with and
without a set already waiting.

The Murphi models' counterexamples map to these runs: the fill finishing a
strip's last rows before the next strip (``strips``, ``envelope``, whose
``w_clamp`` case first showed a hang there), the retire row at a strip start
(``strips``), and a full queue on a bank that the reads keep busy (the zoom
case of ``fill``). Slot reuse ahead of residency needs the fill about 80 rows
ahead of the reads, which no case reaches; the fill's bound rests on the
model.

Coverage and mutants
--------------------

The sign-off command's coverage and mutant checks run the same eleven runs.
In the run with ``--only bench,coverage,mutants`` on the RTL of commit
``1267055``, with the ``steep_shear`` case and the steady-row check of the
workload in, coverage reached 99.8% of lines and 99.4% of branches, 27 of 30
mutants of the main draw were caught (85% needed), and 19 of 20 of the
control-logic draw (14 needed). Without those two additions the same draw
gave 26 of 30 and 16 of 20.

Four earlier survivors led to new cases or checks:

- A wrong normalisation constant in the row setup's reciprocal, which only a
  matrix with perspective shows (the ``perspective`` case).
- A wrong word position at the left edge of a clamped row (the ``shear``
  case).
- An origin entry whose clock gate stays open, drawn three times (the reset
  term stuck at 1, the reset inverted, the enable stuck at 1). The entry then
  holds the origin of the newest fetched row. An origin only decides the
  column clamps, and in the ``shear`` case the rows of the three drawn slots
  have no clamped tap, so an origin further left changes nothing there. The
  ``steep_shear`` case clamps the left taps of every row, and the newest
  row's origin lies about eight words further left, so the clamp is lost and
  two or three output words change. We forced eight of the 128 entries open
  in a private copy of the RTL, the three drawn and five others, and the
  envelope run failed for each.
- One fill queue whose head is always forced. The output stays exact and the
  workload only drops from 0.962 to 0.950 samples per cycle, but in steady
  state a row then takes 130 to 134 cycles instead of 128, which the
  workload's steady-row check fails.

The survivors left are:

==========================================================  =========================================================
Survivor                                                    Why no test at the ports sees it
==========================================================  =========================================================
``table_seen`` never set (``cfg_regs``)                     Equivalent at the ports. The core then takes the table
                                                            write in every cycle while the synchronized request is up
                                                            and the ring reset port is high, and each take copies the
                                                            same staging word and index. The ring changes them only
                                                            after it has seen the acknowledge fall, which follows the
                                                            request falling in the core, and a ring reset clears the
                                                            request long before its port rises again. The first write
                                                            and the acknowledge come in the same cycles as before.
Bit 7 of ``next_row`` forced in ``next_row >= 0``           Equivalent at the ports. The signed compare with zero
(``fill_schedule``)                                         reads only bit 14.
Age threshold 64 read as 96 in ``older_popped``             Only right after a head is accepted, and only when two
(``fill_queues``)                                           eligible heads differ in age by 33 to 63. No head is then
                                                            presented for one cycle, and the next cycle chooses with
                                                            the correct compare, so one fill write moves by a cycle
                                                            and the data stay the same. A probe outside the bench
                                                            found a largest difference of 31 over all eleven runs.
Bit 2 of the next word's entry forced when a tap column     Equivalent at the ports. With the column clamped at the
lies left of its row's window (``window_addr``)             left, all four tap positions lie in the first word, so
                                                            the second word is read but never selected. The envelope
                                                            run, with 31,928 clamped columns in ``steep_shear``,
                                                            passes on a private copy of the RTL with this change.
``strip_go`` inverted for ``width_max`` (``fill_unit``,     Equivalent at the ports. ``width_max`` then follows the
control draw)                                               pass's source width in every cycle but that of
                                                            ``strip_go``. The width changes only in frame control's
                                                            pass state, after the fill has gone idle, and the fill
                                                            first reads ``width_max`` when it bounds a row's segment,
                                                            several cycles after ``strip_go``.
==========================================================  =========================================================

The main draw passes with one mutant to spare, and no survivor left in it
can be answered by a test: each is equivalent at the ports or moves one fill
write by a cycle. The ``window_addr`` survivor is set aside by the command
itself when its analysis finishes. In one of our runs on the same tree, with
the machine also busy compiling, that analysis did not finish, the mutant
stayed in the draw, and the score fell to 26 of 30, still enough. With
the cases of the second draw below, two runs of ``signoff run
signoff/eis_warp.toml --only mutants -j 3`` on a loaded machine gave the
same survivors: 26 of 30 with that analysis cut off, then 27 of 30 with it
finished, and 19 of 20 in the control draw both times. Both this survivor
and the ``table_seen`` one now have unit benches that fail with them
(Release 2.0, Mutant survivors below).

Second draw
~~~~~~~~~~~

``--seed 1`` makes the command draw another 30 mutants over all modules and
20 in control logic. On the tree of commit ``c350524`` it caught 27 of 30 and
16 of 20. Four of the seven survivors led to new cases, and each of those
fails with its mutant applied by hand to a private copy of the RTL and
passes without it:

==========================================================  =========================================================
Survivor                                                    Case that now catches it
==========================================================  =========================================================
``pass[1]`` stuck at 0 in ``pass == 0`` for ``row_addr``    ``chroma_strips`` (chroma run). The Cr pass then places
(``out_pack``)                                              its second strip at 2 bytes a sample, at column 64 instead
                                                            of 128, and the memory model reports Cr bytes written
                                                            twice. No earlier case had a chroma pass wider than one
                                                            strip.
Bit 9 of the constant in ``y_full < -262144``               ``top_limit`` (envelope run). ``y`` runs from -4094 to
(``coord_gen``)                                             -4090.5, just inside the limit of -4096. The changed
                                                            limit of -4088 saturates every sample, and the matrix and
                                                            overrun flags are set where the case expects none. The
                                                            ``saturation`` case already expects the matrix flag.
``leading[0]`` stuck at 0 in the row setup's                ``near_perspective`` (edges run). ``W`` falls from 1 to
normalisation (``recip_norm``)                              0.94 down the strip, so its leading one is at bit 39, an
                                                            odd position. The row setup then takes the wrong exponent
                                                            and mantissa, and its first row and origin are far off:
                                                            496 of 513 words differ and the overrun flag is set. The
                                                            ``perspective`` case keeps ``W`` between 1 and 2.
``mantissa_last`` loaded in every cycle (``row_setup``,     ``tilted_perspective`` (edges run). ``W`` rises from 1 to
control draw)                                               1.124 along each row while ``y`` falls by 40 rows, so
                                                            the first row comes from the last sample. Its reciprocal
                                                            then uses the first sample's mantissa, the first row
                                                            comes out two rows too far down, and 44 words differ.
==========================================================  =========================================================

The new cases add 25 us of simulated time to the 1,041 us of the eleven
runs. With them the same draw (``signoff run signoff/eis_warp.toml --only
mutants --seed 1 -j 3``) catches 30 of 30 and 17 of 20. The three control
mutants left change only when things happen at the ports, or need an
alignment that we could not produce:

==========================================================  =========================================================
Survivor                                                    What it changes
==========================================================  =========================================================
``any_full`` never set (``fill_queues``)                    Timing only. A full queue's head is never forced, so the
                                                            fill waits until the reads leave its bank. In the zoom
                                                            case no sample is refused (196 without the mutant), the
                                                            output and flags stay exact, and the frame takes 17,819
                                                            cycles instead of 17,797. The specification gives no
                                                            cycle count that would separate the two.
``smp_valid`` stuck at 1 in ``!smp_valid || smp_ready``     Timing only. The coordinate generator then holds while
(``coord_gen``)                                             the window stage's input buffer is full, even with an
                                                            empty output stage, so a gap in its pipeline is not
                                                            closed. Every AXI handshake of the eleven runs, with its
                                                            cycle and data, is the same as without the mutant. With
                                                            the write port blocked for 150 of every 300 cycles on the
                                                            ``edges`` case, write bursts move by up to 275 cycles and
                                                            the frame ends after 31,472 cycles instead of 31,445,
                                                            with the same data.
``s3_strip_last`` loaded in every cycle (``resampler``)     Only while the resampler is held. Stage 3 then takes
                                                            stage 2's strip-end bit. The resampler is held only when
                                                            the packer has four beats queued, which happens just
                                                            after a beat is complete, so the output register holds
                                                            the first sample of a beat, stages 3 and 2 the second
                                                            and third, and never a strip's last. The bit can change only where stage 2 is
                                                            empty and carries the bit of the strip's last sample,
                                                            which was issued and then dropped by a replay, behind a
                                                            valid sample at beat position 1. At most four samples are
                                                            in flight, so that needs four-sample chroma beats: the
                                                            last sample dropped with the one before it while the one
                                                            before that is captured, and the resampler held right
                                                            after. A luma strip cannot reach it. The strip could then
                                                            end a few cycles early, and at a change from Cb to Cr the
                                                            last beat could be packed as Cr. A probe over 245 frames
                                                            with heavy write back-pressure, 59 of them with 16 chroma
                                                            strips each, never found stages 2 and 3 with different
                                                            bits in a held cycle.
==========================================================  =========================================================

Row information queue (release 1.1)
-----------------------------------

The bench of release 1.1 is release 1.0's bench with ``eco/row_queue_bench.patch``
applied, which ``make bench-copy`` does on a copy under ``build/bench_copy`` for
every later release. It adds the run ``row_queue`` to the eleven runs and a
phase with records in the queue to each reset run:

===============  ========================================================================
Run              What it adds
===============  ========================================================================
row_queue        ``narrow_strip``: Y, Cb and Cr on a strip 48 luma and 24 chroma samples
                 wide at unit scale and no rotation, with full 192-sample fill segments,
                 the deepest strip start of the specification's depth derivation.
                 ``tall_strip``: 384 rows at 15 degrees with ``W`` rising to 1.05.
                 ``short_strips``: three luma strips of 8 rows and two chroma strips of 4
                 rows in each pass, so that the frame ends right after strips whose
                 records all waited in the queue. ``zoom`` with reads answered after 800
                 cycles, so that the queue fills at the strip start.
core_reset       Core reset at the narrow strip's Cb pass, once its output row 30 is
                 written, at 16 cycles and at 16 plus a random length up to 47, each
                 followed by a start in the first cycle and a checked frame.
ring_reset       Ring resets at the Cb and at the Cr pass of the same frame (16 cycles,
                 then 16 plus up to 7), each followed by an ``ID`` read in the first ring
                 cycle. The frame must finish exactly.
both_resets      Both resets at the Cb pass, with both first accesses and a checked frame.
===============  ========================================================================

Each of these is checked at the ports against the model. The wait for a row
record and the queue's occupancy can only be seen inside the design, which the
sign-off command's bench must not reach, so they are measured by a probe
(``tb/row_queue_probe.sv``) that ``make bench-queue`` binds into the bench and
builds with the simulator options of sign-off. The probe checks the
following in every run:

- Every row of a strip but its first waits at most 56 cycles for its record,
  counted from the cycle in which the last sample of the row before leaves the
  coordinate generator to the cycle in which the coordinate generator takes
  the record (``rec_valid`` and ``rec_ready``). A longer wait behind a full
  queue is only reported.
- The queue is empty whenever ``strip_go`` is asserted, at ``frame_done`` and
  in the first cycle after a core reset.
- The phases of the workload, the strips run, the ``row_queue`` run's first
  three cases and the resets never see the queue full, and the slow zoom must
  see it full. On the narrow strip the largest occupancy must lie between 36
  and the specification's 41. On the short strips six records (all but the two
  that the fill holds) must wait at once, and at each reset with records the
  queue must hold some.

``make bench-queue`` runs all twelve runs on release 1.1's RTL and passes
only if each passes. ``make bench-queue-1-0`` builds the same bench against
release 1.0's RTL, where the probe takes the single row information register
as a queue of one, and passes only if the workload, strips and ``row_queue``
runs each fail with a record wait reported as an error. Both are own checks
of ``make signoff``. On commit ``a857cd1`` the probe measured the figures
below, and the whole run with ``--record`` of commit ``a0ffde6``, whose queue
entries are clock-gated registers, measured the same:

===================  ======================  ======================================
Run                  Largest record wait     Largest occupancy (of 48)
===================  ======================  ======================================
workload             0                       9
strips               0                       14
chroma               0                       25
edges                15                      24
envelope             31 (16-sample strip)    24
fill                 0                       12
axi                  0                       22
registers            0                       25
core_reset           23 (narrow strip)       37 (narrow strip), 25 at each reset
ring_reset           23 (narrow strip)       37 (narrow strip), 26 and 25 at the resets
both_resets          23 (narrow strip)       37 (narrow strip), 25 at the reset
row_queue            23 (narrow strip),      37 (narrow strip), 3 (tall strip),
                     1,333 (slow zoom,       6 (short strips), 48 (slow zoom, full
                     behind the full         for 1,725 cycles)
                     queue)
===================  ======================  ======================================

Strips of 56 samples or more never wait, as the specification states, and
the narrow strip's 37 records lie within the derivation's bound of 41. On
release 1.0's RTL the same bench fails as it must, for example in the
workload run:

.. code-block:: text

   ERROR bench, core cycle 1187: row queue, workload: the queue is full, which this phase must never see
   ERROR bench, core cycle 2772: row queue: workload, strip 1, row 3 waited 724 cycles for its record behind a full queue

The strips run there waits up to 1,376 cycles and the narrow strip up to
1,929. In the sign-off command's simulator the twelve runs took 15.6 s of
simulation together (main draw below), the longest being ``core_reset`` at
4.0 s and ``row_queue`` at 1.2 s.

``signoff run signoff/eis_warp_1_1.toml --only design,bench,coverage,mutants -j 4``
on commit ``a796a7c`` gave 99.6% of lines and 99.3% of branches, with no
line or branch of the row setup left uncovered, and the queue's pointers
wrapping in every run. The full and empty conditions are continuous
assignments, which coverage does not count; the probe saw the queue full
in the slow zoom. The main draw caught 27 of 30 and 19 of 20 control
mutants. Its survivors are release 1.0's: ``table_seen`` never set, bit 7 of
``next_row`` forced, the age threshold of ``older_popped`` and ``strip_go``
inverted for ``width_max``. The one queue mutant drawn (the commit's
condition inverted) hangs the strips run. With ``--seed 1`` the same run
caught 30 of 30 and 17 of 20, with release 1.0's three control survivors of
that draw (``any_full`` never set, ``smp_valid`` stuck at 1 in ``advance``,
``s3_strip_last`` loaded while held). Its queue mutant (a write pointer bit
stuck at 1) hangs the strips run. No survivor lies in the queue.

On the final RTL (clock-gated entries kept as a packed array of registers)
the whole run with ``--record`` of commit ``a0ffde6`` gave the same
coverage and main draw, 27 of 30 and 19 of 20 with the same survivors, and
``--seed 1`` on the same RTL gave 30 of 30 (one more mutant proved
equivalent) and 17 of 20 with the same three control survivors.

We also applied six changes to the queue by hand in a private copy of the
RTL and ran the workload, strips, ``row_queue`` and ``core_reset`` runs with
and without the probe:

==================================================  ==============================================
Change                                              Seen by
==================================================  ==============================================
Full at 47 entries                                  The probe alone (slow zoom: the queue never
                                                    fills, a wait of 1,461 cycles without a full
                                                    queue). The output and flags stay exact.
Commit without the full condition                   ``row_queue``: the slow zoom hangs.
Read pointer wrapping at 46                         Every run hangs.
A commit and a take in one cycle counted as a       ``strips``, ``row_queue`` and ``core_reset``
commit                                              hang.
Count without reset                                 ``core_reset``: the probe finds 26 records after
                                                    the reset with records, and the frame after it
                                                    hangs.
Read pointer without reset                          ``core_reset``: the frame after the first core
                                                    reset in mid-burst differs.
==================================================  ==============================================

Clock gates of the register files (release 1.2)
-----------------------------------------------

Release 1.2 gives each entry of most register files its own clock gate, in
place of release 1.1's enabled registers. A gate that opens on an entry
that is not read again is never seen at the ports, and a missed write is
seen there only if the stale entry is read before its next write. The gate
probe (``tb/gate_probe.sv``) keeps a shadow copy of each gated register
file on the free-running core clock, written by release 1.1's rule, and
compares every entry with its shadow in the middle of each cycle. While
the core reset or ``scan_en`` is asserted every gate is open, so an entry
is compared again only from its next write. ``make bench-gates`` binds the
probe into the bench, builds it with the simulator options of sign-off and
runs all twelve runs, each of which must pass with no difference. Like the
row queue probe it reaches inside the design, so sign-off's bench leaves it
out.

=======================  ==================================================  ==========  ===========
Register file            Written (release 1.1's rule)                        Writes      Differences
=======================  ==================================================  ==========  ===========
fill queues, 4 x 8       the pushed word into ``write_pointer`` of its lane  976,174     0
repack beat store, 3     the captured beat into ``beat_write``               802,213     0
repack descriptors, 4    both descriptors of a row into ``info_write``       30,525      0
repack window, 2         a group into the first free place, and place 1      1,193,294   0
                         into place 0 on a single pop
repack half group        the first beat of a chroma group                    181,171     0
replay buffer, 4         a pushed sample into ``tail``                       1,430,232   0
window address skid, 2   a sample into the first free entry, and entry 1     1,433,648   0
                         into entry 0 on a pop (3,404 writes of entry 1)
output samples, 7        an accepted pixel into ``sample_index``             1,282,264   0
burst lengths, 4         ``axi_awlen`` into ``length_write`` at the address  23,381      0
                         handshake
beat queue, 4            a complete beat into ``beat_write``                 209,590     0
=======================  ==================================================  ==========  ===========

The figures are the sums over the twelve runs of ``make bench-gates
THREADS=4`` on the RTL of commit ``8182565``, in which all runs passed. The
first entry of the window address skid keeps its enable and is compared as
well. The half group is written only in runs with chroma passes, and the
probe fails a run in which any other register file sees no write. From an
empty build folder the target took 80 s, 44 s of it to build, and
``core_reset`` is the longest run at 30 s.

``make bench-gates-bad`` patches the clock gate wrapper of a copy of the
RTL (``tests/cases/gate_probe_bad``) so that the gate named by the plusarg
``+gate_cut`` stays closed outside reset. For each of the eleven gates in
the cut list, one in every register file above and both places of the
repack window, the named run must fail with a difference in that entry. The
runs stop at the first difference, because a few of the cuts hang the
design. On the same commit every cut was reported at its first write, in
core cycles 1,137 to 1,501 of the workload, and the half group's in cycle
18,589 of the strips run, for example:

.. code-block:: text

   ERROR bench, core cycle 1265: gate probe: fill queue 2 entry 5 holds 00000000000000000000, its shadow 055c0390aa09eec12edf

In most of these files release 1.2's gate enable is release 1.1's write
condition unchanged, so the probe mainly guards the gates themselves (the
latch of the gate cell, the opening in reset) and any later change to the
enables. The group gates of release 1.2 (row records, row setup schedule,
fill scheduler, strip and pass contexts, the output packer's row and split
registers, resampler skid) are not compared, and the probe has not been
run on a netlist.

Own checks
----------

``model/test_model.py`` checks the model itself: weights sum to one for
every fraction and width, the reciprocal's error bound over all mantissas,
the identity matrix, and rotations against floating point.

Known gaps
----------

- A forced fill win or a replay is seen at the ports only through time.
  The workload's steady-row check fails when one queue forces every head,
  but a few forced writes a strip would pass it, and the fill run shows only
  that the output stays exact under them. A probe on the RTL, outside the
  bench, counted no refused sample in the workload and 196 in the fill run.
- The bench has no cycle-level reference, so a change that only moves port
  activity in time passes it unless the workload's steady-row check sees
  it. Two survivors of the second draw are of this kind: a fill that never
  forces a write, and a coordinate generator that holds with an empty
  output stage.
- The steady-row check takes each row's time from its write address, so it
  needs one burst a row, and is applied to the workload alone.
- The workload's 1,294 cycles beyond one per sample are traced cycle by
  cycle (``make trace-workload``): 292 to the first output sample, 257 of
  the first row waiting for source rows, 732 of the fourth row waiting for
  its record at the strip start, and 13 of drain. No run checks the strip
  start's wait itself; the workload's figure of 0.962 includes it.
- A stuck-open origin entry changes only two or three output words of the
  ``steep_shear`` case, enough to fail the run but with little margin.
- A mixed copy of an interrupted transfer is caught through noise data and
  the repeat after the reset, so a mixed copy that the repeat then overwrites
  with the same word would go unseen.
- The busy checks on the ring rely on the synchronizers taking longer than
  the four ring cycles to the next packet.
- Both resets are swept by ring cycles, so about one core cycle in five of a
  commit is hit, and they are not swept through a table write.
- The reset sweeps find the crossing's cycles from the port timing and the
  synchronizer depths, so a change of those depths in the RTL moves the
  offsets without failing a run.
- The clock gates of the register files are compared with release 1.1's
  write rule only by the probe of ``make bench-gates``, outside sign-off.
  A gate that misses a write to an entry that is never read again passes
  sign-off's runs.
- The record wait and the queue's occupancy are checked by the probe of
  ``make bench-queue``, outside sign-off. At the ports a queue one entry
  short changes only time, so sign-off's runs pass with it.
- The specification's bound of 40 waiting records over a vertical downscale
  is exercised only outside sign-off (``make bench-queue-downscale``), and
  the case peaks at 37, not 40.
- The design's assertions are switched off for the first 20 ns of a run,
  until both reset synchronizers have been flushed, because before that the
  synchronized resets themselves are random.

Release 1.2
-----------

Release 1.2 runs the same twelve bench runs, unchanged. In the whole run
with ``--record`` on commit ``635344a`` coverage is 99.74% of lines and
99.38% of branches, and the main mutant draw catches 27 of 30 and 20 of 20
control mutants. The second draw (``signoff run signoff/eis_warp_1_2.toml
--only design,bench,coverage,mutants --seed 1 -j 3``) catches 30 of 30, with
two more proved equivalent, and 17 of 20 control mutants. Every survivor
lies in a line that release 1.2 did not change: the table request
synchronizer's reset in ``cfg_regs``, the fill schedule's row address
compare and the fill queues' age compare in the main draw, and the fill
queues' ``any_full``, the coordinate generator's ``advance`` and the
resampler's ``s3_strip_last`` among the control mutants. No new test was
written for them.

``make release-compare`` runs all twelve runs on release 1.1's RTL and on
this release's and requires equal logs and port records. This is the
evidence that the clock gates and the dropped bits keep the function, with
the gate probe above for the per-entry register files.
That comparison was release 1.2's. Release 2.0 compares with release 1.2,
as below.

Release 2.0
-----------

Release compare
~~~~~~~~~~~~~~~

Release 2.0 adds pipeline stages, so port activity may move in time but
must not change. ``make release-compare`` builds release 1.2's RTL (``rtl/``
of commit ``b0d5632`` in the order of that commit's ``design.json``; its
``eco/`` holds only bench patches, so none is applied) and this tree's RTL,
each with the bench of ``design.json`` and the port record, and runs all
twelve runs on both at the period of ``design.json`` (0.8 ns). The rules
are:

- Every run passes on both builds.
- Each port stream carries the same transfers in the same order. The
  streams are the read addresses with their lengths, the read beats with
  their last flags, the write addresses, the write beats with data, strobes
  and last flags, the write responses, ``frame_done``, the edges of both
  reset ports and the ring's output words.
- Cycle stamps may move. The order between two streams is not compared,
  because stages move them by different amounts.

The comparison exits with 1 on a transfer that differs in content or order,
and with 2 on a run that fails or cannot run. It writes ``moves.txt`` in
its run folder, with one row for each run and stream giving the number of
transfers and the first, last, smallest, largest and mean move of their
stamps (in ring cycles for the ring's streams), and a row for the end of
the run. On this tree, whose RTL is still release 1.2's, all twelve runs
pass and none of the 108 streams moved.

``make release-compare-bad`` takes a copy of this RTL whose output packer
splits write bursts at 2 KB instead of 4 KB
(``tests/cases/release_compare_bad``). Every run passes on it, but the
write addresses, beats and responses differ on five runs (strips, chroma,
edges, axi and row_queue), and the check requires exit code 1.

The bench places some events by time: the axi run's error responses and the
resets of the three reset runs. A change that only delays the engine then
lets these events meet other transfers. ``make release-compare-delay``,
which is not a check, shows it with a one-deep row queue: the eight other
runs pass with the same transfers, their ends moved by 731 to 8,275 cycles,
while axi, core_reset, ring_reset and both_resets differ in content. Stages
of a few cycles may do the same on those four runs, and each such
difference then has to be read run by run against the stages that moved
it.

Mutant survivors
~~~~~~~~~~~~~~~~

In the whole run with ``--record`` on commit ``f60b5ce`` the main draw
catches 27 of 30 and 20 of 20 control mutants. The second draw
(``signoff run signoff/eis_warp_2_0.toml --only mutants --seed 1``) catches
29 of 30, with two more proved equivalent, and 18 of 20 control mutants
(``-j 4``, 13 minutes). The retimed fill queues brought one new survivor
into each draw, both in the sequence registers. Every survivor of release
1.2's draws and of release 2.0's now has a test that fails with it or a
proof:

==========================================================  =========================================================
Survivor                                                    Answer
==========================================================  =========================================================
``table_request_sync.q`` stuck at 0 for ``table_seen``      ``tb/table_crossing_unit_tb.sv``: with one ring period
(``cfg_regs``, main draw, survivor 2)                       stretched to 20 to 21.75 core periods across a core
                                                            reset, the acknowledge rises while the macro does not yet
                                                            hold the requested word, in 6 of 1,424 stretched cases.
                                                            Case ``table_seen_never_set``. Steady ring clocks of 6.25
                                                            to 40 core periods never separate it, and all twelve runs
                                                            give the same port records (``make mutant-compare``).
Bit 2 of the clamped origin's next word stuck at 1 under    ``tb/window_addr_unit_tb.sv``: the second word of a row
``if (below)`` (``window_addr``, main draw, survivor 28     bank is not word ``wf+1`` in cycle 16. Case
when sign-off's analysis does not end in time)              ``window_addr_below_next_entry``.
Bit 7 of ``next_row`` forced to 1 in ``next_row >= 0``      Proved equivalent by ``make mutant-proofs``: with the
(``fill_schedule``, main draw, survivor 8)                  registers matched by name, all 678 next-state and output
                                                            functions of the module are equal. The proof fails its
                                                            bad input, bit 14 forced to 0 (40 unproven).
Queue 1's pop writes ``second_sequence`` of queue 0         ``tb/fill_queues_unit_tb.sv``: ``second_sequence_held``
(``fill_queues``, main draw, survivor 26)                   fails for queue 0 in cycle 102. Case
                                                            ``fill_queues_second_pop_index``.
A push into an empty queue 0 loads ``first_sequence``       ``tb/fill_queues_unit_tb.sv``: ``first_sequence_held``
with the queue's second number, the pop write's disable     fails for queue 0 in cycle 9. Case
inverted (``fill_queues``, second draw, survivor 29)        ``fill_queues_first_sequence_push``.
Age threshold 64 read as 96 (release 1.2's                  ``tb/fill_queues_unit_tb.sv``: no head in cycle 5,859
``older_popped``; in release 2.0 ``older_second`` and       (``older_second``) and 18,653 (``older_than_second``),
``older_than_second``)                                      where a word was eligible.
``any_full`` never set (``fill_queues``, second draw)       ``tb/fill_queues_unit_tb.sv``: no head in cycle 33, with
                                                            a full queue and no word on an idle bank.
``smp_valid`` stuck at 1 in ``!smp_valid || smp_ready``     ``tb/coord_gen_unit_tb.sv``: no sample is offered in 64
(``coord_gen``, second draw)                                cycles while ready is low (9 without the mutant).
``s3_strip_last`` loaded in every cycle (``resampler``,     ``tb/resampler_unit_tb.sv``: output sample 29 carries a
second draw)                                                strip end that its input did not have.
==========================================================  =========================================================

The two sequence register survivors only change which word the head takes
next. One queue's oldest word then carries a wrong age, so the age
comparison can present a younger word ahead of an older one, and the fill
writes reach the line cache in another order. Every word still goes to its
own entry, which is why all twelve runs pass. The module's own assertions
(``first_sequence_held``, ``second_sequence_held``) catch both in the unit
bench, and with the assertions left out of the build the bench's head
model catches them too (cycles 494 and 43). The sign-off command's mutant
runs take the design as synthesis reads it, without assertions, and
compare the ports only.

``make crossing-proofs`` runs a miter of ``cfg_regs`` and ``matrix_table``
against the same pair with the mutant, both clocks and resets free in one
global clock, with the row setup's runs of at most 16 table reads, the
resets' minimum length and the ring period as assumptions. With the ring
period bounded from below only, ABC's PDR found a trace in which
``reg_status`` differs at step 312. That trace has one ring period of 18.5
core periods and the others of 4.5 to 6, and bounded to 5 or 6 core edges
a ring period the proof was undecided after 45 minutes
(``runs/table_crossing_proof.rst``). The targets are not among the own
checks.

The table crossing's unit bench follows that trace. A ring period that
spans a whole core reset lets the ring's first synchronizer flop take the
acknowledge before the reset and its clearing after it, while the request
is still up. The ring then drops the request and reads its crossing idle
at once, and the core takes the write again after its reset. A table write
accepted at the next ring edge is seen by the core two ring periods after
the old request fell, and when a run of row setup reads holds the mutant's
repeated copy of the old word until then, that copy's done pulse raises
the acknowledge of the new write before its word is in the macro. This
needs the long period (at least the reset's 16 cycles and the three stages
of its synchronizer) followed by two short ones (together within the
16-cycle run of reads), so a ring clock of any steady rate cannot produce
it, and a ring clock that pauses or changes rate in the middle of a table
write can (``runs/table_seen_ring_clock.rst``).

The unit benches drive one unit from its ports. The fill queues' bench
holds the head register to the rule of the module, against a model of the
queues, over 200,000 cycles of random pushes and accepts with the reads
parked on one bank for up to 120 cycles: 28,720 heads come from a full
queue and 139 follow a pop with eligible heads 33 to 45 pushes apart,
which the bench requires. The coordinate generator's bench holds ready low
until each row's first sample is offered, and the resampler's bench passes
20,000 flat patches under random gaps and back-pressure and checks every
output's value and end bits in order. The window address bench holds every
sample to the request format (words ``wf`` and ``wf+1`` in each row bank, no
tap position past 8) over 64,277 samples, 81,255 of their bank words left
of the row's window. The table crossing bench runs ``cfg_regs`` and
``matrix_table`` with their reset synchronizers and checks, at every rise
of the core's table acknowledge, that the macro holds the staged word at
the staged index. It runs 300 table writes under core resets and row setup
reads at each of five steady ring periods (6.25, 20, 25, 32 and 40 core
periods), then 1,424 directed cases with one ring period stretched to 8 to
30 core periods, of which 128 let the second table write in at the ring's
single idle edge. ``make unit-benches`` runs the five in about 65 s, and
``make unit-benches-bad`` applies each mutant of
``tests/cases/unit_mutants``, ``tests/cases/unit_mutants_2_0`` and
``tests/cases/unit_mutants_2_1`` to a copy of its unit and requires its
bench to fail (9 of 9). Release 1.2's case ``fill_queues_age`` names a line that
the retimed fill queues no longer hold, so the list leaves it out and takes
its two release 2.0 forms. The sign-off command takes extra benches of the
top only, so these benches do not change its score, and it still lists
these mutants as survivors.

The argument that stood for ``table_seen`` before the table crossing
bench: with it never set, the core takes the table write in every cycle
while the synchronized request and the ring reset port are high. Every
take copies the same staging word and index, because the ring writes them
only while no request is up, so each pending write stores the data that
the first write stored, and the first write's done pulse sets the
acknowledge in the same cycle as before. A done pulse after the request
has fallen is ignored. The argument fails in one place: it takes the next
request to come only after the ring has seen the acknowledge fall, many
ring cycles after the old request fell. With a ring period stretched
across a core reset the ring sees the acknowledge fall from the reset
before the old request falls, and the next request can come within a run
of row setup reads, as above.

Row queue under a vertical downscale
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The case ``row_queue_downscale`` (written by
``model/gen_row_queue_cases.py``) runs Cb and Cr on a strip 24 samples wide
and 240 rows tall, where each chroma row needs 1.13 new source rows.
``make bench-queue-downscale`` adds its test to a copy of the bench, from
the patch in ``tests/cases/row_queue_downscale_test``, and binds in the row
queue probe and a profile of the occupancy by output row
(``tb/row_queue_profile.sv``). In both passes 37 records wait from output
row 32 to the end of the strip, and no row waits for its record. The run
requires a peak of 34 to 40, and the one-deep queue of ``make
bench-queue-downscale-bad`` fails it with a peak of 1 and a wait of 1,929
cycles.

The case does not reach the specification's 40. With the generator's
``--scale`` and the same bench, the largest occupancy was:

==========================  =============================================
Source rows per chroma row  Largest occupancy
==========================  =============================================
1.00                        37 after the strip start, falling to 18
1.10 to 1.13                37 to the end of the strip
1.15 and 1.17               36
1.20                        35
1.30                        32
1.50                        28
==========================  =============================================

The fill falls behind the row setup at 1.10 source rows a row in this
bench's memory, not at the derivation's 1.15, because it issues a chroma
row every 50.0 cycles rather than every 48. Over about 140 variants of the
case (1.06 to 1.16 source rows a row, strips of 8 to 24 chroma samples,
vertical and horizontal offsets) the largest occupancy was 38, reached on
narrow strips, where the coordinate generator runs furthest ahead of the
window stage. ``make bench-queue-downscale-narrow`` runs one of them, the
case ``row_queue_downscale_narrow`` (an 8-sample strip at 1.10 source rows
a row, from the generator's ``--width`` and ``--name``): 38 records wait
from output row 47 of each pass on, and the run requires a peak of 38 to
40. Its one-deep queue (``make bench-queue-downscale-narrow-bad``) fails
with a peak of 1 and a wait of 1,945 cycles.

Measured at the fill's record takes in these runs, the fill had three to
five rows in flight (three only where a row of the four outstanding bursts
is split at 4 KB), and the newest committed record lay at most two rows
past the row that the window stage worked on. With these, the bound comes
out at 40 again, from a different count than the specification's
(``runs/row_queue_downscale_bound.rst``). Neither of the two single records
between 38 and 40, a split row in flight at the take and a record committed
two rows ahead, came at the longest span in any run.

Release 2.1
-----------

Trial ECO
~~~~~~~~~

The trial metal-only ECO (Trial metal-only ECO: unexpected write responses)
drops a write response that no burst is waiting for from the packer's count
and reports it as ``write_error``. ``make bench-eco-trial`` adds the test
``eco_response`` to a copy of the bench, from the patch in
``tests/cases/eco_trial_response_test``, and builds it on this RTL and on a
copy with the trial's patch (``ECO_TRIAL_PATCH``). The test runs the
workload case with one extra OKAY response one cycle after the accepted
start, before the packer addresses its first burst, and then the same frame
again without it. The bench's own count of answered bursts takes only the
memory's responses, so ``frame_done`` is still checked against them.

==================  ===========================================================================
RTL                 Result
==================  ===========================================================================
This release        The count wraps to 63, no burst is addressed, and the frame is not done
                    after 1,410,720 cycles: BENCH FAIL, which the target requires
Trial patch         Both frames end in 33,330 cycles with the exact output; ``STATUS`` shows
                    ``write_error`` alone after the first and no flag after the second: BENCH PASS
==================  ===========================================================================

The target takes about 2.5 minutes, most of it the two builds. An extra
response while a burst is outstanding is not tested, since the trial
counts it in place of that burst's own.

Release 2.2
-----------

Ring clock
~~~~~~~~~~

The ring clock bench (``tb/ring_clock_unit_tb.sv``) holds the table write
crossing to the ring clock's range in the specification (Ring clock). It
runs ``cfg_regs`` and ``matrix_table`` with their reset synchronizers, like
the table crossing bench, and sets the core and ring periods, pauses of the
ring clock away from core resets, ring periods stretched across a core
reset, a speed-up of the ring some cycles after each core reset, ring
resets after a share of the table writes, and the gap between runs of row
setup reads, all from plusargs. Half of the core resets come right after a
ring edge that takes the acknowledge. It fails on three rules:

- the acknowledge rises only when the macro holds the staged word;
- when the ring reads the crossing idle, the table write that last returned
  done is in the macro, unless a ring reset met it in flight, which may
  complete or drop it;
- every core reset shows in ``STATUS`` bit 4 before the ring leaves it.

``make ring-clock`` runs 46 seeded runs inside the range, at one and at 15
core periods, at 1.3 ns and at 5 ns, with pauses of 1 us and with a
speed-up 24 cycles after each core reset, for both grades, and all pass.
``make ring-clock-bad`` runs 12 just beyond the bounds, and each fails as
its case names: early acknowledges at 0.8 core periods with ring resets,
unseen core resets at 17 core periods, lost words with pauses across a core
reset or a speed-up 2 or 4 cycles after it, and the table request mutant at
a steady 1.3 ns. The cases are in ``tests/cases/ring_clock/runs.json`` and
the results in ``runs/ring_clock_range.rst``.

With the range stated, the table request mutant (``table_seen`` never set)
is separated by a steady ring clock of 1.0 to 1.3 ns, inside the crossings'
range but below the 5 ns at which the ring domain is timed. The sign-off
command counts no unit bench, so it still lists the mutant as a survivor.

Proof of an ECO's netlist
~~~~~~~~~~~~~~~~~~~~~~~~~

``make eco-equivalence ECO_OUT=FOLDER`` proves the ECO's final netlist in
two parts. First, the next-state cone of each register that the patch
changed or added is cut out of the final netlist and out of the project's
synthesis of the patched RTL, down to the registers, ports and macros
around it, and the two sets of cones are proved equal output by output,
with the registers around them matched by name. Then the whole netlist is
proved against the patched RTL, as ``make equivalence-final`` proves a
release, on a copy whose used spare flops carry the instance names of the
registers that they hold. Without those names the proof ends undecided.
The target passes only when every point of both proofs is compared and
proved equal. A point that differs fails it with the register's name, and
so does an undecided one. The trial takes about a minute and a half on
four threads (3 cone outputs and 2,584 points of the whole netlist).

``make eco-equivalence-bad`` swaps two inputs of the first patched spare
gate whose function that changes (on the trial ``spare_031_ao22``, A1 and
B1) in a copy of the final netlist, and must fail naming the register
whose next state differs (``u_frame_ctrl.core_flags[3]``). The whole proof
on such a copy ends undecided rather than different, which is why the cones
are proved first.

Write-response guard
~~~~~~~~~~~~~~~~~~~~

Release 2.2 carries the trial's change in its RTL (commit ``6ee1a68``): a
write response that finds no burst waiting is left out of the packer's
count and sets ``write_error``. ``make bench-eco-trial`` builds the
bench with the test patches on this RTL and on a copy without the guard
(``tests/cases/response_unguarded``), which counts every response as
release 2.1 did. CI runs it.

==================  ===========================================================================
RTL                 ``eco_response`` (``make bench-eco-trial``)
==================  ===========================================================================
This RTL            Both frames end in 33,330 cycles with the exact output; ``STATUS`` shows
                    ``write_error`` alone after the first and no flag after the second:
                    BENCH PASS, which the target requires
Without the guard   The count wraps to 63, no burst is addressed, and the frame is not done
                    after 1,410,720 cycles: BENCH FAIL, which the target requires
==================  ===========================================================================

The test ``response_guard`` (``make bench-response-guard``, from the patch
in ``tests/cases/response_guard_test``, also in CI) places a stray response
at each meeting point that the design review names (Design review, Review
of the write-response guard). Each stray is driven on exactly one core
edge, and every frame is the workload case, checked word for word and
flag for flag. The bench's count of answered bursts takes only the
memory's responses, so each ``frame_done`` is still held to the last
burst's own response.

======================================================  ==============================================
Frame                                                   Result on this RTL
======================================================  ==============================================
Stray on the first address handshake                    ``write_error``; ``frame_done`` after the last
                                                        response
Stray 1, 2, 3 and 4 edges after the last response       ``write_error`` in each; ``frame_done`` on the
                                                        third edge after the last response in each
Two strays before any address (OKAY, SLVERR) and        ``write_error``
three on the edges after the last response
Stray on the edge of an accepted ``frame_start``        ``write_error`` in the new frame
Stray one edge before an accepted ``frame_start``       No flag in the new frame
Stray held through a 16-cycle core reset                Taken once, on the first edge with
                                                        ``axi_bready`` high; ``STATUS`` shows
                                                        ``write_error`` alone; the next committed
                                                        frame has no flag
Stray with the address channel stalled, first burst     ``write_error``
offered
Workload without strays                                 No flag
======================================================  ==============================================

All twelve frames end in 33,330 cycles with the exact output (BENCH PASS,
20 s of simulation). On the copy without the guard, the target's bad
input, the first stray is counted for the burst addressed on the same edge,
``frame_done`` comes with one burst unanswered and no flag, and a later
stray wraps the count, so the run fails. ``make bench-response-guard-mutants`` applies the
five mutants of the guard in ``tests/cases/response_guard_mutants`` to
copies of ``rtl/``, and ``response_guard`` fails with each (5 of 5):

==========================================  ==================================================
Mutant                                      First failure
==========================================  ==================================================
Compare without the pending response        No flag for the stray one edge after the last
(``pending_response``)                      response, then the count wraps and the frame hangs
Compare at least instead of above           ``frame_done`` with one burst unanswered
(``compare_or_equal``)
Every response counted                      ``frame_done`` with one burst unanswered, then a
(``count_every_response``)                  hang
Flag never set (``flag_never_set``)         No ``write_error`` after the first stray
Flag left out of ``write_error``            No ``write_error`` after the first stray
(``flag_not_joined``)
==========================================  ==================================================

No run of the sign-off bench drives a stray response, and its twelve-run
limit is reached, so a sign-off draw that hit one of these lines would leave
a survivor that only these targets answer. The coverage check does not see
the guard either, since its lines are executed in every cycle and it has no
branch.

The test ``response_early`` (``make bench-response-early``) is the failing
case of the review's open finding: a stray while every addressed burst
still has data to send, once with the data channel stalled on the first
burst (four bursts addressed) and once during the last burst's data. On
this RTL each frame keeps the exact output and ends with ``write_error``,
but ``frame_done`` comes with one burst unanswered, 33,322 cycles after the
start instead of 33,330, and the run fails. A third frame repeats the
last case with responses 40 cycles after the last beat, and a fourth
starts at once after its ``frame_done``. The late response then lands 33
cycles into the fourth frame, after the packer has addressed its first
four bursts, and is counted for one of them, so the fourth frame also ends
one response early and shows ``write_error`` with no stray of its own. On a
private copy of the RTL whose compare also subtracts the bursts still
sending data (the review's proposal) all four frames pass, and so do
``response_guard``, ``eco_response`` and the twelve runs of the sign-off
bench. The target is not among the
own checks or in CI until the RTL is mended.

Coverage and mutants
~~~~~~~~~~~~~~~~~~~~

Both draws ran on this RTL with the bench of ``design.json``, with
``-j 4``, 10 minutes each:

.. code-block:: text

   signoff run signoff/eis_warp_2_1.toml --only bench,coverage,mutants -j 4 --out build/signoff/mut_main
   signoff run signoff/eis_warp_2_1.toml --only bench,coverage,mutants --seed 1 -j 4 --out build/signoff/mut_main_seed1

=================  =================  ============================  ===========================
Run                Coverage           All modules (26 needed)       Control logic (14 needed)
=================  =================  ============================  ===========================
Main draw          99.7% of lines,    27 of 30                      20 of 20
                   99.4% of branches
``--seed 1``       the same           29 of 30, 2 more proved       18 of 20
                                      equivalent
=================  =================  ============================  ===========================

The twelve runs pass, taking 51 s and 44 s in all in the two runs (the
command notes that more than 40 s slows its gate and mutant runs), and the
workload gives 0.9831 samples per cycle. Neither draw took a mutant from the guard, and
the survivors are those of release 2.1's draws. Each already has its
answer, and each answer was run again on this RTL (``make unit-benches``
5 of 5, ``make unit-benches-bad`` 9 of 9 mutants caught, ``make
mutant-proofs`` 678 of 678 functions proved and its bad input 40
unproven):

==========================================================  =========================================================
Survivor                                                    Answer
==========================================================  =========================================================
``table_request_sync.q`` stuck at 0 for ``table_seen``      Unit mutant ``table_seen_never_set``: the table crossing
(``cfg_regs``, main draw, 2)                                bench sees an acknowledge while word 41 does not yet
                                                            hold the staged data
Bit 7 of ``next_row`` forced in ``next_row >= 0``           Proved equivalent (``row_address_compare``)
(``fill_schedule``, main draw, 8)
Write address bit 0 of ``second_sequence`` inverted         Unit mutant ``fill_queues_second_pop_index``: the
(``fill_queues``, main draw, 26)                            sequence assertion of queue 0 fails
Constant bit 0 inverted in ``first_sequence[q] <=           Unit mutant ``fill_queues_first_sequence_push``: the
push_sequence`` (``fill_queues``, second draw, 29)          sequence assertion of queue 0 fails
``smp_valid`` stuck at 1 in ``!smp_valid``                  Unit mutant ``coord_gen_advance``: no sample offered in
(``coord_gen``, second draw, control, 98)                   64 cycles while ready was low
``advance`` stuck at 1 for ``s3_strip_last``                Unit mutant ``resampler_strip_last``: output sample 29
(``resampler``, second draw, control, 99)                   carries a strip end
==========================================================  =========================================================

Not run: gate-level and four-state runs of the new tests, and the new tests
on the ECO's netlist.

Release 2.3
-----------

Write-response count
~~~~~~~~~~~~~~~~~~~~

Release 2.3 takes a burst as waiting for its response only once its last
beat has been transferred. ``make bench-response-early`` runs the test
``response_early`` (from the patch in ``tests/cases/response_guard_test``)
on this RTL. It is an own check of ``make signoff`` and runs in CI. Its
first frames are the workload case: a stray on a stalled first burst, one
during the last burst's data, and the same with responses 40 cycles after
the last beat and the next frame started at once. The later frames run
``tests/cases/narrow_4k`` (64 x 160 output samples with the Y, Cb and Cr
passes and an output stride of 144 bytes, so six rows are split at 4 KB
and the frame has 326 bursts; written by ``model/gen_response_cases.py``)
with the data channel always ready and each response 60 cycles after its
burst's last beat. Every frame is checked word for word, its
``frame_done`` against the bench's own count of the memory's responses,
and its flags.

==================================================  ===================================  ==================================
Frame                                               This RTL                             Bad input
==================================================  ===================================  ==================================
Stray on a stalled first burst (workload)           ``frame_done`` after all responses,  ``frame_done`` with one burst
                                                    ``write_error``                      unanswered
Stray during the last burst's data                  the same                             the same
The same with slow responses, next frame at once    the same, next frame without flag    the same, and ``write_error`` in
                                                                                         the next frame too
``narrow_4k``, stray 14 edges after the start,      ``frame_done`` after 326 responses,  the same as this RTL
four bursts addressed and no beat sent              ``write_error``
The same stray, later responses 4,000 cycles late   the same                             ``frame_done`` after 325 of 326
Stray while a Cr burst's last beat is held by       the same                             ``frame_done`` after 325 of 326
``axi_wready`` (five bursts addressed, not sent)
==================================================  ===================================  ==================================

``make bench-response-early-bad`` builds two copies: the compare of
release 2.2, which takes every addressed burst as waiting, and one that
leaves out the held last beat (``tests/cases/response_early_bad``). The
test must fail on each with a frame that ends early, and does. The run
takes 10 s on this RTL and each build about a minute.

The fault's own frame (the stray 14 edges after the start, responses 60
cycles after the last beat) does not separate the two compares in this
bench. On release 2.2's compare the stray is counted, but at the change
from the Cb to the Cr pass the count reaches zero one response early, so
the last Cb response finds no burst counted and is flagged and dropped,
and the count is right again. ``frame_done`` of that case also waits for
the fill's last reads, about 1,800 cycles after the last response. The
frame therefore ends after all 326 responses with ``write_error`` on both
compares, and only the frames with slow responses after the stray fail on
the old one. The case was written from the interface, but this reason was
found with a debug build that printed the packer's count, and the mended
RTL lines had been read before the case was written.

AXI valids in reset
~~~~~~~~~~~~~~~~~~~

``make bench-valids-reset`` runs the test ``valids_reset`` (from the patch
in ``tests/cases/valids_reset_test``, applied after the others) in three
rounds, one for each of ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid``.
In each, its ready is held low during a frame until the valid has been 1
for eight edges. ``core_rst_n`` then falls 0.4 of a period after an edge
and stays low for 20 edges, and all three valids must be 0 at 0.2 of a
period after the fall and at every edge while the port is low. After the
release the bench commits again and the next frame must be exact with no
flag. All three rounds pass in 1.7 s. ``make bench-valids-reset-bad``
builds three copies, each with one valid's gate taken out
(``tests/cases/valids_reset_bad``), and the test must fail on each naming
that valid, which it does. On those copies each valid is 1 before the
first edge after the fall and clears only after the fourth edge. Both
targets are own checks and run in CI.

The RTL also asserts that the three valid registers are 0 at every rise of
``core_rst_n``, which the functional constraints take for granted on the
port-to-valid paths, and that ``core_rst_n`` does not change during scan
shift, which the shift constraints take for granted. Every run of the
sign-off bench and of the project's benches checks both.

What is not covered. The simulations have no delays, so a glitch on the
gated valids is not seen. ``axi_rready``, ``axi_bready`` and
``frame_done`` still fall three edges after the port, which the port
monitor checks from the fourth edge and AXI4 allows. The case
``narrow_4k`` is written by its own generator, which the model's test of
current cases does not run, as for the row queue cases.
