Hold buffers on release 2.0's output ports
==========================================

Release 2.0's final layout has 36 hold buffers in front of output ports,
where release 1.2's has none. They stand on 34 ports of the AXI write
channel: 32 bits of ``axi_wdata``, ``axi_wstrb[1]`` and ``axi_awlen[6]``.
Each is an ``HB1xp67`` between the port's inverter and its pin, and
``axi_wdata[31]`` and ``axi_wdata[37]`` have two. Together they take
2.1 um2 and 0.001 mW.

Each of the 34 ports is driven by its register's ``QN`` through an
``INVx1`` beside the pin. The minimum output delay is 0, counted from the
register whose clock arrival lies nearest the mean, so the data must reach
the pin no earlier than that register's late clock arrival plus the 8 ps
of hold uncertainty, less the pessimism credited back on the clock path
that both share. At FF in release 2.0 that is 165.5 ps for every core
port.

How it was read
---------------

Release 2.0's final database (commit ``9e52e93``, the layout of
``d1d0f90``) was copied to ``build/release_2_0``. Release 1.2's is the one
that its commit ``b0d5632`` builds again unchanged (2,106 hold buffers,
as in its record), read in its own build folder. Both were timed with release
2.0's constraints, which leave hold as it was.

.. code-block:: text

   make output-hold BASE_BUILD=RELEASE_1_2_BUILD BASELINE=build/baseline_1_2 OUTPUT_HOLD_LABEL=1.2 THREADS=4
   make output-hold BASE_BUILD=build/release_2_0 BASELINE=build/baseline_2_0 OUTPUT_HOLD_LABEL=2.0 \
       OUTPUT_HOLD_AGAINST="1.2 build/baseline_1_2/output_hold_final_ff_alone" THREADS=4

``flow/output_hold.tcl`` times the hold path into every output port at FF
in a session of that corner alone, as sign-off does. It then takes the
ports' hold buffers out of the session with ``remove_buffers`` and times
the same ports again, so the inverter drives the pin as it would without
them (4.5 fF against 0.8 fF with the buffer). The joined nets are timed on
estimated wires, which are under 11 um long. ``flow/output_hold.py`` sets
the two layouts side by side. The same session with both corners loaded
(``OUTPUT_HOLD_SESSION=both``), as the flow times them, reads these ports
within 0.5 ps of the figures below.

To see what the repairs saw, a scratch copy of the clock tree and routing
stages reported the ports' slack just before and after each
``repair_timing -hold``. The copy of the clock tree stage, run on release
2.0's placed database, wrote the same ``cts.def`` byte for byte, and the
copy of the routing stage made the same repairs on the saved tree database
and was stopped before detailed routing.

Ports
-----

Launch is the early clock arrival at the launching register, in ps at FF.
Path runs from its clock pin to the port without the buffers. Without is
the slack on the final layout with the buffers taken out, and At repair
the slack in the stage whose hold repair put the buffer there (the clock
tree stage on placement wires, or the routing stage on global routes).
With is the slack as built. The leaf is the ``clkbuf_leaf_N_core_clk``
buffer that clocks the register.

