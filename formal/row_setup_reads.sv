// The row setup's table reads come in runs of at most READ_RUN_MAX core cycles, from any inputs, once reset has
// acted. The table crossing's proof assumes this bound.
module row_setup_reads #(
  parameter int READ_RUN_MAX = 16
) (
  input logic clk
);

  (* anyseq *) logic               rst_n;
  (* anyseq *) logic               scan_en;
  (* anyseq *) logic [1:0]         pass;
  (* anyseq *) logic [12:0]        strip_u0;
  (* anyseq *) logic [7:0]         strip_n;
  (* anyseq *) logic [12:0]        pass_rows;
  (* anyseq *) logic [31:0]        strip_step;
  (* anyseq *) logic               table_buffer;
  (* anyseq *) logic               strip_go;
  (* anyseq *) logic               tab_rd_valid;
  (* anyseq *) logic [255:0]       tab_rd_data;
  (* anyseq *) logic               rec_ready;
  (* anyseq *) logic               rowinfo_ready;
  logic tab_rd_req;

  row_setup u_row_setup (
    .clk (clk), .rst_n (rst_n), .scan_en (scan_en), .pass (pass), .strip_u0 (strip_u0), .strip_n (strip_n),
    .pass_rows (pass_rows), .strip_step (strip_step), .table_buffer (table_buffer), .strip_go (strip_go),
    .tab_rd_req (tab_rd_req), .tab_rd_addr (), .tab_rd_valid (tab_rd_valid), .tab_rd_data (tab_rd_data),
    .rec_valid (), .rec_ready (rec_ready), .rec_x0 (), .rec_y0 (), .rec_w0 (), .rec_step_x (), .rec_step_y (),
    .rec_step_w (), .rec_top (), .rec_last (), .rowinfo_valid (), .rowinfo_ready (rowinfo_ready),
    .rowinfo_top (), .rowinfo_xfirst (), .rowinfo_last (), .flag_matrix ()
  );

  logic       reset_seen;
  logic [4:0] read_run;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
    read_run <= tab_rd_req ? read_run + 5'd1 : 5'd0;
  end

  always @(posedge clk) begin
    assume (!scan_en);
    if (!reset_seen) begin
      assume (!rst_n);
    end
    if (reset_seen && $past(reset_seen)) begin
      assert (read_run <= 5'(READ_RUN_MAX));
    end
  end

endmodule
