// Frame sequencing: passes, strips, frame start and done, sticky flags.
// A commit copies the frame registers into the waiting set, and an accepted
// frame_start moves it into the active set, which stays fixed until
// frame_done. Each enabled pass is cut into strips of 128 output columns, and
// a strip starts only when the last one has left the packer and the fill is
// idle, so that the window restarts empty.
module frame_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         frame_start,
  output logic         frame_done,

  // Commit crossing and the held frame registers
  input  logic         commit_take,
  input  logic [2:0]   cfg_passes,
  input  logic         cfg_table_buffer,
  input  logic [31:0]  cfg_strip_step,
  input  logic [12:0]  cfg_src_width,
  input  logic [12:0]  cfg_src_height,
  input  logic [12:0]  cfg_out_width,
  input  logic [12:0]  cfg_out_height,
  input  logic [11:0]  cfg_src_stride,
  input  logic [11:0]  cfg_dst_stride,
  input  logic [35:0]  cfg_src_y_base,
  input  logic [35:0]  cfg_src_c_base,
  input  logic [35:0]  cfg_dst_y_base,
  input  logic [35:0]  cfg_dst_c_base,

  // Frame context
  output logic [1:0]   pass,
  output logic [12:0]  strip_u0,
  output logic [7:0]   strip_n,
  output logic [12:0]  pass_rows,
  output logic [12:0]  pass_src_width,
  output logic [12:0]  pass_src_height,
  output logic [39:0]  pass_src_base,
  output logic [15:0]  src_stride,
  output logic [39:0]  pass_dst_base,
  output logic [15:0]  dst_stride,
  output logic [31:0]  strip_step,
  output logic         table_buffer,
  output logic         strip_go,

  // Strip completion
  input  logic         strip_samples_done,
  input  logic         write_idle,
  input  logic         fill_idle,
  input  logic         window_idle,

  // Flag pulses
  input  logic         flag_overrun,
  input  logic         flag_matrix,
  input  logic         flag_read_error,
  input  logic         flag_write_error,

  // Status for the ring
  output logic         core_running,
  output logic         core_set_waiting,
  output logic [4:0]   core_flags
);

  typedef enum logic [2:0] {
    S_IDLE,
    S_PASS,
    S_STRIP,
    S_WAIT,
    S_FINISH
  } state_t;

  localparam int SET_BITS = 256;

  state_t              state;
  logic                start_request;
  logic                accept;
  logic [SET_BITS-1:0] held_set;
  logic [SET_BITS-1:0] waiting_set;
  logic                waiting_gclk;
  logic                active_gclk;
  logic                load_active;
  logic                samples_seen;
  logic                last_pass;
  logic                pass_enabled;
  logic [12:0]         width_for_pass;
  logic [12:0]         rows_for_pass;
  logic [12:0]         pass_width;
  logic [12:0]         columns_left;
  logic                more_strips;
  logic                reads_idle;
  logic                strip_finished;

  // Active set fields
  logic [2:0]          active_passes;
  logic                active_table_buffer;
  logic [31:0]         active_strip_step;
  logic [12:0]         active_src_width;
  logic [12:0]         active_src_height;
  logic [12:0]         active_out_width;
  logic [12:0]         active_out_height;
  logic [11:0]         active_src_stride;
  logic [11:0]         active_dst_stride;
  logic [35:0]         active_src_y_base;
  logic [35:0]         active_src_c_base;
  logic [35:0]         active_dst_y_base;
  logic [35:0]         active_dst_c_base;

  // Frame start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_request <= 1'b0;
    end else begin
      start_request <= frame_start;
    end
  end

  assign accept = start_request && state == S_IDLE;

  // Waiting set
  assign held_set = {cfg_passes, cfg_table_buffer, cfg_strip_step, cfg_src_width, cfg_src_height,
                     cfg_out_width, cfg_out_height, cfg_src_stride, cfg_dst_stride,
                     cfg_src_y_base, cfg_src_c_base, cfg_dst_y_base, cfg_dst_c_base};

  clock_gate u_waiting_gate (
    .clk         (clk),
    .enable      (commit_take),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gclk        (waiting_gclk)
  );

  always_ff @(posedge waiting_gclk) begin
    waiting_set <= held_set;
  end

  // A commit in the cycle of an accepted start stays waiting for the next frame.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_set_waiting <= 1'b0;
    end else if (commit_take) begin
      core_set_waiting <= 1'b1;
    end else if (accept) begin
      core_set_waiting <= 1'b0;
    end
  end

  // Active set
  assign load_active = accept && core_set_waiting;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (load_active),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gclk        (active_gclk)
  );

  // Only the pass enables are reset: a frame started after a core reset without a commit has no pass.
  always_ff @(posedge active_gclk) begin
    if (!rst_n) begin
      active_passes <= 3'd0;
    end else begin
      active_passes <= waiting_set[SET_BITS-1 -: 3];
    end
  end

  always_ff @(posedge active_gclk) begin
    {active_table_buffer, active_strip_step, active_src_width, active_src_height,
     active_out_width, active_out_height, active_src_stride, active_dst_stride,
     active_src_y_base, active_src_c_base, active_dst_y_base, active_dst_c_base} <= waiting_set[SET_BITS-4:0];
  end

  assign src_stride = {active_src_stride, 4'd0};
  assign dst_stride = {active_dst_stride, 4'd0};
  assign strip_step = active_strip_step;
  assign table_buffer = active_table_buffer;

  // Pass selection
  assign pass_enabled = (pass == 2'd0 && active_passes[0]) || (pass == 2'd1 && active_passes[1]) || (pass == 2'd2 && active_passes[2]);
  assign width_for_pass = pass == 2'd0 ? active_out_width : {1'b0, active_out_width[12:1]};
  assign rows_for_pass = pass == 2'd0 ? active_out_height : {1'b0, active_out_height[12:1]};
  assign last_pass = pass == 2'd2;

  // Strip width
  assign columns_left = pass_width - strip_u0;
  assign more_strips = columns_left > 13'd128;

  // Strip end
  assign reads_idle = fill_idle && window_idle;
  assign strip_finished = (samples_seen || strip_samples_done) && reads_idle;

  // Sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
      pass <= 2'd0;
      strip_go <= 1'b0;
      samples_seen <= 1'b0;
      frame_done <= 1'b0;
      core_running <= 1'b0;
    end else begin
      strip_go <= 1'b0;
      frame_done <= 1'b0;
      if (strip_samples_done) begin
        samples_seen <= 1'b1;
      end
      case (state)
        S_IDLE: begin
          if (accept) begin
            pass <= 2'd0;
            core_running <= 1'b1;
            state <= S_PASS;
          end
        end
        S_PASS: begin
          if (pass_enabled && width_for_pass != 13'd0 && rows_for_pass != 13'd0) begin
            state <= S_STRIP;
          end else if (last_pass) begin
            state <= S_FINISH;
          end else begin
            pass <= pass + 2'd1;
          end
        end
        S_STRIP: begin
          strip_go <= 1'b1;
          samples_seen <= 1'b0;
          state <= S_WAIT;
        end
        S_WAIT: begin
          if (strip_finished) begin
            if (more_strips) begin
              state <= S_STRIP;
            end else if (last_pass) begin
              state <= S_FINISH;
            end else begin
              pass <= pass + 2'd1;
              state <= S_PASS;
            end
          end
        end
        default: begin
          if (write_idle && reads_idle) begin
            frame_done <= 1'b1;
            core_running <= 1'b0;
            state <= S_IDLE;
          end
        end
      endcase
    end
  end

  // Pass and strip context, each group behind a clock gate that opens in the
  // states that load it. Plane bases are kept in 16-byte units, as the frame
  // registers hold them.
  logic [35:0] src_base_beats;
  logic [35:0] dst_base_beats;
  logic        next_strip;
  logic        pass_gclk;
  logic        strip_gclk;
  logic        width_gclk;

  assign next_strip = state == S_WAIT && more_strips && strip_finished;

  clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (state == S_PASS),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gclk        (pass_gclk)
  );

  clock_gate u_strip_gate (
    .clk         (clk),
    .enable      (state == S_PASS || next_strip),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gclk        (strip_gclk)
  );

  clock_gate u_width_gate (
    .clk         (clk),
    .enable      (state == S_STRIP),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gclk        (width_gclk)
  );

  always_ff @(posedge pass_gclk) begin
    pass_width <= width_for_pass;
    pass_rows <= rows_for_pass;
    pass_src_width <= pass == 2'd0 ? active_src_width : {1'b0, active_src_width[12:1]};
    pass_src_height <= pass == 2'd0 ? active_src_height : {1'b0, active_src_height[12:1]};
    src_base_beats <= pass == 2'd0 ? active_src_y_base : active_src_c_base;
    dst_base_beats <= pass == 2'd0 ? active_dst_y_base : active_dst_c_base;
  end

  assign pass_src_base = {src_base_beats, 4'd0};
  assign pass_dst_base = {dst_base_beats, 4'd0};

  always_ff @(posedge strip_gclk) begin
    strip_u0 <= state == S_PASS ? 13'd0 : strip_u0 + 13'd128;
  end

  always_ff @(posedge width_gclk) begin
    strip_n <= columns_left > 13'd128 ? 8'd128 : columns_left[7:0];
  end

  // Sticky flags, cleared by an accepted start
  logic [4:0] flag_pulses;

  assign flag_pulses = {start_request && state != S_IDLE, flag_write_error, flag_read_error, flag_matrix, flag_overrun};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_flags <= 5'd0;
    end else if (accept) begin
      core_flags <= flag_pulses;
    end else begin
      core_flags <= core_flags | flag_pulses;
    end
  end

endmodule
