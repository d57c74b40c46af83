diff -ru a/rtl/pungwe_seq.sv b/rtl/pungwe_seq.sv
--- a/rtl/pungwe_seq.sv
+++ b/rtl/pungwe_seq.sv
@@ -66,6 +66,7 @@
   logic [31:0]            dec_sequence;
   logic [4:0]             dec_order_index;
   logic                   dec_ready;
+  logic                   issue_single;
   logic [ORDER_DEPTH-1:0] order_ready;
 
   // back to front
@@ -154,7 +155,8 @@
     .dec_uop1       (dec_uop1),
     .dec_sequence   (dec_sequence),
     .dec_order_index(dec_order_index),
-    .dec_ready      (dec_ready)
+    .dec_ready      (dec_ready),
+    .issue_single   (issue_single)
   );
 
   seq_order #(
@@ -280,6 +282,7 @@
     .dec_order_index   (dec_order_index),
     .dec_ready         (dec_ready),
     .order_ready       (order_ready),
+    .single            (issue_single),
     .look_valid        (look_valid),
     .look_pair         (look_pair),
     .look_class        (look_class),
diff -ru a/rtl/seq_cracker.sv b/rtl/seq_cracker.sv
--- a/rtl/seq_cracker.sv
+++ b/rtl/seq_cracker.sv
@@ -16,7 +16,9 @@
   output logic [179:0] dec_uop1,
   output logic [31:0]  dec_sequence,
   output logic [4:0]   dec_order_index,
-  input  logic         dec_ready
+  input  logic         dec_ready,
+
+  output logic         issue_single
 );
 
   localparam logic [3:0] CLASS_OUTER = 4'd1;
@@ -171,6 +173,20 @@
 
   assign control = ~control_n;
 
