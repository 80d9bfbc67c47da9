// Per-entry clock gates against shadow entries on the free-running clock, bound into the testbench outside sign-off

// Shadow of one register file with gated entries. Entry e takes data[e] in every cycle with write[e], as a
// plain enabled register would, and is compared with the design's entry in the middle of each cycle, when
// both copies have settled. While gates_open is asserted (core reset or scan) every gate is open and an
// entry may take any value, so an entry counts again from its next write.
module gate_shadow #(
  parameter string NAME = "",
  parameter int    ENTRIES = 4,
  parameter int    WIDTH = 8,
  parameter int    DEPTH = ENTRIES
) (
  input logic                            clk,
  input logic                            gates_open,
  input logic [ENTRIES-1:0]              write,
  input logic [ENTRIES-1:0][WIDTH-1:0]   data,
  input logic [ENTRIES-1:0][WIDTH-1:0]   held,
  input logic                            writes_needed,
  input logic                            run_over
);

  logic [ENTRIES-1:0][WIDTH-1:0] shadow;
  bit [ENTRIES-1:0]              known;
  bit [ENTRIES-1:0]              differs;
  longint                        writes;
  longint                        differences;

  // With +gate_stop a run ends at the first difference, which keeps the runs on a broken copy short. Such a
  // run may end before some register files were written, so a missing write is then not reported.
  bit stop;

  initial begin
    writes = 0;
    differences = 0;
    stop = $test$plusargs("gate_stop");
  end

  always @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (gates_open) begin
        known[e] <= 0;
      end else if (write[e]) begin
        shadow[e] <= data[e];
        known[e] <= 1;
        writes++;
      end
    end
  end

  always @(negedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (known[e] && held[e] !== shadow[e]) begin
        differences++;
        if (!differs[e]) begin
          eis_warp_tb.complain($sformatf("gate probe: %s holds %h, its shadow %h", entry_name(e), held[e],
                                         shadow[e]));
          if (stop) begin
            eis_warp_tb.abandon("gate probe: the run stops at the first difference");
          end
        end
        differs[e] = 1;
      end else begin
        differs[e] = 0;
      end
    end
  end

  function automatic string entry_name(int e);
    if (ENTRIES == 1) begin
      return NAME;
    end
    if (DEPTH < ENTRIES) begin
      return $sformatf("%s %0d entry %0d", NAME, e / DEPTH, e % DEPTH);
    end
    return $sformatf("%s entry %0d", NAME, e);
  endfunction

  always @(posedge run_over) begin
    $display("gate probe, %s: %0d writes, %0d entry cycles differing from the shadow", NAME, writes, differences);
    if (writes == 0 && writes_needed && !stop) begin
      eis_warp_tb.complain($sformatf("gate probe, %s: no write seen", NAME));
    end
  end

endmodule

// Release 1.1's write rule of each register file, in terms of the present RTL's signals
`define GATE_QUEUES  eis_warp_tb.dut.u_fill_unit.u_queues
`define GATE_REPACK  eis_warp_tb.dut.u_fill_unit.u_repack
`define GATE_REPLAY  eis_warp_tb.dut.u_line_cache.u_replay_buffer
`define GATE_WINDOW  eis_warp_tb.dut.u_line_cache.u_window_addr
`define GATE_PACK    eis_warp_tb.dut.u_out_pack

module gate_probe;

  logic clk;
  logic gates_open;

  assign clk = eis_warp_tb.dut.core_clk;
  assign gates_open = eis_warp_tb.dut.core_reset_n !== 1'b1 || eis_warp_tb.dut.scan_en !== 1'b0;

  // The testbench names a phase without a name once the run is over, ahead of its verdict
  bit run_over;
  bit chroma_seen;

  always @(posedge clk) begin
    if (eis_warp_tb.queue_phase == "") begin
      run_over <= 1;
    end
    if (`GATE_REPACK.beat_take && `GATE_REPACK.chroma) begin
      chroma_seen <= 1;
    end
  end

  // A port connection truncates a register file wider than its shadow without a word, so the widths are
  // checked here.
  initial begin
    check_width("fill queue", $bits(`GATE_QUEUES.store), 32 * 77);
    check_width("repack beat store", $bits(`GATE_REPACK.beat_store), 3 * 80);
    check_width("repack descriptors", $bits(`GATE_REPACK.word_info_store) + $bits(`GATE_REPACK.beat_info_store),
                4 * 42);
    check_width("repack window", $bits(`GATE_REPACK.window_store), 2 * 80);
    check_width("repack half group", $bits(`GATE_REPACK.group_half), 40);
    check_width("replay buffer", $bits(`GATE_REPLAY.entry_data) + $bits(`GATE_REPLAY.entry_top), 4 * 156);
    check_width("window address skid", $bits(`GATE_WINDOW.in_entry), 2 * 56);
    check_width("out_pack sample", $bits(`GATE_PACK.samples), 7 * 10);
    check_width("out_pack length queue", $bits(`GATE_PACK.length_queue), 4 * 6);
    check_width("out_pack beat queue", $bits(`GATE_PACK.beat_queue), 4 * 82);
  end

  function automatic void check_width(string name, int bits, int expected);
    if (bits != expected) begin
      $fatal(1, "gate probe, %s: the RTL holds %0d bits, the shadow %0d", name, bits, expected);
    end
  endfunction

  // Fill queues: entry e of queue q takes the pushed word when the word's lane is q and write_pointer[q] is e
  logic [31:0] queue_write;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int e = 0; e < 8; e++) begin
        queue_write[8 * q + e] = `GATE_QUEUES.push_lane[q] && `GATE_QUEUES.write_pointer[q] == 3'(e);
      end
    end
  end

  gate_shadow #(.NAME("fill queue"), .ENTRIES(32), .WIDTH(77), .DEPTH(8)) u_fill_queues (
    .clk           (clk),
    .gates_open    (gates_open),
    .write         (queue_write),
    .data          ({32{`GATE_QUEUES.push_sequence, `GATE_QUEUES.word_row, `GATE_QUEUES.word_index[4:2],
                        `GATE_QUEUES.word_data}}),
    .held          (`GATE_QUEUES.store),
    .writes_needed (1'b1),
    .run_over      (run_over)
  );

  // Repack beat store: the captured beat goes to entry beat_write
  logic [2:0] beat_store_write;

  always_comb begin
    for (int e = 0; e < 3; e++) begin
      beat_store_write[e] = `GATE_REPACK.capture_valid && `GATE_REPACK.beat_write == 2'(e);
    end
  end

  gate_shadow #(.NAME("repack beat store"), .ENTRIES(3), .WIDTH(80)) u_beat_store (
    .clk           (clk),
    .gates_open    (gates_open),
    .write         (beat_store_write),
    .data          ({3{`GATE_REPACK.capture_samples}}),
    .held          (`GATE_REPACK.beat_store),
    .writes_needed (1'b1),
    .run_over      (run_over)
  );

  // Repack descriptors: both descriptors of a row go to entry info_write
  logic [3:0]       info_write;
  logic [3:0][41:0] info_held;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      info_write[e] = `GATE_REPACK.info_push && `GATE_REPACK.info_write == 2'(e);
      info_held[e] = {`GATE_REPACK.word_info_store[e], `GATE_REPACK.beat_info_store[e]};
    end
  end

  gate_shadow #(.NAME("repack descriptors"), .ENTRIES(4), .WIDTH(42)) u_descriptors (
    .clk           (clk),
    .gates_open    (gates_open),
    .write         (info_write),
    .data          ({4{`GATE_REPACK.info_row, `GATE_REPACK.info_word, `GATE_REPACK.info_start,
                       `GATE_REPACK.info_high, `GATE_REPACK.info_beats, `GATE_REPACK.info_odd}}),
    .held          (info_held),
    .writes_needed (1'b1),
    .run_over      (run_over)
  );

  // Repack window: a single pop moves place 1 down, and a group is pushed into place window_kept[0]. The
  // push wins when both write place 0.
  logic [1:0]       window_write;
  logic [1:0][79:0] window_data;
  logic             window_push_first;

  always_comb begin
    window_push_first = `GATE_REPACK.group_push && !`GATE_REPACK.window_kept[0];
    window_write[0] = window_push_first || `GATE_REPACK.window_pop == 2'd1;
    window_write[1] = `GATE_REPACK.group_push && `GATE_REPACK.window_kept[0];
    window_data[0] = window_push_first ? `GATE_REPACK.group_data : `GATE_REPACK.window_store[1];
    window_data[1] = `GATE_REPACK.group_data;
  end

  gate_shadow #(.NAME("repack window"), .ENTRIES(2), .WIDTH(80)) u_window (
    .clk           (clk),
    .gates_open    (gates_open),
    .write         (window_write),
    .data          (window_data),
    .held          (`GATE_REPACK.window_store),
    .writes_needed (1'b1),
    .run_over      (run_over)
  );

  // Repack half group: the first beat of a chroma group, which luma runs never write
  gate_shadow #(.NAME("repack half group"), .ENTRIES(1), .WIDTH(40)) u_half_group (
    .clk           (clk),
    .gates_open    (gates_open),
    .write         (`GATE_REPACK.beat_take && `GATE_REPACK.chroma && !`GATE_REPACK.group_odd),
    .data          (`GATE_REPACK.beat_head[39:0]),
    .held          (`GATE_REPACK.group_half),
    .writes_needed (chroma_seen),
    .run_over      (run_over)
  );

  // Replay buffer: a push goes to entry tail[1:0]
  logic [3:0]        replay_write;
  logic [3:0][155:0] replay_held;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      replay_write[e] = `GATE_REPLAY.push && `GATE_REPLAY.tail[1:0] == 2'(e);
      replay_held[e] = {`GATE_REPLAY.entry_data[e], `GATE_REPLAY.entry_top[e]};
    end
  end

  gate_shadow #(.NAME("replay buffer"), .ENTRIES(4), .WIDTH(156)) u_replay (
    .clk           (clk),
    .gates_open    (gates_open),
    .write         (replay_write),
    .data          ({4{`GATE_REPLAY.push_data, `GATE_REPLAY.push_top}}),
    .held          (replay_held),
    .writes_needed (1'b1),
    .run_over      (run_over)
  );

  // Window address skid: a sample is loaded into the first free entry, and a pop moves the second entry
  // down. Only the second entry is gated.
  logic [1:0]       skid_write;
  logic [1:0][55:0] skid_data;
  logic [55:0]      skid_sample;

  always_comb begin
    skid_sample = {`GATE_WINDOW.smp_row_last, `GATE_WINDOW.smp_strip_last, `GATE_WINDOW.smp_top, `GATE_WINDOW.smp_y,
                   `GATE_WINDOW.smp_x};
    skid_write[0] = (`GATE_WINDOW.in_count == 2'd0 && `GATE_WINDOW.in_push) ||
                    (`GATE_WINDOW.in_count == 2'd1 && `GATE_WINDOW.in_pop && `GATE_WINDOW.in_push) ||
                    (`GATE_WINDOW.in_count == 2'd2 && `GATE_WINDOW.in_pop);
    skid_write[1] = (`GATE_WINDOW.in_count == 2'd1 && `GATE_WINDOW.in_push && !`GATE_WINDOW.in_pop) ||
                    (`GATE_WINDOW.in_count == 2'd2 && `GATE_WINDOW.in_pop && `GATE_WINDOW.in_push);
    skid_data[0] = `GATE_WINDOW.in_count == 2'd2 ? `GATE_WINDOW.in_entry[1] : skid_sample;
    skid_data[1] = skid_sample;
  end

  gate_shadow #(.NAME("window address skid"), .ENTRIES(2), .WIDTH(56)) u_window_skid (
    .clk           (clk),
    .gates_open    (gates_open),
    .write         (skid_write),
    .data          (skid_data),
    .held          (`GATE_WINDOW.in_entry),
    .writes_needed (1'b1),
    .run_over      (run_over)
  );

  // Output packer samples: an accepted sample goes to register sample_index, but for the last of a luma
  // beat, which has no register
  logic [6:0] sample_write;

  always_comb begin
    for (int e = 0; e < 7; e++) begin
      sample_write[e] = `GATE_PACK.pix_accept && `GATE_PACK.sample_index == 3'(e);
    end
  end

  gate_shadow #(.NAME("out_pack sample"), .ENTRIES(7), .WIDTH(10)) u_samples (
    .clk           (clk),
    .gates_open    (gates_open),
    .write         (sample_write),
    .data          ({7{`GATE_PACK.pix_data}}),
    .held          (`GATE_PACK.samples),
    .writes_needed (1'b1),
    .run_over      (run_over)
  );

  // Output packer burst lengths: an address handshake writes entry length_write
  logic [3:0] length_write;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      length_write[e] = `GATE_PACK.aw_handshake && `GATE_PACK.length_write == 2'(e);
    end
  end

  gate_shadow #(.NAME("out_pack length queue"), .ENTRIES(4), .WIDTH(6)) u_lengths (
    .clk           (clk),
    .gates_open    (gates_open),
    .write         (length_write),
    .data          ({4{`GATE_PACK.axi_awlen[5:0]}}),
    .held          (`GATE_PACK.length_queue),
    .writes_needed (1'b1),
    .run_over      (run_over)
  );

  // Output packer beat queue: a complete beat goes to entry beat_write
  logic [3:0] beat_queue_write;

  always_comb begin
    for (int e = 0; e < 4; e++) begin
      beat_queue_write[e] = `GATE_PACK.beat_push && `GATE_PACK.beat_write == 2'(e);
    end
  end

  gate_shadow #(.NAME("out_pack beat queue"), .ENTRIES(4), .WIDTH(82)) u_beat_queue (
    .clk           (clk),
    .gates_open    (gates_open),
    .write         (beat_queue_write),
    .data          ({4{`GATE_PACK.pack_mode, `GATE_PACK.beat_samples}}),
    .held          (`GATE_PACK.beat_queue),
    .writes_needed (1'b1),
    .run_over      (run_over)
  );

endmodule

`undef GATE_QUEUES
`undef GATE_REPACK
`undef GATE_REPLAY
`undef GATE_WINDOW
`undef GATE_PACK

bind eis_warp_tb gate_probe u_gate_probe ();
