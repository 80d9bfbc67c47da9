// Register ring node.
// Every word is forwarded one ring cycle later. A packet whose hop count is
// zero and whose taken bit is clear is ours: we set the taken bit, put read
// data into words 1 and 2, perform a write when word 2 arrives, and return the
// outcome in word 3. Other packets pass with the hop count one less.
module ring_node (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  output logic        reg_write,
  output logic [7:0]  reg_addr,
  output logic [31:0] reg_wdata,
  input  logic [31:0] reg_rdata,
  input  logic [1:0]  reg_status
);

  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_READ = 2'd2;
  localparam logic [1:0] STATUS_DONE = 2'd1;

  logic [1:0]  word_index;
  logic        target;
  logic [1:0]  operation;
  logic [15:0] data_high;
  logic [15:0] read_low;
  logic [1:0]  outcome;
  logic        is_read;
  logic        is_write;
  logic [3:0]  hop_count;
  logic        taken;
  logic        addressed;
  logic [15:0] word_out;

  assign hop_count = ring_in_data[15:12];
  assign taken = ring_in_data[9];
  assign addressed = !taken && hop_count == 4'd0;
  assign is_read = target && operation == OP_READ;
  assign is_write = target && operation == OP_WRITE;

  // Word position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_index <= 2'd0;
    end else if (ring_in_valid) begin
      word_index <= word_index + 2'd1;
    end
  end

  // Header capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      target <= 1'b0;
    end else if (ring_in_valid && word_index == 2'd0) begin
      target <= addressed;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_in_valid && word_index == 2'd0) begin
      operation <= ring_in_data[11:10];
      reg_addr <= ring_in_data[7:0];
    end
  end

  // Data words, read taken whole at word 1
  always_ff @(posedge clk) begin
    if (ring_in_valid && word_index == 2'd1) begin
      data_high <= ring_in_data;
      read_low <= reg_rdata[15:0];
    end
  end

  assign reg_wdata = {data_high, ring_in_data};
  assign reg_write = ring_in_valid && word_index == 2'd2 && is_write;

  always_ff @(posedge clk) begin
    if (ring_in_valid && word_index == 2'd2) begin
      outcome <= is_write ? reg_status : STATUS_DONE;
    end
  end

  // Outgoing word
  always_comb begin
    word_out = ring_in_data;
    case (word_index)
      2'd0: begin
        if (addressed) begin
          word_out[9] = 1'b1;
        end else if (!taken) begin
          word_out[15:12] = hop_count - 4'd1;
        end
      end
      2'd1: begin
        if (is_read) begin
          word_out = reg_rdata[31:16];
        end
      end
      2'd2: begin
        if (is_read) begin
          word_out = read_low;
        end
      end
      default: begin
        if (target) begin
          word_out = {14'd0, outcome};
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk) begin
    ring_out_data <= word_out;
  end

endmodule
