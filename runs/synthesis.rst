Synthesis: cell count against WEIGHT_BITS
=========================================

The specification plans about 50,000 standard cells and lets ``WEIGHT_BITS``
range from 8 to 12, to be set to the width that comes nearest that count at
the first synthesis. We synthesized the full design at 943.4 ps at the SS
corner (LVT with SLVT allowed, DFFHQx4 barred, registers kept) at each of
the three widths, with ``make synth BUILD=build/wbN WEIGHT_BITS=N``, on the
RTL of commit ``b332ddb``. Cells are all standard cells of the netlist, clock
gates included, with the flops counted before the scan swap.

===========  ======  ======  ==========  ==========  ==================
WEIGHT_BITS  Cells   Flops   Area (um2)  SLVT share  Estimated WNS (ps)
===========  ======  ======  ==========  ==========  ==================
8            57,939  13,106  8,569.5     6.9%        -124.6
10           59,196  13,158  8,719.9     6.8%        -115.2
12           60,897  13,210  8,926.5     8.2%        -198.6
===========  ======  ======  ==========  ==========  ==================

The width changes only the twenty sample-by-weight multipliers and the two
weight tables, about 3,000 cells between 8 and 12. The count is set by the
rest: the coordinate generator (about 9,700 cells, with its two reciprocal
multiplies and two quotients per sample), the fill unit's four write queues
(about 9,800 of its 14,500), and 13,100 flops in all. ``WEIGHT_BITS`` is set
to 8, the nearest width, which still leaves the netlist about 16% above the
planned 50,000. We did not pad or cut function to close the gap. The
estimated slack is synthesis' own, with ideal clocks and fan-out wires,
before any repair; placement repairs it (see the placement record).
