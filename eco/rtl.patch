diff -ru a/rtl/dsb_tap.sv b/rtl/dsb_tap.sv
--- a/rtl/dsb_tap.sv
+++ b/rtl/dsb_tap.sv
@@ -6,6 +6,8 @@
   input  logic        tdi,
   output logic        tdo,
   output logic        tdo_en,
+  input  logic        core_rst_n,
+  input  logic        ring_rst_n,
 
   output logic        test_mode,
   output logic        mbist_request,
@@ -49,8 +51,9 @@
 
   tap_state_t state_q;
   tap_state_t state_next;
-  logic       tap_reset;
 
+  logic        update_rst_n_q;
+  logic        tdo_select_q;
   logic [3:0]  ir_shift_q;
   logic [3:0]  ir_q;
   logic        test_mode_q;
@@ -61,6 +64,7 @@
   logic        select_ring;
 
   logic        mbist_request_q;
+  logic        mbist_sync_rst_n;
   logic        mbist_done_sync;
   logic        bist_active_sync;
   logic        mbist_done_seen_q;
@@ -70,8 +74,13 @@
   logic        ring_idle;
   logic        ring_issue_update;
   logic        ring_issue_waiting;
+  logic        ring_sync_rst_n;
+  logic        ring_ack_test;
   logic        ring_ack_sync;
+  logic        ring_ack_seen_q;
   logic        ring_request_q;
+  logic        ring_issued_q;
+  logic        ring_done;
   logic        ring_write_q;
   logic [5:0]  ring_address_q;
   logic [15:0] ring_wdata_q;
@@ -79,9 +88,6 @@
   logic        command_write_q;
   logic [5:0]  command_address_q;
   logic [15:0] command_wdata_q;
-  logic        ring_done_q;
-  logic        ring_error_q;
-  logic [15:0] ring_rdata_q;
 
   // Controller state
   always_comb begin
@@ -106,9 +112,6 @@
     endcase
   end
 
-  // Apply the Test-Logic-Reset actions on the edge that enters the state
-  assign tap_reset = state_next == TEST_LOGIC_RESET;
-
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
       state_q <= TEST_LOGIC_RESET;
@@ -119,25 +122,41 @@
     end
   end
 
-  // Instruction register
+  // Instruction register, shifted on the rising edge
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
       ir_shift_q <= IR_CAPTURE;
+    end else if (state_q == CAPTURE_IR) begin
+      ir_shift_q <= IR_CAPTURE;
+    end else if (state_q == SHIFT_IR) begin
+      ir_shift_q <= {tdi, ir_shift_q[3:1]};
+    end
+  end
+
+  // Release the update stages from trst_n at a rising edge. trst_n comes
+  // half a period after the rising edge, as tms does, so a release at the
+  // falling edge would have no time left. In Test-Logic-Reset the update
+  // stages load their reset values in any case.
+  always_ff @(posedge tck or negedge trst_n) begin
+    if (!trst_n) begin
+      update_rst_n_q <= 1'b0;
+    end else begin
+      update_rst_n_q <= 1'b1;
+    end
+  end
+
+  // Update stages load on the falling edge in Update-IR and Update-DR, as
+  // IEEE 1149.1 gives, and clear on the falling edge in Test-Logic-Reset
+  always_ff @(negedge tck or negedge update_rst_n_q) begin
+    if (!update_rst_n_q) begin
       ir_q <= IR_BYPASS;
       test_mode_q <= 1'b0;
-    end else begin
-      if (state_q == CAPTURE_IR) begin
-        ir_shift_q <= IR_CAPTURE;
-      end else if (state_q == SHIFT_IR) begin
-        ir_shift_q <= {tdi, ir_shift_q[3:1]};
-      end
-      if (tap_reset) begin
-        ir_q <= IR_BYPASS;
-        test_mode_q <= 1'b0;
-      end else if (state_q == UPDATE_IR) begin
-        ir_q <= ir_shift_q;
-        test_mode_q <= ir_shift_q == IR_SCAN;
-      end
+    end else if (state_q == TEST_LOGIC_RESET) begin
+      ir_q <= IR_BYPASS;
+      test_mode_q <= 1'b0;
+    end else if (state_q == UPDATE_IR) begin
+      ir_q <= ir_shift_q;
+      test_mode_q <= ir_shift_q == IR_SCAN;
     end
   end
 
@@ -155,40 +174,50 @@
     end
   end
 
-  // Synchronize the BIST status
+  // Synchronize the BIST status. A core reset clears the synchronizer and
+  // the done that follows it at once, because tck may be stopped and a done
+  // from before the reset would otherwise take the pass bits of the run
+  // that a request still set starts after it.
+  assign mbist_sync_rst_n = trst_n && core_rst_n;
+
   dsb_sync #(
     .WIDTH (2)
   ) u_mbist_sync (
     .clk   (tck),
-    .rst_n (trst_n),
+    .rst_n (mbist_sync_rst_n),
     .d     ({bist_active, mbist_done}),
     .q     ({bist_active_sync, mbist_done_sync})
   );
 