==================  ====  ======  ====  =======  ============  =======  ====  ==========  =========
Port                Leaf  Launch  Path  Without  At repair     Buffers  With  1.2 launch  1.2 slack
==================  ====  ======  ====  =======  ============  =======  ====  ==========  =========
``axi_wdata[0]``    200   136.8   45.0  16.4     15.0 (tree)   1        30.3  116.8       20.9
``axi_wdata[1]``    200   136.7   44.6  15.9     14.6 (tree)   1        29.9  116.9       20.1
``axi_wdata[2]``    200   136.6   45.1  16.2     14.9 (tree)   1        30.2  116.9       20.3
``axi_wdata[3]``    200   136.6   45.2  16.3     14.9 (tree)   1        30.2  116.9       20.6
``axi_wdata[4]``    200   136.6   44.9  16.0     14.7 (tree)   1        30.0  116.9       20.6
``axi_awlen[6]``    200   136.9   45.0  16.4     14.8 (tree)   1        30.5  116.7       24.1
``axi_wdata[17]``   202   137.7   45.9  18.2     16.2 (route)  1        32.4  116.3       20.1
``axi_wdata[18]``   202   137.7   45.6  17.8     15.7 (route)  1        31.8  116.3       20.2
``axi_wdata[19]``   202   137.7   45.8  18.0     15.8 (route)  1        32.5  116.2       19.7
``axi_wdata[20]``   202   137.6   45.8  17.9     15.8 (route)  1        32.0  116.2       19.5
``axi_wdata[23]``   210   131.8   48.5  14.8     16.4 (route)  1        29.9  116.2       20.9
``axi_wdata[26]``   210   131.9   47.0  13.5     14.9 (route)  1        28.2  116.4       20.3
``axi_wdata[27]``   210   131.9   46.4  12.9     13.7 (route)  1        27.8  116.4       20.8
``axi_wdata[30]``   210   131.7   45.6  11.8     12.6 (route)  1        26.4  116.7       24.7
``axi_wdata[31]``   210   131.7   47.6  13.9     13.6 (route)  2        38.8  116.8       20.6
``axi_wdata[35]``   210   131.7   44.8  11.1     14.2 (tree)   1        25.0  116.9       20.4
``axi_wdata[36]``   210   131.7   45.3  11.5     14.3 (tree)   1        25.4  116.6       20.1
``axi_wdata[37]``   210   131.8   47.0  13.3     13.7 (route)  2        36.5  116.7       20.7
``axi_wdata[65]``   259   135.7   44.6  14.9     15.5 (route)  1        29.4  119.0       21.4
``axi_wdata[66]``   259   135.6   45.0  15.1     15.8 (route)  1        29.8  119.0       26.1
``axi_wdata[67]``   259   135.4   45.1  15.0     15.7 (route)  1        29.1  120.2       24.8
``axi_wdata[68]``   259   135.5   45.3  15.3     16.0 (route)  1        30.1  120.2       23.1
``axi_wdata[69]``   259   135.4   45.8  15.7     16.3 (route)  1        29.5  120.1       24.3
``axi_wstrb[1]``    260   136.3   44.6  15.5     17.0 (route)  1        29.9  121.3       24.3
``axi_wdata[97]``   261   136.8   44.6  16.0     17.0 (route)  1        30.7  120.9       23.5
``axi_wdata[98]``   261   136.3   44.8  15.6     16.8 (route)  1        30.0  121.0       23.7
``axi_wdata[99]``   261   136.4   45.4  16.3     17.0 (route)  1        30.5  121.1       23.6
``axi_wdata[112]``  261   136.3   44.3  15.2     16.7 (route)  1        29.7  121.6       24.8
``axi_wdata[113]``  261   136.3   44.5  15.4     17.0 (route)  1        30.1  121.7       25.2
``axi_wdata[81]``   262   136.2   44.5  15.2     16.1 (route)  1        29.4  120.1       22.8
``axi_wdata[82]``   262   136.2   44.5  15.2     16.0 (route)  1        29.2  120.2       23.1
``axi_wdata[83]``   262   136.2   46.0  16.7     17.0 (route)  1        30.7  120.2       23.1
``axi_wdata[84]``   262   136.1   44.9  15.5     16.1 (route)  1        29.9  121.4       24.6
``axi_wdata[85]``   262   136.1   45.1  15.8     16.3 (route)  1        30.5  121.4       25.3
==================  ====  ======  ====  =======  ============  =======  ====  ==========  =========

The output ports by interface, worst hold slack at FF without any hold
buffer:

==============  =====  ========  ===========  ===========
Ports           Count  Buffered  Release 2.0  Release 1.2
==============  =====  ========  ===========  ===========
``axi_w*``      146    33        11.1         19.5
``axi_aw*``     49     1         16.4         19.9
``axi_ar*``     49     0         16.5         19.9
``axi_bready``  1      0         18.2         26.1
``axi_rready``  1      0         74.5         32.8
``frame_done``  1      0         39.0         20.1
``scan_out*``   16     0         21.1         32.6
``ring_out*``   17     0         89.2         102.5
==============  =====  ========  ===========  ===========

