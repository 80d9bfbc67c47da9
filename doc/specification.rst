Specification of the EIS warp engine
=====================================

The warp engine removes hand shake and rolling-shutter skew from a camera
stream. It reads a source frame from memory, maps every output sample through
a projective matrix that is blended per output row, filters the source with a
separable 4x4 bicubic kernel and writes the output frame back to memory. The
SoC has two engines, one per camera stream, and both carry the same block,
``eis_warp``, hardened once in ASAP7 at 1.25 GHz (800 ps) at the SS corner.
This is release 2.0, the faster grade. Release 1.2 is the same function,
outline and pins at 1.06 GHz (943.4 ps) and builds from its own commit.

The engine produces one 10-bit sample per core cycle at its peak. A 4K60
4:2:0 stream needs 0.70 samples per cycle, and the sustained workload (one
128 by 256 luma strip at 5 degrees of rotation) must hold 0.85.

The ports and registers are specified in the interface specification. This
document covers the data flow, the number formats and the arithmetic, which
the reference model follows bit for bit, and the floorplan and clocking.

Data flow
---------

A frame is up to three passes, in the order luma (Y), Cb, Cr, each enabled
by a bit of ``FRAME_CFG``. Each pass is cut into vertical output strips 128
samples wide (the last one may be narrower), and each strip is produced row
by row, left to right. For output row ``v`` of strip ``s`` the row setup
reads the two matrix strips that bracket the row from the matrix table,
blends them, and computes the start values of the row and its footprint. The
coordinate generator steps through the row and computes the source position
of every output sample. The window address stage turns a position into tap
rows, tap columns and fractions, checks that the rows are in the line cache,
and issues eight word reads. The bank grant drives the sixteen cache macros,
the line cache captures and selects the words, the weight generator turns the
fractions into bicubic weights, and the resampler filters horizontally per
row and then vertically. The output packer gathers samples into 128-bit beats
and writes each row segment of a strip as one AXI burst, split at 4 KB.

The fill unit runs ahead of the resampler. For every source row that the
strip needs it fetches a segment of 192 samples over the AXI read port,
repacks the P010 beats into cache words of six samples, and writes them into
the line cache between window reads.

Units
~~~~~

=================  ===========  ====================================================================
Unit               Clock        Function
=================  ===========  ====================================================================
``ring_node``      ring         Register ring node: takes its packets, forwards all packets, answers.
``cfg_regs``       ring, core   Frame registers and the matrix staging word, and their crossings.
``matrix_table``   core         The 64x256 table macro. Row-setup reads against ring writes.
``row_setup``      core         Blend, row start values, footprint, queue of row information.
``coord_gen``      core         X, Y, W accumulators, reciprocal of W, X/W and Y/W.
``window_addr``    core         Tap rows and columns, window clamps, residency, eight bank requests.
``bank_grant``     core         One-cycle grant of eight reads and the fill head, macro pins.
``replay_buffer``  core         Four-entry buffer of the samples in flight, replayed after a refusal.
``line_cache``     core         Sixteen 256x64 macros, capture registers, word and tap select.
``fill_unit``      core         Source row scheduler, AXI read master, P010 repack, write queues.
``weight_gen``     core         Keys bicubic weights from the fractions.
``resampler``      core         Horizontal 4-tap filter per row, vertical 4-tap filter, rounding.
``out_pack``       core         Output beats, write strobes, AXI write master.
``frame_ctrl``     core         Passes, strips and rows, ``frame_start``, ``frame_done``, status.
=================  ===========  ====================================================================

Every macro, clock gate and synchronizer is instantiated through a wrapper:
``sram_256x64``, ``sram_64x256``, ``clock_gate``, ``sync_bit`` and
``reset_sync``.

Number formats
--------------

Matrix coefficients
~~~~~~~~~~~~~~~~~~~

A matrix strip holds eight 32-bit two's-complement coefficients ``a`` to
``h``. Output sample ``(u, v)`` of the luma plane maps to the homogeneous
source position

.. code-block:: text

   X = a*u + b*v + c
   Y = d*u + e*v + f
   W = g*u + h*v + 1

and the source position is ``(X/W, Y/W)``, in luma samples.

===========  ========  ======================  ==============================
Coefficient  Bits      Value                   Range
===========  ========  ======================  ==============================
a b d e      31:0      integer / 2^28          -8 to +8
c f          31:0      integer / 2^18          -8192 to +8192 samples
g h          31:0      integer / 2^40          -2^-9 to +2^-9 per sample
===========  ========  ======================  ==============================

In a table word (256 bits) coefficient ``k`` of ``a, b, c, d, e, f, g, h``
lies in bits ``32k+31`` to ``32k``. Word ``buffer*32 + strip`` holds matrix
strip ``strip`` (0 to 31) of table buffer ``buffer`` (0 or 1).

Row blend
~~~~~~~~~

The 32 matrix strips are spread evenly over the luma frame height. The
register ``STRIP_STEP`` holds strips per luma row as an unsigned number with
24 fraction bits (for 2160 rows and 32 strips it is ``round(2^24*32/2160)``,
and matrix strip ``k`` applies exactly at luma row ``k/STRIP_STEP``). For
output row ``v`` of a pass, with ``vl = v`` in luma and ``vl = 2v`` in
chroma:

.. code-block:: text

   p = vl * STRIP_STEP                      (unsigned)
   k = p >> 24
   t = (p >> 14) & 1023                     (blend factor, 10 bits)
   if k >= 31: m = H[31] for each coefficient
   else:       m = H[k] + ((t * (H[k+1] - H[k])) >> 10)     (arithmetic shift)

The blended coefficients are 34-bit signed values, kept at full width.

Chroma passes reuse the luma matrices. After the blend the row setup scales
the translation and perspective terms for the half-size chroma plane:
``c' = c >> 1``, ``f' = f >> 1`` (arithmetic shift), ``g' = 2g``,
``h' = 2h``. The other terms are unchanged.

Row start values
~~~~~~~~~~~~~~~~

Strip ``s`` starts at output column ``u0 = 128*s`` and has
``n = min(128, OUT_WIDTH_pass - u0)`` samples per row. For output row ``v``:

.. code-block:: text

   X0 = a*u0 + b*v + (c << 10)        (units 2^-28)
   Y0 = d*u0 + e*v + (f << 10)        (units 2^-28)
   W0 = g*u0 + h*v + 2^40             (units 2^-40)

These are 48-bit signed values. The coordinate generator adds ``a``, ``d``
and ``g`` once per sample, so sample ``i`` of the row has
``X = X0 + i*a`` exactly, and so on.

Reciprocal and source position
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``1/W`` comes from a seed table and one Newton step. For each sample:

