Integration notes
=================

These notes are for the SoC team that places the two engines. The ports,
registers and protocols themselves are in the interface specification.

Placement and pins
------------------

The block is a 2:1 rectangle with its long edge to the south. The AXI ports,
``core_clk``, ``core_rst_n``, ``frame_start`` and ``frame_done`` sit on the
south edge in the fabric bridge's pin order (read channels in the west half,
write channels in the east half, clock, reset and frame signals in the
centre). The ring input and the scan inputs enter on the west edge, and the
ring output and scan outputs leave on the east edge at the same heights, so
two engines placed side by side chain by straight wires: ``ring_out_*`` of
the west engine meets ``ring_in_*`` of the east one, and likewise
``scan_out`` and ``scan_in``. Every port expects a driver like
``BUFx4_ASAP7_75t_L`` and at most 4 fF of load.

Signals use M1 to M7. Every fourth M6 and M7 track is left empty over the
whole block for the SoC's own routing. M8 and M9 carry power, and the SoC
feeds the block over its M9 straps. With ideal supplies on the 15 M9 straps
of each rail, the block's own static drop is 2.15% on VDD and 1.23% on VSS
at 109 mW. The drop in the SoC's bumps and top straps comes on top of it.

Clocks and resets
-----------------

``core_clk`` runs at 1.06 GHz and ``ring_clk`` at 200 MHz, asynchronous to
each other. Both must run while their resets are asserted. ``core_rst_n`` is
also ARESETn of both AXI ports: the fabric bridge must reset its engine-side
ports with it, because a bridge left running would deliver the remaining
beats of a burst that the reset abandoned. Reset lengths and what each reset
does are in the interface specification.

The ring reset port also reaches the core through a two-flop synchronizer,
and while it is low the core takes no commit and no table write. A ring
reset therefore never needs the core reset with it.

The two engines' rings must be reset together, with the ring's controller,
and no packet may be sent during a ring reset.

AXI attributes
--------------

The engine issues INCR bursts of 16-byte beats with one ID and expects
responses in order. The bridge ties ARSIZE and AWSIZE to 4, ARBURST and
AWBURST to INCR, the IDs to 0, and sets the cache and protection attributes
for the camera buffers. No burst crosses a 4 KB boundary.

Test
----

Scan is full scan over 16 chains, shifted at 100 MHz with ``scan_mode`` and
``scan_en`` at 1. No chain mixes the two clock domains. The ASAP7 scan flop
has only an inverted output, so the chains invert between their flops; the
pattern generator must take the chain order and inversions from the scan
definition that the flow writes. In scan mode the reset ports drive the
registers' resets directly, bypassing the synchronizers.
