// Coordinate generator alone: its sample handshake must not wait for ready
module coord_gen_unit_tb;
  localparam int SAMPLES = 16;
  localparam int VALID_LIMIT = 64;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               rec_valid = 1'b0;
  logic               rec_ready;
  logic               smp_valid;
  logic               smp_ready = 1'b0;
  logic signed [19:0] smp_x;
  logic signed [19:0] smp_y;
  logic signed [13:0] smp_top;
  logic               smp_row_last;
  logic               smp_strip_last;
  logic               flag_matrix;
  int                 errors = 0;

  always #1 clk = ~clk;

  // Identity rows: X = 40 + i, Y = 20 + row, W = 1
  logic signed [47:0] rec_x0;
  logic signed [47:0] rec_y0;

  coord_gen dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .strip_n        (8'(SAMPLES)),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_x0         (rec_x0),
    .rec_y0         (rec_y0),
    .rec_w0         (48'sd1 <<< 40),
    .rec_step_x     (32'sd1 <<< 28),
    .rec_step_y     (32'sd0),
    .rec_step_w     (33'sd0),
    .rec_top        (14'sd18),
    .rec_last       (1'b1),
    .smp_valid      (smp_valid),
    .smp_ready      (smp_ready),
    .smp_x          (smp_x),
    .smp_y          (smp_y),
    .smp_top        (smp_top),
    .smp_row_last   (smp_row_last),
    .smp_strip_last (smp_strip_last),
    .flag_matrix    (flag_matrix)
  );

  // Samples taken, each checked for its row end
  int taken = 0;

  always @(posedge clk) begin
    if (smp_valid && smp_ready) begin
      taken <= taken + 1;
      if (smp_row_last != (taken + 1 == SAMPLES)) begin
        $error("row end on sample %0d of %0d", taken + 1, SAMPLES);
        errors <= errors + 1;
      end
    end
  end

  task automatic give_record(int row);
    rec_x0 = 48'sd40 <<< 28;
    rec_y0 = 48'(20 + row) <<< 28;
    @(negedge clk);
    rec_valid = 1'b1;
    do @(posedge clk); while (!rec_ready);
    @(negedge clk);
    rec_valid = 1'b0;
  endtask

  // Ready is held low until the first sample of the row is offered, which must come without it
  int latest = 0;

  task automatic row_with_late_ready(int row);
    int waited;
    smp_ready = 1'b0;
    give_record(row);
    waited = 0;
    while (!smp_valid && waited < VALID_LIMIT) begin
      @(posedge clk);
      waited++;
    end
    if (!smp_valid) begin
      $error("row %0d: no sample offered in %0d cycles while ready was low", row, VALID_LIMIT);
      errors++;
      return;
    end
    latest = waited > latest ? waited : latest;

    // The whole row then comes out with ready toggling, each sample once
    taken = 0;
    while (taken < SAMPLES && waited < 2000) begin
      @(negedge clk);
      smp_ready = 1'($urandom_range(0, 1));
      waited++;
    end
    @(negedge clk);
    smp_ready = 1'b0;
    if (taken != SAMPLES) begin
      $error("row %0d: %0d of %0d samples taken", row, taken, SAMPLES);
      errors++;
    end
    taken = 0;
  endtask

  initial begin
    void'($urandom(7));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    for (int row = 0; row < 4; row++) begin
      row_with_late_ready(row);
      repeat (int'($urandom_range(0, 12))) @(posedge clk);
    end
    $display("coord gen: 4 rows of %0d samples, each first sample offered with ready low, at most %0d cycles after its record",
             SAMPLES, latest);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #20000;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end
endmodule
