// P010 repack of the fill: read beats in, cache words of six samples out.
//
// Beats are registered at the port and reduced to their 10-bit samples. They
// are then gathered into groups of eight columns (one luma beat or two chroma
// beats), and a two-group window is kept. A word plan, computed per word from
// the row's clamped column range alone, names the window position of each of
// its six samples, so edge replication is only a repeated position. Columns
// are counted from the row's first group, so a column below 0 can only be
// left of the frame, where it takes column 0. Row
// descriptors come from the scheduler, one queue for the beat side and one for
// the word side, because the two sides can be on different rows.
module fill_repack (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               chroma,
  input  logic               component,

  // AXI read data
  input  logic               axi_rvalid,
  output logic               axi_rready,
  input  logic [127:0]       axi_rdata,
  input  logic [1:0]         axi_rresp,
  input  logic               axi_rlast,
  output logic               flag_read_error,
  output logic               burst_done,

  // row descriptors
  output logic               info_space,
  input  logic               info_push,
  input  logic [5:0]         info_beats,
  input  logic               info_odd,
  input  logic [6:0]         info_row,
  input  logic [4:0]         info_word,
  input  logic signed [14:0] info_start,
  input  logic [7:0]         info_high,

  // cache words
  input  logic [3:0]         queue_space,
  output logic               word_push,
  output logic [59:0]        word_data,
  output logic [6:0]         word_row,
  output logic [4:0]         word_index,

  output logic               repack_idle
);

  localparam int BEAT_DEPTH = 3;
  localparam int INFO_DEPTH = 4;

  // Port capture
  logic         capture_valid;
  logic [127:0] capture_data;
  logic         beat_accept;

  assign beat_accept = axi_rvalid && axi_rready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
      flag_read_error <= 1'b0;
      burst_done <= 1'b0;
    end else begin
      capture_valid <= beat_accept;
      flag_read_error <= beat_accept && axi_rresp != 2'b00;
      burst_done <= beat_accept && axi_rlast;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_accept) begin
      capture_data <= axi_rdata;
    end
  end

  // Sample extraction
  logic [79:0] capture_samples;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      capture_samples[10*i +: 10] = capture_data[16*i + 6 +: 10];
    end
    if (chroma) begin
      for (int i = 0; i < 4; i++) begin
        capture_samples[10*i +: 10] = component ? capture_data[32*i + 22 +: 10] : capture_data[32*i + 6 +: 10];
      end
    end
  end

  // Beat queue
  logic [BEAT_DEPTH-1:0][79:0] beat_store;
  logic [1:0]  beat_write;
  logic [1:0]  beat_read;
  logic [1:0]  beat_count;
  logic [1:0]  beat_count_next;
  logic        beat_take;
  logic [79:0] beat_head;

  // Explicit select, because a 2-bit index into three entries can reach past the end
  assign beat_head = beat_read == 2'd0 ? beat_store[0] : (beat_read == 2'd1 ? beat_store[1] : beat_store[2]);
  assign beat_count_next = beat_count + {1'b0, capture_valid} - {1'b0, beat_take};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_write <= 2'd0;
      beat_read <= 2'd0;
      beat_count <= 2'd0;
      axi_rready <= 1'b0;
    end else begin
      if (capture_valid) begin
        beat_write <= beat_write == 2'(BEAT_DEPTH - 1) ? 2'd0 : beat_write + 2'd1;
      end
      if (beat_take) begin
        beat_read <= beat_read == 2'(BEAT_DEPTH - 1) ? 2'd0 : beat_read + 2'd1;
      end
      beat_count <= beat_count_next;
      // A beat taken now lands in the queue two cycles later, so room for
      // the captured beat and one more is kept.
      axi_rready <= {1'b0, beat_count_next} + {2'd0, beat_accept} <= 3'(BEAT_DEPTH - 1);
    end
  end

  for (genvar entry = 0; entry < BEAT_DEPTH; entry++) begin : g_beat_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_valid && beat_write == 2'(entry)),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat_store[entry] <= capture_samples;
    end
  end

  // Descriptor queues
  logic [INFO_DEPTH-1:0][6:0]  beat_info_store;
  logic [INFO_DEPTH-1:0][34:0] word_info_store;
  logic [1:0]  info_write;
  logic [1:0]  beat_info_read;
  logic [1:0]  word_info_read;
  logic [2:0]  beat_info_count;
  logic [2:0]  word_info_count;
  logic        beat_info_take;
  logic        word_info_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_write <= 2'd0;
      beat_info_read <= 2'd0;
      word_info_read <= 2'd0;
      beat_info_count <= 3'd0;
      word_info_count <= 3'd0;
      info_space <= 1'b0;
    end else begin
      if (info_push) begin
        info_write <= info_write + 2'd1;
      end
      if (beat_info_take) begin
        beat_info_read <= beat_info_read + 2'd1;
      end
      if (word_info_take) begin
        word_info_read <= word_info_read + 2'd1;
      end
      beat_info_count <= beat_info_count + {2'd0, info_push} - {2'd0, beat_info_take};
      word_info_count <= word_info_count + {2'd0, info_push} - {2'd0, word_info_take};
      info_space <= beat_info_count + {2'd0, info_push} < 3'(INFO_DEPTH) &&
                    word_info_count + {2'd0, info_push} < 3'(INFO_DEPTH);
    end
  end

  // Both descriptors of a row share an entry's clock gate.
  for (genvar entry = 0; entry < INFO_DEPTH; entry++) begin : g_info_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (info_push && info_write == 2'(entry)),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat_info_store[entry] <= {info_beats, info_odd};
      word_info_store[entry] <= {info_row, info_word, info_start, info_high};
    end
  end

  // Group builder
  logic        group_active;
  logic [5:0]  group_beats_left;
  logic        group_odd;
  logic [39:0] group_half;
  logic        group_last_beat;
  logic        group_emits;
  logic        group_push;
  logic [79:0] group_data;
  logic        window_room;

  assign beat_info_take = !group_active && beat_info_count != 3'd0;
  assign group_last_beat = group_beats_left == 6'd1;
  assign group_emits = !chroma || group_odd || group_last_beat;
  assign beat_take = group_active && beat_count != 2'd0 && (!group_emits || window_room);
  assign group_push = beat_take && group_emits;

  always_comb begin
    group_data = beat_head;
    if (chroma) begin
      group_data[79:40] = beat_head[39:0];
      if (group_odd) begin
        group_data[39:0] = group_half;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_active <= 1'b0;
    end else if (beat_info_take) begin
      group_active <= 1'b1;
    end else if (beat_take && group_last_beat) begin
      group_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_info_take) begin
      {group_beats_left, group_odd} <= beat_info_store[beat_info_read];
    end else if (beat_take) begin
      group_beats_left <= group_beats_left - 6'd1;
      group_odd <= !group_odd;
    end
  end

  // first half of a chroma group
  logic half_clk;

  clock_gate u_half_gate (
    .clk         (clk),
    .enable      (beat_take && chroma && !group_odd),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gclk        (half_clk)
  );

  always_ff @(posedge half_clk) begin
    group_half <= beat_head[39:0];
  end

  // Group window
  logic [1:0][79:0] window_store;
  logic [1:0]  window_count;
  logic [1:0]  window_pop;
  logic [1:0]  window_kept;

  assign window_kept = window_count - window_pop;
  assign window_room = window_kept != 2'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_count <= 2'd0;
    end else begin
      window_count <= window_kept + {1'b0, group_push};
    end
  end

  // A group is written into the first free place, and a single pop moves the
  // second group down. Each place is clocked only when it changes.
  logic push_first;
  logic first_load;
  logic second_load;
  logic first_clk;
  logic second_clk;

  assign push_first = group_push && !window_kept[0];
  assign first_load = push_first || window_pop == 2'd1;
  assign second_load = group_push && window_kept[0];

  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (first_load),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gclk        (first_clk)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gclk        (second_clk)
  );

  always_ff @(posedge first_clk) begin
    window_store[0] <= push_first ? group_data : window_store[1];
  end

  always_ff @(posedge second_clk) begin
    window_store[1] <= group_data;
  end

  // Word plan generator
  logic               plan_active;
  logic [4:0]         plan_word_count;
  logic signed [14:0] plan_column;
  logic [6:0]         plan_row_field;
  logic [4:0]         plan_word_field;
  logic [7:0]         plan_high;
  logic               plan_step;
  logic [7:0]         clamped [7];
  logic [17:0]        next_position;
  logic [5:0]         next_upper;
  logic [1:0]         next_pop;

  assign word_info_take = !plan_active && word_info_count != 3'd0;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      logic signed [14:0] column;
      column = plan_column + 15'(k);
      if (column < 15'sd0) begin
        clamped[k] = 8'd0;
      end else if (column > $signed({7'd0, plan_high})) begin
        clamped[k] = plan_high;
      end else begin
        clamped[k] = column[7:0];
      end
    end
    for (int k = 0; k < 6; k++) begin
      next_position[3*k +: 3] = clamped[k][2:0];
      next_upper[k] = clamped[k][7:3] != clamped[0][7:3];
    end
    if (plan_word_count == 5'd31) begin
      next_pop = next_upper[5] ? 2'd2 : 2'd1;
    end else begin
      next_pop = {1'b0, clamped[6][7:3] != clamped[0][7:3]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_active <= 1'b0;
    end else if (word_info_take) begin
      plan_active <= 1'b1;
    end else if (plan_step && plan_word_count == 5'd31) begin
      plan_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_info_take) begin
      {plan_row_field, plan_word_field, plan_column, plan_high} <= word_info_store[word_info_read];
      plan_word_count <= 5'd0;
    end else if (plan_step) begin
      plan_column <= plan_column + 15'sd6;
      plan_word_count <= plan_word_count + 5'd1;
    end
  end

  // Plan register and word select
  logic        select_valid;
  logic [17:0] select_position;
  logic [5:0]  select_upper;
  logic [1:0]  select_pop;
  logic [6:0]  select_row;
  logic [4:0]  select_index;
  logic        select_fire;
  logic        word_valid;
  logic        word_free;
  logic [59:0] select_data;

  assign word_free = !word_valid || word_push;
  assign select_fire = select_valid && window_count != 2'd0 &&
                       (!select_upper[5] || window_count == 2'd2) && word_free;
  assign plan_step = plan_active && (!select_valid || select_fire);
  assign window_pop = select_fire ? select_pop : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
    end else if (plan_step) begin
      select_valid <= 1'b1;
    end else if (select_fire) begin
      select_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_step) begin
      select_position <= next_position;
      select_upper <= next_upper;
      select_pop <= next_pop;
      select_row <= plan_row_field;
      select_index <= plan_word_field + plan_word_count;
    end
  end

  always_comb begin
    for (int k = 0; k < 6; k++) begin
      logic [79:0] group;
      group = select_upper[k] ? window_store[1] : window_store[0];
      select_data[10*k +: 10] = group[10*select_position[3*k +: 3] +: 10];
    end
  end

  // Word register
  assign word_push = word_valid && queue_space[word_index[1:0]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (select_fire) begin
      word_valid <= 1'b1;
    end else if (word_push) begin
      word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (select_fire) begin
      word_data <= select_data;
      word_row <= select_row;
      word_index <= select_index;
    end
  end

  assign repack_idle = !capture_valid && beat_count == 2'd0 && beat_info_count == 3'd0 &&
                       word_info_count == 3'd0 && !group_active && window_count == 2'd0 &&
                       !plan_active && !select_valid && !word_valid;

endmodule
