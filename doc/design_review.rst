Design review
=============

The plan was reviewed by reading, against the requirements, before the
design started, and a second reading of the plan produced five more cases.
Each row gives the failing case, its severity, the change that the
specification made and the test or run that covers it. Bench runs are named
as in the verification plan.

.. list-table::
   :header-rows: 1
   :widths: 36 8 32 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A single in-order fill head loses about ten writes per output row to
       busy banks at 5 degrees, and each forced write costs a replay, which
       brings the workload down to about 0.85 samples per cycle.
     - high
     - One write queue per column bank. The head is the oldest word whose
       column bank the last cycle's reads left idle; a forced win only when
       a queue is full.
     - ``workload`` (0.96 samples per cycle, no refused sample); grant model.
   * - After strip 0 of a 2160-row frame a slot still holds row 2048. Strip 1
       starts at row 0, which never lies above 2048, so the slot is never
       freed and the frame hangs. The same happens at a pass change.
     - high
     - The read pipeline drains at each strip and pass end and every slot is
       freed. The first-row rule applies within a strip.
     - ``strips``; window model across a strip change.
   * - Row origins need row-setup results up to 127 sin(theta) + 2 rows ahead.
       Queuing that many row records costs thousands of flops, and a short
       queue makes the fill, the coordinate generator and the row setup wait
       on each other.
     - high
     - Each source row takes its origin from one reference output row, the
       first whose first row plus 48 reaches it. The row setup runs about
       two rows ahead. The envelope is derived from the 48-row distance.
     - ``workload``; ``envelope`` (15 degrees without flags).
   * - Bursts cross 4 KB boundaries. With a 3,840-byte chroma stride a
       512-byte output segment of row 1 spans bytes 3,840 to 4,351.
     - high
     - The fill and the packer split bursts at 4 KB.
     - ``axi`` and ``strips`` (4 KB crossings); the memory model asserts on every burst.
   * - A core reset with bursts outstanding: the bridge still holds beats of
       a read, and the first read after the reset receives them.
     - high
     - ``core_rst_n`` is also ARESETn of both AXI ports, and the bridge resets
       its engine-side ports with it.
     - ``core_reset``: core reset in mid-burst, then a start at once.
   * - At the frame edge clamped taps share a row bank (rows -1, 0, 1, 2 clamp
       to 0, 0, 1, 2), so bank 0 is read twice and bank 3 is stale.
     - high
     - Rows are cached unclamped, with the fill replicating the edges, so the
       read side never clamps to the frame. Window clamps keep the distinct
       rows consecutive, and each tap takes its clamped row's bank.
     - ``edges``.
   * - With W falling from 1.0 to 0.25 along a row, the row needs source rows
       399 to 1602, more than the window holds, and a sample waits forever.
     - high
     - Tap rows are clamped to the window rows of their output row, which the
       fill can always make resident, and the overrun flag is set.
     - ``envelope``.
   * - A synchronous reset does not reach registers behind a closed clock
       gate, so from a random start state gated state survives the reset.
     - medium
     - ``clock_gate`` opens during its domain's reset. Synchronizers have no
       reset logic in front of their first stage.
     - ``both_resets`` from a random start; the runs in the four-state simulator.
   * - A ring reset during a transfer to the core: if the held data were reset
       or rewritten while the core's request is up, the core could copy a mix
       of old and new data.
     - medium
     - The held data is never reset and is written only while its crossing is
       idle. The core copies it in the cycle that it sees the request.
     - ``ring_reset``: ring reset at 14 offsets into a commit and a table
       write.
   * - Scan budgets of 40% on each side leave each engine 6 ns inside, so two
       engines chained port to port need 12 ns in a 10 ns shift cycle.
     - low
     - 55% on each side, in the specification's limits.
     - Sign-off sdc check in shift mode.
   * - An upper macro placed on the next row sits half a track off the M4
       grid, with all its pins.
     - low
     - Macro origins snap to 2.16 um in y and 0.432 um in x; the upper macro
       of a stack sits 43.2 um above the lower.
     - The floorplan check: every macro pin on a track.
   * - A strip rotated by 15 degrees starts 460 rows above the frame. With
       rows clamped to row 0, one cached copy of row 0 would need about 247
       columns, and most taps would clamp to the window edge.
     - high
     - Rows are cached unclamped, each with its own origin, and only the
       fill's fetch address is clamped to the frame.
     - ``edges`` (a strip 130 rows above the frame).
   * - The ring has no flow control, so a write that arrives while a transfer
       to the core is in flight, or while the core is in reset, is lost
       without a trace.
     - high
     - Every packet travels to the end of the ring and carries a status word.
       The target reports done, busy or core in reset, and the sender
       retries.
     - ``registers``.
   * - Origins extrapolated from the newest output row make pixels depend on
       memory latency, since the same row can be fetched early with an old
       slope or late with the right one.
     - high
     - The origin of a source row comes from its fixed reference row, never
       from the row that is newest at fetch time.
     - The same cases with fast and with slow, bursty memory
       (``workload``, ``fill``) give the same output.
   * - The reset synchronizer's output falls asynchronously into the D logic
       of registers, so a reset inside a register's setup window can commit a
       write with a torn address.
     - medium
     - ``reset_sync`` synchronizes assertion as well as release, with flops
       without asynchronous pins, and its output is timed as an ordinary path.
     - ``core_reset``, ``both_resets``; sign-off timing of the reset paths.
   * - A commit for the next frame, made during a frame, changes the running
       frame's table buffer and addresses.
     - high
     - A commit fills a waiting set, which becomes active with its table
       buffer only at the next accepted ``frame_start``.
     - ``registers`` (blend case): a commit during frame 1, checked over three frames.

