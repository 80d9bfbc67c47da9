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
