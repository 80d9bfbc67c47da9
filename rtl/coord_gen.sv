// Source position of every output sample, one sample per cycle. Homogeneous
// X, Y and W are stepped per sample from the row record, W is clamped and
// normalised, and its reciprocal comes from a seed table and one Newton step.
// X/W and Y/W are then taken as three partial products each, added and saturated.
// A row record waits in a one-entry buffer behind a registered ready, and the
// whole pipeline holds while the window address stage refuses a sample.
module coord_gen (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [7:0]         strip_n,

  input  logic               rec_valid,
  output logic               rec_ready,
  input  logic signed [47:0] rec_x0,
  input  logic signed [47:0] rec_y0,
  input  logic signed [47:0] rec_w0,
  input  logic signed [31:0] rec_step_x,
  input  logic signed [31:0] rec_step_y,
  input  logic signed [32:0] rec_step_w,
  input  logic signed [13:0] rec_top,
  input  logic               rec_last,

  output logic               smp_valid,
  input  logic               smp_ready,
  output logic signed [19:0] smp_x,
  output logic signed [19:0] smp_y,
  output logic signed [13:0] smp_top,
  output logic               smp_row_last,
  output logic               smp_strip_last,

  output logic               flag_matrix
);

  logic advance;
  logic more;
  logic take;

  // waiting row record
  logic               next_valid;
  logic signed [47:0] next_x0;
  logic signed [47:0] next_y0;
  logic signed [47:0] next_w0;
  logic signed [31:0] next_step_x;
  logic signed [31:0] next_step_y;
  logic signed [32:0] next_step_w;
  logic signed [13:0] next_top;
  logic               next_last;

  // current row
  logic signed [31:0] step_x;
  logic signed [31:0] step_y;
  logic signed [32:0] step_w;
  logic signed [13:0] row_top;
  logic               row_strip_last;
  logic [6:0]         remaining;

  // stage 1: accumulators
  logic               s1_valid;
  logic signed [47:0] s1_x;
  logic signed [47:0] s1_y;
  logic signed [47:0] s1_w;

  // stage 2: normalised W
  logic               s2_valid;
  logic [22:0]        s2_mantissa;
  logic [2:0]         s2_exponent;
  logic               s2_clamped;
  logic signed [29:0] s2_xs;
  logic signed [29:0] s2_ys;
  logic signed [13:0] s2_top;
  logic               s2_row_last;
  logic               s2_strip_last;

  // stage 3: seed, and X and Y aligned to the exponent
  logic               s3_valid;
  logic [11:0]        s3_seed;
  logic [22:0]        s3_mantissa;
  logic               s3_clamped;
  logic signed [35:0] s3_xs;
  logic signed [35:0] s3_ys;
  logic signed [13:0] s3_top;
  logic               s3_row_last;
  logic               s3_strip_last;

  // stage 4: Newton correction term
  logic               s4_valid;
  logic [11:0]        s4_seed;
  logic [35:0]        s4_correction;
  logic               s4_clamped;
  logic signed [35:0] s4_xs;
  logic signed [35:0] s4_ys;
  logic signed [13:0] s4_top;
  logic               s4_row_last;
  logic               s4_strip_last;

  // stage 5: Newton product in two parts
  logic               s5_valid;
  logic [41:0]        s5_product_low;
  logic [41:0]        s5_product_high;
  logic               s5_clamped;
  logic signed [35:0] s5_xs;
  logic signed [35:0] s5_ys;
  logic signed [13:0] s5_top;
  logic               s5_row_last;
  logic               s5_strip_last;

  // stage 6: Newton step and centred reciprocal
  logic               s6_valid;
  logic [24:0]        s6_recip;
  logic               s6_clamped;
  logic signed [35:0] s6_xs;
  logic signed [35:0] s6_ys;
  logic signed [13:0] s6_top;
  logic               s6_row_last;
  logic               s6_strip_last;

  // stage 7: products in three parts
  logic               s7_valid;
  logic signed [43:0] s7_x_low;
  logic signed [43:0] s7_x_middle;
  logic signed [44:0] s7_x_high;
  logic signed [43:0] s7_y_low;
  logic signed [43:0] s7_y_middle;
  logic signed [44:0] s7_y_high;
  logic               s7_clamped;
  logic signed [13:0] s7_top;
  logic               s7_row_last;
  logic               s7_strip_last;

  assign advance = !smp_valid || smp_ready;
  assign more = s1_valid && (remaining != 7'd0);
  assign take = advance && !more && next_valid;
  assign rec_ready = !next_valid;

  // record buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (rec_valid && rec_ready) begin
      next_valid <= 1'b1;
    end else if (take) begin
      next_valid <= 1'b0;
    end
  end

  // The record and the row registers load once a row, so each group has a clock gate.
  logic record_clk;
  logic row_clk;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (rec_valid && rec_ready),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gclk        (record_clk)
  );

  always_ff @(posedge record_clk) begin
    next_x0 <= rec_x0;
    next_y0 <= rec_y0;
    next_w0 <= rec_w0;
    next_step_x <= rec_step_x;
    next_step_y <= rec_step_y;
    next_step_w <= rec_step_w;
    next_top <= rec_top;
    next_last <= rec_last;
  end

  // row start
  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gclk        (row_clk)
  );

  always_ff @(posedge row_clk) begin
    step_x <= next_step_x;
    step_y <= next_step_y;
    step_w <= next_step_w;
    row_top <= next_top;
    row_strip_last <= next_last;
  end

  // sample stepping
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      remaining <= 7'd0;
    end else if (advance) begin
      s1_valid <= more || next_valid;
      if (more) begin
        remaining <= remaining - 7'd1;
      end else begin
        remaining <= 7'(strip_n - 8'd1);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (more) begin
        s1_x <= s1_x + 48'(step_x);
        s1_y <= s1_y + 48'(step_y);
        s1_w <= s1_w + 48'(step_w);
      end else if (next_valid) begin
        s1_x <= next_x0;
        s1_y <= next_y0;
        s1_w <= next_w0;
      end
    end
  end

  // stage 2
  logic [22:0] norm_fraction;
  logic [2:0]  norm_exponent;
  logic        norm_clamped;

  recip_norm u_norm (
    .w(s1_w),
    .fraction(norm_fraction),
    .exponent(norm_exponent),
    .clamped(norm_clamped)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      s2_mantissa <= norm_fraction;
      s2_exponent <= norm_exponent;
      s2_clamped <= norm_clamped;
      s2_xs <= s1_x[47:18];
      s2_ys <= s1_y[47:18];
      s2_top <= row_top;
      s2_row_last <= (remaining == 7'd0);
      s2_strip_last <= row_strip_last && (remaining == 7'd0);
    end
  end

  // Stage 3 moves the variable shift by L - 12 of the quotient onto X and Y:
  // taking (X * 2^(6 - e) * r1) >> 30 is exact, and leaves a fixed shift.
  logic [11:0] seed;

  recip_seed u_seed (
    .index(s2_mantissa[22:15]),
    .seed(seed)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      s3_seed <= seed;
      s3_mantissa <= s2_mantissa;
      s3_clamped <= s2_clamped;
      s3_xs <= 36'(s2_xs) <<< (3'd6 - s2_exponent);
      s3_ys <= 36'(s2_ys) <<< (3'd6 - s2_exponent);
      s3_top <= s2_top;
      s3_row_last <= s2_row_last;
      s3_strip_last <= s2_strip_last;
    end
  end

  // stage 4: t = 2^36 - m24 * r0, always positive and below 2^36; bit 23 of m24 is always set
  always_ff @(posedge clk) begin
    if (advance) begin
      s4_correction <= 36'(37'h1000000000 - 37'({1'b1, s3_mantissa}) * 37'(s3_seed));
      s4_seed <= s3_seed;
      s4_clamped <= s3_clamped;
      s4_xs <= s3_xs;
      s4_ys <= s3_ys;
      s4_top <= s3_top;
      s4_row_last <= s3_row_last;
      s4_strip_last <= s3_strip_last;
    end
  end

  // Stage 5 registers r0 * t as two products with six bits of r0 each, and
  // stage 6 adds them ahead of the centring. The whole 12 by 36 product in
  // one stage was the slowest path of the core at 800 ps.
  always_ff @(posedge clk) begin
    if (advance) begin
      s5_product_low <= 42'(s4_seed[5:0]) * 42'(s4_correction);
      s5_product_high <= 42'(s4_seed[11:6]) * 42'(s4_correction);
      s5_clamped <= s4_clamped;
      s5_xs <= s4_xs;
      s5_ys <= s4_ys;
      s5_top <= s4_top;
      s5_row_last <= s4_row_last;
      s5_strip_last <= s4_strip_last;
    end
  end

  // stage 6: rn = (r0 * t) >> 23, below 2^24, then r1 = rn + (rn >> 18) + 1, at most 2^24
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] newton_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0] newton;

  assign newton_product = 48'(s5_product_low) + (48'(s5_product_high) << 6);
  assign newton = newton_product[46:23];

  always_ff @(posedge clk) begin
    if (advance) begin
      s6_recip <= 25'(newton) + 25'(newton[23:18]) + 25'd1;
      s6_clamped <= s5_clamped;
      s6_xs <= s5_xs;
      s6_ys <= s5_ys;
      s6_top <= s5_top;
      s6_row_last <= s5_row_last;
      s6_strip_last <= s5_strip_last;
    end
  end

  // Stage 7 takes Xs * r1 and Ys * r1 as products with bits 7:0, 15:8 and
  // 24:16 of r1, and stage 8 adds the three. With two parts of 12 and 13 bits
  // stage 7 was the deepest of the unit, and stage 8 had slack for the third
  // addend.
  always_ff @(posedge clk) begin
    if (advance) begin
      s7_x_low <= 44'(s6_xs) * 44'($signed({1'b0, s6_recip[7:0]}));
      s7_x_middle <= 44'(s6_xs) * 44'($signed({1'b0, s6_recip[15:8]}));
      s7_x_high <= 45'(s6_xs) * 45'($signed({1'b0, s6_recip[24:16]}));
      s7_y_low <= 44'(s6_ys) * 44'($signed({1'b0, s6_recip[7:0]}));
      s7_y_middle <= 44'(s6_ys) * 44'($signed({1'b0, s6_recip[15:8]}));
      s7_y_high <= 45'(s6_ys) * 45'($signed({1'b0, s6_recip[24:16]}));
      s7_clamped <= s6_clamped;
      s7_top <= s6_top;
      s7_row_last <= s6_row_last;
      s7_strip_last <= s6_strip_last;
    end
  end

  // stage 8: quotient (Xs * r1) >> 30 and saturation to 19 bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [61:0] x_product;
  logic signed [61:0] y_product;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [31:0] x_full;
  logic signed [31:0] y_full;
  logic               x_saturated;
  logic               y_saturated;

  assign x_product = 62'(s7_x_low) + (62'(s7_x_middle) <<< 8) + (62'(s7_x_high) <<< 16);
  assign y_product = 62'(s7_y_low) + (62'(s7_y_middle) <<< 8) + (62'(s7_y_high) <<< 16);
  assign x_full = x_product[61:30];
  assign y_full = y_product[61:30];
  assign x_saturated = (x_full < -32'sd262144) || (x_full > 32'sd262143);
  assign y_saturated = (y_full < -32'sd262144) || (y_full > 32'sd262143);

  always_ff @(posedge clk) begin
    if (advance) begin
      if (x_saturated) begin
        smp_x <= x_full[31] ? -20'sd262144 : 20'sd262143;
      end else begin
        smp_x <= x_full[19:0];
      end
      if (y_saturated) begin
        smp_y <= y_full[31] ? -20'sd262144 : 20'sd262143;
      end else begin
        smp_y <= y_full[19:0];
      end
      smp_top <= s7_top;
      smp_row_last <= s7_row_last;
      smp_strip_last <= s7_strip_last;
    end
  end

  // valid bits and the matrix flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      s7_valid <= 1'b0;
      smp_valid <= 1'b0;
      flag_matrix <= 1'b0;
    end else begin
      if (advance) begin
        s2_valid <= s1_valid;
        s3_valid <= s2_valid;
        s4_valid <= s3_valid;
        s5_valid <= s4_valid;
        s6_valid <= s5_valid;
        s7_valid <= s6_valid;
        smp_valid <= s7_valid;
      end
      flag_matrix <= advance && s7_valid && (s7_clamped || x_saturated || y_saturated);
    end
  end

endmodule
