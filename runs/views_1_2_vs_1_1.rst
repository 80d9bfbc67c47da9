.. Written by flow/compare_liberty.py (make views-compare)
.. Written again with the common-load comparison of commit 7c0a282 (make views-compare BASE_VIEWS=views/1.1 NEW_VIEWS=views/1.2)

Timing model changes
====================

The models in ``views/1.2`` are compared with those in ``views/1.1``. A change is new minus base in ps, the largest in size over the group's arcs with its sign kept, followed by the pin where it occurs. Each arc is measured by the largest value of its rise and fall tables, which for hold is the most demanding requirement, and an early clock-to-output arc (the one with an sdf_cond) by the smallest. Both models' tables are read only over the transitions and loads that both hold, from the larger of their smallest indices to the smaller of their largest, and interpolated bilinearly on their own indices at every index point of either table in that range. A larger driver then moves the measure by its change at equal loads and not by its wider load range, and an output pin's changed max_capacitance or max_transition is listed on its own. Recovery counts as setup and removal as hold. Other arcs are the clock pins' minimum period and pulse width and any arc of another type. Because a change away from the largest value leaves the measure as it was, the table also counts the arcs with any entry changed. Transition tables are not compared.

Port timing
-----------

========  ==================  ====  ============  =======================  ======================  ========================  ========================  ===============
Model     Group               Pins  Arcs changed  Setup                    Hold                    Clock to output           Clock to output, early    Other
========  ==================  ====  ============  =======================  ======================  ========================  ========================  ===============
func_ss   clocks              2     8 of 8        none                     none                    none                      none                      +87.41 ring_clk
func_ss   resets              2     6 of 6        -42.34 ring_rst_n        +41.02 ring_rst_n       none                      none                      none
func_ss   axi_ar*             50    100 of 100    +15.47 axi_arready       +9.93 axi_arready       -163.10 axi_araddr[8]     -98.74 axi_arlen[0]       none
func_ss   axi_r*              133   170 of 170    -43.90 axi_rvalid        -58.16 axi_rvalid       -5.93 axi_rready          -36.91 axi_rready         none
func_ss   axi_aw*             50    100 of 100    -31.57 axi_awready       +5.51 axi_awready       -220.55 axi_awlen[5]      -95.42 axi_awlen[5]       none
func_ss   axi_w*              147   294 of 294    +23.85 axi_wready        -8.96 axi_wready        +104.26 axi_wdata[8]      -35.92 axi_wdata[29]      none
func_ss   axi_b*              4     8 of 8        +92.27 axi_bvalid        -33.77 axi_bresp[0]     -10.51 axi_bready         -16.90 axi_bready         none
func_ss   frame_*             2     4 of 4        -7.92 frame_start        +12.23 frame_start      -1.36 frame_done          -2.04 frame_done          none
func_ss   ring_in*            17    34 of 34      -117.23 ring_in_data[6]  +53.61 ring_in_data[0]  none                      none                      none
func_ss   ring_out*           17    34 of 34      none                     none                    +118.15 ring_out_data[0]  +124.03 ring_out_data[0]  none
func_ss   scan_in             16    32 of 32      -38.78 scan_in[4]        +46.41 scan_in[4]       none                      none                      none
func_ss   scan_out            16    32 of 32      none                     none                    -104.44 scan_out[14]      -112.00 scan_out[0]       none
func_ss   scan_en, scan_mode  2     0 of 0        none                     none                    none                      none                      none
func_tt   clocks              2     8 of 8        none                     none                    none                      none                      +62.61 ring_clk
func_tt   resets              2     6 of 6        -28.63 ring_rst_n        +30.43 ring_rst_n       none                      none                      none
func_tt   axi_ar*             50    100 of 100    +10.22 axi_arready       +7.54 axi_arready       -110.49 axi_araddr[8]     -68.91 axi_arlen[0]       none
func_tt   axi_r*              133   170 of 170    -32.45 axi_rvalid        -46.03 axi_rvalid       -13.09 axi_rready         -25.55 axi_rready         none
func_tt   axi_aw*             50    100 of 100    -18.82 axi_awready       +1.70 axi_awready       -141.04 axi_awlen[5]      -74.42 axi_awlen[5]       none
func_tt   axi_w*              147   294 of 294    +21.60 axi_wready        -8.72 axi_wready        +63.93 axi_wdata[8]       -26.02 axi_wdata[29]      none
func_tt   axi_b*              4     8 of 8        +73.83 axi_bvalid        -34.12 axi_bresp[0]     -7.58 axi_bready          -11.72 axi_bready         none
func_tt   frame_*             2     4 of 4        +0.79 frame_start        +5.81 frame_start       -3.10 frame_done          -3.41 frame_done          none
func_tt   ring_in*            17    34 of 34      -83.02 ring_in_data[11]  +38.52 ring_in_data[0]  none                      none                      none
func_tt   ring_out*           17    34 of 34      none                     none                    +71.65 ring_out_data[9]   +89.71 ring_out_data[0]   none
func_tt   scan_in             16    32 of 32      -20.87 scan_in[4]        +20.22 scan_in[4]       none                      none                      none
func_tt   scan_out            16    32 of 32      none                     none                    +52.77 scan_out[9]        -74.66 scan_out[0]        none
func_tt   scan_en, scan_mode  2     0 of 0        none                     none                    none                      none                      none
func_ff   clocks              2     8 of 8        none                     none                    none                      none                      +52.45 ring_clk
func_ff   resets              2     6 of 6        -21.85 ring_rst_n        +21.85 ring_rst_n       none                      none                      none
func_ff   axi_ar*             50    100 of 100    +5.62 axi_arready        +7.56 axi_arready       -77.91 axi_araddr[8]      -51.81 axi_arlen[0]       none
func_ff   axi_r*              133   170 of 170    -27.57 axi_rvalid        -32.33 axi_rvalid       -15.12 axi_rready         -19.81 axi_rready         none
func_ff   axi_aw*             50    100 of 100    -10.20 axi_awready       +0.18 axi_awready       -96.84 axi_awlen[5]       -60.35 axi_awlen[5]       none
func_ff   axi_w*              147   294 of 294    +18.99 axi_wready        -8.14 axi_wready        -43.32 axi_wdata[18]      -20.26 axi_wdata[29]      none
func_ff   axi_b*              4     8 of 8        +60.68 axi_bvalid        -30.76 axi_bresp[0]     -4.63 axi_bready          -9.22 axi_bready          none
func_ff   frame_*             2     4 of 4        +4.35 frame_start        +0.90 frame_start       -3.71 frame_done          -3.45 frame_done          none
func_ff   ring_in*            17    34 of 34      -60.73 ring_in_data[11]  +29.02 ring_in_data[0]  none                      none                      none
func_ff   ring_out*           17    34 of 34      none                     none                    -65.92 ring_out_data[3]   +70.44 ring_out_data[0]   none
func_ff   scan_in             16    32 of 32      +15.45 scan_in[12]       -17.46 scan_in[12]      none                      none                      none
func_ff   scan_out            16    32 of 32      none                     none                    +67.94 scan_out[0]        -50.36 scan_out[0]        none
func_ff   scan_en, scan_mode  2     0 of 0        none                     none                    none                      none                      none
shift_ss  clocks              2     8 of 8        none                     none                    none                      none                      +87.40 ring_clk
shift_ss  resets              2     6 of 6        +70.50 core_rst_n        +41.02 ring_rst_n       none                      none                      none
shift_ss  axi_ar*             50    100 of 100    +15.47 axi_arready       +9.93 axi_arready       -163.10 axi_araddr[8]     -98.74 axi_arlen[0]       none
shift_ss  axi_r*              133   170 of 170    -43.90 axi_rvalid        -58.16 axi_rvalid       -5.93 axi_rready          -36.91 axi_rready         none
shift_ss  axi_aw*             50    100 of 100    -31.57 axi_awready       +5.51 axi_awready       -220.55 axi_awlen[5]      -95.42 axi_awlen[5]       none
shift_ss  axi_w*              147   294 of 294    +23.85 axi_wready        -8.96 axi_wready        +104.26 axi_wdata[8]      -35.92 axi_wdata[29]      none
shift_ss  axi_b*              4     8 of 8        +92.27 axi_bvalid        -33.77 axi_bresp[0]     -10.51 axi_bready         -16.90 axi_bready         none
shift_ss  frame_*             2     4 of 4        -7.92 frame_start        +12.23 frame_start      -1.36 frame_done          -2.04 frame_done          none
shift_ss  ring_in*            17    34 of 34      -117.23 ring_in_data[6]  +53.61 ring_in_data[0]  none                      none                      none
shift_ss  ring_out*           17    34 of 34      none                     none                    +118.15 ring_out_data[0]  +124.03 ring_out_data[0]  none
shift_ss  scan_in             16    32 of 32      -38.78 scan_in[4]        +46.41 scan_in[4]       none                      none                      none
shift_ss  scan_out            16    32 of 32      none                     none                    -104.44 scan_out[14]      -112.00 scan_out[0]       none
shift_ss  scan_en, scan_mode  2     0 of 0        none                     none                    none                      none                      none
shift_ff  clocks              2     8 of 8        none                     none                    none                      none                      +52.45 ring_clk
shift_ff  resets              2     6 of 6        +32.42 core_rst_n        +21.85 ring_rst_n       none                      none                      none
shift_ff  axi_ar*             50    100 of 100    +5.62 axi_arready        +7.56 axi_arready       -77.91 axi_araddr[8]      -51.81 axi_arlen[0]       none
shift_ff  axi_r*              133   170 of 170    -27.57 axi_rvalid        -32.33 axi_rvalid       -15.12 axi_rready         -19.81 axi_rready         none
shift_ff  axi_aw*             50    100 of 100    -10.20 axi_awready       +0.18 axi_awready       -96.84 axi_awlen[5]       -60.35 axi_awlen[5]       none
shift_ff  axi_w*              147   294 of 294    +18.99 axi_wready        -8.14 axi_wready        -43.32 axi_wdata[18]      -20.26 axi_wdata[29]      none
shift_ff  axi_b*              4     8 of 8        +60.68 axi_bvalid        -30.76 axi_bresp[0]     -4.63 axi_bready          -9.22 axi_bready          none
shift_ff  frame_*             2     4 of 4        +4.35 frame_start        +0.90 frame_start       -3.71 frame_done          -3.45 frame_done          none
shift_ff  ring_in*            17    34 of 34      -60.73 ring_in_data[11]  +29.02 ring_in_data[0]  none                      none                      none
shift_ff  ring_out*           17    34 of 34      none                     none                    -65.92 ring_out_data[3]   +70.44 ring_out_data[0]   none
shift_ff  scan_in             16    32 of 32      +15.45 scan_in[12]       -17.46 scan_in[12]      none                      none                      none
shift_ff  scan_out            16    32 of 32      none                     none                    +67.94 scan_out[0]        -50.36 scan_out[0]        none
shift_ff  scan_en, scan_mode  2     0 of 0        none                     none                    none                      none                      none
========  ==================  ====  ============  =======================  ======================  ========================  ========================  ===============

