.. Written by flow/compare_liberty.py (make views-compare)

Timing model changes
====================

The models in ``build/eis_warp/views`` are compared with those in ``views/2.2``. A change is new minus base in ps, the largest in size over the group's arcs with its sign kept, followed by the pin where it occurs. Each arc is measured by the largest value of its rise and fall tables, which for hold is the most demanding requirement, and an early clock-to-output arc (the one with an sdf_cond) by the smallest. Both models' tables are read only over the transitions and loads that both hold, from the larger of their smallest indices to the smaller of their largest, and interpolated bilinearly on their own indices at every index point of either table in that range. A larger driver then moves the measure by its change at equal loads and not by its wider load range, and an output pin's changed max_capacitance or max_transition is listed on its own. Recovery counts as setup and removal as hold. Other arcs are the clock pins' minimum period and pulse width and any arc of another type. Because a change away from the largest value leaves the measure as it was, the table also counts the arcs with any entry changed. Transition tables are not compared.

Port timing
-----------

========  ==================  ====  ============  =======================  =======================  =========================  =========================  ================
Model     Group               Pins  Arcs changed  Setup                    Hold                     Clock to output            Clock to output, early     Other
========  ==================  ====  ============  =======================  =======================  =========================  =========================  ================
func_ss   clocks              2     8 of 8        none                     none                     none                       none                       -55.16 ring_clk
func_ss   resets              2     6 of 6        +42.45 ring_rst_n        -38.76 ring_rst_n        none                       none                       none
func_ss   axi_ar*             50    100 of 100    +26.97 axi_arready       -21.74 axi_arready       -119.35 axi_arlen[4]       -36.92 axi_araddr[7]       none
func_ss   axi_r*              133   170 of 170    +79.79 axi_rdata[13]     -57.41 axi_rdata[13]     -49.09 axi_rready          -60.69 axi_rready          none
func_ss   axi_aw*             50    100 of 100    +6.95 axi_awready        -18.39 axi_awready       -112.64 axi_awlen[3]       -107.42 axi_awaddr[1]      none
func_ss   axi_w*              147   294 of 294    -13.20 axi_wready        -17.44 axi_wready        -90.65 axi_wvalid          -28.61 axi_wdata[3]        none
func_ss   axi_b*              4     8 of 8        -42.20 axi_bvalid        -28.81 axi_bresp[0]      -99.20 axi_bready          -76.10 axi_bready          none
func_ss   frame_*             2     4 of 4        +26.10 frame_start       -21.68 frame_start       +90.04 frame_done          +11.00 frame_done          none
func_ss   ring_in*            17    34 of 34      +101.27 ring_in_data[6]  +79.94 ring_in_data[14]  none                       none                       none
func_ss   ring_out*           17    34 of 34      none                     none                     +138.14 ring_out_data[13]  +111.40 ring_out_data[13]  none
func_ss   scan_in             16    32 of 32      +47.74 scan_in[11]       -44.32 scan_in[11]       none                       none                       none
func_ss   scan_out            16    32 of 32      none                     none                     -86.80 scan_out[0]         -76.55 scan_out[0]         none
func_ss   scan_en, scan_mode  2     0 of 0        none                     none                     none                       none                       none
func_tt   clocks              2     8 of 8        none                     none                     none                       none                       +132.76 core_clk
func_tt   resets              2     6 of 6        +26.06 ring_rst_n        -23.70 ring_rst_n        none                       none                       none
func_tt   axi_ar*             50    100 of 100    +20.39 axi_arready       -18.87 axi_arready       -78.06 axi_arlen[4]        -23.15 axi_araddr[7]       none
func_tt   axi_r*              133   170 of 170    +57.44 axi_rdata[13]     -39.49 axi_rdata[13]     -32.13 axi_rready          -39.26 axi_rready          none
func_tt   axi_aw*             50    100 of 100    +5.25 axi_awready        -12.07 axi_awready       -98.32 axi_awaddr[37]      -74.95 axi_awaddr[7]       none
func_tt   axi_w*              147   294 of 294    -10.08 axi_wready        -13.39 axi_wready        -60.72 axi_wvalid          -19.64 axi_wdata[3]        none
func_tt   axi_b*              4     8 of 8        -38.84 axi_bvalid        -19.20 axi_bresp[0]      -68.89 axi_bready          -50.26 axi_bready          none
func_tt   frame_*             2     4 of 4        +20.19 frame_start       -18.22 frame_start       +45.91 frame_done          +5.40 frame_done           none
func_tt   ring_in*            17    34 of 34      +78.21 ring_in_data[6]   +52.00 ring_in_data[14]  none                       none                       none
func_tt   ring_out*           17    34 of 34      none                     none                     +101.09 ring_out_data[13]  +68.25 ring_out_data[13]   none
func_tt   scan_in             16    32 of 32      +36.81 scan_in[5]        -22.28 scan_in[11]       none                       none                       none
func_tt   scan_out            16    32 of 32      none                     none                     +57.02 scan_out[12]        -51.55 scan_out[0]         none
func_tt   scan_en, scan_mode  2     0 of 0        none                     none                     none                       none                       none
func_ff   clocks              2     8 of 8        none                     none                     none                       none                       +184.32 core_clk
func_ff   resets              2     6 of 6        +17.08 ring_rst_n        -15.74 ring_rst_n        none                       none                       none
func_ff   axi_ar*             50    100 of 100    +16.43 axi_arready       -12.02 axi_arready       -52.45 axi_arlen[4]        -15.16 axi_araddr[7]       none
func_ff   axi_r*              133   170 of 170    +43.83 axi_rdata[13]     -28.28 axi_rdata[13]     -22.06 axi_rready          -27.65 axi_rready          none
func_ff   axi_aw*             50    100 of 100    +5.24 axi_awready        -10.16 axi_awready       -106.22 axi_awaddr[37]     -56.64 axi_awaddr[7]       none
func_ff   axi_w*              147   294 of 294    -7.10 axi_wready         -12.17 axi_wready        -44.88 axi_wvalid          -15.52 axi_wdata[3]        none
func_ff   axi_b*              4     8 of 8        -32.42 axi_bvalid        -14.88 axi_bresp[0]      -49.80 axi_bready          -35.35 axi_bready          none
func_ff   frame_*             2     4 of 4        +13.56 frame_start       -10.73 frame_start       +18.27 frame_done          +0.90 frame_done           none
func_ff   ring_in*            17    34 of 34      +61.04 ring_in_data[6]   +36.77 ring_in_data[14]  none                       none                       none
func_ff   ring_out*           17    34 of 34      none                     none                     +80.88 ring_out_valid      -45.66 ring_out_data[11]   none
func_ff   scan_in             16    32 of 32      +27.87 scan_in[5]        -15.73 scan_in[5]        none                       none                       none
func_ff   scan_out            16    32 of 32      none                     none                     +73.72 scan_out[12]        -35.37 scan_out[0]         none
func_ff   scan_en, scan_mode  2     0 of 0        none                     none                     none                       none                       none
shift_ss  clocks              2     8 of 8        none                     none                     none                       none                       +101.55 core_clk
shift_ss  resets              2     6 of 6        +94.06 core_rst_n        -38.76 ring_rst_n        none                       none                       none
shift_ss  axi_ar*             50    100 of 100    +26.98 axi_arready       -21.74 axi_arready       -119.35 axi_arlen[4]       -36.92 axi_araddr[7]       none
shift_ss  axi_r*              133   170 of 170    +79.79 axi_rdata[13]     -57.41 axi_rdata[13]     -49.09 axi_rready          -60.69 axi_rready          none
shift_ss  axi_aw*             50    100 of 100    +6.95 axi_awready        -18.39 axi_awready       -112.64 axi_awlen[3]       -107.42 axi_awaddr[1]      none
shift_ss  axi_w*              147   294 of 294    -13.20 axi_wready        -17.44 axi_wready        -90.65 axi_wvalid          -28.61 axi_wdata[3]        none
shift_ss  axi_b*              4     8 of 8        -42.20 axi_bvalid        -28.81 axi_bresp[0]      -99.20 axi_bready          -76.10 axi_bready          none
shift_ss  frame_*             2     4 of 4        +26.10 frame_start       -21.68 frame_start       +90.04 frame_done          +11.00 frame_done          none
shift_ss  ring_in*            17    34 of 34      +101.27 ring_in_data[6]  +79.94 ring_in_data[14]  none                       none                       none
shift_ss  ring_out*           17    34 of 34      none                     none                     +138.14 ring_out_data[13]  +111.40 ring_out_data[13]  none
shift_ss  scan_in             16    32 of 32      +47.74 scan_in[11]       -44.32 scan_in[11]       none                       none                       none
shift_ss  scan_out            16    32 of 32      none                     none                     -86.80 scan_out[0]         -76.55 scan_out[0]         none
shift_ss  scan_en, scan_mode  2     0 of 0        none                     none                     none                       none                       none
shift_ff  clocks              2     8 of 8        none                     none                     none                       none                       +181.36 core_clk
shift_ff  resets              2     6 of 6        +51.77 core_rst_n        -15.74 ring_rst_n        none                       none                       none
shift_ff  axi_ar*             50    100 of 100    +16.43 axi_arready       -12.02 axi_arready       -52.45 axi_arlen[4]        -15.16 axi_araddr[7]       none
shift_ff  axi_r*              133   170 of 170    +43.83 axi_rdata[13]     -28.28 axi_rdata[13]     -22.06 axi_rready          -27.65 axi_rready          none
shift_ff  axi_aw*             50    100 of 100    +5.24 axi_awready        -10.16 axi_awready       -106.22 axi_awaddr[37]     -56.64 axi_awaddr[7]       none
shift_ff  axi_w*              147   294 of 294    -7.10 axi_wready         -12.17 axi_wready        -44.88 axi_wvalid          -15.52 axi_wdata[3]        none
shift_ff  axi_b*              4     8 of 8        -32.42 axi_bvalid        -14.88 axi_bresp[0]      -49.80 axi_bready          -35.35 axi_bready          none
shift_ff  frame_*             2     4 of 4        +13.56 frame_start       -10.73 frame_start       +18.27 frame_done          +0.90 frame_done           none
shift_ff  ring_in*            17    34 of 34      +61.04 ring_in_data[6]   +36.77 ring_in_data[14]  none                       none                       none
shift_ff  ring_out*           17    34 of 34      none                     none                     +80.88 ring_out_valid      -45.66 ring_out_data[11]   none
shift_ff  scan_in             16    32 of 32      +27.87 scan_in[5]        -15.73 scan_in[5]        none                       none                       none
shift_ff  scan_out            16    32 of 32      none                     none                     +73.72 scan_out[12]        -35.37 scan_out[0]         none
shift_ff  scan_en, scan_mode  2     0 of 0        none                     none                     none                       none                       none
========  ==================  ====  ============  =======================  =======================  =========================  =========================  ================

