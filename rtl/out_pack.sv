// Output packer and AXI write master.
// Samples are gathered into 128-bit beats, eight luma samples or four chroma
// samples of the pass's component, and each output row segment of the strip is
// written as one burst, split where it would cross a 4 KB boundary. The burst
// planner runs ahead of the data, and a burst's beats are offered only after
// its address has been handshaken.
module out_pack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Frame context
  input  logic         strip_go,
  input  logic [1:0]   pass,
  input  logic [12:0]  strip_u0,
  input  logic [7:0]   strip_n,
  input  logic [12:0]  pass_rows,
  input  logic [39:0]  pass_dst_base,
  input  logic [15:0]  dst_stride,

  // Samples from the resampler
  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [9:0]   pix_data,
  input  logic         pix_row_last,
  input  logic         pix_strip_last,

  // AXI write master
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [39:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [127:0] axi_wdata,
  output logic [15:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [1:0]   axi_bresp,

  // Status
  output logic         strip_samples_done,
  output logic         write_idle,
  output logic         flag_write_error,
  output logic         flag_response_error
);

  localparam int QUEUE_DEPTH = 4;
  localparam logic [5:0] RESPONSE_LIMIT = 6'd32;

  // Burst planner
  logic        planning;
  logic        second_pending;
  logic [5:0]  beats_per_row;
  logic [5:0]  second_beats;
  logic [12:0] rows_left;
  logic [39:0] row_addr;
  logic [8:0]  row_end;
  logic        row_crosses;
  logic [5:0]  first_beats;
  logic        aw_free;
  logic        aw_handshake;
  logic        plan_step;
  logic        advance_row;
  logic [2:0]  length_count;
  logic [5:0]  responses_due;
  logic        response_valid;

  // A new address or beat is loaded only into an empty port register, so the ready inputs drive nothing but the valid flops.
  // That costs one cycle a transfer, well within the rate that the samples need.
  assign aw_free = !axi_awvalid;
  assign aw_handshake = axi_awvalid && axi_awready;
  assign plan_step = planning && aw_free && length_count < 3'(QUEUE_DEPTH) && responses_due < RESPONSE_LIMIT;

  // Page split
  assign row_end = {1'b0, row_addr[11:4]} + {3'd0, beats_per_row};
  assign row_crosses = row_end > 9'd256;
  assign first_beats = 6'(9'd256 - {1'b0, row_addr[11:4]});
  assign advance_row = plan_step && (second_pending || !row_crosses);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      planning <= 1'b0;
      second_pending <= 1'b0;
    end else if (strip_go) begin
      planning <= 1'b1;
      second_pending <= 1'b0;
    end else if (plan_step) begin
      second_pending <= !second_pending && row_crosses;
      if (advance_row && rows_left == 13'd1) begin
        planning <= 1'b0;
      end
    end
  end

  // Strip, row and split registers, each group clocked only when it loads
  logic strip_clk;
  logic row_clk;
  logic split_clk;

  clock_gate u_strip_gate (
    .clk         (clk),
    .enable      (strip_go),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gclk        (strip_clk)
  );

  clock_gate u_row_gate (
    .clk         (clk),
    .enable      (strip_go || advance_row),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gclk        (row_clk)
  );

  clock_gate u_split_gate (
    .clk         (clk),
    .enable      (plan_step && !second_pending),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gclk        (split_clk)
  );

  always_ff @(posedge strip_clk) begin
    beats_per_row <= pass == 2'd0 ? 6'(strip_n >> 3) : 6'(strip_n >> 2);
  end

  always_ff @(posedge row_clk) begin
    if (strip_go) begin
      rows_left <= pass_rows;
      row_addr <= pass_dst_base + (pass == 2'd0 ? {26'd0, strip_u0, 1'b0} : {25'd0, strip_u0, 2'b0});
    end else begin
      rows_left <= rows_left - 13'd1;
      row_addr <= row_addr + {24'd0, dst_stride};
    end
  end

  always_ff @(posedge split_clk) begin
    second_beats <= beats_per_row - first_beats;
  end

  // Write address channel
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
      axi_awlen <= 8'd0;
    end else if (plan_step) begin
      axi_awvalid <= 1'b1;
      if (second_pending) begin
        axi_awlen <= {2'd0, second_beats - 6'd1};
      end else if (row_crosses) begin
        axi_awlen <= {2'd0, first_beats - 6'd1};
      end else begin
        axi_awlen <= {2'd0, beats_per_row - 6'd1};
      end
    end else if (axi_awready) begin
      axi_awvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (plan_step) begin
      axi_awaddr <= second_pending ? {row_addr[39:12] + 28'd1, 12'd0} : row_addr;
    end
  end

  // Lengths of the addressed bursts, without the two upper bits of AWLEN, which are always zero
  logic [QUEUE_DEPTH-1:0][5:0] length_queue;
  logic [1:0] length_write;
  logic [1:0] length_read;
  logic       length_pop;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_length_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (aw_handshake && length_write == 2'(entry)),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      length_queue[entry] <= axi_awlen[5:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_write <= 2'd0;
      length_read <= 2'd0;
      length_count <= 3'd0;
    end else begin
      if (aw_handshake) begin
        length_write <= length_write + 2'd1;
      end
      if (length_pop) begin
        length_read <= length_read + 2'd1;
      end
      length_count <= length_count + {2'd0, aw_handshake} - {2'd0, length_pop};
    end
  end

  // Beat assembly
  logic [1:0]  pack_mode;
  logic [2:0]  sample_index;
  logic [2:0]  last_index;
  logic [6:0][9:0] samples;
  logic [79:0] beat_samples;
  logic        pix_accept;
  logic        beat_push;
  logic        beat_pop;
  logic [2:0]  beat_count;
  logic [2:0]  beat_count_next;
  logic        samples_finished;

  assign pix_accept = pix_valid && pix_ready;
  assign last_index = pack_mode == 2'd0 ? 3'd7 : 3'd3;
  assign beat_push = pix_accept && sample_index == last_index;

  always_ff @(posedge strip_clk) begin
    pack_mode <= pass;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_index <= 3'd0;
    end else if (beat_push) begin
      sample_index <= 3'd0;
    end else if (pix_accept) begin
      sample_index <= sample_index + 3'd1;
    end
  end

  for (genvar index = 0; index < 7; index++) begin : g_sample
    logic sample_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (pix_accept && sample_index == 3'(index)),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gclk        (sample_clk)
    );

    always_ff @(posedge sample_clk) begin
      samples[index] <= pix_data;
    end
  end

  // A beat is pushed with its last sample, which comes straight from the
  // input: sample 7 of a luma beat, sample 3 of a chroma beat. The upper four
  // samples of a chroma beat are never written to the port, so sample 7 can
  // take the input in every mode and needs no register.
  always_comb begin
    for (int i = 0; i < 7; i++) begin
      beat_samples[10*i +: 10] = samples[i];
    end
    beat_samples[79:70] = pix_data;
    if (pack_mode != 2'd0) begin
      beat_samples[39:30] = pix_data;
    end
  end

  // Beat queue, a packed array of registers with a clock gate for each entry
  logic [QUEUE_DEPTH-1:0][81:0] beat_queue;
  logic [1:0]  beat_write;
  logic [1:0]  beat_read;
  logic [81:0] beat_head;

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_beat_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (beat_push && beat_write == 2'(entry)),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      beat_queue[entry] <= {pack_mode, beat_samples};
    end
  end

  assign beat_count_next = beat_count + {2'd0, beat_push} - {2'd0, beat_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_write <= 2'd0;
      beat_read <= 2'd0;
      beat_count <= 3'd0;
      pix_ready <= 1'b0;
    end else begin
      if (beat_push) begin
        beat_write <= beat_write + 2'd1;
      end
      if (beat_pop) begin
        beat_read <= beat_read + 2'd1;
      end
      beat_count <= beat_count_next;
      pix_ready <= beat_count_next < 3'(QUEUE_DEPTH);
    end
  end

  assign beat_head = beat_queue[beat_read];

  // Write data channel
  logic [7:0]   beat_in_burst;
  logic         burst_end;
  logic [127:0] beat_data;
  logic [15:0]  beat_strobes;

  assign beat_pop = !axi_wvalid && beat_count != 3'd0 && length_count != 3'd0;
  assign burst_end = beat_in_burst == {2'd0, length_queue[length_read]};
  assign length_pop = beat_pop && burst_end;

  // Lane layout
  always_comb begin
    beat_data = 128'd0;
    case (beat_head[81:80])
      2'd0: begin
        for (int i = 0; i < 8; i++) begin
          beat_data[16*i +: 16] = {beat_head[10*i +: 10], 6'd0};
        end
        beat_strobes = 16'hFFFF;
      end
      2'd1: begin
        for (int i = 0; i < 4; i++) begin
          beat_data[32*i +: 16] = {beat_head[10*i +: 10], 6'd0};
        end
        beat_strobes = 16'h3333;
      end
      default: begin
        for (int i = 0; i < 4; i++) begin
          beat_data[32*i+16 +: 16] = {beat_head[10*i +: 10], 6'd0};
        end
        beat_strobes = 16'hCCCC;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wvalid <= 1'b0;
      axi_wlast <= 1'b0;
      axi_wstrb <= 16'd0;
      beat_in_burst <= 8'd0;
    end else if (beat_pop) begin
      axi_wvalid <= 1'b1;
      axi_wlast <= burst_end;
      axi_wstrb <= beat_strobes;
      beat_in_burst <= burst_end ? 8'd0 : beat_in_burst + 8'd1;
    end else if (axi_wready) begin
      axi_wvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_pop) begin
      axi_wdata <= beat_data;
    end
  end

  // Write responses. A burst waits for its response once its last beat has
  // been transferred: the bursts in the length queue and a last beat held in
  // the port register still have data to send. A response that no burst is
  // waiting for is left out of the count, which would otherwise end the frame
  // early or wrap to 63 and stop the planner for good, and is reported as a
  // write error instead. The response accepted in the previous cycle is still
  // in responses_due.
  logic       response_expected;
  logic [5:0] responses_not_due;

  assign responses_not_due = {3'd0, length_count} + {5'd0, axi_wvalid && axi_wlast} + {5'd0, response_valid};
  assign response_expected = responses_due > responses_not_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      response_valid <= 1'b0;
      flag_write_error <= 1'b0;
      flag_response_error <= 1'b0;
    end else begin
      axi_bready <= 1'b1;
      response_valid <= axi_bvalid && axi_bready && response_expected;
      flag_write_error <= axi_bvalid && axi_bready && axi_bresp != 2'd0;
      flag_response_error <= axi_bvalid && axi_bready && !response_expected;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      responses_due <= 6'd0;
    end else begin
      responses_due <= responses_due + {5'd0, aw_handshake} - {5'd0, response_valid};
    end
  end

  // Strip and frame completion
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      samples_finished <= 1'b0;
      strip_samples_done <= 1'b0;
    end else begin
      strip_samples_done <= samples_finished && !planning;
      if (pix_accept && pix_strip_last) begin
        samples_finished <= 1'b1;
      end else if (!planning) begin
        samples_finished <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_idle <= 1'b0;
    end else begin
      write_idle <= !planning && !samples_finished && !axi_awvalid && length_count == 3'd0 && beat_count == 3'd0
                    && !axi_wvalid && responses_due == 6'd0 && sample_index == 3'd0;
    end
  end

  // Protocol checks
  logic [12:0] burst_bytes;

  assign burst_bytes = ({5'd0, axi_awlen} + 13'd1) << 4;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) axi_awvalid |-> {1'b0, axi_awaddr[11:0]} + burst_bytes <= 13'h1000)
    else $error("write burst crosses a 4 KB boundary");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) pix_accept && pix_row_last |-> sample_index == last_index)
    else $error("output row does not end on a beat");

endmodule
