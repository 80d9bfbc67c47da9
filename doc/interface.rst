Interface of the EIS warp engine
================================

This document gives what is seen at the ports and in the registers of
``eis_warp``, fully enough to verify the block from. Where two requests can
meet on one address or resource, it states the outcome, or that the order is
free. The number formats and the arithmetic are in the specification.

Ports
-----

=====================  =====  ======  =========  ==============================================
Port                   Dir    Width   Clock      Function
=====================  =====  ======  =========  ==============================================
``core_clk``           in     1                  Core clock, 800 ps (release 1.2: 943.4 ps)
``core_rst_n``         in     1                  Core reset, low active; also ARESETn of both AXI ports
``frame_start``        in     1       core       Start request, sampled every cycle
``frame_done``         out    1       core       One-cycle pulse when a frame has completed
``axi_arvalid``        out    1       core       AXI read address valid
``axi_arready``        in     1       core       AXI read address ready
``axi_araddr``         out    40      core       Read address, a multiple of 16
``axi_arlen``          out    8       core       Beats minus one
``axi_rvalid``         in     1       core       Read data valid
``axi_rready``         out    1       core       Read data ready
``axi_rdata``          in     128     core       Read data
``axi_rresp``          in     2       core       Read response
``axi_rlast``          in     1       core       Last beat of a burst
``axi_awvalid``        out    1       core       AXI write address valid
``axi_awready``        in     1       core       AXI write address ready
``axi_awaddr``         out    40      core       Write address, a multiple of 16
``axi_awlen``          out    8       core       Beats minus one
``axi_wvalid``         out    1       core       Write data valid
``axi_wready``         in     1       core       Write data ready
``axi_wdata``          out    128     core       Write data
``axi_wstrb``          out    16      core       Write strobes
``axi_wlast``          out    1       core       Last beat of a burst
``axi_bvalid``         in     1       core       Write response valid
``axi_bready``         out    1       core       Write response ready
``axi_bresp``          in     2       core       Write response
``ring_clk``           in     1                  Ring clock, 5 ns, asynchronous to the core
``ring_rst_n``         in     1                  Ring reset, low active
``ring_in_valid``      in     1       ring       Ring word valid, from the previous node
``ring_in_data``       in     16      ring       Ring word
``ring_out_valid``     out    1       ring       Ring word valid, to the next node
``ring_out_data``      out    16      ring       Ring word
``scan_mode``          in     1                  Test mode: resets come straight from the ports
``scan_en``            in     1                  Scan shift enable, also the clock gates' test enable
``scan_in``            in     16                 Scan chain inputs
``scan_out``           out    16                 Scan chain outputs
=====================  =====  ======  =========  ==============================================

Both AXI ports are AXI4 masters with 128-bit data, INCR bursts of full
16-byte beats, a single ID and in-order responses. ARSIZE, ARBURST, AWSIZE,
AWBURST, the IDs, cache and protection attributes are fixed and are tied by
the fabric bridge, so they are not ports. In functional mode ``scan_mode``
and ``scan_en`` are 0.

AXI read port
~~~~~~~~~~~~~

The fill issues one burst per source row segment, split where it would cross
a 4 KB boundary. A burst is at most 49 beats. Up to four bursts can be
outstanding. ``axi_rready`` can be low while the fill has no room for a beat.
A response other than OKAY sets the ``read_error`` flag and the beat's data is
used as delivered.

AXI write port
~~~~~~~~~~~~~~

The packer writes each output row segment of a strip as one burst, split
where it would cross a 4 KB boundary. The write address of a burst is always
handshaken before its first data beat is offered, at most four bursts are
addressed whose last beat has not yet been offered, and at most 32 bursts are
addressed and not yet answered.
Bursts are written in output order. The address and data channels each carry
at most one transfer every other cycle, well above the sample rate's need of
one beat in eight cycles. ``axi_bready`` is always 1 outside reset. A response other than
OKAY sets the ``write_error`` flag. A burst waits for its response from the
transfer of its last beat. A response that arrives while no burst is waiting
for one (a fault of the fabric) sets ``write_error`` too. The engine takes such a
response and leaves it out of its count of outstanding responses, so the
frame goes on and ends as usual, and software finds ``write_error`` set in
``STATUS`` after ``frame_done``. Such a response sampled in the same cycle as
an accepted ``frame_start`` is reported with the new frame, and one sampled a
cycle earlier with the frame before, whose flags the start clears. A response
that arrives after a burst's last beat and ahead of the burst's own response
cannot be told apart from it. The engine counts the first of the two and
flags the second, so ``frame_done`` can then come before the last burst's own
response. A luma beat carries eight samples (byte
``2i`` and ``2i+1`` hold sample ``i``) with all strobes set. A chroma beat
carries four samples of its component, at bytes ``4i + 2k`` and
``4i + 2k + 1`` for component ``k`` (0 for Cb, 1 for Cr), with only those
strobes set and the other bytes zero. A sample is written as ``value << 6``.