Output pin limits
-----------------

These limits bound the output arcs' load and transition indices, so a changed limit widens or narrows the tables rather than the arcs at equal loads.

========  ================  ====================  =====  ======  =======
Model     Pin               Limit                 Base   New     Change
========  ================  ====================  =====  ======  =======
func_ss   axi_awvalid       max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_wlast         max_capacitance (fF)  46.08  92.16   +46.08
func_ss   axi_wvalid        max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_araddr[19]    max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_araddr[18]    max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_araddr[16]    max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_araddr[15]    max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_araddr[11]    max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_araddr[10]    max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_araddr[9]     max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_araddr[8]     max_capacitance (fF)  46.08  92.16   +46.08
func_ss   axi_araddr[7]     max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_araddr[4]     max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_araddr[3]     max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_araddr[2]     max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_araddr[1]     max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_araddr[0]     max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_arlen[5]      max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_arlen[4]      max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_arlen[3]      max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_arlen[2]      max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_awaddr[32]    max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_awaddr[30]    max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_awaddr[29]    max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_awaddr[28]    max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_awaddr[26]    max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_awaddr[25]    max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_awaddr[24]    max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_awaddr[22]    max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_awaddr[21]    max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_awaddr[20]    max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_awaddr[18]    max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_awaddr[17]    max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_awaddr[16]    max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_awaddr[15]    max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_awaddr[12]    max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_awaddr[9]     max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_awaddr[8]     max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_awaddr[7]     max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_awaddr[5]     max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_awaddr[4]     max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_awaddr[2]     max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_awlen[5]      max_capacitance (fF)  46.08  184.32  +138.24
func_ss   axi_awlen[3]      max_capacitance (fF)  92.16  184.32  +92.16
func_ss   axi_awlen[2]      max_capacitance (fF)  92.16  184.32  +92.16
func_ss   axi_awlen[1]      max_capacitance (fF)  92.16  184.32  +92.16
func_ss   axi_awlen[0]      max_capacitance (fF)  46.08  184.32  +138.24
func_ss   axi_wdata[52]     max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[51]     max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[50]     max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[49]     max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[48]     max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[19]     max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[18]     max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[17]     max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[16]     max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[9]      max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_wdata[8]      max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_wdata[7]      max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_wdata[6]      max_capacitance (fF)  92.16  46.08   -46.08
func_ss   axi_wdata[4]      max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[3]      max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[2]      max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[1]      max_capacitance (fF)  23.04  46.08   +23.04
func_ss   axi_wdata[0]      max_capacitance (fF)  23.04  46.08   +23.04
func_ss   ring_out_data[4]  max_capacitance (fF)  92.16  184.32  +92.16
func_tt   axi_awvalid       max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_wlast         max_capacitance (fF)  46.08  92.16   +46.08
func_tt   axi_wvalid        max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_araddr[19]    max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_araddr[18]    max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_araddr[16]    max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_araddr[15]    max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_araddr[11]    max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_araddr[10]    max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_araddr[9]     max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_araddr[8]     max_capacitance (fF)  46.08  92.16   +46.08
func_tt   axi_araddr[7]     max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_araddr[4]     max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_araddr[3]     max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_araddr[2]     max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_araddr[1]     max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_araddr[0]     max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_arlen[5]      max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_arlen[4]      max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_arlen[3]      max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_arlen[2]      max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_awaddr[32]    max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_awaddr[30]    max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_awaddr[29]    max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_awaddr[28]    max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_awaddr[26]    max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_awaddr[25]    max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_awaddr[24]    max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_awaddr[22]    max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_awaddr[21]    max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_awaddr[20]    max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_awaddr[18]    max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_awaddr[17]    max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_awaddr[16]    max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_awaddr[15]    max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_awaddr[12]    max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_awaddr[9]     max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_awaddr[8]     max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_awaddr[7]     max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_awaddr[5]     max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_awaddr[4]     max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_awaddr[2]     max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_awlen[5]      max_capacitance (fF)  46.08  184.32  +138.24
func_tt   axi_awlen[3]      max_capacitance (fF)  92.16  184.32  +92.16
func_tt   axi_awlen[2]      max_capacitance (fF)  92.16  184.32  +92.16
func_tt   axi_awlen[1]      max_capacitance (fF)  92.16  184.32  +92.16
func_tt   axi_awlen[0]      max_capacitance (fF)  46.08  184.32  +138.24
func_tt   axi_wdata[52]     max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[51]     max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[50]     max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[49]     max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[48]     max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[19]     max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[18]     max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[17]     max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[16]     max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[9]      max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_wdata[8]      max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_wdata[7]      max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_wdata[6]      max_capacitance (fF)  92.16  46.08   -46.08
func_tt   axi_wdata[4]      max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[3]      max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[2]      max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[1]      max_capacitance (fF)  23.04  46.08   +23.04
func_tt   axi_wdata[0]      max_capacitance (fF)  23.04  46.08   +23.04
func_tt   ring_out_data[4]  max_capacitance (fF)  92.16  184.32  +92.16
func_ff   axi_awvalid       max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_wlast         max_capacitance (fF)  46.08  92.16   +46.08
func_ff   axi_wvalid        max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_araddr[19]    max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_araddr[18]    max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_araddr[16]    max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_araddr[15]    max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_araddr[11]    max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_araddr[10]    max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_araddr[9]     max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_araddr[8]     max_capacitance (fF)  46.08  92.16   +46.08
func_ff   axi_araddr[7]     max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_araddr[4]     max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_araddr[3]     max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_araddr[2]     max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_araddr[1]     max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_araddr[0]     max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_arlen[5]      max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_arlen[4]      max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_arlen[3]      max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_arlen[2]      max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_awaddr[32]    max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_awaddr[30]    max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_awaddr[29]    max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_awaddr[28]    max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_awaddr[26]    max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_awaddr[25]    max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_awaddr[24]    max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_awaddr[22]    max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_awaddr[21]    max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_awaddr[20]    max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_awaddr[18]    max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_awaddr[17]    max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_awaddr[16]    max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_awaddr[15]    max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_awaddr[12]    max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_awaddr[9]     max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_awaddr[8]     max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_awaddr[7]     max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_awaddr[5]     max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_awaddr[4]     max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_awaddr[2]     max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_awlen[5]      max_capacitance (fF)  46.08  184.32  +138.24
func_ff   axi_awlen[3]      max_capacitance (fF)  92.16  184.32  +92.16
func_ff   axi_awlen[2]      max_capacitance (fF)  92.16  184.32  +92.16
func_ff   axi_awlen[1]      max_capacitance (fF)  92.16  184.32  +92.16
func_ff   axi_awlen[0]      max_capacitance (fF)  46.08  184.32  +138.24
func_ff   axi_wdata[52]     max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[51]     max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[50]     max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[49]     max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[48]     max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[19]     max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[18]     max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[17]     max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[16]     max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[9]      max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_wdata[8]      max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_wdata[7]      max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_wdata[6]      max_capacitance (fF)  92.16  46.08   -46.08
func_ff   axi_wdata[4]      max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[3]      max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[2]      max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[1]      max_capacitance (fF)  23.04  46.08   +23.04
func_ff   axi_wdata[0]      max_capacitance (fF)  23.04  46.08   +23.04
func_ff   ring_out_data[4]  max_capacitance (fF)  92.16  184.32  +92.16
shift_ss  axi_awvalid       max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_wlast         max_capacitance (fF)  46.08  92.16   +46.08
shift_ss  axi_wvalid        max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_araddr[19]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_araddr[18]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_araddr[16]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_araddr[15]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_araddr[11]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_araddr[10]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_araddr[9]     max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_araddr[8]     max_capacitance (fF)  46.08  92.16   +46.08
shift_ss  axi_araddr[7]     max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_araddr[4]     max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_araddr[3]     max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_araddr[2]     max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_araddr[1]     max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_araddr[0]     max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_arlen[5]      max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_arlen[4]      max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_arlen[3]      max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_arlen[2]      max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_awaddr[32]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_awaddr[30]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_awaddr[29]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_awaddr[28]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_awaddr[26]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_awaddr[25]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_awaddr[24]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_awaddr[22]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_awaddr[21]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_awaddr[20]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_awaddr[18]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_awaddr[17]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_awaddr[16]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_awaddr[15]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_awaddr[12]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_awaddr[9]     max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_awaddr[8]     max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_awaddr[7]     max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_awaddr[5]     max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_awaddr[4]     max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_awaddr[2]     max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_awlen[5]      max_capacitance (fF)  46.08  184.32  +138.24
shift_ss  axi_awlen[3]      max_capacitance (fF)  92.16  184.32  +92.16
shift_ss  axi_awlen[2]      max_capacitance (fF)  92.16  184.32  +92.16
shift_ss  axi_awlen[1]      max_capacitance (fF)  92.16  184.32  +92.16
shift_ss  axi_awlen[0]      max_capacitance (fF)  46.08  184.32  +138.24
shift_ss  axi_wdata[52]     max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[51]     max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[50]     max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[49]     max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[48]     max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[19]     max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[18]     max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[17]     max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[16]     max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[9]      max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_wdata[8]      max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_wdata[7]      max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_wdata[6]      max_capacitance (fF)  92.16  46.08   -46.08
shift_ss  axi_wdata[4]      max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[3]      max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[2]      max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[1]      max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  axi_wdata[0]      max_capacitance (fF)  23.04  46.08   +23.04
shift_ss  ring_out_data[4]  max_capacitance (fF)  92.16  184.32  +92.16
shift_ff  axi_awvalid       max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_wlast         max_capacitance (fF)  46.08  92.16   +46.08
shift_ff  axi_wvalid        max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_araddr[19]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_araddr[18]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_araddr[16]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_araddr[15]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_araddr[11]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_araddr[10]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_araddr[9]     max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_araddr[8]     max_capacitance (fF)  46.08  92.16   +46.08
shift_ff  axi_araddr[7]     max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_araddr[4]     max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_araddr[3]     max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_araddr[2]     max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_araddr[1]     max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_araddr[0]     max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_arlen[5]      max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_arlen[4]      max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_arlen[3]      max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_arlen[2]      max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_awaddr[32]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_awaddr[30]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_awaddr[29]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_awaddr[28]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_awaddr[26]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_awaddr[25]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_awaddr[24]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_awaddr[22]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_awaddr[21]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_awaddr[20]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_awaddr[18]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_awaddr[17]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_awaddr[16]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_awaddr[15]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_awaddr[12]    max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_awaddr[9]     max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_awaddr[8]     max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_awaddr[7]     max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_awaddr[5]     max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_awaddr[4]     max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_awaddr[2]     max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_awlen[5]      max_capacitance (fF)  46.08  184.32  +138.24
shift_ff  axi_awlen[3]      max_capacitance (fF)  92.16  184.32  +92.16
shift_ff  axi_awlen[2]      max_capacitance (fF)  92.16  184.32  +92.16
shift_ff  axi_awlen[1]      max_capacitance (fF)  92.16  184.32  +92.16
shift_ff  axi_awlen[0]      max_capacitance (fF)  46.08  184.32  +138.24
shift_ff  axi_wdata[52]     max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[51]     max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[50]     max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[49]     max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[48]     max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[19]     max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[18]     max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[17]     max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[16]     max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[9]      max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_wdata[8]      max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_wdata[7]      max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_wdata[6]      max_capacitance (fF)  92.16  46.08   -46.08
shift_ff  axi_wdata[4]      max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[3]      max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[2]      max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[1]      max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  axi_wdata[0]      max_capacitance (fF)  23.04  46.08   +23.04
shift_ff  ring_out_data[4]  max_capacitance (fF)  92.16  184.32  +92.16
========  ================  ====================  =====  ======  =======