.. code-block:: text

   if W < 2^36:       Wc = 2^36,     matrix flag      (W below 1/16, or not positive)
   elif W >= 2^43:    Wc = 2^43 - 1, matrix flag      (W of 8 or more)
   else:              Wc = W
   L   = index of the leading one of Wc               (36 to 42)
   M   = Wc << (47 - L)                               (bit 47 set)
   i   = (M >> 39) & 255                              (seed index)
   r0  = ((2^22 // (513 + 2*i)) + 1) >> 1             (12 bits, 1/m in units 2^-12)
   m24 = M >> 24                                      (m in units 2^-23)
   t   = 2^36 - m24*r0
   rn  = (r0 * t) >> 23                               (Newton step, 1/m in units 2^-24)
   r1  = rn + (rn >> 18) + 1                          (centred, 25 bits, at most 2^24)
   Xs  = X >> 18                                      (units 2^-10, arithmetic shift)
   Ys  = Y >> 18
   x   = (Xs * r1) >> (L - 12)                        (units 2^-6, arithmetic shift)
   y   = (Ys * r1) >> (L - 12)

``X``, ``Y`` and ``W`` are 48-bit registers that wrap, which no matrix within
the coefficient ranges reaches for frames up to 4096 samples. ``x`` and ``y``
are saturated to 19-bit signed values (``-2^18`` to ``2^18 - 1``, that is
-4096 to +4095.98 samples); saturation sets the matrix flag. The result has
six fraction bits. With frames of at most 4096 by 4096 samples, every tap
row, tap column and window row then fits in 14 signed bits, and every word
index in 12.

The seed is exact to the nearest 2^-12 at the middle of its interval of
``m``, so its relative error is at most 2^-9 + 2^-13. One Newton step squares
it, to at most 2^-17.7, always on the low side. The last step adds a
correction of 2^-18 relative, which centres that error (at most 2^-17.9
either way) and makes ``W = 1`` exact, so the identity matrix reproduces the
source. Truncating ``X`` to ten fraction bits costs at most 2^-10 / W
samples. At a source position 4096 samples from the origin, with ``W`` of
1/2 or more, the error is below 0.02 samples, about one step of the
1/64-sample grid of the fractions. Stabilization matrices keep ``W`` within a
few percent of one.

The coordinate generator computes this in eight registered stages, so a
sample leaves seven cycles after its ``X``, ``Y`` and ``W`` are stepped:

1. ``X``, ``Y`` and ``W`` accumulated.
2. ``W`` clamped and normalized.
3. Seed read, ``Xs`` and ``Ys`` shifted by ``6 - (L - 36)``.
4. ``t``.
5. ``r0*t`` as two products with six bits of ``r0`` each.
6. Their sum, ``rn`` and ``r1``.
7. ``Xs*r1`` and ``Ys*r1`` as products with bits 7 to 0, 15 to 8 and 24 to
   16 of ``r1``.
8. The sum of the three, quotients, saturation and the matrix flag.

For the 1.25 GHz grade two products were split over their stage and the
next. In release 1.2 stage 5 held the whole Newton product and stage 6 only
the centring, and stage 7 took each quotient product in two parts of 12 and
13 bits of ``r1``, which stage 8 added. The latency did not change (zero
cycles), and every sample leaves in the same cycle as before.

Taps and fractions
~~~~~~~~~~~~~~~~~~

The first tap column is ``c0 = (x >> 6) - 1`` and the horizontal fraction
``fx = x & 63``; the first tap row is ``r0 = (y >> 6) - 1`` and
``fy = y & 63``. The taps are columns ``c0`` to ``c0+3`` and rows ``r0`` to
``r0+3``. Negative values are positions left of or above the frame.

Bicubic weights
~~~~~~~~~~~~~~~

The weights follow Keys' kernel with ``a = -0.5``. For a fraction ``f`` (0 to
63) the exact weights in units of ``1/524288`` are:

.. code-block:: text

   n0 = -f^3 + 128 f^2 - 4096 f
   n1 = 3 f^3 - 320 f^2 + 524288
   n2 = -3 f^3 + 256 f^2 + 4096 f
   n3 = f^3 - 64 f^2

With ``FB = WEIGHT_BITS - 2`` fraction bits, taps 0, 2 and 3 are rounded half
up, ``q_i = floor((n_i * 2^FB + 262144) / 524288)``, and tap 1 takes the rest,
``q1 = 2^FB - q0 - q2 - q3``, so that every weight set sums to exactly one.
The weights are signed ``WEIGHT_BITS``-bit values. ``WEIGHT_BITS`` may be 8
to 12. It is 8, the width whose synthesized netlist came nearest the
planned 50,000 cells in release 1.0's synthesis run (57,939 cells, against
59,196 at 10 and 60,897 at 12), and the test cases are generated for it.
The planned size was therefore corrected to about 58,000 synthesized cells,
with nothing padded or cut to reach either figure. Release 1.2 synthesizes
to 50,426 cells (commit ``3024da1``), because synthesis now runs at high
effort and the clock gates of the Clocking section replace most of the
registers' enable multiplexers.

Filter and rounding
~~~~~~~~~~~~~~~~~~~

With ``s[j][i]`` the sample of tap row ``j`` and tap column ``i``:

.. code-block:: text

   h[j]  = sum over i of qx[i] * s[j][i]
   hr[j] = (h[j] + 2^(FB-3)) >> (FB-2)               (two fraction bits kept)
   vsum  = sum over j of qy[j] * hr[j]
   out   = clamp((vsum + 2^(FB+1)) >> (FB+2), 0, 1023)

All shifts are arithmetic. ``hr`` fits in 14 signed bits.

Window
------

The line cache holds a window of up to 128 source rows of 32 words each. A
word holds six 10-bit samples, sample ``k`` in bits ``10k+9`` to ``10k``,
with bits 63 to 60 zero. The fill's head register holds bits 59 to 0 only,
and the zero bits are tied at the macros' write data pins. Rows are numbered
as in the source plane but are not clamped to it: row -3 is a row of its own, whose samples are copies of row 0
(edge replication), and likewise below the frame and left and right of it.
The fill performs the replication, so the read side never clamps to the
frame.

Source row ``y`` lives in row bank ``y mod 4``. Word ``w`` (absolute, so
word ``w`` holds source columns ``6w`` to ``6w+5``) lives in column bank
``w mod 4``, at entry ``((y div 4) mod 32)*8 + (w div 4) mod 8``. Division
rounds towards minus infinity, so in two's complement these are bit fields
of ``y`` and ``w``. The 32 words of a row are consecutive, so they fill all
32 places of its slot.

First row and origins
~~~~~~~~~~~~~~~~~~~~~

For each output row the row setup computes, with the same arithmetic as the
coordinate generator, the source positions of the first and the last sample
of the row, ``(x_first, y_first)`` and ``(x_last, y_last)``. A projective
map is monotonic along a row, so the row's taps lie between them. The first
row of output row ``v`` is

.. code-block:: text

   top_raw(v) = min(y_first >> 6, y_last >> 6) - 2
   top(v)     = top_raw(v)                    for the first row of a strip
   top(v)     = max(top_raw(v), top(v-1))     otherwise; top_raw(v) < top(v-1) sets the matrix flag

The margin of one row beyond the first tap covers the error of the
reciprocal, which can make the quotient miss monotonicity by a fraction of a
sample. ``top`` never moves up within a strip.

The window rows of output row ``v`` are ``top(v)`` to ``top(v) + D`` with
``D = 48``. A tap row outside them is clamped into them and sets the overrun
flag.

Each source row has its own origin word. Source row ``y`` belongs to the
first output row ``v`` of the strip with ``top(v) + D >= y``, its reference
row, and its origin word is

.. code-block:: text

   origin(y) = ((x_first(v) >> 6) - 24) div 6      (rounded towards minus infinity)

so the row covers source columns ``6*origin(y)`` to ``6*origin(y) + 191``.
The origin depends only on the matrices, never on when the row is fetched.
A tap column outside its row's 192 columns is clamped into them and sets the
overrun flag. The clamp is per tap row, since each row has its own origin.

Clamping can make two taps share a row or a column. The distinct clamped
rows are still consecutive, so they lie in distinct row banks, and each tap
takes its data from the bank that holds its clamped row. The clamped columns
of a row lie in the two words ``wf = cf div 6`` and ``wf + 1``, where ``cf``
is the row's clamped first tap column, and the row bank of that row reads
these two words. Without a clamp every row bank reads the same two words.

Fill order and residency
~~~~~~~~~~~~~~~~~~~~~~~~

The fill fetches the rows of a strip in increasing order, starting at
``top(0)``. It may fetch row ``y`` once the row setup has handed it the
reference row of ``y`` (that is, once it has seen a row ``v`` with
``top(v) + D >= y``), and once the slot of row ``y`` is free:
``y - 128 < retire`` and ``y - 128 < resident_end``. ``retire`` is the first
row of the oldest output row that a sample still in flight (in the window
address stages, the replay buffer or the grant) belongs to; from the start of
a strip until its first sample reaches the window it is ``top(0)``, and when
nothing is in flight it keeps its last value. ``resident_end`` is the row
after the last of the rows, counted from the strip's first, that are all
resident. The second bound keeps a row from taking the slot of a row whose
words are still being written. A row is resident once all 32 of its words
are written. A sample is issued only when all its clamped tap rows are
resident.

Because every row up to ``top(v) + D`` has its reference row at or before
``v``, the fill can always make the rows of the current output row resident
without waiting for later rows: the window never deadlocks on a matrix.

At the end of each strip the read pipeline drains, and every slot is freed
before the fill starts the next strip, whose rows restart above the last
strip's. The fill counts as idle only when it has fetched and written every
row up to ``top(last) + D`` of the strip and has no burst outstanding, so
that no write of the old strip lands in a freed slot.

Row information queue
~~~~~~~~~~~~~~~~~~~~~

