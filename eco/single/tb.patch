diff -ru a/tb/pungwe_seq_tb.sv b/tb/pungwe_seq_tb.sv
--- a/tb/pungwe_seq_tb.sv
+++ b/tb/pungwe_seq_tb.sv
@@ -192,6 +192,11 @@
   int order_latency_worst;
   int in_flight_peak;
 
+  // issue.single: the micro-ops taken on lane 1 by instruction, and the bound micro-ops taken before a section
+  int lane1_taken [int];
+  int single_mark;
+  string single_section;
+
   // in-block instruction records for the back-pressure rule
   int record_instr [$];
   int record_edge [$];
@@ -707,6 +712,10 @@
     if (in_reset && now == reset_low_edge + 1)
       apply_reset();
 
+    // micro-ops taken after rst_n was sampled low are no longer bound to leave alone
+    if (in_reset && now == reset_low_edge)
+      model.release_bound();
+
     model.prune(now);
     check_liveness();
     if (model.inflight.size() > in_flight_peak)
@@ -724,10 +733,13 @@
     pungwe_seq_uop uop;
     tb_completion completion;
     uop = model.take(data, lane, now);
+    model.check_alone(uop, lane, uop_valid[1] === 1'b1, now);
     last_event = now;
     if (uop != null) begin
       if (!instr_first_seen.exists(uop.instr))
         instr_first_seen[uop.instr] = uop.seen_edge;
+      if (lane == 1)
+        lane1_taken[uop.instr] = lane1_taken.exists(uop.instr) ? lane1_taken[uop.instr] + 1 : 1;
       if (uop.outer)
         outer_taken[now] = outer_taken.exists(now) ? outer_taken[now] + 1 : 1;
       take_record(uop.instr);
@@ -2766,6 +2778,697 @@
     wait_idle(3000);
   endtask
 
+  // issue.single (release 1.4)
+
+  // packet kind 2 writes issue.single with operand bit 0; the other operand bits are random and ignored
+  function automatic logic [63:0] single_operand(bit value);
+    return (random64() & ~64'd1) | 64'(value);
+  endfunction
+
+  function automatic logic [31:0] single_packet();
+    return encode_config(2, random_range(0, 15));
+  endfunction
+
+  function automatic void push_single(bit value);
+    void'(push1(single_packet(), single_operand(value)));
+  endfunction
+
+  // a write alone, or in either slot beside a random instruction. Three in four write 1, because each write of 0
+  // releases every micro-op in the block
+  function automatic void random_single_item();
+    logic [31:0] other;
+    logic [63:0] scalar;
+    bit value;
+    other = random_instruction(scalar);
+    value = chance(75);
+    case (random_range(0, 2))
+      0: push_single(value);
+      1: void'(push2(single_packet(), single_operand(value), other, scalar));
+      default: void'(push2(other, scalar, single_packet(), single_operand(value)));
+    endcase
+  endfunction
+
+  // a section that writes 1 must see bound micro-ops taken, or it checked nothing
+  function automatic void single_begin(string what);
+    single_section = what;
+    single_mark = model.bound_taken;
+  endfunction
+
+  function automatic void single_end();
+    $display("issue.single, %s: %0d bound micro-ops taken", single_section, model.bound_taken - single_mark);
+    if (model.bound_taken == single_mark)
+      error($sformatf("bench: no bound micro-op was taken in %s", single_section));
+  endfunction
+
+  // {MOPA, MOVA.R} into an idle block. Paired, the outer product's micro-ops leave in two transfers and slot 1
+  // follows after 8 edges; alone, in four, and slot 1 follows after 10
+  task automatic probe_pairing(bit single, string what);
+    tb_transfer transfer;
+    logic [31:0] instr0;
+    logic [31:0] instr1;
+    logic [63:0] scalar0;
+    logic [63:0] scalar1;
+    int latency0;
+    int latency1;
+    int pairs;
+    wait_idle(3000);
+    wait_cycles(4);
+    if (single && !model.issue_single)
+      error($sformatf("bench: %s probes single issue with issue.single clear", what));
+    if (!single && model.single_set_since_reset)
+      error($sformatf("bench: %s probes pairs after a write of 1 since the reset", what));
+    instr0 = latency_instruction(1, 0, scalar0);
+    instr1 = latency_instruction(3, 1, scalar1);
+    transfer = push_transfer(2, instr0, scalar0, instr1, scalar1, 0);
+    wait_idle(3000);
+    latency0 = latency_of(transfer.first_instr);
+    latency1 = latency_of(transfer.first_instr + 1);
+    pairs = lane1_taken.exists(transfer.first_instr) ? lane1_taken[transfer.first_instr] : 0;
+    $display("%s: {MOPA, MOVA.R} accepted at edge %0d, latencies %0d and %0d, %0d pairs", what,
+             transfer.accept_edge, latency0, latency1, pairs);
+    if (single && (latency0 != 6 || latency1 != 10 || pairs != 0))
+      error($sformatf("%s: latencies %0d and %0d with %0d pairs, stated 6 and 10 with the outer product alone", what,
+                      latency0, latency1, pairs));
+    if (!single && (latency0 != 6 || latency1 != 8 || pairs != 2))
+      error($sformatf("%s: latencies %0d and %0d with %0d pairs, stated 6 and 8 with the outer product in pairs as in release 1.3",
+                      what, latency0, latency1, pairs));
+  endtask
+
+  // latency and rate with issue.single set, in an idle block
+  task automatic single_latency();
+    int classes [7] = '{1, 2, 3, 4, 5, 8, 6};
+    int worst;
+    int rate;
+
+    // no write of 1 yet: kinds 3 to 15 with every operand bit set, and a write of 0 with the other bits set
+    for (int kind = 3; kind < 16; kind++)
+      void'(push1(encode_config(kind, random_range(0, 15)), '1));
+    void'(push1(single_packet(), ~64'd1));
+    probe_pairing(0, "after kinds 3 to 15 and a write of 0, other operand bits set");
+
+    // a write of 1 in slot 0 binds the outer product in slot 1
+    single_begin("the latency run");
+    begin
+      tb_transfer transfer;
+      logic [31:0] instr1;
+      logic [63:0] scalar1;
+      int latency1;
+      wait_idle(500);
+      wait_cycles(6);
+      instr1 = latency_instruction(1, 1, scalar1);
+      transfer = push_transfer(2, single_packet(), 64'd1, instr1, scalar1, 0);
+      wait_idle(500);
+      latency1 = latency_of(transfer.first_instr + 1);
+      $display("latency slot 0 write of 1 slot 1 MOPA: slot 1 %0d", latency1);
+      if (latency1 != 7)
+        error($sformatf("slot 1 behind a write of 1: latency %0d, stated 7", latency1));
+    end
+
+    worst = 0;
+    for (int a = 0; a < 7; a++) begin
+      for (int b = 0; b <= 7; b++) begin
+        tb_transfer transfer;
+        logic [31:0] instr0;
+        logic [31:0] instr1;
+        logic [63:0] scalar0;
+        logic [63:0] scalar1;
+        int latency0;
+        int latency1;
+        int expect0;
+        int expect1;
+        string line;
+        wait_idle(500);
+        wait_cycles(6);
+        instr0 = latency_instruction(classes[a], 0, scalar0);
+        if (b < 7)
+          instr1 = latency_instruction(classes[b], 1, scalar1);
+        transfer = push_transfer(b < 7 ? 2 : 1, instr0, scalar0, instr1, scalar1, 0);
+        wait_idle(500);
+        latency0 = latency_of(transfer.first_instr);
+        latency1 = b < 7 ? latency_of(transfer.first_instr + 1) : -1;
+        expect0 = classes[a] == 8 || classes[a] == 6 ? -1 : 6;
+        expect1 = (b == 7 || classes[b] == 8 || classes[b] == 6) ? -1 : classes[a] == 1 ? 10 : 7;
+        line = $sformatf("single latency slot 0 %-6s slot 1 %-6s:", class_name(classes[a]),
+                         b < 7 ? class_name(classes[b]) : "-");
+        if (latency0 >= 0)
+          line = {line, $sformatf(" slot 0 %0d", latency0)};
+        if (latency1 >= 0)
+          line = {line, $sformatf(" slot 1 %0d", latency1)};
+        $display("%s", line);
+        if (latency0 > worst)
+          worst = latency0;
+        if (latency1 > worst)
+          worst = latency1;
+        if (latency0 != expect0)
+          error($sformatf("%s slot 0 latency %0d, stated %0d (bound 10)", line, latency0, expect0));
+        // the single-mode table states no value behind an unlisted class, only the bound
+        if (classes[a] == 6 && expect1 > 0) begin
+          if (latency1 < 0 || latency1 > 10)
+            error($sformatf("%s slot 1 latency %0d over the bound 10", line, latency1));
+        end else if (latency1 != expect1)
+          error($sformatf("%s slot 1 latency %0d, stated %0d (bound 10)", line, latency1, expect1));
+      end
+    end
+    $display("FIGURE single_ingress_latency_cycles %0d", worst);
+    if (worst > 10)
+      error($sformatf("single-issue ingress latency %0d over the bound 10", worst));
+
+    single_throughput(rate);
+    $display("FIGURE single_outer_products_per_kcycle %0d", rate);
+    if (rate < 250)
+      error($sformatf("single-issue throughput %0d outer products in 1000 edges, bound at least 250", rate));
+
+    // kinds 3 to 15 with operand 0 leave issue.single set
+    for (int kind = 3; kind < 16; kind++)
+      void'(push1(encode_config(kind, random_range(0, 15)), '0));
+    probe_pairing(1, "after kinds 3 to 15 with operand 0");
+    single_end();
+
+    // a reset clears issue.single, and the outer product pairs again
+    wait_idle(500);
+    do_reset(4);
+    wait_cycles(3);
+    probe_pairing(0, "after a reset in an idle block with issue.single set");
+  endtask
+
+  // one micro-op per edge with issue.single set: 1,000 outer-product micro-ops in 1,000 edges, from an even and an
+  // odd edge
+  task automatic single_throughput(output int rate);
+    int window_start;
+    int stop;
+    int count_even;
+    int count_odd;
+    wait_idle(500);
+    if (!model.issue_single)
+      error("bench: single-issue throughput measured with issue.single clear");
+    window_start = now + 200;
+    window_start = window_start + (window_start % 2);
+    stop = window_start + 1002;
+    while (now < stop) begin
+      while (in_queue.size() < 2 && model.pending.size() < 48)
+        void'(push2(encode_outer(random_range(0, 3), random_range(0, 3), random_range(0, 15), random_range(0, 15),
+                                 random_range(0, 31), random_range(0, 31)), random64(),
+                    encode_outer(random_range(0, 3), random_range(0, 3), random_range(0, 15), random_range(0, 15),
+                                 random_range(0, 31), random_range(0, 31)), random64()));
+      @(cycle_done);
+    end
+    wait_idle(3000);
+    count_even = 0;
+    count_odd = 0;
+    for (int e = window_start; e < window_start + 1000; e++)
+      if (outer_taken.exists(e))
+        count_even += outer_taken[e];
+    for (int e = window_start + 1; e < window_start + 1001; e++)
+      if (outer_taken.exists(e))
+        count_odd += outer_taken[e];
+    $display("single issue: outer-product micro-ops in 1000 edges from edge %0d: %0d, from edge %0d: %0d",
+             window_start, count_even, window_start + 1, count_odd);
+    rate = (count_even < count_odd ? count_even : count_odd) / 4;
+  endtask
+
+  // issue.single at the in-flight limit, beside a pair split for a busy tag, and at a full queue and a full ordering
+  // table
+  task automatic single_tables();
+    int taken_before;
+    single_begin("the tables run");
+
+    // every tag held; an outer product whose first pair split for a busy tag, then a write of 1 and two outer
+    // products behind it, which leave alone as tags are freed one at a time
+    wait_idle(2000);
+    hold_all = 1;
+    for (int k = 0; k < 8; k++)
+      void'(push2(encode_outer(0, k % 4, 1, 1, k, 3), random64(), encode_outer(3, (k + 3) % 4, 1, 1, k, 4), random64()));
+    wait_cycles(150);
+    void'(push1(encode_outer(1, 2, 1, 1, 5, 5), random64()));
+    wait_cycles(20);
+    taken_before = model.uop_count;
+    release_oldest();
+    wait_cycles(30);
+    if (model.uop_count != taken_before + 1)
+      error($sformatf("edge %0d: one tag freed at the limit let %0d micro-ops leave, expected 1", now,
+                      model.uop_count - taken_before));
+    void'(push2(single_packet(), single_operand(1), encode_outer(2, 2, 1, 1, 6, 6), random64()));
+    void'(push1(encode_outer(0, 1, 1, 1, 7, 7), random64()));
+    for (int k = 0; k < 12; k++) begin
+      release_oldest();
+      wait_cycles(12);
+    end
+    release_all();
+    wait_idle(2000);
+
+    // every tag held with issue.single set, then a write of 0 accepted while bound micro-ops wait for tags
+    hold_all = 1;
+    for (int k = 0; k < 10; k++)
+      void'(push2(encode_outer(2, k % 4, 1, 1, k, 5), random64(), encode_outer(1, (k + 1) % 4, 1, 1, k, 6), random64()));
+    wait_cycles(150);
+    push_single(0);
+    void'(push2(encode_outer(0, 0, 1, 1, 1, 1), random64(), encode_outer(0, 1, 1, 1, 2, 2), random64()));
+    wait_cycles(20);
+    release_all();
+    wait_idle(2000);
+
+    // queue full behind a stopped east port with issue.single set
+    push_single(1);
+    ready_force = 0;
+    for (int k = 0; k < 400 && in_ready !== 1'b0; k++) begin
+      while (in_queue.size() < 4)
+        void'(push2(encode_slice(3, 3, random_range(0, 1), random_range(0, 7), random_range(0, 7), 1, 1), random64(),
+                    encode_outer(k % 4, (k + 1) % 4, 1, 1, 2, 3), random64()));
+      @(cycle_done);
+    end
+    if (in_ready !== 1'b0)
+      error("bench: the queue did not fill behind a stopped east port");
+    wait_cycles(20);
+    in_queue.delete();
+    ready_force = -1;
+    wait_idle(3000);
+
+    // behind a full queue, a write of 0 releases every older micro-op, and a write of 1 binds those after it
+    ready_force = 0;
+    for (int k = 0; k < 60; k++)
+      void'(push2(encode_slice(3, 3, k % 2, k % 8, k % 8, 1, 1), random64(), encode_outer(k % 4, (k + 2) % 4, 1, 1, 4, 5),
+                  random64()));
+    void'(push2(encode_outer(1, 1, 1, 1, 6, 7), random64(), single_packet(), single_operand(0)));
+    for (int k = 0; k < 4; k++)
+      void'(push2(encode_outer(k % 4, k % 4, 1, 1, 8, 9), random64(), encode_outer(2, (k + 1) % 4, 1, 1, 8, 9), random64()));
+    void'(push2(single_packet(), single_operand(1), encode_outer(3, 3, 1, 1, 10, 11), random64()));
+    for (int k = 0; k < 4; k++)
+      void'(push2(encode_outer(k % 4, (k + 3) % 4, 1, 1, 12, 13), random64(), encode_slice(2, 2, 0, 0, k, 1, 1), random64()));
+    for (int k = 0; k < 400 && in_queue.size() != 0; k++)
+      @(cycle_done);
+    wait_cycles(20);
+    ready_force = -1;
+    wait_idle(3000);
+
+    // ordering table full with loads held at the array: outer products and loads behind the write of 1 leave alone
+    hold_memory = 1;
+    for (int k = 0; k < 48 && in_ready !== 1'b0; k++) begin
+      void'(push2(encode_slice(4, 0, 0, 0, k, 1, 1), fresh_address(), encode_outer(k % 4, (k + 2) % 4, 1, 1, 2, 3),
+                  random64()));
+      while (in_queue.size() != 0 && in_ready !== 1'b0)
+        @(cycle_done);
+      wait_cycles(2);
+    end
+    if (in_ready !== 1'b0)
+      error("bench: in_ready never fell with loads held at the array");
+    for (int k = 0; k < 8; k++)
+      void'(push_request(MEMORY_BASE + 64'h10_0000 + 64'(next_granule - k) * 64, 8, 1, 0));
+    void'(push2(encode_outer(1, 0, 1, 1, 3, 3), random64(), encode_outer(2, 1, 1, 1, 3, 3), random64()));
+    wait_cycles(20);
+    for (int k = 0; k < 6; k++) begin
+      release_oldest();
+      wait_cycles(10);
+    end
+    release_all();
+    wait_idle(2000);
+    push_single(0);
+    wait_idle(500);
+    single_end();
+  endtask
+
+  // issue.single written in either slot beside instructions and other packets, behind a full queue and among
+  // random packets; after a reset, kinds 3 to 15 and writes of 0 leave pairs as they were
+  task automatic single_config();
+    single_begin("the config run");
+    for (int k = 0; k < 13; k++) begin
+      // the outer product in slot 0 is older than the write of 1 in slot 1, and the next one is bound
+      void'(push2(encode_outer(k % 4, k % 4, 5, 6, 1, 2), random64(), single_packet(), k % 2 == 0 ? 64'd1 : '1));
+      void'(push1(encode_outer((k + 1) % 4, k % 4, 5, 6, 3, 4), random64()));
+      // kind 3 + k, a predicate write and a ctl write leave it set
+      void'(push2(encode_config(3 + k, k), k % 2 == 0 ? '0 : random64(), encode_outer(2, (k + 2) % 4, 6, 5, 1, 1),
+                  random64()));
+      void'(push2(encode_config(0, 5), random_predicate(), encode_outer(k % 4, (k + 3) % 4, 5, 6, 2, 2), random64()));
+      void'(push2(encode_config(1, k), random64(), encode_slice(2 + k % 4, k % 4, k % 2, k, k, 6, 5), fresh_address()));
+      // a write of 0 in slot 1 releases the outer product in slot 0
+      void'(push2(encode_outer(3, k % 4, 5, 5, 4, 4), random64(), single_packet(), k % 2 == 0 ? 64'd0 : ~64'd1));
+      void'(push1(encode_outer(1, k % 4, 6, 6, 5, 5), random64()));
+      // two writes in one transfer: the one in slot 1 counts
+      void'(push2(single_packet(), single_operand(1), single_packet(), single_operand(0)));
+      void'(push1(encode_outer(0, (k + 1) % 4, 5, 6, 6, 6), random64()));
+      void'(push2(single_packet(), single_operand(0), single_packet(), single_operand(1)));
+      void'(push2(encode_outer(2, k % 4, 6, 5, 7, 7), random64(),
+                  {4'(chance(50) ? random_range(6, 7) : random_range(9, 15)), 28'(random64())}, random64()));
+      void'(push2(single_packet(), single_operand(0), encode_slice(3, k % 4, 1, k, k, 6, 7), random64()));
+      wait_idle(500);
+    end
+
+    // a write of 1 behind a full queue binds only what follows it
+    ready_force = 0;
+    for (int k = 0; k < 62; k++)
+      void'(push2(encode_slice(3, k % 4, k % 2, k % 8, k, 7, 1), random64(), encode_outer(k % 4, k % 4, 7, 7, 2, 3),
+                  random64()));
+    void'(push2(single_packet(), single_operand(1), encode_config(0, 7), random_predicate()));
+    for (int k = 0; k < 6; k++)
+      void'(push2(encode_slice(3, k % 4, k % 2, k % 8, k, 7, 1), random64(), encode_outer(k % 4, k % 4, 7, 7, 2, 3),
+                  random64()));
+    for (int k = 0; k < 400 && in_queue.size() != 0; k++)
+      @(cycle_done);
+    wait_cycles(20);
+    ready_force = -1;
+    wait_idle(3000);
+
+    // random packets of every kind among outer products
+    for (int k = 0; k < 120; k++) begin
+      logic [31:0] instr [2];
+      logic [63:0] scalar [2];
+      for (int slot = 0; slot < 2; slot++) begin
+        scalar[slot] = random64();
+        case (random_range(0, 6))
+          0, 1, 2: instr[slot] = encode_outer(random_range(0, 3), random_range(0, 3), random_range(0, 15),
+                                              random_range(0, 15), random_range(0, 31), random_range(0, 31));
+          3: begin
+            instr[slot] = encode_config(random_range(0, 1), random_range(0, 15));
+            scalar[slot] = random_predicate();
+          end
+          4: begin
+            instr[slot] = single_packet();
+            scalar[slot] = single_operand(chance(75));
+          end
+          5: instr[slot] = encode_config(random_range(3, 15), random_range(0, 15));
+          default: instr[slot] = {4'(chance(50) ? random_range(6, 7) : random_range(9, 15)), 28'(random64())};
+        endcase
+      end
+      void'(push_transfer(chance(70) ? 2 : 1, instr[0], scalar[0], instr[1], scalar[1], 0));
+      while (in_queue.size() > 3)
+        @(cycle_done);
+    end
+    wait_idle(3000);
+
+    // set, then reset: pairs form again. With no write of 1 since the reset, kinds 3 to 15 with every operand bit
+    // set and a write of 0 with the other bits set leave pairs; then a write of 1 with every bit set binds
+    push_single(1);
+    wait_idle(500);
+    do_reset(4);
+    wait_cycles(3);
+    probe_pairing(0, "the config run, after a reset with issue.single set");
+    for (int kind = 3; kind < 16; kind++)
+      void'(push1(encode_config(kind, random_range(0, 15)), '1));
+    void'(push1(single_packet(), ~64'd1));
+    probe_pairing(0, "the config run, after kinds 3 to 15 and a write of 0");
+    void'(push1(single_packet(), '1));
+    probe_pairing(1, "the config run, after a write of 1 with every operand bit set");
+    push_single(0);
+    wait_idle(500);
+    single_end();
+  endtask
+
+  // issue.single across resets in mid-traffic: set with bound micro-ops in the block, at the array and, in the
+  // second round, held at a stopped east port; in the third the write of 1 is accepted at edge a and discarded.
+  // Pairs form again after each reset
+  task automatic single_reset();
+    tb_transfer discarded;
+    single_begin("the reset run");
+    for (int round = 0; round < 3; round++) begin
+      int stop;
+      wait_idle(3000);
+      stop = now + 150;
+      while (now < stop) begin
+        while (in_queue.size() < 4) begin
+          if (chance(6))
+            random_single_item();
+          else
+            random_item(5, 20);
+        end
+        @(cycle_done);
+      end
+      foreach (barriers[i])
+        barriers[i].close_now = 1;
+      for (int k = 0; k < 300 && (in_queue.size() != 0 || model.pending.size() != 0); k++)
+        @(cycle_done);
+      if (round < 2) begin
+        push_single(1);
+        for (int k = 0; k < 4; k++)
+          void'(push2(encode_outer(k % 4, k, 1, 1, 1, 2), random64(), encode_outer(1, 3 - k, 1, 1, 3, 4), random64()));
+        wait_cycles(random_range(10, 16));
+        if (round == 1) begin
+          ready_force = 0;
+          wait_cycles(6);
+        end
+      end else begin
+        while (in_queue.size() != 0 || in_current != null)
+          @(cycle_done);
+        in_gap_percent = 0;
+        discarded = push_transfer(1, single_packet(), single_operand(1), '0, '0, 0);
+      end
+      late_min = 5;
+      late_max = 60;
+      do_reset(4);
+      late_max = 0;
+      ready_force = -1;
+      if (round == 2) begin
+        in_gap_percent = 10;
+        if (discarded.accept_edge != reset_low_edge)
+          error($sformatf("bench: the write of 1 was accepted at edge %0d, not at edge a %0d", discarded.accept_edge,
+                          reset_low_edge));
+      end
+      wait_cycles(5);
+      probe_pairing(0, $sformatf("after a reset in mid-traffic with issue.single set, round %0d", round));
+    end
+
+    // a write of 1 in the first transfer after a reset binds the outer product beside it
+    begin
+      tb_transfer transfer;
+      int latency1;
+      wait_idle(3000);
+      rst_drive = 0;
+      wait_cycles(2);
+      transfer = push_transfer(2, single_packet(), single_operand(1), encode_outer(2, 1, 1, 1, 2, 3), random64(), 0);
+      do_reset(4);
+      wait_idle(500);
+      latency1 = latency_of(transfer.first_instr + 1);
+      $display("after reset (b %0d): {write of 1, MOPA} accepted at edge %0d, slot 1 latency %0d", reset_high_edge,
+               transfer.accept_edge, latency1);
+      if (transfer.accept_edge != reset_high_edge + 3)
+        error("the first transfer after reset was not accepted in the cycle after edge b+2");
+      if (latency1 != 7)
+        error($sformatf("slot 1 behind a write of 1 after reset took %0d edges, stated 7", latency1));
+      probe_pairing(1, "after a write of 1 in the first transfer after a reset");
+    end
+    push_single(0);
+    wait_idle(3000);
+    single_end();
+  endtask
+
+  // hazard waits with issue.single set
+  task automatic single_hazards();
+    int classes [5] = '{1, 2, 3, 4, 5};
+    single_begin("the hazards run");
+    push_single(1);
+    for (int a = 0; a < 5; a++)
+      for (int b = 0; b < 5; b++) begin
+        hazard_pair(classes[a], classes[b], random_range(0, 5));
+        while (in_queue.size() > 2)
+          @(cycle_done);
+        if (b % 2 == 1)
+          wait_idle(3000);
+      end
+    wait_idle(3000);
+    push_single(0);
+    single_end();
+    probe_za();
+  endtask
+
+  // ordering stalls with issue.single set: outer products among memory ops, and core requests, on few granules
+  task automatic single_memory();
+    single_begin("the memory run");
+    push_single(1);
+    memory_delay_min = 1;
+    memory_delay_max = 40;
+    for (int k = 0; k < 500; k++) begin
+      if (in_queue.size() < 3) begin
+        logic [31:0] memory_op;
+        memory_op = encode_slice(chance(50) ? 4 : 5, random_range(0, 3), random_range(0, 1), random_range(0, 7),
+                                 random_range(0, 63), 1, 1);
+        if (chance(2))
+          random_single_item();
+        else if (chance(40))
+          void'(push2(encode_outer(random_range(0, 3), random_range(0, 3), 1, 1, 1, 2), random64(), memory_op,
+                      pool_address(4, chance(50))));
+        else
+          void'(push1(memory_op, pool_address(4, chance(50))));
+      end
+      if (ord_queue.size() < 3)
+        void'(push_request(pool_address(5, chance(50)), random_range(1, 64), chance(50), 0));
+      @(cycle_done);
+    end
+    wait_idle(2000);
+    memory_delay_max = 0;
+    push_single(0);
+    single_end();
+  endtask
+
+  // a store held by a barrier between outer products with issue.single set, then random barriers with writes of
+  // issue.single among the traffic
+  task automatic single_barriers();
+    tb_barrier barrier;
+    single_begin("the barriers run");
+    push_single(1);
+    void'(push2(encode_outer(0, 2, 1, 1, 1, 2), random64(), encode_outer(1, 3, 1, 1, 3, 4), random64()));
+    barrier = push_barrier(0, 1, 0);
+    void'(push2(encode_slice(5, 2, 0, 1, 4, 1, 1), fresh_address(), encode_outer(2, 0, 1, 1, 5, 6), random64()));
+    void'(push1(encode_outer(3, 2, 1, 1, 7, 8), random64()));
+    wait_cycles(40);
+    barrier.close_now = 1;
+    wait_idle(500);
+
+    for (int k = 0; k < 600; k++) begin
+      if (in_queue.size() < 3) begin
+        if (chance(3))
+          random_single_item();
+        else
+          random_item(12, 0);
+      end
+      if (ord_queue.size() < 2)
+        if (chance(30))
+          void'(push_request(pool_address(8, chance(50)), random_range(1, 64), chance(50), 0));
+      @(cycle_done);
+    end
+    wait_idle(3000);
+    push_single(0);
+    single_end();
+  endtask
+
+  // the back-pressure traffic with writes of issue.single among it. Fewer instructions wait in the block, so that a
+  // write of 0 does not release every bound micro-op before it leaves
+  task automatic single_backpressure();
+    int stop;
+    single_begin("the backpressure run");
+    delay_min = 1;
+    delay_max = 30;
+    push_single(1);
+    ready_mode = 2;
+    stop = now + 1500;
+    while (now < stop) begin
+      while (in_queue.size() < 2 && model.pending.size() < 24) begin
+        logic [31:0] instr0;
+        logic [31:0] instr1;
+        logic [63:0] scalar0;
+        logic [63:0] scalar1;
+        instr0 = random_instruction(scalar0);
+        instr1 = random_instruction(scalar1);
+        if (chance(10))
+          random_single_item();
+        else if (chance(60))
+          void'(push2(encode_outer(random_range(0, 3), random_range(0, 3), 1, random_range(0, 15), 1, 2), random64(),
+                      encode_outer(random_range(0, 3), random_range(0, 3), random_range(0, 15), 1, 3, 4), random64()));
+        else
+          void'(push2(instr0, scalar0, instr1, scalar1));
+      end
+      @(cycle_done);
+    end
+    ready_mode = 0;
+    push_single(0);
+    wait_idle(3000);
+    single_end();
+  endtask
+
+  // the random traffic with writes of issue.single among it
+  task automatic single_random();
+    int stop;
+    single_begin("the random run");
+    push_single(1);
+    ready_mode = seed % 3 == 0 ? 2 : 1;
+    stop = now + 1500;
+    while (now < stop) begin
+      while (in_queue.size() < 4) begin
+        if (chance(6))
+          random_single_item();
+        else
+          random_item(4, 15);
+      end
+      @(cycle_done);
+      if (seed % 3 == 0)
+        if (random_range(0, 999) < 3 && now < stop - 300) begin
+          late_min = 5;
+          late_max = 60;
+          do_reset(4 + random_range(0, 4));
+          late_max = 0;
+        end
+    end
+    ready_mode = 0;
+    push_single(0);
+    wait_idle(3000);
+    single_end();
+  endtask
+
+  // each test's single-issue section runs after the test's own part, in a process of its own. The simulator builds
+  // a process as one function, and with every section inlined into the test's process the bench took three times as
+  // long to compile
+  event single_go;
+  event single_done;
+
+  initial begin
+    @(single_go);
+    if (test_name == "latency") begin
+      single_latency();
+      -> single_done;
+    end
+  end
+
+  initial begin
+    @(single_go);
+    if (test_name == "hazards") begin
+      single_hazards();
+      -> single_done;
+    end
+  end
+
+  initial begin
+    @(single_go);
+    if (test_name == "memory") begin
+      single_memory();
+      -> single_done;
+    end
+  end
+
+  initial begin
+    @(single_go);
+    if (test_name == "barriers") begin
+      single_barriers();
+      -> single_done;
+    end
+  end
+
+  initial begin
+    @(single_go);
+    if (test_name == "tables") begin
+      single_tables();
+      -> single_done;
+    end
+  end
+
+  initial begin
+    @(single_go);
+    if (test_name == "backpressure") begin
+      single_backpressure();
+      -> single_done;
+    end
+  end
+
+  initial begin
+    @(single_go);
+    if (test_name == "config") begin
+      single_config();
+      -> single_done;
+    end
+  end
+
+  initial begin
+    @(single_go);
+    if (test_name == "reset") begin
+      single_reset();
+      -> single_done;
+    end
+  end
+
+  initial begin
+    @(single_go);
+    if (test_name == "random") begin
+      single_random();
+      -> single_done;
+    end
+  end
+
   initial begin
     model = new();
     if (!$value$plusargs("period_ns=%f", period_ns))