Clock insertion
---------------

Insertion is the minimum clock tree path, measured by its smallest value, and the maximum, measured by its largest, each over the transitions that both models' tables hold.

========  ========  =========  ========  ======  =========  ========  ======
Model     Clock     Min, base  Min, new  Change  Max, base  Max, new  Change
========  ========  =========  ========  ======  =========  ========  ======
func_ss   core_clk  189.50     162.85    -26.65  310.42     292.37    -18.05
func_ss   ring_clk  88.82      99.23     +10.41  154.23     167.21    +12.98
func_tt   core_clk  140.46     125.72    -14.74  235.85     228.21    -7.64
func_tt   ring_clk  68.40      74.98     +6.58   121.13     133.65    +12.52
func_ff   core_clk  113.18     104.63    -8.55   190.18     189.91    -0.27
func_ff   ring_clk  56.18      60.99     +4.81   100.40     112.02    +11.62
shift_ss  core_clk  189.50     162.85    -26.65  310.42     292.37    -18.05
shift_ss  ring_clk  88.82      99.23     +10.41  154.23     167.21    +12.98
shift_ff  core_clk  113.18     104.63    -8.55   190.18     189.91    -0.27
shift_ff  ring_clk  56.18      60.99     +4.81   100.40     112.02    +11.62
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
