Models of the line cache protocols
==================================

Two protocols of the line cache carry the block's correctness: the messages
that fill, read and retire rows of the window, and the bank grant that shares
the sixteen macros between the window reads and the fill. Both are checked
as Murphi models with the Rumur model checker before their RTL is written.
``formal/window.m`` is a model of messages, in which every unit acts in any
order. ``formal/grant.m`` is a model of cycles, in which one rule is one core
clock. Both are run by ``make model`` (the fragment ``formal/model.mk``),
which generates each verifier, compiles it with ``-O2 -mcx16``, runs it for
at most 300 s and fails on any error, deadlock, failed property or time-out.
Products and logs go to ``build/formal/``. The target runs outside CI.

Both models are cut down to the smallest sizes at which requests still
collide. The rules are those of the specification, sections Window and Bank
grant and replay. Where the specification leaves a choice open, the model
takes one, and the choices are listed below.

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