Frame start and done
~~~~~~~~~~~~~~~~~~~~

Every core cycle in which ``frame_start`` is 1 is a start request. A request
while no frame runs is accepted: the committed register set, if one is
waiting, becomes the active set together with its table buffer number, the
flags are cleared, and the frame starts. Without a waiting set the frame
repeats the active set. A request while a frame runs is ignored and sets the
``start_ignored`` flag. A request in the cycle before the ``frame_done``
pulse, or later, is accepted. ``frame_done`` is a one-cycle pulse after the write
response of the frame's last burst. A frame with no pass enabled completes
at once. An enabled pass with no output row or column writes nothing. A commit that lands in the same cycle as an accepted start applies
to the next frame.

The active set stays fixed from the accepted ``frame_start`` to
``frame_done``. A commit during a frame waits, and takes effect at the next
accepted start.

Register ring
-------------

The ring carries packets of four 16-bit words on consecutive cycles, with
``ring_in_valid`` high for each word. Packets may follow each other without a
gap. Every node forwards every word one ring cycle later, so
``ring_out_valid`` follows ``ring_in_valid`` by one cycle. Packets are
addressed by hop count, so both engines carry the same logic.

=====  ========  ===============================================================
Word   Bits      Content
=====  ========  ===============================================================
0      15:12     Hop count: the number of nodes still to pass before the target
0      11:10     Operation: 1 write, 2 read, 0 and 3 none
0      9         Taken: set by the node that answered
0      8         0
0      7:0       Register address
1      15:0      Data, bits 31 to 16 (a read returns them here)
2      15:0      Data, bits 15 to 0
3      1:0       Status: 0 no node, 1 done, 2 busy, 3 core in reset
3      15:2      0
=====  ========  ===============================================================

A node forwards a packet with the taken bit set unchanged. Otherwise, if the
hop count is not zero, it forwards the packet with the hop count one less. If
the hop count is zero the node is the target: it sets the taken bit, performs
the access, puts the read data into words 1 and 2 for a read, and the status
into word 3. The sender sends status 0 and reads the status when the packet
returns at the end of the ring. Status 2 and 3 mean that the write did not
take effect, and the sender retries it. A read always completes with status
1. A write to an address that is not listed, or to a read-only register,
completes with status 1 and has no effect. A read of such an address returns
0. A packet with operation 0 or 3 that reaches its target is marked taken,
with status 1 and its data unchanged.

Registers
~~~~~~~~~

Registers are 32 bits. Fields that are not listed read as 0 and are ignored
on writes. ``COMMIT`` and ``TABLE_WRITE`` read as 0.

=======  ================  ======  ========================================================
Address  Name              Access  Fields
=======  ================  ======  ========================================================
0x00     ``ID``            R       0x45570001
0x01     ``STATUS``        R       0 running, 1 set waiting, 2 commit busy, 3 table busy,
                                   4 core in reset, 8 overrun, 9 matrix, 10 read_error,
                                   11 write_error, 12 start_ignored
0x02     ``COMMIT``        W       Any value: commit the frame registers
0x03     ``TABLE_WRITE``   W       5:0 table word (buffer*32 + strip): write the staging word
0x04     ``FRAME_CFG``     RW      0 Y pass, 1 Cb pass, 2 Cr pass, 4 table buffer
0x05     ``STRIP_STEP``    RW      31:0 matrix strips per luma row, 24 fraction bits
0x06     ``SRC_SIZE``      RW      12:0 luma width, 28:16 luma height
0x07     ``OUT_SIZE``      RW      12:0 luma width (a multiple of 16), 28:16 luma height
0x08     ``SRC_STRIDE``    RW      15:4 bytes per source row, in 16 bytes
0x09     ``DST_STRIDE``    RW      15:4 bytes per output row, in 16 bytes
0x0A     ``SRC_Y_LO``      RW      31:4 source luma base, bits 31 to 4
0x0B     ``SRC_Y_HI``      RW      7:0 source luma base, bits 39 to 32
0x0C     ``SRC_C_LO``      RW      31:4 source chroma base
0x0D     ``SRC_C_HI``      RW      7:0
0x0E     ``DST_Y_LO``      RW      31:4 output luma base
0x0F     ``DST_Y_HI``      RW      7:0
0x10     ``DST_C_LO``      RW      31:4 output chroma base
0x11     ``DST_C_HI``      RW      7:0
0x20     ``COEF_A``        RW      Staging word, coefficient a
...      ...               RW      ...
0x27     ``COEF_H``        RW      Staging word, coefficient h
=======  ================  ======  ========================================================

Chroma sizes are the luma sizes shifted right by one. The bits of
``STATUS`` that come from the core (0, 1, 4 and 8 to 12) are sampled through
synchronizers, so they lag the core by up to four ring cycles.

