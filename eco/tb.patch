diff -ru a/tb/dsb_reset_sweep.svh b/tb/dsb_reset_sweep.svh
--- a/tb/dsb_reset_sweep.svh
+++ b/tb/dsb_reset_sweep.svh
@@ -17,7 +17,9 @@
   localparam int SCAN_CAPTURE_EDGE = 3;
 
   function automatic string phase_name(int phase);
-    return (phase == 0) ? "rising" : "falling";
+    if (phase == 0) return "rising";
+    if (phase == 1) return "falling";
+    return "stopped";
   endfunction
 
   // Report one sweep, with the offsets that failed
@@ -26,29 +28,38 @@
     else progress($sformatf("reset_sweep: %s passed in all %0d cases", name, cases));
   endfunction
 
-  // ring_rst_n while the TAP waits for the result of a read of ID. The node
-  // may be reset before or after it answers, and the access must still
-  // complete with the right value once the node is out of reset.
+  // ring_rst_n while the TAP waits for the result of a read of SCRATCH. The
+  // node may be reset before or after it answers. The TAP then reports
+  // either the read made before the reset or the one made after it, which
+  // finds SCRATCH at its reset value, and never a mix of the two. In the
+  // third phase tck stops low from the falling edge before the reset until
+  // 20 ring_clk cycles after it.
   task automatic sweep_ring_reset_tap_result();
     logic [63:0] captured;
-    logic [23:0] wanted;
+    logic [15:0] value;
     int found;
     string failed;
     found = 0;
     failed = "";
-    wanted = {1'b1, 1'b0, REG_ID, ID_VALUE};
-    for (int phase = 0; phase < 2; phase++) begin
+    for (int phase = 0; phase < 3; phase++) begin
       for (int offset = 0; offset < TAP_OFFSETS; offset++) begin
