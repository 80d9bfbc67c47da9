Release 2.3
===========

Release 2.3 is release 2.2's function with two faults at the AXI ports
mended, laid out again in full. A stray write response while every
addressed burst still had data to send was counted as a burst's response,
so a frame could end one response early. The packer now takes a burst as
waiting for its response only once its last beat has been transferred: the
compare subtracts the length queue's count and a last beat held in the port
register. And ``axi_arvalid``, ``axi_awvalid`` and ``axi_wvalid`` stayed
high for three core edges after ``core_rst_n`` fell, behind the reset
synchronizer. The port now gates them through an AND gate and a port
buffer, so they are 0 from its fall, while the core's own reset stays
synchronous. It is signed off on ``signoff/eis_warp_2_3.toml``, which is
release 2.1's configuration with the rebuilt views under ``views/2.3``.

How it was laid out
-------------------

The new compare is a 6-bit compare against a sum, more than the spare
clusters near the packer hold (release 2.2's change already needed
stand-ins for NAND2 and NOR2 there), and the gate on the valids needs a
port buffer, which no spare gives at the pins. So the mend was laid out by
the ordinary flow, from synthesis of this RTL, on release 1.2's outline
and pins with the spare clusters placed again. From synthesis to the views
the flow took about 8 minutes on eight threads.

The first layout failed sign-off's electrical check on the new gates alone:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed
           fail port_buffers: 3 ports meet logic with no buffer or pad between: axi_arvalid, axi_awvalid, axi_wvalid

The clock tree step buffers only the inputs, and every other output comes
from a register or an inverter. The step now puts a buffer in front of each
output that logic drives, found by query, which takes exactly these three.
The next layout passed every check that does not simulate. The port paths
from ``core_rst_n`` to the three valids carry a maximum delay of one core
period on top of the two budgets, in both modes, with its reason written
in the constraints. A first bound in shift mode of one shift period beyond
the budgets drew the exceptions check's note that it was over twice the
longest period and bounded little, and it was set to the same 800 ps of
the block's own delay as in functional mode.

Sign-off
--------

The whole run with ``--record`` on the design of commit ``84d68a8``
(``make signoff SIGNOFF_ARGS="--record -j 8" THREADS=8``) ended in
**SIGNOFF PASS** with 30 checks passed and four with nothing to judge
(antenna, levels, faults, record), and wrote release 2.3's rows of
``runs/signoff.csv``. Every own check passed and failed its bad input,
``bench-response-early`` and ``bench-valids-reset`` among them. The run
took 73 minutes, of which the sign-off command took 37; it synthesized and
laid out the design again, since the synthesis stamp was missing from the
build folder, and the result was equal to the committed views byte for
byte.

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 3 s
   PASS  frozen       4 of 4 items passed, 218 s
   PASS  coverage     3 of 3 items passed, 235 s
   PASS  lvs          7 of 7 items passed, 438 s
   PASS  slack        36 of 36 items passed, 542 s
   PASS  power        4 of 4 items passed, 1021 s
   PASS  ir           2 of 2 items passed, 1780 s
   PASS  gatesim      24 of 24 items passed, 1878 s
   PASS  drc          3 of 3 items passed, 2158 s
   PASS  mutants      2 of 2 items passed, 2204 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS eis_warp_2_3: 30 passed; not applicable: antenna, levels, faults, record

The release run followed on commit ``98a552a``, which holds the record's
rows and the same design, flow and layout. From a clean clone, an empty
build folder and an environment with only ``PATH`` set (an empty
``HOME``), ``make signoff SIGNOFF_ARGS="--release -j 8" THREADS=8`` took
68 minutes and ended in **SIGNOFF PASS** with 30 checks passed, the record
check among them (17 of 17 items against ``runs/signoff.csv``), and four
with nothing to judge (lock, which finds no lock folder in a clone,
antenna, levels, faults). Every own check passed and failed its bad input
again. Its final DEF equals the record run's byte for byte, and the LEF
abstract and the five timing models that it built equal ``views/2.3``. Its
main mutant draw read 26 of 30 with 20 of 20: survivor 28 (the window
address origin's next word, bit 2 stuck at 1, which the window address
unit bench catches) was caught in the record run and survived here. CI
(``.ci/run``) passed 36 of 36 steps on a clean clone of the same commit,
run at a lower priority beside it.

