Trial metal-only ECO: unexpected write responses
==================================================

The trial is a fix of the kind we expect to make on silicon with the spare
cells alone. It changes release 2.1's RTL through ``response_count.patch``,
which the ECO stage applies to a copy of ``rtl/``. Release 2.1's own RTL stays
as it is, and the trial is not released.

Fault in release 2.1
--------------------

The packer counts write bursts whose response is still due in
``u_out_pack.responses_due``. It adds one at each AW handshake and subtracts
one a cycle after each B handshake. A B response that no burst is waiting for
(a fault of the fabric bridge) makes the count wrap from 0 to 63. The planner
issues a burst only while fewer than 32 responses are due, so it never issues
another one, ``write_idle`` never rises, and the frame never ends. No flag
tells software why.

Change
------

A response is counted only when the count shows a burst waiting for it, and
a response that finds none sets the ``write_error`` flag. The packer compares
``responses_due`` with the response of the cycle before, which is still to be
subtracted. The flag reaches the ring through the sticky flags of
``frame_ctrl``, on the far side of the die from the packer (about 150 um).

=================================  ==========  ==================================================
Register                           Unit        Next state
=================================  ==========  ==================================================
``response_valid``                 out_pack    ``bvalid && bready && responses_due > response_valid``
``flag_response_error`` (new bit)  out_pack    ``bvalid && bready && !(responses_due > response_valid)``
``core_flags[3]``                  frame_ctrl  also set by ``flag_response_error``
=================================  ==========  ==================================================

The engine's ports do not change. The flag is seen in ``STATUS`` (ring
address 0x01), bit 11 ``write_error``, which software already reads. As for
any flag, it is sticky until the next accepted ``frame_start``, and it
reaches ``STATUS`` through the ring's synchronizers up to four ring cycles
after the core sets it.

Testing it
----------

A bench case needs one B response with no burst outstanding during a frame:

1. Set up and commit a frame as in the workload, and assert ``frame_start``.
2. After the start is accepted, wait for a cycle in which the bench has seen
   as many B handshakes as AW handshakes in this frame (for instance the cycle
   after the accepted start, before the first AW handshake, or between two
   strips once every response is back). In that cycle, drive ``axi_bvalid`` = 1 with ``axi_bresp`` = 0
   (OKAY) for one cycle. ``axi_bready`` is 1 outside reset.
3. Wait for ``frame_done``, then read ``STATUS`` over the ring.

With the trial's RTL the frame completes with the same output as without the
extra response, and ``STATUS`` reads ``write_error`` = 1 and every other flag
0. A second frame without the extra response ends with ``write_error`` = 0.

With release 2.1's RTL no write burst is addressed after the extra response,
``frame_done`` never comes and the case fails on its time-out. A response
injected while a burst is outstanding is not told apart from the burst's own.
The trial then counts it in place of that burst's response and drops the last
response of the frame instead. The flag is set all the same, but
``frame_done`` can come before the last real response.
