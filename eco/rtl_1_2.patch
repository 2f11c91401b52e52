diff --git a/rtl/brander_sem.sv b/rtl/brander_sem.sv
index 2d88671..cecf29f 100644
--- a/rtl/brander_sem.sv
+++ b/rtl/brander_sem.sv
@@ -91,6 +91,7 @@ module brander_sem #(
   logic         duplicate_hit;
   logic         window_accepted;
   logic         window_dropped;
+  logic         slot_slip;
   logic [9:0]   window_length;
   logic [24:0]  match_a;
   logic [4:0]   match_shift;
@@ -117,6 +118,7 @@ module brander_sem #(
     .duplicate_hit   (duplicate_hit),
     .window_accepted (window_accepted),
     .window_dropped  (window_dropped),
+    .slot_slip       (slot_slip),
     .window_length   (window_length),
     .match_a         (match_a),
     .match_shift     (match_shift),
@@ -130,12 +132,14 @@ module brander_sem #(
 
   sample_input u_sample_input (
     .clk         (core_clk),
+    .rst_n       (core_reset_n),
     .sample_data (sample_data),
     .sample_slot (sample_slot),
     .time_sync   (time_sync),
     .lane_sample (lane_sample),
     .slot        (slot),
-    .sync_q      (sync_q)
+    .sync_q      (sync_q),
+    .slot_slip   (slot_slip)
   );
 
   // shaper lanes
diff --git a/rtl/reg_bridge.sv b/rtl/reg_bridge.sv
index 3edc655..8fdb0a2 100644
--- a/rtl/reg_bridge.sv
+++ b/rtl/reg_bridge.sv
@@ -19,13 +19,14 @@ module reg_bridge (
   input  logic         duplicate_hit,
   input  logic         window_accepted,
   input  logic         window_dropped,
+  input  logic         slot_slip,
   output logic [9:0]   window_length,
   output logic [24:0]  match_a,
   output logic [4:0]   match_shift,
   output logic [13:0]  sat_code
 );
 
-  localparam logic [31:0] ID_VALUE        = 32'h4253_0001;
+  localparam logic [31:0] ID_VALUE        = 32'h4253_0002;
   localparam logic [11:0] ADDR_ID         = 12'h000;
   localparam logic [11:0] ADDR_STATUS     = 12'h001;
   localparam logic [11:0] ADDR_WINDOW     = 12'h002;
@@ -33,7 +34,7 @@ module reg_bridge (
   localparam logic [11:0] ADDR_MATCH_S    = 12'h004;
   localparam logic [11:0] ADDR_SAT_CODE   = 12'h005;
   localparam logic [11:0] ADDR_COUNTERS   = 12'h010;
-  localparam int          COUNTERS        = 4;
+  localparam int          COUNTERS        = 5;
   localparam int          ANSWER_DELAY    = 3;
   localparam logic [9:0]  WINDOW_MIN      = 10'd16;
 
@@ -182,6 +183,7 @@ module reg_bridge (
     increment[1] = {3'b000, duplicate_hit};
     increment[2] = {3'b000, window_accepted};
     increment[3] = {3'b000, window_dropped};
+    increment[4] = {3'b000, slot_slip};
   end
 
   for (genvar index = 0; index < COUNTERS; index++) begin : counter
@@ -215,6 +217,7 @@ module reg_bridge (
       ADDR_COUNTERS + 12'd1: local_rdata = counter_q[1];
       ADDR_COUNTERS + 12'd2: local_rdata = counter_q[2];
       ADDR_COUNTERS + 12'd3: local_rdata = counter_q[3];
+      ADDR_COUNTERS + 12'd4: local_rdata = counter_q[4];
       default:              local_rdata = '0;
     endcase
   end
diff --git a/rtl/sample_input.sv b/rtl/sample_input.sv
index 2b8f258..bdf9893 100644
--- a/rtl/sample_input.sv
+++ b/rtl/sample_input.sv
@@ -1,11 +1,13 @@
 module sample_input (
   input  logic         clk,
+  input  logic         rst_n,
   input  logic [111:0] sample_data,
   input  logic [3:0]   sample_slot,
   input  logic         time_sync,
   output logic [111:0] lane_sample,
   output logic [3:0]   slot,
-  output logic         sync_q
+  output logic         sync_q,
+  output logic         slot_slip
 );
 
   // These registers have no reset, so that the samples and time_sync at the
@@ -25,4 +27,22 @@ module sample_input (
   assign slot        = slot_q;
   assign sync_q      = sync_reg_q;
 
+  // slot check: the slot taken at an edge must be the slot taken at the
+  // previous edge plus 1, modulo 16. The flag is set at the edge after a
+  // sample that breaks the rule. It has a reset, and its first edge out of
+  // reset is the third after the core reset rises, where slot_q already holds
+  // the first sample that the units take; so the first sample after a core
+  // reset, which has no predecessor, is never flagged.
+  logic slip_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      slip_q <= 1'b0;
+    end else begin
+      slip_q <= sample_slot != slot_q + 4'd1;
+    end
+  end
+
+  assign slot_slip = slip_q;
+
 endmodule
