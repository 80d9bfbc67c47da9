// Row queue occupancy by output row of each strip, bound into the testbench beside the row queue probe
module row_queue_profile;
  localparam int BAND_ROWS = 16;
  localparam int BANDS = 64;

  logic clk;
  logic strip_go;
  logic record_taken;
  logic frame_done;
  int   occupancy;

  assign clk = eis_warp_tb.dut.core_clk;
  assign strip_go = eis_warp_tb.dut.u_row_setup.strip_go;
  assign record_taken = eis_warp_tb.dut.u_row_setup.rec_valid && eis_warp_tb.dut.u_coord_gen.rec_ready;
  assign frame_done = eis_warp_tb.dut.frame_done;
  assign occupancy = int'(eis_warp_tb.dut.u_row_setup.queue_count);

  // Largest occupancy while the coordinate generator holds the record of a row in each band of rows
  int    strip = -1;
  int    row = 0;
  int    band_peak [BANDS];
  int    strip_peak = 0;
  int    strip_peak_row = 0;
  string line;

  function automatic void report();
    if (strip < 0) begin
      return;
    end
    line = "";
    for (int band = 0; band <= (row - 1) / BAND_ROWS && band < BANDS; band++) begin
      line = {line, $sformatf(" %0d", band_peak[band])};
    end
    $display("row queue profile, strip %0d: %0d rows, largest occupancy %0d at row %0d; by %0d rows:%s", strip, row,
             strip_peak, strip_peak_row, BAND_ROWS, line);
  endfunction

  always @(posedge clk) begin
    if (strip_go) begin
      report();
      strip <= strip + 1;
      row <= 0;
      strip_peak <= 0;
      strip_peak_row <= 0;
      for (int band = 0; band < BANDS; band++) begin
        band_peak[band] <= 0;
      end
    end else if (strip >= 0) begin
      if (record_taken) begin
        row <= row + 1;
      end
      if (row / BAND_ROWS < BANDS && occupancy > band_peak[row / BAND_ROWS]) begin
        band_peak[row / BAND_ROWS] <= occupancy;
      end
      if (occupancy > strip_peak) begin
        strip_peak <= occupancy;
        strip_peak_row <= row;
      end
      if (frame_done) begin
        report();
        strip <= -1;
      end
    end
  end
endmodule

bind eis_warp_tb row_queue_profile u_row_queue_profile ();
