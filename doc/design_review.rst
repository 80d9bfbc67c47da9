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

Review of release 2.0's retimed stages
--------------------------------------

Release 2.0 moves logic inside existing stages of three units for the
800 ps clock, and claims no change of latency: the coordinate generator
splits the Newton product over stages 5 and 6 and takes each quotient
product in three parts, the fill queues keep the sequence numbers of each
queue's two oldest words in registers and choose the next head for both
outcomes of the grant, and the window address subtracts each row's origin
one stage earlier. We read the whole RTL difference against release 1.2
(``git diff b0d5632 -- rtl/``, commits ``b2461c8`` to ``efe696b``) and the
three changed modules in full, together with the bank grant, the gate probe,
the synthesis script's register policy, the flow's hold settings and the
specification's sections on these units. Each case below was worked through
that RTL, and each new register was checked for its enable, clock gate,
reset value and use under reset, stall, hold and scan.

For this review we added lockstep unit benches (``tb/*_lockstep_unit_tb.sv``,
run by ``tests/cases/retime_lockstep/run.sh``). Each runs one retimed unit
beside release 1.2's copy of the same module on the same random inputs for
400,000 cycles, with stalls, holds and core resets of 1 to 5 cycles in
mid-traffic, and compares every output in every cycle (data under its
valid). Its bad input is five mutants of the retimed logic
(``tests/cases/retime_lockstep_bad``), all caught. The runs made for this
review, all on this tree:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``make release-compare``
     - 12 runs pass on release 1.2 and on this tree, same transfers in the
       same order, 0 streams moved
   * - ``signoff run signoff/eis_warp_2_0.toml --only design,bench``
     - design 14 of 14, bench 16 of 16, 0.9831 samples per cycle
   * - ``make unit-benches``
     - 3 of 3 pass
   * - ``make unit-benches-bad``
     - fails: 3 of 4 mutants caught, ``fill_queues_age`` no longer matches
       the RTL (see below)
   * - ``make bench-gates``, ``make bench-gates-bad``
     - 12 of 12 runs pass, 120 register file reports with 7,931,408 writes
       and 0 entry cycles differing; 11 of 11 cut gates reported
   * - Lockstep benches, ``run.sh`` and ``run.sh bad``
     - 3 of 3 pass with 0 differences; 5 of 5 mutants caught
   * - ``signoff run signoff/eis_warp_2_0.toml --only rtl,equiv``
     - equiv 6 of 6; rtl 7 of 7, with 709 of 45,778 compare points resting
       on random cycles (see below)
   * - ``signoff run signoff/eis_warp_2_0.toml --only mutants``
     - 27 of 30 caught (at least 85% needed), control 20 of 20; one new
       survivor in the fill queues (see below)
   * - ``make equivalence-final``
     - EQUIVALENT: the final netlist against the RTL, a complete proof
   * - ``make worst-paths``, ``make reset-x``, ``make scan-shift`` and
       ``flow/hold_slacks.tcl`` on a layout of this tree
     - worst setup at SS +40.0 ps, worst hold at FF +6.7 ps (flow's
       timing); control outputs known after both resets; 16 chains of
       14,683 scan flops shift

.. list-table::
   :header-rows: 1
   :widths: 36 8 32 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The locked mutant case of release 1.2's fill queue survivor 27
       (``tests/cases/unit_mutants/fill_queues_age.json``) names the line
       ``older_popped[q][r] = 7'(age_popped[q] - age_popped[r]) >= 7'd64;``,
       which the retimed fill queues no longer hold. ``make
       unit-benches-bad`` stops with "the case does not match bench
       fill_queues" and 3 of 4 mutants caught, so this step of CI fails on
       release 2.0.
     - medium
     - Real, outside the RTL. The same mutant in release 2.0's form is in
       ``tests/cases/unit_mutants_2_0`` (threshold 96 in ``older_second``
       and in ``older_than_second``). The locked case stays as it is, and
       ``UNIT_MUTANTS`` in ``flow/unit_benches.mk`` should read
       ``$(sort $(filter-out tests/cases/unit_mutants/fill_queues_age.json,$(wildcard tests/cases/unit_mutants/*.json)) $(wildcard tests/cases/unit_mutants_2_0/*.json))``.
       Not changed here.
     - ``make unit-benches-bad`` with that list: 6 of 6 caught, the two
       threshold mutants by the locked fill queue unit bench at cycles
       5,859 and 18,653.
   * - Sign-off's mutant draw on this tree leaves a new survivor (26): bit
       0 of a constant write address inverted in the logic of
       ``second_sequence``, so that a pop of queue 1 writes its third
       sequence number into queue 0's register. The heads then come in
       another order, which no port stream shows, and the mutant netlist
       carries none of the RTL's assertions, which would catch it.
     - low
     - Real as a gap of the bench, not of the RTL. The same mutant in the
       RTL (``tests/cases/unit_mutants_2_0/fill_queues_second_pop_index.json``)
       is caught by the locked fill queue unit bench, by its assertion in
       cycle 102 and, with the assertions taken out of a copy, by its head
       model in cycle 494 (the lockstep bench in cycle 287).
     - ``make unit-benches-bad`` with the release 2.0 list: 6 of 6 caught.
   * - A stall in the coordinate generator. Ready falls for several cycles
       with samples in stages 4 to 8 and a record is taken when it rises. A
       product register of stage 5 or 7 that loaded outside ``advance``, or
       a sideband that skipped the split stage, would give a held sample
       another sample's product or row top.
     - high
     - None needed. ``s5_product_low``, ``s5_product_high`` and the six
       stage 7 parts load under ``advance`` with their stage, and their
       inputs are registers of the stage before under the same enable.
       Every sideband (``clamped``, ``xs``, ``ys``, ``top``, row and strip
       ends) still passes all eight stages.
     - Lockstep bench: 397,691 samples, 101,438 of them stalled, 89,782
       saturated, 137 resets, 0 differences. A stage 6 top taken from
       stage 4 fails it.
   * - The fill queues' sequence registers against a push and a pop in one
       cycle: a push into an empty queue, a push into a queue of one whose
       word is taken, a pop from a queue of two, a pop from a full queue.
       A register that missed one would order the heads wrongly.
     - medium
     - None needed. ``write_pointer == read_pointer + popped`` holds
       exactly when the push lands in the new first place, and ``+ 1`` in
       the second. A pop moves the second to the first and the third to the
       second, and no push is made at full (``queue_space``).
     - The two sequence assertions, which the bench's simulator evaluates
       (the mutant that keeps ``second_sequence`` on a pop fails them in its
       13th cycle); fill queue unit bench (117,014 pushes); lockstep bench
       (292,070 heads, 233,359 pops, 41,580 forced).
   * - A core reset with words in all four queues, then a push in the first
       cycle after it. ``first_sequence``, ``second_sequence`` and
       ``head_lane`` have no reset, where release 1.2 compared entries that
       the open gates reload during the reset.
     - medium
     - None needed. After the reset every count is 0, an empty queue is
       never eligible and masks its comparisons, and the first push writes
       ``first_sequence`` because both pointers are 0. ``head_lane`` is read
       only under ``head_pop``, which the reset ``fill_valid`` gates. A ring
       reset alone reaches none of the three units.
     - Lockstep bench: 144 resets of 1 to 5 cycles, 11 of them with four
       queues busy. ``core_reset``, ``ring_reset`` and ``both_resets`` in
       ``make release-compare``.
   * - Unknown values after reset. The sequence registers stay unknown in a
       four-state simulation until their queue's first push, so a
       pessimistic gate structure could make the head valid unknown.
     - medium
     - None needed so far. On the final netlist ``fill_valid`` and
       ``head_lane`` are known in every cycle after the core reset, while
       ``first_sequence[0][0]`` stays unknown, as expected.
     - ``make reset-x``: 1,921 samples of the control outputs known. The
       same run with a probe of the queue registers (not kept): 268 cycles
       checked. Not covered: a four-state run of the netlist with traffic,
       in which some queues hold words and others unknown sequence numbers.
   * - The bank grant's one cycle. ``fill_accept`` now selects between two
       choices made in advance, and it also forms the sequence registers'
       next values through ``read_pointer + popped`` and a pointer compare.
     - medium
     - None needed. No register was added between the grant and the macro
       pins, and the grant still answers in its cycle. On the layout the
       fill unit's worst setup slack at SS is +48.3 ps, the line cache's
       +50.0 ps, and none of their paths is among the ten worst.
     - ``make worst-paths`` on this tree's layout; the grant's assertions in
       every bench run.
   * - A held sample in the window address whose row origin is rewritten.
       The replay buffer holds the address stage (``win_hold``) for several
       cycles while the fill writes the origin of a row that the held
       sample reads.
     - high
     - None needed. ``address_relative`` loads under ``rows_advance`` with
       the other address registers. In both releases the origin is read in
       the residency stage when the sample advances, so a held sample keeps
       the origin it was issued with.
     - Lockstep bench: 281,961 samples, 56,247 held, origins written in
       every fourth cycle near the samples' rows. Loading
       ``address_relative`` in every cycle fails it.
   * - The width of the relative word. Release 1.2 sign-extended the 12-bit
       word, release 2.0 takes bits 28 to 16 of the division's sum. Case: a
       column near -8192 or 8191 against an origin near -2048 or 2047.
     - medium
     - None needed. For every 14-bit column the word lies within -1366 and
       1365, so bit 28 of the 29-bit sum equals bit 27, and a difference
       within 3,414 either way fits 13 bits.
     - Lockstep bench over the whole range of ``smp_x`` and of the origin,
       1,547 bank words on a window edge (-1 or 31). Leaving out the low
       carry fails it.
   * - A replay after a forced fill write. A sample is refused, and it and
       every younger sample in flight replay from the four-entry buffer.
     - high
     - None needed. No register was added between the window address's
       registers and the macro pins or between the macros and the capture,
       so a window address still reaches registered macro data in four
       cycles, and the fill's force flag is release 1.2's in every cycle.
     - ``fill`` run in ``make release-compare`` (forced writes and
       replays); lockstep bench (41,580 forced heads, equal force flags).
   * - A retimed register behind the wrong clock gate, or a gated group
       whose enable no longer covers a register that it holds.
     - high
     - None needed. No new register is behind a gate, and synthesis infers
       none. The gated groups of the three units (record and row, skid
       second entry, origin entries, queue entries) keep their enables and
       data. ``address_origin`` keeps five bits of the origin, read under
       the same enable.
     - ``make bench-gates`` and ``make bench-gates-bad`` as above. The probe
       compares no new register, since none is gated.
   * - Scan shift through the new registers, and the chain lengths.
     - low
     - None needed for the shift. The new registers are scan flops on the
       ungated clock. The longest chain grows from 925 flops (release 1.2)
       to 939 on this layout (14,683 scan flops), which the integration
       notes of release 2.0 must give.
     - ``make scan-shift``: 4,096 bits through 16 chains of at most 939
       flops.
   * - Hold at FF on the new short paths (``second_sequence`` into
       ``first_sequence``, a queue entry into ``second_sequence``, and each
       register's enable feedback), with the flow's 10 ps margin on top of
       the constraints' 8 ps.
     - medium
     - None needed. Worst hold at FF of the flow on this layout:
       ``first_sequence`` +38.0 ps, ``second_sequence`` +34.0 ps,
       ``head_lane`` +80.2 ps, stage 5 products +27.3 ps, ``s6_recip``
       +33.6 ps, stage 7 parts +28.4 ps, ``address_relative`` +25.2 ps.
       The block's worst is +6.7 ps (``fill_word`` into a cache macro, as
       in release 1.2).
     - ``flow/hold_slacks.tcl`` (``make baseline-hold-slacks``) on this
       tree's layout. Sign-off's hold check was not run on it.
   * - Registers that carry no information. From the specification's seed
       error, ``t`` stays below 2^35 (1 + 2^-8), so ``s5_product_low``
       stays below 2^41 and its bit 41 is always 0. With ``r1`` at most
       2^24, ``Xs * r1[24:16]`` lies within 2^43 either way, so bit 44 of
       ``s7_x_high`` and ``s7_y_high`` always equals bit 43. Synthesis
       keeps these three flops (``s5_product_high[41]`` it drops, since it
       only reaches the unused bit 47).
     - low
     - Optional: ``s5_product_low`` as ``[40:0]`` loaded with ``41'(...)``,
       and ``s7_x_high``, ``s7_y_high`` as ``signed [43:0]`` loaded with
       ``44'(...)``.
     - Both narrower copies pass the lockstep bench, as equivalent mutants
       must (run for this review, not kept in its bad input).
   * - Sign-off's rtl check proves fewer registers. It leaves 709 of
       45,778 compare points to 64 random runs of 20,000 cycles, against
       444 of 45,238 in release 1.2's record. Of the 709, the stage 7 parts
       are 234, the stage 5 products 73, ``fill_word`` 54 and
       ``address_relative`` 11.
     - low
     - None needed. The project's own proof of the final netlist against
       the RTL is complete, so those registers rest on a proof and not
       only on random cycles.
     - ``signoff run --only rtl`` (7 of 7, 0 differences in the random
       runs) and ``make equivalence-final`` (EQUIVALENT, 21 s).
   * - The specification says that the sequence registers "always equal"
       the entries at the read pointer and one behind it. They do so only
       while the queue holds one or two words, and hold stale values after
       a reset.
     - low
     - Say "while the queue holds at least one (two) words", which is what
       the assertions check.
     - The two sequence assertions.

Two findings are real, and both lie outside the RTL: the locked mutant case
that no longer matches, which leaves ``make unit-benches-bad`` failing until
its list takes the release 2.0 cases, and the new mutant survivor, which
only the unit benches see and which the release 2.0 cases now answer. No
RTL change is needed for function. Narrowing the three registers that carry
no information is optional, and the integration notes and the
specification need the two corrections above.

What was not read or run. Only the three changed modules, the bank grant
and the gate probe were read in full. The replay buffer, the line cache,
the resampler, the rest of the fill unit and the reference model were not
read, and enter this review only through the bench runs. The layout above
was built for this review by ``make worst-paths`` and is not a sign-off
layout. Sign-off's timing, electrical, coverage and gate-level checks were
not run on it, so the hold figures are the flow's, with its 10 ps margin,
and not sign-off's. Sign-off's mutant draw ran once, with its default seed.
The four-state check ran only through reset on an idle engine. The
lockstep benches are random and their ranges are set by hand, so they show
equal outputs over the cases that they reached (counted above), not over
every input.

Review of the spare cells and the metal-only ECO stage
------------------------------------------------------

Release 2.1 puts spare cells into the base layers, and a new stage maps a
changed RTL onto them in the metal and via layers alone. We read
``flow/spares.tcl`` and what commit ``4495b5c`` changed in the placement,
clock tree and routing stages and the settings, the specification's section
on spare cells and ECOs as of commit ``95211e6``, and the ECO stage at
commit ``36c74ad``, the same as on main since (``flow/eco_patch.py``,
``flow/eco.tcl``, ``flow/eco_timing.tcl``, ``flow/eco_compare.py``,
``flow/eco.mk``). Each case was worked through
those scripts, on release 2.1's layout with spares and on the trial ECO
(``eco/trial/response_count.patch``: 17 spares, 38 nets routed again) that
the stage built on an earlier layout with 100 clusters. Every fix to those
scripts below was proposed by the review. The timing step's fail rules have
been made since, as the rows on hold and on long nets say, and the other
fixes are still proposed.

The runs made for this review, all on copies:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - Netlist and DEF of release 2.1's final layout, read by a scratch
       script
     - 1,608 spares in 133 clusters, 145 of them flops (12 on the ring
       clock), all LVT. Every flop's ``D`` is on its cluster's tie net, no
       flop sits behind a clock gate, 9 take their ``SI`` and 18 give
       their ``QN`` through hold buffers. 1,330 gate outputs are open, and
       each tie cell drives 21 or 22 pins.
   * - Clock arrival of every register at FF, and the registers within
       20 um of each core spare flop
     - 95 of the 133 core spare flops have a register within 20 um. The
       latest of them is clocked 29.9 ps (median) to 40.6 ps after the
       spare flop, and 47 flops have one over 30 ps later.
   * - A scratch session that joins ``spare_060_flop/QN`` to
       ``u_line_cache.u_replay_buffer.entry_data[130]/D``, 20 um away
     - hold at FF -19.0 ps. The register's own path carries three hold
       buffers (38 ps) and has +32.5 ps.
   * - The trial ECO's database: slew limits at SS, and its DEF against
       its base's
     - ``spare_031_ao22/A1`` 320.5 ps against 320 ps. 28 clock nets have
       new wires, among them the core trunks ``clknet_2_2__f_core_clk``
       and ``clknet_4_1__f_core_clk``, and 94 signal nets outside the
       patch. The SoC rules pass on it.

.. list-table::
   :header-rows: 1
   :widths: 36 8 32 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A spare flop's clock. A flop on a gated net, or an ECO that moves
       a flop to another clock net, would add clock wire and change the
       tree's balance after the masks.
     - high
     - None needed. The core flops hang on the root net before the tree
       is built, so the tree takes them as ungated leaves (145 of 145),
       and they are held from every repair once it stands. The patch
       script maps a flop by its ``D`` alone and no edit names a ``CLK``
       pin, so a used flop keeps its leaf.
     - ``make spare-reach``; ``make clock-skew``; the edit list of
       ``make eco``.
   * - A new register in a gated group, such as a bit added beside the
       replay buffer's gated entries. The specification takes its enable
       as a hold multiplexer, but the patch script stops at any new
       register that is not clocked from a clock port ("no spare flop
       sits behind a clock gate"). Since the spare flop gives ``QN`` only,
       the multiplexer also needs both of the cluster's inverters, not
       one. In the same way the specification has the stage copy the cone
       of a changed clock-gate enable, macro input or output port, where
       the script stops at each ("changed points that no spare can
       take").
     - medium
     - Proposed. The patch script maps such a register onto a free spare
       flop with ``D = ENA ? D : !QN`` from ``ao22``, ``inv_a`` and
       ``inv_b``, where ``ENA`` is the base net on the gate's ``ENA`` pin
       (enable or reset, so the reset still loads it). A changed gate
       enable, macro input or port takes its cone like a register's D.
       Made meanwhile: the patch script refuses such a register naming it,
       its clock gate and the gate's enable net.
     - ``make eco-gated-bad`` runs the patch step on
       ``tests/cases/eco_gated_register``, which adds one bit to the frame
       control's waiting set behind ``u_waiting_gate``, and must fail
       naming the register.
   * - Hold at FF after a reroute. A used spare flop keeps its ungated
       leaf, up to 40.6 ps ahead of the registers around it, and the
       patch joins each input to the nearest copy of a base net, ahead of
       any hold buffers that the old path had. ``spare_060_flop`` feeding
       ``entry_data[130]`` of the replay buffer misses hold at FF by
       19.0 ps. The stage cannot add a delay cell, never uses the
       cluster's ``delay`` spare for hold (it spends it as a stand-in
       buffer), and ``make eco`` reports slack but fails on none, so the
       miss first shows in sign-off with no way left to mend it.
     - high
     - Made: ``eco_timing.tcl`` fails the ECO's timing on a negative setup
       or hold slack in either mode at any corner, naming the worst
       endpoint, and on a patched pin with less hold at FF than the
       flow's hold margin (10 ps), naming the pin. Each session lists all
       of its failures, and the step fails once every session has run.
       Made since: the mend step chains free ``delay`` spares (``buf``
       standing in) within reach in front of the load that the worst hold
       path through such a pin reaches next, and lays the ECO out again.
       The mend never uses a ``delay`` spare as a buffer. Still proposed:
       a load whose old path had hold buffers takes the copy of the net
       behind them.
     - ``make eco-timing-bad`` times a routed ECO with the margin raised
       to 25 ps and must fail. On the trial patch routed on release 2.1's
       layout (133 clusters, 38 nets routed again) it fails in 9 s,
       naming ``spare_080_flop/QN`` at 18.9 ps, the least patched-pin hold
       at FF. With the flow's margin that ECO passes every setup, hold and
       patched-pin rule (hold +6.7 ps at FF, setup +16.7 ps at SS on the
       flow's timer). Once the hold pass is made, a patch case whose new
       register feeds a gated register's next state across 40 ps of skew
       must fail ``make eco`` without the pass and pass with it. With the
       margin at 25 ps the mend put ``spare_080_delay`` in front of the
       scan input that ``spare_080_flop/QN`` reaches and raised its hold
       from 19.0 to 38.8 ps; ``make eco-hold-bad`` asks for 100 ps, which
       needs more than four delay cells at one pin, and must fail naming
       the pin.
   * - A long new net on a spare of the smallest drive. In the trial the
       flag crosses the die from the packer to the frame control on
       ``eco_3``, 199 um of M6 and M7 driven by ``spare_065_nand2``, and
       ``spare_031_ao22/A1`` sees 320.5 ps of slew at SS against the
       320 ps limit. The specification plans the ``buf`` spare for such
       nets, but the patch script inserts none, and ``make eco`` checks
       no slew or capacitance.
     - medium
     - Made: ``eco_timing.tcl`` reads the Liberty slew and capacitance
       limits on every net that the edit list creates or routes again,
       at SS in both modes, and fails naming each violating pin.
       Made since: the mend step splices a free ``buf`` spare within
       20 um of the route into every touched net over a limit, and into
       every new net of the patch whose pins span more than 100 um, and
       lays the ECO out again.
     - The timing step of the trial patch on release 2.1's layout now
       fails on this rule alone, with ``spare_031_ao22/A1`` on ``eco_3``
       (driven by ``spare_080_nand2``) at 360.8 ps against 320 ps at SS in
       both modes, after checking 38 touched nets. Routed below M6 by
       the held-wire layout step, ``eco_3`` reaches 436.8 ps. With the
       split, ``spare_041_buf`` takes ``eco_3`` 110.7 um from its driver
       and the worst slew of the touched nets falls to 276.0 ps (260.4 ps
       in sign-off, whose electrical check passes); ``make eco-slew-bad``
       judges the unsplit layout with no round left and must fail naming
       ``eco_3``.
   * - The clock layer rule after the ECO's routes. The router moves
       neighbours of the touched nets, clock nets among them: in the
       trial 28 clock nets got new wires, two core trunks and 26 roots of
       gated subtrees, such as ``clknet_2_2__f_core_clk`` with 3.1 um
       more on M6. Their layers and rule held (97.8% of 11,689 um above
       the leaves on M6 and M7), but no clock latency or skew was measured
       again, and ``eco_compare.py`` counts them among other nets.
     - medium
     - Made: the layout step routes the touched nets in a scratch design
       from the base's DEF in which every other net's wire is special wire,
       on M2 to M5, and puts those routes into the base database.
       ``eco_compare.py`` fails naming every untouched net whose wires
       changed, clock nets included, and every change on M6 or M7. ``make
       clock-skew`` times the final database on its extracted SPEF and
       fails without one. On the trial, before the held routes, it read
       release 2.1's 70.9 ps of skew at SS, and the 3,512 pins below the
       moved trunk ``clknet_2_3__f_core_clk`` arrived 0.15 to 1.92 ps
       earlier.
     - ``make eco-compare`` on the trial's edits: 38 nets changed, all
       touched, none on M6 or M7; on the trial's old DEF it fails on 68
       untouched nets (``runs/eco_held_routes.rst``). ``make
       eco-compare-bad``, ``make clock-skew-bad``
       (``runs/clock_skew_2_1.rst``).
   * - The reserved M6 and M7 tracks after the ECO's routes.
     - high
     - None needed. The tracks are obstructions in the database, which
       the ECO reads and its router keeps clear, and ``make views`` runs
       the rules on the ECO's final DEF and fails the stage on a wire
       there.
     - The trial's rules report: 91,708 shapes clear of the tracks.
   * - Spares against the hold repair. A repair that buffered a tie net,
       or took a spare, would leave an ECO without it.
     - medium
     - None needed. The tie nets and gates are held from insertion and
       the flops from the tree on. The hold repair still pads the flops'
       scan hops like any other, and an ECO joins a used flop's loads to
       its ``QN`` net ahead of those buffers, so the hop keeps its delay.
     - The netlist read above; ``make spare-reach``.
   * - Spares against the leakage recovery, fill and padding. A flavour
       swap or a move would change the spares' timing or sites.
     - low
     - None needed. The recovery skips the spares by name and the repair
       leaves held cells, so all 1,608 are LVT. ``ao22`` is padded at
       every legalization, fill runs round the spares, and the ECO moves
       no cell, fill included (``eco.tcl`` compares all 783,492).
     - ``make check-floorplan-final`` (padding, 18,567 cells);
       ``eco.tcl``'s cell check; sign-off's frozen check of the base
       layers.
   * - A spare flop's reset and scan pins, in shift and after an ECO.
     - medium
     - None needed for the edits. ``SE`` is on ``scan_en`` and ``SI``
       and ``QN`` are stitched like any register (16 chains of 621 to
       948 flops). With ``D`` tied the flop is known after one edge, and
       a used flop's synchronous reset is a gate of the cone that the
       patch copies, as in the RTL. No edit names ``SI`` or ``SE``. Proposed: ``make eco`` runs the scan shift,
       four-state reset and clock skew checks on its database, which it
       does not do now.
     - ``make scan-shift`` and ``make reset-x`` on release 2.1; on an
       ECO once added.
   * - Tie cells under scan. A tie cell with no drive limit, or one that
       an ECO removes from under the cluster's other inputs.
     - low
     - None needed. Each ``TIELOx1`` drives 21 or 22 pins, has no timing
       arc and no output limit in the kit's Liberty, and the flop loads
       its 0 in capture. A used spare leaves its unused inputs on the
       tie, a 1 comes from an inverter whose input stays tied, and a
       constant 1 from synthesis has no spare and stops the patch by
       name.
     - ``make scan-shift``; the patch script's stop.
   * - The integration notes gave release 2.0's longest chain, 939 flops.
       With the spare flops release 2.1's reaches 948, and its patterns
       must come from its own scan definition.
     - low
     - Made: the integration notes of release 2.1 (commit ``25e0ed9``) give
       948 flops and release 2.1's scan definition.
     - ``make check-floorplan-final`` (16 chains of 621 to 948 flops).

Four findings are real, and all lie in the ECO stage: a new register in a
gated group, which the specification promised and the script refused; hold
after a reroute; long new nets on the smallest spares, which the trial
showed over the slew limit; and the router's moves of clock nets, which the
rules check passes and the skew check, now on extracted wires, measures but
does not judge pair by pair. The stage now mends the hold and the long nets
from the spares, and refuses the gated register by name. The spare
insertion itself needs no change. The stage
should also run the own checks on its database. The integration notes
already give release 2.1's chain lengths.

What was not read or run. ``scan_stitch.tcl`` and the sign-off
configuration of the trial were read only through their results, and the
ECO stage's uncommitted work (an equivalence step of its own) was not
read. We ran no
ECO for this review: the trial is the ECO stage's own run, on an earlier
layout with 100 clusters, and sign-off was not run on it. The hold miss
above comes from a scratch edit timed with the joined net on estimated
wire, and the skew figures are the flow's timer at FF.

Review of the write-response guard
----------------------------------

Release 2.2's RTL (commit ``6ee1a68``) guards the packer's count of write bursts
that wait for a response. The count rises at each address handshake and
falls one cycle after each response. A response is now counted only while
the count, less the response of the cycle before, is above zero, and a
response that finds it at zero raises ``flag_response_error`` instead,
which reaches ``write_error`` (``STATUS`` bit 11) through the frame
control's sticky flags. We read ``rtl/out_pack.sv``, ``rtl/frame_ctrl.sv``
and ``rtl/eis_warp.sv`` against the interface (AXI write port, Frame start
and done, Resets) and the specification's flags, and worked each case
through the count, the flag and the frame end. Every case that has a test
is a frame of the workload case in ``make bench-response-guard`` (test
``response_guard``, from the patch in ``tests/cases/response_guard_test``),
in which the bench drives ``axi_bvalid`` for the stray response on exactly
one core edge. The bench counts only the memory's own responses, so it
still fails a ``frame_done`` that comes before the last burst's own
response.

The runs made for this review:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Run
     - Result
   * - ``make bench-response-guard`` on this RTL
     - 12 frames, every one with the exact 4,097 output words and the
       expected flags. ``frame_done`` comes 33,330 cycles after the start
       in every frame, as without strays.
   * - The same test on release 2.1's RTL (the trial's patch reversed)
     - The stray on the first address handshake is counted for that burst,
       so ``frame_done`` comes with one burst unanswered and without
       ``write_error``. The next stray wraps the count and the frame is not
       done after 1,410,720 cycles. The target requires this failure.
   * - ``make bench-response-early`` on this RTL
     - Every frame ends with the exact output, but ``frame_done`` comes with
       one burst unanswered (33,322 cycles instead of 33,330). With
       responses 40 cycles after the last beat and the next frame started
       at once, the late response is counted for one of the next frame's
       first four bursts, addressed six to twelve cycles after its start,
       so that frame too ends one response early and reports
       ``write_error`` without a stray of its own. BENCH FAIL.
   * - The same two tests and ``eco_response`` on a private copy of the RTL
       whose compare also subtracts the bursts still sending data, and the
       twelve runs of the sign-off bench on that copy
     - All pass, and the workload keeps 0.9831 samples per cycle.

.. list-table::
   :header-rows: 1
   :widths: 36 8 32 24

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - A stray response on the same edge as a burst's address handshake,
       with no other burst waiting. The count takes the address at that
       edge, so the stray could be taken for it.
     - high
     - None needed. The compare reads the count before the edge, which is
       zero, so the stray is flagged and the burst keeps its own response.
       AXI4 never answers a burst in the cycle of its address.
     - ``response_guard``: stray on the first address handshake; flag set,
       ``frame_done`` after the last burst's own response.
   * - A stray response in the same cycle as a burst's due response.
     - high
     - None needed. The write response channel carries one response a
       cycle, so the two cannot meet at the port. They meet inside the
       packer on the next edge, where the due response has not yet been
       subtracted from the count. The compare subtracts it
       (``response_valid``), so a stray on that edge is flagged. Without
       it, the stray would be counted and the count would wrap to 63.
     - ``response_guard``: strays one and two edges after the frame's last
       response.
   * - The frame's last burst. A stray between its response and
       ``frame_done``, on the edge of ``frame_done`` or after it.
     - medium
     - None needed. The flag is set in each case and ``frame_done`` stays
       on the third edge after the last response. A stray after
       ``frame_done`` is reported with the finished frame until the next
       start clears the flags.
     - ``response_guard``: strays one to four edges after the last
       response, the last one edge after ``frame_done``.
   * - The frame's last burst, with a stray after its last beat and ahead
       of its own response. At the ports the two responses cannot be told
       apart. The first is counted, the second is flagged, and
       ``frame_done`` comes after the first, so it can come before the
       burst's own response.
     - low
     - No change to the design, since no design can tell them apart. The
       interface now says that ``frame_done`` can then precede the last
       response.
     - Not tested. The outcome follows from the count alone.
   * - A stray while every addressed burst still has data to send, such as
       a stalled data channel on the first burst. AXI4 answers a burst only
       after its last beat, so no burst can be waiting for this response.
       The count takes each burst at its address handshake and counts the
       stray for one of them. The packer addresses up to four bursts ahead
       of their data, so nearly every cycle of a frame is such a cycle.
       ``frame_done`` then comes one response early, and ``write_error`` is
       set only when the last burst's own response finds the count at
       zero. In the bench that is a few cycles after ``frame_done``, since
       its memory answers eight cycles after the last beat. When the next
       frame starts before that response, the response is counted for one
       of the next frame's bursts, which the packer addresses within a few
       cycles of the start, and the fault moves on: every frame started at
       once after ``frame_done`` ends one response early with
       ``write_error``, until a gap between frames is longer than the
       fabric's response time. The interface promises that such a frame
       ends as usual with ``write_error``.
     - medium
     - Mended in release 2.3: the compare also subtracts the bursts still
       sending data, the length queue's count (``length_count``) and a
       last beat waiting in the port register (``axi_wvalid &&
       axi_wlast``). A smaller change counts a burst at its last beat's
       handshake instead of its address, but then the planner's limit of
       32 no longer covers the up to four bursts addressed ahead, and the
       interface's limit of outstanding responses has to be stated again.
     - ``make bench-response-early`` (stray on a stalled first burst,
       during the last burst's data, and the same with slow responses and
       the next frame started at once), an own check that passes on
       release 2.3's RTL and fails on release 2.2's compare (``make
       bench-response-early-bad``).
   * - Back to back strays, and an error response as a stray.
     - high
     - None needed. Each stray is flagged on its own edge and none is
       counted.
     - ``response_guard``: two strays before the first address, the second
       SLVERR, and three on the edges right after the last response.
   * - A stray on the edge that samples an accepted ``frame_start``, or one
       edge before it. The flag and the start's clearing of the flags meet
       in one register, and the interface gave no order.
     - low
     - The frame control clears the flags and takes the flag pulses of the
       same cycle, so a stray sampled with the start belongs to the new
       frame, and one sampled an edge earlier to the frame before, which
       the start clears. The interface now states it.
     - ``response_guard``: both edges; ``write_error`` after the first
       frame only.
   * - A stray under a core reset. A response taken while the count is
       being reset, or in the first cycle after it, could be counted
       against a burst that the reset abandoned.
     - high
     - None needed. ``axi_bready`` is low from the reset's action to one
       cycle after its release, and the count and the flags are reset
       together, so a stray in the first cycle with ``axi_bready`` high
       finds the count at zero and is flagged.
     - ``response_guard``: a stray held from the fourth edge of a 16-cycle
       reset is taken once, on the first edge with ``axi_bready`` high;
       ``STATUS`` shows ``write_error`` alone, and the next committed frame
       is exact with no flag. ``core_reset`` covers resets with bursts
       unanswered.
   * - A stray with the address channel stalled, the first burst offered
       and none addressed.
     - medium
     - None needed. An offered address is not counted until its
       handshake.
     - ``response_guard``: eight edges into the stall; frame exact, flag
       set.
   * - A stray during scan shift.
     - low
     - None needed. In shift every register, the count, the flag and
       ``axi_bready`` among them, is a chain stage and the guard has no
       function. The SoC holds the fabric quiet in scan mode, and the
       first functional frame follows a core reset, which clears the count
       and the flags. In a metal-only change the flag takes a spare flop
       that already sits on a chain, and no edit names its scan pins.
     - ``make scan-shift`` on the layout that carries the change, once the
       ECO stage runs it (proposed above).

One finding was real: on release 2.2's RTL the guard counts a stray
response while the addressed bursts still have data to send, which in a
running frame is nearly always, so there the frame ends one response early
and the flag comes late, in the next frame when that one starts at once.
Release 2.3's RTL carries the proposed compare. The guard does what its
description says where no burst is addressed, at a frame start, after a
core reset and after the frame's last response. The interface now states the outcome at a frame start and
the limit for a burst that is waiting for its own response.

What was not read or run. The ECO of this change on release 2.1's layout
was not looked at, and no four-state or gate-level run of the new tests
was made. The proposed compare was tried on a private copy of the RTL with
these three tests and the twelve runs of the bench, not with sign-off's
checks, and its cost in spare cells is not known.
