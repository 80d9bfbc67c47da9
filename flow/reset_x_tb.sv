// Both resets at their minimum length from an all-unknown start, then no control output may be unknown
`timescale 1ns / 1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 0.9434;
  localparam real RING_PERIOD = 5.0;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 200;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic core_checked = 1'b0;
  logic ring_checked = 1'b0;
  int   errors = 0;
  int   samples = 0;

  wire axi_arvalid;
  wire axi_rready;
  wire axi_awvalid;
  wire axi_wvalid;
  wire axi_wlast;
  wire axi_bready;
  wire frame_done;
  wire ring_out_valid;
  wire [15:0] scan_out;

  eis_warp dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0),
    .scan_out      (scan_out),
    .frame_start   (1'b0),
    .frame_done    (frame_done),
    .ring_in_valid (1'b0),
    .ring_in_data  (16'h0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (1'b0),
    .axi_araddr    (),
    .axi_arlen     (),
    .axi_rvalid    (1'b0),
    .axi_rready    (axi_rready),
    .axi_rdata     (128'h0),
    .axi_rresp     (2'b00),
    .axi_rlast     (1'b0),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (1'b0),
    .axi_awaddr    (),
    .axi_awlen     (),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (1'b0),
    .axi_wdata     (),
    .axi_wstrb     (),
    .axi_wlast     (axi_wlast),
    .axi_bvalid    (1'b0),
    .axi_bready    (axi_bready),
    .axi_bresp     (2'b00)
  );

  // Clocks, asynchronous to each other
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  initial begin
    #0.3;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Each reset released on a falling edge after exactly its minimum length
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk) core_rst_n = 1'b1;
    core_checked = 1'b1;
  end
  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    @(negedge ring_clk) ring_rst_n = 1'b1;
    ring_checked = 1'b1;
  end

  task automatic judge(string name, logic value);
    samples++;
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) $display("reset x: %s is %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  // Outputs sampled ahead of each rising edge of their own clock
  always @(negedge core_clk) begin
    if (core_checked) begin
      judge("axi_arvalid", axi_arvalid);
      judge("axi_rready", axi_rready);
      judge("axi_awvalid", axi_awvalid);
      judge("axi_wvalid", axi_wvalid);
      judge("axi_wlast", axi_wlast);
      judge("axi_bready", axi_bready);
      judge("frame_done", frame_done);
    end
  end
  always @(negedge ring_clk) begin
    if (ring_checked) judge("ring_out_valid", ring_out_valid);
  end

  initial begin
    wait (core_checked && ring_checked);
    repeat (CHECK_CYCLES) @(posedge core_clk);
    if (errors == 0) begin
      $display("reset x: PASS %0d samples of the control outputs known, %0d core cycles after both resets",
               samples, CHECK_CYCLES);
    end else begin
      $display("reset x: FAIL %0d of %0d samples unknown", errors, samples);
      $error("reset x failed");
    end
    $finish;
  end

endmodule
