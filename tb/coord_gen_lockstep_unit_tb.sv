// Coordinate generator against release 1.2's, cycle by cycle, on random records, stalls and resets
module coord_gen_lockstep_unit_tb;
  localparam int CYCLES = 400000;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic [7:0]         strip_n = 8'd128;
  logic               rec_valid = 1'b0;
  logic signed [47:0] rec_x0 = '0;
  logic signed [47:0] rec_y0 = '0;
  logic signed [47:0] rec_w0 = '0;
  logic signed [31:0] rec_step_x = '0;
  logic signed [31:0] rec_step_y = '0;
  logic signed [32:0] rec_step_w = '0;
  logic signed [13:0] rec_top = '0;
  logic               rec_last = 1'b0;
  logic               smp_ready = 1'b0;
  int                 errors = 0;

  always #1 clk = ~clk;

  // Outputs of this release (new) and of release 1.2 (old)
  logic               new_rec_ready;
  logic               new_smp_valid;
  logic signed [19:0] new_smp_x;
  logic signed [19:0] new_smp_y;
  logic signed [13:0] new_smp_top;
  logic               new_smp_row_last;
  logic               new_smp_strip_last;
  logic               new_flag_matrix;
  logic               old_rec_ready;
  logic               old_smp_valid;
  logic signed [19:0] old_smp_x;
  logic signed [19:0] old_smp_y;
  logic signed [13:0] old_smp_top;
  logic               old_smp_row_last;
  logic               old_smp_strip_last;
  logic               old_flag_matrix;

  coord_gen dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .strip_n        (strip_n),
    .rec_valid      (rec_valid),
    .rec_ready      (new_rec_ready),
    .rec_x0         (rec_x0),
    .rec_y0         (rec_y0),
    .rec_w0         (rec_w0),
    .rec_step_x     (rec_step_x),
    .rec_step_y     (rec_step_y),
    .rec_step_w     (rec_step_w),
    .rec_top        (rec_top),
    .rec_last       (rec_last),
    .smp_valid      (new_smp_valid),
    .smp_ready      (smp_ready),
    .smp_x          (new_smp_x),
    .smp_y          (new_smp_y),
    .smp_top        (new_smp_top),
    .smp_row_last   (new_smp_row_last),
    .smp_strip_last (new_smp_strip_last),
    .flag_matrix    (new_flag_matrix)
  );

  coord_gen_release_1_2 reference (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .strip_n        (strip_n),
    .rec_valid      (rec_valid),
    .rec_ready      (old_rec_ready),
    .rec_x0         (rec_x0),
    .rec_y0         (rec_y0),
    .rec_w0         (rec_w0),
    .rec_step_x     (rec_step_x),
    .rec_step_y     (rec_step_y),
    .rec_step_w     (rec_step_w),
    .rec_top        (rec_top),
    .rec_last       (rec_last),
    .smp_valid      (old_smp_valid),
    .smp_ready      (smp_ready),
    .smp_x          (old_smp_x),
    .smp_y          (old_smp_y),
    .smp_top        (old_smp_top),
    .smp_row_last   (old_smp_row_last),
    .smp_strip_last (old_smp_strip_last),
    .flag_matrix    (old_flag_matrix)
  );

  // Comparison: handshakes and flag in every cycle after the first reset, the sample under its valid
  bit     started = 0;
  longint compared = 0;
  longint stalled = 0;
  longint saturated = 0;
  longint flagged = 0;
  int     resets = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      started <= 1;
    end else if (started) begin
      if (new_rec_ready !== old_rec_ready || new_smp_valid !== old_smp_valid || new_flag_matrix !== old_flag_matrix) begin
        if (errors < 10) begin
          $error("handshake or flag differs: ready %b %b, valid %b %b, flag %b %b", new_rec_ready, old_rec_ready,
                 new_smp_valid, old_smp_valid, new_flag_matrix, old_flag_matrix);
        end
        errors++;
      end else if (new_smp_valid && {new_smp_x, new_smp_y, new_smp_top, new_smp_row_last, new_smp_strip_last} !==
                   {old_smp_x, old_smp_y, old_smp_top, old_smp_row_last, old_smp_strip_last}) begin
        if (errors < 10) begin
          $error("sample differs: x %0d %0d, y %0d %0d, top %0d %0d", new_smp_x, old_smp_x, new_smp_y, old_smp_y,
                 new_smp_top, old_smp_top);
        end
        errors++;
      end
      if (new_smp_valid) begin
        compared++;
        stalled += !smp_ready;
        saturated += new_smp_x == -20'sd262144 || new_smp_x == 20'sd262143 ||
                     new_smp_y == -20'sd262144 || new_smp_y == 20'sd262143;
      end
      flagged += new_flag_matrix;
    end
  end

  // Records: three in four place the row within a few thousand samples of the origin with W between 1/16 and 8,
  // the rest take X, Y and W anywhere, which saturates and flags
  function automatic logic signed [47:0] position(longint w);
    longint samples;
    samples = longint'($urandom_range(0, 7000)) - 3500;
    return 48'((samples * w) >>> 12);
  endfunction

  task automatic new_record();
    longint w;
    if ($urandom_range(0, 3) != 0) begin
      w = (longint'(1) <<< 36) + longint'($urandom_range(0, 32'h7fff_ffff)) * longint'($urandom_range(1, 1800));
      rec_w0 <= 48'(w);
      rec_x0 <= position(w);
      rec_y0 <= position(w);
      rec_step_x <= 32'(w >>> 12) + 32'($signed($urandom)) >>> $urandom_range(4, 20);
      rec_step_y <= 32'($signed($urandom)) >>> $urandom_range(4, 20);
      rec_step_w <= 33'($signed($urandom)) >>> $urandom_range(8, 30);
    end else begin
      case ($urandom_range(0, 2))
        0: rec_w0 <= {$urandom, $urandom} >>> $urandom_range(0, 16);
        1: rec_w0 <= 48'sd1 <<< 40;
        default: rec_w0 <= 48'({$urandom, $urandom});
      endcase
      rec_x0 <= $urandom_range(0, 1) ? 48'({$urandom, $urandom}) : 48'($signed($urandom)) <<< $urandom_range(0, 16);
      rec_y0 <= $urandom_range(0, 1) ? 48'({$urandom, $urandom}) : 48'($signed($urandom)) <<< $urandom_range(0, 16);
      rec_step_x <= $urandom_range(0, 1) ? 32'($urandom) : 32'($signed($urandom)) >>> $urandom_range(0, 24);
      rec_step_y <= $urandom_range(0, 1) ? 32'($urandom) : 32'($signed($urandom)) >>> $urandom_range(0, 24);
      rec_step_w <= 33'($signed($urandom)) >>> $urandom_range(0, 30);
    end
    rec_top <= 14'($urandom);
    rec_last <= $urandom_range(0, 7) == 0;
  endtask

  // Stimulus: ready in spells, records offered at random, a reset of 1 to 5 cycles every few thousand cycles
  int spell = 0;
  bit ready_mostly = 1;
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
    if (spell == 0) begin
      ready_mostly = $urandom_range(0, 3) != 0;
      spell = $urandom_range(1, 200);
    end
    spell--;
    smp_ready <= ready_mostly ? $urandom_range(0, 9) != 0 : $urandom_range(0, 9) < 3;
    if (!rec_valid || new_rec_ready) begin
      rec_valid <= $urandom_range(0, 9) < 3;
      new_record();
    end
    if ($urandom_range(0, 4999) == 0) begin
      strip_n <= 8'($urandom_range(1, 128));
    end
  end

  initial begin
    void'($urandom(7));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (CYCLES) @(posedge clk);
    $display("coord gen: %0d samples compared, %0d of them stalled, %0d saturated, %0d flags, %0d resets, %0d differences",
             compared, stalled, saturated, flagged, resets, errors);
    if (compared == 0 || stalled == 0 || saturated == 0 || flagged == 0 || resets == 0) begin
      $error("the stimulus did not reach a sample, a stall, a saturation, a flag or a reset");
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
