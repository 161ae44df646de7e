--- a/rtl/am_candidate.sv
+++ b/rtl/am_candidate.sv
@@ -44,7 +44,7 @@
     assign bitmap_in[64*b +: 64] = return_good[b] ? returns[66*b +: 64] : 64'd0;
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge clk) begin
     if (!rst_n)
       parity_errors <= 3'd0;
     else
@@ -146,6 +146,8 @@
   // GROUP CLOCK
   // cand_clk1 also clocks port 1 of the candidate table, so the enable must
   // hold in every cycle in which cand_csb1 is low, not only when a flag moves.
+  // The flags reach gate enables and reset synchronously. Each holds the gate
+  // open while it is set, so it needs no reset term of its own.
   logic        count_valid;
   logic        sum_valid;
   logic        group_enable;
@@ -160,7 +162,7 @@
     .gated_clk   (cand_clk1)
   );
 
-  always_ff @(posedge cand_clk1 or negedge rst_n) begin
+  always_ff @(posedge cand_clk1) begin
     if (!rst_n) begin
       road_a_valid <= 1'b0;
       road_b_valid <= 1'b0;
@@ -184,21 +186,26 @@
   assign out_valid = road_a_valid || road_b_valid;
   assign out_data = out_valid ? {crossing_hold, road_a_valid ? road_a : road_b, cand_dout1} : 48'd0;
 
+  // The gate opens in reset, so that cand_data takes its synchronous reset
+  // whatever state it started in; without the term a start with cand_data set
+  // and both valid flags clear kept the data on the pins.
   am_clock_gate u_out_gate (
     .clk         (clk),
-    .enable      (out_valid || cand_valid),
+    .enable      (!rst_n || out_valid || cand_valid),
     .test_enable (scan_en),
     .gated_clk   (out_clk)
   );
 
-  always_ff @(posedge cand_clk1 or negedge rst_n) begin
+  always_ff @(posedge cand_clk1) begin
     if (!rst_n)
       cand_valid <= 1'b0;
     else
       cand_valid <= out_valid;
   end
 
-  always_ff @(posedge out_clk or negedge rst_n) begin
+  // The data resets at the same edge as cand_valid, so that a candidate on the
+  // pins in the cycle in which the reset falls leaves whole.
+  always_ff @(posedge out_clk) begin
     if (!rst_n)
       cand_data <= 48'd0;
     else
@@ -253,7 +260,7 @@
 
   assign total = 9'(sum_bank[0]) + 9'(sum_bank[1]) + 9'(sum_bank[2]) + 9'(sum_bank[3]);
 
-  always_ff @(posedge cand_clk1 or negedge rst_n) begin
+  always_ff @(posedge cand_clk1) begin
     if (!rst_n) begin
       count_valid <= 1'b0;
       sum_valid <= 1'b0;
