// Image stabilization warp engine.
// The ring domain holds the register node and the ring side of the two
// crossings. Everything else runs on the core clock: the frame controller
// hands each strip to the row setup, the fill and the packer, and samples flow
// from the coordinate generator through the line cache and the resampler to
// the AXI write port.
module eis_warp #(
  parameter int WEIGHT_BITS = 8
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         frame_start,
  output logic         frame_done,

  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast,

  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         scan_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Scan chains are stitched after placement
  assign scan_out = 16'd0;

  // Resets
  logic core_reset_n;
  logic ring_reset_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  // AXI4 wants ARVALID, AWVALID and WVALID low while ARESETn is low, from its
  // fall, and core_rst_n is ARESETn of both ports. The core's reset acts three
  // edges after the port, so the three valids are also gated by the port
  // itself. At the port's rise the core has been in reset for at least 13
  // edges, so the valid registers are 0 and the gate passes no change on.
  logic arvalid_register;
  logic awvalid_register;
  logic wvalid_register;

  assign axi_arvalid = arvalid_register && core_rst_n;
  assign axi_awvalid = awvalid_register && core_rst_n;
  assign axi_wvalid = wvalid_register && core_rst_n;

  // The functional constraints take this for granted on the port-to-valid paths: check it at every rise
  assert property (@(posedge core_clk) $rose(core_rst_n) |-> !(arvalid_register || awvalid_register || wvalid_register))
    else $error("a valid register is not 0 at the rise of core_rst_n");

  // In shift the port is held, which the shift mode's bound on the same paths takes for granted
  assert property (@(posedge core_clk) scan_en && $past(scan_en) |-> $stable(core_rst_n))
    else $error("core_rst_n changed during scan shift");

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (ring_reset_n)
  );

  // Register ring
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic [1:0]  reg_status;

  ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .reg_status     (reg_status)
  );

  // Configuration and crossings
  logic [2:0]   cfg_passes;
  logic         cfg_table_buffer;
  logic [31:0]  cfg_strip_step;
  logic [12:0]  cfg_src_width;
  logic [12:0]  cfg_src_height;
  logic [12:0]  cfg_out_width;
  logic [12:0]  cfg_out_height;
  logic [11:0]  cfg_src_stride;
  logic [11:0]  cfg_dst_stride;
  logic [35:0]  cfg_src_y_base;
  logic [35:0]  cfg_src_c_base;
  logic [35:0]  cfg_dst_y_base;
  logic [35:0]  cfg_dst_c_base;
  logic [5:0]   stage_word;
  logic [255:0] stage_data;
  logic         commit_take;
  logic         table_take;
  logic         table_written;
  logic         core_running;
  logic         core_set_waiting;
  logic [4:0]   core_flags;

  cfg_regs u_cfg_regs (
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_reset_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_reset_n),
    .ring_rst_port_n  (ring_rst_n),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .reg_status       (reg_status),
    .cfg_passes       (cfg_passes),
    .cfg_table_buffer (cfg_table_buffer),
    .cfg_strip_step   (cfg_strip_step),
    .cfg_src_width    (cfg_src_width),
    .cfg_src_height   (cfg_src_height),
    .cfg_out_width    (cfg_out_width),
    .cfg_out_height   (cfg_out_height),
    .cfg_src_stride   (cfg_src_stride),
    .cfg_dst_stride   (cfg_dst_stride),
    .cfg_src_y_base   (cfg_src_y_base),
    .cfg_src_c_base   (cfg_src_c_base),
    .cfg_dst_y_base   (cfg_dst_y_base),
    .cfg_dst_c_base   (cfg_dst_c_base),
    .stage_word       (stage_word),
    .stage_data       (stage_data),
    .commit_take      (commit_take),
    .table_take       (table_take),
    .table_written    (table_written),
    .core_running     (core_running),
    .core_set_waiting (core_set_waiting),
    .core_flags       (core_flags)
  );

  // Frame control
  logic [1:0]  pass;
  logic [12:0] strip_u0;
  logic [7:0]  strip_n;
  logic [12:0] pass_rows;
  logic [12:0] pass_src_width;
  logic [12:0] pass_src_height;
  logic [39:0] pass_src_base;
  logic [15:0] src_stride;
  logic [39:0] pass_dst_base;
  logic [15:0] dst_stride;
  logic [31:0] strip_step;
  logic        table_buffer;
  logic        strip_go;
  logic        strip_samples_done;
  logic        write_idle;
  logic        fill_idle;
  logic        window_idle;
  logic        flag_overrun;
  logic        flag_row_matrix;
  logic        flag_sample_matrix;
  logic        flag_read_error;
  logic        flag_write_error;
  logic        flag_response_error;

  frame_ctrl u_frame_ctrl (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .frame_start        (frame_start),
    .frame_done         (frame_done),
    .commit_take        (commit_take),
    .cfg_passes         (cfg_passes),
    .cfg_table_buffer   (cfg_table_buffer),
    .cfg_strip_step     (cfg_strip_step),
    .cfg_src_width      (cfg_src_width),
    .cfg_src_height     (cfg_src_height),
    .cfg_out_width      (cfg_out_width),
    .cfg_out_height     (cfg_out_height),
    .cfg_src_stride     (cfg_src_stride),
    .cfg_dst_stride     (cfg_dst_stride),
    .cfg_src_y_base     (cfg_src_y_base),
    .cfg_src_c_base     (cfg_src_c_base),
    .cfg_dst_y_base     (cfg_dst_y_base),
    .cfg_dst_c_base     (cfg_dst_c_base),
    .pass               (pass),
    .strip_u0           (strip_u0),
    .strip_n            (strip_n),
    .pass_rows          (pass_rows),
    .pass_src_width     (pass_src_width),
    .pass_src_height    (pass_src_height),
    .pass_src_base      (pass_src_base),
    .src_stride         (src_stride),
    .pass_dst_base      (pass_dst_base),
    .dst_stride         (dst_stride),
    .strip_step         (strip_step),
    .table_buffer       (table_buffer),
    .strip_go           (strip_go),
    .strip_samples_done (strip_samples_done),
    .write_idle         (write_idle),
    .fill_idle          (fill_idle),
    .window_idle        (window_idle),
    .flag_overrun       (flag_overrun),
    .flag_matrix        (flag_row_matrix | flag_sample_matrix),
    .flag_read_error    (flag_read_error),
    .flag_write_error   (flag_write_error | flag_response_error),
    .core_running       (core_running),
    .core_set_waiting   (core_set_waiting),
    .core_flags         (core_flags)
  );

  // Matrix table
  logic         tab_rd_req;
  logic [5:0]   tab_rd_addr;
  logic         tab_rd_valid;
  logic [255:0] tab_rd_data;

  matrix_table u_matrix_table (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .tab_rd_req   (tab_rd_req),
    .tab_rd_addr  (tab_rd_addr),
    .tab_rd_valid (tab_rd_valid),
    .tab_rd_data  (tab_rd_data),
    .write_take   (table_take),
    .write_word   (stage_word),
    .write_data   (stage_data),
    .write_done   (table_written)
  );

  // Row setup
  logic               rec_valid;
  logic               rec_ready;
  logic signed [47:0] rec_x0;
  logic signed [47:0] rec_y0;
  logic signed [47:0] rec_w0;
  logic signed [31:0] rec_step_x;
  logic signed [31:0] rec_step_y;
  logic signed [32:0] rec_step_w;
  logic signed [13:0] rec_top;
  logic               rec_last;
  logic               rowinfo_valid;
  logic               rowinfo_ready;
  logic signed [13:0] rowinfo_top;
  logic signed [13:0] rowinfo_xfirst;
  logic               rowinfo_last;

  row_setup u_row_setup (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .pass           (pass),
    .strip_u0       (strip_u0),
    .strip_n        (strip_n),
    .pass_rows      (pass_rows),
    .strip_step     (strip_step),
    .table_buffer   (table_buffer),
    .strip_go       (strip_go),
    .tab_rd_req     (tab_rd_req),
    .tab_rd_addr    (tab_rd_addr),
    .tab_rd_valid   (tab_rd_valid),
    .tab_rd_data    (tab_rd_data),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_x0         (rec_x0),
    .rec_y0         (rec_y0),
    .rec_w0         (rec_w0),
    .rec_step_x     (rec_step_x),
    .rec_step_y     (rec_step_y),
    .rec_step_w     (rec_step_w),
    .rec_top        (rec_top),
    .rec_last       (rec_last),
    .rowinfo_valid  (rowinfo_valid),
    .rowinfo_ready  (rowinfo_ready),
    .rowinfo_top    (rowinfo_top),
    .rowinfo_xfirst (rowinfo_xfirst),
    .rowinfo_last   (rowinfo_last),
    .flag_matrix    (flag_row_matrix)
  );

  // Coordinate generator
  logic               smp_valid;
  logic               smp_ready;
  logic signed [19:0] smp_x;
  logic signed [19:0] smp_y;
  logic signed [13:0] smp_top;
  logic               smp_row_last;
  logic               smp_strip_last;

  coord_gen u_coord_gen (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .strip_n        (strip_n),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_x0         (rec_x0),
    .rec_y0         (rec_y0),
    .rec_w0         (rec_w0),
    .rec_step_x     (rec_step_x),
    .rec_step_y     (rec_step_y),
    .rec_step_w     (rec_step_w),
    .rec_top        (rec_top),
    .rec_last       (rec_last),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_x          (smp_x),
    .smp_y          (smp_y),
    .smp_top        (smp_top),
    .smp_row_last   (smp_row_last),
    .smp_strip_last (smp_strip_last),
    .flag_matrix    (flag_sample_matrix)
  );

  // Line cache with the window address, bank grant and replay buffer
  logic               orig_we;
  logic signed [13:0] orig_row;
  logic signed [11:0] orig_word;
  logic signed [13:0] resident_end;
  logic signed [13:0] retire_row;
  logic               fill_valid;
  logic [1:0]         fill_rbank;
  logic [1:0]         fill_cbank;
  logic [7:0]         fill_entry;
  logic [63:0]        fill_data;
  logic               fill_force;
  logic               fill_accept;
  logic [3:0]         rd_cbank_used;
  logic               tap_valid;
  logic               tap_ready;
  logic [159:0]       tap_data;
  logic [5:0]         tap_fx;
  logic [5:0]         tap_fy;
  logic               tap_row_last;
  logic               tap_strip_last;

  line_cache u_line_cache (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .strip_go       (strip_go),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_x          (smp_x),
    .smp_y          (smp_y),
    .smp_top        (smp_top),
    .smp_row_last   (smp_row_last),
    .smp_strip_last (smp_strip_last),
    .orig_we        (orig_we),
    .orig_row       (orig_row),
    .orig_word      (orig_word),
    .resident_end   (resident_end),
    .retire_row     (retire_row),
    .win_idle       (window_idle),
    .fill_valid     (fill_valid),
    .fill_rbank     (fill_rbank),
    .fill_cbank     (fill_cbank),
    .fill_entry     (fill_entry),
    .fill_data      (fill_data),
    .fill_force     (fill_force),
    .fill_accept    (fill_accept),
    .rd_cbank_used  (rd_cbank_used),
    .tap_valid      (tap_valid),
    .tap_ready      (tap_ready),
    .tap_data       (tap_data),
    .tap_fx         (tap_fx),
    .tap_fy         (tap_fy),
    .tap_row_last   (tap_row_last),
    .tap_strip_last (tap_strip_last),
    .flag_overrun   (flag_overrun)
  );

  // Fill
  fill_unit u_fill_unit (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .pass            (pass),
    .pass_src_width  (pass_src_width),
    .pass_src_height (pass_src_height),
    .pass_src_base   (pass_src_base),
    .src_stride      (src_stride),
    .strip_go        (strip_go),
    .fill_idle       (fill_idle),
    .rowinfo_valid   (rowinfo_valid),
    .rowinfo_ready   (rowinfo_ready),
    .rowinfo_top     (rowinfo_top),
    .rowinfo_xfirst  (rowinfo_xfirst),
    .rowinfo_last    (rowinfo_last),
    .retire_row      (retire_row),
    .orig_we         (orig_we),
    .orig_row        (orig_row),
    .orig_word       (orig_word),
    .resident_end    (resident_end),
    .fill_valid      (fill_valid),
    .fill_rbank      (fill_rbank),
    .fill_cbank      (fill_cbank),
    .fill_entry      (fill_entry),
    .fill_data       (fill_data),
    .fill_force      (fill_force),
    .fill_accept     (fill_accept),
    .rd_cbank_used   (rd_cbank_used),
    .axi_arvalid     (arvalid_register),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_arlen       (axi_arlen),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .flag_read_error (flag_read_error)
  );

  // Resampler with its weight generator
  logic       pix_valid;
  logic       pix_ready;
  logic [9:0] pix_data;
  logic       pix_row_last;
  logic       pix_strip_last;

  resampler #(
    .WEIGHT_BITS (WEIGHT_BITS)
  ) u_resampler (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .tap_valid      (tap_valid),
    .tap_ready      (tap_ready),
    .tap_data       (tap_data),
    .tap_fx         (tap_fx),
    .tap_fy         (tap_fy),
    .tap_row_last   (tap_row_last),
    .tap_strip_last (tap_strip_last),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .pix_row_last   (pix_row_last),
    .pix_strip_last (pix_strip_last)
  );

  // Output packer and AXI write master
  out_pack u_out_pack (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .strip_go           (strip_go),
    .pass               (pass),
    .strip_u0           (strip_u0),
    .strip_n            (strip_n),
    .pass_rows          (pass_rows),
    .pass_dst_base      (pass_dst_base),
    .dst_stride         (dst_stride),
    .pix_valid          (pix_valid),
    .pix_ready          (pix_ready),
    .pix_data           (pix_data),
    .pix_row_last       (pix_row_last),
    .pix_strip_last     (pix_strip_last),
    .axi_awvalid        (awvalid_register),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_wvalid         (wvalid_register),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wlast          (axi_wlast),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp),
    .strip_samples_done (strip_samples_done),
    .write_idle         (write_idle),
    .flag_write_error   (flag_write_error),
    .flag_response_error (flag_response_error)
  );

endmodule
