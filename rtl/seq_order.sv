module seq_order #(
  parameter int ORDER_DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  output logic                   ord_ready,
  input  logic [1:0]             ord_req_valid,
  input  logic [63:0]            ord_req_addr0,
  input  logic [63:0]            ord_req_addr1,
  input  logic [6:0]             ord_req_bytes0,
  input  logic [6:0]             ord_req_bytes1,
  input  logic [31:0]            ord_req_tag0,
  input  logic [31:0]            ord_req_tag1,
  input  logic [1:0]             ord_req_store,
  output logic [1:0]             ord_rsp_valid,
  output logic [1:0]             ord_rsp_stall,
  input  logic                   ord_bar_open,
  input  logic [31:0]            ord_bar_tag,
  input  logic                   ord_bar_close,

  input  logic [1:0]             alloc_valid,
  input  logic [4:0]             alloc_index0,
  input  logic [4:0]             alloc_index1,
  input  logic [57:0]            alloc_granule0,
  input  logic [57:0]            alloc_granule1,
  input  logic [1:0]             alloc_two,
  input  logic [31:0]            alloc_tag0,
  input  logic [31:0]            alloc_tag1,
  input  logic [1:0]             alloc_store,
  output logic [ORDER_DEPTH-1:0] order_free,

  output logic [ORDER_DEPTH-1:0] order_ready,
  input  logic [1:0]             release_valid,
  input  logic [4:0]             release_index0,
  input  logic [4:0]             release_index1
);

  localparam int BARRIERS = 4;

  function automatic logic tag_older(input logic [31:0] older_tag, input logic [31:0] younger_tag);
    logic [31:0] difference;
    difference = younger_tag - older_tag;
    return !difference[31] && (difference != 32'd0);
  endfunction

  // low + 1 == high, tested bit by bit on their difference so that no carry chain lies in the compare: below the
  // top differing bit every bit differs and low holds ones, at that bit low holds a zero; the top granule does not wrap
  function automatic logic granule_follows(input logic [57:0] low, input logic [57:0] difference);
    logic [58:0] extended;
    logic [57:0] bit_ok;
    extended = {1'b0, difference};
    for (int i = 0; i < 58; i++) begin
      bit_ok[i] = ~(extended[i + 1] ^ (difference[i] & low[i]));
    end
    return &bit_ok;
  endfunction

  // the same test with the neighbours of range a computed once, cheaper where range a meets many entries
  function automatic logic ranges_overlap_near(
    input logic [57:0] granule_a,
    input logic [57:0] above_a,
    input logic [57:0] below_a,
    input logic        two_a,
    input logic [57:0] granule_b,
    input logic        two_b
  );
    return (granule_a == granule_b) || (two_a && (above_a == granule_b)) || (two_b && (below_a == granule_b));
  endfunction

  // ranges of one or two granules
  function automatic logic ranges_overlap(
    input logic [57:0] granule_a,
    input logic        two_a,
    input logic [57:0] granule_b,
    input logic        two_b
  );
    logic [57:0] difference;
    difference = granule_a ^ granule_b;
    return (difference == 58'd0)
        || (two_a && granule_follows(granule_a, difference))
        || (two_b && granule_follows(granule_b, difference));
  endfunction

  // ready register
  logic ready_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  assign ord_ready = ready_q & ~reset;

  // port register
  logic [1:0]  port_valid;
  logic        port_open;
  logic        port_close;
  logic [63:0] port_addr [2];
  logic [6:0]  port_bytes [2];
  logic [31:0] port_tag [2];
  logic        port_store [2];
  logic [31:0] port_bar_tag;
  logic        bar_tag_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 2'b00;
      port_open <= 1'b0;
      port_close <= 1'b0;
    end else begin
      port_valid <= ord_req_valid & {2{ord_ready}};
      port_open <= ord_bar_open & ord_ready;
      port_close <= ord_bar_close & ord_ready;
    end
  end

  // one gate per request slot and one for the barrier tag
  logic [63:0] request_addr [2];
  logic [6:0]  request_bytes [2];
  logic [31:0] request_tag [2];

  assign request_addr[0] = ord_req_addr0;
  assign request_addr[1] = ord_req_addr1;
  assign request_bytes[0] = ord_req_bytes0;
  assign request_bytes[1] = ord_req_bytes1;
  assign request_tag[0] = ord_req_tag0;
  assign request_tag[1] = ord_req_tag1;

  for (genvar r = 0; r < 2; r++) begin : port_slot
    logic        slot_clk;
    logic [63:0] addr;
    logic [6:0]  bytes;
    logic [31:0] tag;
    logic        store;

    seq_clock_gate port_gate (
      .clk        (clk),
      .enable     (ord_ready & ord_req_valid[r]),
      .reset      (reset),
      .test_enable(scan_en),
      .gated_clk  (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      addr <= request_addr[r];
      bytes <= request_bytes[r];
      tag <= request_tag[r];
      store <= ord_req_store[r];
    end

    assign port_addr[r] = addr;
    assign port_bytes[r] = bytes;
    assign port_tag[r] = tag;
    assign port_store[r] = store;
  end

  seq_clock_gate bar_tag_gate (
    .clk        (clk),
    .enable     (ord_ready & ord_bar_open),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (bar_tag_clk)
  );

  always_ff @(posedge bar_tag_clk) begin
    port_bar_tag <= ord_bar_tag;
  end

  // ordering table
  logic [ORDER_DEPTH-1:0] entry_valid;
  logic [57:0]            entry_granule [ORDER_DEPTH];
  logic                   entry_two [ORDER_DEPTH];
  logic [31:0]            entry_tag [ORDER_DEPTH];
  logic                   entry_store [ORDER_DEPTH];
  logic [ORDER_DEPTH-1:0] entry_depend [ORDER_DEPTH];
  logic [BARRIERS-1:0]    entry_wait [ORDER_DEPTH];
  logic [ORDER_DEPTH-1:0] ready_entry;

  assign order_free = ~entry_valid;
  assign order_ready = ready_entry;

  // barrier queue
  logic [BARRIERS-1:0] barrier_valid;
  logic [31:0]         barrier_tag [BARRIERS];
  logic [1:0]          barrier_head;
  logic [1:0]          barrier_tail;
  logic                barrier_push;
  logic                barrier_pop;
  logic [BARRIERS-1:0] barrier_closing;

  // a close with no barrier open can only pair with an open in the same cycle, so the two cancel
  assign barrier_pop = port_close & (|barrier_valid);
  assign barrier_push = port_open & ~(port_close & ~(|barrier_valid));
  assign barrier_closing = barrier_pop ? (BARRIERS'(1) << barrier_head) : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      barrier_valid <= '0;
      barrier_head <= 2'd0;
      barrier_tail <= 2'd0;
    end else begin
      if (barrier_pop) begin
        barrier_valid[barrier_head] <= 1'b0;
        barrier_head <= barrier_head + 2'd1;
      end
      if (barrier_push) begin
        barrier_valid[barrier_tail] <= 1'b1;
        barrier_tail <= barrier_tail + 2'd1;
      end
    end
  end

  // barrier tags, one gate per entry. Each tag is stored inverted, so that its flops load straight from the
  // inverted outputs of port_bar_tag without an inverter per bit.
  for (genvar b = 0; b < BARRIERS; b++) begin : barrier
    logic        tag_clk;
    logic [31:0] tag_n;

    seq_clock_gate barrier_gate (
      .clk        (clk),
      .enable     (barrier_push & (barrier_tail == 2'(b))),
      .reset      (reset),
      .test_enable(scan_en),
      .gated_clk  (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag_n <= ~port_bar_tag;
    end

    assign barrier_tag[b] = ~tag_n;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(barrier_push && !barrier_pop && (&barrier_valid)))
        else $error("barrier queue overflow");
    end
  end

  // release and allocation
  logic [ORDER_DEPTH-1:0] release_hot;
  logic [ORDER_DEPTH-1:0] alloc_hot [2];
  logic [57:0]            alloc_granule [2];
  logic [31:0]            alloc_tag [2];
  logic [ORDER_DEPTH-1:0] alloc_depend [2];
  logic [BARRIERS-1:0]    alloc_wait [2];
  logic                   slots_conflict;

  assign alloc_granule[0] = alloc_granule0;
  assign alloc_granule[1] = alloc_granule1;
  assign alloc_tag[0] = alloc_tag0;
  assign alloc_tag[1] = alloc_tag1;

  always_comb begin
    for (int i = 0; i < ORDER_DEPTH; i++) begin
      release_hot[i] = (release_valid[0] && release_index0 == 5'(i)) || (release_valid[1] && release_index1 == 5'(i));
      alloc_hot[0][i] = alloc_valid[0] && alloc_index0 == 5'(i);
      alloc_hot[1][i] = alloc_valid[1] && alloc_index1 == 5'(i);
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      for (int j = 0; j < ORDER_DEPTH; j++) begin
        alloc_depend[s][j] = entry_valid[j] & ~release_hot[j]
                           & (alloc_store[s] | entry_store[j])
                           & ranges_overlap(alloc_granule[s], alloc_two[s], entry_granule[j], entry_two[j]);
      end
      for (int b = 0; b < BARRIERS; b++) begin
        alloc_wait[s][b] = barrier_valid[b] & ~barrier_closing[b] & tag_older(barrier_tag[b], alloc_tag[s]);
      end
      if (barrier_push && tag_older(port_bar_tag, alloc_tag[s])) begin
        alloc_wait[s][barrier_tail] = 1'b1;
      end
    end

    // slot 1 of a transfer against slot 0
    slots_conflict = alloc_valid[0] & (alloc_store[0] | alloc_store[1])
                   & ranges_overlap(alloc_granule[1], alloc_two[1], alloc_granule[0], alloc_two[0]);
    if (slots_conflict) begin
      alloc_depend[1] = alloc_depend[1] | alloc_hot[0];
    end
  end

  // table status: valid, dependencies, barrier waits, ready
  // ready leaves out the allocation compare to keep it off the critical path, so a new entry is ready one edge
  // after it is written, well before its micro-op reaches the issue decision
  logic [ORDER_DEPTH-1:0] valid_next;
  logic [ORDER_DEPTH-1:0] depend_next [ORDER_DEPTH];
  logic [BARRIERS-1:0]    wait_next [ORDER_DEPTH];
  logic [ORDER_DEPTH-1:0] ready_next;
  logic                   status_enable;
  logic                   status_clk;

  always_comb begin
    for (int i = 0; i < ORDER_DEPTH; i++) begin
      if (alloc_hot[0][i]) begin
        valid_next[i] = 1'b1;
        depend_next[i] = alloc_depend[0];
        wait_next[i] = alloc_wait[0];
      end else if (alloc_hot[1][i]) begin
        valid_next[i] = 1'b1;
        depend_next[i] = alloc_depend[1];
        wait_next[i] = alloc_wait[1];
      end else begin
        valid_next[i] = entry_valid[i] & ~release_hot[i];
        depend_next[i] = entry_depend[i] & ~release_hot;
        wait_next[i] = entry_wait[i] & ~barrier_closing;
      end
      ready_next[i] = entry_valid[i] & ~release_hot[i]
                    & ~(|(entry_depend[i] & ~release_hot)) & ~(|(entry_wait[i] & ~barrier_closing));
    end
  end

  // the edge after an allocation also loads the status, to raise the ready bit of the new entry
  logic allocated;

  always_ff @(posedge clk) begin
    if (reset) begin
      allocated <= 1'b0;
    end else begin
      allocated <= |alloc_valid;
    end
  end

  assign status_enable = (|alloc_valid) | allocated | (|release_valid) | barrier_pop;

  seq_clock_gate status_gate (
    .clk        (clk),
    .enable     (status_enable),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (reset) begin
      entry_valid <= '0;
      ready_entry <= '0;
      for (int i = 0; i < ORDER_DEPTH; i++) begin
        entry_depend[i] <= '0;
        entry_wait[i] <= '0;
      end
    end else begin
      entry_valid <= valid_next;
      ready_entry <= ready_next;
      for (int i = 0; i < ORDER_DEPTH; i++) begin
        entry_depend[i] <= depend_next[i];
        entry_wait[i] <= wait_next[i];
      end
    end
  end

  // entry fields, one gate per entry
  for (genvar i = 0; i < ORDER_DEPTH; i++) begin : entry
    logic        field_enable;
    logic        field_clk;
    logic [57:0] granule;
    logic        two;
    logic [31:0] tag;
    logic        store;

    assign field_enable = alloc_hot[0][i] | alloc_hot[1][i];

    seq_clock_gate field_gate (
      .clk        (clk),
      .enable     (field_enable),
      .reset      (reset),
      .test_enable(scan_en),
      .gated_clk  (field_clk)
    );

    always_ff @(posedge field_clk) begin
      if (alloc_hot[0][i]) begin
        granule <= alloc_granule0;
        two <= alloc_two[0];
        tag <= alloc_tag0;
        store <= alloc_store[0];
      end else begin
        granule <= alloc_granule1;
        two <= alloc_two[1];
        tag <= alloc_tag1;
        store <= alloc_store[1];
      end
    end

    assign entry_granule[i] = granule;
    assign entry_two[i] = two;
    assign entry_tag[i] = tag;
    assign entry_store[i] = store;
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert ((alloc_hot[0] & entry_valid) == '0 && (alloc_hot[1] & entry_valid) == '0)
        else $error("allocation of a valid ordering entry");
      assert (!(alloc_valid[0] && alloc_valid[1] && alloc_index0 == alloc_index1))
        else $error("two allocations of one ordering entry");
    end
  end

  // request compare
  logic [57:0]            request_granule [2];
  logic [57:0]            request_above [2];
  logic [57:0]            request_below [2];
  logic                   request_two [2];
  logic [7:0]             request_end [2];
  logic [ORDER_DEPTH-1:0] hit_next [2];
  logic [ORDER_DEPTH-1:0] hit [2];
  logic [1:0]             compare_valid;

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      request_granule[r] = port_addr[r][63:6];
      request_above[r] = request_granule[r] + 58'd1;
      request_below[r] = request_granule[r] - 58'd1;
      request_end[r] = {2'b00, port_addr[r][5:0]} + {1'b0, port_bytes[r]};
      request_two[r] = request_end[r] > 8'd64;
      for (int j = 0; j < ORDER_DEPTH; j++) begin
        hit_next[r][j] = entry_valid[j]
                       & (port_store[r] | entry_store[j])
                       & tag_older(entry_tag[j], port_tag[r])
                       & ranges_overlap_near(request_granule[r], request_above[r], request_below[r], request_two[r],
                                             entry_granule[j], entry_two[j]);
      end
    end
  end

  for (genvar r = 0; r < 2; r++) begin : compare_slot
    logic                   hit_clk;
    logic [ORDER_DEPTH-1:0] slot_hit;

    seq_clock_gate compare_gate (
      .clk        (clk),
      .enable     (port_valid[r]),
      .reset      (reset),
      .test_enable(scan_en),
      .gated_clk  (hit_clk)
    );

    always_ff @(posedge hit_clk) begin
      slot_hit <= hit_next[r];
    end

    assign hit[r] = slot_hit;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      compare_valid <= 2'b00;
    end else begin
      compare_valid <= port_valid;
    end
  end

  // reply register
  logic [1:0] reply_valid;
  logic [1:0] reply_stall;

  always_ff @(posedge clk) begin
    if (reset) begin
      reply_valid <= 2'b00;
      reply_stall <= 2'b00;
    end else begin
      reply_valid <= compare_valid;
      reply_stall[0] <= compare_valid[0] & (|hit[0]);
      reply_stall[1] <= compare_valid[1] & (|hit[1]);
    end
  end

  // a reply still in the pipeline when reset rises is cancelled
  assign ord_rsp_valid = reply_valid & {2{~reset}};
  assign ord_rsp_stall = reply_stall & {2{~reset}};

endmodule