Cause
-----

No port needed its buffer. Without them the 34 ports keep 11.1 to 18.2 ps
at FF on the final layout, and they had 12.6 to 17.0 ps when the repairs
ran, all above the flow's hold margin of 10 ps. The layout tool's hold
repair also pads ends that meet the margin narrowly (Tools of the flow,
Notes), and these ports fell in the band that it padded. In the clock tree stage it
padded the ports up to 15.0 ps and left ``axi_wdata[30]`` at 15.6 ps, and
on global routes it padded up to 17.0 ps and left ``axi_wdata[16]`` at
17.1 ps. In release 1.2 the same ports had 19.5 ps or more on the final
layout and 20.4 ps or more at its clock tree stage, above that band.

What moved them down by 2 to 9 ps is the clock, not the data path:

- The hold budget. The requirement counts from the reference register's
  late arrival: ``u_line_cache.u_window_addr.g_origin_bank[3].g_origin_entry[23].entry_word[7]``,
  behind a clock gate, at 160.7 ps in release 2.0, against
  ``u_fill_unit.u_queues.store[360]`` at 140.4 ps in release 1.2. The two
  clock paths now share only the root buffer, so the pessimism credited
  back fell from 6.1 to 3.3 ps. The requirement rose by 23.1 ps, from
  142.4 to 165.5 ps.
- The tree. The write channel's registers hang on leaves 200, 202, 210 and
  259 to 262, six or seven cells from the clock pin. They sit on the south
  edge 43 to 132 um east of it, and their leaves are among the earliest
  of the tree. Their early arrival rose by 15 to 21 ps (116.2 to
  121.7 ps in release 1.2, 131.7 to 137.7 ps now), less than the
  requirement. The spread of the registers' arrival at FF, midway between
  early and late, is the same as before (33.8 ps against 34.6 ps), but its
  mean rose by 19.8 ps and its earliest registers by 15.2 ps, and the
  write channel stays at that early end. Leaf 210 (``axi_wdata[23]`` to
  ``[37]``) is the earliest, 29 ps ahead of the reference.
- The registers' places did not change. Each sits 2 to 11 um from its pin
  in both releases, so the path is the clock-to-``QN`` of the scan flop
  (31 ps) and the inverter driving the pin (14 ps), 44 to 49 ps in all.

The buffers cost little. Each adds about 22 ps at FF and 54 ps at SS to its
port's clock-to-output, and the write channel's ports keep 204.6 ps of
setup slack at SS (``axi_wdata[31]``, with two buffers) against their
377 ps budget. The timing models of release 2.0 carry them.

What could change it
--------------------

- The repair's padding. The layout tool can keep nothing in hand at ends
  that meet the margin (Tools of the flow, Notes), which would leave these
  ports at 11.1 ps or more. It acts on every endpoint, scan hops
  included, and sign-off reads up to 7 ps less hold slack than the flow
  near the margin, so it needs a whole run and sign-off's hold check
  before it is adopted.
- Useful skew. Clocking the write channel's registers 5 to 10 ps later,
  from a leaf fed one level lower or from a later branch, lifts them out
  of the padded band. Setup out of them to the ports has over 200 ps to
  spare, and setup into them, within the output packer (+28.8 ps or more
  at SS), gains what the clock gives up.
- Placing the registers nearer the ports gains nothing, since they already
  sit at the pins. Their leaves set the launch.
- The hold budget. A minimum output delay below 0 on the write channel
  would need the fabric bridge's own hold to allow it, and it is the
  SoC's to give. We do not propose it.

The buffers do no harm, so we propose no change for release 2.1. Useful
skew on these leaves is the change to try if the write channel's
clock-to-output ever matters.

Not checked
-----------

The figures are the flow's timer on the final database, not sign-off's.
The slacks without buffers rest on estimated wires for the joined nets.
No layout was built with useful skew or without the padding, so their
effect on the other hold buffers and on sign-off is not known. The scratch
copy of the routing stage reported ``axi_w*`` ports only, so the slack of
``axi_awlen[6]`` at that stage was not read.
