.. Written by flow/compare_liberty.py (make views-compare)

Timing model changes
====================

The models in release 2.2's build (``build/eis_warp_2_2/views``) are compared with those in ``views/2.1``. A change is new minus base in ps, the largest in size over the group's arcs with its sign kept, followed by the pin where it occurs. Each arc is measured by the largest value of its rise and fall tables, which for hold is the most demanding requirement, and an early clock-to-output arc (the one with an sdf_cond) by the smallest. Both models' tables are read only over the transitions and loads that both hold, from the larger of their smallest indices to the smaller of their largest, and interpolated bilinearly on their own indices at every index point of either table in that range. A larger driver then moves the measure by its change at equal loads and not by its wider load range, and an output pin's changed max_capacitance or max_transition is listed on its own. Recovery counts as setup and removal as hold. Other arcs are the clock pins' minimum period and pulse width and any arc of another type. Because a change away from the largest value leaves the measure as it was, the table also counts the arcs with any entry changed. Transition tables are not compared.

Port timing
-----------

========  ==================  ====  ============  ====================  ===================  ====================  ======================  ==============
Model     Group               Pins  Arcs changed  Setup                 Hold                 Clock to output       Clock to output, early  Other
========  ==================  ====  ============  ====================  ===================  ====================  ======================  ==============
func_ss   clocks              2     5 of 8        none                  none                 none                  none                    +0.01 core_clk
func_ss   resets              2     4 of 6        +0.09 core_rst_n      -0.08 core_rst_n     none                  none                    none
func_ss   axi_ar*             50    100 of 100    +0.11 axi_arready     +0.03 axi_arready    +2.70 axi_arvalid     +2.98 axi_arvalid       none
func_ss   axi_r*              133   170 of 170    -0.01 axi_rdata[93]   +0.01 axi_rdata[61]  +0.01 axi_rready      +0.02 axi_rready        none
func_ss   axi_aw*             50    100 of 100    -0.15 axi_awready     +0.05 axi_awready    +1.70 axi_awaddr[0]   +1.30 axi_awlen[4]      none
func_ss   axi_w*              147   294 of 294    +0.22 axi_wready      -0.14 axi_wready     +2.26 axi_wdata[41]   +2.05 axi_wdata[41]     none
func_ss   axi_b*              4     8 of 8        +121.14 axi_bvalid    -20.41 axi_bvalid    +92.99 axi_bready     +70.24 axi_bready       none
func_ss   frame_*             2     4 of 4        -0.06 frame_start     +0.08 frame_start    +0.01 frame_done      0.00                    none
func_ss   ring_in*            17    0 of 34       0.00                  0.00                 none                  none                    none
func_ss   ring_out*           17    4 of 34       none                  none                 +0.08 ring_out_valid  +0.08 ring_out_valid    none
func_ss   scan_in             16    32 of 32      -0.03 scan_in[3]      +0.03 scan_in[3]     none                  none                    none
func_ss   scan_out            16    30 of 32      none                  none                 +0.30 scan_out[3]     +0.26 scan_out[3]       none
func_ss   scan_en, scan_mode  2     0 of 0        none                  none                 none                  none                    none
func_tt   clocks              2     4 of 8        none                  none                 none                  none                    +0.01 core_clk
func_tt   resets              2     4 of 6        +0.07 core_rst_n      -0.06 core_rst_n     none                  none                    none
func_tt   axi_ar*             50    100 of 100    +0.03 axi_arready     +0.02 axi_arready    +1.96 axi_arvalid     +1.81 axi_arvalid       none
func_tt   axi_r*              133   170 of 170    -0.01 axi_rdata[125]  -0.01 axi_rresp[0]   +0.01 axi_rready      +0.01 axi_rready        none
func_tt   axi_aw*             50    100 of 100    -0.12 axi_awready     +0.04 axi_awready    +1.03 axi_awaddr[0]   +0.91 axi_awaddr[0]     none
func_tt   axi_w*              147   294 of 294    +0.12 axi_wready      +0.07 axi_wready     +1.54 axi_wdata[41]   +1.30 axi_wdata[41]     none
func_tt   axi_b*              4     8 of 8        +94.84 axi_bvalid     -15.73 axi_bvalid    +64.42 axi_bready     +45.86 axi_bready       none
func_tt   frame_*             2     4 of 4        -0.05 frame_start     +0.05 frame_start    0.00                  0.00                    none
func_tt   ring_in*            17    0 of 34       0.00                  0.00                 none                  none                    none
func_tt   ring_out*           17    4 of 34       none                  none                 +0.05 ring_out_valid  +0.05 ring_out_valid    none
func_tt   scan_in             16    32 of 32      -0.02 scan_in[3]      +0.02 scan_in[3]     none                  none                    none
func_tt   scan_out            16    30 of 32      none                  none                 +0.20 scan_out[3]     +0.16 scan_out[3]       none
func_tt   scan_en, scan_mode  2     0 of 0        none                  none                 none                  none                    none
func_ff   clocks              2     4 of 8        none                  none                 none                  none                    0.00
func_ff   resets              2     4 of 6        +0.05 core_rst_n      -0.05 core_rst_n     none                  none                    none
func_ff   axi_ar*             50    100 of 100    +0.01 axi_arready     +0.02 axi_arready    +1.68 axi_arvalid     +1.31 axi_arvalid       none
func_ff   axi_r*              133   170 of 170    -0.01 axi_rdata[105]  +0.01 axi_rvalid     0.00                  0.00                    none
func_ff   axi_aw*             50    100 of 100    -0.08 axi_awready     +0.03 axi_awready    +0.74 axi_awaddr[0]   +0.66 axi_awaddr[0]     none
func_ff   axi_w*              147   294 of 294    +0.08 axi_wready      -0.02 axi_wready     +1.09 axi_wdata[41]   +0.97 axi_wdata[41]     none
func_ff   axi_b*              4     8 of 8        +74.02 axi_bvalid     -14.28 axi_bvalid    +45.98 axi_bready     +31.19 axi_bready       none
func_ff   frame_*             2     4 of 4        -0.04 frame_start     +0.04 frame_start    0.00                  +0.01 frame_done        none
func_ff   ring_in*            17    0 of 34       0.00                  0.00                 none                  none                    none
func_ff   ring_out*           17    4 of 34       none                  none                 +0.03 ring_out_valid  +0.04 ring_out_valid    none
func_ff   scan_in             16    32 of 32      -0.02 scan_in[3]      +0.01 scan_in[12]    none                  none                    none
func_ff   scan_out            16    30 of 32      none                  none                 +0.12 scan_out[3]     +0.11 scan_out[3]       none
func_ff   scan_en, scan_mode  2     0 of 0        none                  none                 none                  none                    none
shift_ss  clocks              2     5 of 8        none                  none                 none                  none                    0.00
shift_ss  resets              2     5 of 6        +32.73 core_rst_n     -0.08 core_rst_n     none                  none                    none
shift_ss  axi_ar*             50    100 of 100    +0.10 axi_arready     +0.03 axi_arready    +2.70 axi_arvalid     +2.98 axi_arvalid       none
shift_ss  axi_r*              133   170 of 170    -0.01 axi_rdata[93]   +0.01 axi_rdata[61]  +0.01 axi_rready      +0.02 axi_rready        none
shift_ss  axi_aw*             50    100 of 100    -0.15 axi_awready     +0.05 axi_awready    +1.70 axi_awaddr[0]   +1.30 axi_awlen[4]      none
shift_ss  axi_w*              147   294 of 294    +0.22 axi_wready      -0.14 axi_wready     +2.26 axi_wdata[41]   +2.05 axi_wdata[41]     none
shift_ss  axi_b*              4     8 of 8        +121.14 axi_bvalid    -20.41 axi_bvalid    +92.99 axi_bready     +70.24 axi_bready       none
shift_ss  frame_*             2     4 of 4        -0.06 frame_start     +0.08 frame_start    +0.01 frame_done      0.00                    none
shift_ss  ring_in*            17    0 of 34       0.00                  0.00                 none                  none                    none
shift_ss  ring_out*           17    4 of 34       none                  none                 +0.08 ring_out_valid  +0.08 ring_out_valid    none
shift_ss  scan_in             16    32 of 32      -0.03 scan_in[3]      +0.03 scan_in[3]     none                  none                    none
shift_ss  scan_out            16    30 of 32      none                  none                 +0.30 scan_out[3]     +0.26 scan_out[3]       none
shift_ss  scan_en, scan_mode  2     0 of 0        none                  none                 none                  none                    none
shift_ff  clocks              2     4 of 8        none                  none                 none                  none                    0.00
shift_ff  resets              2     5 of 6        +14.87 core_rst_n     -0.05 core_rst_n     none                  none                    none
shift_ff  axi_ar*             50    100 of 100    +0.01 axi_arready     +0.02 axi_arready    +1.68 axi_arvalid     +1.31 axi_arvalid       none
shift_ff  axi_r*              133   170 of 170    -0.01 axi_rdata[105]  +0.01 axi_rvalid     0.00                  0.00                    none
shift_ff  axi_aw*             50    100 of 100    -0.08 axi_awready     +0.03 axi_awready    +0.74 axi_awaddr[0]   +0.66 axi_awaddr[0]     none
shift_ff  axi_w*              147   294 of 294    +0.08 axi_wready      -0.02 axi_wready     +1.09 axi_wdata[41]   +0.97 axi_wdata[41]     none
shift_ff  axi_b*              4     8 of 8        +74.02 axi_bvalid     -14.28 axi_bvalid    +45.98 axi_bready     +31.19 axi_bready       none
shift_ff  frame_*             2     4 of 4        -0.04 frame_start     +0.04 frame_start    0.00                  +0.01 frame_done        none
shift_ff  ring_in*            17    0 of 34       0.00                  0.00                 none                  none                    none
shift_ff  ring_out*           17    4 of 34       none                  none                 +0.03 ring_out_valid  +0.04 ring_out_valid    none
shift_ff  scan_in             16    32 of 32      -0.02 scan_in[3]      +0.01 scan_in[12]    none                  none                    none
shift_ff  scan_out            16    30 of 32      none                  none                 +0.12 scan_out[3]     +0.11 scan_out[3]       none
shift_ff  scan_en, scan_mode  2     0 of 0        none                  none                 none                  none                    none
========  ==================  ====  ============  ====================  ===================  ====================  ======================  ==============