The row setup hands each output row over in one cycle, its commit. The row
record (start values, steps, ``top(v)`` and the strip's last-row flag) goes
to the coordinate generator, which keeps one record waiting behind the row
that it is stepping. The row information (``top(v)``, the source column of
the row's first sample and the last-row flag) goes into a queue of 48
entries, which the fill reads in order. The row setup commits only while the
queue has a free entry, and it starts the next row only once the coordinate
generator has taken the record, so it is never more than one row ahead of
the coordinate generator's waiting record.

The fill keeps two records: the current one, whose ``top + D`` is the last
row that it may fetch, and the next one, which it takes from the head of the
queue as soon as that place is free. It makes the next record current once
it has fetched every row up to ``top + D`` of the current one, unless the
current one is the strip's last. Release 1.0 had a single register in place
of the queue, so the row setup could not commit a row until the fill had
taken the one before, and at every strip start the coordinate generator
stopped after three rows until the fill had fetched its lead.

=======================  ==================================================================
Case                     What the queue does
=======================  ==================================================================
Full                     The commit waits, and the coordinate generator waits with it for
                         its next record, until the fill takes the head.
Empty                    The fill waits for a record before it fetches past ``top + D``.
Strip end, pass change   The queue is empty: the strip ends only when the fill is idle,
                         and the fill is idle only after it has taken the last-row record
                         and fetched its rows. Nothing is flushed.
Frame end                As at the last strip end, so the queue is empty at
                         ``frame_done``.
Core reset               Emptied, with the row setup and the fill. The entries hold data
                         only and are not reset.
Ring reset alone         Not affected. The core domain goes on with the frame.
Both resets              As the core reset.
=======================  ==================================================================

Records pile up in the queue only while the fill's current record is behind
the coordinate generator, and that happens at a strip start. The fill takes
the strip's second record only after it has fetched the ``D + 1 = 49`` rows
from ``top(0)``, while the coordinate generator starts as soon as the rows
of row 0's first taps are resident. With the memory of the verification plan
the fill needs 32 cycles a luma row (one cache word a cycle) and 50 cycles a
chroma row (48 or 49 read beats of interleaved chroma and the turn of its
schedule, measured on the downscale cases), so the lead takes up to
49 x 50 = 2,450 cycles. The row setup commits at most one row every 55
cycles (its schedule of 54 steps and the commit), a rate that it reaches on
strips narrower than 55 samples. At most 1 + 2,450 / 55 = 45 records are
committed before the fill takes the second one, and the fill holds two of
them, so the queue holds at most 43 at the start of a chroma strip 8 to 54
samples wide. Rotation and perspective only lower this, since each output
row then needs more source rows before it can finish, and the fill is no
faster.

Over the rest of a tall strip the fill takes records faster than the row
setup makes them while an output row needs fewer new source rows than the
fill fetches in the row setup's 55 cycles, that is below 55 / 50 = 1.10
source rows an output row. With more (a vertical downscale), the coordinate
generator waits for rows. When the fill makes its next record current, it
has just issued row ``top(c) + D`` of its current record ``c``, and its four
outstanding bursts hold at least three rows (a row that crosses 4 KB takes
two), so rows up to ``top(c) + D - 3`` at most are resident. The window
address stage starts output row ``v`` only once row ``top(v) + 3`` is
resident, so ``top(v) - top(c) <= D - 6 = 42``, and at 1.10 source rows a
row ``v - c <= 39``. The coordinate generator reaches row ``v + 1`` less than
the row setup's 55 cycles before the window stage leaves row ``v``, so the
newest committed record is at most ``v + 2``. The fill holds ``c`` and
``c + 1``, which leaves at most ``v - c + 1 = 40`` records in the queue. A
steeper downscale only lowers this. The step to ``v + 2`` rests on the runs,
where it was never exceeded, not on a proof. The narrow downscale case
(``make bench-queue-downscale-narrow``, 1.10 source rows a row on an
8-sample strip) reaches 38 and the 24-sample case 37, and about 140
variants of rate, width and offset reached no more than 38 (Row queue bound
under a vertical downscale). A pass change starts like a strip. We chose 48
entries, the fill's lead in rows, which covers these with a margin of five.

With a memory slower than the verification plan's, the same residency bound
holds for one or more source rows per output row: the waiting records belong
to output rows whose footprint of at least four rows lies within the lead,
about ``D - 4`` of them, and up to three more because the coordinate
generator takes a record when the row before it starts. The progress model
reaches 47 at unit scale, so 48 entries leave one to spare there. A vertical zoom with a slow memory can fill the
queue at a strip start. The coordinate generator then waits, as it did in
release 1.0, but only once 48 records are waiting, and the fill always takes
the head in the end, because a row that it may fetch never needs a later
record.

Unless the queue is full, the coordinate generator waits for a record only
while the row setup runs its schedule. From the last sample of output row
``v - 1`` leaving the coordinate generator to the coordinate generator
taking the record of row ``v`` (``v`` not the first row of its strip), at
most 56 cycles pass: 55 for the schedule and one for the handshake. On
strips of 56 samples or more the record is already waiting, and the wait is
zero.

Bank grant and replay
~~~~~~~~~~~~~~~~~~~~~

Each sample issues eight reads: words ``wf`` and ``wf+1`` in each of the
four row banks. All eight lie in two adjacent column banks, the same in
every row bank, so they never meet each other, and two column banks are left
idle. The fill keeps one write queue per column bank, eight words deep,
and each entry has its own clock gate. Each cycle it presents one head: the oldest queued word whose column bank was
idle in the previous cycle's reads. When no queued word lies on such a bank
and a queue is full, the head is that queue's oldest word, forced. Without
the second rule a read pair that stays on one bank (a zoom with ``a`` near
0) would keep that bank's full queue from being presented until the samples
stop for want of rows. The grant compares the head's macro
with the eight reads. Reads win. The fill takes a macro that a read wants
only when the head is forced; the refused sample and every younger sample
in flight are then replayed in order from the replay buffer, and no sample
is lost or repeated at the output. The same replay happens when captured
data meets a held output register because the resampler is not ready. In
steady state no refusal happens.

The head is chosen by the push sequence numbers of the queues' oldest words,
compared before the grant answers for both outcomes of the current head.
Each queue keeps the sequence numbers of its two oldest words in registers
of their own beside its entries, written with the same cycle's push and pop,
so that they equal the entries at the read pointer and one behind it
whenever the queue holds one or two words. With fewer words the register
is not read. The comparison then starts at a register and not behind the read
pointer's eight-way multiplexer, which was the longest path of the fill at
the 800 ps clock. The choice itself is also made for both outcomes, and the
grant's ``fill_accept``, the last input to arrive, only selects one of them
ahead of the head's multiplexer. The head, its cycle and the grant's decisions are
exactly those of release 1.2, so the fill's latency is unchanged (0 cycles).

A window address reaches registered macro data in four cycles: window
address, bank grant (macro pins), macro read with word select (capture in
the pin channel), and tap select. The replay buffer has four entries to
match, each clocked only when a sample is pushed into it.

The window address stage compares each row bank's word with the origin of
the row that the bank reads, to clamp the columns into that row's 192. The
difference is formed one stage earlier, in the residency stage, where the
origin is subtracted within the last addition of the division by six, and
it is registered with the sample. The address stage then only decodes the
difference (below the first word, past the last, the last word, one before
the first) before the word and position selects, which took the carry chain
off the path from the window address into the replay buffer. The stages and
their cycles are unchanged, so a window address still reaches registered
macro data in four cycles and the latency of the window address is
unchanged (0 cycles).

Envelope
~~~~~~~~

The window supports an output row whose footprint spans at most ``D - 4 =
44`` source rows and whose source rows need at most about 150 columns of the
192. For a rotation by ``theta`` with unit scale the footprint of a row spans
``127 |sin theta| + 4`` rows, and a source row needs ``127/cos theta + 4``
columns plus the drift of the left edge between a row's reference row and
the output rows that use it, at most ``D tan theta``. Rotation up to 15
degrees either way therefore fits (37 rows, and 136 plus 13 columns), with
horizontal scale up to 1.15 source samples per output sample. Outside the
envelope taps are clamped and the overrun flag is set. The engine never
hangs on a matrix.

Passes, strips and output
-------------------------

============  ==============================  ==============================
Pass          Source                          Output
============  ==============================  ==============================
Y             luma plane, 2 bytes a sample    luma plane, 8 samples a beat
Cb            chroma plane, bytes 0-1 of 4    chroma plane, bytes 0-1 of 4
Cr            chroma plane, bytes 2-3 of 4    chroma plane, bytes 2-3 of 4
============  ==============================  ==============================

P010 keeps a 10-bit sample in bits 15 to 6 of a little-endian 16-bit word.
Chroma planes have half the luma width and height, with Cb and Cr
interleaved. A chroma pass writes only its own component's bytes, with write
strobes, so the two chroma passes fill one interleaved plane.

Source row ``y`` of a pass is fetched from memory row
``clamp(y, 0, height-1)``, and each column of its segment from
``clamp(col, 0, width-1)``, at byte ``base + row*SRC_STRIDE + col*2`` (luma)
or ``base + row*SRC_STRIDE + col*4 + 2*component`` (chroma). Output sample
``u`` of row ``v`` goes to ``base + v*DST_STRIDE + u*2`` (luma) or
``base + v*DST_STRIDE + u*4 + 2*component`` (chroma). Bases and strides are
multiples of 16 bytes, and the output width is a multiple of 16 luma samples.
No burst crosses a 4 KB boundary: the fill and the packer split bursts there.

The frame control keeps a pass's source and destination bases in 16-byte
units, as the frame registers hold them, so the low four bits have no
register. A write burst is a row segment of at most 32 beats, and the
packer's queue of burst lengths keeps only the low six bits of each
``AWLEN``. The port registers keep their zero bits (the two upper bits of
``axi_awlen`` and ``axi_arlen``, for example), because a constant output
would need a listed exception in sign-off's structure check.

Flags
-----

======================  ==================================================================
Flag                    Set by
======================  ==================================================================
``overrun``             A tap row or column clamped into the window.
``matrix``              A clamped ``W``, a saturated ``x`` or ``y``, or a first row that would move up.
``read_error``          A read response other than OKAY. The data is used as delivered.
``write_error``         A write response other than OKAY, or a response with no burst waiting for it.
``start_ignored``       ``frame_start`` while a frame is running.
======================  ==================================================================

The flags are sticky for a frame and cleared when the next frame starts.

Throughput
----------

The pipeline delivers one sample per core cycle while the window holds the
rows it needs and the write port accepts beats. The fill makes a source row
resident about every 33 cycles (one word a cycle, 32 words a row), so the
costs on top come at the start of each strip and at the end of the frame.
With the workload's memory the start takes about 290 cycles to the first
output sample (row setup of the first row, the first read's latency, and
the four source rows of the first taps). The first row then waits about 250
cycles more between its samples, since at 5 degrees it reaches 11 rows
further down from its first sample to its last. Row changes cost nothing:
the row information queue lets the row setup run ahead while the fill builds
its lead, and the coordinate generator takes the next row's start values
without a gap. In release 1.0, without the queue, the fourth row of every
strip waited about 730 cycles for its record. The drain of the last burst and
its response takes about 13 cycles. A fill write waits for an idle column
bank, and at 5 degrees the reads move on by one word about every six
samples, so the two idle banks of one cycle are nearly always idle in the
next, and no write is forced in steady state.

For the workload (32,768 samples in one strip of 256 rows) these costs come
to about 560 cycles, or 0.983 samples per cycle (release 1.0: 1,294 cycles
and 0.962, traced cycle by cycle on the RTL). On a strip of 2,160 rows the
start costs about 0.2%. The figure that
counts is the one the testbench measures on the RTL, with the memory of the
verification plan: reads answered 32 cycles after the address, one beat per
cycle, up to eight bursts outstanding, and writes always accepted with each
response eight cycles after the last beat.

Main sizes
----------

=================================  =========================================================
Size                               Derivation
=================================  =========================================================
Window, 128 rows of 32 words       16 macros of 256 words; a slot is 32 words, eight per
                                   column bank
Row width, 192 samples             32 words of six samples; holds 127/cos(15) + 4 = 136
                                   columns, plus the 24-column margin and the drift
Window rows of an output row, 49   ``D = 48``: 127 sin(15) + 4 = 37 rows, plus rows of
                                   lead for the fill at 15 degrees
Origin margin, 24 columns          left-edge drift between a row's reference row and its
                                   last user, at most 48 tan(15) = 13, plus two tap columns
Replay buffer, 4 entries           window address to registered macro data in 4 cycles
Matrix table, 64 words of 256      two buffers of 32 strips, eight 32-bit coefficients
Seed table, 256 of 12 bits         relative error 2^-17.9 after one centred Newton step
Fractions, 6 bits                  1/64 sample; the position error stays within about one
                                   step of it at 4096 samples
=================================  =========================================================

Floorplan
---------

The core is a 2:1 rectangle sized for 48% starting utilization: the
standard-cell area of the synthesized netlist with scan flops, plus the
macro area (16 x 16.72 x 42.0 + 33.25 x 46.8 = 12,792 um2), over the core
area. The four cache stacks, one per row bank, stand side by side in the
north centre. A stack has two macro columns facing a 12 um pin channel, the
left column mirrored, two macros high, with the upper macro 43.2 um above
the lower. The matrix table is in the north-west corner with its pins
facing east.

Release 1.2 keeps release 1.1's die, macros and pins. Its smaller netlist
starts at 47.23% utilization (commit ``3024da1``, 9,266 um2 of cells at the
floorplan), against 49.15% in release 1.1.

Macro origins snap to 2.16 um in y and 0.432 um in x, where the 0.27 um rows
meet the 48 nm M4 tracks and the 54 nm sites meet the 48 nm M5 tracks, so
every macro pin lies on an M4 track. The eight 60-bit words run from the
macro pins to the capture registers, and the captured rows run east to the
tap registers beside the last stack and on to the resampler, on M5 to M7,
over the macros where needed, since the macros block only M1 to M4.

.. figure:: images/units_2_0.png

   Release 2.0's final placement by RTL unit (the layout of commit
   ``d1d0f90``, built again unchanged on commit ``f60b5ce``), drawn by
   ``make picture-units`` (``flow/picture_units.py``). Release 1.2's
   picture is ``images/units_1_2.png`` and release 1.0's
   ``images/units.png``.

Release 2.0 keeps the die, macros, pins and placer settings, with no
placement regions. In its final layout (the figure, middle 80% of each
unit's cells, in um from the die's south-west corner):

- The coordinate generator fills the south-west corner (x 19 to 68, y 20 to
  60), which release 1.2's layout left empty, and the row setup lies north
  and east of it (x 12 to 92, y 23 to 86), so the row setup's products and
  the generator's reciprocal sit side by side. The frame control, the
  configuration, the ring node and the matrix table's logic keep the west
  column under the table.
- The window address runs up stack 1's pin channel from below (x 115 to
  150, y 41 to 121), beside the replay buffer in the channels of stacks 1
  and 2, so it lies between the coordinate generator and the cache.
