// Window address: tap rows, window clamps, residency and the word requests of each sample
//
// A sample passes three registered stages before its requests are handed to
// the replay buffer. The rows stage clamps the four tap rows into the output
// row's window and starts the division of the first tap column by six, the
// residency stage holds the sample until its clamped rows are resident and
// then reads the origin of each row bank, and the address stage clamps the
// columns of every tap row into that row's 192 columns and forms the words.
module window_addr (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  smp_valid,
  output logic                  smp_ready,
  input  logic signed [19:0]    smp_x,
  input  logic signed [19:0]    smp_y,
  input  logic signed [13:0]    smp_top,
  input  logic                  smp_row_last,
  input  logic                  smp_strip_last,

  input  logic                  orig_we,
  // only the slot bits of the row address the origin table
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [13:0]    orig_row,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic signed [11:0]    orig_word,
  input  logic signed [13:0]    resident_end,
  output logic signed [13:0]    retire_row,
  output logic                  win_idle,
  output logic                  flag_overrun,

  output logic                  win_valid,
  input  logic                  win_hold,
  output logic [3:0]            win_bank_valid,
  output logic [3:0][4:0]       win_slot,
  output logic [3:0][4:0]       win_word,
  output logic [3:0][2:0]       win_next_entry,
  output logic [3:0][3:0][3:0]  win_pos,
  output logic [3:0][1:0]       win_tap_bank,
  output logic [5:0]            win_fx,
  output logic [5:0]            win_fy,
  output logic                  win_row_last,
  output logic                  win_strip_last,
  output logic signed [13:0]    win_top,

  input  logic                  buffer_busy,
  input  logic signed [13:0]    buffer_top,
  input  logic                  strip_go
);

  localparam logic signed [13:0] NO_ROW = -14'sd8192;

  // Input skid

  logic [1:0]         in_count;
  logic               in_full;
  logic [1:0][55:0]   in_entry;
  logic               in_push;
  logic               in_pop;
  logic [1:0]         in_count_next;

  logic signed [19:0] head_x;
  logic signed [19:0] head_y;
  logic signed [13:0] head_top;
  logic               head_row_last;
  logic               head_strip_last;

  assign smp_ready = !in_full;
  assign in_push = smp_valid && !in_full;
  assign {head_row_last, head_strip_last, head_top, head_y, head_x} = in_entry[0];

  always_comb begin
    in_count_next = in_count;
    if (in_push && !in_pop) begin
      in_count_next = in_count + 2'd1;
    end
    if (in_pop && !in_push) begin
      in_count_next = in_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_count <= 2'd0;
      in_full <= 1'b0;
    end else begin
      in_count <= in_count_next;
      in_full <= in_count_next == 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if ((in_count == 2'd0 && in_push) || (in_count == 2'd1 && in_pop && in_push) || (in_count == 2'd2 && in_pop)) begin
      in_entry[0] <= (in_count == 2'd2) ? in_entry[1] : {smp_row_last, smp_strip_last, smp_top, smp_y, smp_x};
    end
  end

  // The second entry fills only while the rows stage holds, so it has a clock gate. The first one is loaded
  // in nearly every cycle of a row and keeps its enable.
  logic second_load;
  logic second_clk;

  assign second_load = (in_count == 2'd1 && in_push && !in_pop) || (in_count == 2'd2 && in_pop && in_push);

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (second_load),
    .test_enable (scan_en),
    .rst_n       (rst_n),
    .gclk        (second_clk)
  );

  always_ff @(posedge second_clk) begin
    in_entry[1] <= {smp_row_last, smp_strip_last, smp_top, smp_y, smp_x};
  end

  // Rows stage

  logic signed [13:0] head_row;
  logic signed [13:0] head_column;
  logic signed [14:0] tap_offset;
  logic [6:0]         first_tap_row;
  logic signed [14:0] last_tap_row;
  logic signed [14:0] window_top;
  logic signed [14:0] window_bottom;
  logic [6:0]         low_row;
  logic signed [14:0] high_row;
  logic [3:0][1:0]    tap_bank;

  assign head_row = head_y[19:6];
  assign head_column = head_x[19:6];
  assign window_top = 15'(head_top);
  assign window_bottom = window_top + 15'sd48;
  assign first_tap_row = head_row[6:0] - 7'd1;
  assign last_tap_row = 15'(head_row) + 15'sd2;

  // first tap row relative to the window top
  assign tap_offset = 15'(head_row) + 15'(~head_top);

  assign low_row = (tap_offset < 0) ? window_top[6:0] : (tap_offset > 15'sd48) ? window_bottom[6:0] : first_tap_row;
  assign high_row = (tap_offset < -15'sd3) ? window_top : (tap_offset > 15'sd45) ? window_bottom : last_tap_row;

  // Row 48 of the window lies in the bank of row 0, so a clamped tap adds nothing to the bank.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      if (tap_offset < -15'(j) || tap_offset > 15'(48 - j)) begin
        tap_bank[j] = head_top[1:0];
      end else begin
        tap_bank[j] = head_top[1:0] + tap_offset[1:0] + 2'(j);
      end
    end
  end

  // Column word division
  // floor((column - 1) / 6) = (column * 10923 - 8191) >> 16 for every 14-bit column.
  // The nine terms are reduced to two here and added in the next stage.
  localparam int SHIFTS [8] = '{13, 11, 9, 7, 5, 3, 1, 0};

  logic [28:0] term [9];
  logic [28:0] level1 [6];
  logic [28:0] level2 [4];
  logic [28:0] level3 [3];
  logic [28:0] division_sum;
  logic [28:0] division_carry;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      term[k] = 29'(head_column) << SHIFTS[k];
    end
    term[8] = 29'(-29'sd8191);

    for (int k = 0; k < 3; k++) begin
      level1[2*k] = term[3*k] ^ term[3*k+1] ^ term[3*k+2];
      level1[2*k+1] = ((term[3*k] & term[3*k+1]) | (term[3*k] & term[3*k+2]) | (term[3*k+1] & term[3*k+2])) << 1;
    end

    for (int k = 0; k < 2; k++) begin
      level2[2*k] = level1[3*k] ^ level1[3*k+1] ^ level1[3*k+2];
      level2[2*k+1] = ((level1[3*k] & level1[3*k+1]) | (level1[3*k] & level1[3*k+2]) | (level1[3*k+1] & level1[3*k+2])) << 1;
    end

    level3[0] = level2[0] ^ level2[1] ^ level2[2];
    level3[1] = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
    level3[2] = level2[3];

    division_sum = level3[0] ^ level3[1] ^ level3[2];
    division_carry = ((level3[0] & level3[1]) | (level3[0] & level3[2]) | (level3[1] & level3[2])) << 1;
  end

  logic               rows_valid;
  logic [6:0]         rows_low;
  logic signed [14:0] rows_high;
  logic [3:0][1:0]    rows_tap_bank;
  logic               rows_overrun;
  logic [28:0]        rows_sum;
  logic [28:0]        rows_carry;
  logic [2:0]         rows_column_low;
  logic [5:0]         rows_fx;
  logic [5:0]         rows_fy;
  logic               rows_row_last;
  logic               rows_strip_last;
  logic signed [13:0] rows_top;
  logic               rows_resident;
  logic               rows_advance;
  logic               rows_load;
  logic               address_valid;
  logic               address_advance;

  assign address_advance = address_valid && !win_hold;
  assign rows_resident = rows_high < 15'(resident_end);
  assign rows_advance = rows_valid && rows_resident && (!address_valid || address_advance);
  assign rows_load = !rows_valid || rows_advance;
  assign in_pop = (in_count != 2'd0) && rows_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_valid <= 1'b0;
    end else if (rows_load) begin
      rows_valid <= in_count != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (in_pop) begin
      rows_low <= low_row;
      rows_high <= high_row;
      rows_tap_bank <= tap_bank;
      rows_overrun <= (tap_offset < 0) || (tap_offset > 15'sd45);
      rows_sum <= division_sum;
      rows_carry <= division_carry;
      rows_column_low <= head_column[2:0] - 3'd1;
      rows_fx <= head_x[5:0];
      rows_fy <= head_y[5:0];
      rows_row_last <= head_row_last;
      rows_strip_last <= head_strip_last;
      rows_top <= head_top;
    end
  end

  // Origin table

  logic               origin_we;
  logic [6:0]         origin_row;
  logic [11:0]        origin_word;
  logic [11:0]        origin_table [4][32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      origin_we <= 1'b0;
    end else begin
      origin_we <= orig_we;
    end
  end

  always_ff @(posedge clk) begin
    if (orig_we) begin
      origin_row <= orig_row[6:0];
      origin_word <= orig_word;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_origin_bank
    for (genvar e = 0; e < 32; e++) begin : g_origin_entry
      logic        entry_clk;
      logic [11:0] entry_word;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (origin_we && origin_row == 7'(e * 4 + b)),
        .test_enable (scan_en),
        .rst_n       (rst_n),
        .gclk        (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_word <= origin_word;
      end

      assign origin_table[b][e] = entry_word;
    end
  end

  // Residency stage

  logic [1:0]         row_span;
  logic [3:0]         bank_valid;
  logic [3:0][4:0]    bank_slot;
  logic [3:0][11:0]   bank_origin;
  logic               column_carry;
  logic [4:0]         column_word;
  logic [2:0]         column_phase;
  logic [3:0][12:0]   bank_relative;

  assign row_span = rows_high[1:0] - rows_low[1:0];

  // Bank b reads the clamped row that lies in it, if there is one.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_valid[b] = 2'(b - int'(rows_low[1:0])) <= row_span;
      bank_slot[b] = rows_low[6:2] + 5'(b < int'(rows_low[1:0]));
      bank_origin[b] = origin_table[b][bank_slot[b]];
    end
  end

  // The column word is the division's sum from bit 16 on, and only its low
  // bits go further as such.
  assign column_carry = 1'((17'(rows_sum[15:0]) + 17'(rows_carry[15:0])) >> 16);
  assign column_word = rows_sum[20:16] + rows_carry[20:16] + 5'(column_carry);
  assign column_phase = rows_column_low - {column_word[0], 2'b00} - {column_word[1:0], 1'b0};

  // Word relative to each row's origin
  // The origin is subtracted inside the division's last addition, so that the
  // address stage only decodes the difference. The word lies within +-1366
  // and the origin within +-2048, so 13 bits of the sum hold it exactly.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_relative[b] = rows_sum[28:16] + rows_carry[28:16] + 13'(column_carry) -
                         13'(signed'(bank_origin[b]));
    end
  end

  logic [3:0]         address_bank_valid;
  logic [3:0][4:0]    address_slot;
  logic [3:0][4:0]    address_origin;
  logic [3:0][12:0]   address_relative;
  logic [4:0]         address_word;
  logic [2:0]         address_phase;
  logic [3:0][1:0]    address_tap_bank;
  logic               address_overrun;
  logic [5:0]         address_fx;
  logic [5:0]         address_fy;
  logic               address_row_last;
  logic               address_strip_last;
  logic signed [13:0] address_top;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_valid <= 1'b0;
    end else if (!address_valid || address_advance) begin
      address_valid <= rows_advance;
    end
  end

  always_ff @(posedge clk) begin
    if (rows_advance) begin
      address_bank_valid <= bank_valid;
      address_slot <= bank_slot;
      for (int b = 0; b < 4; b++) begin
        address_origin[b] <= bank_origin[b][4:0];
      end
      address_relative <= bank_relative;
      address_word <= column_word;
      address_phase <= column_phase;
      address_tap_bank <= rows_tap_bank;
      address_overrun <= rows_overrun;
      address_fx <= rows_fx;
      address_fy <= rows_fy;
      address_row_last <= rows_row_last;
      address_strip_last <= rows_strip_last;
      address_top <= rows_top;
    end
  end

  // Address stage
  // A column word below the row's first word clamps to column 0 of the
  // window, one above its last word to column 191.

  logic [3:0]         column_overrun;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic signed [12:0] relative;
      logic               below;
      logic               beyond;
      logic               last_word;
      logic               first_miss;

      relative = signed'(address_relative[b]);
      below = relative < 0;
      beyond = !below && relative > 13'sd31;
      last_word = relative == 13'sd31;
      first_miss = relative == -13'sd1;

      if (below) begin
        win_word[b] = address_origin[b];
        win_next_entry[b] = 3'((address_origin[b] + 5'd1) >> 2);
      end else if (beyond) begin
        win_word[b] = address_origin[b] - 5'd1;
        win_next_entry[b] = address_origin[b][4:2];
      end else begin
        win_word[b] = address_word;
        win_next_entry[b] = 3'((address_word + 5'd1) >> 2);
      end

      for (int i = 0; i < 4; i++) begin
        if (below) begin
          win_pos[b][i] = (first_miss && int'(address_phase) + i >= 6) ? 4'(int'(address_phase) + i - 6) : 4'd0;
        end else if (beyond) begin
          win_pos[b][i] = 4'd5;
        end else if (last_word && int'(address_phase) + i > 5) begin
          win_pos[b][i] = 4'd5;
        end else begin
          win_pos[b][i] = 4'(int'(address_phase) + i);
        end
      end

      column_overrun[b] = address_bank_valid[b] && (below || beyond || (last_word && address_phase > 3'd2));
    end
  end

  assign win_valid = address_valid;
  assign win_bank_valid = address_bank_valid;
  assign win_slot = address_slot;
  assign win_tap_bank = address_tap_bank;
  assign win_fx = address_fx;
  assign win_fy = address_fy;
  assign win_row_last = address_row_last;
  assign win_strip_last = address_strip_last;
  assign win_top = address_top;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_overrun <= 1'b0;
    end else begin
      flag_overrun <= address_advance && (address_overrun || column_overrun != 4'd0);
    end
  end

  // Retire row and idle
  // With nothing in flight the retire row keeps the top of the last sample,
  // which no later sample of the strip lies above, so the fill can finish the
  // strip's last rows. A new strip drops it to the lowest row, so that no
  // slot is started before the next strip's first sample shows its top.

  logic               in_flight;
  logic signed [13:0] oldest_top;

  assign in_flight = buffer_busy || address_valid || rows_valid || in_count != 2'd0;

  always_comb begin
    if (buffer_busy) begin
      oldest_top = buffer_top;
    end else if (address_valid) begin
      oldest_top = address_top;
    end else if (rows_valid) begin
      oldest_top = rows_top;
    end else begin
      oldest_top = head_top;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_row <= NO_ROW;
      win_idle <= 1'b1;
    end else begin
      if (strip_go) begin
        retire_row <= NO_ROW;
      end else if (in_flight) begin
        retire_row <= oldest_top;
      end
      win_idle <= !in_flight;
    end
  end

endmodule
