.. Written by flow/compare_liberty.py (make views-compare)

Timing model changes
====================

The models in ``build/eis_warp_1_1/views`` are compared with those in ``views``. A change is new minus base in ps, the largest in size over the group's arcs with its sign kept, followed by the pin where it occurs. Each arc is measured by the largest entry of its rise and fall tables, which for hold is the most demanding requirement, and an early clock-to-output arc (the one with an sdf_cond) by the smallest. Recovery counts as setup and removal as hold. Other arcs are the clock pins' minimum period and pulse width and any arc of another type. Because a change away from the largest entry leaves the measure as it was, the table also counts the arcs with any entry changed. Transition tables are not compared.

Port timing
-----------

========  ==================  ====  ============  ======================  =======================  ========================  =======================  ===============
Model     Group               Pins  Arcs changed  Setup                   Hold                     Clock to output           Clock to output, early   Other
========  ==================  ====  ============  ======================  =======================  ========================  =======================  ===============
func_ss   clocks              2     8 of 8        none                    none                     none                      none                     +9.37 core_clk
func_ss   resets              2     6 of 6        -13.02 core_rst_n       +19.25 core_rst_n        none                      none                     none
func_ss   axi_ar*             50    100 of 100    -58.35 axi_arready      +39.92 axi_arready       +102.26 axi_arlen[0]      +91.34 axi_arvalid       none
func_ss   axi_r*              133   170 of 170    -54.87 axi_rdata[29]    +58.24 axi_rvalid        +2.83 axi_rready          +67.54 axi_rready        none
func_ss   axi_aw*             50    100 of 100    -46.09 axi_awready      +10.52 axi_awready       +121.95 axi_awlen[5]      +77.13 axi_awaddr[32]    none
func_ss   axi_w*              147   294 of 294    +8.33 axi_wready        +0.56 axi_wready         +49.54 axi_wdata[53]      +24.50 axi_wdata[16]     none
func_ss   axi_b*              4     8 of 8        +14.98 axi_bresp[1]     -16.98 axi_bresp[0]      -4.45 axi_bready          -2.59 axi_bready         none
func_ss   frame_*             2     4 of 4        -21.10 frame_start      +27.71 frame_start       -46.44 frame_done         -41.87 frame_done        none
func_ss   ring_in*            17    34 of 34      -93.11 ring_in_data[8]  +52.27 ring_in_data[14]  none                      none                     none
func_ss   ring_out*           17    34 of 34      none                    none                     +155.92 ring_out_data[1]  +92.63 ring_out_data[1]  none
func_ss   scan_in             16    32 of 32      -39.37 scan_in[14]      +31.94 scan_in[14]       none                      none                     none
func_ss   scan_out            16    32 of 32      none                    none                     +54.15 scan_out[10]       +48.09 scan_out[0]       none
func_ss   scan_en, scan_mode  2     0 of 0        none                    none                     none                      none                     none
func_tt   clocks              2     8 of 8        none                    none                     none                      none                     -6.39 ring_clk
func_tt   resets              2     6 of 6        -10.11 core_rst_n       +15.09 core_rst_n        none                      none                     none
func_tt   axi_ar*             50    100 of 100    -31.16 axi_arready      +23.35 axi_arready       +74.81 axi_arvalid        +62.09 axi_arvalid       none
func_tt   axi_r*              133   170 of 170    -42.60 axi_rdata[29]    +46.32 axi_rvalid        +11.84 axi_rready         +47.65 axi_rready        none
func_tt   axi_aw*             50    100 of 100    -34.39 axi_awready      +8.35 axi_awready        +84.05 axi_awlen[5]       +57.97 axi_awaddr[32]    none
func_tt   axi_w*              147   294 of 294    +3.15 axi_wready        +4.17 axi_wready         +35.14 axi_wdata[53]      +19.44 axi_wdata[43]     none
func_tt   axi_b*              4     8 of 8        +8.26 axi_bresp[1]      -7.24 axi_bresp[0]       +0.14 axi_bready          +1.12 axi_bready         none
func_tt   frame_*             2     4 of 4        -16.56 frame_start      +21.24 frame_start       -41.31 frame_done         -29.24 frame_done        none
func_tt   ring_in*            17    34 of 34      -67.36 ring_in_data[8]  +36.46 ring_in_data[14]  none                      none                     none
func_tt   ring_out*           17    34 of 34      none                    none                     +111.17 ring_out_data[5]  +60.66 ring_out_data[1]  none
func_tt   scan_in             16    32 of 32      -29.35 scan_in[8]       +21.38 scan_in[14]       none                      none                     none
func_tt   scan_out            16    32 of 32      none                    none                     +39.74 scan_out[10]       +31.64 scan_out[0]       none
func_tt   scan_en, scan_mode  2     0 of 0        none                    none                     none                      none                     none
func_ff   clocks              2     8 of 8        none                    none                     none                      none                     -11.35 ring_clk
func_ff   resets              2     6 of 6        -8.87 core_rst_n        +12.23 core_rst_n        none                      none                     none
func_ff   axi_ar*             50    100 of 100    -16.38 axi_arready      +12.02 axi_arready       +66.16 axi_arvalid        +45.23 axi_arvalid       none
func_ff   axi_r*              133   170 of 170    -34.54 axi_rdata[29]    +31.28 axi_rvalid        +12.22 axi_rready         +36.50 axi_rready        none
func_ff   axi_aw*             50    100 of 100    -26.74 axi_awready      +5.81 axi_awready        +63.82 axi_awaddr[36]     +45.60 axi_awaddr[32]    none
func_ff   axi_w*              147   294 of 294    -0.01 axi_wready        +3.73 axi_wready         +27.18 axi_wdata[7]       +17.26 axi_wdata[43]     none
func_ff   axi_b*              4     8 of 8        +4.54 axi_bresp[1]      -4.87 axi_bresp[0]       +1.77 axi_bready          +2.72 axi_bready         none
func_ff   frame_*             2     4 of 4        -13.99 frame_start      +17.81 frame_start       -45.00 frame_done         -22.14 frame_done        none
func_ff   ring_in*            17    34 of 34      -50.57 ring_in_data[8]  +26.87 ring_in_data[14]  none                      none                     none
func_ff   ring_out*           17    34 of 34      none                    none                     +116.45 ring_out_data[5]  +40.97 ring_out_data[1]  none
func_ff   scan_in             16    32 of 32      -23.06 scan_in[8]       +16.75 scan_in[15]       none                      none                     none
func_ff   scan_out            16    32 of 32      none                    none                     +33.08 scan_out[10]       +22.82 scan_out[0]       none
func_ff   scan_en, scan_mode  2     0 of 0        none                    none                     none                      none                     none
shift_ss  clocks              2     8 of 8        none                    none                     none                      none                     +9.37 core_clk
shift_ss  resets              2     6 of 6        +24.63 core_rst_n       +19.25 core_rst_n        none                      none                     none
shift_ss  axi_ar*             50    100 of 100    -58.35 axi_arready      +39.92 axi_arready       +102.26 axi_arlen[0]      +91.34 axi_arvalid       none
shift_ss  axi_r*              133   170 of 170    -54.87 axi_rdata[29]    +58.24 axi_rvalid        +2.83 axi_rready          +67.54 axi_rready        none
shift_ss  axi_aw*             50    100 of 100    -46.09 axi_awready      +10.52 axi_awready       +121.95 axi_awlen[5]      +77.13 axi_awaddr[32]    none
shift_ss  axi_w*              147   294 of 294    +8.33 axi_wready        +0.56 axi_wready         +49.54 axi_wdata[53]      +24.50 axi_wdata[16]     none
shift_ss  axi_b*              4     8 of 8        +14.98 axi_bresp[1]     -16.98 axi_bresp[0]      -4.45 axi_bready          -2.59 axi_bready         none
shift_ss  frame_*             2     4 of 4        -21.10 frame_start      +27.71 frame_start       -46.44 frame_done         -41.87 frame_done        none
shift_ss  ring_in*            17    34 of 34      -93.11 ring_in_data[8]  +52.27 ring_in_data[14]  none                      none                     none
shift_ss  ring_out*           17    34 of 34      none                    none                     +155.92 ring_out_data[1]  +92.63 ring_out_data[1]  none
shift_ss  scan_in             16    32 of 32      -39.37 scan_in[14]      +31.94 scan_in[14]       none                      none                     none
shift_ss  scan_out            16    32 of 32      none                    none                     +54.15 scan_out[10]       +48.09 scan_out[0]       none
shift_ss  scan_en, scan_mode  2     0 of 0        none                    none                     none                      none                     none
shift_ff  clocks              2     8 of 8        none                    none                     none                      none                     -11.35 ring_clk
shift_ff  resets              2     6 of 6        +4.04 core_rst_n        +12.23 core_rst_n        none                      none                     none
shift_ff  axi_ar*             50    100 of 100    -16.38 axi_arready      +12.02 axi_arready       +66.16 axi_arvalid        +45.23 axi_arvalid       none
shift_ff  axi_r*              133   170 of 170    -34.54 axi_rdata[29]    +31.28 axi_rvalid        +12.22 axi_rready         +36.50 axi_rready        none
shift_ff  axi_aw*             50    100 of 100    -26.74 axi_awready      +5.81 axi_awready        +63.82 axi_awaddr[36]     +45.60 axi_awaddr[32]    none
shift_ff  axi_w*              147   294 of 294    -0.01 axi_wready        +3.73 axi_wready         +27.18 axi_wdata[7]       +17.26 axi_wdata[43]     none
shift_ff  axi_b*              4     8 of 8        +4.54 axi_bresp[1]      -4.87 axi_bresp[0]       +1.77 axi_bready          +2.72 axi_bready         none
shift_ff  frame_*             2     4 of 4        -13.99 frame_start      +17.81 frame_start       -45.00 frame_done         -22.14 frame_done        none
shift_ff  ring_in*            17    34 of 34      -50.57 ring_in_data[8]  +26.87 ring_in_data[14]  none                      none                     none
shift_ff  ring_out*           17    34 of 34      none                    none                     +116.45 ring_out_data[5]  +40.97 ring_out_data[1]  none
shift_ff  scan_in             16    32 of 32      -23.06 scan_in[8]       +16.75 scan_in[15]       none                      none                     none
shift_ff  scan_out            16    32 of 32      none                    none                     +33.08 scan_out[10]       +22.82 scan_out[0]       none
shift_ff  scan_en, scan_mode  2     0 of 0        none                    none                     none                      none                     none
========  ==================  ====  ============  ======================  =======================  ========================  =======================  ===============

