.. Written by flow/compare_liberty.py (make views-compare)
.. Written for release 2.0 (make views-compare NEW_VIEWS=views/2.0 on commit b328a21): the models of views/2.0 against release 1.2's in views/1.2

Timing model changes
====================

The models in ``views/2.0`` are compared with those in ``views/1.2``. A change is new minus base in ps, the largest in size over the group's arcs with its sign kept, followed by the pin where it occurs. Each arc is measured by the largest value of its rise and fall tables, which for hold is the most demanding requirement, and an early clock-to-output arc (the one with an sdf_cond) by the smallest. Both models' tables are read only over the transitions and loads that both hold, from the larger of their smallest indices to the smaller of their largest, and interpolated bilinearly on their own indices at every index point of either table in that range. A larger driver then moves the measure by its change at equal loads and not by its wider load range, and an output pin's changed max_capacitance or max_transition is listed on its own. Recovery counts as setup and removal as hold. Other arcs are the clock pins' minimum period and pulse width and any arc of another type. Because a change away from the largest value leaves the measure as it was, the table also counts the arcs with any entry changed. Transition tables are not compared.

Port timing
-----------

========  ==================  ====  ============  =======================  =======================  =========================  ========================  ================
Model     Group               Pins  Arcs changed  Setup                    Hold                     Clock to output            Clock to output, early    Other
========  ==================  ====  ============  =======================  =======================  =========================  ========================  ================
func_ss   clocks              2     8 of 8        none                     none                     none                       none                      -109.62 core_clk
func_ss   resets              2     6 of 6        -51.82 core_rst_n        +42.82 core_rst_n        none                       none                      none
func_ss   axi_ar*             50    100 of 100    -75.25 axi_arready       +5.32 axi_arready        -95.13 axi_araddr[7]       +64.97 axi_arlen[7]       none
func_ss   axi_r*              133   170 of 170    -111.22 axi_rvalid       +58.13 axi_rvalid        +136.93 axi_rready         +142.92 axi_rready        none
func_ss   axi_aw*             50    100 of 100    -79.24 axi_awready       +30.04 axi_awready       +205.15 axi_awlen[0]       +117.91 axi_awlen[0]      none
func_ss   axi_w*              147   294 of 294    -10.13 axi_wready        +26.46 axi_wready        +142.37 axi_wdata[31]      +87.35 axi_wdata[31]      none
func_ss   axi_b*              4     8 of 8        -128.45 axi_bvalid       +64.75 axi_bresp[0]      +28.82 axi_bready          +33.91 axi_bready         none
func_ss   frame_*             2     4 of 4        -61.19 frame_start       +47.42 frame_start       -65.21 frame_done          +6.57 frame_done          none
func_ss   ring_in*            17    34 of 34      +187.58 ring_in_data[2]  -77.62 ring_in_data[12]  none                       none                      none
func_ss   ring_out*           17    34 of 34      none                     none                     -147.04 ring_out_data[0]   -122.62 ring_out_data[1]  none
func_ss   scan_in             16    32 of 32      -47.05 scan_in[9]        +50.51 scan_in[12]       none                       none                      none
func_ss   scan_out            16    32 of 32      none                     none                     +84.30 scan_out[12]        +58.01 scan_out[3]        none
func_ss   scan_en, scan_mode  2     0 of 0        none                     none                     none                       none                      none
func_tt   clocks              2     8 of 8        none                     none                     none                       none                      -84.88 core_clk
func_tt   resets              2     6 of 6        -34.45 core_rst_n        +34.13 core_rst_n        none                       none                      none
func_tt   axi_ar*             50    100 of 100    -56.34 axi_arready       +3.63 axi_arready        -59.11 axi_araddr[7]       +44.65 axi_arlen[7]       none
func_tt   axi_r*              133   170 of 170    -79.78 axi_rvalid        +49.43 axi_rvalid        +97.82 axi_rready          +99.39 axi_rready         none
func_tt   axi_aw*             50    100 of 100    -60.15 axi_awready       +24.62 axi_awready       +116.45 axi_awlen[0]       +79.85 axi_awlen[0]       none
func_tt   axi_w*              147   294 of 294    -8.07 axi_wready         +20.59 axi_wready        +95.99 axi_wdata[31]       +60.29 axi_wdata[31]      none
func_tt   axi_b*              4     8 of 8        -100.43 axi_bvalid       +55.96 axi_bresp[0]      +20.39 axi_bready          +24.54 axi_bready         none
func_tt   frame_*             2     4 of 4        -45.88 frame_start       +34.52 frame_start       -28.23 frame_done          +8.80 frame_done          none
func_tt   ring_in*            17    34 of 34      +135.06 ring_in_data[2]  -52.72 ring_in_data[12]  none                       none                      none
func_tt   ring_out*           17    34 of 34      none                     none                     +125.18 ring_out_data[14]  -83.20 ring_out_data[1]   none
func_tt   scan_in             16    32 of 32      -37.58 scan_in[12]       +40.92 scan_in[12]       none                       none                      none
func_tt   scan_out            16    32 of 32      none                     none                     +54.73 scan_out[15]        +41.60 scan_out[10]       none
func_tt   scan_en, scan_mode  2     0 of 0        none                     none                     none                       none                      none
func_ff   clocks              2     8 of 8        none                     none                     none                       none                      -91.49 core_clk
func_ff   resets              2     6 of 6        -23.67 core_rst_n        +24.16 core_rst_n        none                       none                      none
func_ff   axi_ar*             50    100 of 100    -44.18 axi_arready       +2.88 axi_arready        -39.77 axi_araddr[7]       +34.21 axi_arvalid        none
func_ff   axi_r*              133   170 of 170    -62.51 axi_rvalid        +39.03 axi_rvalid        +73.08 axi_rready          +74.58 axi_rready         none
func_ff   axi_aw*             50    100 of 100    -51.82 axi_awready       +21.11 axi_awready       +101.96 axi_awaddr[37]     +58.89 axi_awaddr[39]     none
func_ff   axi_w*              147   294 of 294    -7.12 axi_wready         +16.50 axi_wready        +68.71 axi_wdata[31]       +44.59 axi_wdata[31]      none
func_ff   axi_b*              4     8 of 8        -80.62 axi_bvalid        +47.75 axi_bresp[0]      +15.02 axi_bready          +18.72 axi_bready         none
func_ff   frame_*             2     4 of 4        -35.55 frame_start       +26.40 frame_start       -6.31 frame_done           +10.23 frame_done         none
func_ff   ring_in*            17    34 of 34      +102.55 ring_in_data[2]  -38.77 ring_in_data[12]  none                       none                      none
func_ff   ring_out*           17    34 of 34      none                     none                     +114.51 ring_out_data[14]  -61.15 ring_out_data[1]   none
func_ff   scan_in             16    32 of 32      -31.50 scan_in[9]        +33.48 scan_in[12]       none                       none                      none
func_ff   scan_out            16    32 of 32      none                     none                     +55.30 scan_out[9]         +31.57 scan_out[10]       none
func_ff   scan_en, scan_mode  2     0 of 0        none                     none                     none                       none                      none
shift_ss  clocks              2     8 of 8        none                     none                     none                       none                      -109.62 core_clk
shift_ss  resets              2     6 of 6        -128.20 core_rst_n       +42.82 core_rst_n        none                       none                      none
shift_ss  axi_ar*             50    100 of 100    -75.25 axi_arready       +5.32 axi_arready        -95.13 axi_araddr[7]       +64.97 axi_arlen[7]       none
shift_ss  axi_r*              133   170 of 170    -111.22 axi_rvalid       +58.13 axi_rvalid        +136.93 axi_rready         +142.92 axi_rready        none
shift_ss  axi_aw*             50    100 of 100    -79.24 axi_awready       +30.04 axi_awready       +205.15 axi_awlen[0]       +117.91 axi_awlen[0]      none
shift_ss  axi_w*              147   294 of 294    -10.13 axi_wready        +26.46 axi_wready        +142.37 axi_wdata[31]      +87.35 axi_wdata[31]      none
shift_ss  axi_b*              4     8 of 8        -128.45 axi_bvalid       +64.75 axi_bresp[0]      +28.82 axi_bready          +33.91 axi_bready         none
shift_ss  frame_*             2     4 of 4        -61.19 frame_start       +47.42 frame_start       -65.21 frame_done          +6.57 frame_done          none
shift_ss  ring_in*            17    34 of 34      +187.58 ring_in_data[2]  -77.62 ring_in_data[12]  none                       none                      none
shift_ss  ring_out*           17    34 of 34      none                     none                     -147.04 ring_out_data[0]   -122.62 ring_out_data[1]  none
shift_ss  scan_in             16    32 of 32      -47.05 scan_in[9]        +50.51 scan_in[12]       none                       none                      none
shift_ss  scan_out            16    32 of 32      none                     none                     +84.30 scan_out[12]        +58.01 scan_out[3]        none
shift_ss  scan_en, scan_mode  2     0 of 0        none                     none                     none                       none                      none
shift_ff  clocks              2     8 of 8        none                     none                     none                       none                      -91.49 core_clk
shift_ff  resets              2     6 of 6        -59.24 core_rst_n        +24.16 core_rst_n        none                       none                      none
shift_ff  axi_ar*             50    100 of 100    -44.18 axi_arready       +2.88 axi_arready        -39.77 axi_araddr[7]       +34.21 axi_arvalid        none
shift_ff  axi_r*              133   170 of 170    -62.51 axi_rvalid        +39.03 axi_rvalid        +73.08 axi_rready          +74.58 axi_rready         none
shift_ff  axi_aw*             50    100 of 100    -51.82 axi_awready       +21.11 axi_awready       +101.96 axi_awaddr[37]     +58.89 axi_awaddr[39]     none
shift_ff  axi_w*              147   294 of 294    -7.12 axi_wready         +16.50 axi_wready        +68.71 axi_wdata[31]       +44.59 axi_wdata[31]      none
shift_ff  axi_b*              4     8 of 8        -80.62 axi_bvalid        +47.75 axi_bresp[0]      +15.02 axi_bready          +18.72 axi_bready         none
shift_ff  frame_*             2     4 of 4        -35.55 frame_start       +26.40 frame_start       -6.31 frame_done           +10.23 frame_done         none
shift_ff  ring_in*            17    34 of 34      +102.55 ring_in_data[2]  -38.77 ring_in_data[12]  none                       none                      none
shift_ff  ring_out*           17    34 of 34      none                     none                     +114.51 ring_out_data[14]  -61.15 ring_out_data[1]   none
shift_ff  scan_in             16    32 of 32      -31.50 scan_in[9]        +33.48 scan_in[12]       none                       none                      none
shift_ff  scan_out            16    32 of 32      none                     none                     +55.30 scan_out[9]         +31.57 scan_out[10]       none
shift_ff  scan_en, scan_mode  2     0 of 0        none                     none                     none                       none                      none
========  ==================  ====  ============  =======================  =======================  =========================  ========================  ================

