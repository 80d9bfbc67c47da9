// Per output row of a strip: blended matrix, start values and footprint. A
// fixed schedule of about 54 cycles runs every row through one pipelined
// multiply-add: strip index and blend factor, the eight blends (two table
// reads each), X0, Y0, W0 and the last sample's Y and W, then the reciprocal
// and quotients of the first and last samples with the coordinate generator's
// exact arithmetic. The row record for the coordinate generator and the row
// information for the fill leave through separate handshakes, and the next
// row starts once the coordinate generator has taken the record. Row
// information waits in a queue, so the fill can build its lead at a strip
// start while the coordinate generator goes on with later rows.
module row_setup #(
  parameter int ROW_QUEUE_DEPTH = 48
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic [1:0]         pass,
  input  logic [12:0]        strip_u0,
  input  logic [7:0]         strip_n,
  input  logic [12:0]        pass_rows,
  input  logic [31:0]        strip_step,
  input  logic               table_buffer,
  input  logic               strip_go,

  output logic               tab_rd_req,
  output logic [5:0]         tab_rd_addr,
  input  logic               tab_rd_valid,
  input  logic [255:0]       tab_rd_data,

  output logic               rec_valid,
  input  logic               rec_ready,
  output logic signed [47:0] rec_x0,
  output logic signed [47:0] rec_y0,
  output logic signed [47:0] rec_w0,
  output logic signed [31:0] rec_step_x,
  output logic signed [31:0] rec_step_y,
  output logic signed [32:0] rec_step_w,
  output logic signed [13:0] rec_top,
  output logic               rec_last,

  output logic               rowinfo_valid,
  input  logic               rowinfo_ready,
  output logic signed [13:0] rowinfo_top,
  output logic signed [13:0] rowinfo_xfirst,
  output logic               rowinfo_last,

  output logic               flag_matrix
);

  typedef enum logic [1:0] {
    IDLE,
    RUN,
    WAIT
  } state_t;

  // schedule
  localparam logic [5:0] STEP_INDEX = 6'd0;
  localparam logic [5:0] STEP_INDEX_DONE = 6'd3;
  localparam logic [5:0] STEP_READ_FIRST = 6'd4;
  localparam logic [5:0] STEP_READ_LAST = 6'd19;
  localparam logic [5:0] STEP_DATA_FIRST = 6'd7;
  localparam logic [5:0] STEP_DATA_LAST = 6'd22;
  localparam logic [5:0] STEP_BLEND_DONE_FIRST = 6'd11;
  localparam logic [5:0] STEP_BLEND_DONE_LAST = 6'd25;
  localparam logic [5:0] STEP_X_ROW = 6'd15;
  localparam logic [5:0] STEP_X_ROW_DONE = 6'd18;
  localparam logic [5:0] STEP_Y_ROW = 6'd19;
  localparam logic [5:0] STEP_Y_ROW_DONE = 6'd22;
  localparam logic [5:0] STEP_W_ROW = 6'd21;
  localparam logic [5:0] STEP_W_ROW_DONE = 6'd24;
  localparam logic [5:0] STEP_X_START = 6'd23;
  localparam logic [5:0] STEP_X_START_DONE = 6'd26;
  localparam logic [5:0] STEP_Y_START = 6'd25;
  localparam logic [5:0] STEP_Y_START_DONE = 6'd28;
  localparam logic [5:0] STEP_W_START = 6'd27;
  localparam logic [5:0] STEP_W_START_DONE = 6'd30;
  localparam logic [5:0] STEP_Y_LAST = 6'd29;
  localparam logic [5:0] STEP_Y_LAST_DONE = 6'd32;
  localparam logic [5:0] STEP_W_LAST = 6'd31;
  localparam logic [5:0] STEP_NORM_FIRST = 6'd31;
  localparam logic [5:0] STEP_SEED_FIRST = 6'd32;
  localparam logic [5:0] STEP_T_FIRST = 6'd33;
  localparam logic [5:0] STEP_NORM_LAST = 6'd34;
  localparam logic [5:0] STEP_SEED_LAST = 6'd35;
  localparam logic [5:0] STEP_R_FIRST = 6'd36;
  localparam logic [5:0] STEP_T_LAST = 6'd37;
  localparam logic [5:0] STEP_R_FIRST_DONE = 6'd39;
  localparam logic [5:0] STEP_R_LAST = 6'd40;
  localparam logic [5:0] STEP_X_LOW_FIRST = 6'd41;
  localparam logic [5:0] STEP_Y_LOW_FIRST = 6'd42;
  localparam logic [5:0] STEP_R_LAST_DONE = 6'd43;
  localparam logic [5:0] STEP_X_HIGH_FIRST = 6'd44;
  localparam logic [5:0] STEP_Y_HIGH_FIRST = 6'd45;
  localparam logic [5:0] STEP_Y_LOW_LAST = 6'd46;
  localparam logic [5:0] STEP_X_FIRST_DONE = 6'd47;
  localparam logic [5:0] STEP_Y_FIRST_DONE = 6'd48;
  localparam logic [5:0] STEP_Y_HIGH_LAST = 6'd49;
  localparam logic [5:0] STEP_Y_LAST_ROW_DONE = 6'd52;
  localparam logic [5:0] STEP_DONE = 6'd53;

  state_t state;
  logic [5:0]  step;
  logic [12:0] row;
  logic        chroma;
  logic [12:0] luma_row;
  logic        first_row;
  logic        commit;

  logic [4:0]  strip_low;
  logic [4:0]  strip_high;
  logic [9:0]  blend_factor;
  logic signed [31:0] held;

  logic signed [31:0] coef_a;
  logic signed [31:0] coef_b;
  logic signed [31:0] coef_c;
  logic signed [31:0] coef_d;
  logic signed [31:0] coef_e;
  logic signed [31:0] coef_f;
  logic signed [32:0] coef_g;
  logic signed [32:0] coef_h;

  logic signed [47:0] x0;
  logic signed [47:0] y0;
  logic signed [47:0] w0;
  logic signed [29:0] ys_last;

  logic [22:0] mantissa_first;
  logic [2:0]  exponent_first;
  logic [22:0] mantissa_last;
  logic [2:0]  exponent_last;
  logic [11:0] seed_first;
  logic [11:0] seed_last;
  logic [24:0] recip_first;
  logic [24:0] recip_last;
  logic signed [13:0] x_first_row;
  logic signed [13:0] y_first_row;
  logic signed [13:0] top_raw;

  logic signed [13:0] top;
  logic               last;
  logic signed [13:0] top_next;
  logic               last_next;

  logic signed [36:0] mul_a;
  logic signed [13:0] mul_b;
  logic signed [47:0] mul_c;
  logic signed [50:0] product;

  assign chroma = (pass != 2'd0);
  assign luma_row = chroma ? {row[11:0], 1'b0} : row;
  assign first_row = (row == 13'd0);
  assign commit = (state == RUN) && (step == STEP_DONE) && !queue_full;

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      step <= 6'd0;
      row <= 13'd0;
    end else if (strip_go) begin
      state <= RUN;
      step <= 6'd0;
      row <= 13'd0;
    end else begin
      case (state)
        RUN: begin
          if (step != STEP_DONE) begin
            step <= step + 6'd1;
          end else if (commit) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (rec_ready) begin
            if (last) begin
              state <= IDLE;
            end else begin
              state <= RUN;
              step <= 6'd0;
              row <= row + 13'd1;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      flag_matrix <= 1'b0;
    end else begin
      if (commit) begin
        rec_valid <= 1'b1;
      end else if (rec_ready) begin
        rec_valid <= 1'b0;
      end
      flag_matrix <= commit && !first_row && (top_raw < top);
    end
  end

  assign top_next = (first_row || (top_raw > top)) ? top_raw : top;
  assign last_next = (row == pass_rows - 13'd1);

  // The schedule's registers load at one or two steps of a row, so each of
  // them is clocked through a gate of its own that opens at those steps.
  logic commit_clk;

  clock_gate u_commit_gate (.clk(clk), .enable(commit), .test_enable(scan_en), .rst_n(rst_n), .gclk(commit_clk));

  always_ff @(posedge commit_clk) begin
    top <= top_next;
    last <= last_next;
  end

  // row information queue
  localparam int QUEUE_INDEX_BITS = ROW_QUEUE_DEPTH > 1 ? $clog2(ROW_QUEUE_DEPTH) : 1;
  localparam int QUEUE_COUNT_BITS = $clog2(ROW_QUEUE_DEPTH + 1);
  localparam logic [QUEUE_INDEX_BITS-1:0] QUEUE_INDEX_LAST = QUEUE_INDEX_BITS'(ROW_QUEUE_DEPTH - 1);

  // Entries are a packed array of registers, not a memory, so that the equivalence proofs can read them.
  logic [ROW_QUEUE_DEPTH-1:0][28:0] queue_entries;
  logic [QUEUE_INDEX_BITS-1:0] queue_write;
  logic [QUEUE_INDEX_BITS-1:0] queue_read;
  logic [QUEUE_COUNT_BITS-1:0] queue_count;
  logic                        queue_full;
  logic                        queue_pop;

  assign queue_full = (queue_count == QUEUE_COUNT_BITS'(ROW_QUEUE_DEPTH));
  assign queue_pop = rowinfo_valid && rowinfo_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (commit) begin
        queue_write <= (queue_write == QUEUE_INDEX_LAST) ? '0 : queue_write + 1'b1;
      end
      if (queue_pop) begin
        queue_read <= (queue_read == QUEUE_INDEX_LAST) ? '0 : queue_read + 1'b1;
      end
      queue_count <= queue_count + QUEUE_COUNT_BITS'(commit) - QUEUE_COUNT_BITS'(queue_pop);
    end
  end

  // Each entry has its own clock gate, so only the entry being written is clocked.
  for (genvar entry = 0; entry < ROW_QUEUE_DEPTH; entry++) begin : g_entry
    logic entry_write;
    logic entry_clk;

    assign entry_write = commit && (queue_write == QUEUE_INDEX_BITS'(entry));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue_entries[entry] <= {last_next, top_next, x_first_row};
    end
  end

  assign rowinfo_valid = (queue_count != '0);
  assign {rowinfo_last, rowinfo_top, rowinfo_xfirst} = queue_entries[queue_read];

  assign rec_x0 = x0;
  assign rec_y0 = y0;
  assign rec_w0 = w0;
  assign rec_step_x = coef_a;
  assign rec_step_y = coef_d;
  assign rec_step_w = coef_g;
  assign rec_top = top;
  assign rec_last = last;

  // table reads: word k on even steps, word k + 1 on odd steps
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tab_rd_req <= 1'b0;
    end else begin
      tab_rd_req <= (state == RUN) && (step >= STEP_READ_FIRST) && (step <= STEP_READ_LAST);
    end
  end

  always_ff @(posedge clk) begin
    tab_rd_addr <= {table_buffer, step[0] ? strip_high : strip_low};
  end

  // Coefficients are blended in the order c, b, f, e, h, a, d, g, so that the
  // products for X0, Y0 and W0 can start before the last blends finish.
  logic [2:0] data_index;
  logic [2:0] blend_index;
  logic signed [31:0] data_coef;

  function automatic logic [2:0] blend_order(input logic [2:0] position);
    case (position)
      3'd0: blend_order = 3'd2;
      3'd1: blend_order = 3'd1;
      3'd2: blend_order = 3'd5;
      3'd3: blend_order = 3'd4;
      3'd4: blend_order = 3'd7;
      3'd5: blend_order = 3'd0;
      3'd6: blend_order = 3'd3;
      default: blend_order = 3'd6;
    endcase
  endfunction

  assign data_index = blend_order(3'((step - STEP_DATA_FIRST) >> 1));
  assign blend_index = blend_order(3'((step - STEP_BLEND_DONE_FIRST) >> 1));
  assign data_coef = tab_rd_data[32*data_index +: 32];

  logic held_clk;

  clock_gate u_held_gate (.clk(clk), .enable(step >= STEP_DATA_FIRST && step <= STEP_DATA_LAST && step[0]),
                          .test_enable(scan_en), .rst_n(rst_n), .gclk(held_clk));

  always_ff @(posedge held_clk) begin
    held <= data_coef;
  end

  // multiply-add operands
  always_comb begin
    mul_a = '0;
    mul_b = '0;
    mul_c = '0;
    case (step)
      STEP_INDEX: begin
        mul_a = 37'(strip_step);
        mul_b = 14'(luma_row);
      end
      STEP_X_ROW: begin
        mul_a = 37'(coef_b);
        mul_b = 14'(row);
        mul_c = 48'(coef_c) <<< 10;
      end
      STEP_Y_ROW: begin
        mul_a = 37'(coef_e);
        mul_b = 14'(row);
        mul_c = 48'(coef_f) <<< 10;
      end
      STEP_W_ROW: begin
        mul_a = 37'(coef_h);
        mul_b = 14'(row);
        mul_c = 48'h0100_0000_0000;
      end
      STEP_X_START: begin
        mul_a = 37'(coef_a);
        mul_b = 14'(strip_u0);
        mul_c = x0;
      end
      STEP_Y_START: begin
        mul_a = 37'(coef_d);
        mul_b = 14'(strip_u0);
        mul_c = y0;
      end
      STEP_W_START: begin
        mul_a = 37'(coef_g);
        mul_b = 14'(strip_u0);
        mul_c = w0;
      end
      STEP_Y_LAST: begin
        mul_a = 37'(coef_d);
        mul_b = 14'(strip_n - 8'd1);
        mul_c = y0;
      end
      STEP_W_LAST: begin
        mul_a = 37'(coef_g);
        mul_b = 14'(strip_n - 8'd1);
        mul_c = w0;
      end
      STEP_T_FIRST: begin
        mul_a = 37'({1'b1, mantissa_first});
        mul_b = -14'(seed_first);
        mul_c = 48'h0010_0000_0000;
      end
      STEP_T_LAST: begin
        mul_a = 37'({1'b1, mantissa_last});
        mul_b = -14'(seed_last);
        mul_c = 48'h0010_0000_0000;
      end
      STEP_R_FIRST: begin
        mul_a = product[36:0];
        mul_b = 14'(seed_first);
      end
      STEP_R_LAST: begin
        mul_a = product[36:0];
        mul_b = 14'(seed_last);
      end
      STEP_X_LOW_FIRST: begin
        mul_a = 37'($signed(x0[47:18]));
        mul_b = 14'(recip_first[11:0]);
      end
      STEP_Y_LOW_FIRST: begin
        mul_a = 37'($signed(y0[47:18]));
        mul_b = 14'(recip_first[11:0]);
      end
      STEP_X_HIGH_FIRST: begin
        mul_a = 37'($signed(x0[47:18]));
        mul_b = 14'(recip_first[24:12]);
        mul_c = 48'(product >>> 12);
      end
      STEP_Y_HIGH_FIRST: begin
        mul_a = 37'($signed(y0[47:18]));
        mul_b = 14'(recip_first[24:12]);
        mul_c = 48'(product >>> 12);
      end
      STEP_Y_LOW_LAST: begin
        mul_a = 37'(ys_last);
        mul_b = 14'(recip_last[11:0]);
      end
      STEP_Y_HIGH_LAST: begin
        mul_a = 37'(ys_last);
        mul_b = 14'(recip_last[24:12]);
        mul_c = 48'(product >>> 12);
      end
      default: begin
        // blends on the even steps that carry the second table word
        if (step >= STEP_DATA_FIRST && step <= STEP_DATA_LAST && !step[0]) begin
          mul_a = 37'(data_coef) - 37'(held);
          mul_b = 14'(blend_factor);
          mul_c = 48'(held) <<< 10;
        end
      end
    endcase
  end

  mul_pipe u_mul (
    .clk(clk),
    .a(mul_a),
    .b(mul_b),
    .c(mul_c),
    .p(product)
  );

  // strip index and blend factor; k of 31 or more reads strip 31 twice
  logic index_clk;

  clock_gate u_index_gate (.clk(clk), .enable(step == STEP_INDEX_DONE), .test_enable(scan_en), .rst_n(rst_n),
                           .gclk(index_clk));

  always_ff @(posedge index_clk) begin
    if (product[44:24] >= 21'd31) begin
      strip_low <= 5'd31;
      strip_high <= 5'd31;
    end else begin
      strip_low <= product[28:24];
      strip_high <= product[28:24] + 5'd1;
    end
    blend_factor <= product[23:14];
  end

  // Blended coefficients stay between their two strip values, so 32 bits hold
  // them exactly. Chroma scaling follows the blend.
  logic signed [32:0] blended;

  assign blended = 33'(product >>> 10);

  logic       blend_done;
  logic [7:0] coef_clk;

  assign blend_done = step >= STEP_BLEND_DONE_FIRST && step <= STEP_BLEND_DONE_LAST && step[0];

  for (genvar k = 0; k < 8; k++) begin : g_coef_gate
    clock_gate u_gate (.clk(clk), .enable(blend_done && blend_index == 3'(k)), .test_enable(scan_en), .rst_n(rst_n),
                       .gclk(coef_clk[k]));
  end

  always_ff @(posedge coef_clk[0]) coef_a <= blended[31:0];
  always_ff @(posedge coef_clk[1]) coef_b <= blended[31:0];
  always_ff @(posedge coef_clk[2]) coef_c <= chroma ? blended[32:1] : blended[31:0];
  always_ff @(posedge coef_clk[3]) coef_d <= blended[31:0];
  always_ff @(posedge coef_clk[4]) coef_e <= blended[31:0];
  always_ff @(posedge coef_clk[5]) coef_f <= chroma ? blended[32:1] : blended[31:0];
  always_ff @(posedge coef_clk[6]) coef_g <= chroma ? {blended[31:0], 1'b0} : 33'($signed(blended[31:0]));
  always_ff @(posedge coef_clk[7]) coef_h <= chroma ? {blended[31:0], 1'b0} : 33'($signed(blended[31:0]));

  // start values
  logic x0_clk;
  logic y0_clk;
  logic w0_clk;
  logic ys_last_clk;

  clock_gate u_x0_gate (.clk(clk), .enable(step == STEP_X_ROW_DONE || step == STEP_X_START_DONE), .test_enable(scan_en),
                        .rst_n(rst_n), .gclk(x0_clk));
  clock_gate u_y0_gate (.clk(clk), .enable(step == STEP_Y_ROW_DONE || step == STEP_Y_START_DONE), .test_enable(scan_en),
                        .rst_n(rst_n), .gclk(y0_clk));
  clock_gate u_w0_gate (.clk(clk), .enable(step == STEP_W_ROW_DONE || step == STEP_W_START_DONE), .test_enable(scan_en),
                        .rst_n(rst_n), .gclk(w0_clk));
  clock_gate u_ys_last_gate (.clk(clk), .enable(step == STEP_Y_LAST_DONE), .test_enable(scan_en), .rst_n(rst_n),
                             .gclk(ys_last_clk));

  always_ff @(posedge x0_clk) x0 <= product[47:0];
  always_ff @(posedge y0_clk) y0 <= product[47:0];
  always_ff @(posedge w0_clk) w0 <= product[47:0];
  always_ff @(posedge ys_last_clk) ys_last <= product[47:18];

  // reciprocal of the first and the last sample
  logic [22:0] norm_fraction;
  logic [2:0]  norm_exponent;
  logic [11:0] seed;

  // The coordinate generator flags a clamped W; the footprint only needs the value.
  /* verilator lint_off PINCONNECTEMPTY */
  recip_norm u_norm (
    .w(step == STEP_NORM_LAST ? product[47:0] : w0),
    .fraction(norm_fraction),
    .exponent(norm_exponent),
    .clamped()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // r1 = rn + (rn >> 18) + 1 with rn = (r0 * t) >> 23
  logic [24:0] centred;

  assign centred = 25'(product[46:23]) + 25'(product[46:41]) + 25'd1;

  recip_seed u_seed (
    .index(step == STEP_SEED_LAST ? mantissa_last[22:15] : mantissa_first[22:15]),
    .seed(seed)
  );

  logic norm_first_clk;
  logic norm_last_clk;
  logic seed_first_clk;
  logic seed_last_clk;
  logic recip_first_clk;
  logic recip_last_clk;

  clock_gate u_norm_first_gate (.clk(clk), .enable(step == STEP_NORM_FIRST), .test_enable(scan_en), .rst_n(rst_n),
                                .gclk(norm_first_clk));
  clock_gate u_norm_last_gate (.clk(clk), .enable(step == STEP_NORM_LAST), .test_enable(scan_en), .rst_n(rst_n),
                               .gclk(norm_last_clk));
  clock_gate u_seed_first_gate (.clk(clk), .enable(step == STEP_SEED_FIRST), .test_enable(scan_en), .rst_n(rst_n),
                                .gclk(seed_first_clk));
  clock_gate u_seed_last_gate (.clk(clk), .enable(step == STEP_SEED_LAST), .test_enable(scan_en), .rst_n(rst_n),
                               .gclk(seed_last_clk));
  clock_gate u_recip_first_gate (.clk(clk), .enable(step == STEP_R_FIRST_DONE), .test_enable(scan_en), .rst_n(rst_n),
                                 .gclk(recip_first_clk));
  clock_gate u_recip_last_gate (.clk(clk), .enable(step == STEP_R_LAST_DONE), .test_enable(scan_en), .rst_n(rst_n),
                                .gclk(recip_last_clk));

  always_ff @(posedge norm_first_clk) begin
    mantissa_first <= norm_fraction;
    exponent_first <= norm_exponent;
  end

  // The last sample's exponent stays on the free clock: it starts the path
  // through the position shift into top_raw, which has little slack, and a
  // gated register would launch it later.
  always_ff @(posedge norm_last_clk) mantissa_last <= norm_fraction;

  always_ff @(posedge clk) begin
    if (step == STEP_NORM_LAST) begin
      exponent_last <= norm_exponent;
    end
  end

  always_ff @(posedge seed_first_clk) seed_first <= seed;
  always_ff @(posedge seed_last_clk) seed_last <= seed;
  always_ff @(posedge recip_first_clk) recip_first <= centred;
  always_ff @(posedge recip_last_clk) recip_last <= centred;

  // Source rows and columns: the quotient (X * r1) >> 12 is in the product,
  // and the position >> 6 is that shifted by 18 + L - 36, saturated.
  function automatic logic signed [13:0] position_row(input logic signed [50:0] quotient,
                                                       input logic [2:0] exponent);
    logic signed [50:0] shifted;
    shifted = quotient >>> (6'd18 + 6'(exponent));
    if (shifted < -51'sd4096) begin
      position_row = -14'sd4096;
    end else if (shifted > 51'sd4095) begin
      position_row = 14'sd4095;
    end else begin
      position_row = shifted[13:0];
    end
  endfunction

  logic signed [13:0] y_last_row;

  assign y_last_row = position_row(product, exponent_last);

  logic x_first_clk;
  logic y_first_clk;
  logic top_raw_clk;

  clock_gate u_x_first_gate (.clk(clk), .enable(step == STEP_X_FIRST_DONE), .test_enable(scan_en), .rst_n(rst_n),
                             .gclk(x_first_clk));
  clock_gate u_y_first_gate (.clk(clk), .enable(step == STEP_Y_FIRST_DONE), .test_enable(scan_en), .rst_n(rst_n),
                             .gclk(y_first_clk));
  clock_gate u_top_raw_gate (.clk(clk), .enable(step == STEP_Y_LAST_ROW_DONE), .test_enable(scan_en), .rst_n(rst_n),
                             .gclk(top_raw_clk));

  always_ff @(posedge x_first_clk) x_first_row <= position_row(product, exponent_first);
  always_ff @(posedge y_first_clk) y_first_row <= position_row(product, exponent_first);
  always_ff @(posedge top_raw_clk) top_raw <= ((y_first_row < y_last_row) ? y_first_row : y_last_row) - 14'sd2;

  // Blend data arrives a fixed two cycles after each read.
  tab_rd_valid_in_time: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    (state == RUN && step >= STEP_DATA_FIRST && step <= STEP_DATA_LAST) |-> tab_rd_valid);

endmodule
