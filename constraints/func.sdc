# Functional mode of eis_warp (times in ps, loads in fF)

# Clocks
create_clock -name core_clk -period 800 [get_ports core_clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 28.3 [get_clocks core_clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk ring_clk}]

# Test inputs are held off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# AXI read and write ports
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set_input_delay {*}$core -max 377 $axi_inputs
set_input_delay {*}$core -min 0 $axi_inputs
set_output_delay {*}$core -max 377 $axi_outputs
set_output_delay {*}$core -min 0 $axi_outputs

# Frame start and done
set_input_delay {*}$core -max 425 [get_ports frame_start]
set_input_delay {*}$core -min 0 [get_ports frame_start]
set_output_delay {*}$core -max 425 [get_ports frame_done]
set_output_delay {*}$core -min 0 [get_ports frame_done]

# Register ring
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring -max 2750 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$ring -max 2750 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Core reset, 55% of the core period
set_input_delay {*}$core -max 440 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
# The port also gates the AXI valids, which AXI4 wants low from the fall of ARESETn. That fall is asynchronous
# and the fabric is then in reset itself, and at the rise the core's reset still holds the valid registers at 0
# (an assertion in eis_warp checks it in simulation), so no edge of the clock times the path. The bound lets the
# block's own delay from the port to the three outputs take one core period on top of the two budgets.
set reset_gated_valids [get_ports {axi_arvalid axi_awvalid axi_wvalid}]
set_max_delay [expr {800 + 440 + 377}] -ignore_clock_latency -from [get_ports core_rst_n] -to $reset_gated_valids

# Scan chains: chain 0 holds the ring domain, chains 1 to 15 the core
set core_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]
                             scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]
                              scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_input_delay {*}$core -max 440 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 440 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 2750 [get_ports {scan_in[0]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$ring -max 2750 [get_ports {scan_out[0]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[0]}]

# Crossings between the ring and the core
# Ring to core carries only four-phase requests into two-flop synchronizers and data that is held
# stable from before the request until after the acknowledge, so one core period bounds the skew
# between request and data without a phase relation between the clocks.
set_max_delay 800 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks; the bound above covers the crossing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Core to ring carries acknowledges and status levels, each into a two-flop synchronizer, so one
# core period bounds the wire and logic delay in front of the first stage.
set_max_delay 800 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold has no meaning between asynchronous clocks; the bound above covers the crossing.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# The ring reset port also enters the core, through one two-flop synchronizer (u_cfg_regs.u_ring_reset_port_sync)
# whose output only stops the core from taking a crossing while the port is low; the port falls three ring edges
# before the ring acts on it. The port's ring budget above stands in front of the core, and one core period bounds
# the wire and buffers beyond it.
set_max_delay 3550 -ignore_clock_latency -from [get_ports ring_rst_n] -to [get_clocks core_clk]