+  // issue register, field single: one micro-op a transfer at the east port. It is clocked freely, with its enable
+  // on the D side and a synchronous reset, as the lookup stage's valid bits are
+  logic issue_write;
+
+  assign issue_write = config_valid & (decode_word[27:24] == 4'd2);
+
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      issue_single <= 1'b0;
+    end else if (issue_write) begin
+      issue_single <= scalar[0];
+    end
+  end
+
   // predicate read
   logic [63:0] column_predicate;
   logic [63:0] row_predicate;
diff -ru a/rtl/seq_egress.sv b/rtl/seq_egress.sv
--- a/rtl/seq_egress.sv
+++ b/rtl/seq_egress.sv
@@ -160,7 +160,7 @@
   assign uop_data1 = ~output_uop1_n;
 
   buffer_bound : assert property (
-    @(posedge clk) disable iff (reset)
+    @(posedge clk) disable iff (reset !== 1'b0)
     buffer_push |-> (buffer_count < COUNT_WIDTH'(BUFFER_DEPTH) || buffer_pop)
   );
 
diff -ru a/rtl/seq_issue.sv b/rtl/seq_issue.sv
--- a/rtl/seq_issue.sv
+++ b/rtl/seq_issue.sv
@@ -16,6 +16,7 @@
   input  logic [4:0]             dec_order_index,
   output logic                   dec_ready,
   input  logic [ORDER_DEPTH-1:0] order_ready,
+  input  logic                   single,
 
   output logic                   look_valid,
   output logic                   look_pair,
@@ -178,9 +179,10 @@
   // the entry above each one, so that the pair's entry is read without an adder
   assign entry_valid_above = {entry_valid[0], entry_valid[63:1]};
 
-  // issue decision. A pair whose second tag is still in flight issues lane 0 alone, and its second micro-op stays
-  // in the lookup stage as a single one.
+  // issue decision. A pair whose second tag is still in flight, or any pair while single issue is set, issues lane 0
+  // alone, and its second micro-op stays in the lookup stage as a single one.
   logic                    pair_busy;
+  logic                    pair_alone;
   logic                    tags_free;
   logic                    order_clear;
   logic                    stage_memory;
@@ -188,8 +190,9 @@
   logic                    credit_available;
 
   assign pair_busy = entry_valid_above[next_tag[5:0]];
-  assign split = stage_valid[1] && pair_busy;
-  assign issue_pair = stage_valid[1] && !pair_busy;
+  assign pair_alone = pair_busy || single;
+  assign split = stage_valid[1] && pair_alone;
+  assign issue_pair = stage_valid[1] && !pair_alone;
   assign tags_free = !entry_valid[next_tag[5:0]];
   assign stage_memory = (look_class == 3'd4) || (look_class == 3'd5);
   assign credit_available = credit_count != '0;
@@ -552,27 +555,27 @@
 
   // invariants
   pair_is_outer_product : assert property (
-    @(posedge clk) disable iff (reset)
+    @(posedge clk) disable iff (reset !== 1'b0)
     stage_valid[1] |-> (stage_valid[0] && stage_uop0[9:7] == 3'd1 && stage_uop1[9:7] == 3'd1)
   );
 
   allocate_free_entry : assert property (
-    @(posedge clk) disable iff (reset)
+    @(posedge clk) disable iff (reset !== 1'b0)
     issue_fire |-> ((entry_valid & (allocate_lane0 | allocate_lane1)) == '0)
   );
 
   allocate_written : assert property (
-    @(posedge clk) disable iff (reset)
+    @(posedge clk) disable iff (reset !== 1'b0)
     issue_fire |-> (((allocate_lane0 | allocate_lane1) & ~entry_write) == '0)
   );
 
   free_valid_entry : assert property (
-    @(posedge clk) disable iff (reset)
+    @(posedge clk) disable iff (reset !== 1'b0)
     ((free_entry & ~entry_valid) == '0)
   );
 
   skid_copy : assert property (
-    @(posedge clk) disable iff (reset)
+    @(posedge clk) disable iff (reset !== 1'b0)
     skid_lookup == skid_valid[0]
   );
 
@@ -586,7 +589,7 @@
   end
 
   count_slot_free : assert property (
-    @(posedge clk) disable iff (reset)
+    @(posedge clk) disable iff (reset !== 1'b0)
     (issue_fire && count_start) |->
       !(entry_valid[count_older[0][5:0]] && entry_wrap[count_older[0][5:0]] == count_older[0][6]) &&
       !(entry_valid[count_older[1][5:0]] && entry_wrap[count_older[1][5:0]] == count_older[1][6]) &&
@@ -594,17 +597,17 @@
   );
 
   count_no_overlap : assert property (
-    @(posedge clk) disable iff (reset)
+    @(posedge clk) disable iff (reset !== 1'b0)
     (count_allocate & (count_hit0 | count_hit1)) == '0
   );
 
   count_pair_room : assert property (
-    @(posedge clk) disable iff (reset)
+    @(posedge clk) disable iff (reset !== 1'b0)
     count_pair |-> count_read1 != 2'd0
   );
 
   credit_bound : assert property (
-    @(posedge clk) disable iff (reset)
+    @(posedge clk) disable iff (reset !== 1'b0)
     credit_count <= CREDIT_WIDTH'(EGRESS_CREDITS)
   );
 
diff -ru a/rtl/seq_scoreboard.sv b/rtl/seq_scoreboard.sv
--- a/rtl/seq_scoreboard.sv
+++ b/rtl/seq_scoreboard.sv
@@ -934,28 +934,28 @@
   end
 
   idle_slice_counts : assert property (
-    @(posedge clk) disable iff (reset)
+    @(posedge clk) disable iff (reset !== 1'b0)
     (slice_outstanding == 6'd0 && !slice_pending && queue_count == 6'd0 && retire_valid == 2'b00)
     |-> slice_counts_zero
   );
 
   idle_product_counts : assert property (
-    @(posedge clk) disable iff (reset)
+    @(posedge clk) disable iff (reset !== 1'b0)
     (flight_empty && !issued && done_valid == 2'b00 && retire_valid == 2'b00) |-> product_counts_zero
   );
 
   queue_bound : assert property (
-    @(posedge clk) disable iff (reset)
+    @(posedge clk) disable iff (reset !== 1'b0)
     queue_count <= 6'(QUEUE_DEPTH) && slice_outstanding + 6'(slice_pending) <= 6'(SLICE_LIMIT)
   );
 
   held_issue_single_product : assert property (
-    @(posedge clk) disable iff (reset)
+    @(posedge clk) disable iff (reset !== 1'b0)
     (issue_fire && look_hold) |-> (look_outer && !look_pair)
   );
 
   single_update_source : assert property (
-    @(posedge clk) disable iff (reset)
+    @(posedge clk) disable iff (reset !== 1'b0)
     (update_release & update_lookup) == 2'b00
   );
 
