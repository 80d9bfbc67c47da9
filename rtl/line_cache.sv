// Line cache: the window's sixteen macros and the read pipeline from sample to taps
//
// A sample's eight word reads are formed in the window address stage and
// driven onto the macro pins by the grant in the next cycle. The cycle after
// that the two words of each row bank are selected from the macro outputs
// and captured, and in the fourth cycle every tap row takes its four columns
// from the bank that holds its clamped row. A sample refused by the grant, or
// read while the capture register is held by the resampler, is replayed from
// the replay buffer together with every younger one, so the taps leave in
// sample order, each exactly once.
module line_cache (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                strip_go,

  input  logic                smp_valid,
  output logic                smp_ready,
  input  logic signed [19:0]  smp_x,
  input  logic signed [19:0]  smp_y,
  input  logic signed [13:0]  smp_top,
  input  logic                smp_row_last,
  input  logic                smp_strip_last,

  input  logic                orig_we,
  input  logic signed [13:0]  orig_row,
  input  logic signed [11:0]  orig_word,
  input  logic signed [13:0]  resident_end,
  output logic signed [13:0]  retire_row,
  output logic                win_idle,

  input  logic                fill_valid,
  input  logic [1:0]          fill_rbank,
  input  logic [1:0]          fill_cbank,
  input  logic [7:0]          fill_entry,
  input  logic [63:0]         fill_data,
  input  logic                fill_force,
  output logic                fill_accept,
  output logic [3:0]          rd_cbank_used,

  output logic                tap_valid,
  input  logic                tap_ready,
  output logic [159:0]        tap_data,
  output logic [5:0]          tap_fx,
  output logic [5:0]          tap_fy,
  output logic                tap_row_last,
  output logic                tap_strip_last,

  output logic                flag_overrun
);

  localparam int REQUEST_WIDTH = 142;

  // Window address

  logic                  win_valid;
  logic                  win_hold;
  logic [3:0]            win_bank_valid;
  logic [3:0][4:0]       win_slot;
  logic [3:0][4:0]       win_word;
  logic [3:0][2:0]       win_next_entry;
  logic [3:0][3:0][3:0]  win_pos;
  logic [3:0][1:0]       win_tap_bank;
  logic [5:0]            win_fx;
  logic [5:0]            win_fy;
  logic                  win_row_last;
  logic                  win_strip_last;
  logic signed [13:0]    win_top;
  logic                  buffer_busy;
  logic signed [13:0]    buffer_top;

  window_addr u_window_addr (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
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
    .win_idle       (win_idle),
    .flag_overrun   (flag_overrun),
    .win_valid      (win_valid),
    .win_hold       (win_hold),
    .win_bank_valid (win_bank_valid),
    .win_slot       (win_slot),
    .win_word       (win_word),
    .win_next_entry (win_next_entry),
    .win_pos        (win_pos),
    .win_tap_bank   (win_tap_bank),
    .win_fx         (win_fx),
    .win_fy         (win_fy),
    .win_row_last   (win_row_last),
    .win_strip_last (win_strip_last),
    .win_top        (win_top),
    .buffer_busy    (buffer_busy),
    .buffer_top     (buffer_top),
    .strip_go       (strip_go)
  );

  // Replay buffer and grant register

  logic [REQUEST_WIDTH-1:0] push_data;
  logic [REQUEST_WIDTH-1:0] issue_data;
  logic                     issue_valid;
  logic                     refuse;
  logic                     read_valid;
  logic                     capture_hold;
  logic                     capture;

  logic [3:0]               grant_bank_valid;
  logic [3:0][4:0]          grant_slot;
  logic [3:0][4:0]          grant_word;
  logic [3:0][2:0]          grant_next_entry;
  logic [3:0][3:0][3:0]     grant_pos;
  logic [3:0][1:0]          grant_tap_bank;
  logic [5:0]               grant_fx;
  logic [5:0]               grant_fy;
  logic                     grant_row_last;
  logic                     grant_strip_last;

  assign push_data = {win_strip_last, win_row_last, win_fy, win_fx, win_tap_bank, win_pos, win_next_entry, win_word, win_slot, win_bank_valid};
  assign {grant_strip_last, grant_row_last, grant_fy, grant_fx, grant_tap_bank, grant_pos, grant_next_entry, grant_word, grant_slot, grant_bank_valid} = issue_data;

  replay_buffer #(
    .WIDTH (REQUEST_WIDTH)
  ) u_replay_buffer (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .push_valid   (win_valid),
    .push_hold    (win_hold),
    .push_data    (push_data),
    .push_top     (win_top),
    .issue_valid  (issue_valid),
    .issue_data   (issue_data),
    .refuse       (refuse),
    .read_valid   (read_valid),
    .capture_hold (capture_hold),
    .capture      (capture),
    .busy         (buffer_busy),
    .oldest_top   (buffer_top)
  );

  // Bank grant

  logic [15:0]         macro_ce;
  logic [15:0]         macro_we;
  logic [15:0][7:0]    macro_addr;
  logic [63:0]         macro_wdata;
  logic [15:0][63:0]   macro_rdata;

  bank_grant u_bank_grant (
    .clk             (clk),
    .rst_n           (rst_n),
    .issue_valid     (issue_valid),
    .bank_valid      (grant_bank_valid),
    .bank_slot       (grant_slot),
    .bank_word       (grant_word),
    .bank_next_entry (grant_next_entry),
    .fill_valid      (fill_valid),
    .fill_rbank      (fill_rbank),
    .fill_cbank      (fill_cbank),
    .fill_entry      (fill_entry),
    .fill_data       (fill_data),
    .fill_force      (fill_force),
    .fill_accept     (fill_accept),
    .rd_cbank_used   (rd_cbank_used),
    .refuse          (refuse),
    .macro_ce        (macro_ce),
    .macro_we        (macro_we),
    .macro_addr      (macro_addr),
    .macro_wdata     (macro_wdata)
  );

  // Macros, row bank R and column bank C in u_bank_R_C

  sram_256x64 u_bank_0_0 (.clk(clk), .ce(macro_ce[0]), .we(macro_we[0]), .addr(macro_addr[0]), .wdata(macro_wdata), .rdata(macro_rdata[0]));
  sram_256x64 u_bank_0_1 (.clk(clk), .ce(macro_ce[1]), .we(macro_we[1]), .addr(macro_addr[1]), .wdata(macro_wdata), .rdata(macro_rdata[1]));
  sram_256x64 u_bank_0_2 (.clk(clk), .ce(macro_ce[2]), .we(macro_we[2]), .addr(macro_addr[2]), .wdata(macro_wdata), .rdata(macro_rdata[2]));
  sram_256x64 u_bank_0_3 (.clk(clk), .ce(macro_ce[3]), .we(macro_we[3]), .addr(macro_addr[3]), .wdata(macro_wdata), .rdata(macro_rdata[3]));
  sram_256x64 u_bank_1_0 (.clk(clk), .ce(macro_ce[4]), .we(macro_we[4]), .addr(macro_addr[4]), .wdata(macro_wdata), .rdata(macro_rdata[4]));
  sram_256x64 u_bank_1_1 (.clk(clk), .ce(macro_ce[5]), .we(macro_we[5]), .addr(macro_addr[5]), .wdata(macro_wdata), .rdata(macro_rdata[5]));
  sram_256x64 u_bank_1_2 (.clk(clk), .ce(macro_ce[6]), .we(macro_we[6]), .addr(macro_addr[6]), .wdata(macro_wdata), .rdata(macro_rdata[6]));
  sram_256x64 u_bank_1_3 (.clk(clk), .ce(macro_ce[7]), .we(macro_we[7]), .addr(macro_addr[7]), .wdata(macro_wdata), .rdata(macro_rdata[7]));
  sram_256x64 u_bank_2_0 (.clk(clk), .ce(macro_ce[8]), .we(macro_we[8]), .addr(macro_addr[8]), .wdata(macro_wdata), .rdata(macro_rdata[8]));
  sram_256x64 u_bank_2_1 (.clk(clk), .ce(macro_ce[9]), .we(macro_we[9]), .addr(macro_addr[9]), .wdata(macro_wdata), .rdata(macro_rdata[9]));
  sram_256x64 u_bank_2_2 (.clk(clk), .ce(macro_ce[10]), .we(macro_we[10]), .addr(macro_addr[10]), .wdata(macro_wdata), .rdata(macro_rdata[10]));
  sram_256x64 u_bank_2_3 (.clk(clk), .ce(macro_ce[11]), .we(macro_we[11]), .addr(macro_addr[11]), .wdata(macro_wdata), .rdata(macro_rdata[11]));
  sram_256x64 u_bank_3_0 (.clk(clk), .ce(macro_ce[12]), .we(macro_we[12]), .addr(macro_addr[12]), .wdata(macro_wdata), .rdata(macro_rdata[12]));
  sram_256x64 u_bank_3_1 (.clk(clk), .ce(macro_ce[13]), .we(macro_we[13]), .addr(macro_addr[13]), .wdata(macro_wdata), .rdata(macro_rdata[13]));
  sram_256x64 u_bank_3_2 (.clk(clk), .ce(macro_ce[14]), .we(macro_we[14]), .addr(macro_addr[14]), .wdata(macro_wdata), .rdata(macro_rdata[14]));
  sram_256x64 u_bank_3_3 (.clk(clk), .ce(macro_ce[15]), .we(macro_we[15]), .addr(macro_addr[15]), .wdata(macro_wdata), .rdata(macro_rdata[15]));

  // Macro read stage

  logic [3:0][1:0]       read_first_bank;
  logic [3:0][3:0][3:0]  read_pos;
  logic [3:0][1:0]       read_tap_bank;
  logic [5:0]            read_fx;
  logic [5:0]            read_fy;
  logic                  read_row_last;
  logic                  read_strip_last;

  always_ff @(posedge clk) begin
    for (int r = 0; r < 4; r++) begin
      read_first_bank[r] <= grant_word[r][1:0];
    end
    read_pos <= grant_pos;
    read_tap_bank <= grant_tap_bank;
    read_fx <= grant_fx;
    read_fy <= grant_fy;
    read_row_last <= grant_row_last;
    read_strip_last <= grant_strip_last;
  end

  // Capture
  // Only the word select stands between the macro outputs and these
  // registers. The nine samples kept per row bank are the first word and the
  // first three samples of the next, which is all that four columns can span.

  logic [3:0][89:0]      row_window;
  logic                  capture_valid;
  logic [3:0][89:0]      capture_window;
  logic [3:0][3:0][3:0]  capture_pos;
  logic [3:0][1:0]       capture_tap_bank;
  logic [5:0]            capture_fx;
  logic [5:0]            capture_fy;
  logic                  capture_row_last;
  logic                  capture_strip_last;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      row_window[r][59:0] = macro_rdata[4*r + int'(read_first_bank[r])][59:0];
      row_window[r][89:60] = macro_rdata[4*r + int'(2'(read_first_bank[r] + 2'd1))][29:0];
    end
  end

  assign capture_hold = capture_valid && tap_valid && !tap_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else if (!capture_hold) begin
      capture_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!capture_hold) begin
      capture_window <= row_window;
      capture_pos <= read_pos;
      capture_tap_bank <= read_tap_bank;
      capture_fx <= read_fx;
      capture_fy <= read_fy;
      capture_row_last <= read_row_last;
      capture_strip_last <= read_strip_last;
    end
  end

  // Tap select

  logic [3:0][3:0][9:0]  bank_taps;
  logic [159:0]          taps;
  logic                  tap_load;

  // Positions above 8 never occur; the zero padding keeps the select defined
  // for all sixteen codes, so the proof of the netlist sees no unknowns.
  logic [3:0][159:0]     padded_window;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      padded_window[r] = {70'd0, capture_window[r]};
      for (int i = 0; i < 4; i++) begin
        bank_taps[r][i] = padded_window[r][10*int'(capture_pos[r][i]) +: 10];
      end
    end
    for (int j = 0; j < 4; j++) begin
      taps[40*j +: 40] = bank_taps[capture_tap_bank[j]];
    end
  end

  assign tap_load = !tap_valid || tap_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_valid <= 1'b0;
    end else if (tap_load) begin
      tap_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (tap_load) begin
      tap_data <= taps;
      tap_fx <= capture_fx;
      tap_fy <= capture_fy;
      tap_row_last <= capture_row_last;
      tap_strip_last <= capture_strip_last;
    end
  end

  // Output checks
  property taps_held;
    @(posedge clk) disable iff (rst_n !== 1'b1) tap_valid && !tap_ready |=> tap_valid && $stable(tap_data);
  endproperty

  property capture_held;
    @(posedge clk) disable iff (rst_n !== 1'b1) capture_hold |=> capture_valid && $stable(capture_window);
  endproperty

  assert property (taps_held);
  assert property (capture_held);

endmodule