Output pin limits
-----------------

No output pin's max_capacitance or max_transition changed.

Clock insertion
---------------

Insertion is the minimum clock tree path, measured by its smallest value, and the maximum, measured by its largest, each over the transitions that both models' tables hold.

========  ========  =========  ========  ======  =========  ========  ======
Model     Clock     Min, base  Min, new  Change  Max, base  Max, new  Change
========  ========  =========  ========  ======  =========  ========  ======
func_ss   core_clk  171.71     171.72    +0.01   303.69     303.70    +0.01
func_ss   ring_clk  97.18      97.20     +0.02   168.90     168.90    +0.00
func_tt   core_clk  131.11     131.12    +0.01   235.63     235.64    +0.01
func_tt   ring_clk  72.46      72.46     +0.00   135.26     135.26    +0.00
func_ff   core_clk  107.74     107.75    +0.01   193.69     193.70    +0.01
func_ff   ring_clk  58.22      58.22     +0.00   114.00     114.00    +0.00
shift_ss  core_clk  171.71     171.72    +0.01   303.69     303.70    +0.01
shift_ss  ring_clk  97.18      97.20     +0.02   168.90     168.90    +0.00
shift_ff  core_clk  107.74     107.75    +0.01   193.69     193.70    +0.01
shift_ff  ring_clk  58.22      58.22     +0.00   114.00     114.00    +0.00
========  ========  =========  ========  ======  =========  ========  ======

Pins and arcs in one model only
-------------------------------

None. Every pin and arc of each model is in the other set too.

Some arcs have other table indices in the two sets, and are measured over the range that both hold:

- func_ss: 376 arcs
- func_tt: 374 arcs
- func_ff: 374 arcs
- shift_ss: 376 arcs
- shift_ff: 374 arcs
