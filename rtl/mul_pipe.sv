// Pipelined multiply-add p = a * b + c, three cycles from operands to product
module mul_pipe (
  input  logic               clk,
  input  logic signed [36:0] a,
  input  logic signed [13:0] b,
  input  logic signed [47:0] c,
  output logic signed [50:0] p
);

  logic signed [36:0] a_q;
  logic signed [13:0] b_q;
  logic signed [47:0] c_q;
  logic signed [44:0] low_q;
  logic signed [43:0] high_q;
  logic signed [47:0] addend_q;

  // operand registers
  always_ff @(posedge clk) begin
    a_q <= a;
    b_q <= b;
    c_q <= c;
  end

  // two half-width partial products, split at bit 7 of b
  always_ff @(posedge clk) begin
    low_q <= a_q * $signed({1'b0, b_q[6:0]});
    high_q <= a_q * $signed(b_q[13:7]);
    addend_q <= c_q;
  end

  // final sum
  always_ff @(posedge clk) begin
    p <= 51'(low_q) + (51'(high_q) <<< 7) + 51'(addend_q);
  end

endmodule
