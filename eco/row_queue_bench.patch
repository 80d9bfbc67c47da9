--- a/tb/eis_warp_tb.sv
+++ b/tb/eis_warp_tb.sv
@@ -201,6 +201,19 @@
   int           errors;
   int           mismatches;
 
+  // What the row queue may do in the frames that follow. The queue probe (tb/row_queue_probe.sv)
+  // reads these where it is bound in.
+  localparam int QUEUE_FULL_NEVER   = 0;
+  localparam int QUEUE_FULL_ALLOWED = 1;
+  localparam int QUEUE_FULL_NEEDED  = 2;
+
+  string        queue_phase;
+  int           queue_phase_number;
+  int           queue_full_rule;
+  int           queue_least_peak;
+  int           queue_most_peak;
+  bit           queue_held_at_reset;
+
   initial begin
     core_clk = 0;
     ring_clk = 0;
@@ -228,6 +241,12 @@
     last_samples = 0;
     errors = 0;
     mismatches = 0;
+    queue_phase = "start";
+    queue_phase_number = 0;
+    queue_full_rule = QUEUE_FULL_ALLOWED;
+    queue_least_peak = 0;
+    queue_most_peak = 48;
+    queue_held_at_reset = 0;
     for (int i = 0; i < 256; i++) begin
       shadow[i] = '0;
     end
@@ -306,6 +325,7 @@
   endfunction
 
   task automatic finish_bench();
+    expect_queue("", QUEUE_FULL_ALLOWED);
     repeat (20) @(posedge ring_clk);
     $display("ring packets %0d, retries %0d; reads %0d bursts, writes %0d bursts, most reads outstanding %0d",
              u_ring.packets, u_ring.retries, u_mem.read_bursts, u_mem.write_bursts, u_mem.most_reads_outstanding);
@@ -336,6 +356,17 @@
     abandon("watchdog: the run did not finish");
   end
 
+  // Start a phase of the row queue's expectations
+  task automatic expect_queue(string phase, int full_rule, int least_peak = 0, int most_peak = 48,
+                             bit held_at_reset = 0);
+    queue_phase = phase;
+    queue_full_rule = full_rule;
+    queue_least_peak = least_peak;
+    queue_most_peak = most_peak;
+    queue_held_at_reset = held_at_reset;
+    queue_phase_number++;
+  endtask
+
   // Case files
 
   task automatic load_case_body(string name);
@@ -863,6 +894,7 @@
     real figure;
     memory_plain();
     initial_reset();
+    expect_queue("workload", QUEUE_FULL_NEVER);
     run_case("workload", 0);
     figure = real'(last_samples) / real'(done_cycle - start_cycle);
     $display("workload: %0d samples in %0d core cycles", last_samples, done_cycle - start_cycle);
@@ -896,9 +928,65 @@
   task automatic test_strips();
     initial_reset();
     memory_random(10);
+    expect_queue("two_strips_pass_change", QUEUE_FULL_NEVER);
     run_case("two_strips_pass_change", 0);
   endtask
 
