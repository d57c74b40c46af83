module seq_issue #(
  parameter int ORDER_DEPTH = 8,
  parameter int EGRESS_CREDITS = 5
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  input  logic [1:0]             dec_valid,
  // the tag field of dec_uop0 and dec_uop1 arrives as zero and is replaced at issue
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [179:0]           dec_uop0,
  input  logic [179:0]           dec_uop1,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]            dec_sequence,
  input  logic [4:0]             dec_order_index,
  output logic                   dec_ready,
  input  logic [ORDER_DEPTH-1:0] order_ready,
  input  logic                   single,

  output logic                   look_valid,
  output logic                   look_pair,
  output logic [2:0]             look_class,
  output logic [1:0]             look_size,
  output logic [2:0]             look_tile,
  output logic                   look_vertical,
  output logic [5:0]             look_slice,
  output logic [63:0]            look_mask,
  output logic [2:0]             look_pair_tile,
  output logic                   look_hold,
  output logic                   issue_fire,
  input  logic                   hazard_clear,

  output logic                   next_valid,
  output logic [2:0]             next_class,
  output logic [1:0]             next_size,
  output logic [2:0]             next_tile,
  output logic                   next_vertical,
  output logic [5:0]             next_slice,
  output logic                   next_pair,
  output logic [2:0]             next_pair_tile,

  input  logic [5:0]             flight_read_index0,
  input  logic [5:0]             flight_read_index1,
  output logic [1:0]             flight_valid,
  output logic [1:0]             flight_wrap,
  output logic [2:0]             flight_class0,
  output logic [2:0]             flight_class1,
  output logic [1:0]             flight_size0,
  output logic [1:0]             flight_size1,
  output logic [2:0]             flight_tile0,
  output logic [2:0]             flight_tile1,
  output logic [1:0]             flight_vertical,
  output logic [5:0]             flight_slice0,
  output logic [5:0]             flight_slice1,
  output logic [7:0]             flight_segments0,
  output logic [7:0]             flight_segments1,
  output logic [4:0]             flight_order0,
  output logic [4:0]             flight_order1,
  output logic [31:0]            flight_sequence0,
  output logic [31:0]            flight_sequence1,
  output logic [1:0]             flight_last,
  output logic                   flight_empty,

  input  logic [1:0]             free_valid,
  input  logic [5:0]             free_index0,
  input  logic [5:0]             free_index1,

  output logic [1:0]             issue_valid,
  output logic [179:0]           issue_uop0,
  output logic [179:0]           issue_uop1,
  input  logic                   credit_return
);

  localparam int CREDIT_WIDTH = $clog2(EGRESS_CREDITS + 1);

  // skid register, so that dec_ready comes from a flop
  logic [1:0]   skid_valid;
  logic [179:7] skid_uop0;
  logic [179:7] skid_uop1;
  logic [31:0]  skid_sequence;
  logic [4:0]   skid_order;

  // lookup stage register. The micro-op words are held as complements, so that the issue register, the lookup
  // fields and the in-flight table take their flop outputs without inverters.
  logic [1:0]   stage_valid;
  logic [179:7] stage_uop0_n;
  logic [179:7] stage_uop1_n;
  logic [179:7] stage_uop0;
  logic [179:7] stage_uop1;
  logic [31:0]  stage_sequence;
  logic [4:0]   stage_order;
  logic         split;
  logic         issue_pair;

  logic         look_accept;
  logic         dec_take;

  assign dec_ready = !skid_valid[0];
  assign dec_take = dec_valid[0] && dec_ready;

  // candidate for the lookup stage
  logic [179:7] candidate_uop0;
  logic [179:7] candidate_uop1;
  logic [1:0]   candidate_valid;
  logic [31:0]  candidate_sequence;
  logic [4:0]   candidate_order;

  always_comb begin
    if (skid_valid[0]) begin
      candidate_valid = skid_valid;
      candidate_uop0 = skid_uop0;
      candidate_uop1 = skid_uop1;
      candidate_sequence = skid_sequence;
      candidate_order = skid_order;
    end else begin
      candidate_valid = dec_valid[0] ? dec_valid : 2'b00;
      candidate_uop0 = dec_uop0[179:7];
      candidate_uop1 = dec_uop1[179:7];
      candidate_sequence = dec_sequence;
      candidate_order = dec_order_index;
    end
  end

  // the lookup fields have their own copy of the skid valid bit, apart from the fan-out of the candidate words
  logic skid_lookup;

  always_comb begin
    if (skid_lookup) begin
      next_valid = skid_valid[0];
      next_pair = skid_valid[1];
      next_class = skid_uop0[9:7];
      next_size = skid_uop0[13:12];
      next_tile = skid_uop0[16:14];
      next_vertical = skid_uop0[17];
      next_slice = skid_uop0[23:18];
      next_pair_tile = skid_uop1[16:14];
    end else begin
      next_valid = dec_valid[0];
      next_pair = dec_valid[0] && dec_valid[1];
      next_class = dec_uop0[9:7];
      next_size = dec_uop0[13:12];
      next_tile = dec_uop0[16:14];
      next_vertical = dec_uop0[17];
      next_slice = dec_uop0[23:18];
      next_pair_tile = dec_uop1[16:14];
    end
  end

  // lookup stage fields
  assign look_valid = stage_valid[0];
  assign look_pair = issue_pair;
  assign look_class = stage_uop0[9:7];
  assign look_size = stage_uop0[13:12];
  assign look_tile = stage_uop0[16:14];
  assign look_vertical = stage_uop0[17];
  assign look_slice = stage_uop0[23:18];
  assign look_pair_tile = stage_uop1[16:14];

  // hazard footprint. An LD1 sets the inactive elements of its slice to zero, so it writes the whole slice: every byte
  // of the row of a horizontal slice, every row of the tile of a vertical one. The micro-op's mask, which the array
  // takes, gives the active elements alone; every other class's footprint is its mask
  logic [63:0] slice_whole;
  logic [63:0] hazard_mask;

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      case (stage_uop0[13:12])
        2'd0: slice_whole[b] = 1'b1;
        2'd1: slice_whole[b] = !stage_uop0[17] || 3'(b & 1) == stage_uop0[16:14];
        2'd2: slice_whole[b] = !stage_uop0[17] || 3'(b & 3) == stage_uop0[16:14];
        default: slice_whole[b] = !stage_uop0[17] || 3'(b & 7) == stage_uop0[16:14];
      endcase
    end
  end

  assign hazard_mask = (stage_uop0[9:7] == 3'd4) ? slice_whole : stage_uop0[113:50];
  assign look_mask = hazard_mask;

  // tags and in-flight table
  logic [6:0]  next_tag;
  logic [6:0]  pair_tag;
  logic [63:0] entry_valid;
  logic [63:0] entry_wrap;
  logic [2:0]  entry_class [64];
  logic [1:0]  entry_size [64];
  logic [2:0]  entry_tile [64];
  logic        entry_vertical [64];
  logic [5:0]  entry_slice [64];
  logic [7:0]  entry_segments [64];
  logic [4:0]  entry_order [64];
  logic [1:0]  entry_group [64];
  logic [31:0] entry_sequence [64];
  logic [63:0] entry_valid_above;

  assign pair_tag = next_tag + 7'd1;

  // the entry above each one, so that the pair's entry is read without an adder
  assign entry_valid_above = {entry_valid[0], entry_valid[63:1]};

  // issue decision. A pair whose second tag is still in flight, or any pair while single issue is set, issues lane 0
  // alone, and its second micro-op stays in the lookup stage as a single one.
  logic                    pair_busy;
  logic                    pair_alone;
  logic                    tags_free;
  logic                    order_clear;
  logic                    stage_memory;
  logic [CREDIT_WIDTH-1:0] credit_count;
  logic                    credit_available;

  assign pair_busy = entry_valid_above[next_tag[5:0]];
  assign pair_alone = pair_busy || single;
  assign split = stage_valid[1] && pair_alone;
  assign issue_pair = stage_valid[1] && !pair_alone;
  assign tags_free = !entry_valid[next_tag[5:0]];
  assign stage_memory = (look_class == 3'd4) || (look_class == 3'd5);
  assign credit_available = credit_count != '0;

  always_comb begin
    order_clear = 1'b0;
    for (int i = 0; i < ORDER_DEPTH; i++) begin
      if (stage_order == 5'(i)) begin
        order_clear = order_ready[i];
      end
    end
    if (!stage_memory) begin
      order_clear = 1'b1;
    end
  end

  assign issue_fire = stage_valid[0] && hazard_clear && tags_free && credit_available && order_clear;
  // a split pair keeps its second micro-op in the lookup stage, so the scoreboard sees it held as a single one
  assign look_hold = stage_valid[0] && !(issue_fire && !split);
  assign look_accept = !look_hold;

  // skid and lookup stage update. The second micro-op, sequence and order have a gate of their own, which
  // stays closed when a pair splits, so that they hold without a multiplexer.
  logic skid_clock;
  logic stage_clock;
  logic stage_upper_clock;
  logic skid_load;
  logic stage_load;
  logic stage_upper_load;

  assign skid_load = !skid_valid[0] && dec_valid[0];
  assign stage_load = (issue_fire && (split || candidate_valid[0])) || (!stage_valid[0] && candidate_valid[0]);
  assign stage_upper_load = look_accept && candidate_valid[0];

  seq_clock_gate skid_gate (
    .clk        (clk),
    .enable     (skid_load),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (skid_clock)
  );

  seq_clock_gate stage_gate (
    .clk        (clk),
    .enable     (stage_load),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (stage_clock)
  );

  seq_clock_gate stage_upper_gate (
    .clk        (clk),
    .enable     (stage_upper_load),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (stage_upper_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_uop0 <= dec_uop0[179:7];
    skid_uop1 <= dec_uop1[179:7];
    skid_sequence <= dec_sequence;
    skid_order <= dec_order_index;
  end

  always_ff @(posedge stage_clock) begin
    if (split) begin
      stage_uop0_n <= stage_uop1_n;
    end else begin
      stage_uop0_n <= ~candidate_uop0;
    end
  end

  always_ff @(posedge stage_upper_clock) begin
    stage_uop1_n <= ~candidate_uop1;
    stage_sequence <= candidate_sequence;
    stage_order <= candidate_order;
  end

  assign stage_uop0 = ~stage_uop0_n;
  assign stage_uop1 = ~stage_uop1_n;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= '0;
      skid_lookup <= 1'b0;
      stage_valid <= '0;
    end else begin
      if (issue_fire && split) begin
        stage_valid <= 2'b01;
      end else if (look_accept) begin
        stage_valid <= candidate_valid;
      end
      if (skid_valid[0] && look_accept) begin
        skid_valid <= '0;
        skid_lookup <= 1'b0;
      end else if (dec_take && !look_accept) begin
        skid_valid <= dec_valid;
        skid_lookup <= 1'b1;
      end
    end
  end

  // tag counter and credits
  always_ff @(posedge clk) begin
    if (reset) begin
      next_tag <= '0;
      credit_count <= CREDIT_WIDTH'(EGRESS_CREDITS);
    end else begin
      if (issue_fire) begin
        next_tag <= next_tag + (issue_pair ? 7'd2 : 7'd1);
      end
      if (issue_fire && !credit_return) begin
        credit_count <= credit_count - 1'b1;
      end else if (credit_return && !issue_fire) begin
        credit_count <= credit_count + 1'b1;
      end
    end
  end

  // in-flight entries. The fields of the free entries at next_tag and pair_tag are written whenever the lookup
  // stage is valid, pair or not, and only the valid bit waits for the decision. Completions use the fields of a valid
  // entry alone, and an allocation writes them on the edge that sets its valid bit.
  logic [63:0] tag_entry;
  logic [63:0] pair_entry;
  logic [63:0] allocate_lane0;
  logic [63:0] allocate_lane1;
  logic [63:0] free_entry;
  logic [63:0] entry_write;
  logic [7:0]  stage_segments;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      stage_segments[s] = |hazard_mask[8*s +: 8];
    end
    for (int e = 0; e < 64; e++) begin
      tag_entry[e] = next_tag[5:0] == 6'(e);
      free_entry[e] = (free_valid[0] && free_index0 == 6'(e)) || (free_valid[1] && free_index1 == 6'(e));
    end
  end

  // the decode of pair_tag is that of next_tag turned by one entry, which keeps the adder out of the gate enables
  assign pair_entry = {tag_entry[62:0], tag_entry[63]};
  assign allocate_lane0 = tag_entry;
  assign allocate_lane1 = issue_pair ? pair_entry : '0;
  assign entry_write = stage_valid[0] ? (tag_entry | pair_entry) & ~entry_valid : '0;

  // write buses by tag parity, bus 0 for even entries and bus 1 for odd ones
  logic        write_wrap [2];
  logic [2:0]  write_class [2];
  logic [1:0]  write_size [2];
  logic [2:0]  write_tile [2];
  logic        write_vertical [2];
  logic [5:0]  write_slice [2];
  logic [7:0]  write_segments [2];
  logic [4:0]  write_order [2];
  logic [1:0]  write_group [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (next_tag[0] == 1'(b)) begin
        write_wrap[b] = next_tag[6];
        write_class[b] = stage_uop0[9:7];
        write_size[b] = stage_uop0[13:12];
        write_tile[b] = stage_uop0[16:14];
        write_vertical[b] = stage_uop0[17];
        write_slice[b] = stage_uop0[23:18];
        write_segments[b] = stage_segments;
        write_order[b] = stage_order;
        write_group[b] = stage_uop0[179:178];
      end else begin
        write_wrap[b] = pair_tag[6];
        write_class[b] = stage_uop1[9:7];
        write_size[b] = stage_uop1[13:12];
        write_tile[b] = stage_uop1[16:14];
        write_vertical[b] = stage_uop1[17];
        write_slice[b] = stage_uop1[23:18];
        write_segments[b] = '0;
        write_order[b] = '0;
        write_group[b] = stage_uop1[179:178];
      end
    end
  end

  for (genvar e = 0; e < 64; e++) begin : entry
    logic        write_clock;
    logic        held_wrap;
    logic [2:0]  held_class;
    logic [1:0]  held_size;
    logic [2:0]  held_tile;
    logic        held_vertical;
    logic [5:0]  held_slice;
    logic [7:0]  held_segments;
    logic [4:0]  held_order;
    logic [1:0]  held_group;
    logic [31:0] held_sequence;

    seq_clock_gate write_gate (
      .clk        (clk),
      .enable     (entry_write[e]),
      .reset      (reset),
      .test_enable(scan_en),
      .gated_clk  (write_clock)
    );

    always_ff @(posedge write_clock) begin
      held_wrap <= write_wrap[e % 2];
      held_class <= write_class[e % 2];
      held_size <= write_size[e % 2];
      held_tile <= write_tile[e % 2];
      held_vertical <= write_vertical[e % 2];
      held_slice <= write_slice[e % 2];
      held_segments <= write_segments[e % 2];
      held_order <= write_order[e % 2];
      held_group <= write_group[e % 2];
      held_sequence <= stage_sequence;
    end

    assign entry_wrap[e] = held_wrap;
    assign entry_class[e] = held_class;
    assign entry_size[e] = held_size;
    assign entry_tile[e] = held_tile;
    assign entry_vertical[e] = held_vertical;
    assign entry_slice[e] = held_slice;
    assign entry_segments[e] = held_segments;
    assign entry_order[e] = held_order;
    assign entry_group[e] = held_group;
    assign entry_sequence[e] = held_sequence;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else begin
      for (int e = 0; e < 64; e++) begin
        if (issue_fire && (allocate_lane0[e] || allocate_lane1[e])) begin
          entry_valid[e] <= 1'b1;
        end else if (free_entry[e]) begin
          entry_valid[e] <= 1'b0;
        end
      end
    end
  end

  assign flight_empty = entry_valid == '0;

  // in-flight read ports for completions
  assign flight_valid[0] = entry_valid[flight_read_index0];
  assign flight_valid[1] = entry_valid[flight_read_index1];
  assign flight_wrap[0] = entry_wrap[flight_read_index0];
  assign flight_wrap[1] = entry_wrap[flight_read_index1];
  assign flight_class0 = entry_class[flight_read_index0];
  assign flight_class1 = entry_class[flight_read_index1];
  assign flight_size0 = entry_size[flight_read_index0];
  assign flight_size1 = entry_size[flight_read_index1];
  assign flight_tile0 = entry_tile[flight_read_index0];
  assign flight_tile1 = entry_tile[flight_read_index1];
  assign flight_vertical[0] = entry_vertical[flight_read_index0];
  assign flight_vertical[1] = entry_vertical[flight_read_index1];
  assign flight_slice0 = entry_slice[flight_read_index0];
  assign flight_slice1 = entry_slice[flight_read_index1];
  assign flight_segments0 = entry_segments[flight_read_index0];
  assign flight_segments1 = entry_segments[flight_read_index1];
  assign flight_order0 = entry_order[flight_read_index0];
  assign flight_order1 = entry_order[flight_read_index1];
  assign flight_sequence0 = entry_sequence[flight_read_index0];
  assign flight_sequence1 = entry_sequence[flight_read_index1];

  // outstanding micro-ops of each outer product, less one, kept at the full tag of its first micro-op, which every
  // completion finds from its own tag and row group. A slot is taken again 128 tags later, when all four micro-ops
  // have completed, since each had to complete before the tag 64 above it was allocated.
  logic [1:0]   count_left [128];
  logic         count_start;
  logic [127:0] count_allocate;
  logic [1:0]   count_step;
  logic [6:0]   count_base0;
  logic [6:0]   count_base1;
  logic [1:0]   count_read0;
  logic [1:0]   count_read1;
  logic         count_pair;
  logic [1:0]   count_next0;
  logic [1:0]   count_next1;
  logic         count_end0;
  logic         count_end1;
  logic [127:0] count_hit0;
  logic [127:0] count_hit1;
  logic         count_clock;

  assign count_start = stage_uop0[9:7] == 3'd1 && stage_uop0[179:178] == 2'd0;

  assign count_step[0] = free_valid[0] && flight_class0 == 3'd1;
  assign count_step[1] = free_valid[1] && flight_class1 == 3'd1;
  assign count_base0 = {flight_wrap[0], flight_read_index0} - 7'(entry_group[flight_read_index0]);
  assign count_base1 = {flight_wrap[1], flight_read_index1} - 7'(entry_group[flight_read_index1]);
  assign count_read0 = count_left[count_base0];
  assign count_read1 = count_left[count_base1];

  // both lanes on one outer product take two at once, and only lane 1 can end it
  assign count_pair = count_step == 2'b11 && count_base0 == count_base1;
  assign count_next0 = count_read0 - 2'd1;
  assign count_next1 = count_read1 - (count_pair ? 2'd2 : 2'd1);
  assign count_end0 = !count_pair && count_read0 == 2'd0;
  assign count_end1 = count_pair ? count_read1 == 2'd1 : count_read1 == 2'd0;

  assign flight_last[0] = flight_class0 != 3'd1 || count_end0;
  assign flight_last[1] = flight_class1 != 3'd1 || count_end1;

  always_comb begin
    for (int e = 0; e < 128; e++) begin
      count_allocate[e] = issue_fire && count_start && next_tag == 7'(e);
      count_hit0[e] = count_step[0] && count_base0 == 7'(e);
      count_hit1[e] = count_step[1] && count_base1 == 7'(e);
    end
  end

  seq_clock_gate count_gate (
    .clk        (clk),
    .enable     ((issue_fire && count_start) || count_step != 2'b00),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (count_clock)
  );

  // in a pair, lane 1 writes the slot with both steps taken
  always_ff @(posedge count_clock) begin
    for (int e = 0; e < 128; e++) begin
      if (count_allocate[e]) begin
        count_left[e] <= 2'd3;
      end else if (count_hit1[e]) begin
        count_left[e] <= count_next1;
      end else if (count_hit0[e]) begin
        count_left[e] <= count_next0;
      end
    end
  end

  // issue register
  logic issue_clock;

  seq_clock_gate issue_gate (
    .clk        (clk),
    .enable     (stage_valid[0]),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (issue_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_uop0 <= {stage_uop0[179:7], next_tag};
    issue_uop1 <= {stage_uop1[179:7], pair_tag};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= issue_fire ? {issue_pair, 1'b1} : 2'b00;
    end
  end

  // invariants
  pair_is_outer_product : assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    stage_valid[1] |-> (stage_valid[0] && stage_uop0[9:7] == 3'd1 && stage_uop1[9:7] == 3'd1)
  );

  allocate_free_entry : assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    issue_fire |-> ((entry_valid & (allocate_lane0 | allocate_lane1)) == '0)
  );

  allocate_written : assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    issue_fire |-> (((allocate_lane0 | allocate_lane1) & ~entry_write) == '0)
  );

  free_valid_entry : assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    ((free_entry & ~entry_valid) == '0)
  );

  skid_copy : assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    skid_lookup == skid_valid[0]
  );

  // the outer product that last used a slot has no micro-op in flight when the slot is taken again
  logic [6:0] count_older [3];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      count_older[j] = next_tag + 7'(j + 1);
    end
  end

  count_slot_free : assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    (issue_fire && count_start) |->
      !(entry_valid[count_older[0][5:0]] && entry_wrap[count_older[0][5:0]] == count_older[0][6]) &&
      !(entry_valid[count_older[1][5:0]] && entry_wrap[count_older[1][5:0]] == count_older[1][6]) &&
      !(entry_valid[count_older[2][5:0]] && entry_wrap[count_older[2][5:0]] == count_older[2][6])
  );

  count_no_overlap : assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    (count_allocate & (count_hit0 | count_hit1)) == '0
  );

  count_pair_room : assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    count_pair |-> count_read1 != 2'd0
  );

  credit_bound : assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    credit_count <= CREDIT_WIDTH'(EGRESS_CREDITS)
  );

endmodule
