`timescale 1ns/1ps

module pungwe_seq_stress_tb;
  real period_ns;
  string test_name;
  int stress_edges;
  int completion_delay;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;

  logic [1:0] in_valid;
  wire in_ready;
  logic [127:0] in_data0;
  logic [127:0] in_data1;

  wire ord_ready;
  logic [1:0] ord_req_valid;
  logic [63:0] ord_req_addr0;
  logic [63:0] ord_req_addr1;
  logic [6:0] ord_req_bytes0;
  logic [6:0] ord_req_bytes1;
  logic [31:0] ord_req_tag0;
  logic [31:0] ord_req_tag1;
  logic [1:0] ord_req_store;
  wire [1:0] ord_rsp_valid;
  wire [1:0] ord_rsp_stall;
  logic ord_bar_open;
  logic [31:0] ord_bar_tag;
  logic ord_bar_close;
  wire [1:0] in_cpl_valid;
  wire [121:0] in_cpl_data0;
  wire [121:0] in_cpl_data1;

  wire [1:0] uop_valid;
  logic uop_ready;
  wire [179:0] uop_data0;
  wire [179:0] uop_data1;
  logic [1:0] cpl_valid;
  logic [95:0] cpl_data0;
  logic [95:0] cpl_data1;

  pungwe_seq dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data0(in_data0),
    .in_data1(in_data1),
    .ord_ready(ord_ready),
    .ord_req_valid(ord_req_valid),
    .ord_req_addr0(ord_req_addr0),
    .ord_req_addr1(ord_req_addr1),
    .ord_req_bytes0(ord_req_bytes0),
    .ord_req_bytes1(ord_req_bytes1),
    .ord_req_tag0(ord_req_tag0),
    .ord_req_tag1(ord_req_tag1),
    .ord_req_store(ord_req_store),
    .ord_rsp_valid(ord_rsp_valid),
    .ord_rsp_stall(ord_rsp_stall),
    .ord_bar_open(ord_bar_open),
    .ord_bar_tag(ord_bar_tag),
    .ord_bar_close(ord_bar_close),
    .in_cpl_valid(in_cpl_valid),
    .in_cpl_data0(in_cpl_data0),
    .in_cpl_data1(in_cpl_data1),
    .uop_valid(uop_valid),
    .uop_ready(uop_ready),
    .uop_data0(uop_data0),
    .uop_data1(uop_data1),
    .cpl_valid(cpl_valid),
    .cpl_data0(cpl_data0),
    .cpl_data1(cpl_data1)
  );

  int now;
  int errors;
  int sent;
  int issued;
  int completed;
  int reported;
  int last_reports;
  int transfers;
  int full_edges;
  int queue_full_edges;
  logic [31:0] next_seq;
  bit streaming;
  realtime start_ns;
  realtime end_ns;

  // micro-op tags in issue order, each with the edge from which its completion may be presented. Micro-ops issued
  // at an even edge and the next one complete together, so that both completion lanes carry traffic.
  int pending_tag [$];
  int pending_due [$];
  // sequence tags by micro-op tag, from the instructions in issue order
  logic [31:0] seq_of_tag [128];
  logic [31:0] issue_seq [$];

  task automatic error(string text);
    errors++;
    $display("error at edge %0d: %s", now, text);
  endtask

  // MOVA.R, word elements, all elements active under P0
  function automatic logic [31:0] slice_read(int vertical, int tile, int slice, int register);
    logic [31:0] word;
    word = '0;
    word[31:28] = 4'd3;
    word[27:26] = 2'd2;
    word[25] = vertical[0];
    word[24:22] = 3'(tile);
    word[21:16] = 6'(slice);
    word[15:12] = 4'd0;
    word[11:7] = 5'(register);
    return word;
  endfunction

  // slice reads alternate between the orientations, slot 0 horizontal and slot 1 vertical, so that the lookups and
  // releases of each orientation keep its eight scoreboard banks clocked in every cycle. Reads never conflict, so no
  // micro-op waits on a hazard, and the cluster offers a transfer in every cycle to keep the queue full.
  function automatic logic [127:0] slot_word(logic [31:0] seq, int vertical);
    int index;
    index = int'(seq[7:0]);
    return {seq, 64'(seq) * 64'h9e37_79b9_7f4a_7c15, slice_read(vertical, index % 4, (index / 4) % 16, index % 32)};
  endfunction

  // no edge until the period is read, or the clock would toggle without delay at time 0
  initial begin
    clk = 0;
    wait (period_ns > 0.0);
    forever begin
      #(period_ns / 2.0) clk = 1;
      #(period_ns / 2.0) clk = 0;
    end
  end

  // outputs are sampled at the rising edge and inputs change at the falling edge
  logic [1:0] next_valid;
  logic [127:0] next_data0;
  logic [127:0] next_data1;
  logic [1:0] next_cpl_valid;
  logic [95:0] next_cpl_data0;
  logic [95:0] next_cpl_data1;

  always @(posedge clk) begin
    now++;
    next_valid = in_valid;
    next_data0 = in_data0;
    next_data1 = in_data1;

    if (rst_n && in_ready && in_valid[0]) begin
      transfers++;
      issue_seq.push_back(in_data0[127:96]);
      sent++;
      if (in_valid[1]) begin
        issue_seq.push_back(in_data1[127:96]);
        sent++;
      end
      next_valid = 2'b00;
    end
    if (rst_n && in_valid[0]) begin
      full_edges++;
      if (!in_ready)
        queue_full_edges++;
    end
    if (streaming && next_valid == 2'b00) begin
      next_valid = 2'b11;
      next_data0 = slot_word(next_seq, 0);
      next_data1 = slot_word(next_seq + 32'd1, 1);
      next_seq = next_seq + 32'd2;
    end

    if (rst_n && uop_ready && uop_valid[0]) begin
      for (int lane = 0; lane < 2; lane++) begin
        logic [179:0] data;
        data = lane == 0 ? uop_data0 : uop_data1;
        if (uop_valid[lane]) begin
          if (data[9:7] != 3'd3 || data[38] != 1'b1)
            error($sformatf("lane %0d carries class %0d, last %0d", lane, data[9:7], data[38]));
          if (issue_seq.size() == 0) begin
            error("a micro-op with no instruction in flight");
          end else begin
            logic [31:0] seq;
            int index;
            seq = issue_seq.pop_front();
            index = int'(seq[7:0]);
            seq_of_tag[data[6:0]] = seq;
            if (data[17] != seq[0] || data[16:14] != 3'(index % 4) || data[23:18] != 6'((index / 4) % 16))
              error($sformatf("micro-op %0d has slice %0d of tile %0d, vertical %0d, for instruction %h", data[6:0],
                              data[23:18], data[16:14], data[17], seq));
          end
          pending_tag.push_back(int'(data[6:0]));
          pending_due.push_back(now / 2 * 2 + completion_delay);
          issued++;
        end
      end
    end

    for (int lane = 0; lane < 2; lane++) begin
      logic [121:0] report;
      report = lane == 0 ? in_cpl_data0 : in_cpl_data1;
      if (rst_n && in_cpl_valid[lane]) begin
        reported++;
        if (report[121])
          last_reports++;
        if (report[88:0] != 89'(report[120:89]) * 89'd3)
          error($sformatf("report status %h does not belong to sequence tag %h", report[88:0], report[120:89]));
      end
    end

    next_cpl_valid = 2'b00;
    next_cpl_data0 = cpl_data0;
    next_cpl_data1 = cpl_data1;
    for (int lane = 0; lane < 2; lane++) begin
      if (pending_due.size() > 0 && pending_due[0] <= now) begin
        int tag;
        logic [95:0] data;
        tag = pending_tag.pop_front();
        void'(pending_due.pop_front());
        data = {89'(seq_of_tag[tag]) * 89'd3, 7'(tag)};
        next_cpl_valid[lane] = 1'b1;
        if (lane == 0)
          next_cpl_data0 = data;
        else
          next_cpl_data1 = data;
        completed++;
      end
    end
  end

  always @(negedge clk) begin
    in_valid = next_valid;
    in_data0 = next_data0;
    in_data1 = next_data1;
    cpl_valid = next_cpl_valid;
    cpl_data0 = next_cpl_data0;
    cpl_data1 = next_cpl_data1;
  end

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "stress";
    if (!$value$plusargs("edges=%d", stress_edges))
      stress_edges = 2000;
    if (!$value$plusargs("delay=%d", completion_delay))
      completion_delay = 2;
    now = 0;
    errors = 0;
    sent = 0;
    issued = 0;
    completed = 0;
    reported = 0;
    last_reports = 0;
    transfers = 0;
    full_edges = 0;
    queue_full_edges = 0;
    next_seq = 32'h0000_1000;
    streaming = 0;
    rst_n = 0;
    scan_en = 0;
    scan_in = '0;
    in_valid = '0;
    in_data0 = '0;
    in_data1 = '0;
    ord_req_valid = '0;
    ord_req_addr0 = '0;
    ord_req_addr1 = '0;
    ord_req_bytes0 = 7'd1;
    ord_req_bytes1 = 7'd1;
    ord_req_tag0 = '0;
    ord_req_tag1 = '0;
    ord_req_store = '0;
    ord_bar_open = 0;
    ord_bar_tag = '0;
    ord_bar_close = 0;
    uop_ready = 1;
    cpl_valid = '0;
    cpl_data0 = '0;
    cpl_data1 = '0;
    next_valid = '0;
    next_data0 = '0;
    next_data1 = '0;
    next_cpl_valid = '0;
    next_cpl_data0 = '0;
    next_cpl_data1 = '0;
    if (test_name != "stress") begin
      $display("unknown test %s", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    $display("test %s period %0.3f ns, %0d edges, completion delay %0d", test_name, period_ns,
             stress_edges, completion_delay);

    repeat (8) @(negedge clk);
    rst_n = 1;
    repeat (4) @(posedge clk);
    while (!in_ready)
      @(posedge clk);

    streaming = 1;
    start_ns = $realtime;
    repeat (stress_edges) @(posedge clk);
    streaming = 0;
    end_ns = $realtime;

    for (int wait_edges = 0; wait_edges < 2000 && (reported < sent || in_valid[0]); wait_edges++)
      @(posedge clk);
    repeat (4) @(posedge clk);

    $display("edges %0d, instructions %0d in %0d transfers, micro-ops %0d, completions %0d, reports %0d (%0d with last)",
             now, sent, transfers, issued, completed, reported, last_reports);
    $display("ingress offered in %0d edges, refused in %0d", full_edges, queue_full_edges);
    if (issued != sent || completed != sent || reported != sent || last_reports != sent)
      error($sformatf("%0d instructions but %0d micro-ops, %0d completions, %0d reports and %0d with last", sent,
                      issued, completed, reported, last_reports));
    $display("FIGURE stress_start_ns %0.3f", start_ns);
    $display("FIGURE stress_end_ns %0.3f", end_ns);
    $display("FIGURE cycles %0d", now);
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(100000.0);
    $display("watchdog: the run did not end");
    $display("BENCH FAIL");
    $finish;
  end
endmodule

