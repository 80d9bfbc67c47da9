// Protocol assertions at the engine's ports
module port_monitor (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         frame_done,
  input  logic         axi_arvalid,
  input  logic         axi_arready,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic         axi_rready,
  input  logic         axi_awvalid,
  input  logic         axi_awready,
  input  logic [39:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic         axi_wvalid,
  input  logic         axi_wready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_bready,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic         ring_out_valid
);

  // Port samples of each reset, newest in bit 0
  logic [7:0]   core_history;
  logic [4:0]   ring_history;
  int           core_lows;
  int           ring_lows;
  bit           core_started;
  bit           ring_started;

  logic         last_arvalid;
  logic         last_arready;
  logic [39:0]  last_araddr;
  logic [7:0]   last_arlen;
  logic         last_awvalid;
  logic         last_awready;
  logic [39:0]  last_awaddr;
  logic [7:0]   last_awlen;
  logic         last_wvalid;
  logic         last_wready;
  logic [127:0] last_wdata;
  logic [15:0]  last_wstrb;
  logic         last_wlast;
  logic         last_frame_done;
  logic         last_ring_in_valid;

  int           errors;
  longint       core_cycle;
  longint       ring_cycle;

  initial begin
    core_history = '0;
    ring_history = '0;
    core_lows = 0;
    ring_lows = 0;
    core_started = 0;
    ring_started = 0;
    last_arvalid = 0;
    last_arready = 0;
    last_araddr = '0;
    last_arlen = '0;
    last_awvalid = 0;
    last_awready = 0;
    last_awaddr = '0;
    last_awlen = '0;
    last_wvalid = 0;
    last_wready = 0;
    last_wdata = '0;
    last_wstrb = '0;
    last_wlast = 0;
    last_frame_done = 0;
    last_ring_in_valid = 0;
    errors = 0;
    core_cycle = 0;
    ring_cycle = 0;
  end

  function automatic void complain(string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR ports, core cycle %0d, ring cycle %0d: %s", core_cycle, ring_cycle, text);
    end
  endfunction

  // Core side. A port change reaches the registers three edges later, so outputs
  // sampled while the port was low four and three edges before must be at rest.
  always @(posedge core_clk) begin
    core_cycle++;
    core_history = {core_history[6:0], core_rst_n};
    core_lows = core_rst_n ? 0 : core_lows + 1;
    if (core_lows >= 5) begin
      core_started = 1;
    end

    if (core_started) begin
      if (!core_history[3] && !core_history[4]) begin
        assert (!axi_arvalid && !axi_awvalid && !axi_wvalid && !axi_rready && !axi_bready && !frame_done)
          else complain($sformatf("transfer offered in core reset: arvalid %0d awvalid %0d wvalid %0d rready %0d bready %0d frame_done %0d",
                                  axi_arvalid, axi_awvalid, axi_wvalid, axi_rready, axi_bready, frame_done));
      end

      if (&core_history[6:0]) begin
        if (last_arvalid && !last_arready) begin
          assert (axi_arvalid && axi_araddr == last_araddr && axi_arlen == last_arlen)
            else complain($sformatf("read address %h len %0d changed before ready", last_araddr, last_arlen));
        end
        if (last_awvalid && !last_awready) begin
          assert (axi_awvalid && axi_awaddr == last_awaddr && axi_awlen == last_awlen)
            else complain($sformatf("write address %h len %0d changed before ready", last_awaddr, last_awlen));
        end
        if (last_wvalid && !last_wready) begin
          assert (axi_wvalid && axi_wdata == last_wdata && axi_wstrb == last_wstrb && axi_wlast == last_wlast)
            else complain("write data changed before ready");
        end
      end

      if (&core_history) begin
        assert (axi_bready)
          else complain("bready is low outside reset");
      end

      assert (!(frame_done && last_frame_done))
        else complain("frame_done is high for more than one cycle");
    end

    last_arvalid = axi_arvalid;
    last_arready = axi_arready;
    last_araddr = axi_araddr;
    last_arlen = axi_arlen;
    last_awvalid = axi_awvalid;
    last_awready = axi_awready;
    last_awaddr = axi_awaddr;
    last_awlen = axi_awlen;
    last_wvalid = axi_wvalid;
    last_wready = axi_wready;
    last_wdata = axi_wdata;
    last_wstrb = axi_wstrb;
    last_wlast = axi_wlast;
    last_frame_done = frame_done;
  end

  // Ring side: every word leaves one ring cycle after it came in, and nothing leaves
  // from a node whose synchronized reset was low when the word arrived.
  always @(posedge ring_clk) begin
    ring_cycle++;
    ring_history = {ring_history[3:0], ring_rst_n};
    ring_lows = ring_rst_n ? 0 : ring_lows + 1;
    if (ring_lows >= 5) begin
      ring_started = 1;
    end

    if (ring_started) begin
      if (ring_history[4]) begin
        assert (ring_out_valid == last_ring_in_valid)
          else complain($sformatf("ring_out_valid is %0d one cycle after ring_in_valid %0d", ring_out_valid, last_ring_in_valid));
      end else begin
        assert (!ring_out_valid)
          else complain("ring_out_valid is high in ring reset");
      end
    end

    last_ring_in_valid = ring_in_valid;
  end

endmodule
