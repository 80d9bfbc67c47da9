// Window address alone against the request format: each row bank reads words wf and wf+1 of its row, and no
// tap position lies beyond the nine samples that the capture keeps. Columns fall on both sides of every origin.
module window_addr_unit_tb;
  localparam int CYCLES = 100000;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  smp_valid = 1'b0;
  logic                  smp_ready;
  logic signed [19:0]    smp_x = '0;
  logic signed [19:0]    smp_y = '0;
  logic signed [13:0]    smp_top = '0;
  logic                  smp_row_last = 1'b0;
  logic                  smp_strip_last = 1'b0;
  logic                  orig_we = 1'b0;
  logic signed [13:0]    orig_row = '0;
  logic signed [11:0]    orig_word = '0;
  logic signed [13:0]    resident_end = '0;
  logic signed [13:0]    retire_row;
  logic                  win_idle;
  logic                  flag_overrun;
  logic                  win_valid;
  logic                  win_hold = 1'b0;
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
  logic                  buffer_busy = 1'b0;
  logic signed [13:0]    buffer_top = '0;
  logic                  strip_go = 1'b0;
  int                    errors = 0;

  always #1 clk = ~clk;

  window_addr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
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

  // Request rules, on every sample offered
  // The column side of each bank word is read from the address stage's registers, for the coverage counts only.
  bit     started = 0;
  int     cycle = 0;
  longint samples = 0;
  longint bank_words = 0;
  longint below = 0;
  longint below_carry = 0;
  longint beyond = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      started <= cycle >= 4;
    end else if (started && win_valid) begin
      samples++;
      for (int b = 0; b < 4; b++) begin
        logic signed [12:0] relative;
        relative = signed'(dut.address_relative[b]);
        if (win_bank_valid[b]) begin
          bank_words++;
          below += relative < 0;
          below_carry += relative < 0 && 3'(dut.address_origin[b] + 5'd1) < 3'd4;
          beyond += relative > 13'sd31;
        end
        if (win_next_entry[b] !== 3'((win_word[b] + 5'd1) >> 2)) begin
          if (errors < 10) begin
            $error("cycle %0d, row bank %0d: second word in entry %0d, first word %0d%s", cycle, b, win_next_entry[b],
                   win_word[b], relative < 0 ? " (column below the row's window)" : "");
          end
          errors++;
        end
        for (int i = 0; i < 4; i++) begin
          if (win_pos[b][i] > 4'd8) begin
            if (errors < 10) begin
              $error("cycle %0d, row bank %0d: tap %0d at position %0d", cycle, b, i, win_pos[b][i]);
            end
            errors++;
          end
        end
      end
    end
  end

  // Stimulus
  // Origins are drawn near each sample's word, so that columns fall below, inside and beyond the window, and
  // every origin phase modulo eight comes up. Residency lags, the replay buffer holds, and a reset of 1 to 5
  // cycles comes every few thousand cycles.
  int reset_left = 0;
  int resets = 0;

  always @(negedge clk) begin
    if (started && reset_left == 0 && $urandom_range(0, 2999) == 0) begin
      reset_left = $urandom_range(1, 5);
      resets++;
    end
    if (reset_left > 0) begin
      rst_n <= 1'b0;
      reset_left--;
    end else if (started) begin
      rst_n <= 1'b1;
    end
    orig_we <= !started || $urandom_range(0, 3) == 0;
    orig_row <= $urandom_range(0, 3) == 0 ? 14'($urandom) : 14'(smp_y >>> 6) + 14'($urandom_range(0, 4)) - 14'sd1;
    case ($urandom_range(0, 3))
      0: orig_word <= 12'($urandom);
      1: orig_word <= 12'(int'(smp_x >>> 6) / 6 - $urandom_range(0, 40));
      default: orig_word <= 12'(int'(smp_x >>> 6) / 6 + $urandom_range(0, 8) - 4);
    endcase
    if (!smp_valid || smp_ready) begin
      smp_valid <= $urandom_range(0, 9) < 8;
      smp_x <= $urandom_range(0, 15) == 0 ? 20'($urandom) : 20'($signed(smp_x) + $signed(20'($urandom_range(0, 127)) - 20'sd40));
      smp_y <= $urandom_range(0, 15) == 0 ? 20'($urandom) : 20'($signed(smp_y) + $signed(20'($urandom_range(0, 63)) - 20'sd32));
      smp_top <= $urandom_range(0, 1) ? 14'($urandom) : 14'(smp_y >>> 6) - 14'($urandom_range(0, 50));
      smp_row_last <= $urandom_range(0, 127) == 0;
      smp_strip_last <= $urandom_range(0, 1023) == 0;
    end
    resident_end <= $urandom_range(0, 3) == 0 ? 14'($urandom) : 14'sd8191;
    win_hold <= $urandom_range(0, 9) < 2;
    buffer_busy <= $urandom_range(0, 3) == 0;
    buffer_top <= 14'($urandom);
    strip_go <= $urandom_range(0, 999) == 0;
  end

  initial begin
    repeat (CYCLES) @(posedge clk);
    $display("window addr: %0d samples, %0d bank words, %0d below the window (%0d of them with an origin word 7, 0, 1 or 2 modulo 8), %0d beyond, %0d resets, %0d errors",
             samples, bank_words, below, below_carry, beyond, resets, errors);
    if (samples == 0 || below_carry == 0 || beyond == 0 || resets == 0) begin
      $error("the stimulus did not reach a sample, a word on each side of the window or a reset");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