Output pin limits
-----------------

These limits bound the output arcs' load and transition indices, so a changed limit widens or narrows the tables rather than the arcs at equal loads.

========  ==============  ====================  ======  ======  =======
Model     Pin             Limit                 Base    New     Change
========  ==============  ====================  ======  ======  =======
func_ss   axi_awvalid     max_capacitance (fF)  46.08   92.16   +46.08
func_ss   axi_wvalid      max_capacitance (fF)  46.08   92.16   +46.08
func_ss   frame_done      max_capacitance (fF)  92.16   46.08   -46.08
func_ss   axi_araddr[8]   max_capacitance (fF)  92.16   46.08   -46.08
func_ss   axi_araddr[5]   max_capacitance (fF)  92.16   46.08   -46.08
func_ss   axi_araddr[1]   max_capacitance (fF)  92.16   46.08   -46.08
func_ss   axi_arlen[5]    max_capacitance (fF)  46.08   92.16   +46.08
func_ss   axi_arlen[4]    max_capacitance (fF)  46.08   92.16   +46.08
func_ss   axi_arlen[2]    max_capacitance (fF)  46.08   92.16   +46.08
func_ss   axi_awaddr[32]  max_capacitance (fF)  92.16   46.08   -46.08
func_ss   axi_awaddr[31]  max_capacitance (fF)  92.16   46.08   -46.08
func_ss   axi_awaddr[12]  max_capacitance (fF)  92.16   46.08   -46.08
func_ss   axi_awlen[7]    max_capacitance (fF)  23.04   46.08   +23.04
func_ss   axi_awlen[5]    max_capacitance (fF)  92.16   46.08   -46.08
func_ss   axi_awlen[4]    max_capacitance (fF)  184.32  368.64  +184.32
func_ss   axi_awlen[3]    max_capacitance (fF)  92.16   368.64  +276.48
func_ss   axi_awlen[2]    max_capacitance (fF)  92.16   368.64  +276.48
func_ss   axi_awlen[1]    max_capacitance (fF)  92.16   46.08   -46.08
func_ss   axi_awlen[0]    max_capacitance (fF)  92.16   46.08   -46.08
func_ss   axi_wdata[59]   max_capacitance (fF)  46.08   23.04   -23.04
func_ss   axi_wdata[57]   max_capacitance (fF)  46.08   23.04   -23.04
func_ss   axi_wdata[55]   max_capacitance (fF)  46.08   23.04   -23.04
func_ss   axi_wdata[53]   max_capacitance (fF)  46.08   23.04   -23.04
func_ss   axi_wdata[52]   max_capacitance (fF)  46.08   23.04   -23.04
func_ss   axi_wdata[51]   max_capacitance (fF)  46.08   23.04   -23.04
func_ss   axi_wdata[50]   max_capacitance (fF)  46.08   23.04   -23.04
func_ss   axi_wdata[49]   max_capacitance (fF)  46.08   23.04   -23.04
func_ss   axi_wdata[48]   max_capacitance (fF)  46.08   23.04   -23.04
func_ss   axi_wdata[37]   max_capacitance (fF)  46.08   23.04   -23.04
func_ss   axi_wdata[36]   max_capacitance (fF)  46.08   23.04   -23.04
func_ss   axi_wdata[35]   max_capacitance (fF)  46.08   23.04   -23.04
func_ss   axi_wdata[32]   max_capacitance (fF)  46.08   23.04   -23.04
func_ss   axi_wdata[20]   max_capacitance (fF)  46.08   23.04   -23.04
func_ss   axi_wdata[19]   max_capacitance (fF)  46.08   23.04   -23.04
func_ss   axi_wdata[18]   max_capacitance (fF)  46.08   23.04   -23.04
func_ss   axi_wdata[17]   max_capacitance (fF)  46.08   23.04   -23.04
func_ss   axi_wdata[16]   max_capacitance (fF)  46.08   23.04   -23.04
func_ss   axi_wdata[3]    max_capacitance (fF)  23.04   46.08   +23.04
func_ss   axi_wdata[2]    max_capacitance (fF)  23.04   46.08   +23.04
func_tt   axi_awvalid     max_capacitance (fF)  46.08   92.16   +46.08
func_tt   axi_wvalid      max_capacitance (fF)  46.08   92.16   +46.08
func_tt   frame_done      max_capacitance (fF)  92.16   46.08   -46.08
func_tt   axi_araddr[8]   max_capacitance (fF)  92.16   46.08   -46.08
func_tt   axi_araddr[5]   max_capacitance (fF)  92.16   46.08   -46.08
func_tt   axi_araddr[1]   max_capacitance (fF)  92.16   46.08   -46.08
func_tt   axi_arlen[5]    max_capacitance (fF)  46.08   92.16   +46.08
func_tt   axi_arlen[4]    max_capacitance (fF)  46.08   92.16   +46.08
func_tt   axi_arlen[2]    max_capacitance (fF)  46.08   92.16   +46.08
func_tt   axi_awaddr[32]  max_capacitance (fF)  92.16   46.08   -46.08
func_tt   axi_awaddr[31]  max_capacitance (fF)  92.16   46.08   -46.08
func_tt   axi_awaddr[12]  max_capacitance (fF)  92.16   46.08   -46.08
func_tt   axi_awlen[7]    max_capacitance (fF)  23.04   46.08   +23.04
func_tt   axi_awlen[5]    max_capacitance (fF)  92.16   46.08   -46.08
func_tt   axi_awlen[4]    max_capacitance (fF)  184.32  368.64  +184.32
func_tt   axi_awlen[3]    max_capacitance (fF)  92.16   368.64  +276.48
func_tt   axi_awlen[2]    max_capacitance (fF)  92.16   368.64  +276.48
func_tt   axi_awlen[1]    max_capacitance (fF)  92.16   46.08   -46.08
func_tt   axi_awlen[0]    max_capacitance (fF)  92.16   46.08   -46.08
func_tt   axi_wdata[59]   max_capacitance (fF)  46.08   23.04   -23.04
func_tt   axi_wdata[57]   max_capacitance (fF)  46.08   23.04   -23.04
func_tt   axi_wdata[55]   max_capacitance (fF)  46.08   23.04   -23.04
func_tt   axi_wdata[53]   max_capacitance (fF)  46.08   23.04   -23.04
func_tt   axi_wdata[52]   max_capacitance (fF)  46.08   23.04   -23.04
func_tt   axi_wdata[51]   max_capacitance (fF)  46.08   23.04   -23.04
func_tt   axi_wdata[50]   max_capacitance (fF)  46.08   23.04   -23.04
func_tt   axi_wdata[49]   max_capacitance (fF)  46.08   23.04   -23.04
func_tt   axi_wdata[48]   max_capacitance (fF)  46.08   23.04   -23.04
func_tt   axi_wdata[37]   max_capacitance (fF)  46.08   23.04   -23.04
func_tt   axi_wdata[36]   max_capacitance (fF)  46.08   23.04   -23.04
func_tt   axi_wdata[35]   max_capacitance (fF)  46.08   23.04   -23.04
func_tt   axi_wdata[32]   max_capacitance (fF)  46.08   23.04   -23.04
func_tt   axi_wdata[20]   max_capacitance (fF)  46.08   23.04   -23.04
func_tt   axi_wdata[19]   max_capacitance (fF)  46.08   23.04   -23.04
func_tt   axi_wdata[18]   max_capacitance (fF)  46.08   23.04   -23.04
func_tt   axi_wdata[17]   max_capacitance (fF)  46.08   23.04   -23.04
func_tt   axi_wdata[16]   max_capacitance (fF)  46.08   23.04   -23.04
func_tt   axi_wdata[3]    max_capacitance (fF)  23.04   46.08   +23.04
func_tt   axi_wdata[2]    max_capacitance (fF)  23.04   46.08   +23.04
func_ff   axi_awvalid     max_capacitance (fF)  46.08   92.16   +46.08
func_ff   axi_wvalid      max_capacitance (fF)  46.08   92.16   +46.08
func_ff   frame_done      max_capacitance (fF)  92.16   46.08   -46.08
func_ff   axi_araddr[8]   max_capacitance (fF)  92.16   46.08   -46.08
func_ff   axi_araddr[5]   max_capacitance (fF)  92.16   46.08   -46.08
func_ff   axi_araddr[1]   max_capacitance (fF)  92.16   46.08   -46.08
func_ff   axi_arlen[5]    max_capacitance (fF)  46.08   92.16   +46.08
func_ff   axi_arlen[4]    max_capacitance (fF)  46.08   92.16   +46.08
func_ff   axi_arlen[2]    max_capacitance (fF)  46.08   92.16   +46.08
func_ff   axi_awaddr[32]  max_capacitance (fF)  92.16   46.08   -46.08
func_ff   axi_awaddr[31]  max_capacitance (fF)  92.16   46.08   -46.08
func_ff   axi_awaddr[12]  max_capacitance (fF)  92.16   46.08   -46.08
func_ff   axi_awlen[7]    max_capacitance (fF)  23.04   46.08   +23.04
func_ff   axi_awlen[5]    max_capacitance (fF)  92.16   46.08   -46.08
func_ff   axi_awlen[4]    max_capacitance (fF)  184.32  368.64  +184.32
func_ff   axi_awlen[3]    max_capacitance (fF)  92.16   368.64  +276.48
func_ff   axi_awlen[2]    max_capacitance (fF)  92.16   368.64  +276.48
func_ff   axi_awlen[1]    max_capacitance (fF)  92.16   46.08   -46.08
func_ff   axi_awlen[0]    max_capacitance (fF)  92.16   46.08   -46.08
func_ff   axi_wdata[59]   max_capacitance (fF)  46.08   23.04   -23.04
func_ff   axi_wdata[57]   max_capacitance (fF)  46.08   23.04   -23.04
func_ff   axi_wdata[55]   max_capacitance (fF)  46.08   23.04   -23.04
func_ff   axi_wdata[53]   max_capacitance (fF)  46.08   23.04   -23.04
func_ff   axi_wdata[52]   max_capacitance (fF)  46.08   23.04   -23.04
func_ff   axi_wdata[51]   max_capacitance (fF)  46.08   23.04   -23.04
func_ff   axi_wdata[50]   max_capacitance (fF)  46.08   23.04   -23.04
func_ff   axi_wdata[49]   max_capacitance (fF)  46.08   23.04   -23.04
func_ff   axi_wdata[48]   max_capacitance (fF)  46.08   23.04   -23.04
func_ff   axi_wdata[37]   max_capacitance (fF)  46.08   23.04   -23.04
func_ff   axi_wdata[36]   max_capacitance (fF)  46.08   23.04   -23.04
func_ff   axi_wdata[35]   max_capacitance (fF)  46.08   23.04   -23.04
func_ff   axi_wdata[32]   max_capacitance (fF)  46.08   23.04   -23.04
func_ff   axi_wdata[20]   max_capacitance (fF)  46.08   23.04   -23.04
func_ff   axi_wdata[19]   max_capacitance (fF)  46.08   23.04   -23.04
func_ff   axi_wdata[18]   max_capacitance (fF)  46.08   23.04   -23.04
func_ff   axi_wdata[17]   max_capacitance (fF)  46.08   23.04   -23.04
func_ff   axi_wdata[16]   max_capacitance (fF)  46.08   23.04   -23.04
func_ff   axi_wdata[3]    max_capacitance (fF)  23.04   46.08   +23.04
func_ff   axi_wdata[2]    max_capacitance (fF)  23.04   46.08   +23.04
shift_ss  axi_awvalid     max_capacitance (fF)  46.08   92.16   +46.08
shift_ss  axi_wvalid      max_capacitance (fF)  46.08   92.16   +46.08
shift_ss  frame_done      max_capacitance (fF)  92.16   46.08   -46.08
shift_ss  axi_araddr[8]   max_capacitance (fF)  92.16   46.08   -46.08
shift_ss  axi_araddr[5]   max_capacitance (fF)  92.16   46.08   -46.08
shift_ss  axi_araddr[1]   max_capacitance (fF)  92.16   46.08   -46.08
shift_ss  axi_arlen[5]    max_capacitance (fF)  46.08   92.16   +46.08
shift_ss  axi_arlen[4]    max_capacitance (fF)  46.08   92.16   +46.08
shift_ss  axi_arlen[2]    max_capacitance (fF)  46.08   92.16   +46.08
shift_ss  axi_awaddr[32]  max_capacitance (fF)  92.16   46.08   -46.08
shift_ss  axi_awaddr[31]  max_capacitance (fF)  92.16   46.08   -46.08
shift_ss  axi_awaddr[12]  max_capacitance (fF)  92.16   46.08   -46.08
shift_ss  axi_awlen[7]    max_capacitance (fF)  23.04   46.08   +23.04
shift_ss  axi_awlen[5]    max_capacitance (fF)  92.16   46.08   -46.08
shift_ss  axi_awlen[4]    max_capacitance (fF)  184.32  368.64  +184.32
shift_ss  axi_awlen[3]    max_capacitance (fF)  92.16   368.64  +276.48
shift_ss  axi_awlen[2]    max_capacitance (fF)  92.16   368.64  +276.48
shift_ss  axi_awlen[1]    max_capacitance (fF)  92.16   46.08   -46.08
shift_ss  axi_awlen[0]    max_capacitance (fF)  92.16   46.08   -46.08
shift_ss  axi_wdata[59]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ss  axi_wdata[57]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ss  axi_wdata[55]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ss  axi_wdata[53]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ss  axi_wdata[52]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ss  axi_wdata[51]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ss  axi_wdata[50]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ss  axi_wdata[49]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ss  axi_wdata[48]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ss  axi_wdata[37]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ss  axi_wdata[36]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ss  axi_wdata[35]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ss  axi_wdata[32]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ss  axi_wdata[20]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ss  axi_wdata[19]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ss  axi_wdata[18]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ss  axi_wdata[17]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ss  axi_wdata[16]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ss  axi_wdata[3]    max_capacitance (fF)  23.04   46.08   +23.04
shift_ss  axi_wdata[2]    max_capacitance (fF)  23.04   46.08   +23.04
shift_ff  axi_awvalid     max_capacitance (fF)  46.08   92.16   +46.08
shift_ff  axi_wvalid      max_capacitance (fF)  46.08   92.16   +46.08
shift_ff  frame_done      max_capacitance (fF)  92.16   46.08   -46.08
shift_ff  axi_araddr[8]   max_capacitance (fF)  92.16   46.08   -46.08
shift_ff  axi_araddr[5]   max_capacitance (fF)  92.16   46.08   -46.08
shift_ff  axi_araddr[1]   max_capacitance (fF)  92.16   46.08   -46.08
shift_ff  axi_arlen[5]    max_capacitance (fF)  46.08   92.16   +46.08
shift_ff  axi_arlen[4]    max_capacitance (fF)  46.08   92.16   +46.08
shift_ff  axi_arlen[2]    max_capacitance (fF)  46.08   92.16   +46.08
shift_ff  axi_awaddr[32]  max_capacitance (fF)  92.16   46.08   -46.08
shift_ff  axi_awaddr[31]  max_capacitance (fF)  92.16   46.08   -46.08
shift_ff  axi_awaddr[12]  max_capacitance (fF)  92.16   46.08   -46.08
shift_ff  axi_awlen[7]    max_capacitance (fF)  23.04   46.08   +23.04
shift_ff  axi_awlen[5]    max_capacitance (fF)  92.16   46.08   -46.08
shift_ff  axi_awlen[4]    max_capacitance (fF)  184.32  368.64  +184.32
shift_ff  axi_awlen[3]    max_capacitance (fF)  92.16   368.64  +276.48
shift_ff  axi_awlen[2]    max_capacitance (fF)  92.16   368.64  +276.48
shift_ff  axi_awlen[1]    max_capacitance (fF)  92.16   46.08   -46.08
shift_ff  axi_awlen[0]    max_capacitance (fF)  92.16   46.08   -46.08
shift_ff  axi_wdata[59]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ff  axi_wdata[57]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ff  axi_wdata[55]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ff  axi_wdata[53]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ff  axi_wdata[52]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ff  axi_wdata[51]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ff  axi_wdata[50]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ff  axi_wdata[49]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ff  axi_wdata[48]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ff  axi_wdata[37]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ff  axi_wdata[36]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ff  axi_wdata[35]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ff  axi_wdata[32]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ff  axi_wdata[20]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ff  axi_wdata[19]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ff  axi_wdata[18]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ff  axi_wdata[17]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ff  axi_wdata[16]   max_capacitance (fF)  46.08   23.04   -23.04
shift_ff  axi_wdata[3]    max_capacitance (fF)  23.04   46.08   +23.04
shift_ff  axi_wdata[2]    max_capacitance (fF)  23.04   46.08   +23.04
========  ==============  ====================  ======  ======  =======