- The fill unit spreads along the south middle (x 88 to 194, y 7 to 49),
  under stacks 1 to 3 and by the AXI read pins; the resampler is in the
  east (x 207 to 237, y 26 to 55), and most of the packer lies between it
  and the AXI write pins (centre x 204, y 20).
- The east strip beside bank column 3 stays empty north of the resampler.
  The strip meets only the ring and scan outputs, and at the placer's target
  density of 0.70 the cells take about 40% of the free rows. A trial that
  held the resampler there, with the coordinate generator and the packer in
  regions of their own, lost 33.5 ps at placement and lengthened the placed
  wire by 28%, so no region is set (the record of the 800 ps closure in
  ``runs/``).

Release 1.0's final placement by RTL unit, from the same script, was as
follows.

.. figure:: images/units.png

   Release 1.0's final placement by RTL unit (the layout of commit
   ``01e430c``, as main commit ``c350524`` built it), drawn by
   ``make picture-units`` (``flow/picture_units.py``). Macros are labeled
   by row bank and column bank. Registers, macros and clock gates keep
   their unit's name through synthesis; the other logic takes the unit of
   the nearest register or macro that it feeds, so the bank grant, which
   has no registers, is drawn as line cache.

The standard cells have no placement regions, so the placer puts each unit
where its connections pull it. In release 1.0's final layout, the one in
the picture, the units sat as follows (positions in um from the die's
south-west corner, spans covering the middle 80% of a unit's cells):

- The matrix table's logic is east of the table macro. The row setup lies
  below the table along the west edge (x 13 to 42, y 41 to 79).
- The ring node and the configuration form a narrow column 40 to 52 um in
  from the west edge, from y 28 to y 135, between the row setup and the
  coordinate generator. The ring pins enter at y 93 to 111 on the west edge.
- The frame control is in the south-west (x 40 to 63, y 21 to 55).
- The coordinate generator lies east of the configuration and around the
  first stack (x 30 to 92, y 41 to 119), and it fills that stack's pin
  channel, where it has 95% of the cell area.
- The capture registers and word select of row banks 1 to 3 sit in their
  channels. Those of row bank 0 sit below its stack (y 63), since the
  coordinate generator holds its channel.
- The window address sits under stacks 1 and 2 (x 121 to 207, y 40 to 61).
  The replay buffer lies in the channels of stacks 1 and 2 and between them
  and the window address.
- The fill spreads along the south in three parts: its scheduler's address
  registers by the AXI read address pins (x 32 to 57), the repack's
  registers by the read data pins (x 83 to 156), and the write queues (2,464 registers)
  under stacks 2 and 3, above the AXI write pins (x 188 to 238, y 10 to 48).
- The resampler is in the east (x 248 to 280, y 32 to 64), south-east of
  the last stack, with the tap registers of the line cache beside it.
- The packer runs along the south edge. Most of it is by the AXI write pins
  (its centre lies at x 224), while its row address registers sit beside
  the frame control.

In release 1.0's layout two of these places cost something, and ``make
picture-units`` and ``make worst-paths`` measure them. With the capture
registers of row bank 0 below its stack, the output nets of the bank's upper macros average 41 um,
against 28 to 31 um in banks 1 and 2 and 24 to 26 um in bank 3. Its reads
have the least slack of the cache at SS (+409.9 ps from ``u_bank_0_1``,
against +471 to +523 ps for banks 1 to 3), but each bank still has about
6,000 um of output wire, so the cost is slack that no path needs. These
read slacks are estimates, since the SRAM macros have a typical view only
and their clock-to-output is that view's at every corner. The fill
queues are about 60 um south of the bank grant, which decides between their
head and the window reads. The third and seventh worst setup paths in func
mode (+37.1 and +39.5 ps) run from the replay buffer to the queue head over
120 and 145 um, and their wires add 85 and 106 ps.

No change was needed for sign-off. For more margin on the fill path, the
first step is to take the two hold delay cells (106 ps) off the branch that
those paths share, which needs no floorplan change. If that is not enough,
a placement region for the fill queues under the east half of the stacks,
beside the bank grant and the window address, would shorten the hop to the
queue head, at the price of a longer path from the repack to the queues.
The ring needs no change: it crosses the die to the east pins in any case
(18 nets, 3,057 um of routed wire), since every east port sits at the
height of its west partner, and its paths have +1,568 ps at SS.

Placement density
~~~~~~~~~~~~~~~~~

The placer's target density is 0.70 (0.62 up to release 1.1). At 0.62 the
placer spread the logic over all of the core but the east strip beside bank
column 3 and the south-west corner, so the spreading target and not the room
set the units' footprints. Release 1.1's power and area baseline put 2.44 of
its 8.35 mW of switching power into wire, 1.04 mW of it in the clock tree.
Against release 1.1's layout with the channel straps below, the density of
0.70 cut the routed wire from 488,942 to 464,148 um and the wire power from
2.436 to 2.279 mW, and sign-off's setup slack at SS was +39.9 ps (commit
``a450713``). Over three placer draws the wire was 464,148 to 470,788 um at
0.70, against 482,176 to 493,891 um at 0.62. At 0.75 the router's first
pass overflowed more and the flow's final setup slack fell from +32.9 to
+25.6 ps, for 2% less wire, so that density was not adopted.

