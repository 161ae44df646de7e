diff --git a/rtl/am_config.sv b/rtl/am_config.sv
index 45c8a2e..2a2d78f 100644
--- a/rtl/am_config.sv
+++ b/rtl/am_config.sv
@@ -66,6 +66,7 @@ module am_config #(
   localparam logic [2:0] STATUS_DONE = 3'd1;
   localparam logic [2:0] STATUS_REFUSED = 3'd2;
   localparam logic [2:0] STATUS_BAD = 3'd6;
+  localparam logic [2:0] STATUS_CUT = 3'd7;
 
   localparam logic [2:0] THRESHOLD_RESET = 3'd4;
   localparam logic [31:0] ID_VALUE = {16'h4B41, 8'h00, 8'(ROADS)};
@@ -171,6 +172,7 @@ module am_config #(
   logic       bad;
   logic       config_write;
   logic       refused;
+  logic       gold_cut;     // odd golden write while the reset mark is set
   logic [2:0] status;
 
   assign operation = command[7:4];
@@ -210,6 +212,8 @@ module am_config #(
       status = STATUS_BAD;
     end else if (refused) begin
       status = STATUS_REFUSED;
+    end else if (gold_cut) begin
+      status = STATUS_CUT;
     end else begin
       status = STATUS_DONE;
     end
@@ -276,9 +280,13 @@ module am_config #(
 
   // GOLDEN COPY
   // An even word is held until the odd word of its road comes, and the pair
-  // is then written in consecutive cycles, even word first.
+  // is then written in consecutive cycles, even word first. A core reset drops
+  // the held word and sets the mark, which only the next held even word clears.
+  // While it is set, an odd write is not issued and ends with STATUS_CUT, so a
+  // pair whose even word a reset dropped is never completed by its odd word.
 
   logic        held_valid;
+  logic        held_mark;
   logic [7:0]  held_road;
   logic [31:0] held_data;
   logic        golden;
@@ -295,6 +303,7 @@ module am_config #(
   assign pair = is_write && address[0] && held_valid && held_road == address[8:1];
   assign gold_access = golden && (is_read || address[0]);
   assign gold_issue = gold_access && allowed;
+  assign gold_cut = golden && is_write && address[0] && held_mark && !run;
 
   always_ff @(posedge config_clk) begin
     if (!rst_n) begin
@@ -306,6 +315,14 @@ module am_config #(
     end
   end
 
+  always_ff @(posedge config_clk) begin
+    if (!rst_n) begin
+      held_mark <= 1'b1;
+    end else if (hold_even) begin
+      held_mark <= 1'b0;
+    end
+  end
+
   always_ff @(posedge config_clk) begin
     if (hold_even) begin
       held_road <= address[8:1];
@@ -341,7 +358,7 @@ module am_config #(
     .clk          (config_clk),
     .rst_n        (rst_n),
     .access       (gold_access),
-    .issue        (gold_issue),
+    .issue        (gold_issue && !gold_cut),
     .write        (is_write),
     .pair_second  (gold_second),
     .address_next (gold_address_next),
