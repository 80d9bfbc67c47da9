--- /dev/null
+++ b/tb/port_record.sv
@@ -0,0 +1,97 @@
+// Transfers at the engine's ports by core cycle, bound into the testbench for the ECO's confinement check
+module port_record (
+  input  logic         core_clk,
+  input  logic         core_rst_n,
+  input  logic         frame_done,
+  input  logic         axi_arvalid,
+  input  logic         axi_arready,
+  input  logic [39:0]  axi_araddr,
+  input  logic [7:0]   axi_arlen,
+  input  logic         axi_rvalid,
+  input  logic         axi_rready,
+  input  logic         axi_rlast,
+  input  logic         axi_awvalid,
+  input  logic         axi_awready,
+  input  logic [39:0]  axi_awaddr,
+  input  logic [7:0]   axi_awlen,
+  input  logic         axi_wvalid,
+  input  logic         axi_wready,
+  input  logic [127:0] axi_wdata,
+  input  logic [15:0]  axi_wstrb,
+  input  logic         axi_wlast,
+  input  logic         axi_bvalid,
+  input  logic         axi_bready,
+  input  logic [1:0]   axi_bresp,
+  input  logic         ring_clk,
+  input  logic         ring_rst_n,
+  input  logic         ring_out_valid,
+  input  logic [15:0]  ring_out_data
+);
+
+  string  path;
+  int     file;
+  longint core_cycle;
+  longint ring_cycle;
+  logic   last_core_rst_n;
+  logic   last_ring_rst_n;
+
+  initial begin
+    core_cycle = 0;
+    ring_cycle = 0;
+    last_core_rst_n = 1'b0;
+    last_ring_rst_n = 1'b0;
+    if (!$value$plusargs("record=%s", path)) begin
+      $fatal(1, "port record: no +record=FILE");
+    end
+    file = $fopen(path, "w");
+    if (file == 0) begin
+      $fatal(1, "port record: cannot write %s", path);
+    end
+  end
+
+  // Core cycles are numbered as the testbench numbers them
+  always @(posedge core_clk) begin
+    if (core_rst_n !== last_core_rst_n) begin
+      $fdisplay(file, "core_rst_n %0d %0d", core_cycle, core_rst_n);
+    end
+    if (axi_arvalid && axi_arready) begin
+      $fdisplay(file, "ar %0d %h %0d", core_cycle, axi_araddr, axi_arlen);
+    end
+    if (axi_rvalid && axi_rready) begin
+      $fdisplay(file, "r %0d %0d", core_cycle, axi_rlast);
+    end
+    if (axi_awvalid && axi_awready) begin
+      $fdisplay(file, "aw %0d %h %0d", core_cycle, axi_awaddr, axi_awlen);
+    end
+    if (axi_wvalid && axi_wready) begin
+      $fdisplay(file, "w %0d %h %h %0d", core_cycle, axi_wdata, axi_wstrb, axi_wlast);
+    end
+    if (axi_bvalid && axi_bready) begin
+      $fdisplay(file, "b %0d %0d", core_cycle, axi_bresp);
+    end
+    if (frame_done) begin
+      $fdisplay(file, "frame_done %0d", core_cycle);
+    end
+    last_core_rst_n = core_rst_n;
+    core_cycle++;
+  end
+
+  always @(posedge ring_clk) begin
+    if (ring_rst_n !== last_ring_rst_n) begin
+      $fdisplay(file, "ring_rst_n %0d %0d", ring_cycle, ring_rst_n);
+    end
+    if (ring_out_valid) begin
+      $fdisplay(file, "ring_out %0d %h", ring_cycle, ring_out_data);
+    end
+    last_ring_rst_n = ring_rst_n;
+    ring_cycle++;
+  end
+
+  final begin
+    $fdisplay(file, "end %0d %0d", core_cycle, ring_cycle);
+    $fclose(file);
+  end
+
+endmodule
+
+bind eis_warp_tb port_record u_port_record (.*);