Power grid
~~~~~~~~~~

The M1 and M2 rails follow the rows. Vertical M5 straps, a VDD and VSS pair
every 5.376 um, land on the rails and on the macros' M4 supply pins, and each
cache macro has a finer M5 grid of its own (1.28 um). A mesh of M8 and M9
straps covers the block, and the SoC feeds it on M9. A core strap that enters
a macro's 1.08 um halo is cut along the whole stack.

The stacks are 50.112 um apart, which is no multiple of the strap pitch, so
the straps fall differently in each pin channel. The offset of the core's M5
straps is chosen among the offsets centred between reserved M7 tracks, as the
one that keeps two whole VDD and VSS pairs in every cache pin channel with the
widest margin to the halos. The power grid stage stops when a channel holds
fewer than two whole straps of a supply. At release 1.1's offset of 0.800 um
the east VDD strap of row bank 2's channel reached 84 nm into the right
column's halo and was cut, so that channel had one VDD strap, and release
1.1's worst static drop (2.24% on VDD) lay there. The offset is now 2.080 um,
with 0.300 um left in the tightest channel. On release 1.1's placement the
static drop fell to 1.32% on both rails (commit ``2b947ae``).

Clocking
--------

=============  ===========  ===========  =========================================
Clock          func         shift        Tree
=============  ===========  ===========  =========================================
``core_clk``   800 ps       10 ns        From the south-centre pin; skew 80 ps,
                                         insertion 350 ps
``ring_clk``   5 ns         10 ns        From the west pin; ring node and the
                                         ring side of the crossings only
=============  ===========  ===========  =========================================

The clocks are asynchronous. Clock nets above the leaf level route on M6
and M7 with a non-default rule and off the reserved tracks, and the leaves
below. A leaf net reaches the clock pin of a register or a macro; the clock
gates belong to the tree, so a net whose loads are buffers and clock-gate
clock inputs is above the leaves. Each crossing is a four-phase handshake
with held data or a single-bit synchronizer, and its timing is bounded by a
maximum delay of one core period. The core reset port also gates the AXI
valids ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid`` through an AND
gate and a port buffer, since AXI4 wants them low from the fall of ARESETn.
At the port's rise the core's own reset still holds their registers at 0,
so only the fall passes, and the path is bounded by one core period on top
of the two port budgets.

Ring clock
~~~~~~~~~~

The ring clock runs at 5 ns, and the ring domain and its ports are timed at
that period alone. The crossings to the core allow a wider range, which the
integration may use once the ring domain is timed at the period it wants.
The limits below are in core periods, so they hold for either grade.

==================================  ============  ==========  ===========
Limit                               Core periods  At 800 ps   At 943.4 ps
==================================  ============  ==========  ===========
Shortest ring period                1             0.8 ns      0.943 ns
Longest ring period                 15            12.0 ns     14.15 ns
Steady clock after a core reset     24            19.2 ns     22.6 ns
==================================  ============  ==========  ===========

From the fall of ``core_rst_n`` until 24 core cycles after its rise, the
ring clock keeps one period: it neither pauses nor changes its period.
Outside that window it may stop for any time and change its period within
the limits. A ring reset counts ring edges, so a pause during it only makes
it longer.

All three limits come from one property of the table write crossing. The
core raises the acknowledge on the done pulse of a macro write while the
request is up, and does not ask whose copy that write carried. A copy can
wait behind a run of row setup reads for up to 16 cycles, so its write is
done at most 18 core cycles after the core took it. Every rule below keeps
the next request from reaching the core inside that time, or keeps the core
from taking the old request again after the ring has moved on.

*Shortest period.* A ring reset can drop a request that the core has
already taken. The core takes it at most two core edges after
``ring_rst_n`` falls, since the port's synchronizer then stops it, so the
old write is done within 20 core periods of the fall. The next request
needs the 16 ring cycles of the reset, two more edges of the reset
synchronizer, the write and the launch, and one core edge of its
synchronizer: about 20 ring periods and one core period. At one core period
the request comes a core cycle after the old done pulse. At 0.8 core
periods it can meet it, and the new table write is acknowledged before its
own macro write; if row setup reads then hold that write, the ring reads
the crossing idle while the word is not yet in the table. At one core
period or more the ring's synchronizers also have at least the resolution
time of the core's.

*Longest period.* A core reset of the minimum 16 core cycles holds the
core's reset flag low for 16 core cycles, and the ring must sample it at
least once, so that ``STATUS`` bit 4 shows the reset and ``COMMIT`` and
``TABLE_WRITE`` are refused during it. With one core period of spread in
the crossing's delay, a ring period of 15 core periods always has an edge
inside the pulse. A steady ring clock slower than that loses no table word,
but a core reset can pass unseen, and ``COMMIT`` or ``TABLE_WRITE`` then
returns done while the core is in reset.

