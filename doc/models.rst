Models of the line cache protocols
==================================

Two protocols of the line cache carry the block's correctness: the messages
that fill, read and retire rows of the window, and the bank grant that shares
the sixteen macros between the window reads and the fill. Both are checked
as Murphi models with the Rumur model checker before their RTL is written.
``formal/window.m`` is a model of messages, in which every unit acts in any
order. ``formal/grant.m`` is a model of cycles, in which one rule is one core
clock. Release 1.1 adds ``formal/row_queue.m``, a model of the waits around
the row information queue. All three are run by ``make model`` (the fragment
``formal/model.mk``), which generates each verifier, compiles it with
``-O2 -mcx16``, runs it for at most 300 s and fails on any error, deadlock,
failed property, missed cover or time-out.
Products and logs go to ``build/formal/``. The target runs outside CI.

The window and grant models are cut down to the smallest sizes at which
requests still collide. The rules are those of the specification, sections
Window and Bank grant and replay. Where the specification leaves a choice
open, the model takes one, and the choices are listed below.

Window model
------------

The model contains the row setup, the coordinate generator, the window
address stage, the samples in flight, the fill with its bursts and column
bank queues, the cache slots with their written words, the residency level,
the retire level, and the frame control's strip end and ``strip_go``. The
row setup hands each row record to the fill and the coordinate generator
together, and may run at most two records ahead of the coordinate
generator. It chooses every top sequence that the specification allows:
any first row, and each later row at the same top or lower by up to
``SLOTS + D`` rows, so that one step can skip a whole window. Each sample
reads a clamped tap range of one or two rows inside ``top(v)`` to
``top(v) + D``.

The receiving side of every message checks that its state expects it. A
write into a free slot, into a slot that holds another row, or of a word
already written, is an error. So is an origin out of row order, a slot taken
while a sample in flight may still read a row in it, a read of a row that is
not resident or of a slot holding another row, a sample completing out of
order, a retire level that moves up, and a ``strip_go`` with samples in
flight.

=====================  ===========  ==========  ==============================================
Size                   Block        Model       Note
=====================  ===========  ==========  ==============================================
Row slots              128          4           slot ``y mod 4``
Words a row            32           2           one per column bank queue
``D``                  48           1           window rows ``top(v)`` to ``top(v) + 1``
Tap rows a sample      4            1 or 2      after clamping
Output rows a strip    up to 2160   3           two steps of the top sequence
Samples a row          128          1           two rows can be in flight together
Samples in flight      4            2
Bursts outstanding     4            2
Queue depth            free         2
Strips                 many         2           the model then starts again at strip 0
Largest top step       free         5           ``SLOTS + D``
=====================  ===========  ==========  ==============================================

Properties
~~~~~~~~~~

============  ==========================================================================
Kind          Checked as
============  ==========================================================================
Ownership     A slot holds one row. It is taken only from the row 4 below, and never
              while a sample in flight has a tap row in it. Every tap row of every
              sample in flight stays resident in its slot in every state, so a replay
              that reads again is covered too.
Data          A read finds its row in the slot, with every word written.
Order         Origins, and so rows, start in increasing order from ``top(0)``. The
              residency level passes rows in order. Samples complete in order.
              ``top`` never moves up within a strip.
Deadlock      Deadlock detection, and the liveness property that from every state
              the end of the second strip can be reached, so every strip ends for
              every top sequence.
============  ==========================================================================

Decisions
~~~~~~~~~

The fill may take the slot of row ``y`` only when ``y - 128 < retire`` and
also ``y - 128 < resident_end``, so the row that leaves has been counted as
resident. Without the second condition the first model deadlocked (see
Findings). At full size the condition always holds, because the fill has at
most four bursts and its queues in flight, about five rows. The RTL should
still assert it.

Before the first sample of a strip reaches the window address stage,
``retire`` is the strip's first row ``top(0)``. Afterwards, while no sample
is in flight, it keeps its last value, which is a safe bound because ``top``
never moves up. The specification defines ``retire`` only while a sample is
in flight.

The fill is idle for the strip change (``fill_idle``) only when it has
fetched every row up to ``top(last) + D``, has no burst outstanding and its
repack and write queues are empty. Once raised, the level stays until
``strip_go``.