Review of the row information queue
-----------------------------------

Release 1.1 adds the row information queue between the row setup and the
fill. Its specification and RTL change were reviewed once more by reading,
for the failures between the row setup, the queue, the fill and the
coordinate generator. Each case was worked step by step through the
specification's rules and the RTL of the four units.

.. list-table::
   :header-rows: 1
   :widths: 36 8 32 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - Three-way wait. The queue is full at a strip start, so the row setup
       cannot commit, the coordinate generator waits for the next record,
       and ``retire`` stops. If the fill then needed a free slot beyond
       ``retire + 128`` to reach ``top + D`` of its current record, nothing
       would move again.
     - high
     - None needed. The fill's current record is at most two rows ahead of
       the row that the coordinate generator steps, and is behind it while
       records wait, so within the envelope its ``top + D`` lies below
       ``retire + 128``. The fill always reaches it and then takes the head
       of the full queue. The specification states it.
     - Progress model at every depth from 1 to 48; full-queue run of the
       bench.
   * - A queue sized from the workload (the private trial's 16 entries, nine
       used) fills at the start of a chroma strip 8 to 54 samples wide with
       no rotation: about 41 records wait, so the coordinate generator stops
       again for about 1,300 cycles.
     - medium
     - 48 entries, derived in the specification from the worst strip start
       and the steady state of a vertical downscale.
     - Limit case of the bench, with its largest occupancy and record wait.
   * - A record left in the queue at a strip end would be taken as the next
       strip's first, since ``strip_go`` clears the fill's record buffer but
       not the queue, and the new strip would get the old strip's first row
       and origins.
     - high
     - None needed. The strip ends only when the fill is idle, and the fill
       is idle only after it has taken the record marked last, so the queue
       is empty at every strip end, pass change and frame end. No flush was
       added, since it could never act.
     - Bench assertion at every ``strip_go`` and ``frame_done`` of every
       run; short-strip run in which every record of a strip waits in the
       queue at once.
   * - The coordinate generator's record takes its ``top`` from the queue's
       head. With records waiting, that is the first row of an output row up
       to 48 rows older, and the window clamps the taps into the wrong rows.
     - high
     - The record keeps its own register, written at the commit as in
       release 1.0. Only the fill reads the queue.
     - Every bench run against the reference model.
   * - Core reset while the queue holds records: a commit in the cycle of
       the reset, or entries that keep stale data.
     - medium
     - The reset clears the count and both pointers, and wins over a commit
       in the same cycle. The entries hold data only and are read only
       below the count.
     - Core reset and both resets at the offsets of the reset runs, with
       records waiting, and a checked frame after each.
   * - A frame starts while the last strip of the previous one drains.
     - low
     - None needed. ``frame_start`` during a frame is ignored and flagged
       (``start_ignored``), and the next frame's first strip starts after
       ``frame_done``, when the queue is empty.
     - ``registers`` (start while running); the queue assertion.
   * - A vertical zoom with a memory slower than the verification plan's can
       fill the queue at a strip start, and the coordinate generator then
       waits for its record as in release 1.0.
     - low
     - None. The wait is bounded by the fill's rate and comes only after 48
       records, and the specification states it.
     - Full-queue run of the bench.
