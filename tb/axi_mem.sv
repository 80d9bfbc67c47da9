// Fabric bridge memory of 4 MB behind the two AXI ports, with protocol checks
module axi_mem (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  output logic         rvalid,
  input  logic         rready,
  output logic [127:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic         wvalid,
  output logic         wready,
  input  logic [127:0] wdata,
  input  logic [15:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp
);

  localparam int WORDS = 262144;

  typedef struct packed {
    logic [39:0] addr;
    logic [7:0]  len;
    logic [63:0] due;
  } read_burst_t;

  typedef struct packed {
    logic [39:0] addr;
    logic [7:0]  len;
  } write_burst_t;

  typedef struct packed {
    logic [63:0] due;
    logic [1:0]  resp;
  } response_t;

  // Contents and per-frame write record
  logic [127:0] words [0:WORDS-1];
  logic [15:0]  frame_bytes [0:WORDS-1];
  longint       write_cycle [0:WORDS-1];
  int           written_list [$];

  // Behaviour, set by the bench
  logic [17:0]  high_bits;
  int           read_latency;
  int           read_latency_spread;
  int           max_outstanding;
  int           b_latency;
  int           b_latency_spread;
  int           ar_stall_pct;
  int           ar_stall_max;
  int           r_stall_pct;
  int           r_stall_max;
  int           aw_stall_pct;
  int           aw_stall_max;
  int           w_stall_pct;
  int           w_stall_max;
  int           w_block_period;
  int           w_block_length;
  int           r_block_period;
  int           r_block_length;
  int           r_error_pct;
  int           b_error_pct;

  // Counters read by the bench
  longint       cycle;
  int           errors;
  int           read_bursts;
  int           write_bursts;
  int           read_beats;
  int           write_beats;
  int           read_errors_sent;
  int           write_errors_sent;
  int           most_reads_outstanding;
  longint       last_read_cycle;
  longint       last_write_cycle;

  read_burst_t  read_queue [$];
  write_burst_t address_queue [$];
  response_t    response_queue [$];
  int           read_beat;
  int           write_beat;
  bit           early_w_reported;
  int           ar_stall_left;
  int           r_stall_left;
  int           aw_stall_left;
  int           w_stall_left;

  initial begin
    high_bits = '0;
    read_latency = 32;
    read_latency_spread = 0;
    max_outstanding = 8;
    b_latency = 8;
    b_latency_spread = 0;
    ar_stall_pct = 0;
    ar_stall_max = 1;
    r_stall_pct = 0;
    r_stall_max = 1;
    aw_stall_pct = 0;
    aw_stall_max = 1;
    w_stall_pct = 0;
    w_stall_max = 1;
    w_block_period = 0;
    w_block_length = 0;
    r_block_period = 0;
    r_block_length = 0;
    r_error_pct = 0;
    b_error_pct = 0;
    cycle = 0;
    errors = 0;
    read_bursts = 0;
    write_bursts = 0;
    read_beats = 0;
    write_beats = 0;
    read_errors_sent = 0;
    write_errors_sent = 0;
    most_reads_outstanding = 0;
    last_read_cycle = 0;
    last_write_cycle = 0;
    read_beat = 0;
    write_beat = 0;
    early_w_reported = 0;
    ar_stall_left = 0;
    r_stall_left = 0;
    aw_stall_left = 0;
    w_stall_left = 0;
    arready = 0;
    rvalid = 0;
    rdata = '0;
    rresp = '0;
    rlast = 0;
    awready = 0;
    wready = 0;
    bvalid = 0;
    bresp = '0;
  end

  function automatic void complain(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR memory, core cycle %0d: %s", cycle, text);
    end
  endfunction

  function automatic void clear_all();
    for (int i = 0; i < WORDS; i++) begin
      words[i] = '0;
      frame_bytes[i] = '0;
      write_cycle[i] = 0;
    end
    written_list.delete();
  endfunction

  function automatic void load(string path);
    $readmemh(path, words);
  endfunction

  // Forget which bytes the last frame wrote
  function automatic void new_frame();
    foreach (written_list[i]) begin
      frame_bytes[written_list[i]] = '0;
    end
    written_list.delete();
  endfunction

  function automatic int write_outstanding();
    return address_queue.size() + response_queue.size();
  endfunction

  function automatic int reads_outstanding();
    return read_queue.size();
  endfunction

  function automatic bit stall(inout int left, input int pct, input int longest);
    if (left > 0) begin
      left--;
      return 1;
    end
    if (pct > 0 && int'($urandom % 100) < pct) begin
      left = int'($urandom % longest);
      return 1;
    end
    return 0;
  endfunction

  function automatic bit blocked(input int period, input int length);
    if (period <= 0) begin
      return 0;
    end
    return (cycle % period) < length;
  endfunction

  function automatic void check_address(string channel, logic [39:0] addr, logic [7:0] len);
    logic [12:0] end_offset;
    end_offset = {1'b0, addr[11:0]} + (13'(len) + 13'd1) * 13'd16;
    if (addr[3:0] != 4'h0) begin
      complain($sformatf("%s address %h is not a multiple of 16", channel, addr));
    end
    if (addr[39:22] != high_bits) begin
      complain($sformatf("%s address %h has bits 39:22 %h, expected %h", channel, addr, addr[39:22], high_bits));
    end
    if (end_offset > 13'd4096) begin
      complain($sformatf("%s burst at %h of %0d beats crosses a 4 KB boundary", channel, addr, int'(len) + 1));
    end
  endfunction

  function automatic logic [17:0] word_index(logic [39:0] addr, int beat);
    return addr[21:4] + 18'(beat);
  endfunction

  // Strobes are a whole luma beat or one chroma component
  function automatic void check_beat(logic [127:0] data, logic [15:0] strobes);
    if (strobes != 16'hFFFF && strobes != 16'h3333 && strobes != 16'hCCCC) begin
      complain($sformatf("write strobes %h are neither a luma nor a chroma beat", strobes));
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (strobes[2*lane] && data[16*lane +: 6] != 6'd0) begin
        complain($sformatf("write sample %0d = %h has low bits set", lane, data[16*lane +: 16]));
      end
    end
    for (int b = 0; b < 16; b++) begin
      if (!strobes[b] && data[8*b +: 8] != 8'd0) begin
        complain($sformatf("write byte %0d without strobe is %h, not zero", b, data[8*b +: 8]));
      end
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      read_queue.delete();
      address_queue.delete();
      response_queue.delete();
      read_beat = 0;
      write_beat = 0;
      early_w_reported = 0;
      arready <= 0;
      rvalid <= 0;
      rlast <= 0;
      awready <= 0;
      wready <= 0;
      bvalid <= 0;
    end else begin
      automatic bit r_hold;
      automatic bit b_hold;

      // Read data accepted
      r_hold = rvalid && !rready;
      if (rvalid && rready) begin
        read_beats++;
        if (rresp != 2'b00) begin
          read_errors_sent++;
        end
        if (rlast) begin
          void'(read_queue.pop_front());
          read_beat = 0;
        end else begin
          read_beat++;
        end
      end

      // Read address accepted
      if (arvalid && arready) begin
        automatic read_burst_t burst;
        check_address("read", araddr, arlen);
        if (arlen > 8'd48) begin
          complain($sformatf("read burst at %h has %0d beats, more than 49", araddr, int'(arlen) + 1));
        end
        if (read_queue.size() >= 4) begin
          complain($sformatf("read burst at %h makes %0d bursts outstanding, more than four", araddr, read_queue.size() + 1));
        end
        burst.addr = araddr;
        burst.len = arlen;
        burst.due = 64'(cycle) + 64'(read_latency);
        if (read_latency_spread > 0) begin
          burst.due += 64'($urandom % read_latency_spread);
        end
        read_queue.push_back(burst);
        read_bursts++;
        last_read_cycle = cycle;
        if (read_queue.size() > most_reads_outstanding) begin
          most_reads_outstanding = read_queue.size();
        end
      end

      // Next read beat
      if (!r_hold) begin
        if (read_queue.size() > 0 && 64'(cycle) + 1 >= read_queue[0].due
            && !blocked(r_block_period, r_block_length) && !stall(r_stall_left, r_stall_pct, r_stall_max)) begin
          rvalid <= 1;
          rdata <= words[word_index(read_queue[0].addr, read_beat)];
          rlast <= read_beat == int'(read_queue[0].len);
          if (r_error_pct > 0 && int'($urandom % 100) < r_error_pct) begin
            rresp <= 2'b10;
          end else begin
            rresp <= 2'b00;
          end
        end else begin
          rvalid <= 0;
          rlast <= 0;
        end
      end
      arready <= read_queue.size() < max_outstanding && !stall(ar_stall_left, ar_stall_pct, ar_stall_max);

      // Write response accepted
      b_hold = bvalid && !bready;
      if (bvalid && bready) begin
        if (bresp != 2'b00) begin
          write_errors_sent++;
        end
        void'(response_queue.pop_front());
      end

      // Write data; its address must have been accepted in an earlier cycle
      if (wvalid && address_queue.size() == 0) begin
        if (!early_w_reported) begin
          complain("write data offered before the address of its burst was accepted");
        end
        early_w_reported = 1;
      end
      if (wvalid && wready && address_queue.size() > 0) begin
        automatic logic [17:0] index;
        automatic bit final_beat;
        index = word_index(address_queue[0].addr, write_beat);
        final_beat = write_beat == int'(address_queue[0].len);
        check_beat(wdata, wstrb);
        if (wlast != final_beat) begin
          complain($sformatf("wlast is %0d on beat %0d of a burst of %0d at %h", wlast, write_beat,
                             int'(address_queue[0].len) + 1, address_queue[0].addr));
        end
        if ((frame_bytes[index] & wstrb) != 16'h0) begin
          complain($sformatf("bytes %h of word %h written twice in one frame", frame_bytes[index] & wstrb,
                             {high_bits, index, 4'h0}));
        end
        if (frame_bytes[index] == 16'h0) begin
          written_list.push_back(int'(index));
        end
        frame_bytes[index] = frame_bytes[index] | wstrb;
        write_cycle[index] = cycle;
        for (int b = 0; b < 16; b++) begin
          if (wstrb[b]) begin
            words[index][8*b +: 8] = wdata[8*b +: 8];
          end
        end
        write_beats++;
        last_write_cycle = cycle;
        if (final_beat) begin
          automatic response_t response;
          response.due = 64'(cycle) + 64'(b_latency);
          if (b_latency_spread > 0) begin
            response.due += 64'($urandom % b_latency_spread);
          end
          response.resp = (b_error_pct > 0 && int'($urandom % 100) < b_error_pct) ? 2'b10 : 2'b00;
          response_queue.push_back(response);
          void'(address_queue.pop_front());
          write_beat = 0;
          early_w_reported = 0;
        end else begin
          write_beat++;
        end
      end

      // Write address accepted
      if (awvalid && awready) begin
        automatic write_burst_t burst;
        check_address("write", awaddr, awlen);
        burst.addr = awaddr;
        burst.len = awlen;
        address_queue.push_back(burst);
        write_bursts++;
      end

      // Next response and readies
      if (!b_hold) begin
        if (response_queue.size() > 0 && 64'(cycle) + 1 >= response_queue[0].due) begin
          bvalid <= 1;
          bresp <= response_queue[0].resp;
        end else begin
          bvalid <= 0;
        end
      end
      awready <= address_queue.size() < 8 && !stall(aw_stall_left, aw_stall_pct, aw_stall_max);
      wready <= !blocked(w_block_period, w_block_length) && !stall(w_stall_left, w_stall_pct, w_stall_max);
    end
  end

endmodule
