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
                 ``FIGURE samples_per_cycle``, and gives the activity for power.
strips           Two strips per pass and a pass change through Y, Cb and Cr, with a
                 chroma stride that puts segments across 4 KB.
chroma           Chroma passes from table buffer 1 while buffer 0 holds other matrices.
edges            Taps off all four edges and corners; a strip that starts 130 rows above
                 the frame; a homography with perspective inside the envelope.
envelope         Out-of-envelope scale and shear, 40 degrees, saturated positions, a
                 clamped ``W``: each completes with its flags. 15 degrees without flags.
fill             Long write stalls and bursty reads on 15 degrees and the workload, then
                 an 8x zoom that keeps the reads on two banks, so the fill queues fill
                 and force their writes, and samples are refused and replayed.
axi              Random back-pressure and error responses on both ports with 4 KB
                 crossings, then the same frame without errors to see the flags clear.
registers        Every register over the ring, hop counts, taken packets, busy and
                 core-in-reset status, empty and ignored frames, a commit during a frame,
                 and the blend over 32 strips and both table buffers.
core_reset       Core reset in mid-burst on both ports, a start in the first cycle after
                 it, and an exact frame after a new commit.
ring_reset       Ring reset cutting a packet, during a frame, and at each of 14 offsets
                 into a commit and a table write, each followed by a checked frame.
both_resets      Both resets together at their minimum length from a random start, in a
                 frame and in a commit.
===============  ========================================================================

Each run ends with ``BENCH PASS`` or ``BENCH FAIL`` and has a watchdog. All
eleven runs pass on the RTL in the simulator used by sign-off and in the
four-state simulator. The sign-off command also runs them for coverage and
mutants.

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
In the run with ``--only lock,design,bench,coverage,mutants`` on commit
``7543b1f`` coverage passed, and 26 of 30 mutants over all modules were
caught (85% needed), and the control-logic draw passed too. Two earlier
survivors led to new cases: a wrong normalisation constant in the row
setup's reciprocal, which only a matrix with perspective shows (the
``perspective`` case), and a wrong word position at the left edge of a
clamped row (the ``shear`` case). The survivors left are:

==========================================================  =========================================================
Survivor                                                    Why no test at the ports sees it
==========================================================  =========================================================
``table_seen`` never set (``cfg_regs``)                     The table write is then repeated while the request is up,
                                                            always with the same held word, so the table ends the same.
Bit 7 of ``next_row`` forced in ``next_row >= 0``           Setting bit 7 of a 15-bit row never changes its sign.
``~rst_n`` stuck at 1 in a ``clock_gate``                   Not understood yet. The gate of one origin entry stays open, so
                                                            the entry takes every new origin; the shear case, whose rows
                                                            clamp at their left edge in every slot, was meant to show it
                                                            and does not.
Age threshold 64 read as 96 (``fill_queues``)               Changes only which queue's head goes first, not the data.
``full_next`` stuck at 1 (``fill_queues``)                  Forces every head: more replays, the same output.
``strip_go`` inverted for ``width_max`` (``fill_unit``)     The context is held through the strip, so loading it every
                                                            cycle gives the same value.
Clock gate enable stuck at 1, gate reset inverted           The gated registers load under their own enable anyway.
==========================================================  =========================================================

The score stands exactly at the bar. Two of the four survivors of the
main draw are equivalent at the ports, one changes only the order of fill
writes, and one is not understood, so a draw that brings in one more such mutant fails
the check; the draw moved once already when the design's flow entry
changed. The other survivors in the table appear in the control-logic draw.

Own checks
----------

``model/test_model.py`` checks the model itself: weights sum to one for
every fraction and width, the reciprocal's error bound over all mantissas,
the identity matrix, and rotations against floating point.

Known gaps
----------

- A forced fill win or a replay cannot be seen at the ports. The fill run
  shows only that the output stays exact under them. A probe on the RTL,
  outside the bench, counted no refused sample in the workload and 196 in
  the fill run.
- A commit landing in the same cycle as an accepted start is not tested.
- A mixed copy of an interrupted transfer is caught through noise data and
  the repeat after the reset, so a mixed copy that the repeat then overwrites
  with the same word would go unseen.
- The busy checks on the ring rely on the synchronizers taking longer than
  the four ring cycles to the next packet.
- The design's assertions are switched off for the first 20 ns of a run,
  until both reset synchronizers have been flushed, because before that the
  synchronized resets themselves are random.