--- a/rtl/am_config.sv
+++ b/rtl/am_config.sv
@@ -71,33 +71,34 @@
   localparam logic [31:0] ID_VALUE = {16'h4B41, 8'h00, 8'(ROADS)};
 
   // SYNCHRONIZERS
+  // Both reach the group gate's enable, so they take no reset at all.
 
   logic req_seen;
   logic ring_ready;
 
   am_sync u_req_sync (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (1'b1),
     .d     (req),
     .q     (req_seen)
   );
 
   am_sync u_ring_alive_sync (
     .clk   (clk),
-    .rst_n (rst_n),
+    .rst_n (1'b1),
     .d     (ring_alive),
     .q     (ring_ready)
   );
 
   // ARMING AFTER RESET
-  // The request synchronizer leaves reset at 0. A low is trusted only after two
-  // edges have refilled it from the pin. Reporting the core alive only once it
-  // is armed keeps the node from raising a request that would never be served.
+  // The core is armed from the third edge after reset, once the request
+  // synchronizer shows no request. Reporting the core alive only once it is
+  // armed keeps the node from raising a request that would never be served.
 
   logic [1:0] refill;
   logic       armed;
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       refill <= 2'b00;
       armed <= 1'b0;
@@ -114,6 +115,8 @@
   // GROUP CLOCK
   // Every register from here on runs on config_clk. The enable must cover each
   // cycle in which one of them can change, so a new register needs its term.
+  // Registers that reach the enable reset synchronously, and the reset term
+  // holds the gate open for them, so that no term changes between edges.
 
   logic [4:1] step;
   logic       take;
@@ -404,7 +407,7 @@
     end
   end
 
-  always_ff @(posedge config_clk or negedge rst_n) begin
+  always_ff @(posedge config_clk) begin
     if (!rst_n) begin
       run <= 1'b0;
       threshold <= THRESHOLD_RESET;
@@ -435,7 +438,7 @@
   assign events_held = phase_error_q || parity_errors_q != 3'd0 || dropped_roads_q != 9'd0
                     || corrected_q || double_error_q || pass_end_q;
 
-  always_ff @(posedge config_clk or negedge rst_n) begin
+  always_ff @(posedge config_clk) begin
     if (!rst_n) begin
       phase_error_q <= 1'b0;
       parity_errors_q <= 3'd0;
@@ -595,7 +598,7 @@
     end
   end
 
-  always_ff @(posedge config_clk or negedge rst_n) begin
+  always_ff @(posedge config_clk) begin
     if (!rst_n) begin
       ack <= 1'b0;
     end else begin
--- a/rtl/am_hit_gate.sv
+++ b/rtl/am_hit_gate.sv
@@ -26,28 +26,26 @@
   assign drained = (drain == 4'd8);
 
   // Once the gate has opened, the count and the drain are complete, and only
-  // a change of run can move these registers.
+  // a change of run can move these registers. opened and run_last reach the
+  // enable and reset synchronously, and opened can stay set with run clear
+  // while the gate is shut, so reset must open it.
   am_clock_gate u_pass_gate (
     .clk         (clk),
-    .enable      (!opened || run != run_last),
+    .enable      (!rst_n || !opened || run != run_last),
     .test_enable (scan_en),
     .gated_clk   (pass_clk)
   );
 
   always_ff @(posedge pass_clk or negedge rst_n) begin
     if (!rst_n) begin
-      run_last <= 1'b0;
       counting <= 1'b0;
       visits <= 9'd0;
       drain <= 4'd0;
-      opened <= 1'b0;
     end else begin
-      run_last <= run;
       if (run_rise) begin
         counting <= 1'b0;
         visits <= 9'd0;
         drain <= 4'd0;
-        opened <= 1'b0;
       end else begin
         if (slot_end)
           counting <= 1'b1;
@@ -55,12 +53,23 @@
           visits <= visits + 9'd1;
         if (visits[8] && !drained)
           drain <= drain + 4'd1;
-        if (drained && boundary)
-          opened <= 1'b1;
       end
     end
   end
 
+  always_ff @(posedge pass_clk) begin
+    if (!rst_n) begin
+      run_last <= 1'b0;
+      opened <= 1'b0;
+    end else begin
+      run_last <= run;
+      if (run_rise)
+        opened <= 1'b0;
+      else if (drained && boundary)
+        opened <= 1'b1;
+    end
+  end
+
   // The rise of run shuts the gate in the same cycle, so the crossing then at
   // the pins is already dropped.
   assign gate_open = opened && !run_rise;
--- a/rtl/am_hit_input.sv
+++ b/rtl/am_hit_input.sv
@@ -75,15 +75,21 @@
       aligned <= 1'b0;
       phase_second <= 1'b0;
       accept_last <= 1'b0;
-      phase_error <= 1'b0;
     end else begin
       aligned <= aligned_next;
       phase_second <= second_next;
       accept_last <= accept_now;
-      phase_error <= mismatch;
     end
   end
 
+  // Reaches the configuration's group gate, so the reset is synchronous.
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      phase_error <= 1'b0;
+    else
+      phase_error <= mismatch;
+  end
+
   // Drives the map selects, so the reset is synchronous.
   always_ff @(posedge clk) begin
     if (!rst_n)
@@ -112,7 +118,9 @@
     .gated_clk   (map_clk1)
   );
 
-  always_ff @(posedge map_clk1 or negedge rst_n) begin
+  // The valid registers reach gate enables, so their reset is synchronous. Each
+  // holds the lookup gate open while it is set, so the gate needs no reset term.
+  always_ff @(posedge map_clk1) begin
     if (!rst_n)
       lookup_valid <= 6'd0;
     else
@@ -148,7 +156,7 @@
     .gated_clk   (superstrip_clk)
   );
 
-  always_ff @(posedge map_clk1 or negedge rst_n) begin
+  always_ff @(posedge map_clk1) begin
     if (!rst_n)
       superstrip_valid <= 6'd0;
     else
--- a/rtl/am_reset_sync.sv
+++ b/rtl/am_reset_sync.sv
@@ -1,5 +1,12 @@
-// Reset synchronizer with asynchronous assertion and two-edge release.
-module am_reset_sync (
+// Reset synchronizer with two-edge release. With EDGE_ASSERT set, the reset
+// asserts just after the first edge after the pin falls; without it, at once.
+module am_reset_sync #(
+  // A domain whose clock gates take the reset in their enables sets it, so
+  // that every gate enable and every asynchronous clear in the domain changes
+  // only just after an edge. A domain without clock gates keeps the
+  // asynchronous assertion, which clears its outputs while the pin is low.
+  parameter bit EDGE_ASSERT = 1'b0
+) (
   input  logic clk,
   input  logic rst_pin_n,
   input  logic scan_en,
@@ -17,12 +24,19 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_pin_n) begin : stage2
-    if (!rst_pin_n) begin
-      sync_stage2 <= 1'b0;
-    end else begin
+  if (EDGE_ASSERT) begin : g_edge
+    // No asynchronous clear: the stage samples the first stage's fall.
+    always_ff @(posedge clk) begin : stage2
       sync_stage2 <= sync_stage1;
     end
+  end else begin : g_pin
+    always_ff @(posedge clk or negedge rst_pin_n) begin : stage2
+      if (!rst_pin_n) begin
+        sync_stage2 <= 1'b0;
+      end else begin
+        sync_stage2 <= sync_stage1;
+      end
+    end
   end
 
   // Hold the reset inactive during shift so scan flops keep their load.
--- a/rtl/am_scrubber.sv
+++ b/rtl/am_scrubber.sv
@@ -36,7 +36,9 @@
   assign result_load = (slot == 3'd3);
 
   // Reset lands on the last cycle of road 255, so the first full slot reads road 0.
-  always_ff @(posedge clk or negedge rst_n) begin
+  // The slot and the other registers that reach a gate enable reset
+  // synchronously, and reset holds the group gate open for them.
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       slot <= 3'd7;
       pass_end <= 1'b0;
@@ -61,7 +63,7 @@
     .gated_clk   (group_clk)
   );
 
-  always_ff @(posedge group_clk or negedge rst_n) begin
+  always_ff @(posedge group_clk) begin
     if (!rst_n) begin
       road <= 8'd255;
       slot_live <= 1'b0;
@@ -145,7 +147,7 @@
   assign ring_hit = !cfg_csb0 && !cfg_web0 && (cfg_addr0[8:1] == road);
   assign cancel_now = canceled || ring_hit;
 
-  always_ff @(posedge group_clk or negedge rst_n) begin
+  always_ff @(posedge group_clk) begin
     if (!rst_n)
       canceled <= 1'b0;
     else if (slot_end)
@@ -219,7 +221,7 @@
     .gated_clk   (bus_clk)
   );
 
-  always_ff @(posedge group_clk or negedge rst_n) begin
+  always_ff @(posedge group_clk) begin
     if (!rst_n) begin
       bus_valid <= 1'b0;
       corrected <= 1'b0;
--- a/rtl/kempten_am.sv
+++ b/rtl/kempten_am.sv
@@ -24,7 +24,9 @@
   logic bank_rst_n;
   logic ring_alive;
 
-  am_reset_sync u_core_reset (
+  // The core domain has clock gates whose enables take its reset (design
+  // review, G10); the ring domain has none.
+  am_reset_sync #(.EDGE_ASSERT(1'b1)) u_core_reset (
     .clk       (clk),
     .rst_pin_n (rst_n),
     .scan_en   (scan_en),
@@ -38,12 +40,10 @@
     .rst_n     (ring_rst_sync_n)
   );
 
-  // The banks reset synchronously, one edge after the core.
-  always_ff @(posedge clk or negedge core_rst_n) begin
-    if (!core_rst_n)
-      bank_rst_n <= 1'b0;
-    else
-      bank_rst_n <= 1'b1;
+  // The banks reset synchronously, one edge after the core. The flop has no
+  // clear, so that the banks' gate enables change only just after an edge.
+  always_ff @(posedge clk) begin
+    bank_rst_n <= core_rst_n;
   end
 
   always_ff @(posedge ring_clk or negedge ring_rst_sync_n) begin