+  always_ff @(posedge tck or negedge mbist_sync_rst_n) begin
+    if (!mbist_sync_rst_n) begin
+      mbist_done_seen_q <= 1'b0;
+    end else begin
+      mbist_done_seen_q <= mbist_done_sync;
+    end
+  end
+
   // Take the pass bits once, when done is first seen high. They are stable
   // from done rising until the next run, but done may still read high for a
   // few tck cycles after a new run has started to change them. Capture-DR
-  // shows done from the register that rises and falls with the pass bits,
-  // so that it never shows done with pass bits of another state.
+  // shows the pass bits only with done from the register that rises and
+  // falls with them, so that it never shows pass bits of another state, nor
+  // those that a core reset may leave half taken.
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
-      mbist_done_seen_q <= 1'b0;
       mbist_pass_q <= '0;
-    end else begin
-      mbist_done_seen_q <= mbist_done_sync;
-      if (!mbist_done_sync) begin
-        mbist_pass_q <= '0;
-      end else if (!mbist_done_seen_q) begin
-        mbist_pass_q <= mbist_pass;
-      end
+    end else if (!mbist_done_sync) begin
+      mbist_pass_q <= '0;
+    end else if (!mbist_done_seen_q) begin
+      mbist_pass_q <= mbist_pass;
     end
   end
 
-  // BIST request
-  always_ff @(posedge tck or negedge trst_n) begin
-    if (!trst_n) begin
+  // BIST request, an update stage
+  always_ff @(negedge tck or negedge update_rst_n_q) begin
+    if (!update_rst_n_q) begin
       mbist_request_q <= 1'b0;
-    end else if (tap_reset) begin
+    end else if (state_q == TEST_LOGIC_RESET) begin
       mbist_request_q <= 1'b0;
     end else if (state_q == UPDATE_IR && ir_shift_q != IR_MBIST) begin
       mbist_request_q <= 1'b0;
@@ -203,9 +232,9 @@
       dr_shift_q <= '0;
     end else if (state_q == CAPTURE_DR) begin
       if (select_mbist) begin
