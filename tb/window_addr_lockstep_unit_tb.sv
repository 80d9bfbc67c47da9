// Window address against release 1.2's, cycle by cycle, over every column and origin, with holds and resets
module window_addr_lockstep_unit_tb;
  localparam int CYCLES = 400000;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               smp_valid = 1'b0;
  logic signed [19:0] smp_x = '0;
  logic signed [19:0] smp_y = '0;
  logic signed [13:0] smp_top = '0;
  logic               smp_row_last = 1'b0;
  logic               smp_strip_last = 1'b0;
  logic               orig_we = 1'b0;
  logic signed [13:0] orig_row = '0;
  logic signed [11:0] orig_word = '0;
  logic signed [13:0] resident_end = '0;
  logic               win_hold = 1'b0;
  logic               buffer_busy = 1'b0;
  logic signed [13:0] buffer_top = '0;
  logic               strip_go = 1'b0;
  int                 errors = 0;

  always #1 clk = ~clk;

  // Outputs of this release (new) and of release 1.2 (old), in two groups: those that count in every cycle and
  // those that count under win_valid
  localparam int ALWAYS_BITS = 1 + 14 + 1 + 1 + 1;
  localparam int SAMPLE_BITS = 4 + 20 + 20 + 12 + 64 + 8 + 6 + 6 + 1 + 1 + 14;

  logic                     new_smp_ready;
  logic signed [13:0]       new_retire_row;
  logic                     new_win_idle;
  logic                     new_flag_overrun;
  logic                     new_win_valid;
  logic [3:0]               new_win_bank_valid;
  logic [3:0][4:0]          new_win_slot;
  logic [3:0][4:0]          new_win_word;
  logic [3:0][2:0]          new_win_next_entry;
  logic [3:0][3:0][3:0]     new_win_pos;
  logic [3:0][1:0]          new_win_tap_bank;
  logic [5:0]               new_win_fx;
  logic [5:0]               new_win_fy;
  logic                     new_win_row_last;
  logic                     new_win_strip_last;
  logic signed [13:0]       new_win_top;
  logic                     old_smp_ready;
  logic signed [13:0]       old_retire_row;
  logic                     old_win_idle;
  logic                     old_flag_overrun;
  logic                     old_win_valid;
  logic [3:0]               old_win_bank_valid;
  logic [3:0][4:0]          old_win_slot;
  logic [3:0][4:0]          old_win_word;
  logic [3:0][2:0]          old_win_next_entry;
  logic [3:0][3:0][3:0]     old_win_pos;
  logic [3:0][1:0]          old_win_tap_bank;
  logic [5:0]               old_win_fx;
  logic [5:0]               old_win_fy;
  logic                     old_win_row_last;
  logic                     old_win_strip_last;
  logic signed [13:0]       old_win_top;

  window_addr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .smp_valid      (smp_valid),
    .smp_ready      (new_smp_ready),
    .smp_x          (smp_x),
    .smp_y          (smp_y),
    .smp_top        (smp_top),
    .smp_row_last   (smp_row_last),
    .smp_strip_last (smp_strip_last),
    .orig_we        (orig_we),
    .orig_row       (orig_row),
    .orig_word      (orig_word),
    .resident_end   (resident_end),
    .retire_row     (new_retire_row),
    .win_idle       (new_win_idle),
    .flag_overrun   (new_flag_overrun),
    .win_valid      (new_win_valid),
    .win_hold       (win_hold),
    .win_bank_valid (new_win_bank_valid),
    .win_slot       (new_win_slot),
    .win_word       (new_win_word),
    .win_next_entry (new_win_next_entry),
    .win_pos        (new_win_pos),
    .win_tap_bank   (new_win_tap_bank),
    .win_fx         (new_win_fx),
    .win_fy         (new_win_fy),
    .win_row_last   (new_win_row_last),
    .win_strip_last (new_win_strip_last),
    .win_top        (new_win_top),
    .buffer_busy    (buffer_busy),
    .buffer_top     (buffer_top),
    .strip_go       (strip_go)
  );

  window_addr_release_1_2 reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .smp_valid      (smp_valid),
    .smp_ready      (old_smp_ready),
    .smp_x          (smp_x),
    .smp_y          (smp_y),
    .smp_top        (smp_top),
    .smp_row_last   (smp_row_last),
    .smp_strip_last (smp_strip_last),
    .orig_we        (orig_we),
    .orig_row       (orig_row),
    .orig_word      (orig_word),
    .resident_end   (resident_end),
    .retire_row     (old_retire_row),
    .win_idle       (old_win_idle),
    .flag_overrun   (old_flag_overrun),
    .win_valid      (old_win_valid),
    .win_hold       (win_hold),
    .win_bank_valid (old_win_bank_valid),
    .win_slot       (old_win_slot),
    .win_word       (old_win_word),
    .win_next_entry (old_win_next_entry),
    .win_pos        (old_win_pos),
    .win_tap_bank   (old_win_tap_bank),
    .win_fx         (old_win_fx),
    .win_fy         (old_win_fy),
    .win_row_last   (old_win_row_last),
    .win_strip_last (old_win_strip_last),
    .win_top        (old_win_top),
    .buffer_busy    (buffer_busy),
    .buffer_top     (buffer_top),
    .strip_go       (strip_go)
  );

  logic [ALWAYS_BITS-1:0] new_always;
  logic [ALWAYS_BITS-1:0] old_always;
  logic [SAMPLE_BITS-1:0] new_sample;
  logic [SAMPLE_BITS-1:0] old_sample;

  assign new_always = {new_smp_ready, new_retire_row, new_win_idle, new_flag_overrun, new_win_valid};
  assign old_always = {old_smp_ready, old_retire_row, old_win_idle, old_flag_overrun, old_win_valid};
  assign new_sample = {new_win_bank_valid, new_win_slot, new_win_word, new_win_next_entry, new_win_pos, new_win_tap_bank,
                       new_win_fx, new_win_fy, new_win_row_last, new_win_strip_last, new_win_top};
  assign old_sample = {old_win_bank_valid, old_win_slot, old_win_word, old_win_next_entry, old_win_pos, old_win_tap_bank,
                       old_win_fx, old_win_fy, old_win_row_last, old_win_strip_last, old_win_top};

  // The origin table has no reset, but every gate opens during a reset and each entry then takes the registered
  // write word, which the first reset's cycles load in both copies
  bit     started = 0;
  int     cycle = 0;
  longint compared = 0;
  longint held = 0;
  longint below = 0;
  longint beyond = 0;
  longint in_window = 0;
  longint edges = 0;
  longint overruns = 0;
  int     resets = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      started <= cycle >= 4;
    end else if (started) begin
      if (new_always !== old_always) begin
        if (errors < 10) begin
          $error("ready, retire row, idle, overrun flag or valid differ: %h against %h", new_always, old_always);
        end
        errors++;
      end else if (new_win_valid && new_sample !== old_sample) begin
        if (errors < 10) begin
          $error("sample differs: words %h %h, positions %h %h, entries %h %h", new_win_word, old_win_word,
                 new_win_pos, old_win_pos, new_win_next_entry, old_win_next_entry);
        end
        errors++;
      end
      if (new_win_valid) begin
        compared++;
        held += win_hold;
        for (int b = 0; b < 4; b++) begin
          logic signed [12:0] relative;
          relative = 13'(signed'(reference.address_word)) - 13'(signed'(reference.address_origin[b]));
          below += relative < 0;
          beyond += relative > 13'sd31;
          in_window += relative >= 0 && relative <= 13'sd31;
          edges += relative == -13'sd1 || relative == 13'sd31;
        end
      end
      overruns += new_flag_overrun;
    end
  end

  // Stimulus: samples over every column, origins over their whole range and near the samples' words, residency
  // that lags, holds from the replay buffer and a reset of 1 to 5 cycles every few thousand cycles
  int reset_left = 0;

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
    case ($urandom_range(0, 2))
      0: orig_word <= 12'($urandom);
      1: orig_word <= 12'(int'(smp_x >>> 6) / 6 - $urandom_range(0, 40));
      default: orig_word <= 12'(int'(smp_x >>> 6) / 6 - $urandom_range(0, 8));
    endcase
    if (!smp_valid || new_smp_ready) begin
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
    void'($urandom(13));
    repeat (CYCLES) @(posedge clk);
    $display("window address: %0d samples compared, %0d held, bank words below %0d, in the window %0d, beyond %0d, one word outside or last %0d, %0d overrun flags, %0d resets, %0d differences",
             compared, held, below, in_window, beyond, edges, overruns, resets, errors);
    if (compared == 0 || held == 0 || below == 0 || in_window == 0 || beyond == 0 || edges == 0 || resets == 0) begin
      $error("the stimulus did not reach a sample, a hold, a word on each side of the window, on its edges or a reset");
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
