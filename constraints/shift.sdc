# Scan shift mode of eis_warp (times in ps, loads in fF)

# Clocks, both from the tester at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks {core_clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# Shift: scan flops take their chain input and the clock gates are open
set_case_analysis 1 [get_ports scan_en]
# Test mode hands the port resets straight to both domains
set_case_analysis 1 [get_ports scan_mode]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM macros have a typical view only, so they carry twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256}]

# Port electricals
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Port budgets from the mean clock arrival, 55% of the shift period on each side
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]
set budget 5500

# Core domain ports
set core_inputs [concat [get_ports -filter "direction == input" axi_*] [get_ports {frame_start core_rst_n}] \
                        [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
                                    scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]]
set core_outputs [concat [get_ports -filter "direction == output" axi_*] [get_ports frame_done] \
                         [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]
                                     scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]]
set_input_delay {*}$core -max $budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
# core_rst_n also gates the AXI valids. While it shifts, the tester holds it like every other functional input, so
# the path carries no change that a strobe sees. The bound gives the block's own delay one core period (800 ps),
# as in functional mode, on top of the two budgets.
set reset_gated_valids [get_ports {axi_arvalid axi_awvalid axi_wvalid}]
set_max_delay [expr {2 * $budget + 800}] -ignore_clock_latency -from [get_ports core_rst_n] -to $reset_gated_valids

# Ring domain ports, with scan chain 0
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*] scan_in[0]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[0]}]
set_input_delay {*}$ring -max $budget $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max $budget $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Crossings between the ring and the core
# No chain crosses between the domains, so in shift a crossing carries no scan data; the functional
# paths stay bounded by one shift period, as the clocks have no phase relation.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks; the bound above covers the crossing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# No chain crosses from the core to the ring either; the bound keeps those paths timed.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold has no meaning between asynchronous clocks; the bound above covers the crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
