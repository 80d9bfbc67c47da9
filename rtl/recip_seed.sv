// Reciprocal seed table, 1/m to the nearest 2^-12 at the middle of each interval
module recip_seed (
  input  logic [7:0]  index,
  output logic [11:0] seed
);

  function automatic logic [256*12-1:0] seed_table();
    logic [256*12-1:0] entries;
    for (int i = 0; i < 256; i++) begin
      entries[12*i +: 12] = 12'((((1 << 22) / (513 + 2 * i)) + 1) >> 1);
    end
    return entries;
  endfunction

  localparam logic [256*12-1:0] SEED_TABLE = seed_table();

  assign seed = SEED_TABLE[12*index +: 12];

endmodule
