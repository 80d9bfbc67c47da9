.. Written by flow/compare_liberty.py (make views-compare)
.. Written for release 2.1 (make views-compare NEW_VIEWS=views/2.1 on commit bfaba1d): the models of views/2.1 against release 2.0's in views/2.0

Timing model changes
====================

The models in ``views/2.1`` are compared with those in ``views/2.0``. A change is new minus base in ps, the largest in size over the group's arcs with its sign kept, followed by the pin where it occurs. Each arc is measured by the largest value of its rise and fall tables, which for hold is the most demanding requirement, and an early clock-to-output arc (the one with an sdf_cond) by the smallest. Both models' tables are read only over the transitions and loads that both hold, from the larger of their smallest indices to the smaller of their largest, and interpolated bilinearly on their own indices at every index point of either table in that range. A larger driver then moves the measure by its change at equal loads and not by its wider load range, and an output pin's changed max_capacitance or max_transition is listed on its own. Recovery counts as setup and removal as hold. Other arcs are the clock pins' minimum period and pulse width and any arc of another type. Because a change away from the largest value leaves the measure as it was, the table also counts the arcs with any entry changed. Transition tables are not compared.

Port timing
-----------

========  ==================  ====  ============  ====================  =======================  ========================  =======================  ==============
Model     Group               Pins  Arcs changed  Setup                 Hold                     Clock to output           Clock to output, early   Other
========  ==================  ====  ============  ====================  =======================  ========================  =======================  ==============
func_ss   clocks              2     8 of 8        none                  none                     none                      none                     +4.88 core_clk
func_ss   resets              2     6 of 6        +26.82 core_rst_n     -25.50 core_rst_n        none                      none                     none
func_ss   axi_ar*             50    100 of 100    +6.21 axi_arready     -17.14 axi_arready       -55.65 axi_arlen[7]       -50.94 axi_arlen[7]      none
func_ss   axi_r*              133   170 of 170    +78.23 axi_rdata[30]  -55.66 axi_rdata[11]     -57.62 axi_rready         -54.68 axi_rready        none
func_ss   axi_aw*             50    100 of 100    +11.22 axi_awready    -17.97 axi_awready       -104.77 axi_awlen[6]      -60.93 axi_awaddr[11]    none
func_ss   axi_w*              147   294 of 294    -3.63 axi_wready      -3.47 axi_wready         -125.31 axi_wdata[31]     -71.77 axi_wdata[31]     none
func_ss   axi_b*              4     8 of 8        +0.24 axi_bvalid      -23.32 axi_bvalid        -23.36 axi_bready         -23.62 axi_bready        none
func_ss   frame_*             2     4 of 4        +15.91 frame_start    -15.46 frame_start       -8.85 frame_done          -16.98 frame_done        none
func_ss   ring_in*            17    34 of 34      +67.26 ring_in_valid  -20.65 ring_in_data[13]  none                      none                     none
func_ss   ring_out*           17    34 of 34      none                  none                     +42.00 ring_out_data[0]   +47.06 ring_out_data[0]  none
func_ss   scan_in             16    32 of 32      +64.95 scan_in[14]    -70.50 scan_in[7]        none                      none                     none
func_ss   scan_out            16    32 of 32      none                  none                     -99.30 scan_out[13]       -68.29 scan_out[12]      none
func_ss   scan_en, scan_mode  2     0 of 0        none                  none                     none                      none                     none
func_tt   clocks              2     8 of 8        none                  none                     none                      none                     +6.45 core_clk
func_tt   resets              2     6 of 6        +20.24 core_rst_n     -21.12 core_rst_n        none                      none                     none
func_tt   axi_ar*             50    100 of 100    +7.58 axi_arready     -10.84 axi_arready       -40.13 axi_arlen[7]       -33.97 axi_arlen[7]      none
func_tt   axi_r*              133   170 of 170    +58.25 axi_rdata[30]  -39.99 axi_rdata[11]     -42.37 axi_rready         -38.98 axi_rready        none
func_tt   axi_aw*             50    100 of 100    +7.91 axi_awready     -12.34 axi_awready       -71.03 axi_awlen[6]       -39.97 axi_awaddr[11]    none
func_tt   axi_w*              147   294 of 294    -2.87 axi_wready      -2.78 axi_wready         -81.68 axi_wdata[31]      -47.72 axi_wdata[31]     none
func_tt   axi_b*              4     8 of 8        +0.75 axi_bvalid      -17.39 axi_bvalid        -16.59 axi_bready         -17.13 axi_bready        none
func_tt   frame_*             2     4 of 4        +12.59 frame_start    -12.38 frame_start       -1.51 frame_done          -11.82 frame_done        none
func_tt   ring_in*            17    34 of 34      +47.09 ring_in_valid  -13.75 ring_in_data[13]  none                      none                     none
func_tt   ring_out*           17    34 of 34      none                  none                     -32.89 ring_out_data[3]   +27.32 ring_out_data[0]  none
func_tt   scan_in             16    32 of 32      +46.35 scan_in[14]    -42.39 scan_in[7]        none                      none                     none
func_tt   scan_out            16    32 of 32      none                  none                     -98.24 scan_out[10]       -49.02 scan_out[10]      none
func_tt   scan_en, scan_mode  2     0 of 0        none                  none                     none                      none                     none
func_ff   clocks              2     8 of 8        none                  none                     none                      none                     +7.42 core_clk
func_ff   resets              2     6 of 6        +15.36 core_rst_n     -14.93 core_rst_n        none                      none                     none
func_ff   axi_ar*             50    100 of 100    +7.97 axi_arready     -8.58 axi_arready        -29.33 axi_arlen[7]       -24.35 axi_arlen[7]      none
func_ff   axi_r*              133   170 of 170    +44.42 axi_rdata[30]  -29.66 axi_rdata[11]     -31.82 axi_rready         -30.02 axi_rready        none
func_ff   axi_aw*             50    100 of 100    +5.77 axi_awready     -8.31 axi_awready        -50.94 axi_awlen[6]       -27.82 axi_awlen[6]      none
func_ff   axi_w*              147   294 of 294    -2.61 axi_wready      -0.98 axi_wready         -55.92 axi_wdata[31]      -33.30 axi_wdata[31]     none
func_ff   axi_b*              4     8 of 8        +0.78 axi_bvalid      -12.64 axi_bvalid        -12.42 axi_bready         -12.72 axi_bready        none
func_ff   frame_*             2     4 of 4        +9.89 frame_start     -10.31 frame_start       +4.42 frame_done          -7.82 frame_done         none
func_ff   ring_in*            17    34 of 34      +34.69 ring_in_valid  -9.57 ring_in_data[13]   none                      none                     none
func_ff   ring_out*           17    34 of 34      none                  none                     +33.34 ring_out_data[11]  +17.71 ring_out_data[0]  none
func_ff   scan_in             16    32 of 32      +35.41 scan_in[14]    -31.28 scan_in[7]        none                      none                     none
func_ff   scan_out            16    32 of 32      none                  none                     -110.40 scan_out[15]      -39.67 scan_out[10]      none
func_ff   scan_en, scan_mode  2     0 of 0        none                  none                     none                      none                     none
shift_ss  clocks              2     8 of 8        none                  none                     none                      none                     +4.88 core_clk
shift_ss  resets              2     6 of 6        +25.32 core_rst_n     -25.50 core_rst_n        none                      none                     none
shift_ss  axi_ar*             50    100 of 100    +6.21 axi_arready     -17.14 axi_arready       -55.65 axi_arlen[7]       -50.94 axi_arlen[7]      none
shift_ss  axi_r*              133   170 of 170    +78.23 axi_rdata[30]  -55.66 axi_rdata[11]     -57.62 axi_rready         -54.68 axi_rready        none
shift_ss  axi_aw*             50    100 of 100    +11.22 axi_awready    -17.97 axi_awready       -104.77 axi_awlen[6]      -60.93 axi_awaddr[11]    none
shift_ss  axi_w*              147   294 of 294    -3.63 axi_wready      -3.47 axi_wready         -125.31 axi_wdata[31]     -71.77 axi_wdata[31]     none
shift_ss  axi_b*              4     8 of 8        +0.24 axi_bvalid      -23.32 axi_bvalid        -23.36 axi_bready         -23.62 axi_bready        none
shift_ss  frame_*             2     4 of 4        +15.91 frame_start    -15.46 frame_start       -8.85 frame_done          -16.98 frame_done        none
shift_ss  ring_in*            17    34 of 34      +67.26 ring_in_valid  -20.65 ring_in_data[13]  none                      none                     none
shift_ss  ring_out*           17    34 of 34      none                  none                     +42.00 ring_out_data[0]   +47.06 ring_out_data[0]  none
shift_ss  scan_in             16    32 of 32      +60.29 scan_in[7]     -70.50 scan_in[7]        none                      none                     none
shift_ss  scan_out            16    32 of 32      none                  none                     -99.30 scan_out[13]       -68.29 scan_out[12]      none
shift_ss  scan_en, scan_mode  2     0 of 0        none                  none                     none                      none                     none
shift_ff  clocks              2     8 of 8        none                  none                     none                      none                     +7.42 core_clk
shift_ff  resets              2     6 of 6        +13.23 core_rst_n     -14.93 core_rst_n        none                      none                     none
shift_ff  axi_ar*             50    100 of 100    +7.97 axi_arready     -8.58 axi_arready        -29.33 axi_arlen[7]       -24.35 axi_arlen[7]      none
shift_ff  axi_r*              133   170 of 170    +44.42 axi_rdata[30]  -29.66 axi_rdata[11]     -31.82 axi_rready         -30.02 axi_rready        none
shift_ff  axi_aw*             50    100 of 100    +5.77 axi_awready     -8.31 axi_awready        -50.94 axi_awlen[6]       -27.82 axi_awlen[6]      none
shift_ff  axi_w*              147   294 of 294    -2.61 axi_wready      -0.98 axi_wready         -55.92 axi_wdata[31]      -33.30 axi_wdata[31]     none
shift_ff  axi_b*              4     8 of 8        +0.78 axi_bvalid      -12.64 axi_bvalid        -12.42 axi_bready         -12.72 axi_bready        none
shift_ff  frame_*             2     4 of 4        +9.89 frame_start     -10.31 frame_start       +4.42 frame_done          -7.82 frame_done         none
shift_ff  ring_in*            17    34 of 34      +34.69 ring_in_valid  -9.57 ring_in_data[13]   none                      none                     none
shift_ff  ring_out*           17    34 of 34      none                  none                     +33.34 ring_out_data[11]  +17.71 ring_out_data[0]  none
shift_ff  scan_in             16    32 of 32      +30.89 scan_in[7]     -31.28 scan_in[7]        none                      none                     none
shift_ff  scan_out            16    32 of 32      none                  none                     -110.40 scan_out[15]      -39.67 scan_out[10]      none
shift_ff  scan_en, scan_mode  2     0 of 0        none                  none                     none                      none                     none
========  ==================  ====  ============  ====================  =======================  ========================  =======================  ==============

