Workload trace: where the cycles beyond one a sample go
=======================================================

The workload run of the testbench takes 34,062 core cycles for 32,768
samples (0.9620 samples per cycle), 1,294 cycles more than one a sample,
where the throughput section of the specification estimates about 400. We
dumped the whole engine during that run and accounted for every cycle in
which no output sample leaves the resampler. The run was made by
``make trace-workload THREADS=2`` on commit ``44e4849``, whose RTL is that of
commit ``c350524``. It builds the testbench in the simulator used by
sign-off, with the kit's cell model for the clock gates and a waveform dump
bound in (``tb/trace_dump.sv``), runs ``+test=workload`` and reads the dump
with ``tb/trace_workload.py``. The bench printed the same totals as in
sign-off, and the script checks that the dump agrees with them. Cycle
numbers are the bench's core cycles, and a phase from A to B covers cycles A
to B - 1.

==========================================================  =======  =======  ======
Phase                                                       From     To       Cycles
==========================================================  =======  =======  ======
Frame control, frame_start to strip_go                      1133     1137     4
Row setup of row 0                                          1137     1191     54
Fill: row record, origin and first read address             1191     1211     20
Fill: read latency of the first burst                       1211     1243     32
Fill: rows 56 to 60 written, the first sample's taps        1243     1415     172
Read pipeline, first issue to first output sample           1415     1425     10
Row 0: waiting for source rows between its samples          1425     1810     257
Row 3: row setup waiting to commit the row's record         2066     2776     710
Row 3: record to the coordinate generator                   2776     2778     2
Row 3: pipeline from the record to the first output sample  2778     2798     20
Drain: packer sends the last beat                           35182    35184    2
Drain: memory's write response                              35184    35192    8
Drain: response counted, write_idle, frame_done             35192    35195    3
Total                                                                         1294
==========================================================  =======  =======  ======

The start, the first six phases with 292 cycles to the first output sample,
is close to the specification's 300. The fill writes one cache word a cycle, 32 words a row,
so it makes a source row resident about every 33 cycles (1,465 words in
1,524 cycles up to cycle 2774). The first sample needs rows 56 to 60, and at
5 degrees each output row reaches 11 rows further down from its first sample
to its last, so row 0 takes 385 cycles and waits 257 between its samples.
Rows 1 and 2 then run at 128 cycles.

Row 3 takes 860 cycles. Its record was ready in the row setup from cycle
1845, before row 2 ended, but a commit waits until the fill has taken the
previous row's record. The fill holds one record in its buffer and takes the
next only after fetching every row of the current one's window, up to
``top(0) + 48 = 104``:

.. code-block:: text

   Row 3: the coordinate generator took its record in cycle 2778; the row setup committed it in cycle 2776
     the row setup had finished the row's schedule in cycle 1845 and held it 931 cycles
     a commit waits until the fill has taken the previous row's record, row 2's was taken in cycle 2775
     the fill took row 1's record from its buffer in cycle 2774, once its next row 105 passed 104, the last window row of row 0's record (56 plus 48)

So the sample stream of every strip stops after its third row until the fill
is 48 rows ahead, though row 3 needs only rows 63 to 74, which were resident
from cycle 1942. The specification says that a row change costs nothing, and
the design review's finding on row origins lists the fill, the coordinate
generator and the row setup waiting on each other as the failing case of a
short record queue. Here the queue is one record deep, and the wait comes
once at each strip start, while the fill builds its lead of 48 rows. It
costs 2.2% of this one-strip workload and about 0.3% of a strip of 2,160
rows, and the workload still meets its target of 0.85, so we kept the RTL
as frozen and corrected the throughput estimate of the specification to the
traced figures. The record queue below is the change for a later revision.

From row 4 to row 255 every row has 128 samples (``strip_n``) and takes 128
cycles, with an output sample in every cycle, and the coordinate generator
takes each record 128 cycles after the last, at the row's last step. The
bench times rows by their write addresses, which the packer issues four rows
ahead of their data, so row 3's wait shows there as write burst 7, and bursts
8 to 255 follow at 128 cycles. The fill finishes the strip's last rows at
cycle 34935, before the last sample, so the drain is only the last beat and
its response.

To check the cause we replaced the one-entry row information register of the
row setup by a 16-entry queue in a private copy of the RTL, outside the
repository. All eleven bench runs passed on it, and the queue held at most
nine records in the workload:

============================  =================  =================  ===================
RTL                           Workload (cycles)  Samples per cycle  Strips run (cycles)
============================  =================  =================  ===================
As is (commit ``c350524``)    34,062             0.9620             33,500
Private copy, 16-entry queue  33,330             0.9831             28,303
============================  =================  =================  ===================

With the queue the phase table keeps the start, row 0 and the drain
(562 cycles), and row 3's 732 cycles are gone. The strips run
(``+test=strips +seed=2``, four strips over three passes) has random memory
timing, so its figure only shows that the wait recurs at each strip.
The copy was not synthesized, reviewed or model-checked.

The script fails on a dump that lacks a signal it needs or an event of the
frame. Both inputs in ``tests/cases/workload_trace_bad/`` fail as they must:

.. code-block:: text

   trace_workload: signals missing from the dump: eis_warp_tb.dut.u_row_setup.commit
   trace_workload: event missing from the dump: frame_done after frame_start

Not checked: the trace covers the workload alone, and the script reads the
first frame of a run with one strip. The simulator ignores the scope of
``$dumpvars`` here, so the dump holds the whole engine (about 200 MB).

Release 1.1: the row information queue
---------------------------------------

We traced the workload again on release 1.1, with ``make eco-trace-workload
THREADS=2`` on commit ``37fe120`` (the ECO's copy of the RTL with its
48-entry queue; the bench of release 1.0, whose workload run the ECO's bench
patch leaves as it is). The frame took 33,330 core cycles for 32,768
samples (0.9831 samples per cycle), 562 cycles beyond one a sample:

==========================================================  =======  =======  ======
Phase                                                       From     To       Cycles
==========================================================  =======  =======  ======
Frame control, frame_start to strip_go                      1133     1137     4
Row setup of row 0                                          1137     1191     54
Fill: row record, origin and first read address             1191     1211     20
Fill: read latency of the first burst                       1211     1243     32
Fill: rows 56 to 60 written, the first sample's taps        1243     1415     172
Read pipeline, first issue to first output sample           1415     1425     10
Row 0: waiting for source rows between its samples          1425     1810     257
Drain: packer sends the last beat                           34450    34452    2
Drain: memory's write response                              34452    34460    8
Drain: response counted, write_idle, frame_done             34460    34463    3
Total                                                                         562
==========================================================  =======  =======  ======

Row 3's 732 cycles are gone, and every row from 1 to 255 takes 128 cycles
with an output sample in each. The start and the drain are as in release
1.0, cycle for cycle. What remains beyond one cycle a sample is the start
of the strip (292 cycles to the first output sample: the row setup of row
0, the first read's latency and the fill of the first taps' rows) and row
0's wait of 257 cycles for rows that the fill writes one every 33.9 cycles,
both set by the fill's rate, and the 13 cycles of the drain. On a strip of
2,160 rows these come to about 0.2%.

The simulator build that this target uses takes the time unit of the cell
models (1 ns / 10 ps), so the core clock runs at 0.94 ns instead of
0.9434 ns. Cycle counts of the workload are not affected (release 1.0 gave
34,062 both here and in sign-off), but the target is not fit for the reset
runs, whose clock edges it moves.
