// Keys bicubic weights (a = -0.5) for the horizontal and vertical fractions
module weight_gen #(
  parameter int WEIGHT_BITS = 8
) (
  input  logic [5:0]                   fx,
  input  logic [5:0]                   fy,
  output logic [3:0][WEIGHT_BITS-1:0]  weight_x,
  output logic [3:0][WEIGHT_BITS-1:0]  weight_y
);

  localparam int FRACTION_BITS = WEIGHT_BITS - 2;
  localparam int ENTRY_BITS = 4 * WEIGHT_BITS;

  // Taps 0, 2 and 3 round half up from units of 2^-19, and tap 1 takes the
  // rest so that every set sums to exactly one.
  function automatic logic [64*ENTRY_BITS-1:0] keys_table();
    logic [64*ENTRY_BITS-1:0] entries;
    longint n0;
    longint n2;
    longint n3;
    longint q0;
    logic [WEIGHT_BITS-1:0] q1;
    longint q2;
    longint q3;
    longint f;
    for (int entry = 0; entry < 64; entry++) begin
      f = longint'(entry);
      n0 = -f * f * f + 128 * f * f - 4096 * f;
      n2 = -3 * f * f * f + 256 * f * f + 4096 * f;
      n3 = f * f * f - 64 * f * f;
      q0 = (n0 * (longint'(1) << FRACTION_BITS) + 262144) >>> 19;
      q2 = (n2 * (longint'(1) << FRACTION_BITS) + 262144) >>> 19;
      q3 = (n3 * (longint'(1) << FRACTION_BITS) + 262144) >>> 19;
      q1 = WEIGHT_BITS'((longint'(1) << FRACTION_BITS) - q0 - q2 - q3);
      entries[ENTRY_BITS*entry + 0*WEIGHT_BITS +: WEIGHT_BITS] = WEIGHT_BITS'(q0);
      entries[ENTRY_BITS*entry + 1*WEIGHT_BITS +: WEIGHT_BITS] = q1;
      entries[ENTRY_BITS*entry + 2*WEIGHT_BITS +: WEIGHT_BITS] = WEIGHT_BITS'(q2);
      entries[ENTRY_BITS*entry + 3*WEIGHT_BITS +: WEIGHT_BITS] = WEIGHT_BITS'(q3);
    end
    return entries;
  endfunction

  localparam logic [64*ENTRY_BITS-1:0] KEYS_TABLE = keys_table();

  assign weight_x = KEYS_TABLE[ENTRY_BITS*fx +: ENTRY_BITS];
  assign weight_y = KEYS_TABLE[ENTRY_BITS*fy +: ENTRY_BITS];

endmodule
