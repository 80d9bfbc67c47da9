.. Written by flow/compare_liberty.py (make views-compare)

Timing model changes
====================

The models in ``build/eis_warp/views`` are compared with those in ``views/1.1``. A change is new minus base in ps, the largest in size over the group's arcs with its sign kept, followed by the pin where it occurs. Each arc is measured by the largest entry of its rise and fall tables, which for hold is the most demanding requirement, and an early clock-to-output arc (the one with an sdf_cond) by the smallest. Recovery counts as setup and removal as hold. Other arcs are the clock pins' minimum period and pulse width and any arc of another type. Because a change away from the largest entry leaves the measure as it was, the table also counts the arcs with any entry changed. Transition tables are not compared.

Port timing
-----------

========  ==================  ====  ============  =======================  ======================  ========================  =======================  ===============
Model     Group               Pins  Arcs changed  Setup                    Hold                    Clock to output           Clock to output, early   Other
========  ==================  ====  ============  =======================  ======================  ========================  =======================  ===============
func_ss   clocks              2     8 of 8        none                     none                    none                      none                     +87.41 ring_clk
func_ss   resets              2     6 of 6        -42.34 ring_rst_n        +41.71 ring_rst_n       none                      none                     none
func_ss   axi_ar*             50    100 of 100    +16.05 axi_arready       +9.95 axi_arready       -91.85 axi_arlen[0]       -94.39 axi_arvalid       none
func_ss   axi_r*              133   170 of 170    -43.62 axi_rvalid        -58.14 axi_rvalid       -5.91 axi_rready          -64.09 axi_rready        none
func_ss   axi_aw*             50    100 of 100    -31.15 axi_awready       +5.53 axi_awready       -121.37 axi_awlen[4]      -84.42 axi_awaddr[37]    none
func_ss   axi_w*              147   294 of 294    +23.87 axi_wready        -8.94 axi_wready        +57.98 axi_wlast          -46.09 axi_wdata[29]     none
func_ss   axi_b*              4     8 of 8        +92.27 axi_bvalid        -33.75 axi_bresp[0]     -10.49 axi_bready         -11.10 axi_bready        none
func_ss   frame_*             2     4 of 4        -7.92 frame_start        +12.25 frame_start      -1.34 frame_done          -7.45 frame_done         none
func_ss   ring_in*            17    34 of 34      -117.58 ring_in_data[6]  +54.30 ring_in_data[0]  none                      none                     none
func_ss   ring_out*           17    34 of 34      none                     none                    +272.32 ring_out_data[4]  +96.51 ring_out_data[9]  none
func_ss   scan_in             16    32 of 32      -38.78 scan_in[4]        +46.43 scan_in[4]       none                      none                     none
func_ss   scan_out            16    32 of 32      none                     none                    -104.42 scan_out[14]      -54.41 scan_out[0]       none
func_ss   scan_en, scan_mode  2     0 of 0        none                     none                    none                      none                     none
func_tt   clocks              2     8 of 8        none                     none                    none                      none                     +62.61 ring_clk
func_tt   resets              2     6 of 6        -28.63 ring_rst_n        +30.84 ring_rst_n       none                      none                     none
func_tt   axi_ar*             50    100 of 100    +10.77 axi_arready       +7.55 axi_arready       -65.87 axi_araddr[4]      -64.83 axi_arvalid       none
func_tt   axi_r*              133   170 of 170    -32.19 axi_rvalid        -46.02 axi_rvalid       -13.08 axi_rready         -45.38 axi_rready        none
func_tt   axi_aw*             50    100 of 100    -18.44 axi_awready       +1.71 axi_awready       -78.70 axi_awlen[4]       -64.09 axi_awaddr[37]    none
func_tt   axi_w*              147   294 of 294    +21.62 axi_wready        -8.71 axi_wready        -45.47 axi_wvalid         -33.57 axi_wvalid        none
func_tt   axi_b*              4     8 of 8        +73.83 axi_bvalid        -34.11 axi_bresp[0]     -7.57 axi_bready          -7.84 axi_bready         none
func_tt   frame_*             2     4 of 4        +0.79 frame_start        +5.82 frame_start       -3.09 frame_done          -7.05 frame_done         none
func_tt   ring_in*            17    34 of 34      -83.51 ring_in_data[11]  +38.93 ring_in_data[0]  none                      none                     none
func_tt   ring_out*           17    34 of 34      none                     none                    +257.53 ring_out_data[4]  +68.04 ring_out_data[9]  none
func_tt   scan_in             16    32 of 32      -20.87 scan_in[4]        +20.23 scan_in[4]       none                      none                     none
func_tt   scan_out            16    32 of 32      none                     none                    +52.78 scan_out[9]        -32.65 scan_out[10]      none
func_tt   scan_en, scan_mode  2     0 of 0        none                     none                    none                      none                     none
func_ff   clocks              2     8 of 8        none                     none                    none                      none                     +52.45 ring_clk
func_ff   resets              2     6 of 6        -21.85 ring_rst_n        +22.10 ring_rst_n       none                      none                     none
func_ff   axi_ar*             50    100 of 100    +6.11 axi_arready        +7.57 axi_arready       -56.37 axi_araddr[7]      -48.33 axi_arvalid       none
func_ff   axi_r*              133   170 of 170    -27.33 axi_rvalid        -32.32 axi_rvalid       -15.11 axi_rready         -35.23 axi_rready        none
func_ff   axi_aw*             50    100 of 100    -9.87 axi_awready        +0.19 axi_awready       +99.49 axi_awlen[3]       -51.01 axi_awaddr[37]    none
func_ff   axi_w*              147   294 of 294    +19.01 axi_wready        -8.13 axi_wready        -45.87 axi_wvalid         -27.21 axi_wvalid        none
func_ff   axi_b*              4     8 of 8        +60.68 axi_bvalid        -30.75 axi_bresp[0]     -4.62 axi_bready          -6.25 axi_bready         none
func_ff   frame_*             2     4 of 4        +4.35 frame_start        +0.91 frame_start       -3.70 frame_done          -6.24 frame_done         none
func_ff   ring_in*            17    34 of 34      -61.17 ring_in_data[11]  +29.27 ring_in_data[0]  none                      none                     none
func_ff   ring_out*           17    34 of 34      none                     none                    +248.23 ring_out_data[4]  +50.33 ring_out_data[9]  none
func_ff   scan_in             16    32 of 32      +15.53 scan_in[12]       -17.45 scan_in[12]      none                      none                     none
func_ff   scan_out            16    32 of 32      none                     none                    +68.18 scan_out[0]        -20.87 scan_out[10]      none
func_ff   scan_en, scan_mode  2     0 of 0        none                     none                    none                      none                     none
shift_ss  clocks              2     8 of 8        none                     none                    none                      none                     +87.40 ring_clk
shift_ss  resets              2     6 of 6        +70.56 core_rst_n        +41.71 ring_rst_n       none                      none                     none
shift_ss  axi_ar*             50    100 of 100    +16.05 axi_arready       +9.95 axi_arready       -91.85 axi_arlen[0]       -94.39 axi_arvalid       none
shift_ss  axi_r*              133   170 of 170    -43.62 axi_rvalid        -58.14 axi_rvalid       -5.91 axi_rready          -64.09 axi_rready        none
shift_ss  axi_aw*             50    100 of 100    -31.15 axi_awready       +5.53 axi_awready       -121.37 axi_awlen[4]      -84.42 axi_awaddr[37]    none
shift_ss  axi_w*              147   294 of 294    +23.87 axi_wready        -8.94 axi_wready        +57.98 axi_wlast          -46.09 axi_wdata[29]     none
shift_ss  axi_b*              4     8 of 8        +92.27 axi_bvalid        -33.75 axi_bresp[0]     -10.49 axi_bready         -11.10 axi_bready        none
shift_ss  frame_*             2     4 of 4        -7.92 frame_start        +12.25 frame_start      -1.34 frame_done          -7.45 frame_done         none
shift_ss  ring_in*            17    34 of 34      -117.58 ring_in_data[6]  +54.30 ring_in_data[0]  none                      none                     none
shift_ss  ring_out*           17    34 of 34      none                     none                    +272.32 ring_out_data[4]  +96.51 ring_out_data[9]  none
shift_ss  scan_in             16    32 of 32      -38.78 scan_in[4]        +46.43 scan_in[4]       none                      none                     none
shift_ss  scan_out            16    32 of 32      none                     none                    -104.42 scan_out[14]      -54.41 scan_out[0]       none
shift_ss  scan_en, scan_mode  2     0 of 0        none                     none                    none                      none                     none
shift_ff  clocks              2     8 of 8        none                     none                    none                      none                     +52.45 ring_clk
shift_ff  resets              2     6 of 6        +32.48 core_rst_n        +22.10 ring_rst_n       none                      none                     none
shift_ff  axi_ar*             50    100 of 100    +6.11 axi_arready        +7.57 axi_arready       -56.37 axi_araddr[7]      -48.33 axi_arvalid       none
shift_ff  axi_r*              133   170 of 170    -27.33 axi_rvalid        -32.32 axi_rvalid       -15.11 axi_rready         -35.23 axi_rready        none
shift_ff  axi_aw*             50    100 of 100    -9.87 axi_awready        +0.19 axi_awready       +99.49 axi_awlen[3]       -51.01 axi_awaddr[37]    none
shift_ff  axi_w*              147   294 of 294    +19.01 axi_wready        -8.13 axi_wready        -45.87 axi_wvalid         -27.21 axi_wvalid        none
shift_ff  axi_b*              4     8 of 8        +60.68 axi_bvalid        -30.75 axi_bresp[0]     -4.62 axi_bready          -6.25 axi_bready         none
shift_ff  frame_*             2     4 of 4        +4.35 frame_start        +0.91 frame_start       -3.70 frame_done          -6.24 frame_done         none
shift_ff  ring_in*            17    34 of 34      -61.17 ring_in_data[11]  +29.27 ring_in_data[0]  none                      none                     none
shift_ff  ring_out*           17    34 of 34      none                     none                    +248.23 ring_out_data[4]  +50.33 ring_out_data[9]  none
shift_ff  scan_in             16    32 of 32      +15.53 scan_in[12]       -17.45 scan_in[12]      none                      none                     none
shift_ff  scan_out            16    32 of 32      none                     none                    +68.18 scan_out[0]        -20.87 scan_out[10]      none
shift_ff  scan_en, scan_mode  2     0 of 0        none                     none                    none                      none                     none
========  ==================  ====  ============  =======================  ======================  ========================  =======================  ===============

Clock insertion
---------------

Insertion is the minimum clock tree path, measured by its smallest entry, and the maximum, measured by its largest.

========  ========  =========  ========  ======  =========  ========  ======
Model     Clock     Min, base  Min, new  Change  Max, base  Max, new  Change
========  ========  =========  ========  ======  =========  ========  ======
func_ss   core_clk  189.50     162.85    -26.65  310.42     292.40    -18.02
func_ss   ring_clk  88.82      99.23     +10.41  154.23     168.27    +14.04
func_tt   core_clk  140.46     125.72    -14.74  235.85     228.24    -7.61
func_tt   ring_clk  68.40      74.98     +6.58   121.13     134.65    +13.52
func_ff   core_clk  113.18     104.63    -8.55   190.18     189.94    -0.24
func_ff   ring_clk  56.18      60.99     +4.81   100.40     112.95    +12.55
shift_ss  core_clk  189.50     162.85    -26.65  310.42     292.40    -18.02
shift_ss  ring_clk  88.82      99.23     +10.41  154.23     168.27    +14.04
shift_ff  core_clk  113.18     104.63    -8.55   190.18     189.94    -0.24
shift_ff  ring_clk  56.18      60.99     +4.81   100.40     112.95    +12.55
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