-        u_tap.scan_dr(24, {40'h0, 2'b00, REG_ID, 16'h0000}, captured, 1);
+        value = 16'h8000 | 16'(random_word());
+        ring_write(REG_SCRATCH, value);
+        u_tap.scan_dr(24, {40'h0, 2'b00, REG_SCRATCH, 16'h0000}, captured, 1);
 
         // Pulse the node reset an edge of tck after Update-DR
         fork
           u_tap.idle(16);
           begin
             repeat (offset) @(posedge tck);
-            if (phase == 1) @(negedge tck);
+            if (phase == 2) tck_held = 1;
+            if (phase != 0) @(negedge tck);
             #1.0;
-            pulse_ring_reset(4 * RING_PERIOD);
+            pulse_ring_reset(ring_reset_min());
+            if (phase == 2) begin
+              wait_ring(20);
+              tck_held = 0;
+            end
           end
         join
 
@@ -56,19 +67,21 @@
         wait_ring(8);
         u_tap.scan_dr(24, {40'h0, 2'b00, REG_ID, 16'h0000}, captured);
         u_tap.idle(2);
-        if (captured[23:0] !== wanted) begin
+        if (captured[23:0] !== {2'b10, REG_SCRATCH, value} && captured[23:0] !== {2'b10, REG_SCRATCH, 16'h0000}) begin
           found++;
           failed = {failed, $sformatf(" %s+%0d", phase_name(phase), offset)};
-          progress($sformatf("reset_sweep: ring_rst_n at %s tck edge %0d after Update-DR: TAP read of ID returned 0x%06h, expected 0x%06h",
-                             phase_name(phase), offset, captured[23:0], wanted));
+          progress($sformatf("reset_sweep: ring_rst_n at %s tck edge %0d after Update-DR: TAP read of SCRATCH returned 0x%06h, expected 0x%06h or 0x%06h",
+                             phase_name(phase), offset, captured[23:0], {2'b10, REG_SCRATCH, value}, {2'b10, REG_SCRATCH, 16'h0000}));
         end
       end
     end
-    sweep_result("ring_rst_n across a TAP read", 2 * TAP_OFFSETS, found, failed);
+    sweep_result("ring_rst_n across a TAP read", 3 * TAP_OFFSETS, found, failed);
   endtask
 
   // trst_n while the node takes a TAP write to SCRATCH. The access is
-  // dropped or done, so SCRATCH holds the old or the new value.
+  // dropped or done, so SCRATCH holds the old or the new value. In the third
+  // phase Test-Logic-Reset is reached through tms instead, and the node
+  // performs the write. Either way the RING register then reads done = 0.
   task automatic sweep_tap_reset_ring_command();
     logic [63:0] captured;
     logic [15:0] previous;
@@ -78,7 +91,7 @@
     string failed;
     found = 0;
     failed = "";
-    for (int phase = 0; phase < 2; phase++) begin
+    for (int phase = 0; phase < 3; phase++) begin
       for (int offset = 0; offset < NODE_OFFSETS; offset++) begin
         ring_read(REG_SCRATCH, previous);
         written = ~previous ^ (16'h0101 * (offset + 1));
@@ -96,27 +109,38 @@
             disable fork;
           end
         join
-        u_tap.tms_high();
-        pulse_tap_reset(2 * TCK_PERIOD);
-        u_tap.after_reset();
-        #0.5;
-        u_tap.first_edge_idle();
+        if (phase == 2) begin
+          u_tap.reset_by_tms();
+        end else begin
+          u_tap.tms_high();
+          pulse_tap_reset(tap_reset_min());
+          u_tap.after_reset();
+          #0.5;
+          u_tap.first_edge_idle();
+        end
         u_tap.load_ir(IR_RING);
+        u_tap.scan_dr(24, {40'h0, 2'b00, REG_ID, 16'h0000}, captured);
+        if (captured[23] !== 1'b0) begin
+          found++;
+          failed = {failed, $sformatf(" %s+%0d", phase_name(phase), offset)};
+          progress($sformatf("reset_sweep: TAP reset at %s ring_clk edge %0d after Update-DR: RING register captured 0x%06h, not done = 0",
+                             phase_name(phase), offset, captured[23:0]));
+        end
 
         // Check SCRATCH and a TAP access after the reset
         wait_ring(10);
         ring_read(REG_SCRATCH, value);
-        if (value !== previous && value !== written) begin
+        if (value !== written && (value !== previous || phase == 2)) begin
           found++;
           failed = {failed, $sformatf(" %s+%0d", phase_name(phase), offset)};
-          progress($sformatf("reset_sweep: trst_n at %s ring_clk edge %0d after Update-DR: SCRATCH 0x%04h, not 0x%04h or 0x%04h",
+          progress($sformatf("reset_sweep: TAP reset at %s ring_clk edge %0d after Update-DR: SCRATCH 0x%04h (before 0x%04h, written 0x%04h)",
                              phase_name(phase), offset, value, previous, written));
         end
         scratch_value = value;
         tap_ring(0, REG_SCRATCH, 16'h0, value, "reset_sweep after trst_n");
       end
     end
-    sweep_result("trst_n across a TAP write", 2 * NODE_OFFSETS, found, failed);
+    sweep_result("trst_n and Test-Logic-Reset across a TAP write", 3 * NODE_OFFSETS, found, failed);
   endtask
 
   // rst_n while the node copies the counters. A ring read served at the
@@ -157,7 +181,7 @@
           ring_read(REG_COUNTERS + HEADER_ERRORS, value);
           begin
             #(pulse_time - launch_time);
-            pulse_core_reset(4 * clk_period);
+            pulse_core_reset(core_reset_min());
           end
         join
         if (value !== 16'd16) begin
@@ -207,7 +231,7 @@
         wait_edge(pulse_cycle);
         if (phase == 1) @(negedge clk);
         #0.5;
-        pulse_ring_reset(4 * RING_PERIOD);
+        pulse_ring_reset(ring_reset_min());
 
         // Count the drops once the node and the core have the reset values
         wait_lanes(200, "reset_sweep configuration");
@@ -221,7 +245,7 @@
         end
 
         // Clear any half that a header opened
-        pulse_core_reset(4 * clk_period);
+        pulse_core_reset(core_reset_min());
         wait_clk(4);
       end
     end
@@ -265,9 +289,9 @@
         join
         u_tap.tms_high();
         fork
-          pulse_core_reset(4 * clk_period);
-          pulse_ring_reset(4 * RING_PERIOD);
-          pulse_tap_reset(2 * TCK_PERIOD);
+          pulse_core_reset(core_reset_min());
+          pulse_ring_reset(ring_reset_min());
+          pulse_tap_reset(tap_reset_min());
         join
         u_tap.after_reset();
         #0.5;
@@ -417,14 +441,16 @@
         begin
           repeat (reset_edge) @(posedge tck);
           #(delay);
-          pulse_core_reset(4 * clk_period);
+          pulse_core_reset(core_reset_min());
         end
         begin
           u_tap.idle(reset_edge + capture - SCAN_CAPTURE_EDGE);
           bist_scan(1'b0, result);
         end
       join
-      if (!bist_result_good(result)) begin
+      // The capture at the first tck edge after rst_n falls is undefined, and
+      // from the second the register must read done = 0 and pass = 0
+      if (capture >= 2 && result[17:1] !== 17'h0) begin
         wrong = 1;
         progress($sformatf("reset_sweep: rst_n at %0.1f ns from the done edge, Capture-DR at tck edge %0d after it: %s",
                            offset, capture, bist_result_text(result)));
diff -ru a/tb/dsb_tap_master.sv b/tb/dsb_tap_master.sv
--- a/tb/dsb_tap_master.sv
+++ b/tb/dsb_tap_master.sv
@@ -30,8 +30,8 @@
   tap_state_t walk = TAP_RESET;
   logic [3:0] instruction = IR_BYPASS;
 
-  // Raised where test mode may fall, at the earliest and the latest edge,
-  // because leaving test mode resets the ring node and the core
+  // Raised where test mode falls, at the falling edge in Update-IR or in
+  // Test-Logic-Reset, because leaving test mode resets the ring node and the core
   event test_mode_left;
 
   initial begin
@@ -152,7 +152,6 @@
       join_none
     end
     move(1'b0);
-    if (leaving) -> test_mode_left;
     instruction = code;
     if (captured !== IR_CAPTURE) begin
       miss($sformatf("IR captured 0b%04b, not 0b0101", captured));
diff -ru a/tb/dsb_tap_ratios.svh b/tb/dsb_tap_ratios.svh
--- a/tb/dsb_tap_ratios.svh
+++ b/tb/dsb_tap_ratios.svh
@@ -7,16 +7,6 @@
     return longint'(value * 1000.0);
   endfunction
 
-  // Slowest periods of section Clocks and resets, rounded down to an even
-  // count of picoseconds so that both half periods are exact
-  function automatic real slowest_ring_period();
-    return $floor(7.0 * clk_period * 500.0) / 500.0;
-  endfunction
-
-  function automatic real slowest_tck_period(real ring_value);
-    return $floor(8.0 * ring_value / 3.0 * 500.0) / 500.0;
-  endfunction
-
   // Change both periods. Each generator takes its new period at its next
   // half period, so neither clock makes a short pulse and no reset is needed.
   task automatic set_tap_clocks(input real tck_value, input real ring_value);
@@ -39,9 +29,14 @@
   endfunction
 
   // Load each command with a full scan and capture its result in the scan
-  // that loads the next one, stepping the spacing from Update-DR to
-  // Capture-DR across the bound. ring_clk is moved by a random amount while
-  // each scan shifts, so its phase at the next update edge is random.
+  // that loads the next one. An access is issued at the falling edge in its
+  // Update-DR once 3 tck plus 3 ring_clk cycles have passed since the
+  // Capture-DR that showed the last one done, and otherwise waits for that
+  // time. The spacing from the latest issuing edge to Capture-DR steps
+  // across the bound. ring_clk is moved by a random amount while each scan
+  // shifts, so its phase at the next update edge is random; the stretched
+  // cycle lies between that scan's Capture-DR and Update-DR and is added to
+  // the wait that it may cause.
   task automatic tap_ratio_sweep(input real tck_value, input real ring_value);
     logic [63:0] captured;
     logic [23:0] command;
@@ -51,13 +46,19 @@
     longint spacing;
     longint latest_without;
     longint earliest_with;
+    longint issue_edge;
+    longint latest_issue;
+    longint previous_capture;
+    longint stretch;
+    longint next_stretch;
     int edges;
-    int first_edges;
-    int last_edges;
     int beyond;
     int below;
     int early;
     int late;
+    int judged;
+    int waited;
+    bit previous_done;
     realtime update_time;
     realtime capture_time;
     realtime rise_time;
@@ -71,38 +72,59 @@
       abandon($sformatf("tap ratios: tck %0.3f ns or ring_clk %0.3f ns is faster than rated", tck_value, ring_value));
     end
     set_tap_clocks(tck_value, ring_value);
-
-    // Step from two edges below the bound to one beyond it, from edge 3 at the least
     bound = picoseconds(3.0 * tck_value + 3.0 * ring_value);
-    last_edges = 0;
-    while (last_edges * picoseconds(tck_value) <= bound) last_edges++;
-    last_edges++;
-    first_edges = (last_edges - 3 < 3) ? 3 : last_edges - 3;
 
     beyond = 0;
     below = 0;
     early = 0;
     late = 0;
+    judged = 0;
+    waited = 0;
     latest_without = 0;
     earliest_with = -1;
     lowest_phase = ring_value;
     highest_phase = 0.0;
     first_late = "";
 
+    // Start from an access long finished
+    u_tap.scan_dr(24, {40'h0, 2'b00, REG_ID, 16'h0000}, captured);
+    u_tap.idle(int'(2 * bound / picoseconds(tck_value)) + 4);
     command = random_ring_command();
-    u_tap.scan_dr(24, {40'h0, command}, captured);
+    fork
+      u_tap.scan_dr(24, {40'h0, command}, captured);
+      begin
+        repeat (3) @(posedge tck);
+        previous_capture = picoseconds($realtime);
+      end
+    join
+    previous_done = captured[23] === 1'b1;
+    stretch = 0;
+
     for (int index = 0; index < RATIO_ACCESSES; index++) begin
-      edges = first_edges + index % (last_edges - first_edges + 1);
       wanted = ring_result(command);
       if (command[23] && command[21:16] == REG_SCRATCH) scratch_value = command[15:0];
       next = random_ring_command();
 
-      // Time the update edge, the next ring_clk edge and the capture edge
+      // Find the latest edge at which the access may be issued
       update_time = $realtime;
+      issue_edge = picoseconds(update_time - tck_value / 2.0);
+      latest_issue = issue_edge;
+      if (issue_edge - previous_capture <= bound + stretch) begin
+        latest_issue = issue_edge + picoseconds(tck_value) * ((previous_capture + bound + stretch - issue_edge) / picoseconds(tck_value) + 1);
+        waited++;
+      end
+      edges = int'((latest_issue + bound - picoseconds(update_time)) / picoseconds(tck_value)) + 1 - 2 + index % 4;
+      if (edges < 3) edges = 3;
+
+      // Time the first ring_clk edge after the update edge, and the capture edge
       fork
         begin
-          @(posedge ring_clk);
-          rise_time = $realtime;
+          if (ring_rise_time > update_time - tck_value / 2.0) begin
+            rise_time = ring_rise_time;
+          end else begin
+            @(posedge ring_clk);
+            rise_time = $realtime;
+          end
         end
         begin
           repeat (edges) @(posedge tck);
@@ -114,18 +136,19 @@
             u_tap.scan_dr(24, {40'h0, next}, captured);
             begin
               repeat (4) @(posedge tck);
-              ring_stretch = random_below(int'(picoseconds(ring_value))) / 1000.0;
+              next_stretch = random_below(int'(picoseconds(ring_value)));
+              ring_stretch = next_stretch / 1000.0;
             end
           join
         end
       join
-      phase = rise_time - update_time;
+      phase = rise_time - (update_time - tck_value / 2.0);
       if (phase < lowest_phase) lowest_phase = phase;
       if (phase > highest_phase) highest_phase = phase;
-      spacing = picoseconds(capture_time - update_time);
+      spacing = picoseconds(capture_time) - latest_issue;
 
       // Beyond the bound the result must be there, and done before it must be right
-      if (spacing > bound) begin
+      if (previous_done && spacing > bound) begin
         beyond++;
         if (captured[23:0] !== wanted) begin
           if (late == 0) first_late = $sformatf("0x%06h, expected 0x%06h, at %0.3f ns with ring_clk rising %0.2f ns after the update edge",
@@ -144,43 +167,46 @@
           miss($sformatf("tap ratios: tck %0.3f ns, ring_clk %0.3f ns: done reads %b", tck_value, ring_value, captured[23]));
         end
       end
+      if (previous_done) judged++;
       if (captured[23] === 1'b1) begin
         if (earliest_with < 0 || spacing < earliest_with) earliest_with = spacing;
       end else if (spacing > latest_without) begin
         latest_without = spacing;
       end
+      previous_capture = picoseconds(capture_time);
+      previous_done = captured[23] === 1'b1;
+      stretch = next_stretch;
       command = next;
     end
     if (command[23] && command[21:16] == REG_SCRATCH) scratch_value = command[15:0];
-    u_tap.idle(8);
+    u_tap.idle(int'(2 * bound / picoseconds(tck_value)) + 4);
 
     if (late != 0) begin
       miss($sformatf("tap ratios: tck %0.3f ns, ring_clk %0.3f ns: done = 0 or a wrong result in %0d of %0d Capture-DR edges beyond the bound of %0.3f ns, first %s",
                      tck_value, ring_value, late, beyond, bound / 1000.0, first_late));
     end
-    progress($sformatf("tap ratios: tck %0.3f ns, ring_clk %0.3f ns, bound %0.3f ns: Capture-DR %0d to %0d tck cycles after Update-DR, ring_clk rising %0.2f to %0.2f ns after the update edge",
-                       tck_value, ring_value, bound / 1000.0, first_edges, last_edges, lowest_phase, highest_phase));
+    progress($sformatf("tap ratios: tck %0.3f ns, ring_clk %0.3f ns, bound %0.3f ns: %0d of %0d accesses judged, %0d allowed to wait for the last one, ring_clk rising %0.2f to %0.2f ns after the update edge",
+                       tck_value, ring_value, bound / 1000.0, judged, RATIO_ACCESSES, waited, lowest_phase, highest_phase));
     progress($sformatf("tap ratios: done shown in %0d of %0d Capture-DR edges beyond the bound and in %0d of %0d at or before it, latest without done %0.3f ns, earliest with done %0.3f ns",
                        beyond - late, beyond, early, below, latest_without / 1000.0, earliest_with / 1000.0));
   endtask
 
   task automatic tap_access_ratios();
-    real ring_slowest;
     real tck_values [RATIOS];
     real ring_values [RATIOS];
 
-    // Rated, equal, tck faster with ring_clk slowest, tck slowest, both slowest
-    ring_slowest = slowest_ring_period();
+    // Rated, equal, ring_clk ten tck periods, tck six ring_clk periods, both slow.
+    // No clock has a lower bound.
     tck_values[0] = TCK_PERIOD;
     ring_values[0] = RING_PERIOD;
     tck_values[1] = TCK_PERIOD;
     ring_values[1] = TCK_PERIOD;
     tck_values[2] = TCK_PERIOD;
-    ring_values[2] = ring_slowest;
-    tck_values[3] = slowest_tck_period(RING_PERIOD);
+    ring_values[2] = 10.0 * TCK_PERIOD;
+    tck_values[3] = 6.0 * RING_PERIOD;
     ring_values[3] = RING_PERIOD;
-    tck_values[4] = slowest_tck_period(ring_slowest);
-    ring_values[4] = ring_slowest;
+    tck_values[4] = 6.0 * RING_PERIOD;
+    ring_values[4] = 10.0 * TCK_PERIOD;
 
     u_tap.load_ir(IR_RING);
     foreach (tck_values[index]) tap_ratio_sweep(tck_values[index], ring_values[index]);
diff -ru a/tb/dsb_tb_cutoffs.svh b/tb/dsb_tb_cutoffs.svh
--- a/tb/dsb_tb_cutoffs.svh
+++ b/tb/dsb_tb_cutoffs.svh
@@ -66,7 +66,7 @@
     // Pulse ring_rst_n once the read has finished
     wait_ring(3);
     #7;
-    pulse_ring_reset(4 * RING_PERIOD);
+    pulse_ring_reset(ring_reset_min());
     wait_ring(8);
     u_tap.scan_dr(24, {40'h0, 2'b00, REG_ID, 16'h0000}, captured);
     if (captured[23:0] !== {2'b10, REG_SCRATCH, value}) begin
diff -ru a/tb/dsb_tb_order.svh b/tb/dsb_tb_order.svh
--- a/tb/dsb_tb_order.svh
+++ b/tb/dsb_tb_order.svh
@@ -39,7 +39,7 @@
     // Start from rst_n, after which the lane served last counts as lane 15
     @(posedge clk);
     #1;
-    pulse_core_reset(4 * clk_period);
+    pulse_core_reset(core_reset_min());
     ring_write(REG_IDLE_LIMIT, 16'd4);
     wait_ring(20);
 
@@ -174,9 +174,11 @@
     real earliest;
     real latest;
 
-    // Take the smallest count of tck cycles that lasts longer than 3 tck plus 3 ring_clk cycles
+    // Take the smallest count of tck cycles after the edge that leaves
+    // Update-DR whose capture comes more than 3 tck plus 3 ring_clk cycles
+    // after the falling edge in Update-DR, half a cycle earlier
     bound = 0;
-    while (bound * TCK_PERIOD <= 3.0 * TCK_PERIOD + 3.0 * RING_PERIOD) bound++;
+    while ((bound + 0.5) * TCK_PERIOD <= 3.0 * TCK_PERIOD + 3.0 * RING_PERIOD) bound++;
 
     u_tap.load_ir(IR_RING);
     tap_latency_sweep(bound, late, first_late_phase, earliest, latest);
diff -ru a/tb/pending.rst b/tb/pending.rst
--- a/tb/pending.rst
+++ b/tb/pending.rst
@@ -5,9 +5,4 @@
 RTL, with what the bench reports and the cause read from the RTL. A run is
 added when it starts to fail and removed once it passes again.
 
-No run fails on the current RTL. The ``headers`` abandoned-pair case and
-three of the ``reset_sweep`` sweeps failed on the RTL frozen before the
-header release and reset handshake fixes, and the sweep of ``rst_n``
-across the BIST result failed before the BIST result fix. Their messages
-and causes are in the run record "Resets at the clock-crossing handshakes"
-and in design review DR-16 to DR-22.
+No run fails yet on the RTL of release 1.2.
diff -ru a/tb/yardarm_dsb_tb.sv b/tb/yardarm_dsb_tb.sv
--- a/tb/yardarm_dsb_tb.sv
+++ b/tb/yardarm_dsb_tb.sv
@@ -447,7 +447,8 @@
   task automatic tap_restart(input real phase, input logic [3:0] code, input string label);
     u_tap.tms_high();
     trst_n = 1'b0;
-    repeat (3) @(posedge tck);
+    #(tap_reset_min());
+    @(posedge tck);
     #(phase);
     trst_n = 1'b1;
     #0.5;
@@ -482,14 +483,28 @@
   //--------------------------------------------------------------------------
   // Resets
 
+  // Minimum pulses. rst_n and ring_rst_n must last 4 cycles of both clk and
+  // ring_clk, and trst_n 4 ring_clk cycles, whatever tck does.
+  function automatic real core_reset_min();
+    return (clk_period > RING_PERIOD) ? 4.0 * clk_period : 4.0 * RING_PERIOD;
+  endfunction
+
+  function automatic real ring_reset_min();
+    return (clk_period > RING_PERIOD) ? 4.0 * clk_period : 4.0 * RING_PERIOD;
+  endfunction
+
+  function automatic real tap_reset_min();
+    return 4.0 * RING_PERIOD;
+  endfunction
+
   // Assert every reset at once and release each after its own length
   task automatic power_up(input bit shortest);
     real core_length;
     real ring_length;
     real tap_length;
-    core_length = shortest ? 4.0 * clk_period : 120.0;
-    ring_length = shortest ? 4.0 * RING_PERIOD : 200.0;
-    tap_length = shortest ? 2.0 * TCK_PERIOD : 150.0;
+    core_length = shortest ? core_reset_min() : 200.0;
+    ring_length = shortest ? ring_reset_min() : 200.0;
+    tap_length = shortest ? tap_reset_min() : 200.0;
     rst_n = 1'b0;
     ring_rst_n = 1'b0;
     trst_n = 1'b0;
@@ -1271,7 +1286,7 @@
     last = plan_rows(CASE_CLEAN, 8'h64, requested + 100, 9, row_range(0, 32));
     u_tap.idle(40);
     u_tap.tms_high();
-    pulse_tap_reset(2 * TCK_PERIOD);
+    pulse_tap_reset(tap_reset_min());
     #0.5;
     u_tap.first_edge_idle();
     u_tap.load_ir(IR_MBIST);
@@ -1299,7 +1314,7 @@
     // Pulse rst_n in a run, which starts again while the request stands
     bist_scan(1'b1, result);
     u_tap.idle(40);
-    pulse_core_reset(4 * clk_period);
+    pulse_core_reset(core_reset_min());
     requested = cycle;
     forever begin
       bist_scan(1'b1, result, 1);
@@ -1312,7 +1327,7 @@
     // Clear the result with rst_n once the request is gone
     bist_scan(1'b0, result);
     u_tap.idle(4);
-    pulse_core_reset(4 * clk_period);
+    pulse_core_reset(core_reset_min());
     u_tap.idle(4);
     bist_scan(1'b0, result);
     if (result !== 18'h0) miss($sformatf("mbist_midstream: MBIST register reads 0x%05h after rst_n", result));
@@ -1337,6 +1352,7 @@
     logic [7:0] received [$];
     longint last;
     longint pulse_edge;
+    int third_edge;
     bit [63:0] sixteen;
     bit [63:0] landed;
     pair_t pair;
@@ -1367,7 +1383,7 @@
         @(posedge ring_clk iff ring_in_frame === 1'b1);
         @(posedge ring_clk);
         #10;
-        pulse_ring_reset(4 * RING_PERIOD);
+        pulse_ring_reset(ring_reset_min());
       end
     join
     wait_ring(4);
@@ -1376,14 +1392,14 @@
     // Ignore a frame that starts at the second edge after the release
     @(posedge ring_clk);
     #10;
-    pulse_ring_reset(4 * RING_PERIOD);
+    pulse_ring_reset(ring_reset_min());
     u_ring.exchange('{8'h00, {2'b00, REG_ID}, 8'h00, 8'h00, 8'h00}, received, 0);
     if (received.size() > 4) miss($sformatf("resets: frame met by the second edge after ring_rst_n came back with %0d bytes", received.size()));
 
     // Serve a frame that starts at the third edge
     @(posedge ring_clk);
     #10;
-    pulse_ring_reset(4 * RING_PERIOD);
+    pulse_ring_reset(ring_reset_min());
     @(posedge ring_clk);
     ring_read(REG_ID, value);
     if (value !== ID_VALUE) miss($sformatf("resets: first frame after ring_rst_n read 0x%04h", value));
@@ -1438,7 +1454,7 @@
     @(negedge tck);
     #5;
     u_tap.tms_high();
-    pulse_tap_reset(2 * TCK_PERIOD);
+    pulse_tap_reset(tap_reset_min());
     #0.5;
     u_tap.first_edge_idle();
     u_tap.load_ir(IR_RING);
@@ -1464,15 +1480,16 @@
     pulse_edge = cycle;
 
     // Take pairs from the third edge after the release, not the second
+    third_edge = int'($floor((core_reset_min() + 1.0) / clk_period)) + 3;
     landed = '0;
     for (int lane = 8; lane < LANES; lane++) begin
       pair = make_pair(CASE_CLEAN, lane, 8'h73);
-      pair.start = pulse_edge + ((lane == 9) ? 6 : 7);
+      pair.start = pulse_edge + ((lane == 9) ? third_edge - 1 : third_edge);
       void'(u_lanes.add_pair(lane, pair));
       landed[lane] = (lane != 9);
     end
     #1;
-    pulse_core_reset(4 * clk_period);
+    pulse_core_reset(core_reset_min());
     expect_rows(8'h73, landed);
     progress("resets: rst_n pulsed during a packet and during ingest");
     wait_ring(20);
@@ -1487,9 +1504,9 @@
     #2;
     u_tap.tms_high();
     fork
-      pulse_core_reset(4 * clk_period);
-      pulse_ring_reset(4 * RING_PERIOD);
-      pulse_tap_reset(2 * TCK_PERIOD);
+      pulse_core_reset(core_reset_min());
+      pulse_ring_reset(ring_reset_min());
+      pulse_tap_reset(tap_reset_min());
     join
     u_tap.after_reset();
     wait_ring(4);
@@ -1519,7 +1536,7 @@
         end
         begin
           #(step * 8.0);
-          pulse_core_reset(4 * clk_period);
+          pulse_core_reset(core_reset_min());
         end
       join
 
@@ -1550,7 +1567,7 @@
         u_tap.scan_dr(24, {40'h0, 2'b10, REG_SCRATCH, written}, captured);
         begin
           #(1400.0 - 50.0 + step * 25.0);
-          pulse_ring_reset(4 * RING_PERIOD);
+          pulse_ring_reset(ring_reset_min());
         end
         repeat (4) u_ring.exchange('{8'h00, {2'b00, REG_ID}, 8'h00, 8'h00, 8'h00}, received, 0);
       join
@@ -1580,7 +1597,7 @@
         u_tap.scan_dr(24, {40'h0, 2'b10, REG_SCRATCH, written}, captured);
         begin
           #(1400.0 - 50.0 + step * 25.0);
-          pulse_tap_reset(2 * TCK_PERIOD);
+          pulse_tap_reset(tap_reset_min());
         end
       join
       u_tap.reset_by_tms();
