--- a/rtl/eis_warp.sv
+++ b/rtl/eis_warp.sv
@@ -259,6 +259,7 @@
   row_setup u_row_setup (
     .clk            (core_clk),
     .rst_n          (core_reset_n),
+    .scan_en        (scan_en),
     .pass           (pass),
     .strip_u0       (strip_u0),
     .strip_n        (strip_n),
--- a/rtl/row_setup.sv
+++ b/rtl/row_setup.sv
@@ -5,10 +5,15 @@
 // and quotients of the first and last samples with the coordinate generator's
 // exact arithmetic. The row record for the coordinate generator and the row
 // information for the fill leave through separate handshakes, and the next
-// row starts once the coordinate generator has taken the record.
-module row_setup (
+// row starts once the coordinate generator has taken the record. Row
+// information waits in a queue, so the fill can build its lead at a strip
+// start while the coordinate generator goes on with later rows.
+module row_setup #(
+  parameter int ROW_QUEUE_DEPTH = 48
+) (
   input  logic               clk,
   input  logic               rst_n,
+  input  logic               scan_en,
 
   input  logic [1:0]         pass,
   input  logic [12:0]        strip_u0,
@@ -135,6 +140,8 @@
 
   logic signed [13:0] top;
   logic               last;
+  logic signed [13:0] top_next;
+  logic               last_next;
 
   logic signed [36:0] mul_a;
   logic signed [13:0] mul_b;
@@ -144,7 +151,7 @@
   assign chroma = (pass != 2'd0);
   assign luma_row = chroma ? {row[11:0], 1'b0} : row;
   assign first_row = (row == 13'd0);
-  assign commit = (state == RUN) && (step == STEP_DONE) && !rowinfo_valid;
+  assign commit = (state == RUN) && (step == STEP_DONE) && !queue_full;
 
   // sequencer
   always_ff @(posedge clk) begin
@@ -186,7 +193,6 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       rec_valid <= 1'b0;
-      rowinfo_valid <= 1'b0;
       flag_matrix <= 1'b0;
     end else begin
       if (commit) begin
@@ -194,25 +200,75 @@
       end else if (rec_ready) begin
         rec_valid <= 1'b0;
       end
-      if (commit) begin
-        rowinfo_valid <= 1'b1;
-      end else if (rowinfo_ready) begin
-        rowinfo_valid <= 1'b0;
-      end
       flag_matrix <= commit && !first_row && (top_raw < top);
     end
   end
 
+  assign top_next = (first_row || (top_raw > top)) ? top_raw : top;
+  assign last_next = (row == pass_rows - 13'd1);
+
   always_ff @(posedge clk) begin
     if (commit) begin
-      if (first_row || (top_raw > top)) begin
-        top <= top_raw;
+      top <= top_next;
+      last <= last_next;
+    end
+  end
+
+  // row information queue
+  localparam int QUEUE_INDEX_BITS = ROW_QUEUE_DEPTH > 1 ? $clog2(ROW_QUEUE_DEPTH) : 1;
+  localparam int QUEUE_COUNT_BITS = $clog2(ROW_QUEUE_DEPTH + 1);
+  localparam logic [QUEUE_INDEX_BITS-1:0] QUEUE_INDEX_LAST = QUEUE_INDEX_BITS'(ROW_QUEUE_DEPTH - 1);
+
+  // Entries are a packed array of registers, not a memory, so that the equivalence proofs can read them.
+  logic [ROW_QUEUE_DEPTH-1:0][28:0] queue_entries;
+  logic [QUEUE_INDEX_BITS-1:0] queue_write;
+  logic [QUEUE_INDEX_BITS-1:0] queue_read;
+  logic [QUEUE_COUNT_BITS-1:0] queue_count;
+  logic                        queue_full;
+  logic                        queue_pop;
+
+  assign queue_full = (queue_count == QUEUE_COUNT_BITS'(ROW_QUEUE_DEPTH));
+  assign queue_pop = rowinfo_valid && rowinfo_ready;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      queue_write <= '0;
+      queue_read <= '0;
+      queue_count <= '0;
+    end else begin
+      if (commit) begin
+        queue_write <= (queue_write == QUEUE_INDEX_LAST) ? '0 : queue_write + 1'b1;
       end
-      last <= (row == pass_rows - 13'd1);
-      rowinfo_xfirst <= x_first_row;
+      if (queue_pop) begin
+        queue_read <= (queue_read == QUEUE_INDEX_LAST) ? '0 : queue_read + 1'b1;
+      end
+      queue_count <= queue_count + QUEUE_COUNT_BITS'(commit) - QUEUE_COUNT_BITS'(queue_pop);
     end
   end
 
+  // Each entry has its own clock gate, so only the entry being written is clocked.
+  for (genvar entry = 0; entry < ROW_QUEUE_DEPTH; entry++) begin : g_entry
+    logic entry_write;
+    logic entry_clk;
+
+    assign entry_write = commit && (queue_write == QUEUE_INDEX_BITS'(entry));
+
+    clock_gate u_gate (
+      .clk         (clk),
+      .enable      (entry_write),
+      .test_enable (scan_en),
+      .rst_n       (rst_n),
+      .gclk        (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      queue_entries[entry] <= {last_next, top_next, x_first_row};
+    end
+  end
+
+  assign rowinfo_valid = (queue_count != '0);
+  assign {rowinfo_last, rowinfo_top, rowinfo_xfirst} = queue_entries[queue_read];
+
   assign rec_x0 = x0;
   assign rec_y0 = y0;
   assign rec_w0 = w0;
@@ -221,8 +277,6 @@
   assign rec_step_w = coef_g;
   assign rec_top = top;
   assign rec_last = last;
-  assign rowinfo_top = top;
-  assign rowinfo_last = last;
 
   // table reads: word k on even steps, word k + 1 on odd steps
   always_ff @(posedge clk) begin