+  // The row information queue at the deepest strip start of the specification's derivation (a chroma
+  // strip narrower than the row setup's schedule), over a tall strip at the envelope's largest rotation
+  // with perspective, and with strips shorter than the queue. A read latency of 800 cycles then keeps the
+  // fill's lead of the zoom case so long that the queue fills at the strip start.
+  task automatic test_row_queue();
+    initial_reset();
+    memory_plain();
+    expect_queue("narrow_strip", QUEUE_FULL_NEVER, NARROW_STRIP_LEAST_PEAK, NARROW_STRIP_MOST_PEAK);
+    run_case("narrow_strip", 0);
+    expect_queue("tall_strip", QUEUE_FULL_NEVER);
+    run_case("tall_strip", 0);
+    memory_random(10);
+    expect_queue("short_strips", QUEUE_FULL_NEVER, SHORT_STRIPS_PEAK);
+    run_case("short_strips", 0);
+    memory_plain();
+    u_mem.read_latency = 800;
+    expect_queue("zoom with slow reads", QUEUE_FULL_NEEDED);
+    run_case("zoom", 0);
+  endtask
+
+  // The specification's derivation allows at most 41 records at a chroma strip's start on the narrow
+  // strip. Every record of a short strip but the two that the fill holds must wait in the queue at once.
+  localparam int NARROW_STRIP_LEAST_PEAK = 36;
+  localparam int NARROW_STRIP_MOST_PEAK = 41;
+  localparam int SHORT_STRIPS_PEAK = 6;
+
+  // Resets while the row queue holds records come at the narrow strip's Cb pass, once its output row 30
+  // has been written, about when the most records wait. Every output row there is one burst.
+  localparam int NARROW_STRIP_RESET_BURSTS = 160 + 31;
+
+  // The narrow strip's frame, started and left running; first after a checked frame of it
+  task automatic start_narrow_strip(bit first);
+    memory_plain();
+    if (first) begin
+      expect_queue("narrow_strip", QUEUE_FULL_NEVER);
+      run_case("narrow_strip", 0);
+    end
+    restore_output();
+    ring_write(REG_COMMIT, 32'h0);
+    run_frame(0);
+  endtask
+
+  // Wait until the running frame has written the given number of bursts, plus a few random cycles
+  task automatic wait_bursts_written(int bursts);
+    longint deadline;
+    deadline = cycle + frame_limit();
+    while (write_handshakes_in_frame < bursts && cycle < deadline) begin
+      @(posedge core_clk);
+    end
+    if (cycle >= deadline) begin
+      complain($sformatf("the frame did not write %0d bursts", bursts));
+    end
+    repeat (int'($urandom % 8)) @(posedge core_clk);
+  endtask
+
   // Chroma from the second table buffer, with the first one holding other matrices
   task automatic test_chroma();
     initial_reset();
@@ -1395,6 +1483,25 @@
 
     core_reset_in_commits();
     core_reset_in_table_writes();
+    core_reset_with_records();
+  endtask
+
+  // Core reset with records in the row queue, at the lengths of the rounds above, then a start in the
+  // first cycle after it and an exact frame after a new commit
+  task automatic core_reset_with_records();
+    for (int round = 0; round < 2; round++) begin
+      automatic int length = round == 0 ? 16 : 16 + int'($urandom % 48);
+      automatic string label = $sformatf("core reset %0d with records in the row queue", round);
+      start_narrow_strip(round == 0);
+      wait_bursts_written(NARROW_STRIP_RESET_BURSTS);
+      expect_queue(label, QUEUE_FULL_NEVER, 0, 48, 1);
+      pulse_core_reset(length);
+      expect_queue($sformatf("frames after %s", label), QUEUE_FULL_NEVER);
+      to_first_core_cycle();
+      start_frame();
+      expect_empty_frame($sformatf("start in the first cycle after %s", label));
+      repeat_frame($sformatf("frame after %s", label), 1);
+    end
   endtask
 
   // Crossing timing seen from the ports. The node writes when word 2 of a packet arrives, the
@@ -1657,6 +1764,26 @@
     ring_reset_mid_frame();
     ring_reset_in_commits();
     ring_reset_in_table_writes();
+    ring_reset_with_records();
+  endtask
+
+  // Ring resets with records in the row queue, at the Cb and the Cr pass of a running frame, each
+  // followed by a read in the ring's first cycle; the frame must finish exactly
+  task automatic ring_reset_with_records();
+    start_narrow_strip(1);
+    wait_bursts_written(NARROW_STRIP_RESET_BURSTS);
+    expect_queue("ring reset at Cb with records in the row queue", QUEUE_FULL_NEVER, 0, 48, 1);
+    pulse_ring_reset(16);
+    first_ring_access("a reset with records in the row queue");
+    wait_status(32'h1, 32'h1, "the frame still running");
+    wait_bursts_written(NARROW_STRIP_RESET_BURSTS + 80);
+    expect_queue("ring reset at Cr with records in the row queue", QUEUE_FULL_NEVER, 0, 48, 1);
+    pulse_ring_reset(16 + int'($urandom % 8));
+    first_ring_access("a second reset with records in the row queue");
+    expect_queue("frame across ring resets with records in the row queue", QUEUE_FULL_NEVER);
+    wait_frame(frame_limit());
+    check_output("frame across ring resets with records in the row queue");
+    check_flags("frame across ring resets with records in the row queue");
   endtask
 
   // Read ID in the ring's first cycle out of reset
@@ -1855,6 +1982,14 @@
       join
       repeat_frame($sformatf("frame after %s", when), 1);
     end
+
+    // With records in the row queue
+    start_narrow_strip(1);
+    wait_bursts_written(NARROW_STRIP_RESET_BURSTS);
+    expect_queue("both resets with records in the row queue", QUEUE_FULL_NEVER, 0, 48, 1);
+    both_resets("both resets with records in the row queue", 0);
+    expect_queue("frame after both resets with records in the row queue", QUEUE_FULL_NEVER);
+    repeat_frame("frame after both resets with records in the row queue", 1);
   endtask
 
   // Both ports fall together, after the given ring cycles, and each stays low for sixteen
@@ -1897,6 +2032,7 @@
     end
     void'($urandom(seed));
     $display("test %s, seed %0d", test_name, seed);
+    expect_queue(test_name, QUEUE_FULL_ALLOWED);
 
     case (test_name)
       "workload":    test_workload();
@@ -1910,6 +2046,7 @@
       "core_reset":  test_core_reset();
       "ring_reset":  test_ring_reset();
       "both_resets": test_both_resets();
+      "row_queue":   test_row_queue();
       default:       complain($sformatf("unknown test %s", test_name));
     endcase
     finish_bench();
--- a/tb/row_queue_probe.sv
+++ b/tb/row_queue_probe.sv
@@ -0,0 +1,250 @@
+// Row information queue probe, bound into the testbench outside sign-off (make bench-queue)
+module row_queue_probe;
+
+  // Release 1.0 keeps the row information in one register, which is full while it holds a record.
+`ifdef ROW_INFO_REGISTER
+  localparam int DEPTH = 1;
+`else
+  localparam int DEPTH = 48;
+`endif
+  localparam int WAIT_LIMIT = 56;
+
+  logic clk;
+  logic rst_n;
+  logic strip_go;
+  logic frame_done;
+  logic record_taken;
+  logic row_left;
+  int   occupancy;
+
+  assign clk = eis_warp_tb.dut.core_clk;
+  assign rst_n = eis_warp_tb.dut.u_row_setup.rst_n;
+  assign strip_go = eis_warp_tb.dut.u_row_setup.strip_go;
+  assign frame_done = eis_warp_tb.dut.frame_done;
+  assign record_taken = eis_warp_tb.dut.u_row_setup.rec_valid && eis_warp_tb.dut.u_coord_gen.rec_ready;
+  assign row_left = eis_warp_tb.dut.u_coord_gen.smp_valid && eis_warp_tb.dut.u_coord_gen.smp_ready &&
+                    eis_warp_tb.dut.u_coord_gen.smp_row_last;
+`ifdef ROW_INFO_REGISTER
+  assign occupancy = int'(eis_warp_tb.dut.u_row_setup.rowinfo_valid);
+`else
+  assign occupancy = int'(eis_warp_tb.dut.u_row_setup.queue_count);
+`endif
+
+  // Position in the frame
+  longint cycle;
+  bit     in_strip;
+  int     strip;
+  int     records;
+  int     rows_left;
+  longint last_row_left;
+  bit     full_for_record;
+  bit     armed;
+  bit     was_in_reset;
+
+  // Figures of the phase and of the run
+  int     phase_number;
+  string  phase;
+  int     full_rule;
+  int     least_peak;
+  int     most_peak;
+  bit     held_at_reset;
+  int     phase_wait;
+  string  phase_wait_place;
+  int     phase_peak;
+  longint phase_full_cycles;
+  bit     phase_full_reported;
+  int     run_wait;
+  string  run_wait_place;
+  int     run_peak;
+  string  run_peak_phase;
+  longint run_full_cycles;
+
+  initial begin
+    cycle = 0;
+    in_strip = 0;
+    strip = 0;
+    records = 0;
+    rows_left = 0;
+    last_row_left = 0;
+    full_for_record = 0;
+    armed = 0;
+    was_in_reset = 1;
+    phase_number = -1;
+    phase = "";
+    full_rule = eis_warp_tb.QUEUE_FULL_ALLOWED;
+    least_peak = 0;
+    most_peak = DEPTH;
+    held_at_reset = 0;
+    run_wait = 0;
+    run_wait_place = "none";
+    run_peak = 0;
+    run_peak_phase = "none";
+    run_full_cycles = 0;
+    clear_phase();
+  end
+
+  function automatic void clear_phase();
+    phase_wait = 0;
+    phase_wait_place = "none";
+    phase_peak = 0;
+    phase_full_cycles = 0;
+    phase_full_reported = 0;
+  endfunction
+
+  // A phase ends when the testbench names the next one, and the run with a phase of no name
+  function automatic void close_phase();
+    $display("row queue, %s: largest record wait %0d cycles (%s), largest occupancy %0d of %0d, full in %0d cycles",
+             phase, phase_wait, phase_wait_place, phase_peak, DEPTH, phase_full_cycles);
+    if (full_rule == eis_warp_tb.QUEUE_FULL_NEEDED && phase_full_cycles == 0) begin
+      eis_warp_tb.complain($sformatf("row queue, %s: the queue never filled", phase));
+    end
+    if (phase_peak < least_peak) begin
+      eis_warp_tb.complain($sformatf("row queue, %s: at most %0d records waited, expected %0d or more", phase,
+                                     phase_peak, least_peak));
+    end
+    if (phase_peak > most_peak) begin
+      eis_warp_tb.complain($sformatf("row queue, %s: %0d records waited, expected at most %0d", phase,
+                                     phase_peak, most_peak));
+    end
+  endfunction
+
+  function automatic void open_phase();
+    phase_number = eis_warp_tb.queue_phase_number;
+    phase = eis_warp_tb.queue_phase;
+    full_rule = eis_warp_tb.queue_full_rule;
+    least_peak = eis_warp_tb.queue_least_peak;
+    most_peak = eis_warp_tb.queue_most_peak;
+    held_at_reset = eis_warp_tb.queue_held_at_reset;
+    clear_phase();
+  endfunction
+
+  function automatic void close_run();
+    $display("row queue over the run: largest record wait %0d cycles (%s), largest occupancy %0d of %0d (%s), full in %0d cycles",
+             run_wait, run_wait_place, run_peak, DEPTH, run_peak_phase, run_full_cycles);
+  endfunction
+
+  // The wait of row v runs from the last sample of row v - 1 leaving the coordinate generator to the
+  // coordinate generator taking the record of row v. A record taken before that sample left waited 0.
+  function automatic void record_wait();
+    int wait_cycles;
+    string place;
+    wait_cycles = rows_left == records ? int'(cycle - last_row_left) : 0;
+    place = $sformatf("%s, strip %0d, row %0d", phase, strip, records);
+    if (wait_cycles > phase_wait) begin
+      phase_wait = wait_cycles;
+      phase_wait_place = place;
+    end
+    if (wait_cycles > run_wait) begin
+      run_wait = wait_cycles;
+      run_wait_place = place;
+    end
+    if (wait_cycles > WAIT_LIMIT) begin
+      if (!full_for_record) begin
+        eis_warp_tb.complain($sformatf("row queue: %s waited %0d cycles for its record, more than %0d", place,
+                                       wait_cycles, WAIT_LIMIT));
+      end else if (full_rule == eis_warp_tb.QUEUE_FULL_NEVER) begin
+        eis_warp_tb.complain($sformatf("row queue: %s waited %0d cycles for its record behind a full queue", place,
+                                       wait_cycles));
+      end else begin
+        $display("row queue: %s waited %0d cycles for its record behind a full queue", place, wait_cycles);
+      end
+    end
+  endfunction
+
+  always @(posedge clk) begin
+    cycle <= cycle + 1;
+    if (eis_warp_tb.queue_phase_number != phase_number) begin
+      if (phase_number >= 0) begin
+        close_phase();
+      end
+      if (eis_warp_tb.queue_phase == "") begin
+        close_run();
+      end
+      open_phase();
+    end
+
+    // The synchronized reset is random until the first reset has passed through it
+    if (rst_n !== 1'b1) begin
+      armed = 1;
+      in_strip = 0;
+      strip = 0;
+      was_in_reset = 1;
+    end else if (armed) begin
+      if (was_in_reset && occupancy != 0) begin
+        eis_warp_tb.complain($sformatf("row queue: %0d records after a core reset", occupancy));
+      end
+      was_in_reset = 0;
+
+      // Occupancy
+      if (occupancy > phase_peak) begin
+        phase_peak = occupancy;
+      end
+      if (occupancy > run_peak) begin
+        run_peak = occupancy;
+        run_peak_phase = phase;
+      end
+      if (occupancy >= DEPTH) begin
+        phase_full_cycles++;
+        run_full_cycles++;
+        full_for_record = 1;
+        if (full_rule == eis_warp_tb.QUEUE_FULL_NEVER && !phase_full_reported) begin
+          eis_warp_tb.complain($sformatf("row queue, %s: the queue is full, which this phase must never see", phase));
+          phase_full_reported = 1;
+        end
+      end
+
+      // Empty at every strip start and frame end
+      if (strip_go && occupancy != 0) begin
+        eis_warp_tb.complain($sformatf("row queue: %0d records at the start of strip %0d", occupancy, strip));
+      end
+      if (frame_done && occupancy != 0) begin
+        eis_warp_tb.complain($sformatf("row queue: %0d records at frame_done", occupancy));
+      end
+
+      // Rows and records of the strip
+      if (strip_go) begin
+        in_strip = 1;
+        strip++;
+        records = 0;
+        rows_left = 0;
+        full_for_record = 0;
+      end else if (in_strip) begin
+        if (row_left) begin
+          rows_left++;
+          last_row_left = cycle;
+        end
+        if (record_taken) begin
+          if (records > 0) begin
+            record_wait();
+          end
+          records++;
+          full_for_record = occupancy >= DEPTH;
+        end
+      end
+      if (frame_done) begin
+        strip = 0;
+      end
+    end
+  end
+
+  // Records held when a reset port falls
+  always @(negedge eis_warp_tb.core_rst_n) begin
+    reset_fell("core");
+  end
+
+  always @(negedge eis_warp_tb.ring_rst_n) begin
+    reset_fell("ring");
+  end
+
+  function automatic void reset_fell(string port);
+    if (held_at_reset) begin
+      $display("row queue, %s: %0d records held when the %s reset port fell", phase, occupancy, port);
+      if (occupancy == 0) begin
+        eis_warp_tb.complain($sformatf("row queue, %s: no record held when the %s reset port fell", phase, port));
+      end
+    end
+  endfunction
+
+endmodule
+
+bind eis_warp_tb row_queue_probe u_queue_probe ();