-        dr_shift_q <= {6'b000000, mbist_pass_q, mbist_done_seen_q, bist_active_sync};
+        dr_shift_q <= {6'b000000, mbist_done_seen_q ? mbist_pass_q : 16'h0000, mbist_done_seen_q, bist_active_sync};
       end else if (select_ring) begin
-        dr_shift_q <= {ring_done_q, ring_error_q, command_address_q, ring_rdata_q};
+        dr_shift_q <= {ring_done, ring_done && ring_error, command_address_q, ring_done ? ring_rdata : 16'h0000};
       end
     end else if (state_q == SHIFT_DR) begin
       if (select_mbist) begin
@@ -216,22 +245,38 @@
     end
   end
 
-  // Synchronize the ring acknowledge
+  // Synchronize the ring acknowledge. A node reset clears the synchronizer
+  // at once, so that an acknowledge that the reset dropped is never seen
+  // later, however long tck stops. Only the request register reads the
+  // cleared stage; the issue, which loads many registers, waits on a
+  // further stage that changes on tck edges alone. In test mode the node's
+  // registers carry scan data, so its acknowledge is not taken then.
+  assign ring_sync_rst_n = trst_n && ring_rst_n;
+  assign ring_ack_test = ring_ack && !test_mode_q;
+
   dsb_sync #(
     .WIDTH (1)
   ) u_ring_sync (
     .clk   (tck),
-    .rst_n (trst_n),
-    .d     (ring_ack),
+    .rst_n (ring_sync_rst_n),
+    .d     (ring_ack_test),
     .q     (ring_ack_sync)
   );
 
-  assign ring_update = state_q == UPDATE_DR && select_ring;
-  assign ring_idle = !ring_request_q && !ring_ack_sync;
-
-  // Command of the last Update-DR
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
+      ring_ack_seen_q <= 1'b0;
+    end else begin
+      ring_ack_seen_q <= ring_ack_sync;
+    end
+  end
+
+  assign ring_update = state_q == UPDATE_DR && select_ring;
+  assign ring_idle = !ring_request_q && !ring_ack_seen_q;
+
+  // Command of the last Update-DR, an update stage
+  always_ff @(negedge tck or negedge update_rst_n_q) begin
+    if (!update_rst_n_q) begin
       command_write_q <= 1'b0;
       command_address_q <= '0;
       command_wdata_q <= '0;
@@ -245,35 +290,40 @@
   // Issue the access when the handshake is back at rest. The request and the
   // command it carries then stay fixed until the acknowledge is seen. An
   // Update-DR during a request waits in the command registers.
-  assign ring_issue_update = !tap_reset && ring_update && ring_idle;
-  assign ring_issue_waiting = !tap_reset && !ring_update && ring_start_q && ring_idle;
+  assign ring_issue_update = ring_update && ring_idle;
+  assign ring_issue_waiting = state_q != TEST_LOGIC_RESET && !ring_update && ring_start_q && ring_idle;
 
-  always_ff @(posedge tck or negedge trst_n) begin
-    if (!trst_n) begin
-      ring_request_q <= 1'b0;
-      ring_start_q <= 1'b0;
-    end else if (tap_reset) begin
+  // Test-Logic-Reset forgets the access but lets its handshake finish, so
+  // that the node never sees a request withdrawn before its acknowledge.
+  // The access is done once the request has fallen after its issue, a
+  // single register that the acknowledge sets.
+  always_ff @(negedge tck or negedge update_rst_n_q) begin
+    if (!update_rst_n_q) begin
       ring_request_q <= 1'b0;
       ring_start_q <= 1'b0;
-    end else if (ring_issue_update) begin
-      ring_request_q <= 1'b1;
-      ring_start_q <= 1'b0;
-    end else if (ring_update) begin
-      ring_start_q <= 1'b1;
+      ring_issued_q <= 1'b0;
+    end else begin
       if (ring_request_q && ring_ack_sync) begin
         ring_request_q <= 1'b0;
+      end else if (ring_issue_update || ring_issue_waiting) begin
+        ring_request_q <= 1'b1;
+      end
+      if (state_q == TEST_LOGIC_RESET) begin
+        ring_start_q <= 1'b0;
+        ring_issued_q <= 1'b0;
+      end else if (ring_update) begin
+        ring_start_q <= !ring_idle;
+        ring_issued_q <= ring_idle;
+      end else if (ring_issue_waiting) begin
+        ring_start_q <= 1'b0;
+        ring_issued_q <= 1'b1;
       end
-    end else if (ring_issue_waiting) begin
-      ring_request_q <= 1'b1;
-      ring_start_q <= 1'b0;
-    end else if (ring_request_q && ring_ack_sync) begin
-      ring_request_q <= 1'b0;
     end
   end
 
   // Keep the command through trst_n, because the node can still see the
   // request for two ring_clk edges after the reset drops it
-  always_ff @(posedge tck) begin
+  always_ff @(negedge tck) begin
     if (ring_issue_update) begin
       ring_write_q <= dr_shift_q[23];
       ring_address_q <= dr_shift_q[21:16];
@@ -285,20 +335,18 @@
     end
   end
 
-  // Result of the access of the last Update-DR
+  // The node holds the result of its last access until the next request,
+  // so Capture-DR reads it directly once the access is done
+  assign ring_done = ring_issued_q && !ring_request_q;
+
+  // Select the data register on tdo from a rising-edge copy of the
+  // instruction, so that tdo, which the chip samples half a period after
+  // the rising edge, is never launched by the falling edge
   always_ff @(posedge tck or negedge trst_n) begin
     if (!trst_n) begin
-      ring_done_q <= 1'b0;
-      ring_error_q <= 1'b0;
-      ring_rdata_q <= '0;
-    end else if (tap_reset || ring_update) begin
-      ring_done_q <= 1'b0;
-      ring_error_q <= 1'b0;
-      ring_rdata_q <= '0;
-    end else if (ring_request_q && ring_ack_sync && !ring_start_q) begin
-      ring_done_q <= 1'b1;
-      ring_error_q <= ring_error;
-      ring_rdata_q <= ring_rdata;
+      tdo_select_q <= 1'b0;
+    end else begin
+      tdo_select_q <= select_mbist || select_ring;
     end
   end
 
@@ -306,7 +354,7 @@
   always_comb begin
     if (state_q == SHIFT_IR) begin
       tdo = ir_shift_q[0];
-    end else if (select_mbist || select_ring) begin
+    end else if (tdo_select_q) begin
       tdo = dr_shift_q[0];
     end else begin
       tdo = bypass_q;
@@ -321,12 +369,12 @@
   assign ring_address = ring_address_q;
   assign ring_wdata = ring_wdata_q;
 
-  // Crossing rule. The node's result may change only once its acknowledge
-  // has been low for two tck edges and the TAP sees it low.
+  // Crossing rule. The node's result may not change while Capture-DR can
+  // show it, from the access done until the next Update-DR.
   ring_result_held: assert property (
     @(posedge tck)
-    $changed({ring_error, ring_rdata})
-    |-> !$past(ring_ack || ring_ack_sync) && !$past(ring_ack, 2)
+    ring_done && $past(ring_done)
+    |-> $stable({ring_error, ring_rdata})
   );
 
 endmodule
diff -ru a/rtl/yardarm_dsb.sv b/rtl/yardarm_dsb.sv
--- a/rtl/yardarm_dsb.sv
+++ b/rtl/yardarm_dsb.sv
@@ -208,6 +208,8 @@
     .tdi              (tdi),
     .tdo              (tdo),
     .tdo_en           (tdo_en),
+    .core_rst_n       (core_rst_n),
+    .ring_rst_n       (ring_core_rst_n),
     .test_mode        (test_mode),
     .mbist_request    (mbist_request),
     .mbist_done       (mbist_done),
