// Bank grant: the eight word reads of the issued sample against the fill head, and the macro pins
//
// Row bank R reads words w and w+1 of its row, in column banks w mod 4 and
// w+1 mod 4. Reads win a macro, except against a head whose queue is full,
// and then the sample is refused and replayed. The macro pins are driven
// straight from this comparison, so the grant register is the last register
// before the macros.
module bank_grant (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                issue_valid,
  input  logic [3:0]          bank_valid,
  input  logic [3:0][4:0]     bank_slot,
  input  logic [3:0][4:0]     bank_word,
  input  logic [3:0][2:0]     bank_next_entry,

  input  logic                fill_valid,
  input  logic [1:0]          fill_rbank,
  input  logic [1:0]          fill_cbank,
  input  logic [7:0]          fill_entry,
  input  logic [63:0]         fill_data,
  input  logic                fill_force,
  output logic                fill_accept,
  output logic [3:0]          rd_cbank_used,
  output logic                refuse,

  output logic [15:0]         macro_ce,
  output logic [15:0]         macro_we,
  output logic [15:0][7:0]    macro_addr,
  output logic [63:0]         macro_wdata
);

  logic [3:0][3:0] first_read;
  logic [3:0][3:0] second_read;
  logic [3:0][3:0] read_wanted;
  logic [3:0][3:0] fill_here;
  logic [3:0][3:0] fill_wins;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      for (int c = 0; c < 4; c++) begin
        first_read[r][c] = issue_valid && bank_valid[r] && bank_word[r][1:0] == 2'(c);
        second_read[r][c] = issue_valid && bank_valid[r] && bank_word[r][1:0] == 2'(c - 1);
        read_wanted[r][c] = first_read[r][c] || second_read[r][c];
        fill_here[r][c] = fill_valid && fill_rbank == 2'(r) && fill_cbank == 2'(c);
        fill_wins[r][c] = fill_here[r][c] && (fill_force || !read_wanted[r][c]);

        macro_ce[4*r+c] = read_wanted[r][c] || fill_wins[r][c];
        macro_we[4*r+c] = fill_wins[r][c];
        if (fill_wins[r][c]) begin
          macro_addr[4*r+c] = fill_entry;
        end else if (first_read[r][c]) begin
          macro_addr[4*r+c] = {bank_slot[r], bank_word[r][4:2]};
        end else begin
          macro_addr[4*r+c] = {bank_slot[r], bank_next_entry[r]};
        end
      end
    end
  end

  assign macro_wdata = fill_data;
  assign fill_accept = fill_wins != 16'd0;
  assign refuse = (fill_wins & read_wanted) != 16'd0;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      rd_cbank_used[c] = read_wanted[0][c] || read_wanted[1][c] || read_wanted[2][c] || read_wanted[3][c];
    end
  end

  // Grant checks
  for (genvar m = 0; m < 16; m++) begin : g_check
    property one_read_per_macro;
      @(posedge clk) disable iff (rst_n !== 1'b1) !(first_read[m/4][m%4] && second_read[m/4][m%4]);
    endproperty

    property write_only_when_free;
      @(posedge clk) disable iff (rst_n !== 1'b1) macro_we[m] && read_wanted[m/4][m%4] |-> fill_force && refuse;
    endproperty

    assert property (one_read_per_macro);
    assert property (write_only_when_free);
  end

endmodule
