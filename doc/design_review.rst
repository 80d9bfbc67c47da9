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

Review of release 1.2's power and area changes
----------------------------------------------

We read release 1.2's changes to the RTL, the flow and the constraints
(commits ``16fbc3e`` to ``8182565``) once more, for the failures between
them: the clock gates per entry and per register group, the dropped
constant bits, the scan chains stitched again after the clock tree
(``flow/scan_order.tcl``), the hold margin of 10 ps, the macro clock feed,
the M5 strap offset and the placement density of 0.70. Each gated register
was compared with its release 1.1 enable and data, and each case was worked
through the RTL and the scripts. One bench comparison was run for this
review, ``make release-compare``: all twelve runs of the verification plan
pass on release 1.1's RTL and on this release's, with equal logs and equal
port records, in 38 s of runs. No layout was built, so the scan shift
check, the four-state reset check and sign-off were not run here, and
their figures below are those of the commits that made each change.

.. list-table::
   :header-rows: 1
   :widths: 36 8 32 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - An entry's gate opens on a condition other than its write, so a
       push is lost: for example a push into fill queue 2 whose gate follows
       a stale write pointer, a push at full, or a push and a pop in the same
       cycle.
     - high
     - None needed. Every entry gate (fill queues, replay buffer, repack
       beat and descriptor entries, output packer beat queue, burst lengths
       and samples) opens on exactly the old write condition and its pointer
       compare, such as ``push_lane[q] && write_pointer[q] == entry``, and
       takes the old data. Pushes at full are held off as before
       (``queue_space``, ``push_hold``, ``pix_ready``, ``length_count``,
       ``axi_rready``), and a pop reads an entry other than the one written.
     - ``make release-compare``, run here: equal port records on every run,
       with ``fill`` forcing full queues and replays.
   * - A group gate that merges two loads changes their priority: a group
       push in the cycle of a single window pop, a strip start against the
       next strip's step of ``strip_u0``, or a record taken while the
       divider finishes.
     - medium
     - None needed. Each gate opens on the OR of the old branches, and the
       data keeps the old priority (``push_first ? group_data :
       window_store[1]``, ``S_PASS ? 0 : strip_u0 + 128``, the record before
       the divide step, and the divide result only without a record take).
     - ``make release-compare``, run here; ``strips`` and ``chroma`` for
       pass changes and the chroma half group, which the workload never
       writes.
   * - A core reset leaves a gated register at its random start value, and
       the engine reads it after the reset.
     - medium
     - None needed. The registers gated in release 1.2 hold data only and
       have no reset branch. Each is read only under a flag or state that
       the reset clears (counts, ``next_valid``, ``record_state``,
       ``S_IDLE``, ``ST_IDLE``) and is loaded before use. ``clock_gate``
       still opens during the reset. Every new gate is in the core domain,
       so a ring reset alone reaches none of them.
     - ``core_reset`` and ``both_resets`` in ``make release-compare``, run
       here. The four-state reset check on the netlist was not run in this
       review.
   * - A gate left closed in shift stops its entries' clock, and the chain
       through them shifts wrong data.
     - high
     - None needed. Every clock gate of the RTL takes ``scan_en`` on the
       cell's test enable pin, which opens it in shift whatever its enable
       and reset. ``scan_mode`` only bypasses the reset synchronizers. In capture
       the gates follow their enables, as release 1.1's did.
     - The scan shift check on the final netlist and sign-off's shift mode,
       both reported passing at the re-stitch; not run in this review.
   * - A re-stitched chain hops from a ``ring_clk`` flop to a ``core_clk``
       flop. Shift mode then needs a lockup latch there, and its hold
       between the domains is not timed.
     - high
     - None needed. The re-stitch sorts flops by the clock port that
       reaches their clock pin through gates and buffers, gives
       ``ring_clk`` to chain 0 and ``core_clk`` to chains 1 to 15, and stops
       on any other clock. No chain mixes the domains, so no lockup is
       needed.
     - ``make check-floorplan-final`` (one domain a chain). See the next
       row.
   * - The chain rules are checked on the wrong layout. ``make
       check-floorplan`` reads ``place.def``, whose chains come from the
       placement stage, and the tree stage then stitches every chain again.
       A chain of the final layout that mixes domains, ends on a
       synchronizer's first stage or leaves a scan flop out would therefore
       reach sign-off unchecked by the floorplan check. The scan shift
       check on the final netlist catches forks, wrong ends and left-out
       flops, but checks neither domains nor first stages.
     - medium
     - ``make check-floorplan-final`` runs the floorplan check, chain rules
       included, on the final layout, as an own check of ``make signoff``.
       Its failure on a bad input is that of ``make check-floorplan-bad``,
       since the script is the same.
     - ``make check-floorplan-final`` (13 rules pass, 16 chains of 609 to
       925 flops on the layout of commit ``ac9c1f9``).
   * - A chain grows longer than the 927 flops of the integration notes,
       or runs east to west.
     - low
     - None needed. Each domain's leaves are cut into bands of equal flop
       count, and a leaf on a cut is split by height. Within a band, leaves
       follow their centres from the west edge, and the scan output's buffer
       is moved to the chain's last flop and legalized later in the same
       stage.
     - Scan shift check (chain lengths). The re-stitch's commit gives 16
       chains of at most 927 flops; not run in this review.
   * - A chain ends on a synchronizer's first stage, so the scan output can
       go metastable in capture.
     - medium
     - None needed. As at placement, the last flop that matches no
       first-stage pattern is moved to the chain's end, and the stage stops
       if a chain holds only first stages.
     - ``make check-floorplan-final``, as the chain-rule row above.
   * - Hold at FF from an input port. In the flow's two-corner session the
       port budgets count from a later reference than in sign-off's FF
       session (143.4 against 134.6 ps on release 1.1's layout, from the
       power and area baseline of release 1.1, Hold slack of the final step
       against sign-off). With a minimum input delay of 0, every input-port
       path then has about 8.8 ps more hold slack in the flow than in
       sign-off, so a path repaired to the 10 ps margin keeps about 1.2 ps.
       The worst hold at FF after the margin change was such a path
       (``scan_in[1]`` to its chain's first flop, +1.2 ps).
     - medium
     - In part. Each scan chain now starts on the earliest clocked leaf
       near its scan input (commit ``62389a4``), which took ``scan_in[3]``
       from +0.2 to more than the worst hold at FF in sign-off. The offset
       itself stays: the flow's port budgets still take one reference for
       both corners, and no input gets it on top of the margin. No silicon
       fault, because sign-off times each corner alone.
     - Sign-off's hold check at FF in the whole run (Release 1.2 record).
   * - The hold margin's reason cannot be reproduced. The settings cite a
       record (Hold repair of release 1.2) that no document holds, and no
       script compares the hold slack after global routing with
       sign-off's, since ``flow/hold_slacks.tcl`` times the final database.
       The 9.7 ps spread was measured on release 1.1's layout, lies
       0.3 ps under the margin, and the final layout's hold is recorded at
       FF only.
     - low
     - The settings and the specification now give the comparison of the
       final step's hold slack with sign-off's on release 1.1's layout
       (Power and area baseline of release 1.1), which ``make baseline``
       repeats with ``flow/hold_slacks.tcl``, ports and macro pins
       included. Its largest optimism at FF is 7.8 ps, under the margin.
     - ``make baseline`` on release 1.2's layout (Release 1.2 record) and
       sign-off's hold check at SS, TT and FF.
   * - Macros clocked 12 to 40 ps ahead of the registers at SS now launch
       their read data earlier, and the FF view of each macro is its typical
       view renamed.
     - low
     - None needed. Clock-to-output is 218 ps in that view (196 ps with the
       early derate), far above the lead. The matrix table, fed in front
       of its write registers' gate, loses that gate's delay on setup at its
       write pins and gains it on hold.
     - Sign-off's slack at SS and FF, estimates at the macros. The second
       feed was later taken out (next row), so only the matrix table still
       leads the registers, by up to 17 ps at SS.
   * - The macros' second feed, one tree level higher, loads a net above
       other registers' branches. On the gated RTL's layout it put all
       sixteen cache macro buffers on one net above two level-4 tree
       buffers (76 fF), the coordinate generator's branch arrived at 309 ps
       at SS, and the core skew was 93.9 ps against 80 ps. Found by ``make
       clock-skew`` in the whole run, not by reading.
     - high
     - The second feed is taken out (commit ``baa3833``). Skew 65.1 ps at
       SS.
     - ``make clock-skew`` (own check of ``make signoff``).
   * - A chosen M5 strap offset moves the via stacks onto reserved M6 and
       M7 tracks, or still leaves a cache channel with one strap of a
       supply.
     - low
     - None needed. Candidate offsets step by the reserved-track period
       from the centred band, so each stays centred between reserved
       tracks, and the power grid stage counts whole straps per channel and
       stops below two.
     - The power grid stage's own guard (it stops on release 1.1's offset);
       sign-off ir and the rules script. Not run in this review.
   * - The denser placement (0.70) leaves routing or via faults in the
       padded cells' rows.
     - low
     - None needed so far. Sign-off's placement, grid and routing checks
       passed on the final layout with no router marker.
     - The whole sign-off run with drc and lvs has not been made on this
       layout.