Output pin limits
-----------------

These limits bound the output arcs' load and transition indices, so a changed limit widens or narrows the tables rather than the arcs at equal loads.

========  ==============  ====================  =====  ======  ======
Model     Pin             Limit                 Base   New     Change
========  ==============  ====================  =====  ======  ======
func_ss   axi_awlen[7]    max_capacitance (fF)  46.08  23.04   -23.04
func_ss   axi_awlen[6]    max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_awlen[4]    max_capacitance (fF)  92.16  184.32  +92.16
func_ss   axi_wdata[113]  max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[112]  max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[99]   max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[98]   max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[97]   max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[85]   max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[84]   max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[83]   max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[82]   max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[81]   max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[69]   max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[68]   max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[67]   max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[66]   max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[65]   max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[37]   max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[36]   max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[35]   max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[31]   max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[30]   max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[27]   max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[26]   max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[23]   max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[20]   max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[19]   max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[18]   max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[17]   max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[4]    max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[1]    max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[0]    max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wstrb[1]    max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_awlen[7]    max_capacitance (fF)  46.08  23.04   -23.04
func_tt   axi_awlen[6]    max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_awlen[4]    max_capacitance (fF)  92.16  184.32  +92.16
func_tt   axi_wdata[113]  max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[112]  max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[99]   max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[98]   max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[97]   max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[85]   max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[84]   max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[83]   max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[82]   max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[81]   max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[69]   max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[68]   max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[67]   max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[66]   max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[65]   max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[37]   max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[36]   max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[35]   max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[31]   max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[30]   max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[27]   max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[26]   max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[23]   max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[20]   max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[19]   max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[18]   max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[17]   max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[4]    max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[1]    max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[0]    max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wstrb[1]    max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_awlen[7]    max_capacitance (fF)  46.08  23.04   -23.04
func_ff   axi_awlen[6]    max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_awlen[4]    max_capacitance (fF)  92.16  184.32  +92.16
func_ff   axi_wdata[113]  max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[112]  max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[99]   max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[98]   max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[97]   max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[85]   max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[84]   max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[83]   max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[82]   max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[81]   max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[69]   max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[68]   max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[67]   max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[66]   max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[65]   max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[37]   max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[36]   max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[35]   max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[31]   max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[30]   max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[27]   max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[26]   max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[23]   max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[20]   max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[19]   max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[18]   max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[17]   max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[4]    max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[1]    max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[0]    max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wstrb[1]    max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_awlen[7]    max_capacitance (fF)  46.08  23.04   -23.04
shift_ss  axi_awlen[6]    max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_awlen[4]    max_capacitance (fF)  92.16  184.32  +92.16
shift_ss  axi_wdata[113]  max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[112]  max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[99]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[98]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[97]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[85]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[84]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[83]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[82]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[81]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[69]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[68]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[67]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[66]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[65]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[37]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[36]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[35]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[31]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[30]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[27]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[26]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[23]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[20]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[19]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[18]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[17]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[4]    max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[1]    max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[0]    max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wstrb[1]    max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_awlen[7]    max_capacitance (fF)  46.08  23.04   -23.04
shift_ff  axi_awlen[6]    max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_awlen[4]    max_capacitance (fF)  92.16  184.32  +92.16
shift_ff  axi_wdata[113]  max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[112]  max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[99]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[98]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[97]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[85]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[84]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[83]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[82]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[81]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[69]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[68]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[67]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[66]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[65]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[37]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[36]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[35]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[31]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[30]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[27]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[26]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[23]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[20]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[19]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[18]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[17]   max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[4]    max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[1]    max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[0]    max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wstrb[1]    max_capacitance (fF)  23.04  46.08   +23.04
========  ==============  ====================  =====  ======  ======