*Pauses.* The ring drops its request two ring edges after its first
synchronizer flop takes the acknowledge. If a core reset clears the
acknowledge between those two edges, the ring reads the crossing idle at
once, while the core may leave its reset before it sees the request fall.
It then takes the old request again. With the ring slow across the reset
and fast after it, two things can follow. The ring writes the staging word
for the next table write, and the core copies it into the old word; or the
next request arrives while the old word's repeated write waits behind
reads, and that write's done pulse acknowledges the new request early. For
the core to leave its reset in time, the ring periods around the reset must
add up to more than the reset (about 17 core periods); for the next request
to meet the repeated write, the three periods after it must be shorter than
the 18 cycles of that write. A steady period cannot do both. The window
ends 24 core cycles after the rise of ``core_rst_n``: three edges of the
reset synchronizer and the 18 cycles of a repeated write, with three to
spare.

Clock gating
~~~~~~~~~~~~

A register that loads in few cycles is clocked through a clock gate, in
place of an enable multiplexer that holds its value. Every gate is an
``ICGx1`` cell behind ``clock_gate``, and every gate is in the core domain.
Its enable is the load condition of the registers behind it. For an entry of
a queue or buffer that is the write into the entry (the push, with the write
pointer at that entry), and for a group of registers it is the handshake,
state or schedule step that loads the group. The wrapper ORs the core's
synchronized reset into the enable, so every gate is open while the reset
is asserted, and a synchronous reset reaches the registers behind it. The
test enable is ``scan_en``, so in shift every gate is open and every scan
flop shifts. In capture (``scan_en`` at 0) a gate follows its enable.

The Release column is 1.1 for the gates that release 1.1 already had and
1.2 for those added since. The last column gives the flops behind the gates,
from release 1.1's power and area baseline or from the commit that added
them.

=================  =======================================  ================  =====================================  =======  ===================
Unit               Registers                                Gates             Opened by                              Release  Flops gated
=================  =======================================  ================  =====================================  =======  ===================
``frame_ctrl``     Waiting set                              1                 The commit taken from the ring         1.1      256
``frame_ctrl``     Active set                               1                 A start accepted with a set waiting    1.1      256
``matrix_table``   Pending word and data                    1                 The table write taken from the ring    1.1      262
``matrix_table``   Read capture                             1                 The cycle after a table read           1.1      256
``row_setup``      Row information queue, 48 entries        48, each entry    The commit into that entry             1.1      1,392
``window_addr``    Origin table, 128 entries                128, each entry   The origin write of that row           1.1      1,536
``fill_unit``      Write queues, 4 of 8 entries             32, each entry    The push into that entry               1.2      2,464 (``fd9fae5``)
``out_pack``       Beat queue, 4 entries                    4, each entry     The beat push into that entry          1.2      328 (``287295d``)
``replay_buffer``  Entries, 4 (samples and first row)       4, each entry     The push into that entry               1.2      620 (``3b1276b``)
``fill_unit``      Repack row descriptors, 4 entries        4, each entry     The descriptor push into that entry    1.2      168 (``1e4b0f2``)
                   (word and beat descriptor)
``resampler``      Skid registers                           1                 The skid taking a sample               1.2      173 (``0c08d00``)
``window_addr``    Second entry of the input skid           1                 A load of the second entry             1.2      55 (``748fc6e``)
``coord_gen``      Waiting row record                       1                 The record's handshake                 1.2      256 (``fd6e529``)
``coord_gen``      Current row (steps, top, last row)       1                 The take of the next row               1.2      112 (``fd6e529``)
``row_setup``      Schedule registers                       24, each group    The one or two schedule steps that     1.2      664 (``1444943``)
                                                                              load the group
``out_pack``       Sample registers 0 to 6                  7, each register  The sample accepted into it            1.2      70 (``34e4b2e``)
``out_pack``       Burst lengths, 4 entries                 4, each entry     The address handshake into that entry  1.2      32 (``34e4b2e``)
``fill_unit``      Repack beat entries, 3                   3, each entry     The captured beat into that entry      1.2      240 (``0b53899``)
``fill_unit``      Repack group window, 2 places            2, each place     A group into the place, or a pop that  1.2      160 (``0b53899``)
                                                                              moves the second group down
``fill_unit``      Repack chroma half group                 1                 The first beat of a chroma group       1.2      40 (``0b53899``)
``fill_unit``      Scheduler record, divider, divider       9, each group     The record's handshake, the divide     1.2      289 (``1e0b8d6``)
                   results, current record, and five                          steps, the last divide step, the
                   row groups                                                 record's use, and the one state of a
                                                                              row that loads each row group
``frame_ctrl``     Pass context, ``strip_u0``, ``strip_n``  3, each group     The pass state, the pass state or the  1.2      153 (``a57f3d6``)
                                                                              next strip, the strip state
``fill_unit``      Strip context                            1                 The strip start                        1.2      28 (``a57f3d6``)
``out_pack``       Strip, row and split registers           3, each group     The strip start, the strip start or a  1.2      67 (``a57f3d6``)
                                                                              row advance, the burst plan's step
=================  =======================================  ================  =====================================  =======  ===================

In that baseline release 1.1's 180 gates stood in front of 3,958 of its
14,503 flops. Commit ``3024da1`` later dropped the burst lengths' two upper
bits (8 flops) and the low four bits of the pass context's bases (8 flops).

The row setup's 24 gates serve the eight blended coefficients, the three
start values, ``ys_last``, the held table word, the strip index with the
blend factor, the first sample's mantissa and exponent, the last sample's
mantissa, the two seeds, the two reciprocals, the first sample's source
column and row, ``top_raw``, and the row's ``top`` and last-row flag.

The registers outside the table run on the free clock. They include the
pointers, counts, valid bits and states of every unit, and the registers that
load in nearly every cycle. The window address stage's first skid entry is
loaded in 98% of the workload's cycles and the coordinate generator's sample
pipeline advances in 99% of them (commits ``748fc6e`` and ``fd6e529``), so
they keep the free clock. The row setup's ``exponent_last`` stays on the free
clock because it starts the path through the position shift into
``top_raw``, which had +53.8 ps in release 1.1, and a gated clock would
launch it later. The fill scheduler's read address port registers keep the
free clock too.

Clock tree
~~~~~~~~~~

The tree is built for the registers alone, with the macros' clock pins taken
off it, and the macros are then hung on it so that they are clocked no later
than the registers around them. Each macro has its own ``BUFx12`` leaf
buffer beside its clock pin (a ``BUFx4`` in release 1.1). The pin loads
25 fF, where a ``BUFx4`` took 44 ps at FF, 20 ps more than a register leaf.

A cache macro is fed from the net that feeds the nearest register leaf with
no clock gate in front of it. The matrix table takes its write data from
gated registers, so it is fed from the net in front of their clock gate
instead. Beside a free leaf 75 um away, the table was clocked 25 ps after its
write registers at FF, and its write pins took 500 hold buffers.

A second step once fed every macro still clocked after the registers' mean
at SS from one tree level higher. On release 1.1's RTL (commit
``e31302d``) it moved the sixteen cache macros from 31 to 49 ps after that
mean to 12 to 40 ps before it. On the gated RTL it put all sixteen macro
buffers on one net above two of the tree's level-4 buffers (76 fF), so the
coordinate generator's branch arrived at 309 ps and the core skew at SS was
93.9 ps, over the 80 ps of the clocking table. The step was taken out
(commit ``baa3833``). The cache macros are now clocked up to about 26 ps
after the registers' mean at SS, and the skew is 65.1 ps.

Scan chains
~~~~~~~~~~~

Scan is full scan over 16 chains. The scan flops are swapped in after the
floorplan, the chains are stitched by location after global placement, and
they are stitched again once the clock tree stands, leaf after leaf. Chain 0
holds the ring domain and chains 1 to 15 the core. The rule for the second
stitch is:

- A leaf is the cell that drives a flop's clock pin, a leaf buffer or a
  clock gate.
- In each domain the leaves are sorted by height, and their flops, taken
  from south to north, are cut into bands of equal count, one band a chain.
  A leaf on a cut goes to both bands, its flops split by height.
