// Source row scheduler and AXI read address master of the fill.
//
// Row records from the row setup are taken one at a time; a small divider
// turns x_first into the origin word of the rows that the record is the
// reference row of. Rows are then fetched in increasing order from the
// strip's first row, each once its slot is free, as one read burst over the
// clamped columns of its memory row (two where it crosses 4 KB). The memory
// row address is kept incrementally, with one shift-add multiply per strip.
module fill_schedule (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  // strip context
  input  logic               strip_go,
  input  logic               chroma,
  input  logic [12:0]        width_max,
  input  logic [12:0]        height_max,
  input  logic [39:0]        plane_base,
  input  logic [15:0]        src_stride,

  // row records
  input  logic               rowinfo_valid,
  output logic               rowinfo_ready,
  input  logic signed [13:0] rowinfo_top,
  input  logic signed [13:0] rowinfo_xfirst,
  input  logic               rowinfo_last,

  // window
  input  logic signed [13:0] retire_row,
  input  logic signed [13:0] resident_end,
  output logic               orig_we,
  output logic signed [13:0] orig_row,
  output logic signed [11:0] orig_word,
  output logic               first_row_we,
  output logic signed [14:0] first_row,

  // AXI read address
  output logic               axi_arvalid,
  input  logic               axi_arready,
  output logic [39:0]        axi_araddr,
  output logic [7:0]         axi_arlen,
  input  logic               burst_done,

  // row descriptors
  input  logic               info_space,
  output logic               info_push,
  output logic [5:0]         info_beats,
  output logic               info_odd,
  output logic [6:0]         info_row,
  output logic [4:0]         info_word,
  output logic signed [14:0] info_start,
  output logic [7:0]         info_high,

  output logic               schedule_idle
);

  localparam int WINDOW_ROWS = 48;
  localparam int SLOT_ROWS = 128;
  localparam int ROW_MAX = 8190;
  // (x - 24) div 6 is taken as (x + 8196) div 6 - 1370, which keeps the
  // dividend positive over the whole 14-bit range of x.
  localparam int DIVIDEND_OFFSET = 8196;
  localparam int QUOTIENT_OFFSET = 1370;

  typedef enum logic [1:0] {
    REC_EMPTY,
    REC_DIVIDE,
    REC_READY
  } record_state_t;

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_FIRST,
    ST_MULTIPLY,
    ST_SELECT,
    ST_BOUNDS,
    ST_BEATS,
    ST_SPLIT,
    ST_ADDRESS1,
    ST_ADDRESS2,
    ST_NEXT
  } state_t;

  record_state_t      record_state;
  record_state_t      record_state_next;
  logic               record_take;
  logic               record_consume;
  logic signed [13:0] record_top;
  logic signed [13:0] record_xfirst;
  logic               record_last;
  logic signed [14:0] record_limit;
  logic signed [14:0] record_start;
  logic signed [11:0] record_origin;
  logic [14:0]        divide_number;
  logic [2:0]         divide_remainder;
  logic [8:0]         divide_quotient;
  logic [2:0]         divide_count;
  logic [14:0]        step_number;
  logic [2:0]         step_remainder;
  logic [2:0]         step_bits;
  logic [3:0]         step_trial;
  logic signed [14:0] limit_sum;

  state_t             state;
  logic signed [14:0] current_limit;
  logic signed [14:0] current_start;
  logic signed [11:0] current_origin;
  logic               current_last;
  logic signed [14:0] next_row;
  logic signed [14:0] strip_top;
  logic signed [14:0] retire_held;
  logic signed [14:0] slot_bound;
  logic signed [14:0] resident_held;
  logic signed [14:0] retire_bound;
  logic [39:0]        row_address;
  logic [28:0]        multiply_step;
  logic [12:0]        multiply_count;
  logic [12:0]        top_clamped;

  logic [12:2]        segment_low;
  logic [12:0]        segment_high;
  logic signed [14:0] segment_end;
  logic [10:0]        beat_low;
  logic [10:0]        beat_high;
  logic [5:0]         beat_span;
  logic [12:0]        group_base;
  logic [7:0]         high_offset;
  logic [5:0]         row_beats;
  logic [39:0]        burst_address;
  logic [8:0]         beats_to_boundary;
  logic               burst_split;
  logic [5:0]         first_beats;
  logic [2:0]         outstanding;
  logic               address_done;

  // Record intake
  assign record_take = rowinfo_valid && rowinfo_ready;
  assign limit_sum = 15'(rowinfo_top) + 15'(WINDOW_ROWS);

  always_comb begin
    record_state_next = record_state;
    case (record_state)
      REC_EMPTY: begin
        if (record_take) begin
          record_state_next = REC_DIVIDE;
        end
      end
      REC_DIVIDE: begin
        if (divide_count == 3'd4) begin
          record_state_next = REC_READY;
        end
      end
      REC_READY: begin
        if (record_consume) begin
          record_state_next = REC_EMPTY;
        end
      end
      default: record_state_next = REC_EMPTY;
    endcase
    if (strip_go) begin
      record_state_next = REC_EMPTY;
    end
  end

  // Divide by 6, three quotient bits a cycle
  always_comb begin
    step_number = divide_number;
    step_remainder = divide_remainder;
    step_bits = 3'd0;
    step_trial = 4'd0;
    for (int i = 0; i < 3; i++) begin
      step_trial = {step_remainder, step_number[14]};
      step_number = {step_number[13:0], 1'b0};
      if (step_trial >= 4'd6) begin
        step_remainder = 3'(step_trial - 4'd6);
        step_bits = {step_bits[1:0], 1'b1};
      end else begin
        step_remainder = step_trial[2:0];
        step_bits = {step_bits[1:0], 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_state <= REC_EMPTY;
      rowinfo_ready <= 1'b0;
      divide_count <= 3'd0;
    end else begin
      record_state <= record_state_next;
      rowinfo_ready <= record_state_next == REC_EMPTY;
      if (record_state == REC_DIVIDE) begin
        divide_count <= divide_count + 3'd1;
      end else begin
        divide_count <= 3'd0;
      end
    end
  end

  // The record, the divider and its results load a few cycles a row, and
  // the row's registers below once a row, so each group has a clock gate.
  logic divide_last;
  logic record_clk;
  logic divide_clk;
  logic result_clk;

  assign divide_last = record_state == REC_DIVIDE && divide_count == 3'd4;

  clock_gate u_record_gate (
    .clk         (clk),
    .enable      (record_take),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gclk        (record_clk)
  );

  clock_gate u_divide_gate (
    .clk         (clk),
    .enable      (record_take || record_state == REC_DIVIDE),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gclk        (divide_clk)
  );

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (divide_last && !record_take),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gclk        (result_clk)
  );

  always_ff @(posedge record_clk) begin
    record_top <= rowinfo_top;
    record_xfirst <= rowinfo_xfirst;
    record_last <= rowinfo_last;
    record_limit <= limit_sum > 15'(ROW_MAX) ? 15'(ROW_MAX) : limit_sum;
  end

  always_ff @(posedge divide_clk) begin
    if (record_take) begin
      divide_number <= 15'(16'(rowinfo_xfirst) + 16'(DIVIDEND_OFFSET));
      divide_remainder <= 3'd0;
      divide_quotient <= 9'd0;
    end else begin
      divide_number <= step_number;
      divide_remainder <= step_remainder;
      divide_quotient <= {divide_quotient[5:0], step_bits};
    end
  end

  always_ff @(posedge result_clk) begin
    record_origin <= $signed({divide_quotient[8:0], step_bits}) - 12'(QUOTIENT_OFFSET);
    record_start <= 15'(record_xfirst) - 15'sd24 - $signed({12'd0, step_remainder});
  end

  // Slot bound from the retire row
  // A slot is reused only once its old row is retired and fully written, so
  // the bound also stops at the residency level.
  assign retire_bound = retire_held > strip_top ? retire_held : strip_top;

  always_ff @(posedge clk) begin
    retire_held <= 15'(retire_row);
    resident_held <= 15'(resident_end);
    slot_bound <= (retire_bound < resident_held ? retire_bound : resident_held) + 15'(SLOT_ROWS);
  end

  assign top_clamped = record_top < 14'sd0 ? 13'd0 :
                       (15'(record_top) > $signed({2'b00, height_max}) ? height_max : record_top[12:0]);

  // Column segment of the row
  assign segment_end = current_start + 15'sd191;
  assign beat_low = chroma ? segment_low[12:2] : {1'b0, segment_low[12:3]};
  assign beat_high = chroma ? segment_high[12:2] : {1'b0, segment_high[12:3]};
  assign beat_span = 6'(beat_high - beat_low);
  assign group_base = {segment_low[12:3], 3'd0};
  assign high_offset = 8'(segment_high - group_base);
  assign beats_to_boundary = 9'd256 - {1'b0, burst_address[11:4]};
  assign record_consume = (state == ST_FIRST || state == ST_SELECT) && record_state == REC_READY &&
                          (state == ST_FIRST || (next_row > current_limit && !current_last));
  assign address_done = axi_arvalid && axi_arready;

  // Row schedule
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      orig_we <= 1'b0;
      first_row_we <= 1'b0;
      info_push <= 1'b0;
      axi_arvalid <= 1'b0;
    end else begin
      orig_we <= 1'b0;
      first_row_we <= 1'b0;
      info_push <= 1'b0;
      case (state)
        ST_FIRST: begin
          if (record_consume) begin
            first_row_we <= 1'b1;
            state <= ST_MULTIPLY;
          end
        end
        ST_MULTIPLY: begin
          if (multiply_count == 13'd0) begin
            state <= ST_SELECT;
          end
        end
        ST_SELECT: begin
          if (next_row <= current_limit) begin
            if (next_row < slot_bound && info_space) begin
              orig_we <= 1'b1;
              state <= ST_BOUNDS;
            end
          end else if (current_last) begin
            state <= ST_IDLE;
          end
        end
        ST_BOUNDS: state <= ST_BEATS;
        ST_BEATS: state <= ST_SPLIT;
        ST_SPLIT: begin
          info_push <= 1'b1;
          state <= ST_ADDRESS1;
        end
        ST_ADDRESS1: begin
          if (!axi_arvalid && outstanding < 3'd4) begin
            axi_arvalid <= 1'b1;
          end
          if (address_done) begin
            axi_arvalid <= 1'b0;
            state <= burst_split ? ST_ADDRESS2 : ST_NEXT;
          end
        end
        ST_ADDRESS2: begin
          if (!axi_arvalid && outstanding < 3'd4) begin
            axi_arvalid <= 1'b1;
          end
          if (address_done) begin
            axi_arvalid <= 1'b0;
            state <= ST_NEXT;
          end
        end
        ST_NEXT: state <= ST_SELECT;
        default: state <= ST_IDLE;
      endcase
      if (strip_go) begin
        state <= ST_FIRST;
      end
    end
  end

  // Current record
  logic current_clk;

  clock_gate u_current_gate (
    .clk         (clk),
    .enable      (record_consume),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gclk        (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_limit <= record_limit;
    current_start <= record_start;
    current_origin <= record_origin;
    current_last <= record_last;
  end

  // Row pointer and memory row address
  always_ff @(posedge clk) begin
    if (state == ST_FIRST && record_consume) begin
      next_row <= 15'(record_top);
      strip_top <= 15'(record_top);
      row_address <= plane_base;
      multiply_step <= {13'd0, src_stride};
      multiply_count <= top_clamped;
    end else if (state == ST_MULTIPLY) begin
      if (multiply_count[0]) begin
        row_address <= row_address + {11'd0, multiply_step};
      end
      multiply_step <= {multiply_step[27:0], 1'b0};
      multiply_count <= {1'b0, multiply_count[12:1]};
    end else if (state == ST_NEXT) begin
      next_row <= next_row + 15'sd1;
      if (next_row >= 15'sd0 && next_row < $signed({2'b00, height_max})) begin
        row_address <= row_address + {24'd0, src_stride};
      end
    end
  end

  // Registers of one state each
  logic select_clk;
  logic first_clk;
  logic bounds_clk;
  logic beats_clk;
  logic split_clk;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (state == ST_SELECT),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gclk        (select_clk)
  );

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (state == ST_FIRST),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gclk        (first_clk)
  );

  clock_gate u_bounds_gate (
    .clk         (clk),
    .enable      (state == ST_BOUNDS),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gclk        (bounds_clk)
  );

  clock_gate u_beats_gate (
    .clk         (clk),
    .enable      (state == ST_BEATS),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gclk        (beats_clk)
  );

  clock_gate u_split_gate (
    .clk         (clk),
    .enable      (state == ST_SPLIT),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gclk        (split_clk)
  );

  always_ff @(posedge select_clk) begin
    orig_row <= next_row[13:0];
    orig_word <= current_origin;
  end

  always_ff @(posedge first_clk) begin
    first_row <= 15'(record_top);
  end

  // Segment, beats and 4 KB split
  always_ff @(posedge bounds_clk) begin
    if (current_start < 15'sd0) begin
      segment_low <= 11'd0;
    end else if (current_start > $signed({2'b00, width_max})) begin
      segment_low <= width_max[12:2];
    end else begin
      segment_low <= current_start[12:2];
    end
    if (segment_end < 15'sd0) begin
      segment_high <= 13'd0;
    end else if (segment_end > $signed({2'b00, width_max})) begin
      segment_high <= width_max;
    end else begin
      segment_high <= segment_end[12:0];
    end
  end

  always_ff @(posedge beats_clk) begin
    row_beats <= beat_span + 6'd1;
    burst_address <= row_address + {25'd0, beat_low, 4'd0};
    info_odd <= beat_low[0];
    info_row <= next_row[6:0];
    info_word <= current_origin[4:0];
    info_start <= current_start - $signed({2'b00, group_base});
    info_high <= high_offset;
  end

  always_ff @(posedge split_clk) begin
    info_beats <= row_beats;
    burst_split <= {3'd0, row_beats} > beats_to_boundary;
    first_beats <= {3'd0, row_beats} > beats_to_boundary ? beats_to_boundary[5:0] : row_beats;
  end

  // Read addresses
  always_ff @(posedge clk) begin
    case (state)
      ST_ADDRESS1: begin
        axi_araddr <= burst_address;
        axi_arlen <= {2'd0, first_beats - 6'd1};
      end
      ST_ADDRESS2: begin
        axi_araddr <= {burst_address[39:12] + 28'd1, 12'd0};
        axi_arlen <= {2'd0, row_beats - first_beats - 6'd1};
      end
      default: ;
    endcase
  end

  // Bursts in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= 3'd0;
    end else begin
      outstanding <= outstanding + {2'd0, address_done} - {2'd0, burst_done};
    end
  end

  assign schedule_idle = state == ST_IDLE && outstanding == 3'd0;

endmodule
