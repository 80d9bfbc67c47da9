// Register ring host: sends packets to the engine and takes them back at the ring's end
module ring_host (
  input  logic        clk,
  input  logic        rst_n,
  output logic        in_valid,
  output logic [15:0] in_data,
  input  logic        out_valid,
  input  logic [15:0] out_data
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ  = 2'd2;
  localparam logic [1:0] STATUS_NONE  = 2'd0;
  localparam logic [1:0] STATUS_DONE  = 2'd1;

  // Words of one stream, sent on consecutive cycles
  logic [15:0] sent [0:63];
  logic [15:0] back [0:63];
  int          words;

  int          errors;
  int          packets;
  int          retries;
  longint      cycle;

  // Requests from the bench, served one at a time by the process below, so that the
  // packet code exists once however often the bench calls it
  localparam int SERVE_STREAM = 1;
  localparam int SERVE_ACCESS = 2;
  localparam int SERVE_WRITE  = 3;
  localparam int SERVE_RAW    = 4;

  int          request;
  logic [3:0]  request_hop;
  logic [1:0]  request_op;
  bit          request_taken;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic [1:0]  answer_status;
  logic [31:0] answer_data;
  bit          answer_ok;

  // Status and data of each packet of the last stream
  logic [1:0]  slot_status [0:15];
  logic [31:0] slot_data [0:15];

  initial begin
    in_valid = 0;
    in_data = '0;
    words = 0;
    errors = 0;
    packets = 0;
    retries = 0;
    cycle = 0;
    request = 0;
    request_hop = '0;
    request_op = '0;
    request_taken = 0;
    request_address = '0;
    request_data = '0;
    answer_status = '0;
    answer_data = '0;
    answer_ok = 0;
    for (int i = 0; i < 16; i++) begin
      slot_status[i] = '0;
      slot_data[i] = '0;
    end
    for (int i = 0; i < 64; i++) begin
      sent[i] = '0;
      back[i] = '0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void complain(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR ring, ring cycle %0d: %s", cycle, text);
    end
  endfunction

  // Send the stream and collect as many words back; ok is 0 when a ring reset cut it
  task automatic serve_stream(output bit ok);
    int sent_count;
    int back_count;
    int waited;
    ok = 1;
    sent_count = 0;
    back_count = 0;
    waited = 0;
    // Words are taken just after each edge and driven then, to be sampled at the next one
    while (back_count < words) begin
      @(posedge clk);
      #0.1;
      if (!rst_n) begin
        in_valid = 0;
        ok = 0;
        return;
      end
      if (out_valid) begin
        back[back_count] = out_data;
        back_count++;
      end
      if (sent_count < words) begin
        in_valid = 1;
        in_data = sent[sent_count];
        sent_count++;
      end else begin
        in_valid = 0;
        in_data = 16'($urandom);
        waited++;
        if (waited > 8) begin
          complain($sformatf("%0d of %0d words came back", back_count, words));
          ok = 0;
          return;
        end
      end
    end
  endtask

  // Drive the stream whatever the reset, and take nothing back
  task automatic drive_raw();
    for (int i = 0; i < words; i++) begin
      @(posedge clk);
      #0.1;
      in_valid = 1;
      in_data = sent[i];
    end
    @(posedge clk);
    #0.1;
    in_valid = 0;
  endtask

  function automatic void put_packet(int slot, logic [3:0] hop, logic [1:0] op, bit taken,
                                     logic [7:0] address, logic [31:0] data);
    sent[4*slot]     = {hop, op, taken, 1'b0, address};
    sent[4*slot + 1] = data[31:16];
    sent[4*slot + 2] = data[15:0];
    sent[4*slot + 3] = 16'h0000;
    words = 4*slot + 4;
  endfunction

  // Check a returned packet against the node's rules; returns status and read data
  function automatic void take_packet(int slot, output logic [1:0] status, output logic [31:0] data);
    logic [15:0] head;
    logic [15:0] returned;
    head = sent[4*slot];
    returned = back[4*slot];
    status = back[4*slot + 3][1:0];
    data = {back[4*slot + 1], back[4*slot + 2]};
    packets++;
    if (head[9]) begin
      for (int i = 0; i < 4; i++) begin
        if (back[4*slot + i] != sent[4*slot + i]) begin
          complain($sformatf("taken packet word %0d changed from %h to %h", i, sent[4*slot + i], back[4*slot + i]));
        end
      end
    end else if (head[15:12] != 4'd0) begin
      if (returned != {head[15:12] - 4'd1, head[11:0]}) begin
        complain($sformatf("passing packet head %h came back as %h, expected hop count one less", head, returned));
      end
      for (int i = 1; i < 4; i++) begin
        if (back[4*slot + i] != sent[4*slot + i]) begin
          complain($sformatf("passing packet word %0d changed from %h to %h", i, sent[4*slot + i], back[4*slot + i]));
        end
      end
    end else if (head[11:10] == OP_WRITE || head[11:10] == OP_READ) begin
      if (returned != (head | 16'h0200)) begin
        complain($sformatf("answered packet head %h came back as %h, expected the taken bit set", head, returned));
      end
      if (back[4*slot + 3][15:2] != 14'd0) begin
        complain($sformatf("status word %h has bits 15:2 set", back[4*slot + 3]));
      end
      if (status == STATUS_NONE) begin
        complain($sformatf("packet for address %h came back unanswered", head[7:0]));
      end
      if (head[11:10] == OP_READ && status != STATUS_DONE) begin
        complain($sformatf("read of address %h returned status %0d, not done", head[7:0], status));
      end
      if (head[11:10] == OP_WRITE && {back[4*slot + 1], back[4*slot + 2]} != {sent[4*slot + 1], sent[4*slot + 2]}) begin
        complain($sformatf("write to address %h came back with data %h, sent %h", head[7:0],
                           {back[4*slot + 1], back[4*slot + 2]}, {sent[4*slot + 1], sent[4*slot + 2]}));
      end
    end
  endfunction

  // A stream, with every returned packet checked
  task automatic serve_checked_stream();
    serve_stream(answer_ok);
    for (int slot = 0; slot < 16; slot++) begin
      slot_status[slot] = STATUS_NONE;
      slot_data[slot] = '0;
    end
    for (int slot = 0; answer_ok && 4*slot < words; slot++) begin
      take_packet(slot, slot_status[slot], slot_data[slot]);
    end
  endtask

  task automatic serve_access();
    put_packet(0, request_hop, request_op, request_taken, request_address, request_data);
    serve_checked_stream();
    answer_status = slot_status[0];
    answer_data = slot_data[0];
  endtask

  // Write until the node reports done, retrying on busy and on core in reset
  task automatic serve_write();
    for (int attempt = 0; attempt < 5000; attempt++) begin
      serve_access();
      if (!answer_ok) begin
        complain($sformatf("write of %h to address %h was cut by a ring reset", request_data, request_address));
        return;
      end
      if (answer_status == STATUS_DONE) begin
        return;
      end
      retries++;
    end
    complain($sformatf("write of %h to address %h stayed refused with status %0d", request_data, request_address,
                       answer_status));
  endtask

  initial begin
    forever begin
      wait (request != 0);
      case (request)
        SERVE_STREAM: serve_checked_stream();
        SERVE_ACCESS: serve_access();
        SERVE_WRITE:  serve_write();
        SERVE_RAW:    drive_raw();
        default:      complain($sformatf("unknown request %0d", request));
      endcase
      request = 0;
    end
  end

  task automatic call(int what);
    request = what;
    wait (request == 0);
  endtask

  // Bench side

  // The prepared stream; ok is 0 when a ring reset cut it
  task automatic exchange(output bit ok);
    call(SERVE_STREAM);
    ok = answer_ok;
  endtask

  task automatic raw();
    call(SERVE_RAW);
  endtask

  // One access; ok is 0 when a ring reset cut it
  task automatic access(input logic [3:0] hop, input logic [1:0] op, input bit taken, input logic [7:0] address,
                        input logic [31:0] data, output logic [1:0] status, output logic [31:0] result, output bit ok);
    request_hop = hop;
    request_op = op;
    request_taken = taken;
    request_address = address;
    request_data = data;
    call(SERVE_ACCESS);
    status = answer_status;
    result = answer_data;
    ok = answer_ok;
  endtask

  task automatic read(input logic [7:0] address, output logic [31:0] result);
    logic [1:0] status;
    bit ok;
    access(4'd0, OP_READ, 0, address, 32'h0, status, result, ok);
    if (!ok) begin
      complain($sformatf("read of address %h was cut by a ring reset", address));
    end
  endtask

  task automatic write(input logic [7:0] address, input logic [31:0] data);
    request_hop = 4'd0;
    request_op = OP_WRITE;
    request_taken = 0;
    request_address = address;
    request_data = data;
    call(SERVE_WRITE);
  endtask

endmodule
