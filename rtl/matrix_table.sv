// Matrix table: row-setup reads and ring table writes on one single-port macro.
// A read is taken in the cycle it is requested and its word is registered two
// cycles later. A table write is copied from the ring's held data when the
// crossing's request is first seen and goes to the macro in the next cycle
// without a read.
module matrix_table (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         tab_rd_req,
  input  logic [5:0]   tab_rd_addr,
  output logic         tab_rd_valid,
  output logic [255:0] tab_rd_data,

  input  logic         write_take,
  input  logic [5:0]   write_word,
  input  logic [255:0] write_data,
  output logic         write_done
);

  logic         write_pending;
  logic [5:0]   pending_word;
  logic [255:0] pending_data;
  logic         write_gclk;
  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_addr;
  logic [255:0] macro_rdata;
  logic         read_issued;
  logic         capture_gclk;

  // Copy of the held data
  clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_take),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gclk        (write_gclk)
  );

  always_ff @(posedge write_gclk) begin
    pending_word <= write_word;
    pending_data <= write_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else if (write_take) begin
      write_pending <= 1'b1;
    end else if (!tab_rd_req) begin
      write_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_done <= 1'b0;
    end else begin
      write_done <= macro_we;
    end
  end

  // Macro pins, reads first
  assign macro_ce = tab_rd_req | write_pending;
  assign macro_we = write_pending & ~tab_rd_req;
  assign macro_addr = tab_rd_req ? tab_rd_addr : pending_word;

  sram_64x256 u_table (
    .clk   (clk),
    .ce    (macro_ce),
    .we    (macro_we),
    .addr  (macro_addr),
    .wdata (pending_data),
    .rdata (macro_rdata)
  );

  // Read capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      tab_rd_valid <= 1'b0;
    end else begin
      read_issued <= tab_rd_req;
      tab_rd_valid <= read_issued;
    end
  end

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_issued),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gclk        (capture_gclk)
  );

  always_ff @(posedge capture_gclk) begin
    tab_rd_data <= macro_rdata;
  end

endmodule
