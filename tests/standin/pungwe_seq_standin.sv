// the module carries the block's name for the testbench and must never be compiled together with the RTL
module pungwe_seq (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,
  input  logic [1:0]   in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data0,
  input  logic [127:0] in_data1,
  output logic         ord_ready,
  input  logic [1:0]   ord_req_valid,
  input  logic [63:0]  ord_req_addr0,
  input  logic [63:0]  ord_req_addr1,
  input  logic [6:0]   ord_req_bytes0,
  input  logic [6:0]   ord_req_bytes1,
  input  logic [31:0]  ord_req_tag0,
  input  logic [31:0]  ord_req_tag1,
  input  logic [1:0]   ord_req_store,
  output logic [1:0]   ord_rsp_valid,
  output logic [1:0]   ord_rsp_stall,
  input  logic         ord_bar_open,
  input  logic [31:0]  ord_bar_tag,
  input  logic         ord_bar_close,
  output logic [1:0]   in_cpl_valid,
  output logic [121:0] in_cpl_data0,
  output logic [121:0] in_cpl_data1,
  output logic [1:0]   uop_valid,
  input  logic         uop_ready,
  output logic [179:0] uop_data0,
  output logic [179:0] uop_data1,
  input  logic [1:0]   cpl_valid,
  input  logic [95:0]  cpl_data0,
  input  logic [95:0]  cpl_data1
);
  // the ordering table of the interface specification
  localparam int ORDER_DEPTH = 8;
  // a micro-op that waits for a completion at edge c is taken at edge c + 8 at the earliest, as in the RTL, or with
  // +variant=fast at edge c + 2, which runs hazard and memory-order waits faster than the RTL
  localparam int RELEASE_EDGES_RTL = 7;
  localparam int RELEASE_EDGES_FAST = 0;

  string bug;
  string variant;
  int release_edges;
  pungwe_seq_model crack;
  logic sync1 = 0;
  logic sync2 = 0;
  logic ready_q = 0;
  logic [1:0] valid_q = 0;
  logic [179:0] data0_q = 0;
  logic [179:0] data1_q = 0;
  logic [1:0] rsp_valid_q = 0;
  logic [1:0] rsp_stall_q = 0;
  logic [1:0] rsp_valid_d [8];
  logic [1:0] rsp_stall_d [8];
  int now = 0;
  int ready_edge [$];
  pungwe_seq_uop inflight [$];
  pungwe_seq_uop released [$];
  logic [31:0] barrier_tag [$];
  int next_tag = 0;
  int slot1_base;
  int bug_count = 0;
  bit was_blocked = 0;
  int stall_until = 0;
  logic slow_q = 0;
  logic slow2_q = 0;
  logic sync3 = 0;
  bit reply_dropped = 0;

  pungwe_seq_report report (.*);

  wire internal_reset = !sync2;
  assign in_ready = (bug == "gapready" && !sync3 && sync2 && !sync1) ||
                    (bug == "readyreset" ? ready_q : ready_q & !internal_reset) && !(bug == "backpressure" && now % 100 < 5) &&
                    !(bug == "readyslow" && slow2_q) &&
                    (crack.pending.size() == 0 || crack.instr_count - crack.pending[0].instr < 124) &&
                    (crack.ranges_open() + 2 <= ORDER_DEPTH || bug == "ordertable");
  assign ord_ready = (bug == "gapready" && !sync3 && sync2 && !sync1) || ready_q & !internal_reset & !(bug == "ordready" && now == 700);
  assign uop_valid = bug == "lane1" && now == 700 ? 2'b10 : bug == "spurious" && now == 30 ? 2'b01 : valid_q & {2{!internal_reset}};
  assign uop_data0 = data0_q;
  assign uop_data1 = data1_q;
  assign ord_rsp_valid = rsp_valid_q & {2{!internal_reset}};
  assign ord_rsp_stall = rsp_stall_q;
  assign scan_out = '0;

  initial begin
    crack = new();
    if (!$value$plusargs("bug=%s", bug))
      bug = "";
    if (!$value$plusargs("variant=%s", variant))
      variant = "";
    release_edges = variant == "fast" ? RELEASE_EDGES_FAST : RELEASE_EDGES_RTL;
    if (bug == "xout")
      valid_q = 'x;
    for (int i = 0; i < 8; i++) begin
      rsp_valid_d[i] = 0;
      rsp_stall_d[i] = 0;
    end
  end

  function automatic bit may_issue(pungwe_seq_uop uop, pungwe_seq_uop lane0);
    if (bug != "early") begin
      foreach (inflight[i])
        if (pungwe_seq_model::conflict(inflight[i], uop)) begin
          was_blocked = 1;
          return 0;
        end
      foreach (released[i])
        if (pungwe_seq_model::conflict(released[i], uop)) begin
          was_blocked = 1;
          return 0;
        end
    end
    if (bug == "liveness" && was_blocked) begin
      was_blocked = 0;
      stall_until = now + 60;
    end
    if (now < stall_until)
      return 0;
    if (bug != "memorder") begin
      foreach (inflight[i])
        if (pungwe_seq_model::memory_order(inflight[i], uop))
          return 0;
      foreach (released[i])
        if (pungwe_seq_model::memory_order(released[i], uop))
          return 0;
    end
    if (lane0 != null && (pungwe_seq_model::conflict(lane0, uop) || pungwe_seq_model::memory_order(lane0, uop)))
      return 0;
    if (bug != "barrier" && uop.memory)
      foreach (barrier_tag[i])
        if (pungwe_seq_model::older(barrier_tag[i], uop.seq))
          return 0;
    if (bug != "over64")
      foreach (inflight[i])
        if (inflight[i].tag == (next_tag + (bug == "tags63" ? 65 : 64)) % 128)
          return 0;
    return 1;
  endfunction

  // faults in the micro-ops just cracked from word. outermask: an outer product's column mask in whole 4-byte columns,
  // each active when any of its source elements is, and the scalar operand in place of the row mask. loadactive: an
  // LD1 ordered by its active elements alone
  function automatic void crack_fault(int first, logic [127:0] word);
    for (int i = first; i < crack.pending.size(); i++) begin
      pungwe_seq_uop uop;
      uop = crack.pending[i];
      if (bug == "outermask" && uop.outer) begin
        for (int b = 0; b < 64; b++)
          uop.data[50 + b] = pungwe_seq_model::outer_active(uop.data[11:10], crack.pred[word[19:16]], b / 4);
        uop.data[177:114] = word[95:32];
      end
      if (bug == "loadactive" && uop.data[9:7] == 3'd4) begin
        int size;
        int tile;
        int slice;
        size = 1 << uop.data[13:12];
        tile = uop.data[16:14];
        slice = uop.data[23:18];
        uop.footprint = '0;
        if (!uop.data[17])
          uop.footprint[(slice * size + tile) * 64 +: 64] = uop.data[113:50];
        else
          for (int r = 0; r < 64; r++)
            if (uop.data[50 + r])
              for (int b = 0; b < size; b++)
                uop.footprint[r * 64 + slice * size + b] = 1;
      end
    end
  endfunction

  function automatic logic [179:0] issue(pungwe_seq_uop uop);
    logic [179:0] data;
    data = uop.data;
    data[6:0] = 7'(next_tag);
    uop.tag = next_tag;
    next_tag = (next_tag + 1) % 128;
    if (bug == "tag" && next_tag == 40 && bug_count == 0) begin
      bug_count++;
      next_tag = 41;
    end
    if (bug == "field" && uop.data[9:7] == 3'd4 && bug_count == 0) begin
      bug_count++;
      data[60] = !data[60];
    end
    inflight.push_back(uop);
    return data;
  endfunction

  always @(posedge clk) begin
    now++;
    sync1 <= rst_n;
    sync2 <= sync1;
    sync3 <= sync2;
    ready_q <= !internal_reset;
    slow_q <= internal_reset;
    slow2_q <= slow_q;
    if (internal_reset) begin
      crack.reset();
      ready_edge.delete();
      inflight.delete();
      released.delete();
      barrier_tag.delete();
      next_tag = 0;
      if (bug != "xout")
        valid_q <= 0;
      rsp_valid_q <= 0;
      for (int i = 0; i < 8; i++)
        rsp_valid_d[i] = 0;
      if (bug == "resetreply")
        rsp_valid_q <= 2'b01;
    end else begin
      bit port_free;
      // completions
      while (released.size() != 0 && now >= released[0].complete_edge + release_edges)
        void'(released.pop_front());
      for (int lane = 0; lane < 2; lane++)
        if (cpl_valid[lane]) begin
          int tag;
          tag = lane == 0 ? int'(cpl_data0[6:0]) : int'(cpl_data1[6:0]);
          foreach (inflight[i])
            if (inflight[i].tag == tag) begin
              if (inflight[i].range != null)
                inflight[i].range.complete_edge = now;
              inflight[i].complete_edge = now;
              released.push_back(inflight[i]);
              inflight.delete(i);
              break;
            end else if (bug == "bogus" && i == inflight.size() - 1) begin
              inflight.delete(0);
              break;
            end
        end

      // barriers
      if (ord_ready && ord_bar_close && barrier_tag.size() != 0)
        void'(barrier_tag.pop_front());
      if (ord_ready && ord_bar_open)
        barrier_tag.push_back(ord_bar_tag);

      // ordering replies two edges after the request
      for (int i = 7; i > 0; i--) begin
        rsp_valid_d[i] = rsp_valid_d[i - 1];
        rsp_stall_d[i] = rsp_stall_d[i - 1];
      end
      rsp_valid_d[0] = 0;
      rsp_stall_d[0] = 0;
      if (ord_ready) begin
        for (int i = 0; i < 2; i++)
          if (ord_req_valid[i]) begin
            int answer;
            answer = crack.answer(i == 0 ? ord_req_addr0 : ord_req_addr1, i == 0 ? ord_req_bytes0 : ord_req_bytes1,
                                  i == 0 ? ord_req_tag0 : ord_req_tag1, ord_req_store[i], now);
            rsp_valid_d[0][i] = !(bug == "noreply" && now >= 600 && !reply_dropped);
            if (bug == "noreply" && now >= 600)
              reply_dropped = 1;
            rsp_stall_d[0][i] = bug == "order" ? 0 : answer != 0;
          end
      end
      rsp_valid_q <= bug == "ordlate" ? rsp_valid_d[3] : rsp_valid_d[2];
      rsp_stall_q <= bug == "ordlate" ? rsp_stall_d[3] : rsp_stall_d[2];
      crack.prune(now);

      // ingress
      // cracking at acceptance gives the micro-ops of cracking at decode, because the queue keeps program order
      if (in_ready && in_valid[0]) begin
        int pending_before;
        int base;
        if (bug == "cfgearly" && in_valid[1] && in_data1[31:28] == 4'd8)
          crack.accept(in_data1, now, 1);
        pending_before = crack.pending.size();
        crack.accept(in_data0, now, 0);
        crack_fault(pending_before, in_data0);
        base = now + (bug == "latency" ? 9 : 6) + (bug == "stale" && now > 4000 ? 6 : 0);
        slot1_base = base + 1;
        for (int i = pending_before; i < crack.pending.size(); i++) begin
          ready_edge.push_back(base + (i - pending_before) / 2);
          slot1_base = base + 1 + (i - pending_before) / 2;
        end
        if (in_valid[1] && !(bug == "cfgearly" && in_data1[31:28] == 4'd8)) begin
          pending_before = crack.pending.size();
          crack.accept(in_data1, now, 1);
          crack_fault(pending_before, in_data1);
          for (int i = pending_before; i < crack.pending.size(); i++)
            ready_edge.push_back(slot1_base + (i - pending_before) / 2);
        end
      end

      // egress
      port_free = !valid_q[0] || uop_ready;
      if (bug == "hold" && valid_q[0] && !uop_ready && valid_q[1] && bug_count == 0) begin
        bug_count++;
        data1_q <= data0_q;
      end
      if (port_free) begin
        pungwe_seq_uop lane0;
        logic [1:0] valid;
        lane0 = null;
        valid = 0;
        if (crack.pending.size() != 0 && ready_edge[0] <= now && may_issue(crack.pending[0], null)) begin
          lane0 = crack.pending.pop_front();
          void'(ready_edge.pop_front());
          data0_q <= issue(lane0);
          valid = 2'b01;
          if (bug == "dup" && lane0.data[9:7] == 3'd3 && bug_count == 0) begin
            bug_count++;
            crack.pending.push_front(lane0);
            ready_edge.push_front(now);
          end
          if (bug == "drop" && lane0.data[9:7] == 3'd2 && bug_count == 0) begin
            bug_count++;
            void'(crack.pending.pop_front());
            void'(ready_edge.pop_front());
          end
          // issue.single: a bound micro-op leaves alone
          if (bug != "throughput" && (bug == "single" || !lane0.bound) &&
              !(bug == "clearsingle" && crack.single_set_since_reset) && crack.pending.size() != 0 &&
              ready_edge[0] <= now && lane0.outer &&
              crack.pending[0].instr == lane0.instr && may_issue(crack.pending[0], lane0)) begin
            data1_q <= issue(crack.pending.pop_front());
            void'(ready_edge.pop_front());
            valid = 2'b11;
          end
        end
        valid_q <= valid;
      end
    end
  end
endmodule