Register 0x04 to 0x11 are the frame registers, and 0x20 to 0x27 with the
table word of ``TABLE_WRITE`` the staging word. Both are held data of a
crossing to the core: they are never reset, and they can be written only
while their crossing is idle.

=======================================  ======================================================
Write                                    Outcome
=======================================  ======================================================
Frame register, commit idle              Written, done
Frame register, commit busy              Not written, busy
``COMMIT``, core in reset                No commit, core in reset
``COMMIT``, commit busy                  No commit, busy
``COMMIT``, otherwise                    Commit starts, done
Staging word, table write idle           Written, done
Staging word, table write busy           Not written, busy
``TABLE_WRITE``, core in reset           No write, core in reset
``TABLE_WRITE``, table write busy        No write, busy
``TABLE_WRITE``, otherwise               Table word index held, table write starts, done
=======================================  ======================================================

Where two rows apply, the first gives the outcome.

A commit copies all frame registers into the core's waiting set, which then
takes effect at the next accepted ``frame_start``. A later commit before that
start replaces the waiting set. A table write writes the staging word into
the named table word. A table write and a row-setup read of the table meet on
one single-port macro: the read wins and the write waits for the next free
cycle. A table write into the buffer of the running frame takes effect at a
row that is not specified; software writes the other buffer. Commit and table
write are independent crossings and can be in flight together.

Crossings
~~~~~~~~~

Each crossing from ring to core is a four-phase level handshake with held
data: the ring raises the request, the core copies the held data in the cycle
that it sees the request and acts on it, then raises its acknowledge; the
ring drops the request on seeing the acknowledge, and the core drops the
acknowledge on seeing the request low. The request rises one ring cycle after
the write that starts the crossing. The table write's acknowledge rises only
after the macro has been written. The crossing is busy from the write
that starts it until the ring sees the acknowledge low again. The copy and the
action are idempotent, so a transfer that a reset interrupts is repeated or
completed, never invented or mixed.

Resets
------

Each domain has its own reset. A reset is taken into its domain through three
synchronizer stages, at assertion and at release, so it acts three clock
edges after the port changes. Inputs sampled at the first three edges after
the port changes are handled as before the change, and from the fourth edge
as after it. The exception is ``axi_arvalid``, ``axi_awvalid`` and
``axi_wvalid``, which ``core_rst_n`` also gates directly, so that they are 0
from its fall, as AXI4 requires of a master while ARESETn is low. Clocks must
run during reset. The ring clock's
shortest and longest periods, and the time around a core reset in which it
must not pause or change its period, are given in the specification (Ring
clock). In scan mode the ports drive the resets directly.

=================  ==========================  ==============================================================
Reset              Minimum length              What it does
=================  ==========================  ==============================================================
``core_rst_n``     16 core cycles              Ends any frame without ``frame_done``; clears the waiting set,
                                               the pass enables of the active set (a start with no new commit
                                               then runs an empty frame), the flags and every core pipeline;
                                               both AXI ports are reset with it by the fabric bridge. The table
                                               contents stay. A crossing in flight is completed after the
                                               release.
``ring_rst_n``     16 ring cycles              Clears the ring node and the ring side of both crossings. The
                                               frame registers and the staging word keep their values. A frame
                                               in progress continues. A crossing in flight is completed or
                                               dropped, never taken twice with other data.
=================  ==========================  ==============================================================

While ``ring_rst_n`` is low, seen in the core through a two-flop
synchronizer, the core takes neither crossing. A request that the ring's
reset has not yet cleared, or a random one at power-up with the frame
registers unwritten, is therefore never taken: the port falls at least three
ring edges before the ring domain enters reset, and the core sees it within
three core edges. When both resets meet a crossing in flight, the outcome is
either the transfer that the core took before the ring's port fell or none;
it is never a mixed one.

A core reset clears the waiting set, and with it a commit that the core
copied shortly before the reset acted. What the ring then sees depends on
whether it had sampled the acknowledge before the reset cleared it. If it
had, the commit completes without effect, and ``STATUS`` shows no set
waiting after the release. If it had not, the request is still up at the
release, and the core takes the commit again. A request that the core has
not taken when its reset acts is taken after the release. A table write that
the core has written into the macro stays, since the reset keeps the table
contents. After a core reset, software reads ``STATUS`` and commits again
when no set is waiting. After a ring reset, software commits again and
repeats its last table write.

No port accepts a transfer while the logic behind it is in reset: in reset
``axi_arvalid``, ``axi_awvalid``, ``axi_wvalid``, ``axi_rready``,
``axi_bready``, ``frame_done`` and ``ring_out_valid`` are 0, and
``ring_in_valid`` and ``frame_start`` are ignored. A ring reset must be
applied to all nodes of the ring together, and packets are sent only after
it has ended. After a core reset the fabric bridge delivers nothing of a
burst that the reset abandoned. The sixteen cycles cover the three
synchronizer stages, the clock gates that open during reset and the two-flop
synchronizers of the crossings.
