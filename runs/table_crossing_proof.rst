Table crossing proof: a ring period longer than a core reset
=============================================================

``make crossing-proofs`` compares ``cfg_regs`` and ``matrix_table`` against
the same pair with ``table_seen`` never set, with both clocks and resets free
in one global clock (one step is half a core period). Its first full run
failed after 1,833 s of PDR:

.. code-block:: text

   prove crossing: table_seen: not proved (FAIL, 1833 s, failed assertion ...
       table_crossing_miter.sv:242.7-242.56 step 312)

The assertion is ``reg_status_original == reg_status_mutant``, which the ring
node returns in word 3 of a write packet.

What the trace does
-------------------

Every ring period in the trace holds 4.5 to 6 core periods except one, from
step 212 to step 249, which holds 18.5. The core reset port is pulsed high
for a few cycles twice, and each low phase is at least 16 core edges long.

==========  =====================================================================
Step        Event (the same in both copies unless named)
==========  =====================================================================
182         ``TABLE_WRITE`` is written and returns done. The ring sees the core
            out of reset from a short high pulse of ``core_rst_n``, although the
            core domain itself is still in reset.
202         The table request rises.
203 to 211  The core domain leaves reset, takes the write (205), writes the macro
            (209) and raises the acknowledge (211). ``core_rst_n`` falls at 207.
212         The ring edge takes the acknowledge into its first synchronizer flop.
213         The core domain enters reset and clears the acknowledge at 215.
249         Next ring edge, 18.5 core periods later. The core left reset at 245
            with the request still up and took the write again.
253         The core raises the acknowledge again.
261         The ring drops the request on the acknowledge that it took at 212,
            and its second flop now holds the 0 that it took at 249, so the
            crossing reads idle while the core's acknowledge is up. A new
            ``TABLE_WRITE`` is accepted. The request rises again at 282.
265 to 285  The mutant has kept taking the first write while the request was up.
            Row setup reads hold its last copy until 283, it writes the old word
            again at 285, and that done pulse meets the new request, which the
            core sees at 285.
287         The mutant raises the acknowledge for the new write from the stale
            done pulse. The original waits for its own write.
291         A further core reset acts. Both copies write the new word into the
            macro at 293, and the reset clears both acknowledges on that edge.
293 to 312  The ring takes the mutant's acknowledge (293), drops its request and
            reads the crossing idle at 312. The original's request is still up,
            so a write to ``COEF_D`` at 312 returns busy there and done in the
            mutant.
==========  =====================================================================

Diagnosis
---------

The difference needs the ring request to stay up across a whole core reset
although the ring had already taken the acknowledge from before it. The ring
drops the request two ring edges after its first flop takes the
acknowledge, and the core reset lasts at least 16 core edges, so this needs
a ring period of more than about seven core periods. With the ring clock at
5 ns and the core clock at 943.4 ps (release 1.2), every ring period holds 5
or 6 core rising edges, and at release 2.0's 800 ps it holds 6 or 7. The
miter bounded the ring period from below only. It now also assumes at most
``RING_TO_CORE_EDGES_MAX`` core edges in a ring period, which excludes the
trace above. The runs below used 6, release 1.2's ratio. The committed
default is 7, release 2.0's, and no run has been made with it, so release
2.0's clocks are not yet covered even by the bounded attempt. A ring period
of 7 core edges lies at the edge of the mechanism's reach.

The trace also has row setup reads during the core reset and in its first
cycle after release, and two register writes on consecutive ring edges. The
row setup's request is reset and needs a running frame, and the ring node
writes once per four-word packet. Neither matters to the failure (the
second write returns busy and does nothing), and neither is assumed.

Runs with the bound
-------------------

Each proof ran alone on one core, with PDR as the engine.

==================================================  ==========  =========================================
Proof                                               Ring edges  Result
==================================================  ==========  =========================================
``table_seen`` never set (before)                   5 or more   Fails at step 312 after 1,833 s
``table_seen`` never set                            5 to 6      Undecided after 2,700 s (time-out)
``table_seen`` never set, fast ring (bad input)     1 to 6      Fails at step 141 after 1,381 s
``table_seen`` stuck at 1 (bad input)               5 to 6      Undecided after 1,800 s (time-out)
Row setup reads, bound 16 (bad input: 15)           --          Proved in 3 s (bad input fails at step 47)
==================================================  ==========  =========================================

The survivor therefore stays without a machine check. The undecided proof
counts as a failure of ``make crossing-proofs``, which is why neither target
is among the own checks or in CI, and the survivor keeps the argument in the
verification plan (Mutant survivors). Without the bound the
stuck-at-1 input had failed at step 266 in 3 min 49 s. With it, PDR found no
counterexample in 30 min, so ``make crossing-proofs-bad`` was stopped and is
not seen to pass with the bound. The fast-ring input shows that the bounded
assumptions still admit a failing trace. Longer runs were not tried.
