// Table write crossing under ring clocks of any period, pause and speed-up, with core and ring resets
module ring_clock_unit_tb;
  localparam int READ_RUN = 16;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_TABLE_WRITE = 8'h03;
  localparam logic [7:0] ADDR_COEF_A = 8'h20;
  localparam logic [1:0] STATUS_DONE = 2'd1;

  // Settings
  int core_ps = 800;
  int ring_ps = 5000;
  int transfers = 2000;
  int reset_max = 48;
  int stretch_ps = 0;
  int stretch_count = 1;
  int pause_ps = 0;
  int ring_reset_percent = 0;
  int read_gap_max = 60;
  int burst_ps = 0;
  int burst_after = 24;

  initial begin
    void'($value$plusargs("core_ps=%d", core_ps));
    void'($value$plusargs("ring_ps=%d", ring_ps));
    void'($value$plusargs("transfers=%d", transfers));
    void'($value$plusargs("reset_max=%d", reset_max));
    void'($value$plusargs("stretch_ps=%d", stretch_ps));
    void'($value$plusargs("stretch_count=%d", stretch_count));
    void'($value$plusargs("pause_ps=%d", pause_ps));
    void'($value$plusargs("ring_resets=%d", ring_reset_percent));
    void'($value$plusargs("read_gap_max=%d", read_gap_max));
    void'($value$plusargs("burst_ps=%d", burst_ps));
    void'($value$plusargs("burst_after=%d", burst_after));
  end

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         core_reset_n;
  logic         ring_reset_n;
  logic         ring_write = 1'b0;
  logic         reg_write;
  logic [7:0]   reg_addr = ADDR_STATUS;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic [1:0]   reg_status;
  logic [5:0]   stage_word;
  logic [255:0] stage_data;
  logic         table_take;
  logic         table_written;
  logic         tab_rd_req = 1'b0;
  logic [5:0]   tab_rd_addr = '0;
  logic         tab_rd_valid;
  logic [255:0] tab_rd_data;

  // Clocks
  // The first rising ring edge lies 269 ps before the first rising core edge, so with even periods in ps the ring
  // rises on odd picoseconds and the core on even ones. Edges that meet anyway are counted and fail the run. A ring
  // period is stretched by adding to its low phase: stretch_left periods of stretch_ns each.
  int  stretch_left = 0;
  real stretch_ns = 0.0;
  bit  pausing = 1'b0;

  initial begin
    #1;
    forever #(core_ps / 2000.0) core_clk = ~core_clk;
  end

  initial begin
    #(1.0 + core_ps / 2000.0 - 0.269);
    forever begin
      ring_clk = 1'b1;
      #(ring_ps / 2000.0);
      ring_clk = 1'b0;
      if (stretch_left > 0) begin
        pausing = 1'b1;
        stretch_left--;
        #(stretch_ns - ring_ps / 2000.0);
        pausing = 1'b0;
      end else begin
        #(ring_ps / 2000.0);
      end
    end
  end

  realtime core_edge = -1.0;
  realtime ring_edge = -2.0;
  int      coincident = 0;

  always @(posedge core_clk) begin
    core_edge = $realtime;
    if (core_edge == ring_edge) begin
      coincident++;
    end
  end

  always @(posedge ring_clk) begin
    ring_edge = $realtime;
    if (core_edge == ring_edge) begin
      coincident++;
    end
  end

  // Design, as eis_warp connects it outside scan mode
  reset_sync u_core_reset (.clk(core_clk), .rst_n_in(core_rst_n), .scan_mode(1'b0), .rst_n_out(core_reset_n));
  reset_sync u_ring_reset (.clk(ring_clk), .rst_n_in(ring_rst_n), .scan_mode(1'b0), .rst_n_out(ring_reset_n));

  assign reg_write = ring_write & ring_reset_n;

  cfg_regs u_regs (
    .ring_clk (ring_clk), .ring_rst_n (ring_reset_n), .core_clk (core_clk), .core_rst_n (core_reset_n),
    .ring_rst_port_n (ring_rst_n), .reg_write (reg_write), .reg_addr (reg_addr), .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata), .reg_status (reg_status), .cfg_passes (), .cfg_table_buffer (), .cfg_strip_step (),
    .cfg_src_width (), .cfg_src_height (), .cfg_out_width (), .cfg_out_height (), .cfg_src_stride (),
    .cfg_dst_stride (), .cfg_src_y_base (), .cfg_src_c_base (), .cfg_dst_y_base (), .cfg_dst_c_base (),
    .stage_word (stage_word), .stage_data (stage_data), .commit_take (), .table_take (table_take),
    .table_written (table_written), .core_running (1'b0), .core_set_waiting (1'b0), .core_flags (5'd0)
  );

  matrix_table u_table (
    .clk (core_clk), .rst_n (core_reset_n), .scan_en (1'b0), .tab_rd_req (tab_rd_req), .tab_rd_addr (tab_rd_addr),
    .tab_rd_valid (tab_rd_valid), .tab_rd_data (tab_rd_data), .write_take (table_take), .write_word (stage_word),
    .write_data (stage_data), .write_done (table_written)
  );

  // Acknowledge rule
  // Checked half a core cycle after each rise, when the macro write that must precede it has landed.
  int errors = 0;
  int early = 0;
  int missing = 0;
  int acknowledges = 0;
  bit ack_before = 1'b0;

  always @(negedge core_clk) begin
    if (u_regs.table_ack && !ack_before) begin
      acknowledges++;
      if (u_table.u_table.u_macro.memory[stage_word] !== stage_data) begin
        early++;
        if (early <= 5) begin
          $display("Error: %0.3f ns: table write acknowledged while word %0d does not yet hold the staged data",
                   $realtime, stage_word);
        end
      end
    end
    ack_before = u_regs.table_ack;
  end

  // Expected table contents
  // A write that a ring reset meets in flight may be completed or dropped, so a word may hold any of the values
  // written since its last write that the ring saw through to idle. A word with no such write may hold anything.
  logic [255:0] allowed [int][$];
  bit           unknown [int];

  task automatic settle(input int word, input logic [255:0] data, input bit certain);
    if (certain) begin
      allowed[word] = {data};
      unknown[word] = 1'b0;
    end else begin
      if (!allowed.exists(word)) begin
        unknown[word] = 1'b1;
      end
      allowed[word].push_back(data);
    end
  endtask

  // The table write that returned done and whose crossing the ring has not yet read idle
  bit           open_write = 1'b0;
  int           open_word;
  logic [255:0] open_data;

  // Idle rule: when the ring reads the crossing idle, the open write is in the macro
  bit busy_before = 1'b0;

  always @(negedge ring_clk) begin
    if (busy_before && !u_regs.table_busy && open_write && ring_rst_n && ring_reset_n) begin
      open_write = 1'b0;
      settle(open_word, open_data, 1'b1);
      if (u_table.u_table.u_macro.memory[open_word] !== open_data) begin
        missing++;
        if (missing <= 5) begin
          $display("Error: %0.3f ns: the ring reads the table write idle while word %0d holds %h, not %h",
                   $realtime, open_word, u_table.u_table.u_macro.memory[open_word][31:0], open_data[31:0]);
        end
      end
    end
    busy_before = u_regs.table_busy;
  end

  // Ring side: one register write per four ring cycles, as the ring node forwards a packet
  logic [1:0] last_status;

  task automatic ring_access(input logic [7:0] address, input logic [31:0] data);
    @(negedge ring_clk);
    reg_addr = address;
    reg_wdata = data;
    ring_write = 1'b1;
    #0.01;
    last_status = reg_status;
    @(negedge ring_clk);
    ring_write = 1'b0;
    reg_addr = ADDR_STATUS;
    repeat (2) @(negedge ring_clk);
  endtask

  task automatic ring_write_done(input logic [7:0] address, input logic [31:0] data, output bit done);
    done = 1'b0;
    for (int attempt = 0; attempt < 5000 && !done; attempt++) begin
      ring_access(address, data);
      done = last_status == STATUS_DONE;
    end
    if (!done) begin
      errors++;
      $display("Error: %0.3f ns: the host gave up on a write to %h", $realtime, address);
    end
  endtask

  // Row setup reads: runs of READ_RUN cycles with gaps, while enabled
  bit reads_on = 1'b0;

  initial begin
    forever begin
      @(negedge core_clk);
      if (reads_on) begin
        repeat ($urandom_range(1, read_gap_max)) @(negedge core_clk);
        tab_rd_req = 1'b1;
        repeat (READ_RUN) begin
          tab_rd_addr = 6'($urandom);
          @(negedge core_clk);
        end
        tab_rd_req = 1'b0;
      end
    end
  end

  // Speed-up after a core reset: with burst_ps set, the ring runs at burst_ps from burst_after core cycles after
  // each rise of core_rst_n, for 300 core cycles, and at ring_ps otherwise
  int  base_ps;
  bit  bursting = 1'b0;

  task automatic speed_up();
    if (burst_ps > 0) begin
      repeat (burst_after) @(negedge core_clk);
      bursting = 1'b1;
      ring_ps = burst_ps;
      repeat (300) @(negedge core_clk);
      ring_ps = base_ps;
      bursting = 1'b0;
    end
  endtask

  initial begin
    #0.5;
    base_ps = ring_ps;
  end

  // Core resets: half at random, half right after a ring edge that takes the acknowledge into its synchronizer.
  // With stretch_ps set, the ring periods that follow such an edge are stretched across the reset. A random
  // pause never overlaps a core reset.
  bit resets_on = 1'b0;
  bit core_reset_window = 1'b0;
  int core_resets = 0;
  int stretched = 0;
  int unseen = 0;
  bit ring_saw_reset;

  // Every core reset must show in the ring's STATUS bit 4, which refuses ring transfers while it is set
  always @(posedge ring_clk) begin
    if (u_regs.core_in_reset) begin
      ring_saw_reset = 1'b1;
    end
  end

  initial begin
    forever begin
      @(negedge core_clk);
      if (resets_on) begin
        bit on_acknowledge;
        on_acknowledge = $urandom_range(0, 1);
        if (on_acknowledge) begin
          do begin
            @(posedge ring_clk);
          end while (resets_on && (!u_regs.table_ack || pausing || stretch_left > 0 || bursting));
        end else begin
          repeat ($urandom_range(20, 600)) @(negedge core_clk);
          wait (!pausing && stretch_left == 0 && !bursting);
        end
        if (resets_on) begin
          core_reset_window = 1'b1;
          if (on_acknowledge) begin
            if (stretch_ps > 0) begin
              stretch_ns = stretch_ps / 1000.0;
              stretch_left = stretch_count;
              stretched++;
            end
            @(negedge core_clk);
          end
          core_rst_n = 1'b0;
          core_resets++;
          ring_saw_reset = 1'b0;
          repeat ($urandom_range(16, reset_max)) @(negedge core_clk);
          core_rst_n = 1'b1;
          fork
            speed_up();
          join_none
          wait (core_reset_n);
          repeat (4) @(posedge ring_clk);
          if (!ring_saw_reset) begin
            unseen++;
            if (unseen <= 5) begin
              $display("Error: %0.3f ns: the ring never showed the core reset that ended here", $realtime);
            end
          end
          core_reset_window = 1'b0;
        end
      end
    end
  end

  // Pauses of the ring clock away from core resets
  bit pauses_on = 1'b0;
  int pauses = 0;

  initial begin
    forever begin
      @(posedge ring_clk);
      if (pauses_on && pause_ps > 0) begin
        repeat ($urandom_range(20, 200)) @(posedge ring_clk);
        if (!core_reset_window && core_rst_n && stretch_left == 0) begin
          stretch_ns = pause_ps / 1000.0;
          stretch_left = 1;
          pauses++;
        end
      end
    end
  end

  // Ring reset after a table write, at a random point of its crossing. The write may be completed or dropped.
  int ring_resets = 0;

  task automatic ring_reset();
    #($urandom_range(0, ring_ps - 1) / 1000.0);
    ring_rst_n = 1'b0;
    ring_resets++;
    if (open_write) begin
      open_write = 1'b0;
      settle(open_word, open_data, 1'b0);
    end
    repeat ($urandom_range(16, 24)) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    wait (ring_reset_n);
  endtask

  // Table contents against the writes that returned done
  task automatic check_table();
    foreach (allowed[word]) begin
      logic [255:0] held = u_table.u_table.u_macro.memory[word];
      bit           match = unknown[word];
      foreach (allowed[word][index]) begin
        match |= held === allowed[word][index];
      end
      if (!match) begin
        missing++;
        $display("Error: table word %0d holds %h, the last write that returned done %h", word, held[31:0],
                 allowed[word][$][31:0]);
      end
    end
  endtask

  initial begin
    bit done;
    bit skip_coefficient = 1'b0;
    logic [31:0] coefficient = '0;
    int writes = 0;

    $display("ring clock: core %0d ps, ring %0d ps (%0.2f core periods), stretch %0d ps x %0d, pause %0d ps, ring resets %0d%%",
             core_ps, ring_ps, real'(ring_ps) / core_ps, stretch_ps, stretch_count, pause_ps, ring_reset_percent);

    // Both domains from reset, and every staging coefficient written once
    repeat (30) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    wait (ring_reset_n && core_reset_n);
    repeat (8) @(negedge ring_clk);
    for (int index = 0; index < 8; index++) begin
      ring_write_done(ADDR_COEF_A + 8'(index), 32'h1000_0000 * index, done);
    end

    // Table writes of fresh data to random words
    resets_on = 1'b1;
    reads_on = 1'b1;
    pauses_on = 1'b1;
    for (int transfer = 0; transfer < transfers; transfer++) begin
      logic [5:0] word;
      word = 6'($urandom);
      if (!skip_coefficient) begin
        coefficient = $urandom;
        ring_write_done(ADDR_COEF_A, coefficient, done);
      end
      skip_coefficient = 1'b0;
      ring_write_done(ADDR_TABLE_WRITE, 32'(word), done);
      if (done) begin
        writes++;
        open_write = 1'b1;
        open_word = word;
        open_data = {stage_data[255:32], coefficient};
      end
      if ($urandom_range(0, 99) < ring_reset_percent) begin
        repeat ($urandom_range(0, 12)) @(negedge ring_clk);
        ring_reset();
        skip_coefficient = $urandom_range(0, 1);
      end else begin
        repeat ($urandom_range(0, 6)) @(negedge ring_clk);
      end
    end

    // Drain: the last write must be in the macro when the crossing reads idle
    resets_on = 1'b0;
    pauses_on = 1'b0;
    wait (core_rst_n && core_reset_n && !core_reset_window && stretch_left == 0);
    reads_on = 1'b0;
    for (int cycle = 0; cycle < 2000 && u_regs.table_busy; cycle++) begin
      @(negedge ring_clk);
    end
    @(negedge ring_clk);
    if (u_regs.table_busy) begin
      errors++;
      $display("Error: the table write crossing stays busy");
    end
    check_table();

    $display("ring clock: %0d table writes done, %0d acknowledges, %0d core resets, %0d ring resets, %0d stretched, %0d pauses",
             writes, acknowledges, core_resets, ring_resets, stretched, pauses);
    $display("ring clock: %0d early acknowledges, %0d words missing, %0d core resets unseen, %0d coincident edges, %0d other errors",
             early, missing, unseen, coincident, errors);
    if (errors == 0 && early == 0 && missing == 0 && unseen == 0 && coincident == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #10ms;
    $display("Error: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
