diff -ru a/model/pungwe_seq_model.sv b/model/pungwe_seq_model.sv
--- a/model/pungwe_seq_model.sv
+++ b/model/pungwe_seq_model.sv
@@ -52,6 +52,8 @@
   int complete_edge = -1;
   pungwe_seq_range range;
   pungwe_seq_instr owner;
+  // single issue binds it to leave the east port alone
+  bit bound;
 endclass
 
 class pungwe_seq_model;
@@ -61,6 +63,8 @@
 
   logic [63:0] pred [16];
   logic [10:0] ctl;
+  bit issue_single;
+  bit single_set_since_reset;
 
   pungwe_seq_uop pending [$];
   pungwe_seq_uop inflight [$];
@@ -79,6 +83,9 @@
   int report_latency_worst = -1;
   int reports_before_wrap;
   int reports_after_wrap;
+  int single_writes [2];
+  int bound_taken;
+  int bound_released;
   string errors [$];
 
   function new();
@@ -89,6 +96,8 @@
     foreach (pred[i])
       pred[i] = '1;
     ctl = '0;
+    issue_single = 0;
+    single_set_since_reset = 0;
     pending.delete();
     inflight.delete();
     ranges.delete();
@@ -199,6 +208,8 @@
           pred[instruction[3:0]] = scalar;
         else if (instruction[27:24] == 4'd1)
           ctl = scalar[10:0];
+        else if (instruction[27:24] == 4'd2)
+          write_single(scalar[0]);
       default: ;
     endcase
   endfunction
@@ -313,6 +324,7 @@
   endfunction
 
   function void finish_uop(pungwe_seq_uop uop, logic [31:0] seq, int at, int slot);
+    uop.bound = issue_single;
     uop.seq = seq;
     uop.instr = instr_count;
     uop.accept_edge = at;
@@ -321,6 +333,38 @@
     pending.push_back(uop);
   endfunction
 
+  // issue.single, written in program order. A packet that writes 0 releases every micro-op still expected, since it
+  // was accepted before they left
+  function void write_single(bit value);
+    issue_single = value;
+    single_writes[value]++;
+    if (value)
+      single_set_since_reset = 1;
+    else
+      release_bound();
+  endfunction
+
+  // also called once rst_n has been sampled low
+  function void release_bound();
+    foreach (pending[i])
+      if (pending[i].bound) begin
+        pending[i].bound = 0;
+        bound_released++;
+      end
+  endfunction
+
+  // a bound micro-op leaves on lane 0 with lane 1 empty in its transfer
+  function void check_alone(pungwe_seq_uop uop, int lane, bit paired, int at);
+    if (uop == null)
+      return;
+    if (!uop.bound)
+      return;
+    bound_taken++;
+    if (lane != 0 || paired)
+      fail($sformatf("edge %0d lane %0d: micro-op %0d of instruction %0d (seq %h, tag %0d) is bound to leave alone by issue.single and was taken in a pair",
+                     at, lane, uop.group, uop.instr, uop.seq, uop.tag));
+  endfunction
+
   // a micro-op shown on the east port (lane 0 is pending[0])
   function void present(int lane, int at);
     if (lane < pending.size())
