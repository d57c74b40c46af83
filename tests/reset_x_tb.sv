`timescale 1ns/1ps

module reset_x_tb;
  localparam real PERIOD_NS = 1.000;
  localparam int UNKNOWN_EDGES = 2;
  localparam int RESET_EDGES = 6;
  localparam int RUN_EDGES = 240;
  localparam int COMPLETION_DELAY = 4;
  localparam int EXPECTED_UOPS = 9;
  localparam int EXPECTED_REPLIES = 2;
  localparam int EXPECTED_REPORTS = 9;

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

  wire [1:0] uop_valid;
  logic uop_ready;
  wire [179:0] uop_data0;
  wire [179:0] uop_data1;
  logic [1:0] cpl_valid;
  logic [95:0] cpl_data0;
  logic [95:0] cpl_data1;
  wire [1:0] in_cpl_valid;
  wire [121:0] in_cpl_data0;
  wire [121:0] in_cpl_data1;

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
    .uop_valid(uop_valid),
    .uop_ready(uop_ready),
    .uop_data0(uop_data0),
    .uop_data1(uop_data1),
    .cpl_valid(cpl_valid),
    .cpl_data0(cpl_data0),
    .cpl_data1(cpl_data1),
    .in_cpl_valid(in_cpl_valid),
    .in_cpl_data0(in_cpl_data0),
    .in_cpl_data1(in_cpl_data1)
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  // edges are counted from 0; edge a is the first that samples rst_n low, edge b the first after it that samples it high
  int edge_count = 0;
  int edge_a = -1;
  int edge_b = -1;
  int unknown_controls = 0;
  int unknown_data = 0;
  int checked_edges = 0;
  int uops_taken = 0;
  int replies = 0;
  int reports = 0;
  int last_reports = 0;
  int stalls = 0;
  logic [6:0] completion_tag [$];
  int completion_due [$];

  // sampled at each rising edge, before the block's registers change
  always @(posedge clk) begin
    if (edge_a < 0 && rst_n === 1'b0) edge_a = edge_count;
    if (edge_a >= 0 && edge_b < 0 && rst_n === 1'b1) edge_b = edge_count;

    if (edge_a >= 0 && edge_count >= edge_a + 2) begin
      checked_edges++;
      if ($isunknown({in_ready, ord_ready, ord_rsp_valid, ord_rsp_stall, uop_valid, in_cpl_valid, scan_out})) begin
        unknown_controls++;
        if (unknown_controls <= 10) begin
          $error("edge %0d (a+%0d): control output unknown: in_ready %b ord_ready %b ord_rsp_valid %b ord_rsp_stall %b uop_valid %b in_cpl_valid %b scan_out %b",
                 edge_count, edge_count - edge_a, in_ready, ord_ready, ord_rsp_valid, ord_rsp_stall, uop_valid,
                 in_cpl_valid, scan_out);
        end
      end
      if ((uop_valid[0] === 1'b1 && $isunknown(uop_data0)) || (uop_valid[1] === 1'b1 && $isunknown(uop_data1))) begin
        unknown_data++;
        if (unknown_data <= 10) begin
          $error("edge %0d (a+%0d): micro-op data unknown with uop_valid %b", edge_count, edge_count - edge_a, uop_valid);
        end
      end
      if ((in_cpl_valid[0] === 1'b1 && $isunknown(in_cpl_data0)) || (in_cpl_valid[1] === 1'b1 && $isunknown(in_cpl_data1))) begin
        unknown_data++;
        if (unknown_data <= 10) begin
          $error("edge %0d (a+%0d): report data unknown with in_cpl_valid %b", edge_count, edge_count - edge_a, in_cpl_valid);
        end
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (in_cpl_valid[lane] === 1'b1) begin
          reports++;
          if ((lane == 0 ? in_cpl_data0[121] : in_cpl_data1[121]) === 1'b1) last_reports++;
        end
      end
    end

    // the array takes both lanes when ready and completes each micro-op a few edges later
    if (edge_b >= 0 && uop_ready === 1'b1 && uop_valid[0] === 1'b1) begin
      for (int lane = 0; lane < 2; lane++) begin
        if (uop_valid[lane] === 1'b1) begin
          completion_tag.push_back(lane == 0 ? uop_data0[6:0] : uop_data1[6:0]);
          completion_due.push_back(edge_count + COMPLETION_DELAY);
          uops_taken++;
        end
      end
    end
    if (edge_b >= 0) begin
      for (int index = 0; index < 2; index++) begin
        if (ord_rsp_valid[index] === 1'b1) begin
          replies++;
          if (ord_rsp_stall[index] === 1'b1) stalls++;
        end
      end
    end
    edge_count++;
  end

  // completions go out after the falling edge, at most two an edge, with the status known only under a valid,
  // since the block forwards it to the report unchanged
  always @(negedge clk) begin
    cpl_valid = 2'b00;
    cpl_data0 = 'x;
    cpl_data1 = 'x;
    if (completion_due.size() > 0 && completion_due[0] <= edge_count) begin
      cpl_valid[0] = 1'b1;
      cpl_data0 = {89'(edge_count), completion_tag.pop_front()};
      void'(completion_due.pop_front());
      if (completion_due.size() > 0 && completion_due[0] <= edge_count) begin
        cpl_valid[1] = 1'b1;
        cpl_data1 = {~89'(edge_count), completion_tag.pop_front()};
        void'(completion_due.pop_front());
      end
    end
  end

  // stimulus
  logic [31:0] sequence_next = 32'h100;

  function automatic logic [127:0] slot(logic [31:0] instruction, logic [63:0] scalar);
    slot = {sequence_next, scalar, instruction};
    sequence_next++;
  endfunction

  function automatic logic [31:0] outer(int tile, int rows, int columns);
    return {4'd1, 2'd0, 2'(tile), 4'(rows), 4'(columns), 5'd3, 5'd4, 6'd0};
  endfunction

  function automatic logic [31:0] slice(int class_code, int size_log, int vertical, int tile, int index, int governing);
    return {4'(class_code), 2'(size_log), 1'(vertical), 3'(tile), 6'(index), 4'(governing), 5'd7, 7'd0};
  endfunction

  function automatic logic [31:0] config_word(int kind, int target);
    return {4'd8, 4'(kind), 20'd0, 4'(target)};
  endfunction

  task automatic transfer(logic [127:0] word0, logic [127:0] word1, bit two);
    @(negedge clk);
    in_valid = {two, 1'b1};
    in_data0 = word0;
    in_data1 = two ? word1 : 'x;
    do @(posedge clk); while (in_ready !== 1'b1);
    @(negedge clk);
    in_valid = 2'b00;
    in_data0 = 'x;
    in_data1 = 'x;
  endtask

  task automatic request(logic [63:0] address0, logic store0, logic [63:0] address1, logic store1);
    @(negedge clk);
    ord_req_valid = 2'b11;
    ord_req_addr0 = address0;
    ord_req_addr1 = address1;
    ord_req_bytes0 = 7'd8;
    ord_req_bytes1 = 7'd64;
    ord_req_tag0 = sequence_next;
    ord_req_tag1 = sequence_next + 1;
    ord_req_store = {store1, store0};
    sequence_next += 2;
    do @(posedge clk); while (ord_ready !== 1'b1);
    @(negedge clk);
    ord_req_valid = 2'b00;
    ord_req_addr0 = 'x;
    ord_req_addr1 = 'x;
    ord_req_bytes0 = 'x;
    ord_req_bytes1 = 'x;
    ord_req_tag0 = 'x;
    ord_req_tag1 = 'x;
    ord_req_store = 'x;
  endtask

  task automatic barrier_event(bit open, bit close);
    @(negedge clk);
    ord_bar_open = open;
    ord_bar_tag = open ? sequence_next : 'x;
    ord_bar_close = close;
    if (open) sequence_next++;
    do @(posedge clk); while (ord_ready !== 1'b1);
    @(negedge clk);
    ord_bar_open = 1'b0;
    ord_bar_tag = 'x;
    ord_bar_close = 1'b0;
  endtask

  // every input unknown at power-up, then rst_n low for a few edges with the valids low and the data unknown
  initial begin
    // the block's assertions are disabled by its internal reset, which is unknown until edge a + 1
    $assertoff(0, dut);
    rst_n = 1'bx;
    scan_en = 1'bx;
    scan_in = 'x;
    in_valid = 'x;
    in_data0 = 'x;
    in_data1 = 'x;
    ord_req_valid = 'x;
    ord_req_addr0 = 'x;
    ord_req_addr1 = 'x;
    ord_req_bytes0 = 'x;
    ord_req_bytes1 = 'x;
    ord_req_tag0 = 'x;
    ord_req_tag1 = 'x;
    ord_req_store = 'x;
    ord_bar_open = 1'bx;
    ord_bar_tag = 'x;
    ord_bar_close = 1'bx;
    uop_ready = 1'bx;
    repeat (UNKNOWN_EDGES) @(negedge clk);

    rst_n = 1'b0;
    scan_en = 1'b0;
    in_valid = 2'b00;
    ord_req_valid = 2'b00;
    ord_bar_open = 1'b0;
    ord_bar_close = 1'b0;
    uop_ready = 1'b0;
    repeat (2) @(negedge clk);
    $asserton(0, dut);
    repeat (RESET_EDGES - 2) @(negedge clk);
    rst_n = 1'b1;

    // a little traffic, with the east port held back at first
    transfer(slot(config_word(0, 1), 64'hf0f0_0ff0_3c3c_a5a5), slot(config_word(1, 0), 64'h0000_0000_0000_0155), 1);
    transfer(slot(outer(1, 4'b0001, 4'b0000), 64'd0), slot(slice(2, 2, 0, 0, 3, 1), 64'd0), 1);
    request(64'h1000, 1'b0, 64'h1040, 1'b1);
    transfer(slot(slice(4, 0, 0, 0, 5, 0), 64'h1000), 'x, 0);
    barrier_event(1, 0);
    transfer(slot(slice(5, 3, 1, 2, 1, 1), 64'h1040), slot(slice(3, 1, 0, 1, 9, 1), 64'd0), 1);
    transfer(slot(slice(4, 2, 1, 3, 7, 1), 64'h1080), 'x, 0);
    repeat (6) @(negedge clk);
    uop_ready = 1'b1;
    request(64'h1080, 1'b1, 64'h2000, 1'b0);
    repeat (20) @(negedge clk);
    barrier_event(0, 1);
    while (edge_count < edge_b + RUN_EDGES) begin
      @(negedge clk);
      uop_ready = (edge_count % 5) != 0;
    end

    $display("reset: edge a %0d, edge b %0d; outputs checked at %0d edges from edge a+2", edge_a, edge_b, checked_edges);
    $display("traffic: %0d micro-ops taken of %0d, %0d replies (%0d stalls), %0d reports of %0d (%0d with last)",
             uops_taken, EXPECTED_UOPS, replies, stalls, reports, EXPECTED_REPORTS, last_reports);
    $display("unknown control outputs at %0d edges, unknown micro-op or report data under a valid at %0d edges",
             unknown_controls, unknown_data);
    if (uops_taken < EXPECTED_UOPS || replies < EXPECTED_REPLIES || reports < EXPECTED_REPORTS) begin
      $error("too little traffic to judge");
    end
    if (unknown_controls == 0 && unknown_data == 0 && uops_taken >= EXPECTED_UOPS && replies >= EXPECTED_REPLIES
        && reports >= EXPECTED_REPORTS) begin
      $display("xcheck: pass");
    end else begin
      $error("xcheck: FAIL");
    end
    $finish;
  end

endmodule
