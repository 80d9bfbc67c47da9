// Fill queues alone against their head rule: each cycle the head register takes the oldest queued word whose
// column bank the reads left idle, and a full queue when no such word is queued. Reads park on one bank for long
// spells, so that queued words differ in age by up to the 55 pushes that the repack allows.
module fill_queues_unit_tb;
  localparam int DEPTH = 8;
  localparam int CYCLES = 200000;
  localparam int AGE_LIMIT = 55;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               word_push = 1'b0;
  logic [59:0]        word_data = '0;
  logic [6:0]         word_row = '0;
  logic [4:0]         word_index = '0;
  logic [3:0]         queue_space;
  logic               fill_valid;
  logic [1:0]         fill_rbank;
  logic [1:0]         fill_cbank;
  logic [7:0]         fill_entry;
  logic [63:0]        fill_data;
  logic               fill_force;
  logic               fill_accept = 1'b0;
  logic [3:0]         rd_cbank_used = '0;
  logic signed [13:0] resident_end;
  logic               queues_idle;
  int                 errors = 0;

  always #1 clk = ~clk;

  fill_queues dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .strip_go      (1'b0),
    .first_row_we  (1'b0),
    .first_row     (15'sd0),
    .word_push     (word_push),
    .word_data     (word_data),
    .word_row      (word_row),
    .word_index    (word_index),
    .queue_space   (queue_space),
    .fill_valid    (fill_valid),
    .fill_rbank    (fill_rbank),
    .fill_cbank    (fill_cbank),
    .fill_entry    (fill_entry),
    .fill_data     (fill_data),
    .fill_force    (fill_force),
    .fill_accept   (fill_accept),
    .rd_cbank_used (rd_cbank_used),
    .resident_end  (resident_end),
    .queues_idle   (queues_idle)
  );

  // Queued words by their push number, which is also their data
  longint cycle = 0;
  int queued [4][$];
  int pushes = 0;

  // The head expected in the next cycle
  bit want_valid = 0;
  int want_word = 0;
  bit want_force = 0;
  bit want_checked = 0;
  int heads = 0;
  int full_heads = 0;
  int widest_spread = 0;
  int spread_heads = 0;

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
    if (rst_n) begin
      int   popped;
      int   after [4];
      int   head [4];
      bit   idle_word;
      bit   any_full;
      int   chosen;
      int   spread;

      // The head of this cycle against last cycle's expectation
      if (want_checked) begin
        if (fill_valid != want_valid) begin
          $error("cycle %0d: head valid %0d, expected %0d", cycle, fill_valid, want_valid);
          errors++;
        end else if (want_valid && (int'(fill_data[59:0]) != want_word || fill_force != want_force)) begin
          $error("cycle %0d: head word %0d forced %0d, expected word %0d forced %0d", cycle, int'(fill_data[59:0]),
                 fill_force, want_word, want_force);
          errors++;
        end
      end

      // This cycle's pop, which must take its queue's oldest word
      popped = -1;
      if (fill_valid && fill_accept) begin
        popped = fill_cbank;
        if (queued[popped].size() == 0 || queued[popped][0] != int'(fill_data[59:0])) begin
          $error("cycle %0d: accepted word %0d is not the first of queue %0d", cycle, int'(fill_data[59:0]), popped);
          errors++;
        end
      end

      // Next cycle's head: the oldest word left on an idle bank, else the oldest head of a full queue
      idle_word = 0;
      any_full = 0;
      for (int q = 0; q < 4; q++) begin
        after[q] = queued[q].size() - (popped == q);
        head[q] = after[q] > 0 ? queued[q][popped == q] : -1;
        idle_word |= queued[q].size() != 0 && !rd_cbank_used[q];
        any_full |= queued[q].size() == DEPTH;
      end
      chosen = -1;
      for (int q = 0; q < 4; q++) begin
        if (head[q] >= 0 && !rd_cbank_used[q] && (chosen < 0 || head[q] < head[chosen])) begin
          chosen = q;
        end
      end
      if (chosen < 0 && !idle_word && any_full) begin
        for (int q = 0; q < 4; q++) begin
          if (head[q] >= 0 && queued[q].size() == DEPTH && (chosen < 0 || head[q] < head[chosen])) begin
            chosen = q;
          end
        end
        full_heads += chosen >= 0;
      end
      want_valid = chosen >= 0;
      want_word = chosen >= 0 ? head[chosen] : 0;
      want_force = chosen >= 0 && queued[chosen].size() + (word_push && word_index[1:0] == 2'(chosen)) == DEPTH &&
                   popped != chosen;
      want_checked = 1;
      heads += chosen >= 0;

      // Largest age between two eligible heads right after a pop
      if (popped >= 0 && chosen >= 0) begin
        spread = 0;
        for (int q = 0; q < 4; q++) begin
          if (head[q] >= 0 && !rd_cbank_used[q]) begin
            spread = head[q] - head[chosen] > spread ? head[q] - head[chosen] : spread;
          end
        end
        widest_spread = spread > widest_spread ? spread : widest_spread;
        spread_heads += spread > 32;
      end

      // Queues after this cycle
      if (popped >= 0) begin
        void'(queued[popped].pop_front());
      end
      if (word_push) begin
        queued[word_index[1:0]].push_back(pushes);
        pushes++;
      end
    end
  end

  // Stimulus: pushes to random queues with space, reads parked on one bank for a while, random accepts
  int     parked = 0;
  int     spell = 0;

  always @(negedge clk) begin
    cycle <= cycle + 1;
    if (rst_n) begin
      int lane;
      lane = $urandom_range(0, 3);
      if ($urandom_range(0, 3) == 0) begin
        lane = parked;
      end
      word_push <= 1'b0;
      if (queue_space[lane] && pushes - oldest_queued() < AGE_LIMIT && $urandom_range(0, 99) < 70) begin
        word_push <= 1'b1;
        word_index <= {3'($urandom), 2'(lane)};
        word_row <= 7'($urandom);
        word_data <= 60'(pushes);
      end
      if (spell == 0) begin
        parked = $urandom_range(0, 3);
        spell = $urandom_range(1, 120);
      end
      spell--;
      rd_cbank_used <= (4'b1 << parked) | ($urandom_range(0, 3) == 0 ? 4'($urandom) : 4'd0);
      fill_accept <= $urandom_range(0, 99) < 80;
    end
  end

  initial begin
    void'($urandom(5));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (CYCLES) @(posedge clk);
    $display("fill queues: %0d pushes, %0d heads, %0d of them from a full queue, %0d after a pop with eligible heads 33 to %0d pushes apart",
             pushes, heads, full_heads, spread_heads, widest_spread);
    if (full_heads == 0 || spread_heads == 0) begin
      $error("the stimulus did not reach a full queue's head or eligible heads more than 32 pushes apart");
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