Clock insertion
---------------

Insertion is the minimum clock tree path, measured by its smallest value, and the maximum, measured by its largest, each over the transitions that both models' tables hold.

========  ========  =========  ========  ======  =========  ========  ======
Model     Clock     Min, base  Min, new  Change  Max, base  Max, new  Change
========  ========  =========  ========  ======  =========  ========  ======
func_ss   core_clk  191.77     171.71    -20.06  327.71     303.69    -24.02
func_ss   ring_clk  100.55     97.18     -3.37   166.74     168.85    +2.11
func_tt   core_clk  146.57     131.11    -15.46  251.08     235.63    -15.45
func_tt   ring_clk  75.87      72.46     -3.41   133.42     135.21    +1.79
func_ff   core_clk  120.79     107.74    -13.05  205.65     193.69    -11.96
func_ff   ring_clk  61.88      58.22     -3.66   111.99     113.95    +1.96
shift_ss  core_clk  191.77     171.71    -20.06  327.71     303.69    -24.02
shift_ss  ring_clk  100.55     97.18     -3.37   166.74     168.85    +2.11
shift_ff  core_clk  120.79     107.74    -13.05  205.65     193.69    -11.96
shift_ff  ring_clk  61.88      58.22     -3.66   111.99     113.95    +1.96
========  ========  =========  ========  ======  =========  ========  ======

Pins and arcs in one model only
-------------------------------

None. Every pin and arc of each model is in the other set too.

Some arcs have other table indices in the two sets, and are measured over the range that both hold:

- func_ss: 820 arcs
- func_tt: 820 arcs
- func_ff: 820 arcs
- shift_ss: 820 arcs
- shift_ff: 820 arcs