Findings
~~~~~~~~

Each finding below is a counterexample trace, which was fixed in the model
by the decision above it.

**Fill idle with writes still queued.** With ``fill_idle`` meaning only that
no burst is outstanding, a write lands in a freed slot ("write into a free
slot"). In the trace the tops of strip 0 are 1, 6 and 6. The last output row
reads only row 6, so its samples finish while the fill may still fetch row
7 (``top(2) + D``). The frame control sees no burst outstanding and ends the
strip. The fill starts row 7 before ``strip_go`` arrives, and the first word
of row 7 is written after every slot has been freed. A word still queued when
the last burst ends does the same. At full size the stale word takes a slot
of the next strip and counts towards that row's residency.

**No retire limit at a strip start.** If the fill sees no limit before the
first sample arrives, the tops 0 and 3 let it fetch rows 0 to 4 at once.
Row 4 takes the slot of row 0, and the first sample, reading row 0, passes
the residency check and reads row 4 ("tap rows of samples in flight stay
resident").

**Slot reuse ahead of the residency level.** In the first model the fill
took a slot once its old row was completely written. With tops 0, 4 and 4,
row 5 took the slot of row 1 before the residency level had passed row 1.
The level then never passed row 1, and the sample of output row 1, needing
row 4, waited forever (a deadlock).

Grant model
-----------

The model has one rule, the core cycle. Its parameters are what the
neighbours do in that cycle. The window address stage may offer a new sample
with any column pair, the fill's repack may deliver its next word, and the
resampler may take a sample from its input buffer. Inside the cycle the
model follows the specification, section Bank grant and replay. The replay
buffer presents its oldest sample not yet granted. The grant compares that
sample's reads (words in column banks ``c`` and ``c + 1`` in every row bank)
with the registered fill head. Reads win, unless the head is forced, which
means that its queue is full. A granted sample moves through the macro read
and tap select stages to the resampler. The fill head for the next cycle is
registered from the column banks that this cycle's granted reads used.

A run is seven samples and eight fill words (two rows of four words, word
``w`` in column bank ``w mod 4``). When all are done the model starts again,
so that every state has a successor.

=====================  ===========  ==========  ==============================================
Size                   Block        Model       Note
=====================  ===========  ==========  ==============================================
Row banks              4            2
Column banks           4            4           two used by a sample, two idle
Macros read a sample   8            4           distinct macros
Fill queues            4            4           one per column bank, 2 deep
Replay buffer          4            4
Resampler buffer       free         4
Pipeline stages        4            4           address, grant, macro read, tap select
Samples a run          endless      7
Fill words a run       endless      8
=====================  ===========  ==========  ==============================================

Properties
~~~~~~~~~~

=============  =========================================================================
Kind           Checked as
=============  =========================================================================
Ownership      No macro has two accesses in a cycle.
Data           The written head is its queue's oldest word. No fill word is written
               twice, and none is lost at the end of a run.
Order          Samples reach the resampler in order, each once. The replay buffer holds
               consecutive samples, the granted ones first, and its oldest entry is
               the sample that leaves the tap select stage. The resampler buffer never
               overflows.
Progress       A forced head is written in its cycle. Whatever the reads do, no two
               cycles running begin with a full queue and write none. No three cycles pass
               without progress (a granted read, a fill write or a delivered sample)
               while work waits and the resampler has room.
Deadlock       Deadlock detection, and the liveness property that from every state a
               state can be reached where every sample is delivered and every word
               written.
=============  =========================================================================

Decisions
~~~~~~~~~

A refusal is registered, because no stall crosses from the grant to another
unit in the same cycle. The sample presented in the cycle after a refusal is
squashed, and the replay pointer goes back to the refused sample, which is
presented again two cycles after it was refused. The four entries of the
replay buffer are then the samples in tap select and macro read, the refused
one and the squashed one. A refused sample makes none of its reads, so the
idle column banks of that cycle are all four.

The resampler's input buffer has four entries. The replay buffer presents a
sample only while the granted samples that have not yet been delivered,
together with the samples in the buffer, number fewer than four. A granted
sample therefore always finds room, and nothing stalls inside the read
pipeline.

A full queue is presented as the head, forced, ahead of the rule of idle
column banks. Among several full queues the oldest word goes first (see
Findings).

Findings
~~~~~~~~

**A full queue can wait for as long as the reads use its column bank.** With
the specification's head rule alone, a queue is presented only when the
previous cycle's reads left its column bank idle. In the trace every sample
reads column banks 0 and 1. Words 0 and 1 arrive but are never presented,
and the queue of bank 0 fills when word 4 arrives. It then waits with no
head presented until the samples pause ("full fill queue not written"). With
a steady stream on one column pair, the queue never becomes the head, so it
is never forced. The fill stops taking beats behind it, and the other queues
run dry. This stream is the ordinary case whenever the source moves less
than a word per output sample, as with a zoom or a matrix with ``a`` near
zero. In the full block the fill recovers only when a sample waits for a row
that is not yet resident. The fix is to present a full queue first, forced,
whatever the previous cycle's reads did. The full flags are registers, so
the head choice stays a registered decision.

A mutant without the squash cycle fails within seven cycles, which shows
that the order checks catch a replay that lets a younger sample through.

Row information queue model
---------------------------

Release 1.1 puts a queue of ``ROW_QUEUE_DEPTH`` row information records
(48 by default) in the row setup, so that the fill can build its lead at a
strip start while the coordinate generator goes on with later rows. Four
units then wait on each other. The row setup waits for room in the queue and
for the coordinate generator to take its row record, the fill waits for
records and for free slots, and the window waits for resident rows.
``formal/row_queue.m`` is a model of messages, like the window model, which
checks that these waits never close into a loop at any depth from 1 to 48,
across a strip change that is also a pass change. The queue is described in
the specification, section Row information queue. The model was written
after the ECO's RTL and follows it: ``row_setup`` with the queue, the record
intake and row schedule of ``fill_schedule``, the record buffer of
``coord_gen``, the retire row of ``window_addr`` and the strip end of
``frame_ctrl``.

The row setup commits row ``v`` only while the queue is not full. The commit
writes ``top(v)`` and the last-row bit into the queue and offers the row
record to the coordinate generator. The row setup starts row ``v + 1`` once
the coordinate generator has taken the record into its one-entry buffer. The
coordinate generator moves the buffered record into stepping when the row
before has been stepped, so two output rows can have samples on their way to
the window. The window finishes its oldest row once every tap row of it is
resident, and the top of that row is the retire row. The fill takes the head
of the queue whenever its record buffer is empty. The buffered record becomes
current at the strip start, and later once the fill has fetched every row up
to ``top(current) + 48`` and the current record is not the last. Rows are
fetched in order from ``top(0)``, each once ``y - 128`` lies below both the
retire row (never less than ``top(0)``) and ``resident_end``. The strip ends
when every output row has finished, the fill is idle and every fetched row
is resident. ``strip_go`` then restarts the row setup, the fill and the
window.

=============================  ============  ==========  ====================================
Size                           Block         Model       Note
=============================  ============  ==========  ====================================
Queue depth                    48            1 to 48     one model a depth, set by make
``D``                          48            48
Row slots                      128           128
Output rows a strip            up to 2160    51 or 26    luma strip, then chroma strip
Strips a frame                 many          2           the second starts the Cb pass
Output rows in flight          2 or more     2           coordinate generator to window
Rows fetched, not yet written  several       up to 2     four bursts and the write queues
Footprint below ``top(v)``     4 to 48       4 or 48     48 once the taps are clamped
=============================  ============  ==========  ====================================

Rows are numbered from the strip's first row, so ``top(0) = 0``. At each
``strip_go`` the model picks one of four top sequences for the strip: a zoom
(``top(v) = v div 4``, steps of 0 and 1), unit scale (``v``), a downscale by
two (``2v``) and a jump (0, 40, 80, then 120 for every later row), which
brings a fetch up against the retire row. Steps chosen row by row would put
up to 48 different tops into the queue, and the state count with them. The
luma strip has 51 rows, the fewest with which a queue of 48 fills behind the
current and the buffered record (records 0 to 49 committed) and then holds
the row setup at row 50. The chroma strip has 26 rows, fewer than every
depth from 27 up, so that the whole strip can sit in the queue. For this protocol a
pass change is a strip change in which only the row count changes. A strip
change inside a pass is the same transition, and so is the start of the next
frame, which follows the chroma strip.

Each output row is narrow (tap rows up to ``top(v) + 4``) or wide (up to
``top(v) + 48``, the whole window, as when the taps are clamped), chosen when
the coordinate generator starts it. The two cover every footprint between
them, because the footprint only sets the level that the row's finish waits
for. A row that can finish with a wider footprint can finish at the same
moment as a narrow one, and a row that is stuck with a narrower footprint is
stuck as a wide one too.

Properties
~~~~~~~~~~

============  ==========================================================================
Kind          Checked as
============  ==========================================================================
Order         The queue holds the strip's next records, oldest first. The fill and the
              coordinate generator take every record in row order, and the fill never
              takes a record of another strip.
Queue         The count stays within the depth. The queue and the fill's record
              buffer are empty whenever no strip is running, and ``strip_go`` finds
              the queue, both record buffers and the row setup empty or idle.
Ownership     A fetch never takes the slot of a row that an unfinished output row may
              still read. No output row finishes on rows below the fill's first row,
              which the fill never fetched.
Progress      Deadlock detection. Every rule but the frame start raises a progress
              measure (a rule that does not is an error), so no run can go round a
              loop inside a frame, and with no deadlock every run reaches the frame
              end.
Reach         Four covers, each an error if never hit: the row setup held by a full
              queue, the fill waiting for a record, a fetch held by the retire row,
              and the end of the chroma strip.
============  ==========================================================================

The progress measure replaces Rumur's liveness property, which needs a
separate pass over the states. At depth 48 a run with the liveness property
took 252 s, of which about 230 s went to that pass. At that rate the 48
runs would take about two hours.

Planted fault
~~~~~~~~~~~~~

With ``STALE_TOP`` true the row setup writes the queue entry from its
``top`` register, which the same commit updates, instead of from
``top_next``.
This is the natural slip when a queue replaces a register that was read
after the commit. ``make model-bad`` builds the model at depth 48 with the
fault and passes only when the verifier exits with status 1 and names either
a deadlock or "output row read rows that the fill never fetched". It runs on
one thread, so the same counterexample comes first every time::

   The following is the error trace for the error:

           output row read rows that the fill never fetched

   1 error(s) found.
   1828712 states, 6131706 rules fired in 48s.

In this trace the luma strip takes the zoom tops 0 to 12. The first entry of
the chroma strip carries 12, the last top of the luma strip, so the fill
starts the strip at row 12 and sets ``resident_end`` there. Output row 0,
which needs rows 0 to 4, finishes at once on rows that were never fetched.
The RTL would then read the old strip's rows from the slots, which gives a
wrong picture and no hang. A run of the same model on four threads found the
other outcome first, a deadlock
after 972,448 states: the strip steps by two, its last output row is wide
and needs rows up to 148, but the last entry carries top 98 instead of 100,
so the fill stops at row 146. Inside a strip the stale tops only shorten
the fill's last limit, by the strip's last step. A last row inside the
44-row envelope does not notice while that step is 4 rows or less, but a row
whose taps are clamped to the whole window waits for the missing rows.

Two more faults were tried by hand on copies of the model. A slot bound taken
from the current record's top instead of the retire row is caught at depths 1
and 48 ("slot reused while an unfinished output row may read its row", on
the jump tops). A fill that takes a record only from a full queue deadlocks
at depth 48 within 85 states, before its first fetch. At depth 1 it is the
same as the correct rule.

Findings
~~~~~~~~

No depth from 1 to 48 gives a deadlock, a failed property or a missed
cover. The points below are where the RTL differs from a plain reading of
the protocol, or where its safety rests on an argument rather than a check
in the RTL.

**The coordinate generator takes a record one row early.** Its one-entry
buffer takes record ``v`` when row ``v - 1`` starts stepping, not when it
ends. With the samples still on their way to the window, the row setup can
have committed up to three records beyond the window's oldest row, and the
fill's current record can be as far ahead. On the jump tops this puts the
fill's limit more than 128 rows past the retire row, and the fetch waits for
the window. It cannot wait forever, because the rows that the window needs
lie below the rows that the fill is held at.

**A strip start clears neither the queue nor the coordinate generator's
buffer.** Only a reset clears the queue, and ``strip_go`` drops the fill's
buffered record without a check. That the queue is empty at every strip start follows from the order
of events: the frame control waits for the last output row and the idle
fill, the row setup is idle after the last record, and the last record is
the newest in the queue. The model checks it as an invariant. A later change
that lets the row setup start the next strip before ``strip_go`` would break
it.

**The fill's bounds are registered.** ``retire_held``, ``resident_held`` and
``slot_bound`` trail their sources by up to two cycles. Inside a strip both
sources only grow, so a late bound is a lower one. At a strip start the
retire row drops to ``NO_ROW`` and ``resident_end`` to -8192, and the fill
spends more than two cycles in the record intake and the multiply before its
first fetch. The model therefore leaves the registers out.

**A full queue of 48 needs a zoom.** The row setup waits for the
coordinate generator on every row, so the queue fills only when the fill's current record
lags the window by the depth. At depth 48 only the zoom tops fill it. On
copies of the model held to one top sequence, the count reaches 47 at unit
scale and 25 at a downscale by two. The specification estimates about
``D - 4 = 44`` waiting records for one source row per output row with a slow
memory. The model's 47 also counts the row in flight behind the oldest, the
record waiting in the coordinate generator and the one committed behind it,
so at unit scale a queue of 48 has one entry to spare.

What it leaves out
~~~~~~~~~~~~~~~~~~

The model has no cycles, so it has no schedule of the row setup, no divider
in the fill's record intake and no multiply. Every delay is an interleaving.
It has no matrices: tops follow the four sequences above, and each output row
is narrow or wide. It has no slots, words or bursts, only the fetch pointer
and the residency level, which passes fetched rows in order and at most two
behind the fetch. The RTL can have four bursts outstanding and more rows in
its write queues. The residency term of the slot bound is then still 128 rows
away, so the limit gates nothing else. Output rows finish in order at the
window, with at most two in flight. Resets are not modelled, and neither is
the bound of 56 cycles on a row's wait for its record, which is a matter of
cycles.

Two of these limits were raised once, at depth 48, on copies of the model
made with ``sed``. With four rows fetched ahead the run has 5,401,008 states
and passes in 44 s. With three output rows in flight it has 7,073,110 states
and passes in 53 s. ``make model`` keeps two of each, so that the 48 runs
with their compiles took 11 and 14 minutes in the two runs below.

Results
~~~~~~~

The model passes at every depth. The figures below come from
``make model MODEL_THREADS=4``, which ran all three models in 16 min 53 s,
with the window and grant models at the state counts of Results below
(3,675,946 in 85 s and 234,076 in 96 s). The times are the verifier's own
and vary with the load on the machine. An earlier run of the same model,
which differed only in two comments, gave the same state counts in
13 min 43 s.

=====  ==========  ====  =====  ==========  ====  =====  ==========  ====  =====  ==========  ====
Depth  States      Time  Depth  States      Time  Depth  States      Time  Depth  States      Time
=====  ==========  ====  =====  ==========  ====  =====  ==========  ====  =====  ==========  ====
1         309,613   1 s  13      1,843,737   8 s  25      2,768,907  18 s  37      3,110,791  20 s
2         478,017   2 s  14      1,944,993   8 s  26      2,802,565  17 s  38      3,133,261  22 s
3         632,659   2 s  15      2,042,715  10 s  27      2,835,154  17 s  39      3,154,762  22 s
4         772,935   3 s  16      2,137,023  11 s  28      2,866,876  19 s  40      3,175,396  21 s
5         906,249   3 s  17      2,227,809  11 s  29      2,897,719  20 s  41      3,195,143  23 s
6       1,035,729   3 s  18      2,314,953  12 s  30      2,927,581  18 s  42      3,213,860  23 s
7       1,161,675   5 s  19      2,398,563  13 s  31      2,956,474  20 s  43      3,231,461  22 s
8       1,284,207   5 s  20      2,478,660  15 s  32      2,984,500  19 s  44      3,247,936  22 s
9       1,403,217   5 s  21      2,554,617  15 s  33      3,011,647  20 s  45      3,263,278  24 s
10      1,518,585   6 s  22      2,621,719  15 s  34      3,037,813  22 s  46      3,277,579  26 s
11      1,630,419   7 s  23      2,678,414  17 s  35      3,063,010  21 s  47      3,287,768  25 s
12      1,738,839   8 s  24      2,728,289  15 s  36      3,087,340  23 s  48      3,293,894  27 s
=====  ==========  ====  =====  ==========  ====  =====  ==========  ====  =====  ==========  ====

What the models leave out
-------------------------

The window model has no sample values, column origins or horizontal clamp,
and no row or column banks. A slot stands for a row's 32 places. Its reads
happen at any time while the sample is in flight, so it does not model the
grant. A pass change is the same as a strip change, and resets are not
modelled. The grant model has no rows and no residency. Its samples read
rows that are taken to be resident, and the window address stage is its
environment. Its runs are finite and repeat, and burst splitting and AXI
timing enter only as the cycles in which a fill word arrives. Neither model
has core or ring resets.

Tests from the counterexamples
------------------------------

Each counterexample is a scenario for the top-level testbench.

=============================  ==================================================================
Test                           Scenario and check
=============================  ==================================================================
``strip_end_prefetch``         Two strips of the identity matrix, in which the fill runs 44 rows
                               ahead of the taps, so it still fetches rows up to
                               ``top(last) + 48`` near the strip end. The read data of the last
                               two bursts of each strip is delayed by 300 cycles, and
                               ``axi_arready`` is held low for 20 cycles when the count of
                               outstanding bursts falls to zero. ``strip_go`` must not come
                               before the fill's queues are empty, no cache write after
                               ``strip_go`` may carry a row of the old strip, and the second
                               strip's output must match the model.
``strip_start_retire``         Row records with tops 0, 40 and 80 at a strip start, so that
                               ``top(2) + 48`` lies past ``top(0) + 128``. The records are driven
                               at the fill's row record input, because ``e`` is at most 8 and
                               only a perspective term near the clamp of ``W`` makes such steps.
                               The first sample reaches the window address stage 200 cycles
                               after the records. Row ``top(0) + 128`` must not be fetched before
                               output row 0 has retired.
``slot_reuse_residency``       In every run, the testbench asserts ``y - 128 < resident_end``
                               and ``y - 128 < retire_row`` at each fetch of row ``y``.
``full_queue_forced``          One strip at a horizontal zoom of 4 (``a`` = 0.25) and one with
                               ``a`` = 0, so the reads stay on one column pair for 24 cycles or
                               more. No fill queue may stay full for two cycles without a write,
                               the forced-win count must be non-zero, and the output must match
                               the model, with no sample lost or repeated.
``replay_squash``              The strips of ``full_queue_forced`` with random read latency and
                               random ``axi_wready``, so that refusals come close together,
                               including one at a replayed sample. Output order and count must
                               match the model.
=============================  ==================================================================

Results
-------

Both models pass with the decisions above. Both were run by
``make -f formal/model.mk model`` from the repository root, with 8 threads,
which took 4 min 41 s in all.

========  ==========  ===========  ========  ========================================
Model     States      Rules fired  Time      Result
========  ==========  ===========  ========  ========================================
window    3,675,946   15,497,872   154 s     no error, liveness proved
grant     234,076     7,490,277    119 s     no error, liveness proved
========  ==========  ===========  ========  ========================================

Each finding was reproduced by setting the constant of its rule in the model
(``IDLE_WAITS_FOR_WRITES``, ``START_RETIRE_AT_TOP`` and ``FULL_QUEUE_FIRST``
set to false). The counterexamples came within two seconds, after 207,110,
36,550 and 73,899 states. Most of each run's time goes to Rumur's final
liveness pass, which is single-threaded. At two samples a row the window
model reaches 11.6 million states in 61 s, but its liveness pass does not
end within five minutes, so the model keeps one sample a row.