Output pin limits
-----------------

These limits bound the output arcs' load and transition indices, so a changed limit widens or narrows the tables rather than the arcs at equal loads.

========  ================  ====================  ======  =====  ======
Model     Pin               Limit                 Base    New    Change
========  ================  ====================  ======  =====  ======
func_ss   frame_done        max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_araddr[7]     max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_araddr[4]     max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_araddr[1]     max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_arlen[3]      max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_arlen[1]      max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_arlen[0]      max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_awaddr[35]    max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_awaddr[34]    max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_awaddr[33]    max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_awaddr[32]    max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_awaddr[31]    max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_awaddr[30]    max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_awaddr[29]    max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_awaddr[28]    max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_awaddr[27]    max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_awaddr[26]    max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_awaddr[25]    max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_awaddr[24]    max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_awaddr[23]    max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_awaddr[22]    max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_awaddr[21]    max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_awaddr[20]    max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_awaddr[19]    max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_awaddr[18]    max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_awaddr[17]    max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_awaddr[16]    max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_awaddr[15]    max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_awaddr[12]    max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_awaddr[9]     max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_awaddr[8]     max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_awaddr[7]     max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_awaddr[5]     max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_awaddr[4]     max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_awaddr[2]     max_capacitance (fF)  46.08   92.16  +46.08
func_ss   axi_awlen[6]      max_capacitance (fF)  46.08   23.04  -23.04
func_ss   axi_awlen[5]      max_capacitance (fF)  184.32  92.16  -92.16
func_ss   axi_awlen[3]      max_capacitance (fF)  184.32  92.16  -92.16
func_ss   axi_awlen[2]      max_capacitance (fF)  184.32  92.16  -92.16
func_ss   axi_awlen[1]      max_capacitance (fF)  184.32  92.16  -92.16
func_ss   axi_awlen[0]      max_capacitance (fF)  184.32  92.16  -92.16
func_ss   axi_wdata[113]    max_capacitance (fF)  46.08   23.04  -23.04
func_ss   axi_wdata[112]    max_capacitance (fF)  46.08   23.04  -23.04
func_ss   axi_wdata[99]     max_capacitance (fF)  46.08   23.04  -23.04
func_ss   axi_wdata[98]     max_capacitance (fF)  46.08   23.04  -23.04
func_ss   axi_wdata[97]     max_capacitance (fF)  46.08   23.04  -23.04
func_ss   axi_wdata[85]     max_capacitance (fF)  46.08   23.04  -23.04
func_ss   axi_wdata[84]     max_capacitance (fF)  46.08   23.04  -23.04
func_ss   axi_wdata[83]     max_capacitance (fF)  46.08   23.04  -23.04
func_ss   axi_wdata[82]     max_capacitance (fF)  46.08   23.04  -23.04
func_ss   axi_wdata[81]     max_capacitance (fF)  46.08   23.04  -23.04
func_ss   axi_wdata[69]     max_capacitance (fF)  46.08   23.04  -23.04
func_ss   axi_wdata[68]     max_capacitance (fF)  46.08   23.04  -23.04
func_ss   axi_wdata[67]     max_capacitance (fF)  46.08   23.04  -23.04
func_ss   axi_wdata[66]     max_capacitance (fF)  46.08   23.04  -23.04
func_ss   axi_wdata[65]     max_capacitance (fF)  46.08   23.04  -23.04
func_ss   axi_wdata[37]     max_capacitance (fF)  46.08   23.04  -23.04
func_ss   axi_wdata[36]     max_capacitance (fF)  46.08   23.04  -23.04
func_ss   axi_wdata[35]     max_capacitance (fF)  46.08   23.04  -23.04
func_ss   axi_wdata[31]     max_capacitance (fF)  46.08   23.04  -23.04
func_ss   axi_wdata[30]     max_capacitance (fF)  46.08   23.04  -23.04
func_ss   axi_wdata[27]     max_capacitance (fF)  46.08   23.04  -23.04
func_ss   axi_wdata[26]     max_capacitance (fF)  46.08   23.04  -23.04
func_ss   axi_wdata[23]     max_capacitance (fF)  46.08   23.04  -23.04
func_ss   axi_wdata[20]     max_capacitance (fF)  46.08   23.04  -23.04
func_ss   axi_wdata[19]     max_capacitance (fF)  46.08   23.04  -23.04
func_ss   axi_wdata[18]     max_capacitance (fF)  46.08   23.04  -23.04
func_ss   axi_wdata[17]     max_capacitance (fF)  46.08   23.04  -23.04
func_ss   axi_wdata[4]      max_capacitance (fF)  46.08   23.04  -23.04
func_ss   axi_wdata[3]      max_capacitance (fF)  46.08   23.04  -23.04
func_ss   axi_wdata[2]      max_capacitance (fF)  46.08   23.04  -23.04
func_ss   axi_wdata[1]      max_capacitance (fF)  46.08   23.04  -23.04
func_ss   axi_wdata[0]      max_capacitance (fF)  46.08   23.04  -23.04
func_ss   axi_wstrb[1]      max_capacitance (fF)  46.08   23.04  -23.04
func_ss   ring_out_data[4]  max_capacitance (fF)  184.32  92.16  -92.16
func_tt   frame_done        max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_araddr[7]     max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_araddr[4]     max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_araddr[1]     max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_arlen[3]      max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_arlen[1]      max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_arlen[0]      max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_awaddr[35]    max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_awaddr[34]    max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_awaddr[33]    max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_awaddr[32]    max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_awaddr[31]    max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_awaddr[30]    max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_awaddr[29]    max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_awaddr[28]    max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_awaddr[27]    max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_awaddr[26]    max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_awaddr[25]    max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_awaddr[24]    max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_awaddr[23]    max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_awaddr[22]    max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_awaddr[21]    max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_awaddr[20]    max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_awaddr[19]    max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_awaddr[18]    max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_awaddr[17]    max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_awaddr[16]    max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_awaddr[15]    max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_awaddr[12]    max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_awaddr[9]     max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_awaddr[8]     max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_awaddr[7]     max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_awaddr[5]     max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_awaddr[4]     max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_awaddr[2]     max_capacitance (fF)  46.08   92.16  +46.08
func_tt   axi_awlen[6]      max_capacitance (fF)  46.08   23.04  -23.04
func_tt   axi_awlen[5]      max_capacitance (fF)  184.32  92.16  -92.16
func_tt   axi_awlen[3]      max_capacitance (fF)  184.32  92.16  -92.16
func_tt   axi_awlen[2]      max_capacitance (fF)  184.32  92.16  -92.16
func_tt   axi_awlen[1]      max_capacitance (fF)  184.32  92.16  -92.16
func_tt   axi_awlen[0]      max_capacitance (fF)  184.32  92.16  -92.16
func_tt   axi_wdata[113]    max_capacitance (fF)  46.08   23.04  -23.04
func_tt   axi_wdata[112]    max_capacitance (fF)  46.08   23.04  -23.04
func_tt   axi_wdata[99]     max_capacitance (fF)  46.08   23.04  -23.04
func_tt   axi_wdata[98]     max_capacitance (fF)  46.08   23.04  -23.04
func_tt   axi_wdata[97]     max_capacitance (fF)  46.08   23.04  -23.04
func_tt   axi_wdata[85]     max_capacitance (fF)  46.08   23.04  -23.04
func_tt   axi_wdata[84]     max_capacitance (fF)  46.08   23.04  -23.04
func_tt   axi_wdata[83]     max_capacitance (fF)  46.08   23.04  -23.04
func_tt   axi_wdata[82]     max_capacitance (fF)  46.08   23.04  -23.04
func_tt   axi_wdata[81]     max_capacitance (fF)  46.08   23.04  -23.04
func_tt   axi_wdata[69]     max_capacitance (fF)  46.08   23.04  -23.04
func_tt   axi_wdata[68]     max_capacitance (fF)  46.08   23.04  -23.04
func_tt   axi_wdata[67]     max_capacitance (fF)  46.08   23.04  -23.04
func_tt   axi_wdata[66]     max_capacitance (fF)  46.08   23.04  -23.04
func_tt   axi_wdata[65]     max_capacitance (fF)  46.08   23.04  -23.04
func_tt   axi_wdata[37]     max_capacitance (fF)  46.08   23.04  -23.04
func_tt   axi_wdata[36]     max_capacitance (fF)  46.08   23.04  -23.04
func_tt   axi_wdata[35]     max_capacitance (fF)  46.08   23.04  -23.04
func_tt   axi_wdata[31]     max_capacitance (fF)  46.08   23.04  -23.04
func_tt   axi_wdata[30]     max_capacitance (fF)  46.08   23.04  -23.04
func_tt   axi_wdata[27]     max_capacitance (fF)  46.08   23.04  -23.04
func_tt   axi_wdata[26]     max_capacitance (fF)  46.08   23.04  -23.04
func_tt   axi_wdata[23]     max_capacitance (fF)  46.08   23.04  -23.04
func_tt   axi_wdata[20]     max_capacitance (fF)  46.08   23.04  -23.04
func_tt   axi_wdata[19]     max_capacitance (fF)  46.08   23.04  -23.04
func_tt   axi_wdata[18]     max_capacitance (fF)  46.08   23.04  -23.04
func_tt   axi_wdata[17]     max_capacitance (fF)  46.08   23.04  -23.04
func_tt   axi_wdata[4]      max_capacitance (fF)  46.08   23.04  -23.04
func_tt   axi_wdata[3]      max_capacitance (fF)  46.08   23.04  -23.04
func_tt   axi_wdata[2]      max_capacitance (fF)  46.08   23.04  -23.04
func_tt   axi_wdata[1]      max_capacitance (fF)  46.08   23.04  -23.04
func_tt   axi_wdata[0]      max_capacitance (fF)  46.08   23.04  -23.04
func_tt   axi_wstrb[1]      max_capacitance (fF)  46.08   23.04  -23.04
func_tt   ring_out_data[4]  max_capacitance (fF)  184.32  92.16  -92.16
func_ff   frame_done        max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_araddr[7]     max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_araddr[4]     max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_araddr[1]     max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_arlen[3]      max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_arlen[1]      max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_arlen[0]      max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_awaddr[35]    max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_awaddr[34]    max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_awaddr[33]    max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_awaddr[32]    max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_awaddr[31]    max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_awaddr[30]    max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_awaddr[29]    max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_awaddr[28]    max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_awaddr[27]    max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_awaddr[26]    max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_awaddr[25]    max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_awaddr[24]    max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_awaddr[23]    max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_awaddr[22]    max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_awaddr[21]    max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_awaddr[20]    max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_awaddr[19]    max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_awaddr[18]    max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_awaddr[17]    max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_awaddr[16]    max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_awaddr[15]    max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_awaddr[12]    max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_awaddr[9]     max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_awaddr[8]     max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_awaddr[7]     max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_awaddr[5]     max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_awaddr[4]     max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_awaddr[2]     max_capacitance (fF)  46.08   92.16  +46.08
func_ff   axi_awlen[6]      max_capacitance (fF)  46.08   23.04  -23.04
func_ff   axi_awlen[5]      max_capacitance (fF)  184.32  92.16  -92.16
func_ff   axi_awlen[3]      max_capacitance (fF)  184.32  92.16  -92.16
func_ff   axi_awlen[2]      max_capacitance (fF)  184.32  92.16  -92.16
func_ff   axi_awlen[1]      max_capacitance (fF)  184.32  92.16  -92.16
func_ff   axi_awlen[0]      max_capacitance (fF)  184.32  92.16  -92.16
func_ff   axi_wdata[113]    max_capacitance (fF)  46.08   23.04  -23.04
func_ff   axi_wdata[112]    max_capacitance (fF)  46.08   23.04  -23.04
func_ff   axi_wdata[99]     max_capacitance (fF)  46.08   23.04  -23.04
func_ff   axi_wdata[98]     max_capacitance (fF)  46.08   23.04  -23.04
func_ff   axi_wdata[97]     max_capacitance (fF)  46.08   23.04  -23.04
func_ff   axi_wdata[85]     max_capacitance (fF)  46.08   23.04  -23.04
func_ff   axi_wdata[84]     max_capacitance (fF)  46.08   23.04  -23.04
func_ff   axi_wdata[83]     max_capacitance (fF)  46.08   23.04  -23.04
func_ff   axi_wdata[82]     max_capacitance (fF)  46.08   23.04  -23.04
func_ff   axi_wdata[81]     max_capacitance (fF)  46.08   23.04  -23.04
func_ff   axi_wdata[69]     max_capacitance (fF)  46.08   23.04  -23.04
func_ff   axi_wdata[68]     max_capacitance (fF)  46.08   23.04  -23.04
func_ff   axi_wdata[67]     max_capacitance (fF)  46.08   23.04  -23.04
func_ff   axi_wdata[66]     max_capacitance (fF)  46.08   23.04  -23.04
func_ff   axi_wdata[65]     max_capacitance (fF)  46.08   23.04  -23.04
func_ff   axi_wdata[37]     max_capacitance (fF)  46.08   23.04  -23.04
func_ff   axi_wdata[36]     max_capacitance (fF)  46.08   23.04  -23.04
func_ff   axi_wdata[35]     max_capacitance (fF)  46.08   23.04  -23.04
func_ff   axi_wdata[31]     max_capacitance (fF)  46.08   23.04  -23.04
func_ff   axi_wdata[30]     max_capacitance (fF)  46.08   23.04  -23.04
func_ff   axi_wdata[27]     max_capacitance (fF)  46.08   23.04  -23.04
func_ff   axi_wdata[26]     max_capacitance (fF)  46.08   23.04  -23.04
func_ff   axi_wdata[23]     max_capacitance (fF)  46.08   23.04  -23.04
func_ff   axi_wdata[20]     max_capacitance (fF)  46.08   23.04  -23.04
func_ff   axi_wdata[19]     max_capacitance (fF)  46.08   23.04  -23.04
func_ff   axi_wdata[18]     max_capacitance (fF)  46.08   23.04  -23.04
func_ff   axi_wdata[17]     max_capacitance (fF)  46.08   23.04  -23.04
func_ff   axi_wdata[4]      max_capacitance (fF)  46.08   23.04  -23.04
func_ff   axi_wdata[3]      max_capacitance (fF)  46.08   23.04  -23.04
func_ff   axi_wdata[2]      max_capacitance (fF)  46.08   23.04  -23.04
func_ff   axi_wdata[1]      max_capacitance (fF)  46.08   23.04  -23.04
func_ff   axi_wdata[0]      max_capacitance (fF)  46.08   23.04  -23.04
func_ff   axi_wstrb[1]      max_capacitance (fF)  46.08   23.04  -23.04
func_ff   ring_out_data[4]  max_capacitance (fF)  184.32  92.16  -92.16
shift_ss  frame_done        max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_araddr[7]     max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_araddr[4]     max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_araddr[1]     max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_arlen[3]      max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_arlen[1]      max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_arlen[0]      max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_awaddr[35]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_awaddr[34]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_awaddr[33]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_awaddr[32]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_awaddr[31]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_awaddr[30]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_awaddr[29]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_awaddr[28]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_awaddr[27]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_awaddr[26]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_awaddr[25]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_awaddr[24]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_awaddr[23]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_awaddr[22]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_awaddr[21]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_awaddr[20]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_awaddr[19]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_awaddr[18]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_awaddr[17]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_awaddr[16]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_awaddr[15]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_awaddr[12]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_awaddr[9]     max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_awaddr[8]     max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_awaddr[7]     max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_awaddr[5]     max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_awaddr[4]     max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_awaddr[2]     max_capacitance (fF)  46.08   92.16  +46.08
shift_ss  axi_awlen[6]      max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  axi_awlen[5]      max_capacitance (fF)  184.32  92.16  -92.16
shift_ss  axi_awlen[3]      max_capacitance (fF)  184.32  92.16  -92.16
shift_ss  axi_awlen[2]      max_capacitance (fF)  184.32  92.16  -92.16
shift_ss  axi_awlen[1]      max_capacitance (fF)  184.32  92.16  -92.16
shift_ss  axi_awlen[0]      max_capacitance (fF)  184.32  92.16  -92.16
shift_ss  axi_wdata[113]    max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  axi_wdata[112]    max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  axi_wdata[99]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  axi_wdata[98]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  axi_wdata[97]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  axi_wdata[85]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  axi_wdata[84]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  axi_wdata[83]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  axi_wdata[82]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  axi_wdata[81]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  axi_wdata[69]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  axi_wdata[68]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  axi_wdata[67]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  axi_wdata[66]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  axi_wdata[65]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  axi_wdata[37]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  axi_wdata[36]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  axi_wdata[35]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  axi_wdata[31]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  axi_wdata[30]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  axi_wdata[27]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  axi_wdata[26]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  axi_wdata[23]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  axi_wdata[20]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  axi_wdata[19]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  axi_wdata[18]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  axi_wdata[17]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  axi_wdata[4]      max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  axi_wdata[3]      max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  axi_wdata[2]      max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  axi_wdata[1]      max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  axi_wdata[0]      max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  axi_wstrb[1]      max_capacitance (fF)  46.08   23.04  -23.04
shift_ss  ring_out_data[4]  max_capacitance (fF)  184.32  92.16  -92.16
shift_ff  frame_done        max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_araddr[7]     max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_araddr[4]     max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_araddr[1]     max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_arlen[3]      max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_arlen[1]      max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_arlen[0]      max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_awaddr[35]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_awaddr[34]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_awaddr[33]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_awaddr[32]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_awaddr[31]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_awaddr[30]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_awaddr[29]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_awaddr[28]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_awaddr[27]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_awaddr[26]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_awaddr[25]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_awaddr[24]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_awaddr[23]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_awaddr[22]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_awaddr[21]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_awaddr[20]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_awaddr[19]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_awaddr[18]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_awaddr[17]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_awaddr[16]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_awaddr[15]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_awaddr[12]    max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_awaddr[9]     max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_awaddr[8]     max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_awaddr[7]     max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_awaddr[5]     max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_awaddr[4]     max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_awaddr[2]     max_capacitance (fF)  46.08   92.16  +46.08
shift_ff  axi_awlen[6]      max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  axi_awlen[5]      max_capacitance (fF)  184.32  92.16  -92.16
shift_ff  axi_awlen[3]      max_capacitance (fF)  184.32  92.16  -92.16
shift_ff  axi_awlen[2]      max_capacitance (fF)  184.32  92.16  -92.16
shift_ff  axi_awlen[1]      max_capacitance (fF)  184.32  92.16  -92.16
shift_ff  axi_awlen[0]      max_capacitance (fF)  184.32  92.16  -92.16
shift_ff  axi_wdata[113]    max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  axi_wdata[112]    max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  axi_wdata[99]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  axi_wdata[98]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  axi_wdata[97]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  axi_wdata[85]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  axi_wdata[84]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  axi_wdata[83]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  axi_wdata[82]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  axi_wdata[81]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  axi_wdata[69]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  axi_wdata[68]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  axi_wdata[67]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  axi_wdata[66]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  axi_wdata[65]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  axi_wdata[37]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  axi_wdata[36]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  axi_wdata[35]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  axi_wdata[31]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  axi_wdata[30]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  axi_wdata[27]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  axi_wdata[26]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  axi_wdata[23]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  axi_wdata[20]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  axi_wdata[19]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  axi_wdata[18]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  axi_wdata[17]     max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  axi_wdata[4]      max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  axi_wdata[3]      max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  axi_wdata[2]      max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  axi_wdata[1]      max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  axi_wdata[0]      max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  axi_wstrb[1]      max_capacitance (fF)  46.08   23.04  -23.04
shift_ff  ring_out_data[4]  max_capacitance (fF)  184.32  92.16  -92.16
========  ================  ====================  ======  =====  ======