- A chain runs through its band's leaves from west to east by their centres,
  and within a leaf from the flop nearest the last one to the nearest flop
  left.
- A chain starts on the earliest clocked leaf at SS among those within one
  cluster diameter (30 um) of its band's westmost leaf, at the flop nearest
  its scan input.
- A synchronizer's first stage never ends a chain.

The core chains therefore differ in length by one flop at most, and the ring
chain holds every ring flop. The scan definition that the flow writes gives
the order and the inversions. Stitched by location alone, 41% of the hops
joined flops on different leaves, and at FF those hops had a median hold
slack of 11.7 ps before repair, against 18.3 ps within a leaf. In the layout
of commit ``39cbabe`` 95% of the hops (13,721 of 14,487) join flops on one
leaf.

The start on an early leaf is for the scan inputs' hold. Started at the
westmost leaf, ``scan_in[3]`` kept +0.2 ps at FF in sign-off on release
1.2's layout. The input ports' budgets count from the register nearest the
mean clock arrival. The flow, with both corners loaded, takes one register
for both, and it lies within 0.2 ps of the register nearest each corner's
own mean on every layout measured (Input port hold and the port budgets'
reference). Against sign-off the flow reads the input ports' hold at FF
from 9.5 ps lower to 4.0 ps higher, and the hold margin covers the higher
end.

Hold repair
~~~~~~~~~~~

Hold is repaired after the clock tree and again after global routing, with
the hold delay cells freed for that step alone, to a margin of 10 ps on top
of the constraints' 8 ps hold uncertainty. The margin covers what the
flow's estimates miss against sign-off's extraction. On release 1.1's
layout the final step read at most 7.8 ps more hold slack at FF than
sign-off did, endpoint by endpoint, and at most 6.2 ps at the endpoints
whose sign-off slack was under 30 ps (Power and area baseline of release
1.1, hold slack of the final step against sign-off). Release 1.1's margin
of 20 ps had no such reason and put buffers on 78% of the scan hops, whose
slack before repair is near 18 ps at FF.

Together with the scan order and the macro clocks, the margin took most of
the hold buffers out (sign-off slack in both modes):

=====================================  ==================  ===========  ==========
Change (commit)                        Hold buffers, tree  Setup at SS  Hold at FF
                                       and global route
=====================================  ==================  ===========  ==========
Chains by location (release 1.1)       11,909 + 531        --           --
Chains along the leaves (``39cbabe``)  11,123 + 552        +40.4 ps     +7.7 ps
Margin of 10 ps (``d57e227``)          1,185 + 416         +38.2 ps     +1.2 ps
Macro clocks early (``e31302d``)       608 + 334           +44.7 ps     +2.4 ps
=====================================  ==================  ===========  ==========

Each change was measured on a layout of release 1.1's RTL, before the clock gates of
release 1.2 came in. The worst hold slack of the margin's layout was at FF
from ``scan_in[1]`` into its chain's first flop.

Setup is repaired to a margin of 20 ps. With no margin the repair stopped
at the estimate's zero, and the first layout of the gated RTL signed off at
+23.4 ps at SS, below release 1.1's +28.5 ps. Hold repair keeps 80 ps of
setup slack on the paths that it delays. With the setup margin alone it put
132 and 104 ps of delay cells on two of the ten worst setup paths at SS,
from the window address stage into the replay buffer's ``issue_data``,
whose short paths shared the branch. With 80 ps no delay cell stands on
the ten worst setup paths (``make worst-paths`` on commit ``e257f98``).

At 800 ps the three margins were measured again and kept (Closing the 800
ps grade). The final step reads up to 7.0 ps more hold slack at FF than
sign-off at the endpoints under 30 ps, which the hold margin covers. The
setup margin is also what the leakage recovery keeps. At 10 ps the final
step ended at +5.4 ps of setup at SS for 1.4% less leakage. Hold repair
with 40 ps of setup margin put in as many delay cells and ended 3 ps lower.

Leakage recovery
~~~~~~~~~~~~~~~~

After the last setup and hold repair, ahead of detailed routing, every SLVT
cell goes back to its LVT twin, from the most setup slack down, and stays
there where the worst path through it keeps the setup margin. The twins
have the same pins and only more delay, so nothing moves and hold slack
only grows. On release 2.0's layout the step returned 7,753 of 9,915 SLVT
cells, and 3.7% of the routed cells are SLVT, against 15.8% in release
1.2. ``repair_timing -recover_power`` runs after it for smaller sizes and
has changed no cell on these layouts.

Spare cells and ECOs
~~~~~~~~~~~~~~~~~~~~

From release 2.1 the base layers carry spare cells, so that a change of
function found after the masks are made can be fixed in the metal and via
layers alone. The spares sit in clusters spread over the rows, and the ECO
stage (``make eco``) maps a changed RTL's new logic onto them.

Each cluster holds the cells that a small fix in this block most often
needs. All are LVT, as most of the logic is, and every input is tied low
through the cluster's own tie cell. Outputs are left open.

==========  ===================  =====  ==================================================
Kind        Cell                 Count  Intended use
==========  ===================  =====  ==================================================
flop        ``SDFHx1`` (L)       1      a new register bit, such as a flag or a counter
                                        bit in the frame control or the fill unit
ring_flop   ``SDFHx1`` (L)       0-1    a new configuration or status bit on the ring
                                        clock, in clusters over the ring's registers
inv_a/b     ``INVx1``            2      an inverted condition, or the flops' QN polarity
nand2       ``NAND2x1``          1      an added term of an enable or a condition
nor2        ``NOR2x1``           1      the same in the other polarity, a gated condition
aoi21       ``AOI21x1``          1      a set or clear term of a sticky flag
oai21       ``OAI21x1``          1      a synchronous reset or clear in front of a flop
ao22        ``AO22x1``           1      a multiplexer leg (window address, output packer)
xnor2       ``XNOR2x2``          1      one bit of a compare, or a counter's toggle
buf         ``BUFx2``            1      a long new net, or a fanout split
delay       ``HB2xp67``          1      hold repair, since an ECO can add no delay cell
tie         ``TIELOx1``          1      drives every spare input of the cluster
==========  ===================  =====  ==================================================

The spare flops are the design's own scan flop. Each joins a scan chain
like any register, with its data input tied, so that a flop taken by an ECO
keeps full scan. The design has no asynchronous reset, and a new register's
reset is a gate in front of its data input, as in the RTL. The core spares
hang on the core clock's root net before the tree is built, so the tree
balances them as ungated leaves. A fix keeps each flop on its leaf, which
keeps the skew and insertion delay and routes no new clock wire, so the
trunk layers and the SoC's clock layer rule stay as built. A new register
behind a clock gate must take its enable as a hold multiplexer in front of
the data input, never a new clock connection. Since the spare flop gives
only ``QN``, that needs the cluster's ``ao22`` and both inverters
(``D = ENA ? D : !QN``). The ECO stage does not build it yet and stops at
such a register, naming it and its clock gate.

The gates are kept from every repair and recovery step (``dont_touch``
from insertion: no sizing, buffering, removal or flavour swap), and the
leakage recovery skips them by name. The flops are held the same way from
the moment the tree stands, because the tree builder refuses a held sink.
Like every cell with five or more signal pins, ``ao22`` is padded by a site
on each side, and fill runs round the spares as round any other cell.

Cluster sites lie on a diamond lattice over the rows with a reach of 14 um,
moved onto the nearest row, with a site added wherever a row near a macro
is still out of reach. The lattice covers every row, the channels between
the cache stacks included, so every place that a register can take lies
within 14 um of a site. Legalization and the cluster's own spread use up
to 6 um of the plan's 20 um. Clusters whose site lies within 5 um of the
ring clock's registers' bounding box get the ring flop. ``make
spare-reach`` measures the reach on the final layout, from each register's
centre to the centre of the nearest cluster that holds a flop and eight
gates, and fails beyond 20 um.

The spares are inserted by the placement step after global placement, so
the starting utilization counts them from the placed layout.

