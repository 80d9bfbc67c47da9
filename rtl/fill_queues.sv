// Fill write queues, write head and row residency.
//
// Every cache word waits in the queue of its column bank. Each cycle the head
// register is loaded with the oldest queued word whose column bank this
// cycle's reads left idle, so the grant sees it next cycle; age is a push
// sequence number kept with each word. The sequence numbers of the two oldest
// words of every queue are also kept in registers of their own, so that the
// age comparison starts at a register and not behind the read pointer's
// multiplexer. Accepted words are counted per row bank, and the resident end
// moves past a row once all 32 of its words are in.
module fill_queues (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,

  input  logic               strip_go,
  input  logic               first_row_we,
  input  logic signed [14:0] first_row,

  // words from the repack
  input  logic               word_push,
  input  logic [59:0]        word_data,
  input  logic [6:0]         word_row,
  input  logic [4:0]         word_index,
  output logic [3:0]         queue_space,

  // write head
  output logic               fill_valid,
  output logic [1:0]         fill_rbank,
  output logic [1:0]         fill_cbank,
  output logic [7:0]         fill_entry,
  output logic [63:0]        fill_data,
  output logic               fill_force,
  input  logic               fill_accept,
  input  logic [3:0]         rd_cbank_used,

  output logic signed [13:0] resident_end,
  output logic               queues_idle
);

  // Eight words a queue hold a whole row's share of each column bank.
  localparam int DEPTH = 8;
  localparam int ROW_WORDS = 32;

  // Entry: sequence, row (slot bits), word bits 4:2, data. A word can be
  // overtaken by at most 55 younger ones before its own queue stops the
  // pushes, so a 7-bit push sequence orders any two queued words.
  localparam int ENTRY_BITS = 77;

  // Entries are a packed array of registers, not a memory, so that the equivalence proofs can read them.
  logic [3:0][DEPTH-1:0][ENTRY_BITS-1:0] store;
  logic [2:0]            write_pointer [4];
  logic [2:0]            read_pointer [4];
  logic [3:0]            count [4];
  logic [6:0]            push_sequence;
  logic [3:0]            push_lane;
  logic [ENTRY_BITS-1:0] first_entry [4];
  logic [ENTRY_BITS-1:0] second_entry [4];
  logic [6:0]            third_sequence [4];

  // Queue storage
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      push_lane[q] = word_push && word_index[1:0] == 2'(q);
      queue_space[q] = count[q] != 4'(DEPTH);
      first_entry[q] = store[q][read_pointer[q]];
      second_entry[q] = store[q][read_pointer[q] + 3'd1];
      third_sequence[q] = store[q][read_pointer[q] + 3'd2][76:70];
    end
  end

  // Each entry has its own clock gate, so only the entry being written is clocked.
  for (genvar q = 0; q < 4; q++) begin : g_queue
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
      logic entry_write;
      logic entry_clk;

      assign entry_write = push_lane[q] && (write_pointer[q] == 3'(entry));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (entry_write),
        .test_enable (scan_en),
        .rst_n       (rst_n),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        store[q][entry] <= {push_sequence, word_row, word_index[4:2], word_data};
      end
    end
  end

  // Head choice
  logic       head_pop;
  logic [3:0] head_lane;
  logic [3:0] popped;
  logic [3:0] chosen;
  logic [6:0] first_sequence [4];
  logic [6:0] second_sequence [4];
  logic       older_plain [4][4];
  logic       older_second [4][4];
  logic       older_than_second [4][4];
  logic       older_popped [4][4];
  logic [3:0] full_next;
  logic [ENTRY_BITS-1:0] head_next;
  logic [1:0] lane_next;
  logic       force_next;

  assign head_pop = fill_valid && fill_accept;

  // Ages for both outcomes of the current head are compared before the
  // grant answers, because fill_accept and rd_cbank_used arrive late. When
  // the head is taken, its queue competes with its second word, so that
  // queue's comparisons are made with the second word in advance as well.
  always_comb begin
    for (int q = 0; q < 4; q++) begin
      for (int r = 0; r < 4; r++) begin
        older_plain[q][r] = 7'(first_sequence[q] - first_sequence[r]) >= 7'd64;
        older_second[q][r] = 7'(second_sequence[q] - first_sequence[r]) >= 7'd64;
        older_than_second[q][r] = 7'(first_sequence[q] - second_sequence[r]) >= 7'd64;
      end
    end
    for (int q = 0; q < 4; q++) begin
      for (int r = 0; r < 4; r++) begin
        if (head_lane[q]) begin
          older_popped[q][r] = older_second[q][r];
        end else if (head_lane[r]) begin
          older_popped[q][r] = older_than_second[q][r];
        end else begin
          older_popped[q][r] = older_plain[q][r];
        end
      end
    end
  end

  // When no queued word lies on a bank that the reads left idle, a full queue
  // is presented, forced, so that a read pair parked on its bank (a strong
  // zoom) cannot hold the fill back until the samples stop.
  logic full_first;
  logic any_full;
  logic any_idle;

  always_comb begin
    any_full = 1'b0;
    any_idle = 1'b0;
    for (int q = 0; q < 4; q++) begin
      any_full = any_full | count[q] == 4'(DEPTH);
      any_idle = any_idle | (count[q] != 4'd0 && !rd_cbank_used[q]);
    end
    full_first = any_full && !any_idle;
  end

  // Each outcome of the grant gets a choice of its own, and fill_accept only
  // picks one of them ahead of the head's multiplexer, because it is the last
  // input to arrive. Index 1 is the outcome in which the head is taken.
  logic [1:0][3:0] present_if;
  logic [1:0][3:0] eligible_if;
  logic [1:0][3:0] chosen_if;

  always_comb begin
    for (int taken = 0; taken < 2; taken++) begin
      for (int q = 0; q < 4; q++) begin
        present_if[taken][q] = (taken == 1 && head_lane[q]) ? count[q] >= 4'd2 : count[q] != 4'd0;
        eligible_if[taken][q] = full_first ? present_if[taken][q] && count[q] == 4'(DEPTH) :
                                             present_if[taken][q] && !rd_cbank_used[q];
      end
      for (int q = 0; q < 4; q++) begin
        chosen_if[taken][q] = eligible_if[taken][q];
        for (int r = 0; r < 4; r++) begin
          if (r != q && eligible_if[taken][r] && !(taken == 1 ? older_popped[q][r] : older_plain[q][r])) begin
            chosen_if[taken][q] = 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    chosen = head_pop ? chosen_if[1] : chosen_if[0];
    head_next = '0;
    lane_next = 2'd0;
    force_next = 1'b0;
    for (int q = 0; q < 4; q++) begin
      popped[q] = head_pop && head_lane[q];
      full_next[q] = count[q] + {3'd0, push_lane[q]} == 4'(DEPTH) && !popped[q];
      if (chosen[q]) begin
        head_next = head_next | (popped[q] ? second_entry[q] : first_entry[q]);
        lane_next = lane_next | 2'(q);
        force_next = force_next | full_next[q];
      end
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_sequence <= 7'd0;
      for (int q = 0; q < 4; q++) begin
        write_pointer[q] <= 3'd0;
        read_pointer[q] <= 3'd0;
        count[q] <= 4'd0;
      end
    end else begin
      if (word_push) begin
        push_sequence <= push_sequence + 7'd1;
      end
      for (int q = 0; q < 4; q++) begin
        if (push_lane[q]) begin
          write_pointer[q] <= write_pointer[q] + 3'd1;
        end
        if (popped[q]) begin
          read_pointer[q] <= read_pointer[q] + 3'd1;
        end
        count[q] <= count[q] + {3'd0, push_lane[q]} - {3'd0, popped[q]};
      end
    end
  end

  // Sequence numbers of the two oldest words
  // Each register holds exactly what the store holds at the read pointer and
  // one entry behind it, after this cycle's push and pop.
  logic [2:0] first_next [4];

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      first_next[q] = read_pointer[q] + 3'(popped[q]);
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (push_lane[q] && write_pointer[q] == first_next[q]) begin
        first_sequence[q] <= push_sequence;
      end else if (popped[q]) begin
        first_sequence[q] <= second_sequence[q];
      end
      if (push_lane[q] && write_pointer[q] == first_next[q] + 3'd1) begin
        second_sequence[q] <= push_sequence;
      end else if (popped[q]) begin
        second_sequence[q] <= third_sequence[q];
      end
    end
  end

  // Head register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= chosen != 4'd0;
    end
  end

  // Bits 63 to 60 of a cache word are always zero and have no register.
  logic [59:0] fill_word;

  assign fill_data = {4'd0, fill_word};

  always_ff @(posedge clk) begin
    fill_cbank <= lane_next;
    head_lane <= chosen;
    fill_rbank <= head_next[64:63];
    fill_entry <= {head_next[69:65], head_next[62:60]};
    fill_word <= head_next[59:0];
    fill_force <= force_next;
  end

  // Row residency
  logic signed [14:0] resident;
  logic [5:0]         written [4];
  logic [3:0]         row_complete;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      row_complete[b] = resident[1:0] == 2'(b) && written[b] == 6'(ROW_WORDS);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || strip_go) begin
      resident <= -15'sd8192;
      for (int b = 0; b < 4; b++) begin
        written[b] <= 6'd0;
      end
    end else begin
      if (first_row_we) begin
        resident <= first_row;
      end else if (row_complete != 4'd0) begin
        resident <= resident + 15'sd1;
      end
      for (int b = 0; b < 4; b++) begin
        written[b] <= written[b] - (row_complete[b] ? 6'(ROW_WORDS) : 6'd0) +
                      {5'd0, head_pop && fill_rbank == 2'(b)};
      end
    end
  end

  assign resident_end = resident[13:0];
  assign queues_idle = count[0] == 4'd0 && count[1] == 4'd0 && count[2] == 4'd0 && count[3] == 4'd0 &&
                       row_complete == 4'd0;

  // Sequence register checks
  for (genvar q = 0; q < 4; q++) begin : g_sequence_check
    property first_sequence_held;
      @(posedge clk) disable iff (rst_n !== 1'b1)
        count[q] != 4'd0 |-> first_sequence[q] == first_entry[q][76:70];
    endproperty

    property second_sequence_held;
      @(posedge clk) disable iff (rst_n !== 1'b1)
        count[q] >= 4'd2 |-> second_sequence[q] == second_entry[q][76:70];
    endproperty

    assert property (first_sequence_held);
    assert property (second_sequence_held);
  end

endmodule
