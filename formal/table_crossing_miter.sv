// Two copies of the table write crossing (cfg_regs and matrix_table) from the same inputs, the second with a
// mutant of cfg_regs, in one global clock. The table macro of each copy is modelled here by one watched word at
// a free address, joined to its copy by the proof script.
module table_crossing_miter #(
  parameter int RING_TO_CORE_EDGES = 5,
  parameter int RING_TO_CORE_EDGES_MAX = 7,
  parameter int READ_RUN_MAX = 16,
  parameter int RESET_EDGES = 16
) (
  input  logic         core_clk,
  input  logic         ring_clk,
  input  logic         core_rst_n,
  input  logic         ring_rst_n,
  input  logic         ring_in_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  input  logic         tab_rd_req,
  input  logic [5:0]   tab_rd_addr,
  input  logic         core_running,
  input  logic         core_set_waiting,
  input  logic [4:0]   core_flags
);

  // Resets as in eis_warp, outside scan mode
  logic core_reset_n;
  logic ring_reset_n;

  reset_sync u_core_reset (.clk(core_clk), .rst_n_in(core_rst_n), .scan_mode(1'b0), .rst_n_out(core_reset_n));
  reset_sync u_ring_reset (.clk(ring_clk), .rst_n_in(ring_rst_n), .scan_mode(1'b0), .rst_n_out(ring_reset_n));

  // The ring node writes no register while its domain is in reset
  logic reg_write;

  assign reg_write = ring_in_write & ring_reset_n;

  // Original and mutant
  logic [31:0]  reg_rdata_original, reg_rdata_mutant;
  logic [1:0]   reg_status_original, reg_status_mutant;
  logic [5:0]   stage_word_original, stage_word_mutant;
  logic [255:0] stage_data_original, stage_data_mutant;
  logic         commit_take_original, commit_take_mutant;
  logic         table_take_original, table_take_mutant;
  logic         table_written_original, table_written_mutant;
  logic [255:0] frame_original, frame_mutant;
  logic         tab_rd_valid_original, tab_rd_valid_mutant;
  logic [255:0] tab_rd_data_original, tab_rd_data_mutant;

  cfg_regs u_original (
    .ring_clk (ring_clk), .ring_rst_n (ring_reset_n), .core_clk (core_clk), .core_rst_n (core_reset_n),
    .ring_rst_port_n (ring_rst_n), .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata_original), .reg_status (reg_status_original), .cfg_passes (frame_original[2:0]),
    .cfg_table_buffer (frame_original[3]), .cfg_strip_step (frame_original[35:4]),
    .cfg_src_width (frame_original[48:36]), .cfg_src_height (frame_original[61:49]),
    .cfg_out_width (frame_original[74:62]), .cfg_out_height (frame_original[87:75]),
    .cfg_src_stride (frame_original[99:88]), .cfg_dst_stride (frame_original[111:100]),
    .cfg_src_y_base (frame_original[147:112]), .cfg_src_c_base (frame_original[183:148]),
    .cfg_dst_y_base (frame_original[219:184]), .cfg_dst_c_base (frame_original[255:220]),
    .stage_word (stage_word_original), .stage_data (stage_data_original),
    .commit_take (commit_take_original), .table_take (table_take_original), .table_written (table_written_original),
    .core_running (core_running), .core_set_waiting (core_set_waiting), .core_flags (core_flags)
  );

  matrix_table u_original_table (
    .clk (core_clk), .rst_n (core_reset_n), .scan_en (1'b0), .tab_rd_req (tab_rd_req), .tab_rd_addr (tab_rd_addr),
    .tab_rd_valid (tab_rd_valid_original), .tab_rd_data (tab_rd_data_original), .write_take (table_take_original),
    .write_word (stage_word_original), .write_data (stage_data_original), .write_done (table_written_original)
  );

  cfg_regs_mutant u_mutant (
    .ring_clk (ring_clk), .ring_rst_n (ring_reset_n), .core_clk (core_clk), .core_rst_n (core_reset_n),
    .ring_rst_port_n (ring_rst_n), .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata_mutant), .reg_status (reg_status_mutant), .cfg_passes (frame_mutant[2:0]),
    .cfg_table_buffer (frame_mutant[3]), .cfg_strip_step (frame_mutant[35:4]),
    .cfg_src_width (frame_mutant[48:36]), .cfg_src_height (frame_mutant[61:49]),
    .cfg_out_width (frame_mutant[74:62]), .cfg_out_height (frame_mutant[87:75]),
    .cfg_src_stride (frame_mutant[99:88]), .cfg_dst_stride (frame_mutant[111:100]),
    .cfg_src_y_base (frame_mutant[147:112]), .cfg_src_c_base (frame_mutant[183:148]),
    .cfg_dst_y_base (frame_mutant[219:184]), .cfg_dst_c_base (frame_mutant[255:220]),
    .stage_word (stage_word_mutant), .stage_data (stage_data_mutant),
    .commit_take (commit_take_mutant), .table_take (table_take_mutant), .table_written (table_written_mutant),
    .core_running (core_running), .core_set_waiting (core_set_waiting), .core_flags (core_flags)
  );

  matrix_table u_mutant_table (
    .clk (core_clk), .rst_n (core_reset_n), .scan_en (1'b0), .tab_rd_req (tab_rd_req), .tab_rd_addr (tab_rd_addr),
    .tab_rd_valid (tab_rd_valid_mutant), .tab_rd_data (tab_rd_data_mutant), .write_take (table_take_mutant),
    .write_word (stage_word_mutant), .write_data (stage_data_mutant), .write_done (table_written_mutant)
  );

  // Watched word
  // A read of the watched address returns each copy's own word. Any other address holds the same word in both
  // copies until the first difference at a read, so its read returns one free word shared by both. The macro
  // pins of each copy are joined to these wires by the proof script.
  (* anyconst *) logic [5:0]   watch_addr;
  (* anyconst *) logic [255:0] watch_start;
  (* anyseq *)   logic [255:0] other_word;

  (* keep *) logic         macro_ce_original;
  (* keep *) logic         macro_we_original;
  (* keep *) logic [5:0]   macro_addr_original;
  (* keep *) logic [255:0] macro_wdata_original;
  (* keep *) logic [255:0] macro_rdata_original;
  (* anyseq *) logic [255:0] unknown_word_original;
  logic [255:0] watch_stored_original;

  always_ff @(posedge core_clk) begin
    if (macro_ce_original && macro_we_original) begin
      if (macro_addr_original == watch_addr) begin
        watch_stored_original <= macro_wdata_original ^ watch_start;
      end
      macro_rdata_original <= unknown_word_original;
    end else if (macro_ce_original) begin
      macro_rdata_original <= macro_addr_original == watch_addr ? watch_stored_original ^ watch_start : other_word;
    end else begin
      macro_rdata_original <= unknown_word_original;
    end
  end

  (* keep *) logic         macro_ce_mutant;
  (* keep *) logic         macro_we_mutant;
  (* keep *) logic [5:0]   macro_addr_mutant;
  (* keep *) logic [255:0] macro_wdata_mutant;
  (* keep *) logic [255:0] macro_rdata_mutant;
  (* anyseq *) logic [255:0] unknown_word_mutant;
  logic [255:0] watch_stored_mutant;

  always_ff @(posedge core_clk) begin
    if (macro_ce_mutant && macro_we_mutant) begin
      if (macro_addr_mutant == watch_addr) begin
        watch_stored_mutant <= macro_wdata_mutant ^ watch_start;
      end
      macro_rdata_mutant <= unknown_word_mutant;
    end else if (macro_ce_mutant) begin
      macro_rdata_mutant <= macro_addr_mutant == watch_addr ? watch_stored_mutant ^ watch_start : other_word;
    end else begin
      macro_rdata_mutant <= unknown_word_mutant;
    end
  end

  // Environment
  // Inputs of a domain change only at its clock's rising edge. The reset ports may change at any time.
  logic core_rose;
  logic ring_rose;

  logic core_clk_before;
  logic ring_clk_before;

  initial core_clk_before = 1'b1;
  initial ring_clk_before = 1'b1;

  always @($global_clock) begin
    core_clk_before <= core_clk;
    ring_clk_before <= ring_clk;
  end

  assign core_rose = core_clk & ~core_clk_before;
  assign ring_rose = ring_clk & ~ring_clk_before;

  // The core clock toggles in every step. Steps without a clock change add no ordering of edges, and the ring
  // edge may still fall in either phase of the core clock.
  always @($global_clock) begin
    assume (core_clk != core_clk_before);
    if (!core_rose) begin
      assume ($stable(tab_rd_req) && $stable(tab_rd_addr) && $stable(core_running) && $stable(core_set_waiting)
              && $stable(core_flags));
    end
    if (!ring_rose) begin
      assume ($stable(ring_in_write) && $stable(reg_addr) && $stable(reg_wdata));
    end
  end

  // The ring period holds RING_TO_CORE_EDGES to RING_TO_CORE_EDGES_MAX core rising edges
  // A 5 ns ring period spans 6.25 core periods of 800 ps, so it holds 6 or 7 core edges (5 or 6 at 943.4 ps).
  // Without the upper bound a ring period may outlast a whole core reset, which the stated clocks never allow.
  logic [3:0] core_edges;

  initial core_edges = 4'(RING_TO_CORE_EDGES);

  always @($global_clock) begin
    if (ring_rose) begin
      assume (core_edges >= 4'(RING_TO_CORE_EDGES));
      assume (core_edges <= 4'(RING_TO_CORE_EDGES_MAX));
    end
  end

  always @($global_clock) begin
    if (ring_rose) begin
      core_edges <= core_rose ? 4'd1 : 4'd0;
    end else if (core_rose && core_edges != 4'd15) begin
      core_edges <= core_edges + 4'd1;
    end
  end

  // Row setup reads at most READ_RUN_MAX core cycles in a row
  logic [4:0] read_run;

  initial read_run = 5'd0;

  always_ff @(posedge core_clk) begin
    read_run <= tab_rd_req ? read_run + 5'd1 : 5'd0;
  end

  always @($global_clock) begin
    assume (read_run <= 5'(READ_RUN_MAX));
  end

  // A reset port, once low, stays low for RESET_EDGES rising edges of its clock. Both are low at power-up.
  logic [4:0] core_reset_edges;
  logic [4:0] ring_reset_edges;

  initial core_reset_edges = 5'd0;
  initial ring_reset_edges = 5'd0;

  always_ff @(posedge core_clk) begin
    core_reset_edges <= core_rst_n ? 5'd0 : core_reset_edges == 5'd31 ? 5'd31 : core_reset_edges + 5'd1;
  end

  always_ff @(posedge ring_clk) begin
    ring_reset_edges <= ring_rst_n ? 5'd0 : ring_reset_edges == 5'd31 ? 5'd31 : ring_reset_edges + 5'd1;
  end

  logic started;

  initial started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    if (!started) begin
      assume (!core_rst_n && !ring_rst_n);
    end
    if (started && $past(!core_rst_n) && $past(core_reset_edges) < 5'(RESET_EDGES)) begin
      assume (!core_rst_n);
    end
    if (started && $past(!ring_rst_n) && $past(ring_reset_edges) < 5'(RESET_EDGES)) begin
      assume (!ring_rst_n);
    end
  end

  // Ports and table contents
  // The ring node reads reg_rdata and reg_status only out of its domain's reset. In that reset a stale done
  // pulse of the mutant may raise the acknowledge of a request that the core did not take, which ends before
  // the reset does.
  always @($global_clock) begin
    if (ring_reset_n) begin
      assert (reg_rdata_original == reg_rdata_mutant);
      assert (reg_status_original == reg_status_mutant);
    end
    assert (commit_take_original == commit_take_mutant);
    assert (frame_original == frame_mutant);
    assert (tab_rd_valid_original == tab_rd_valid_mutant);
    if (tab_rd_valid_original) begin
      assert (tab_rd_data_original == tab_rd_data_mutant);
    end
    assert (watch_stored_original == watch_stored_mutant);
  end

endmodule
