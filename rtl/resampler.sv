// Separable 4x4 bicubic filter from the sixteen taps of a sample to one output
// sample. Each tap row is filtered horizontally and rounded to two fraction
// bits, then the four rows are filtered vertically, rounded and clamped to ten
// bits. The input has a skid buffer behind a registered ready, and the whole
// pipeline holds while the packer refuses an output.
module resampler #(
  parameter int WEIGHT_BITS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         tap_valid,
  output logic         tap_ready,
  input  logic [159:0] tap_data,
  input  logic [5:0]   tap_fx,
  input  logic [5:0]   tap_fy,
  input  logic         tap_row_last,
  input  logic         tap_strip_last,

  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [9:0]   pix_data,
  output logic         pix_row_last,
  output logic         pix_strip_last
);

  localparam int WB = WEIGHT_BITS;
  localparam int FRACTION_BITS = WB - 2;
  localparam int PAIR_BITS = WB + 11;
  localparam int ROW_BITS = 14;
  localparam int VERTICAL_BITS = WB + 16;

  logic advance;
  logic tap_take;

  logic         skid_valid;
  logic [159:0] skid_data;
  logic [5:0]   skid_fx;
  logic [5:0]   skid_fy;
  logic         skid_row_last;
  logic         skid_strip_last;

  logic [159:0] in_data;
  logic [5:0]   in_fx;
  logic [5:0]   in_fy;
  logic         in_row_last;
  logic         in_strip_last;
  logic [3:0][WB-1:0] in_weight_x;
  logic [3:0][WB-1:0] in_weight_y;

  logic         s0_valid;
  logic [159:0] s0_data;
  logic [3:0][WB-1:0] s0_weight_x;
  logic [3:0][WB-1:0] s0_weight_y;
  logic         s0_row_last;
  logic         s0_strip_last;

  logic         s1_valid;
  logic signed [PAIR_BITS-1:0] s1_pair [4][2];
  logic [3:0][WB-1:0] s1_weight_y;
  logic         s1_row_last;
  logic         s1_strip_last;

  logic         s2_valid;
  logic signed [ROW_BITS-1:0] s2_row [4];
  logic [3:0][WB-1:0] s2_weight_y;
  logic         s2_row_last;
  logic         s2_strip_last;

  logic         s3_valid;
  logic signed [VERTICAL_BITS-1:0] s3_pair [2];
  logic         s3_row_last;
  logic         s3_strip_last;

  assign advance = !pix_valid || pix_ready;
  assign tap_ready = !skid_valid;
  assign tap_take = tap_valid && tap_ready;

  // input skid buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (advance) begin
      skid_valid <= 1'b0;
    end else if (tap_take && s0_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // skid registers, clocked only when they take a sample
  logic skid_load;
  logic skid_clk;

  assign skid_load = !advance && tap_take && s0_valid;

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gclk        (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= tap_data;
    skid_fx <= tap_fx;
    skid_fy <= tap_fy;
    skid_row_last <= tap_row_last;
    skid_strip_last <= tap_strip_last;
  end

  assign in_data = skid_valid ? skid_data : tap_data;
  assign in_fx = skid_valid ? skid_fx : tap_fx;
  assign in_fy = skid_valid ? skid_fy : tap_fy;
  assign in_row_last = skid_valid ? skid_row_last : tap_row_last;
  assign in_strip_last = skid_valid ? skid_strip_last : tap_strip_last;

  weight_gen #(
    .WEIGHT_BITS(WB)
  ) u_weight_gen (
    .fx(in_fx),
    .fy(in_fy),
    .weight_x(in_weight_x),
    .weight_y(in_weight_y)
  );

  // stage 0: taps and weights
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else if (advance) begin
      s0_valid <= skid_valid || tap_take;
    end else if (!s0_valid) begin
      s0_valid <= tap_take;
    end
  end

  always_ff @(posedge clk) begin
    if (advance || !s0_valid) begin
      s0_data <= in_data;
      s0_weight_x <= in_weight_x;
      s0_weight_y <= in_weight_y;
      s0_row_last <= in_row_last;
      s0_strip_last <= in_strip_last;
    end
  end

  // stage 1: horizontal products, summed in pairs
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int j = 0; j < 4; j++) begin
        for (int half = 0; half < 2; half++) begin
          s1_pair[j][half] <= PAIR_BITS'(
              $signed({1'b0, s0_data[10*(4*j+2*half) +: 10]}) * $signed(s0_weight_x[2*half])
            + $signed({1'b0, s0_data[10*(4*j+2*half+1) +: 10]}) * $signed(s0_weight_x[2*half+1]));
        end
      end
      s1_weight_y <= s0_weight_y;
      s1_row_last <= s0_row_last;
      s1_strip_last <= s0_strip_last;
    end
  end

  // stage 2: row sums, rounded to two fraction bits
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int j = 0; j < 4; j++) begin
        s2_row[j] <= ROW_BITS'((s1_pair[j][0] + s1_pair[j][1] + (PAIR_BITS'(1) <<< (FRACTION_BITS - 3)))
                               >>> (FRACTION_BITS - 2));
      end
      s2_weight_y <= s1_weight_y;
      s2_row_last <= s1_row_last;
      s2_strip_last <= s1_strip_last;
    end
  end

  // stage 3: vertical products, summed in pairs
  always_ff @(posedge clk) begin
    if (advance) begin
      for (int half = 0; half < 2; half++) begin
        s3_pair[half] <= VERTICAL_BITS'(
            s2_row[2*half] * $signed(s2_weight_y[2*half])
          + s2_row[2*half+1] * $signed(s2_weight_y[2*half+1]));
      end
      s3_row_last <= s2_row_last;
      s3_strip_last <= s2_strip_last;
    end
  end

  // stage 4: vertical sum, rounding and clamp
  logic signed [VERTICAL_BITS-1:0] vertical_sum;
  logic signed [VERTICAL_BITS-1:0] vertical_rounded;

  assign vertical_sum = s3_pair[0] + s3_pair[1];
  assign vertical_rounded = (vertical_sum + (VERTICAL_BITS'(1) <<< (FRACTION_BITS + 1))) >>> (FRACTION_BITS + 2);

  always_ff @(posedge clk) begin
    if (advance) begin
      if (vertical_rounded < 0) begin
        pix_data <= 10'd0;
      end else if (vertical_rounded > 1023) begin
        pix_data <= 10'd1023;
      end else begin
        pix_data <= vertical_rounded[9:0];
      end
      pix_row_last <= s3_row_last;
      pix_strip_last <= s3_strip_last;
    end
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      pix_valid <= 1'b0;
    end else if (advance) begin
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      pix_valid <= s3_valid;
    end
  end

endmodule