Excerpt of the release run's sign-off summary (commit ``98a552a``):

.. code-block:: text

   PASS  rebuilt      6 of 6 items passed, 2 s
   PASS  frozen       4 of 4 items passed, 187 s
   PASS  coverage     3 of 3 items passed, 201 s
   PASS  lvs          7 of 7 items passed, 420 s
   PASS  slack        36 of 36 items passed, 597 s
   PASS  power        4 of 4 items passed, 751 s
   PASS  ir           2 of 2 items passed, 1223 s
   PASS  gatesim      24 of 24 items passed, 1652 s
   PASS  drc          3 of 3 items passed, 1746 s
   PASS  mutants      2 of 2 items passed, 1830 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS eis_warp_2_3: 30 passed; not applicable: lock, antenna, levels, faults

Setup and hold by corner, sign-off, release 2.2 then release 2.3:

=====  ======  =======================  ====================
Mode   Corner  Setup (ps)               Hold (ps)
=====  ======  =======================  ====================
func   SS      +22.6 / +26.4            +17.7 / +22.1
func   TT      +153.1 / +163.0          +12.5 / +12.0
func   FF      +209.5 / +215.3          +6.7 / +4.3
shift  SS      +3,550 / +336.5          +17.7 / +22.1
shift  TT      +3,740 / +468.9          +12.5 / +12.0
shift  FF      +3,850 / +542.9          +6.7 / +4.3
=====  ======  =======================  ====================

In shift mode the worst setup path is now the bound from ``core_rst_n`` to
the gated valids, whose budgets take 11 of the 11.8 ns that the bound
allows. The flow's own timer read +20.8 ps of setup at SS and +6.1 ps of
hold at FF on the final layout.

==========================================  ==============  ==============
Figure                                      Release 2.2     Release 2.3
==========================================  ==============  ==============
Synthesized cells (sign-off's count)        51,744          51,195
Routed cells                                60,258          60,348
Standard-cell area (um2)                    10,469          10,457
Spare cells                                 1,608           1,630
Wire (um)                                   446,542         443,345
Power at TT on the workload (estimate)      112.34 mW       112.32 mW
Standard-cell power                         20.42 mW        20.40 mW
Static drop, VDD / VSS (estimate)           1.51% / 1.56%   1.45% / 1.40%
Core skew, insertion at SS (extracted)      70.9 ps, 208.9  68.5 ps, 206.1
                                            to 279.8 ps     to 274.6 ps
SLVT cells                                  2,084 (3.5%)    2,432 (4.0%)
Mutants, main draw                          26 of 30        27 of 30
Coverage, lines and branches                99.74%, 99.39%  99.74%, 99.39%
==========================================  ==============  ==============

The main draw's survivors are 2 (the table request synchronizer), 8 (proved
equivalent by ``make mutant-proofs``) and 26 (caught by the unit benches).
DRC ran on 103 of 512 windows (seed 0) with no marker. No second mutant
draw and no second DRC draw were run.

The two faults' cases
---------------------

==============================================  ==================================  ===========================
Case                                            Release 2.2's RTL (bad input)       Release 2.3
==============================================  ==================================  ===========================
``response_early``, workload frames             ``frame_done`` with one burst       every frame after all its
                                                unanswered, ``write_error`` in the  responses, flags as
                                                next frame                          expected
``response_early``, ``narrow_4k`` with slow     ``frame_done`` after 325 of 326     after 326 of 326
responses after the stray
``valids_reset``, each valid held at 1          the valid 1 after the fall and at   all three 0 from the fall
                                                the next three edges (seen on       and at every edge while
                                                copies with one gate taken out)     low
==============================================  ==================================  ===========================

The first is release 2.2's compare itself (``make
bench-response-early-bad``, which also fails a copy without the held last
beat). The second is this RTL with one valid's gate taken out, one copy
for each valid (``make bench-valids-reset-bad``). The fault report's own
frame, a stray 14 edges after the start with responses 60 cycles after the
last beat, ends after all 326 responses with ``write_error`` on both
compares in this bench (Release 2.3 in the verification plan).
