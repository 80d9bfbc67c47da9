// Scan shift through every chain of the netlist, from the chain lengths that the tracer wrote
module scan_shift_tb;

  `include "chains.svh"

  localparam int MAX_LENGTH = max_length();
  localparam int CYCLES = MAX_LENGTH + PATTERN;

  function automatic int max_length();
    int result = 0;
    foreach (LENGTH[chain]) begin
      if (LENGTH[chain] > result) result = LENGTH[chain];
    end
    return result;
  endfunction

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  int errors = 0;
  int compared = 0;

  eis_warp dut (
    .core_clk    (clk),
    .ring_clk    (clk),
    .core_rst_n  (1'b1),
    .ring_rst_n  (1'b1),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .frame_start (1'b0),
    .ring_in_valid (1'b0),
    .ring_in_data  (16'h0),
    .axi_arready (1'b0),
    .axi_rvalid  (1'b0),
    .axi_rdata   (128'h0),
    .axi_rresp   (2'b00),
    .axi_rlast   (1'b0),
    .axi_awready (1'b0),
    .axi_wready  (1'b0),
    .axi_bvalid  (1'b0),
    .axi_bresp   (2'b00)
  );

  // Both clocks at the shift period of 10 ns
  always #5 clk = ~clk;

  // Drive on the falling edge; check what the last rising edge shifted out first
  initial begin
    logic [31:0] state = 32'h1;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && cycle < LENGTH[chain] + PATTERN) begin
          compared++;
          if (scan_out[chain] !== (sent[cycle - LENGTH[chain]][chain] ^ INVERTS[chain])) begin
            errors++;
            if (errors <= 16) begin
              $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       sent[cycle - LENGTH[chain]][chain] ^ INVERTS[chain]);
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        sent[cycle][chain] = state[0];
      end
      scan_in = sent[cycle];
    end
    if (errors == 0 && compared == CHAINS * PATTERN) begin
      $display("scan shift: PASS %0d bits through %0d chains of %0d flops at most", compared, CHAINS, MAX_LENGTH);
    end else begin
      $display("scan shift: FAIL %0d of %0d bits wrong", errors, compared);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