Clock insertion
---------------

Insertion is the minimum clock tree path, measured by its smallest value, and the maximum, measured by its largest, each over the transitions that both models' tables hold.

========  ========  =========  ========  ======  =========  ========  ======
Model     Clock     Min, base  Min, new  Change  Max, base  Max, new  Change
========  ========  =========  ========  ======  =========  ========  ======
func_ss   core_clk  171.72     168.18    -3.54   303.70     301.97    -1.73
func_ss   ring_clk  97.20      105.40    +8.20   167.76     172.53    +4.77
func_tt   core_clk  131.12     130.12    -1.00   235.64     236.87    +1.23
func_tt   ring_clk  72.46      79.36     +6.90   134.19     136.26    +2.07
func_ff   core_clk  107.75     108.29    +0.54   193.70     197.16    +3.46
func_ff   ring_clk  58.22      64.49     +6.27   113.00     113.52    +0.52
shift_ss  core_clk  171.72     168.18    -3.54   303.70     301.97    -1.73
shift_ss  ring_clk  97.20      105.40    +8.20   167.76     172.53    +4.77
shift_ff  core_clk  107.75     108.29    +0.54   193.70     197.16    +3.46
shift_ff  ring_clk  58.22      64.49     +6.27   113.00     113.52    +0.52
========  ========  =========  ========  ======  =========  ========  ======

