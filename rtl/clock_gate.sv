// Integrated clock gate of the kit, opened during reset
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  input  logic rst_n,
  output logic gclk
);

  // The reset opens the gate so that synchronous resets reach the gated registers.
  logic open_request;

  assign open_request = enable | ~rst_n;

  ICGx1_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (open_request),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