The ECO stage (``make eco``, part of the build at commit ``93e0733``,
where it made release 2.2; its scripts stay in the tree, outside release
2.3's build) starts from a released build folder and the RTL to be built
on it: ``rtl/`` as it stands, or a copy changed by a patch.
It synthesizes the RTL with only the spares' cell kinds and the design's
flop, so that every new gate has a spare of its kind. It then compares the
registers, clock-gate enables, macro inputs and output ports of the new
netlist with the base's final netlist, by random simulation of both, and
copies the fan-in cone of each register whose next state differs, by
register name, down to registers, ports and nets that the base already
carries. A change that reaches a clock gate's enable, a macro input or an
output port other than through a register, or a new register behind a
clock gate, stops the stage with its name, since no spare takes it (the
design review lists the hold multiplexer for the last as a proposed fix). A
copied gate whose function a base net already computes over the same
leaves is replaced by that net, after a comparison that is exhaustive up to
a set number of leaves and random beyond.

Each new cell is given a place at the median of what it connects to, and
the cells then take spares one at a time, the one with the fewest choices
left first. A cell takes, of the spares of its kind within 20 um of its
place, those that give the least estimated wire: the star length from the
spares to the drivers of its inputs and to its loads, counted at the spares
of cells already mapped, at the registers and at the nearest buffered copy
of each base net. Where no spare of its kind is free, it takes a stated
stand-in or a chain of two spares (a NAND2 as an OAI21 with its A inputs
joined, or as an AO22 and an inverter; a NOR2 as an AOI21, or as an AO22
and an inverter; an inverter as a NOR2 or XNOR2 with one input tied low),
and the stage fails, naming the gate, when no spare or stand-in lies within
reach. The patch record gives each new net's estimated wire (half-perimeter
and star).

The layout step routes the touched nets in a scratch design read from the base's DEF, in which every other net's
wire is held as special wire that the router cannot move. The touched nets
route on M2 to M5 (M1 only inside the vias onto pins), so M6 and M7, which
carry the clock trunks and lie under the SoC's own routing, keep every wire
and via. A touched net that already has wire on M6 or M7 keeps all of its
old wire, and its new pins are reached by a branch from its nearest old
pin. The step then makes the connections in the base database, puts in
those routes, has the router check the whole layout for violations, and
proves that no cell was added, removed, resized or moved, fill included.
The DEF comparison fails on any net that changed without being touched and
on any shape added or removed on M6 or M7. A pin taken off a net that has
wire on M6 or M7 stops the stage, since its old wire cannot stay.

The mend step then times the result at SS and FF in both modes and mends
it from the spares:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Found on the layout
     - Mend
   * - A touched net over the slew or capacitance limit at SS, or on a path
       with negative setup slack
     - A spare ``buf`` (or an ``ao22`` with its A inputs joined) within
       20 um of the net's route, which takes the loads nearer to it than to
       the driver
   * - A new net of the patch whose pins span more than 100 um
       (half-perimeter)
     - The same, before any violation is seen
   * - A patched pin with less than the flow's 10 ps of hold at FF in
       either mode
     - Spare ``delay`` cells (``buf`` stands in) within 20 um, chained in
       front of the load that the worst hold path through the pin reaches
       next, one for each 15 ps missing and at most four a pin

A spliced buffer moves only loads that the ECO connected, so a base net
keeps its own loads on its own driver. The ``delay`` spares are kept for
hold and never stand in for a buffer. Each round lays the whole edit list
out again from the base, and the step allows three rounds after the first.
It fails, naming the net or pin, when something still violates after them,
when a pin would need more than four delay cells, or when no spare lies
within reach. The stage then extracts the result, times both modes at SS,
TT and FF, and writes the GDS and the views. The timing step fails on a
negative setup or hold slack in either mode at any corner, on a patched pin
with less than the flow's 10 ps hold margin at FF, and on a slew or
capacitance violation of a touched net at SS.

Spare placement for the next layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1's clusters stand on a lattice that covers the rows evenly,
whether registers stand there or not, and every cluster holds the same
mix of small gates. Release 2.2 and any later metal-only fix keep them as they
are, since the base layers are frozen. Release 2.3, laid out again for the
mend of the write-response count and of the AXI valids in reset alone, keeps
the same lattice and mix. The next full layout that may change the spares
should place them by need. ``make spare-density`` measures where the spares stand on a
final DEF (``SPARE_DEF``). Given the patch step's record of an ECO on the
same layout (``SPARE_PATCH_RECORD``), it also groups the new cells by
place and sets the gates that each group needed against the spares within
20 um of it. On release 2.1's final layout and its trial ECO (Trial
metal-only ECO on release 2.1) it gives:

=====================================================  =====================================================
Figure                                                 Release 2.1 and its trial ECO
=====================================================  =====================================================
Clusters with no functional register within 20 um      39 of 133 (468 spares, 52.3 um2), 35 of them east of
                                                       x = 228 um, where placement left the core empty
Registers within 20 um of a cluster                    none for 39 clusters, 1 to 99 for 16, 100 to 399 for
                                                       37, 400 or more for 41 (median 175, most 1,141)
Registers per cluster within their reach, by unit      fill unit 97.5, row setup 95.8, line cache 81.7,
                                                       frame control 33.6, packer 29.0
Clusters within reach of a register, on average        2.47 within 20 um of the core edge, 2.27 inside
Trial, packer group: NAND2 and NOR2 needed             5 and 6, with an inverter and a flop (13 new cells)
Trial, packer group: NAND2 and NOR2 within 20 um       2 and 3, among 27 spares of clusters 080, 083, 084
Trial, packer group: spares used                       15, of which 8 stand in for a NAND2 or NOR2 or form
                                                       a chain of two
Trial, slew at SS on the long net ``eco_3``            376 ps at ``spare_031_ao22/A1`` in sign-off (361 ps
                                                       in the flow's timer) against 320 ps, driven by
                                                       ``spare_080_nand2`` (NAND2x1)
The same net on a NAND2x1p5 or a NAND2x2 driver        252 and 221 ps in the flow's timer, on the trial's
                                                       extracted wires with only the driver swapped
=====================================================  =====================================================

The next layout should change three things.

Clusters are placed by register density. The spares go in after global
placement, so the registers' places are known when the sites are chosen.
A lattice site with no register within 20 um is dropped, and the sites are
spread in proportion to the registers, about one for every 110 of them
(14,683 registers over 133 clusters). On release 2.1 this moves the 39 clusters
from the empty east into the fill unit, the row setup and the line cache,
which have the most registers per cluster. Every register must still lie
within 20 um of a cluster with a flop and eight gates (``make
spare-reach``).

The edge units get a richer mix. The packer, the fill unit and the ring
node sit at the pins, so the core edge cuts the 20 um diamond around their
logic. Registers at the edge do not have fewer clusters in reach than those
inside (2.47 against 2.27 on average), but a fix there is dense: the trial's packer group needed five NAND2 and six
NOR2 gates where two and three stood. The 34 clusters within reach of
those units' registers that lie within 20 um of the edge should hold three
NAND2 and three NOR2 each. The trial's group would then have found about
six and nine within reach, and no stand-in. This costs 11.9 um2.

Long nets get higher-drive spares. A fix that carries a flag across the
die, as the trial did, must drive about 200 um of wire from one spare. In
every cluster the buffer becomes a ``BUFx4``, and one NAND2 and one NOR2
become ``NAND2x2`` and ``NOR2x2``. This costs 19.4 um2. The ECO stage must
then take the x2 masters as kinds of their own, in its spare-cell synthesis
and its patch step, and put a long net on the x2 gate or on the cluster's
``BUFx4`` spliced in near its middle.

Together the last two changes take 31.3 um2. The 39 clusters that now
stand out of reach of every register hold 52.3 um2, so moving them pays for
both and leaves about 21 um2 (some 15 clusters) for the densest units. The
spare area then stays at release 2.1's 182.8 um2, 1.75% of the
standard-cell area.

Release 2.2, the same change made on release 2.1's base layers, bears this
out. Chosen by the estimated wire of their nets, its 17 spares again came
from clusters 031, 080, 083 and 084, and 8 of them stand in for a NAND2 or
NOR2 or form a chain of two, as in the trial. With the untouched wires
held, the flag's net to the frame control runs on M4 and M5 and reached
436.8 ps of slew at SS from the spare NAND2x1, against 360.9 ps on the
trial's M6 route. The ECO stage spliced the cluster 041 buffer into it
(276.0 ps), where a NAND2x2 or a BUFx4 near the net's middle would have
left margin to spare. Of the 1,608 spares, 1,590 are still free for later
fixes.
