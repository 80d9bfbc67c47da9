--- a/rtl/eis_warp.sv
+++ b/rtl/eis_warp.sv
@@ -172,6 +172,7 @@
   logic        flag_sample_matrix;
   logic        flag_read_error;
   logic        flag_write_error;
+  logic        flag_response_error;
 
   frame_ctrl u_frame_ctrl (
     .clk                (core_clk),
@@ -213,7 +214,7 @@
     .flag_overrun       (flag_overrun),
     .flag_matrix        (flag_row_matrix | flag_sample_matrix),
     .flag_read_error    (flag_read_error),
-    .flag_write_error   (flag_write_error),
+    .flag_write_error   (flag_write_error | flag_response_error),
     .core_running       (core_running),
     .core_set_waiting   (core_set_waiting),
     .core_flags         (core_flags)
@@ -481,7 +482,8 @@
     .axi_bresp          (axi_bresp),
     .strip_samples_done (strip_samples_done),
     .write_idle         (write_idle),
-    .flag_write_error   (flag_write_error)
+    .flag_write_error   (flag_write_error),
+    .flag_response_error (flag_response_error)
   );
 
 endmodule
--- a/rtl/out_pack.sv
+++ b/rtl/out_pack.sv
@@ -42,7 +42,8 @@
   // Status
   output logic         strip_samples_done,
   output logic         write_idle,
-  output logic         flag_write_error
+  output logic         flag_write_error,
+  output logic         flag_response_error
 );
 
   localparam int QUEUE_DEPTH = 4;
@@ -365,16 +366,24 @@
     end
   end
 
-  // Write responses
+  // Write responses. A response that no burst is waiting for is left out of
+  // the count, which would otherwise wrap to 63 and stop the planner for good,
+  // and is reported as a write error instead.
+  logic response_expected;
+
+  assign response_expected = responses_due > {5'd0, response_valid};
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       axi_bready <= 1'b0;
       response_valid <= 1'b0;
       flag_write_error <= 1'b0;
+      flag_response_error <= 1'b0;
     end else begin
       axi_bready <= 1'b1;
-      response_valid <= axi_bvalid && axi_bready;
+      response_valid <= axi_bvalid && axi_bready && response_expected;
       flag_write_error <= axi_bvalid && axi_bready && axi_bresp != 2'd0;
+      flag_response_error <= axi_bvalid && axi_bready && !response_expected;
     end
   end
 