@@ -2847,6 +3550,7 @@
     cpl_bogus[1] = 0;
     ord_current[0] = null;
     ord_current[1] = null;
+    single_mark = 0;
 
     $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
     wait_cycles(8);
@@ -2869,6 +3573,14 @@
       default: error($sformatf("unknown test %s", test_name));
     endcase
 
+    case (test_name)
+      "latency", "hazards", "memory", "barriers", "tables", "backpressure", "config", "reset", "random": begin
+        -> single_go;
+        @(single_done);
+      end
+      default: ;
+    endcase
+
     wait_idle(4000);
     wait_cycles(5);
     model.check_instructions(now, now - 3);
@@ -2876,6 +3588,8 @@
              now, accepted_instructions, model.uop_count, accepted_requests, stall_answers, in_flight_peak);
     $display("reports %0d (%0d with last), %0d of them for sequence tags from ffffff00 and %0d below 00001000; %0d completions for tags not in flight",
              model.report_count, model.last_count, model.reports_before_wrap, model.reports_after_wrap, bogus_count);
+    $display("issue.single: %0d writes of 1 and %0d of 0, %0d bound micro-ops taken, %0d released before they left",
+             model.single_writes[1], model.single_writes[0], model.bound_taken, model.bound_released);
     $display("FIGURE cycles %0d", now);
     finish_run();
   end
