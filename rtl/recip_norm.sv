// W clamp and leading-one normalisation ahead of the reciprocal
module recip_norm (
  input  logic signed [47:0] w,
  output logic [22:0]        fraction,
  output logic [2:0]         exponent,
  output logic               clamped
);

  logic below;
  logic above;
  logic [2:0] leading;

  // W below 2^36 or not positive, W of 2^43 or more
  assign below = w[47] || (w[46:36] == '0);
  assign above = !w[47] && (w[46:43] != '0);
  assign clamped = below || above;

  // leading one among bits 42 to 36
  always_comb begin
    leading = 3'd0;
    for (int bit_index = 1; bit_index < 7; bit_index++) begin
      if (w[36 + bit_index]) begin
        leading = 3'(bit_index);
      end
    end
  end

  // Exponent is L - 36, and the fraction holds the 23 bits below the leading
  // one (m24 without its top bit). The clamp values are 2^36 and 2^43 - 1.
  always_comb begin
    if (below) begin
      exponent = 3'd0;
      fraction = 23'h000000;
    end else if (above) begin
      exponent = 3'd6;
      fraction = 23'h7fffff;
    end else begin
      exponent = leading;
      fraction = w[7'd35 + 7'(leading) -: 23];
    end
  end

endmodule
