// Ring registers and the two crossings to the core.
// The frame registers and the staging word are the held data of the commit and
// table write crossings: they are never reset and change only while their
// crossing is idle. Each crossing is a four-phase handshake whose request
// rises one ring cycle after the write that starts it, so its data is settled
// before the core can see the request.
module cfg_regs (
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_port_n,

  // Ring node access
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  output logic [1:0]   reg_status,

  // Frame registers, held for the commit
  output logic [2:0]   cfg_passes,
  output logic         cfg_table_buffer,
  output logic [31:0]  cfg_strip_step,
  output logic [12:0]  cfg_src_width,
  output logic [12:0]  cfg_src_height,
  output logic [12:0]  cfg_out_width,
  output logic [12:0]  cfg_out_height,
  output logic [11:0]  cfg_src_stride,
  output logic [11:0]  cfg_dst_stride,
  output logic [35:0]  cfg_src_y_base,
  output logic [35:0]  cfg_src_c_base,
  output logic [35:0]  cfg_dst_y_base,
  output logic [35:0]  cfg_dst_c_base,

  // Staging word, held for the table write
  output logic [5:0]   stage_word,
  output logic [255:0] stage_data,

  // Core side of the crossings
  output logic         commit_take,
  output logic         table_take,
  input  logic         table_written,

  // Core status, sampled into the ring domain
  input  logic         core_running,
  input  logic         core_set_waiting,
  input  logic [4:0]   core_flags
);

  localparam logic [31:0] ID_VALUE = 32'h4557_0001;
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_BUSY = 2'd2;
  localparam logic [1:0] STATUS_IN_RESET = 2'd3;

  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_COMMIT = 8'h02;
  localparam logic [7:0] ADDR_TABLE_WRITE = 8'h03;
  localparam logic [7:0] ADDR_FRAME_CFG = 8'h04;
  localparam logic [7:0] ADDR_STRIP_STEP = 8'h05;
  localparam logic [7:0] ADDR_SRC_SIZE = 8'h06;
  localparam logic [7:0] ADDR_OUT_SIZE = 8'h07;
  localparam logic [7:0] ADDR_SRC_STRIDE = 8'h08;
  localparam logic [7:0] ADDR_DST_STRIDE = 8'h09;
  localparam logic [7:0] ADDR_SRC_Y_LO = 8'h0A;
  localparam logic [7:0] ADDR_SRC_Y_HI = 8'h0B;
  localparam logic [7:0] ADDR_SRC_C_LO = 8'h0C;
  localparam logic [7:0] ADDR_SRC_C_HI = 8'h0D;
  localparam logic [7:0] ADDR_DST_Y_LO = 8'h0E;
  localparam logic [7:0] ADDR_DST_Y_HI = 8'h0F;
  localparam logic [7:0] ADDR_DST_C_LO = 8'h10;
  localparam logic [7:0] ADDR_DST_C_HI = 8'h11;

  logic        frame_register;
  logic        stage_register;
  logic [2:0]  coef_index;
  logic        commit_launch;
  logic        commit_request;
  logic        commit_ack_ring;
  logic        commit_busy;
  logic        table_launch;
  logic        table_request;
  logic        table_ack_ring;
  logic        table_busy;
  logic        core_reset_ring;
  logic        core_in_reset;
  logic        running_ring;
  logic        set_waiting_ring;
  logic [4:0]  flags_ring;
  logic        stage_write;
  logic        commit_start;
  logic        table_start;
  logic [31:0] coef [0:7];
  logic [31:0] status_word;

  assign frame_register = reg_addr >= ADDR_FRAME_CFG && reg_addr <= ADDR_DST_C_HI;
  assign stage_register = reg_addr[7:3] == 5'b00100;
  assign coef_index = reg_addr[2:0];

  assign commit_busy = commit_launch | commit_request | commit_ack_ring;
  assign table_busy = table_launch | table_request | table_ack_ring;
  assign core_in_reset = ~core_reset_ring;

  // Write outcomes
  always_comb begin
    stage_write = 1'b0;
    commit_start = 1'b0;
    table_start = 1'b0;
    reg_status = STATUS_DONE;
    if (frame_register) begin
      if (commit_busy) begin
        reg_status = STATUS_BUSY;
      end
    end else if (stage_register) begin
      if (table_busy) begin
        reg_status = STATUS_BUSY;
      end else begin
        stage_write = reg_write;
      end
    end else if (reg_addr == ADDR_COMMIT) begin
      if (core_in_reset) begin
        reg_status = STATUS_IN_RESET;
      end else if (commit_busy) begin
        reg_status = STATUS_BUSY;
      end else begin
        commit_start = reg_write;
      end
    end else if (reg_addr == ADDR_TABLE_WRITE) begin
      if (core_in_reset) begin
        reg_status = STATUS_IN_RESET;
      end else if (table_busy) begin
        reg_status = STATUS_BUSY;
      end else begin
        table_start = reg_write;
      end
    end
  end

  // Frame registers, never reset
  always_ff @(posedge ring_clk) begin
    if (reg_write && !commit_busy) begin
      case (reg_addr)
        ADDR_FRAME_CFG: begin
          cfg_passes <= reg_wdata[2:0];
          cfg_table_buffer <= reg_wdata[4];
        end
        ADDR_STRIP_STEP: cfg_strip_step <= reg_wdata;
        ADDR_SRC_SIZE: begin
          cfg_src_width <= reg_wdata[12:0];
          cfg_src_height <= reg_wdata[28:16];
        end
        ADDR_OUT_SIZE: begin
          cfg_out_width <= reg_wdata[12:0];
          cfg_out_height <= reg_wdata[28:16];
        end
        ADDR_SRC_STRIDE: cfg_src_stride <= reg_wdata[15:4];
        ADDR_DST_STRIDE: cfg_dst_stride <= reg_wdata[15:4];
        ADDR_SRC_Y_LO: cfg_src_y_base[27:0] <= reg_wdata[31:4];
        ADDR_SRC_Y_HI: cfg_src_y_base[35:28] <= reg_wdata[7:0];
        ADDR_SRC_C_LO: cfg_src_c_base[27:0] <= reg_wdata[31:4];
        ADDR_SRC_C_HI: cfg_src_c_base[35:28] <= reg_wdata[7:0];
        ADDR_DST_Y_LO: cfg_dst_y_base[27:0] <= reg_wdata[31:4];
        ADDR_DST_Y_HI: cfg_dst_y_base[35:28] <= reg_wdata[7:0];
        ADDR_DST_C_LO: cfg_dst_c_base[27:0] <= reg_wdata[31:4];
        ADDR_DST_C_HI: cfg_dst_c_base[35:28] <= reg_wdata[7:0];
        default: ;
      endcase
    end
  end

  // Staging word, never reset
  always_ff @(posedge ring_clk) begin
    if (stage_write) begin
      coef[coef_index] <= reg_wdata;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (table_start) begin
      stage_word <= reg_wdata[5:0];
    end
  end

  assign stage_data = {coef[7], coef[6], coef[5], coef[4], coef[3], coef[2], coef[1], coef[0]};

  // Ring side of the crossings
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      commit_launch <= 1'b0;
      commit_request <= 1'b0;
    end else begin
      commit_launch <= commit_start;
      if (commit_launch) begin
        commit_request <= 1'b1;
      end else if (commit_ack_ring) begin
        commit_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      table_launch <= 1'b0;
      table_request <= 1'b0;
    end else begin
      table_launch <= table_start;
      if (table_launch) begin
        table_request <= 1'b1;
      end else if (table_ack_ring) begin
        table_request <= 1'b0;
      end
    end
  end

  // Core side of the crossings
  logic commit_request_core;
  logic commit_ack;
  logic table_request_core;
  logic table_seen;
  logic table_ack;

  sync_bit u_commit_request_sync (
    .clk (core_clk),
    .d   (commit_request),
    .q   (commit_request_core)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      commit_ack <= 1'b0;
    end else begin
      commit_ack <= commit_request_core;
    end
  end

  // The ring reset port, seen in the core. While it is low, a request may be one that the ring's reset
  // has not yet cleared, or a random one at power-up with the frame registers unwritten, so the core
  // takes neither crossing; the ring drops the request in its reset. The port falls at least three ring
  // edges before the ring domain enters reset, so the core stops taking before the request can change.
  logic ring_port_core;

  sync_bit u_ring_reset_port_sync (
    .clk (core_clk),
    .d   (ring_rst_port_n),
    .q   (ring_port_core)
  );

  assign commit_take = commit_request_core & ~commit_ack & ring_port_core;

  sync_bit u_table_request_sync (
    .clk (core_clk),
    .d   (table_request),
    .q   (table_request_core)
  );

  // The acknowledge waits for the macro write, so a core reset before it repeats the write.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      table_seen <= 1'b0;
      table_ack <= 1'b0;
    end else begin
      table_seen <= table_request_core;
      if (!table_request_core) begin
        table_ack <= 1'b0;
      end else if (table_written) begin
        table_ack <= 1'b1;
      end
    end
  end

  assign table_take = table_request_core & ~table_seen & ring_port_core;

  sync_bit u_commit_ack_sync (
    .clk (ring_clk),
    .d   (commit_ack),
    .q   (commit_ack_ring)
  );

  sync_bit u_table_ack_sync (
    .clk (ring_clk),
    .d   (table_ack),
    .q   (table_ack_ring)
  );

  // Core status into the ring domain
  // The reset is registered in the core domain first, so that the ring's
  // synchronizer sees one flop and not the reset's scan bypass.
  logic core_out_of_reset;

  always_ff @(posedge core_clk) begin
    core_out_of_reset <= core_rst_n;
  end

  sync_bit u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_out_of_reset),
    .q   (core_reset_ring)
  );

  sync_bit u_running_sync (
    .clk (ring_clk),
    .d   (core_running),
    .q   (running_ring)
  );

  sync_bit u_set_waiting_sync (
    .clk (ring_clk),
    .d   (core_set_waiting),
    .q   (set_waiting_ring)
  );

  for (genvar flag = 0; flag < 5; flag++) begin : g_flag_sync
    sync_bit u_flag_sync (
      .clk (ring_clk),
      .d   (core_flags[flag]),
      .q   (flags_ring[flag])
    );
  end

  // Read data
  assign status_word = {19'd0, flags_ring, 3'd0, core_in_reset, table_busy, commit_busy, set_waiting_ring, running_ring};

  always_comb begin
    reg_rdata = 32'd0;
    if (stage_register) begin
      reg_rdata = coef[coef_index];
    end else begin
      case (reg_addr)
        ADDR_ID: reg_rdata = ID_VALUE;
        ADDR_STATUS: reg_rdata = status_word;
        ADDR_FRAME_CFG: reg_rdata = {27'd0, cfg_table_buffer, 1'b0, cfg_passes};
        ADDR_STRIP_STEP: reg_rdata = cfg_strip_step;
        ADDR_SRC_SIZE: reg_rdata = {3'd0, cfg_src_height, 3'd0, cfg_src_width};
        ADDR_OUT_SIZE: reg_rdata = {3'd0, cfg_out_height, 3'd0, cfg_out_width};
        ADDR_SRC_STRIDE: reg_rdata = {16'd0, cfg_src_stride, 4'd0};
        ADDR_DST_STRIDE: reg_rdata = {16'd0, cfg_dst_stride, 4'd0};
        ADDR_SRC_Y_LO: reg_rdata = {cfg_src_y_base[27:0], 4'd0};
        ADDR_SRC_Y_HI: reg_rdata = {24'd0, cfg_src_y_base[35:28]};
        ADDR_SRC_C_LO: reg_rdata = {cfg_src_c_base[27:0], 4'd0};
        ADDR_SRC_C_HI: reg_rdata = {24'd0, cfg_src_c_base[35:28]};
        ADDR_DST_Y_LO: reg_rdata = {cfg_dst_y_base[27:0], 4'd0};
        ADDR_DST_Y_HI: reg_rdata = {24'd0, cfg_dst_y_base[35:28]};
        ADDR_DST_C_LO: reg_rdata = {cfg_dst_c_base[27:0], 4'd0};
        ADDR_DST_C_HI: reg_rdata = {24'd0, cfg_dst_c_base[35:28]};
        default: ;
      endcase
    end
  end

endmodule
