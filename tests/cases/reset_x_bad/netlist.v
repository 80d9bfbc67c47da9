// Control outputs tied low, but for axi_wlast, whose register toggles with no reset and so stays unknown
module eis_warp (core_clk, ring_clk, core_rst_n, ring_rst_n, scan_mode, scan_en, scan_in, scan_out, frame_start,
    frame_done, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data, axi_arready, axi_arvalid, axi_araddr,
    axi_arlen, axi_rvalid, axi_rready, axi_rdata, axi_rresp, axi_rlast, axi_awready, axi_awvalid, axi_awaddr,
    axi_awlen, axi_wready, axi_wvalid, axi_wdata, axi_wstrb, axi_wlast, axi_bvalid, axi_bready, axi_bresp);
 input core_clk;
 input ring_clk;
 input core_rst_n;
 input ring_rst_n;
 input scan_mode;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;
 input frame_start;
 output frame_done;
 input ring_in_valid;
 input [15:0] ring_in_data;
 output ring_out_valid;
 output [15:0] ring_out_data;
 input axi_arready;
 output axi_arvalid;
 output [39:0] axi_araddr;
 output [7:0] axi_arlen;
 input axi_rvalid;
 output axi_rready;
 input [127:0] axi_rdata;
 input [1:0] axi_rresp;
 input axi_rlast;
 input axi_awready;
 output axi_awvalid;
 output [39:0] axi_awaddr;
 output [7:0] axi_awlen;
 input axi_wready;
 output axi_wvalid;
 output [127:0] axi_wdata;
 output [15:0] axi_wstrb;
 output axi_wlast;
 input axi_bvalid;
 output axi_bready;
 input [1:0] axi_bresp;

 wire low;
 wire toggle;
 TIELOx1_ASAP7_75t_L tie_low (.L(low));
 SDFHx1_ASAP7_75t_L wlast_reg (.CLK(core_clk), .D(toggle), .QN(toggle), .SE(scan_en), .SI(scan_in[0]));
 BUFx2_ASAP7_75t_L wlast_out (.A(toggle), .Y(axi_wlast));
 BUFx2_ASAP7_75t_L axi_arvalid_out (.A(low), .Y(axi_arvalid));
 BUFx2_ASAP7_75t_L axi_rready_out (.A(low), .Y(axi_rready));
 BUFx2_ASAP7_75t_L axi_awvalid_out (.A(low), .Y(axi_awvalid));
 BUFx2_ASAP7_75t_L axi_wvalid_out (.A(low), .Y(axi_wvalid));
 BUFx2_ASAP7_75t_L axi_bready_out (.A(low), .Y(axi_bready));
 BUFx2_ASAP7_75t_L frame_done_out (.A(low), .Y(frame_done));
 BUFx2_ASAP7_75t_L ring_out_valid_out (.A(low), .Y(ring_out_valid));
endmodule
