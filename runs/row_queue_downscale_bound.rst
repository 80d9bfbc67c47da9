Row queue bound under a vertical downscale
==========================================

The specification bounds the records waiting over a vertical downscale by
``(D - 4) / 1.15 + 2 = 40``, and the case ``row_queue_downscale`` peaks at
37. We counted the queue again from the fill's schedule, measured the
quantities that the count needs in the RTL bench with probes outside the
project, and varied the case to find the largest occupancy.

Measured quantities
-------------------

The probes were bound into copies of the downscale bench (``make
bench-queue-downscale``) on cases written by ``model/gen_row_queue_cases.py``
and a variant of it with the strip width and the offsets as parameters.

===========================================================  ========================
Quantity (fill-bound part of the strip)                      Measured
===========================================================  ========================
Row setup, least cycles between commits                      55
Fill, cycles between chroma rows issued                      50.0 (1.10), 49.7 (1.13)
Rows issued but not resident when the fill takes a record    4 or 5; at least once 3 in
                                                             14 of 43 probed cases
Newest committed record past the window stage's row          0 or 1 rows; 2 in 3 of 43
                                                             probed cases, rarely
Window stage's row less the fill's current record, at peak   38 (8-sample strip)
===========================================================  ========================

The fill issues a row only while fewer than four bursts are outstanding,
and a row takes two bursts where it crosses 4 KB, which is how three rows
in flight can hold four bursts. A 192-sample chroma segment takes 48 or 49
beats, so the fill falls behind the row setup from 55 / 50 = 1.10 source
rows an output row in the verification plan's memory, not from 1.15.

Largest occupancy
-----------------

About 140 cases in all: 1.00 to 1.16 source rows a row, strips of 4 to 24
chroma samples, vertical offsets of 8.0 to 9.0 rows and horizontal offsets
of 0 to 100 samples. A selection:

==========================  =============  ==============================
Source rows per chroma row  Strip width    Largest occupancy
==========================  =============  ==============================
1.00 to 1.09                24             37 after the strip start
1.10 to 1.13                24             37 to the end of the strip
1.14 to 1.16                24             36
1.092 to 1.105              8, 12          38
1.10                        16             38
1.10 and 1.12               32             37
random, 1.06 to 1.12        8 to 20        34 to 38 (48 cases)
random, 1.095 to 1.105      4 to 12        36 to 38 (60 cases)
==========================  =============  ==============================

None reached 39. The case ``row_queue_downscale_narrow`` (8 samples, 1.10)
keeps 38 from output row 47 of each pass to its end:

.. code-block:: text

   row queue profile, strip 0: 240 rows, largest occupancy 38 at row 47; by 16 rows: 14 30 38 38 38 38 38 38 38 38 37 38 38 38 38
   row queue, row_queue_downscale_narrow: largest record wait 0 cycles (none), largest occupancy 38 of 48, full in 0 cycles

``make bench-queue-downscale-narrow`` holds the peak between 38 and 40, and
its one-deep queue fails (peak 1, a record wait of 1,945 cycles).

The count
---------

When the fill takes record ``c + 1`` as its current one, it has just issued
row ``top(c) + D`` and at least three rows are in flight, so rows up to
``top(c) + D - 3`` at most are resident. The window stage works on row
``v`` only once row ``top(v) + 3`` is resident, so ``top(v) - top(c) <=
D - 6 = 42``, and at 1.10 source rows a row ``v - c <= 39``. The queue
holds the records after the fill's two, up to the newest committed one at
``v + 2``, so at most ``v - c + 1 = 40``. The runs reach 38, because a
split row in flight and a record committed two rows ahead never came at the
longest span. The figure of 40 is the specification's, from different
terms: its ``D - 4`` and ``+ 2`` leave out the rows in flight and count the
fill's two records, and its rate of 1.15 assumes 48 cycles a row.

The strip start's bound of 41 in the same section rests on 48 cycles a row
as well. It was not derived again here; the runs' strip-start peaks were 37
and 38.
