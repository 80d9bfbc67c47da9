// Fill queues against release 1.2's, cycle by cycle, with pops, forced heads and resets in mid-traffic
module fill_queues_lockstep_unit_tb;
  localparam int DEPTH = 8;
  localparam int CYCLES = 400000;
  localparam int AGE_LIMIT = 55;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               strip_go = 1'b0;
  logic               first_row_we = 1'b0;
  logic signed [14:0] first_row = '0;
  logic               word_push = 1'b0;
  logic [59:0]        word_data = '0;
  logic [6:0]         word_row = '0;
  logic [4:0]         word_index = '0;
  logic               accept_wanted = 1'b0;
  logic               fill_accept;
  logic [3:0]         rd_cbank_used = '0;
  int                 errors = 0;

  always #1 clk = ~clk;

  // Outputs of this release (new) and of release 1.2 (old)
  logic [3:0]         new_queue_space;
  logic               new_fill_valid;
  logic [1:0]         new_fill_rbank;
  logic [1:0]         new_fill_cbank;
  logic [7:0]         new_fill_entry;
  logic [63:0]        new_fill_data;
  logic               new_fill_force;
  logic signed [13:0] new_resident_end;
  logic               new_queues_idle;
  logic [3:0]         old_queue_space;
  logic               old_fill_valid;
  logic [1:0]         old_fill_rbank;
  logic [1:0]         old_fill_cbank;
  logic [7:0]         old_fill_entry;
  logic [63:0]        old_fill_data;
  logic               old_fill_force;
  logic signed [13:0] old_resident_end;
  logic               old_queues_idle;

  // The grant takes only a valid head
  assign fill_accept = accept_wanted && new_fill_valid;

  fill_queues dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .strip_go      (strip_go),
    .first_row_we  (first_row_we),
    .first_row     (first_row),
    .word_push     (word_push),
    .word_data     (word_data),
    .word_row      (word_row),
    .word_index    (word_index),
    .queue_space   (new_queue_space),
    .fill_valid    (new_fill_valid),
    .fill_rbank    (new_fill_rbank),
    .fill_cbank    (new_fill_cbank),
    .fill_entry    (new_fill_entry),
    .fill_data     (new_fill_data),
    .fill_force    (new_fill_force),
    .fill_accept   (fill_accept),
    .rd_cbank_used (rd_cbank_used),
    .resident_end  (new_resident_end),
    .queues_idle   (new_queues_idle)
  );

  fill_queues_release_1_2 reference (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .strip_go      (strip_go),
    .first_row_we  (first_row_we),
    .first_row     (first_row),
    .word_push     (word_push),
    .word_data     (word_data),
    .word_row      (word_row),
    .word_index    (word_index),
    .queue_space   (old_queue_space),
    .fill_valid    (old_fill_valid),
    .fill_rbank    (old_fill_rbank),
    .fill_cbank    (old_fill_cbank),
    .fill_entry    (old_fill_entry),
    .fill_data     (old_fill_data),
    .fill_force    (old_fill_force),
    .fill_accept   (fill_accept),
    .rd_cbank_used (rd_cbank_used),
    .resident_end  (old_resident_end),
    .queues_idle   (old_queues_idle)
  );

  // Comparison: space, residency, idle and head valid in every cycle after the first reset, the head under its
  // valid
  bit     started = 0;
  longint heads = 0;
  longint pops = 0;
  longint forced = 0;
  longint full_cycles = 0;
  int     resets = 0;
  int     resets_busy = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      started <= 1;
    end else if (started) begin
      if ({new_queue_space, new_fill_valid, new_resident_end, new_queues_idle} !==
          {old_queue_space, old_fill_valid, old_resident_end, old_queues_idle}) begin
        if (errors < 10) begin
          $error("space %b %b, head valid %b %b, resident end %0d %0d, idle %b %b", new_queue_space, old_queue_space,
                 new_fill_valid, old_fill_valid, new_resident_end, old_resident_end, new_queues_idle, old_queues_idle);
        end
        errors++;
      end else if (new_fill_valid && {new_fill_rbank, new_fill_cbank, new_fill_entry, new_fill_data, new_fill_force} !==
                   {old_fill_rbank, old_fill_cbank, old_fill_entry, old_fill_data, old_fill_force}) begin
        if (errors < 10) begin
          $error("head differs: queue %0d %0d, word %0d %0d, forced %b %b", new_fill_cbank, old_fill_cbank,
                 new_fill_data, old_fill_data, new_fill_force, old_fill_force);
        end
        errors++;
      end
      heads += new_fill_valid;
      pops += fill_accept;
      forced += new_fill_valid && new_fill_force;
      full_cycles += new_queue_space != 4'hf;
    end
  end

  // Queued push numbers, kept to hold the repack's age limit
  int queued [4][$];
  int pushes = 0;

  function automatic int oldest_queued();
    int oldest = pushes;
    for (int q = 0; q < 4; q++) begin
      if (queued[q].size() != 0 && queued[q][0] < oldest) begin
        oldest = queued[q][0];
      end
    end
    return oldest;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int q = 0; q < 4; q++) begin
        queued[q].delete();
      end
    end else begin
      if (fill_accept) begin
        void'(queued[new_fill_cbank].pop_front());
      end
      if (word_push) begin
        queued[word_index[1:0]].push_back(pushes);
      end
      pushes += word_push;
    end
  end

  // Stimulus as in the unit bench of the head rule, with residency traffic and a reset of 1 to 5 cycles every
  // few thousand cycles, half of them with all four queues holding words
  int parked = 0;
  int spell = 0;
  int reset_left = 0;

  always @(negedge clk) begin
    int lane;
    if (started && reset_left == 0 && $urandom_range(0, 2999) == 0) begin
      reset_left = $urandom_range(1, 5);
      resets++;
      resets_busy += queued[0].size() != 0 && queued[1].size() != 0 && queued[2].size() != 0 &&
                     queued[3].size() != 0;
    end
    if (reset_left > 0) begin
      rst_n <= 1'b0;
      reset_left--;
    end else if (started) begin
      rst_n <= 1'b1;
    end
    lane = $urandom_range(0, 3);
    if ($urandom_range(0, 3) == 0) begin
      lane = parked;
    end
    word_push <= 1'b0;
    if (new_queue_space[lane] && pushes - oldest_queued() < AGE_LIMIT && $urandom_range(0, 99) < 70) begin
      word_push <= 1'b1;
      word_index <= {3'($urandom), 2'(lane)};
      word_row <= 7'($urandom);
      word_data <= {28'($urandom), 32'(pushes)};
    end
    if (spell == 0) begin
      parked = $urandom_range(0, 3);
      spell = $urandom_range(1, 120);
    end
    spell--;
    rd_cbank_used <= (4'b1 << parked) | ($urandom_range(0, 3) == 0 ? 4'($urandom) : 4'd0);
    accept_wanted <= $urandom_range(0, 99) < 80;
    strip_go <= $urandom_range(0, 1999) == 0;
    first_row_we <= $urandom_range(0, 499) == 0;
    first_row <= 15'($urandom_range(0, 4000));
  end

  initial begin
    void'($urandom(11));
    repeat (CYCLES) @(posedge clk);
    $display("fill queues: %0d heads, %0d pops, %0d forced, %0d cycles with a full queue, %0d resets (%0d with four queues busy), %0d differences",
             heads, pops, forced, full_cycles, resets, resets_busy, errors);
    if (pops == 0 || forced == 0 || resets_busy == 0) begin
      $error("the stimulus did not reach a pop, a forced head or a reset with four busy queues");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end
endmodule