Clock insertion
---------------

Insertion is the minimum clock tree path, measured by its smallest entry, and the maximum, measured by its largest.

========  ========  =========  ========  ======  =========  ========  ======
Model     Clock     Min, base  Min, new  Change  Max, base  Max, new  Change
========  ========  =========  ========  ======  =========  ========  ======
func_ss   core_clk  184.04     189.50    +5.46   307.45     310.42    +2.97
func_ss   ring_clk  93.64      88.82     -4.82   161.22     154.23    -6.99
func_tt   core_clk  136.91     140.46    +3.55   235.91     235.85    -0.06
func_tt   ring_clk  71.06      68.40     -2.66   127.58     121.13    -6.45
func_ff   core_clk  110.26     113.18    +2.92   192.44     190.18    -2.26
func_ff   ring_clk  58.00      56.18     -1.82   105.99     100.40    -5.59
shift_ss  core_clk  184.04     189.50    +5.46   307.45     310.42    +2.97
shift_ss  ring_clk  93.64      88.82     -4.82   161.22     154.23    -6.99
shift_ff  core_clk  110.26     113.18    +2.92   192.44     190.18    -2.26
shift_ff  ring_clk  58.00      56.18     -1.82   105.99     100.40    -5.59
========  ========  =========  ========  ======  =========  ========  ======

Pins and arcs in one model only
-------------------------------

None. Every pin and arc of each model is in the other set too.

Some arcs have other table indices in the two sets, so that their largest or smallest entries lie at other transitions or loads:

- func_ss: 820 arcs
- func_tt: 820 arcs
- func_ff: 820 arcs
- shift_ss: 820 arcs
- shift_ff: 820 arcs
