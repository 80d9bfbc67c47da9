// Replay buffer: the samples between window address and capture, and the grant register
//
// Every sample from the window address is kept here from its push until its
// words are captured, at most four of them, in order. The grant register is
// loaded from the oldest entry not yet issued, or directly from the push.
// When the grant refuses a sample, or its data arrives while the capture
// register is held, every sample not yet captured is dropped from the
// pipeline and issued again from the oldest one on.
module replay_buffer #(
  parameter int WIDTH = 142
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                push_valid,
  output logic                push_hold,
  input  logic [WIDTH-1:0]    push_data,
  input  logic signed [13:0]  push_top,

  output logic                issue_valid,
  output logic [WIDTH-1:0]    issue_data,
  input  logic                refuse,

  output logic                read_valid,
  input  logic                capture_hold,
  output logic                capture,

  output logic                busy,
  output logic signed [13:0]  oldest_top
);

  // Entries are a packed array of registers, not a memory, so that the equivalence proofs can read them.
  logic [3:0][WIDTH-1:0] entry_data;
  logic [3:0][13:0]      entry_top;
  logic [2:0]          head;
  logic [2:0]          next_issue;
  logic [2:0]          tail;
  logic [2:0]          count;

  logic                push;
  logic                pending;
  logic                issue;
  logic                loss;
  logic                rewind;
  logic [2:0]          head_next;
  logic [2:0]          tail_next;

  logic                grant_valid;
  logic                drop;
  logic [2:0]          grant_tag;
  logic [2:0]          read_tag;

  assign count = tail - head;
  assign push = push_valid && !push_hold;
  assign pending = next_issue != tail;

  // Issue stops while the capture register is held, since a read issued now
  // would most likely arrive while it still is.
  assign issue = !capture_hold && (pending || push);

  assign loss = read_valid && capture_hold;
  assign capture = read_valid && !capture_hold;
  assign rewind = refuse || loss;

  assign head_next = head + 3'(capture);
  assign tail_next = tail + 3'(push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 3'd0;
      next_issue <= 3'd0;
      tail <= 3'd0;
      push_hold <= 1'b0;
      grant_valid <= 1'b0;
      drop <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      head <= head_next;
      tail <= tail_next;
      if (rewind) begin
        next_issue <= head_next;
      end else begin
        next_issue <= next_issue + 3'(issue);
      end
      push_hold <= (tail_next - head_next) == 3'd4;
      grant_valid <= issue;
      drop <= rewind;
      read_valid <= issue_valid && !rewind;
    end
  end

  // One clock gate an entry, opened by the push into it
  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push && tail[1:0] == 2'(entry)),
      .test_enable (scan_en),
      .rst_n       (rst_n),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data[entry] <= push_data;
      entry_top[entry] <= push_top;
    end
  end

  // Grant register
  // A sample issued in the cycle of a rewind is younger than the one that
  // caused it, so it is dropped here and issued again.
  always_ff @(posedge clk) begin
    if (issue) begin
      issue_data <= pending ? entry_data[next_issue[1:0]] : push_data;
      grant_tag <= next_issue;
    end
    read_tag <= grant_tag;
  end

  assign issue_valid = grant_valid && !drop;

  assign busy = count != 3'd0;
  assign oldest_top = entry_top[head[1:0]];

  // Order checks
  property capture_in_order;
    @(posedge clk) disable iff (rst_n !== 1'b1) capture |-> read_tag == head;
  endproperty

  property never_overfilled;
    @(posedge clk) disable iff (rst_n !== 1'b1) count <= 3'd4 && 3'(next_issue - head) <= count;
  endproperty

  property push_has_room;
    @(posedge clk) disable iff (rst_n !== 1'b1) push |-> count < 3'd4;
  endproperty

  assert property (capture_in_order);
  assert property (never_overfilled);
  assert property (push_has_room);

endmodule
