// Resampler alone under random input gaps and output back-pressure: every sample comes out once, in order,
// with its own row and strip end bits, and a flat patch of taps gives its own value
module resampler_unit_tb;
  localparam int SAMPLES = 20000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         tap_valid = 1'b0;
  logic         tap_ready;
  logic [159:0] tap_data = '0;
  logic [5:0]   tap_fx = '0;
  logic [5:0]   tap_fy = '0;
  logic         tap_row_last = 1'b0;
  logic         tap_strip_last = 1'b0;
  logic         pix_valid;
  logic         pix_ready = 1'b0;
  logic [9:0]   pix_data;
  logic         pix_row_last;
  logic         pix_strip_last;
  int           errors = 0;

  always #1 clk = ~clk;

  resampler dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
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

  // Expected outputs in the order of the taps taken: value, row end, strip end
  logic [11:0] expected [$];
  int          sent = 0;
  int          received = 0;

  always @(posedge clk) begin
    if (tap_valid && tap_ready) begin
      expected.push_back({tap_data[9:0], tap_row_last, tap_strip_last});
      sent <= sent + 1;
    end
    if (pix_valid && pix_ready) begin
      if (expected.size() == 0) begin
        $error("output sample %0d with no input", received);
        errors <= errors + 1;
      end else begin
        logic [11:0] want;
        want = expected.pop_front();
        if ({pix_data, pix_row_last, pix_strip_last} != want) begin
          $error("output sample %0d: value %0d, row end %0d, strip end %0d; expected %0d, %0d, %0d", received,
                 pix_data, pix_row_last, pix_strip_last, want[11:2], want[1], want[0]);
          errors <= errors + 1;
        end
      end
      received <= received + 1;
    end
  end

  // Inputs: a flat patch of one random value with random fractions, and random end bits
  function automatic logic [159:0] flat(logic [9:0] value);
    logic [159:0] taps;
    for (int i = 0; i < 16; i++) begin
      taps[10*i +: 10] = value;
    end
    return taps;
  endfunction

  // Input gaps and output back-pressure change their rate now and then, so that the pipeline is held
  // with every mix of bubbles inside it
  int gap_percent = 0;
  int refuse_percent = 0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (!tap_valid || tap_ready) begin
        if (sent < SAMPLES && $urandom_range(0, 99) >= gap_percent) begin
          tap_valid <= 1'b1;
          tap_data <= flat(10'($urandom));
          tap_fx <= 6'($urandom);
          tap_fy <= 6'($urandom);
          tap_row_last <= $urandom_range(0, 3) == 0;
          tap_strip_last <= $urandom_range(0, 2) == 0;
        end else begin
          tap_valid <= 1'b0;
        end
      end
      pix_ready <= $urandom_range(0, 99) >= refuse_percent;
      if ($urandom_range(0, 63) == 0) begin
        gap_percent <= $urandom_range(0, 3) * 25;
        refuse_percent <= $urandom_range(0, 3) * 30;
      end
    end
  end

  initial begin
    void'($urandom(11));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    wait (received == SAMPLES);
    repeat (4) @(posedge clk);
    $display("resampler: %0d samples in and %0d out, %0d errors", sent, received, errors);
    if (errors == 0 && expected.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #400000;
    $error("watchdog: %0d samples in, %0d out", sent, received);
    $display("BENCH FAIL");
    $finish;
  end
endmodule
