// Reset synchronizer, three stages for assertion and release
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [2:0] stages;

  // No reset on the stages: assertion is synchronized too, so the domain enters reset three edges after the port.
  always_ff @(posedge clk) begin
    stages <= {stages[1:0], rst_n_in};
  end

  // Scan mode hands the port reset straight to the domain
  assign rst_n_out = scan_mode ? rst_n_in : stages[2];

endmodule
