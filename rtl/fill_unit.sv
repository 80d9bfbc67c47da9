// Fill unit of the line cache.
//
// The scheduler turns row records into source row fetches and read bursts,
// the repack turns the returning P010 beats into cache words with the frame
// edges replicated, and the queues hand those words to the bank grant one
// column bank at a time. The unit is idle once the strip's last row is
// written and no read is in flight.
module fill_unit (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // strip context
  input  logic [1:0]         pass,
  input  logic [12:0]        pass_src_width,
  input  logic [12:0]        pass_src_height,
  input  logic [39:0]        pass_src_base,
  input  logic [15:0]        src_stride,
  input  logic               strip_go,
  output logic               fill_idle,

  // row records
  input  logic               rowinfo_valid,
  output logic               rowinfo_ready,
  input  logic signed [13:0] rowinfo_top,
  input  logic signed [13:0] rowinfo_xfirst,
  input  logic               rowinfo_last,

  // window
  input  logic signed [13:0] retire_row,
  output logic               orig_we,
  output logic signed [13:0] orig_row,
  output logic signed [11:0] orig_word,
  output logic signed [13:0] resident_end,

  // write head
  output logic               fill_valid,
  output logic [1:0]         fill_rbank,
  output logic [1:0]         fill_cbank,
  output logic [7:0]         fill_entry,
  output logic [63:0]        fill_data,
  output logic               fill_force,
  input  logic               fill_accept,
  input  logic [3:0]         rd_cbank_used,

  // AXI read
  output logic               axi_arvalid,
  input  logic               axi_arready,
  output logic [39:0]        axi_araddr,
  output logic [7:0]         axi_arlen,
  input  logic               axi_rvalid,
  output logic               axi_rready,
  input  logic [127:0]       axi_rdata,
  input  logic [1:0]         axi_rresp,
  input  logic               axi_rlast,

  output logic               flag_read_error
);

  logic               chroma;
  logic               component;
  logic [12:0]        width_max;
  logic [12:0]        height_max;

  logic               first_row_we;
  logic signed [14:0] first_row;
  logic               burst_done;
  logic               info_space;
  logic               info_push;
  logic [5:0]         info_beats;
  logic               info_odd;
  logic [6:0]         info_row;
  logic [4:0]         info_word;
  logic signed [14:0] info_start;
  logic [7:0]         info_high;
  logic [3:0]         queue_space;
  logic               word_push;
  logic [59:0]        word_data;
  logic [6:0]         word_row;
  logic [4:0]         word_index;
  logic               schedule_idle;
  logic               repack_idle;
  logic               queues_idle;

  // Strip context
  logic strip_clk;

  clock_gate u_strip_gate (
    .clk         (clk),
    .enable      (strip_go),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gclk        (strip_clk)
  );

  always_ff @(posedge strip_clk) begin
    chroma <= pass != 2'd0;
    component <= pass == 2'd2;
    width_max <= pass_src_width - 13'd1;
    height_max <= pass_src_height - 13'd1;
  end

  fill_schedule u_schedule (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .strip_go       (strip_go),
    .chroma         (chroma),
    .width_max      (width_max),
    .height_max     (height_max),
    .plane_base     (pass_src_base),
    .src_stride     (src_stride),
    .rowinfo_valid  (rowinfo_valid),
    .rowinfo_ready  (rowinfo_ready),
    .rowinfo_top    (rowinfo_top),
    .rowinfo_xfirst (rowinfo_xfirst),
    .rowinfo_last   (rowinfo_last),
    .retire_row     (retire_row),
    .resident_end   (resident_end),
    .orig_we        (orig_we),
    .orig_row       (orig_row),
    .orig_word      (orig_word),
    .first_row_we   (first_row_we),
    .first_row      (first_row),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arlen      (axi_arlen),
    .burst_done     (burst_done),
    .info_space     (info_space),
    .info_push      (info_push),
    .info_beats     (info_beats),
    .info_odd       (info_odd),
    .info_row       (info_row),
    .info_word      (info_word),
    .info_start     (info_start),
    .info_high      (info_high),
    .schedule_idle  (schedule_idle)
  );

  fill_repack u_repack (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .chroma          (chroma),
    .component       (component),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .axi_rlast       (axi_rlast),
    .flag_read_error (flag_read_error),
    .burst_done      (burst_done),
    .info_space      (info_space),
    .info_push       (info_push),
    .info_beats      (info_beats),
    .info_odd        (info_odd),
    .info_row        (info_row),
    .info_word       (info_word),
    .info_start      (info_start),
    .info_high       (info_high),
    .queue_space     (queue_space),
    .word_push       (word_push),
    .word_data       (word_data),
    .word_row        (word_row),
    .word_index      (word_index),
    .repack_idle     (repack_idle)
  );

  fill_queues u_queues (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .strip_go      (strip_go),
    .first_row_we  (first_row_we),
    .first_row     (first_row),
    .word_push     (word_push),
    .word_data     (word_data),
    .word_row      (word_row),
    .word_index    (word_index),
    .queue_space   (queue_space),
    .fill_valid    (fill_valid),
    .fill_rbank    (fill_rbank),
    .fill_cbank    (fill_cbank),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data),
    .fill_force    (fill_force),
    .fill_accept   (fill_accept),
    .rd_cbank_used (rd_cbank_used),
    .resident_end  (resident_end),
    .queues_idle   (queues_idle)
  );

  // Idle level
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_idle <= 1'b0;
    end else begin
      fill_idle <= schedule_idle && repack_idle && queues_idle && !strip_go;
    end
  end

endmodule