Clock insertion
---------------

Insertion is the minimum clock tree path, measured by its smallest value, and the maximum, measured by its largest, each over the transitions that both models' tables hold.

========  ========  =========  ========  ======  =========  ========  ======
Model     Clock     Min, base  Min, new  Change  Max, base  Max, new  Change
========  ========  =========  ========  ======  =========  ========  ======
func_ss   core_clk  162.85     191.77    +28.92  292.40     327.70    +35.30
func_ss   ring_clk  99.23      100.55    +1.32   168.27     166.65    -1.62
func_tt   core_clk  125.72     146.57    +20.85  228.24     251.07    +22.83
func_tt   ring_clk  74.98      75.87     +0.89   134.65     133.33    -1.32
func_ff   core_clk  104.63     120.79    +16.16  189.94     205.64    +15.70
func_ff   ring_clk  60.99      61.88     +0.89   112.95     111.90    -1.05
shift_ss  core_clk  162.85     191.77    +28.92  292.40     327.70    +35.30
shift_ss  ring_clk  99.23      100.55    +1.32   168.27     166.65    -1.62
shift_ff  core_clk  104.63     120.79    +16.16  189.94     205.64    +15.70
shift_ff  ring_clk  60.99      61.88     +0.89   112.95     111.90    -1.05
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