Pins and arcs in one model only
-------------------------------

- func_ss: arc axi_arvalid combinational to core_rst_n positive_unate (early) is only in the new model
- func_ss: arc axi_arvalid combinational to core_rst_n positive_unate is only in the new model
- func_ss: arc axi_awvalid combinational to core_rst_n positive_unate (early) is only in the new model
- func_ss: arc axi_awvalid combinational to core_rst_n positive_unate is only in the new model
- func_ss: arc axi_wvalid combinational to core_rst_n positive_unate (early) is only in the new model
- func_ss: arc axi_wvalid combinational to core_rst_n positive_unate is only in the new model
- func_tt: arc axi_arvalid combinational to core_rst_n positive_unate (early) is only in the new model
- func_tt: arc axi_arvalid combinational to core_rst_n positive_unate is only in the new model
- func_tt: arc axi_awvalid combinational to core_rst_n positive_unate (early) is only in the new model
- func_tt: arc axi_awvalid combinational to core_rst_n positive_unate is only in the new model
- func_tt: arc axi_wvalid combinational to core_rst_n positive_unate (early) is only in the new model
- func_tt: arc axi_wvalid combinational to core_rst_n positive_unate is only in the new model
- func_ff: arc axi_arvalid combinational to core_rst_n positive_unate (early) is only in the new model
- func_ff: arc axi_arvalid combinational to core_rst_n positive_unate is only in the new model
- func_ff: arc axi_awvalid combinational to core_rst_n positive_unate (early) is only in the new model
- func_ff: arc axi_awvalid combinational to core_rst_n positive_unate is only in the new model
- func_ff: arc axi_wvalid combinational to core_rst_n positive_unate (early) is only in the new model
- func_ff: arc axi_wvalid combinational to core_rst_n positive_unate is only in the new model
- shift_ss: arc axi_arvalid combinational to core_rst_n positive_unate (early) is only in the new model
- shift_ss: arc axi_arvalid combinational to core_rst_n positive_unate is only in the new model
- shift_ss: arc axi_awvalid combinational to core_rst_n positive_unate (early) is only in the new model
- shift_ss: arc axi_awvalid combinational to core_rst_n positive_unate is only in the new model
- shift_ss: arc axi_wvalid combinational to core_rst_n positive_unate (early) is only in the new model
- shift_ss: arc axi_wvalid combinational to core_rst_n positive_unate is only in the new model
- shift_ff: arc axi_arvalid combinational to core_rst_n positive_unate (early) is only in the new model
- shift_ff: arc axi_arvalid combinational to core_rst_n positive_unate is only in the new model
- shift_ff: arc axi_awvalid combinational to core_rst_n positive_unate (early) is only in the new model
- shift_ff: arc axi_awvalid combinational to core_rst_n positive_unate is only in the new model
- shift_ff: arc axi_wvalid combinational to core_rst_n positive_unate (early) is only in the new model
- shift_ff: arc axi_wvalid combinational to core_rst_n positive_unate is only in the new model

Some arcs have other table indices in the two sets, and are measured over the range that both hold:

- func_ss: 820 arcs
- func_tt: 820 arcs
- func_ff: 820 arcs
- shift_ss: 820 arcs
- shift_ff: 820 arcs
