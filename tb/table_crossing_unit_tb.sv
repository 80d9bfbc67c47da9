// Table write crossing alone (cfg_regs and matrix_table with their reset synchronizers), held to the rule that the
// acknowledge rises only after the macro holds the word that the request carries. The ring clock first runs
// steady at 6.25 to 40 core periods, then at 5 ns with one period stretched across a core reset.
module table_crossing_unit_tb;
  localparam real CORE_PERIOD = 0.8;
  localparam int READ_RUN = 16;
  localparam int RESET_CYCLES = 16;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_TABLE_WRITE = 8'h03;
  localparam logic [7:0] ADDR_COEF_A = 8'h20;
  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam int WORD_OLD = 5;
  localparam int WORD_NEW = 41;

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
  // Ring edges fall 0.03 to 0.73 ns after a core rising edge and never on one, for every period used here.
  real ring_period = 5.0;
  real ring_stretch = 0.0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #0.13;
    forever begin
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
      #(ring_period / 2.0 + ring_stretch);
      ring_stretch = 0.0;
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
  int  errors = 0;
  int  early = 0;
  int  acknowledges = 0;
  bit  ack_before = 1'b0;

  always @(negedge core_clk) begin
    if (u_regs.table_ack && !ack_before) begin
      acknowledges++;
      if (u_table.u_table.u_macro.memory[stage_word] !== stage_data) begin
        early++;
        if (early <= 5) begin
          $display("Error: %0.1f ns: table write acknowledged while word %0d does not yet hold the staged data",
                   $realtime, stage_word);
        end
      end
    end
    ack_before = u_regs.table_ack;
  end

  // Ring side: one register write per four ring cycles, as the ring node forwards a packet
  logic [1:0] last_status;

  task automatic ring_access(input logic [7:0] address, input logic [31:0] data);
    @(negedge ring_clk);
    reg_addr = address;
    reg_wdata = data;
    ring_write = 1'b1;
    #0.05;
    last_status = reg_status;
    @(negedge ring_clk);
    ring_write = 1'b0;
    reg_addr = ADDR_STATUS;
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  function automatic bit table_busy();
    return reg_addr == ADDR_STATUS && reg_rdata[3];
  endfunction

  // The host retries a write that returns busy, and gives up after a limit
  task automatic ring_write_done(input logic [7:0] address, input logic [31:0] data, output bit done);
    done = 1'b0;
    for (int attempt = 0; attempt < 200 && !done; attempt++) begin
      ring_access(address, data);
      done = last_status == STATUS_DONE;
      if (!done) begin
        ring_idle(2);
      end
    end
  endtask

  task automatic wait_table_idle();
    int cycles = 0;
    ring_idle(8);
    while (table_busy() && cycles < 400) begin
      @(negedge ring_clk);
      cycles++;
    end
    if (table_busy()) begin
      errors++;
      $display("Error: %0.1f ns: the table write crossing stays busy", $realtime);
    end
  endtask

  function automatic logic [255:0] staged(input logic [31:0] coefficient);
    return {stage_data[255:32], coefficient};
  endfunction

  // Expected table contents, by the writes that returned done
  logic [255:0] expected [int];

  task automatic check_table(input string phase);
    foreach (expected[word]) begin
      if (u_table.u_table.u_macro.memory[word] !== expected[word]) begin
        errors++;
        $display("Error: %s: table word %0d holds %h, the last write that returned done %h", phase, word,
                 u_table.u_table.u_macro.memory[word][31:0], expected[word][31:0]);
      end
    end
  endtask

  // Both domains from reset, with every staging coefficient written once
  task automatic reset_all();
    bit done;
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES + 4) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    ring_idle(8);
    for (int coefficient = 0; coefficient < 8; coefficient++) begin
      ring_write_done(ADDR_COEF_A + 8'(coefficient), 32'h1000_0000 * coefficient, done);
      ring_idle(2);
    end
  endtask

  // Row setup reads: runs of READ_RUN cycles with gaps, while enabled
  bit reads_on = 1'b0;
  int read_gap_max = 60;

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

  // Core resets while enabled: half at random, half right after a ring edge that samples the acknowledge
  bit resets_on = 1'b0;
  int core_resets = 0;

  initial begin
    forever begin
      @(negedge core_clk);
      if (resets_on) begin
        if ($urandom_range(0, 1)) begin
          repeat ($urandom_range(20, 600)) @(negedge core_clk);
        end else begin
          do @(posedge ring_clk); while (!u_regs.table_ack);
          @(negedge core_clk);
        end
        core_rst_n = 1'b0;
        core_resets++;
        repeat ($urandom_range(RESET_CYCLES, 3 * RESET_CYCLES)) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
    end
  end

  // Steady ring: table writes of fresh data to random words, with core resets and row setup reads
  task automatic steady_phase(input real period, input int transfers);
    int early_before = early;
    int taken = 0;
    bit done;
    ring_period = period;
    reset_all();
    expected.delete();
    resets_on = 1'b1;
    reads_on = 1'b1;
    for (int transfer = 0; transfer < transfers; transfer++) begin
      logic [31:0] coefficient = $urandom;
      logic [5:0] word = 6'($urandom);
      ring_write_done(ADDR_COEF_A, coefficient, done);
      ring_write_done(ADDR_TABLE_WRITE, 32'(word), done);
      if (done) begin
        expected[word] = staged(coefficient);
        taken++;
      end
      ring_idle($urandom_range(0, 6));
    end
    resets_on = 1'b0;
    wait (core_rst_n);
    reads_on = 1'b0;
    wait_table_idle();
    check_table($sformatf("steady ring of %0.2f core periods", period / CORE_PERIOD));
    $display("table crossing, steady ring of %0.2f core periods: %0d table writes, %0d core resets so far, %0d early acknowledges",
             period / CORE_PERIOD, taken, core_resets, early - early_before);
  endtask

  // Stretched ring
  // A table write is acknowledged, the ring edge E1 samples the acknowledge, and the core reset port falls at
  // once. The ring period after E1 lasts 'stretch' core periods, and the rest 5 ns. The host writes a second
  // table write at the second edge after E2, the only edge at which the crossing reads idle, and a run of row
  // setup reads starts 'offset' core cycles after E2.
  int stretch_early [int];
  int stretch_quick [int];

  task automatic stretch_case(input int periods, input int stretch_tenths, input int offset);
    bit done;
    logic [31:0] coefficient = 32'hA000_0000 + 32'(stretch_tenths * 16 + offset);
    int early_before = early;
    ring_period = 5.0;
    reset_all();
    expected.delete();

    // The second word first holds other data
    ring_write_done(ADDR_COEF_A, ~coefficient, done);
    ring_write_done(ADDR_TABLE_WRITE, WORD_NEW, done);
    wait_table_idle();
    ring_write_done(ADDR_COEF_A, coefficient, done);
    ring_idle(2);
    ring_write_done(ADDR_TABLE_WRITE, WORD_OLD, done);
    expected[WORD_OLD] = staged(coefficient);

    do @(posedge ring_clk); while (!u_regs.table_ack);
    ring_stretch = 0.1 * stretch_tenths - ring_period;
    fork
      begin
        @(negedge core_clk);
        core_rst_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
      end
      begin
        @(posedge ring_clk);
        repeat (offset) @(negedge core_clk);
        tab_rd_req = 1'b1;
        repeat (READ_RUN) begin
          tab_rd_addr = 6'($urandom);
          @(negedge core_clk);
        end
        tab_rd_req = 1'b0;
      end
      begin
        @(posedge ring_clk);
        @(posedge ring_clk);
        ring_access(ADDR_TABLE_WRITE, WORD_NEW);
        if (last_status == STATUS_DONE) begin
          expected[WORD_NEW] = staged(coefficient);
          stretch_quick[periods]++;
        end
      end
    join
    wait_table_idle();
    check_table($sformatf("ring period stretched to %0.1f ns, reads %0d cycles after E2", 0.1 * stretch_tenths, offset));
    stretch_early[periods] += early - early_before;
  endtask

  initial begin
    real steady [5] = '{5.0, 16.0, 20.0, 25.6, 32.0};

    foreach (steady[index]) begin
      steady_phase(steady[index], 300);
    end

    // 6.4 ns (8 core periods) to 24 ns (30 core periods) in steps of 0.2 ns, each with every read offset, reported
    // by whole core periods
    for (int periods = 8; periods <= 30; periods++) begin
      stretch_early[periods] = 0;
      stretch_quick[periods] = 0;
      for (int step = 0; step < 4 && (periods < 30 || step == 0); step++) begin
        for (int offset = 0; offset < READ_RUN; offset++) begin
          stretch_case(periods, 8 * periods + 2 * step, offset);
        end
      end
      $display("table crossing, one ring period of %0d to %0.2f core periods: %0d cases with the second write at E4, %0d early acknowledges",
               periods, periods + (periods < 30 ? 0.75 : 0.0), stretch_quick[periods], stretch_early[periods]);
    end

    if (stretch_quick.sum() == 0) begin
      errors++;
      $display("Error: no stretched ring period let the second table write in at E4");
    end

    $display("table crossing: %0d acknowledges, %0d early, %0d other errors; the second write at E4 in %0d stretched cases",
             acknowledges, early, errors, stretch_quick.sum());
    if (errors == 0 && early == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #50ms;
    $display("Error: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
