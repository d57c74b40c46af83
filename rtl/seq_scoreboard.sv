module seq_scoreboard (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        look_valid,
  input  logic        look_pair,
  input  logic [2:0]  look_class,
  input  logic [1:0]  look_size,
  input  logic [2:0]  look_tile,
  input  logic        look_vertical,
  input  logic [5:0]  look_slice,
  input  logic [63:0] look_mask,
  input  logic [2:0]  look_pair_tile,
  input  logic        look_hold,
  input  logic        issue_fire,
  output logic        hazard_clear,

  input  logic        next_valid,
  input  logic [2:0]  next_class,
  input  logic [1:0]  next_size,
  input  logic [2:0]  next_tile,
  input  logic        next_vertical,
  input  logic [5:0]  next_slice,
  input  logic        next_pair,
  input  logic [2:0]  next_pair_tile,

  input  logic [1:0]  done_valid,
  input  logic [2:0]  done_class0,
  input  logic [2:0]  done_class1,
  input  logic [1:0]  done_size0,
  input  logic [1:0]  done_size1,
  input  logic [2:0]  done_tile0,
  input  logic [2:0]  done_tile1,
  input  logic [1:0]  done_vertical,
  input  logic [5:0]  done_slice0,
  input  logic [5:0]  done_slice1,
  input  logic [7:0]  done_segments0,
  input  logic [7:0]  done_segments1,

  input  logic        flight_empty
);

  localparam int QUEUE_DEPTH = 32;
  localparam int SLICE_LIMIT = 32;

  // word address, the ZA row of a horizontal slice or the first byte column of a vertical one
  function automatic logic [5:0] word_address(
    input logic       vertical,
    input logic [1:0] size,
    input logic [2:0] tile,
    input logic [5:0] slice
  );
    logic [5:0] column;
    logic [5:0] tile_low;
    column = slice << size;
    tile_low = {3'b000, tile} & ~(6'b111111 << size);
    return vertical ? column : (column | tile_low);
  endfunction

  // 64-bit tiles (ZA row mod 8) that a micro-op touches
  function automatic logic [7:0] tile_set(
    input logic       outer,
    input logic       vertical,
    input logic [1:0] size,
    input logic [2:0] tile,
    input logic [2:0] slice_low
  );
    logic [2:0] row_tile;
    logic [7:0] tiles;
    row_tile = (slice_low << size) | (tile & ~(3'b111 << size));
    if (outer) begin
      tiles = 8'b0001_0001 << tile[1:0];
    end else if (!vertical) begin
      tiles = 8'b0000_0001 << row_tile;
    end else begin
      case (size)
        2'd0:    tiles = 8'b1111_1111;
        2'd1:    tiles = 8'b0101_0101 << tile[0];
        2'd2:    tiles = 8'b0001_0001 << tile[1:0];
        default: tiles = 8'b0000_0001 << tile;
      endcase
    end
    return tiles;
  endfunction

  function automatic logic is_outer(input logic [2:0] class_code);
    return class_code == 3'd1;
  endfunction

  function automatic logic is_slice(input logic [2:0] class_code);
    return (class_code >= 3'd2) && (class_code <= 3'd5);
  endfunction

  function automatic logic is_write(input logic [2:0] class_code);
    return (class_code == 3'd2) || (class_code == 3'd4);
  endfunction

  // lookup stage decode
  logic       look_outer;
  logic       look_is_slice;
  logic       look_write;
  logic [5:0] look_address;
  logic [7:0] look_set;
  logic [7:0] pair_set;
  logic [7:0] look_segments;
  logic [3:0] look_size_select;

  assign look_outer = look_valid && is_outer(look_class);
  assign look_is_slice = look_valid && is_slice(look_class);
  assign look_write = is_write(look_class);
  assign look_address = word_address(look_vertical, look_size, look_tile, look_slice);
  assign look_set = tile_set(look_outer, look_vertical, look_size, look_tile, look_slice[2:0]);
  assign pair_set = tile_set(1'b1, 1'b0, 2'd2, look_pair_tile, 3'd0);
  assign look_size_select = 4'b0001 << look_size;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      look_segments[s] = |look_mask[8*s +: 8];
    end
  end

  // next lookup decode
  logic [5:0] next_address;
  logic [1:0] next_wants;
  logic [1:0] look_wants;

  assign next_address = word_address(next_vertical, next_size, next_tile, next_slice);
  assign next_wants[0] = next_valid && is_slice(next_class) && !next_vertical;
  assign next_wants[1] = next_valid && is_slice(next_class) && next_vertical;
  assign look_wants[0] = look_is_slice && !look_vertical;
  assign look_wants[1] = look_is_slice && look_vertical;

  // release decode
  logic [1:0] done_is_slice;
  logic [1:0] done_write;
  logic [7:0] done_set [2];
  logic [5:0] done_address [2];

  assign done_is_slice[0] = done_valid[0] && is_slice(done_class0);
  assign done_is_slice[1] = done_valid[1] && is_slice(done_class1);
  assign done_write[0] = is_write(done_class0);
  assign done_write[1] = is_write(done_class1);
  assign done_set[0] = tile_set(is_outer(done_class0), done_vertical[0], done_size0, done_tile0, done_slice0[2:0]);
  assign done_set[1] = tile_set(is_outer(done_class1), done_vertical[1], done_size1, done_tile1, done_slice1[2:0]);
  assign done_address[0] = word_address(done_vertical[0], done_size0, done_tile0, done_slice0);
  assign done_address[1] = word_address(done_vertical[1], done_size1, done_tile1, done_slice1);

  // tile hazard of one micro-op group against the per-tile busy flags (column flags indexed 8 * size + tile)
  function automatic logic tile_conflict(
    input logic        slice,
    input logic        vertical,
    input logic        write,
    input logic [1:0]  size,
    input logic [7:0]  tiles,
    input logic        pair,
    input logic [7:0]  pair_tiles,
    input logic [7:0]  product_busy,
    input logic [7:0]  row_write_busy,
    input logic [7:0]  row_read_busy,
    input logic [31:0] column_write_busy,
    input logic [31:0] column_read_busy
  );
    logic [7:0] column_write_any;
    logic [7:0] column_read_any;
    logic [7:0] column_write_other;
    logic [7:0] column_read_other;
    logic [7:0] slice_busy;
    logic [7:0] blockers;
    column_write_any = '0;
    column_read_any = '0;
    column_write_other = '0;
    column_read_other = '0;
    for (int e = 0; e < 4; e++) begin
      column_write_any = column_write_any | column_write_busy[8*e +: 8];
      column_read_any = column_read_any | column_read_busy[8*e +: 8];
      if (size != 2'(e)) begin
        column_write_other = column_write_other | column_write_busy[8*e +: 8];
        column_read_other = column_read_other | column_read_busy[8*e +: 8];
      end
    end
    slice_busy = row_write_busy | row_read_busy | column_write_any | column_read_any;
    if (!slice) begin
      blockers = slice_busy;
    end else if (!vertical && write) begin
      blockers = product_busy | column_write_any | column_read_any;
    end else if (!vertical) begin
      blockers = product_busy | column_write_any;
    end else if (write) begin
      blockers = product_busy | row_write_busy | row_read_busy | column_write_other | column_read_other;
    end else begin
      blockers = product_busy | row_write_busy | column_write_other;
    end
    return (|(tiles & blockers)) || (pair && (|(pair_tiles & slice_busy)));
  endfunction

  // next micro-op decode
  logic       next_outer;
  logic       next_is_slice;
  logic [7:0] next_set;
  logic [7:0] next_pair_set;

  assign next_outer = is_outer(next_class);
  assign next_is_slice = is_slice(next_class);
  assign next_set = tile_set(next_outer, next_vertical, next_size, next_tile, next_slice[2:0]);
  assign next_pair_set = tile_set(1'b1, 1'b0, 2'd2, next_pair_tile, 3'd0);

  // issued micro-op, added to the counts one edge after issue so that no adder waits for issue_fire
  logic       issued;
  logic       issued_outer;
  logic       issued_pair;
  logic       issued_vertical;
  logic       issued_write;
  logic [3:0] issued_size_select;
  logic [7:0] issued_set;
  logic [7:0] issued_pair_set;
  logic       issued_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      issued <= 1'b0;
    end else begin
      issued <= issue_fire;
    end
  end

  seq_clock_gate issued_gate (
    .clk        (clk),
    .enable     (look_valid),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (issued_clock)
  );

  always_ff @(posedge issued_clock) begin
    issued_outer <= look_outer;
    issued_pair <= look_pair;
    issued_vertical <= look_vertical;
    issued_write <= look_write;
    issued_size_select <= look_size_select;
    issued_set <= look_set;
    issued_pair_set <= pair_set;
  end

  // released micro-ops, decoded and registered ahead of the count arithmetic, each lane behind its own gate
  logic [1:0] retire_valid;
  logic       retire_outer [2];
  logic       retire_vertical [2];
  logic       retire_write [2];
  logic [3:0] retire_size_select [2];
  logic [7:0] retire_set [2];
  logic [2:0] done_class [2];
  logic [1:0] done_size [2];

  assign done_class[0] = done_class0;
  assign done_class[1] = done_class1;
  assign done_size[0] = done_size0;
  assign done_size[1] = done_size1;

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_valid <= '0;
    end else begin
      retire_valid <= done_valid;
    end
  end

  for (genvar l = 0; l < 2; l++) begin : retire_lane
    logic       lane_clock;
    logic       outer;
    logic       vertical;
    logic       write;
    logic [3:0] size_select;
    logic [7:0] set;

    seq_clock_gate retire_gate (
      .clk        (clk),
      .enable     (done_valid[l]),
      .reset      (reset),
      .test_enable(scan_en),
      .gated_clk  (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      outer <= is_outer(done_class[l]);
      vertical <= done_vertical[l];
      write <= done_write[l];
      size_select <= 4'b0001 << done_size[l];
      set <= done_set[l];
    end

    assign retire_outer[l] = outer;
    assign retire_vertical[l] = vertical;
    assign retire_write[l] = write;
    assign retire_size_select[l] = size_select;
    assign retire_set[l] = set;
  end

  // count kind of the issued and the released micro-ops
  logic       issued_product;
  logic       issued_row_write;
  logic       issued_row_read;
  logic [3:0] issued_column_write;
  logic [3:0] issued_column_read;
  logic       retire_product [2];
  logic       retire_row_write [2];
  logic       retire_row_read [2];
  logic [3:0] retire_column_write [2];
  logic [3:0] retire_column_read [2];

  assign issued_product = issued && issued_outer;
  assign issued_row_write = issued && !issued_outer && !issued_vertical && issued_write;
  assign issued_row_read = issued && !issued_outer && !issued_vertical && !issued_write;
  assign issued_column_write = {4{issued && !issued_outer && issued_vertical && issued_write}} & issued_size_select;
  assign issued_column_read = {4{issued && !issued_outer && issued_vertical && !issued_write}} & issued_size_select;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      retire_product[l] = retire_valid[l] && retire_outer[l];
      retire_row_write[l] = retire_valid[l] && !retire_outer[l] && !retire_vertical[l] && retire_write[l];
      retire_row_read[l] = retire_valid[l] && !retire_outer[l] && !retire_vertical[l] && !retire_write[l];
      retire_column_write[l] = {4{retire_valid[l] && !retire_outer[l] && retire_vertical[l] && retire_write[l]}}
                             & retire_size_select[l];
      retire_column_read[l] = {4{retire_valid[l] && !retire_outer[l] && retire_vertical[l] && !retire_write[l]}}
                            & retire_size_select[l];
    end
  end

  // per-tile counts
  logic [6:0] product_count [8];
  logic [5:0] row_write_count [8];
  logic [5:0] row_read_count [8];
  logic [5:0] column_write_count [8][4];
  logic [5:0] column_read_count [8][4];

  logic [6:0] product_count_next [8];
  logic [5:0] row_write_count_next [8];
  logic [5:0] row_read_count_next [8];
  logic [5:0] column_write_count_next [8][4];
  logic [5:0] column_read_count_next [8][4];

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      logic [1:0] product_add;
      logic [1:0] product_sub;
      logic [1:0] row_write_sub;
      logic [1:0] row_read_sub;
      product_add = 2'(issued_product && issued_set[t]) + 2'(issued_product && issued_pair && issued_pair_set[t]);
      product_sub = 2'(retire_product[0] && retire_set[0][t]) + 2'(retire_product[1] && retire_set[1][t]);
      row_write_sub = 2'(retire_row_write[0] && retire_set[0][t]) + 2'(retire_row_write[1] && retire_set[1][t]);
      row_read_sub = 2'(retire_row_read[0] && retire_set[0][t]) + 2'(retire_row_read[1] && retire_set[1][t]);
      product_count_next[t] = product_count[t] + 7'(product_add) - 7'(product_sub);
      row_write_count_next[t] = row_write_count[t] + 6'(issued_row_write && issued_set[t]) - 6'(row_write_sub);
      row_read_count_next[t] = row_read_count[t] + 6'(issued_row_read && issued_set[t]) - 6'(row_read_sub);
      for (int e = 0; e < 4; e++) begin
        logic [1:0] column_write_sub;
        logic [1:0] column_read_sub;
        column_write_sub = 2'(retire_column_write[0][e] && retire_set[0][t])
                         + 2'(retire_column_write[1][e] && retire_set[1][t]);
        column_read_sub = 2'(retire_column_read[0][e] && retire_set[0][t])
                        + 2'(retire_column_read[1][e] && retire_set[1][t]);
        column_write_count_next[t][e] = column_write_count[t][e] + 6'(issued_column_write[e] && issued_set[t])
                                      - 6'(column_write_sub);
        column_read_count_next[t][e] = column_read_count[t][e] + 6'(issued_column_read[e] && issued_set[t])
                                     - 6'(column_read_sub);
      end
    end
  end

  // one gate for each kind of count, opened by an issue or a release of that kind, since an outer product
  // steps only the product counts
  logic product_clock;
  logic row_write_clock;
  logic row_read_clock;

  seq_clock_gate product_gate (
    .clk        (clk),
    .enable     (issued_product || retire_product[0] || retire_product[1]),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (product_clock)
  );

  seq_clock_gate row_write_gate (
    .clk        (clk),
    .enable     (issued_row_write || retire_row_write[0] || retire_row_write[1]),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (row_write_clock)
  );

  seq_clock_gate row_read_gate (
    .clk        (clk),
    .enable     (issued_row_read || retire_row_read[0] || retire_row_read[1]),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (row_read_clock)
  );

  always_ff @(posedge product_clock) begin
    for (int t = 0; t < 8; t++) begin
      if (reset) begin
        product_count[t] <= '0;
      end else begin
        product_count[t] <= product_count_next[t];
      end
    end
  end

  always_ff @(posedge row_write_clock) begin
    for (int t = 0; t < 8; t++) begin
      if (reset) begin
        row_write_count[t] <= '0;
      end else begin
        row_write_count[t] <= row_write_count_next[t];
      end
    end
  end

  always_ff @(posedge row_read_clock) begin
    for (int t = 0; t < 8; t++) begin
      if (reset) begin
        row_read_count[t] <= '0;
      end else begin
        row_read_count[t] <= row_read_count_next[t];
      end
    end
  end

  // column counts, one gate per element size for each of write and read
  for (genvar e = 0; e < 4; e++) begin : column_size
    logic       write_clock;
    logic       read_clock;
    logic [5:0] write_count [8];
    logic [5:0] read_count [8];

    seq_clock_gate column_write_gate (
      .clk        (clk),
      .enable     (issued_column_write[e] || retire_column_write[0][e] || retire_column_write[1][e]),
      .reset      (reset),
      .test_enable(scan_en),
      .gated_clk  (write_clock)
    );

    seq_clock_gate column_read_gate (
      .clk        (clk),
      .enable     (issued_column_read[e] || retire_column_read[0][e] || retire_column_read[1][e]),
      .reset      (reset),
      .test_enable(scan_en),
      .gated_clk  (read_clock)
    );

    always_ff @(posedge write_clock) begin
      for (int t = 0; t < 8; t++) begin
        if (reset) begin
          write_count[t] <= '0;
        end else begin
          write_count[t] <= column_write_count_next[t][e];
        end
      end
    end

    always_ff @(posedge read_clock) begin
      for (int t = 0; t < 8; t++) begin
        if (reset) begin
          read_count[t] <= '0;
        end else begin
          read_count[t] <= column_read_count_next[t][e];
        end
      end
    end

    for (genvar t = 0; t < 8; t++) begin : tile
      assign column_write_count[t][e] = write_count[t];
      assign column_read_count[t][e] = read_count[t];
    end
  end

  // busy tiles after the coming edge, without and with the increments of the micro-op in the lookup stage
  logic [7:0]  product_base;
  logic [7:0]  row_write_base;
  logic [7:0]  row_read_base;
  logic [31:0] column_write_base;
  logic [31:0] column_read_base;
  logic [7:0]  product_issue;
  logic [7:0]  row_write_issue;
  logic [7:0]  row_read_issue;
  logic [31:0] column_write_issue;
  logic [31:0] column_read_issue;

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      product_base[t] = |product_count_next[t];
      row_write_base[t] = |row_write_count_next[t];
      row_read_base[t] = |row_read_count_next[t];
      product_issue[t] = product_base[t] || (look_outer && (look_set[t] || (look_pair && pair_set[t])));
      row_write_issue[t] = row_write_base[t] || (look_is_slice && !look_vertical && look_write && look_set[t]);
      row_read_issue[t] = row_read_base[t] || (look_is_slice && !look_vertical && !look_write && look_set[t]);
      for (int e = 0; e < 4; e++) begin
        column_write_base[8*e + t] = |column_write_count_next[t][e];
        column_read_base[8*e + t] = |column_read_count_next[t][e];
        column_write_issue[8*e + t] = column_write_base[8*e + t]
                                    || (look_is_slice && look_vertical && look_write && look_set[t]
                                        && look_size_select[e]);
        column_read_issue[8*e + t] = column_read_base[8*e + t]
                                   || (look_is_slice && look_vertical && !look_write && look_set[t]
                                       && look_size_select[e]);
      end
    end
  end

  // tile hazard of the group that holds the lookup stage after the coming edge, chosen by look_hold at the end
  logic look_held_hazard;
  logic next_after_issue_hazard;
  logic next_after_idle_hazard;
  logic tile_hazard;

  assign look_held_hazard = tile_conflict(look_is_slice, look_vertical, look_write, look_size, look_set, look_pair,
                                          pair_set, product_base, row_write_base, row_read_base, column_write_base,
                                          column_read_base);
  assign next_after_issue_hazard = tile_conflict(next_is_slice, next_vertical, is_write(next_class), next_size,
                                                 next_set, next_pair, next_pair_set, product_issue, row_write_issue,
                                                 row_read_issue, column_write_issue, column_read_issue);
  assign next_after_idle_hazard = tile_conflict(next_is_slice, next_vertical, is_write(next_class), next_size,
                                                next_set, next_pair, next_pair_set, product_base, row_write_base,
                                                row_read_base, column_write_base, column_read_base);

  always_ff @(posedge clk) begin
    if (reset) begin
      tile_hazard <= 1'b0;
    end else if (!look_valid) begin
      tile_hazard <= next_after_idle_hazard;
    end else if (look_hold) begin
      tile_hazard <= look_held_hazard;
    end else begin
      tile_hazard <= next_after_issue_hazard;
    end
  end

  // completion queue
  logic [4:0] queue_head;
  logic [4:0] queue_tail;
  logic [5:0] queue_count;
  logic       queue_vertical [QUEUE_DEPTH];
  logic       queue_write [QUEUE_DEPTH];
  logic [5:0] queue_address [QUEUE_DEPTH];
  logic [7:0] queue_segments [QUEUE_DEPTH];

  logic [1:0] queue_push;
  logic       queue_pop;
  logic       head_vertical;
  logic       head_write;
  logic [5:0] head_address;
  logic [7:0] head_segments;

  assign queue_push = done_is_slice;
  assign queue_pop = queue_count != 6'd0;
  assign head_vertical = queue_vertical[queue_head];
  assign head_write = queue_write[queue_head];
  assign head_address = queue_address[queue_head];
  assign head_segments = queue_segments[queue_head];

  // the first release pushed goes to the tail and a second one to the entry after it, so the lane that an entry
  // takes follows from its parity and that of the tail
  logic [15:0]            release_entry [2];
  logic [15:0]            first_entry;
  logic [15:0]            parity_entry [2];
  logic [QUEUE_DEPTH-1:0] queue_load;

  assign release_entry[0] = {done_vertical[0], done_write[0], done_address[0], done_segments0};
  assign release_entry[1] = {done_vertical[1], done_write[1], done_address[1], done_segments1};
  assign first_entry = queue_push[0] ? release_entry[0] : release_entry[1];
  assign parity_entry[0] = queue_tail[0] ? release_entry[1] : first_entry;
  assign parity_entry[1] = queue_tail[0] ? first_entry : release_entry[1];

  always_comb begin
    for (int q = 0; q < QUEUE_DEPTH; q++) begin
      queue_load[q] = ((|queue_push) && queue_tail == 5'(q))
                   || ((&queue_push) && queue_tail == 5'(q + QUEUE_DEPTH - 1));
    end
  end

  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : queue_entry
    logic       entry_clock;
    logic       vertical;
    logic       write;
    logic [5:0] address;
    logic [7:0] segments;

    seq_clock_gate entry_gate (
      .clk        (clk),
      .enable     (queue_load[q]),
      .reset      (reset),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      vertical <= parity_entry[q % 2][15];
      write <= parity_entry[q % 2][14];
      address <= parity_entry[q % 2][13:8];
      segments <= parity_entry[q % 2][7:0];
    end

    assign queue_vertical[q] = vertical;
    assign queue_write[q] = write;
    assign queue_address[q] = address;
    assign queue_segments[q] = segments;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      queue_head <= queue_head + 5'(queue_pop);
      queue_tail <= queue_tail + 5'(queue_push[0]) + 5'(queue_push[1]);
      queue_count <= queue_count + 6'(queue_push[0]) + 6'(queue_push[1]) - 6'(queue_pop);
    end
  end

  // outstanding slice micro-ops, from issue until their update leaves the queue. An issue is counted one edge late
  // like the per-tile counts, and the room for the next issue is registered.
  logic [5:0] slice_outstanding;
  logic [5:0] slice_outstanding_next;
  logic       slice_pending;
  logic       slice_room;

  assign slice_pending = issued && !issued_outer;
  assign slice_outstanding_next = slice_outstanding + 6'(slice_pending) - 6'(queue_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      slice_outstanding <= '0;
      slice_room <= 1'b1;
    end else begin
      slice_outstanding <= slice_outstanding_next;
      if (issue_fire && look_is_slice) begin
        slice_room <= slice_outstanding_next < 6'(SLICE_LIMIT - 1);
      end else begin
        slice_room <= slice_outstanding_next < 6'(SLICE_LIMIT);
      end
    end
  end

  // read port arbitration, one update per orientation and cycle
  logic [1:0] queue_select;
  logic [1:0] lookup_start;
  logic [1:0] read_enable;
  logic [5:0] read_address [2];

  assign queue_select[0] = queue_pop && !head_vertical;
  assign queue_select[1] = queue_pop && head_vertical;

  // a held micro-op repeats its lookup, so its increment always comes from the read of the cycle before issue
  always_comb begin
    for (int o = 0; o < 2; o++) begin
      lookup_start[o] = !queue_select[o] && (look_hold ? look_wants[o] : next_wants[o]);
      read_enable[o] = queue_select[o] || look_wants[o] || next_wants[o];
      if (queue_select[o]) begin
        read_address[o] = head_address;
      end else if (look_hold) begin
        read_address[o] = look_address;
      end else begin
        read_address[o] = next_address;
      end
    end
  end

  // valid bit of each candidate word, looked up a cycle ahead. The word written at the sampling edge is forwarded,
  // so its valid bit may be taken from before that edge.
  logic [63:0] word_valid [2];
  logic [1:0]  read_valid;

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      if (queue_select[o]) begin
        read_valid[o] = word_valid[o][head_address];
      end else if (look_hold) begin
        read_valid[o] = word_valid[o][look_address];
      end else begin
        read_valid[o] = word_valid[o][next_address];
      end
    end
  end

  // read stage registers
  logic [5:0] read_address_q [2];
  logic       word_valid_read [2];

  // a read of the word that is written at the same edge takes the written word
  logic [1:0] read_match;
  logic [1:0] write_enable;
  logic [1:0] forward_hit;

  // a copy of forward_hit that drives only the hazard select, away from the fan-out of the update data
  logic [1:0] forward_hazard_hit;

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      if (queue_select[o]) begin
        read_match[o] = head_address == read_address_q[o];
      end else if (look_hold) begin
        read_match[o] = look_address == read_address_q[o];
      end else begin
        read_match[o] = next_address == read_address_q[o];
      end
    end
  end
  logic [1:0] update_release;
  logic [1:0] update_lookup;
  logic       release_write [2];
  logic [7:0] release_segments [2];

  always_ff @(posedge clk) begin
    if (reset) begin
      update_release <= '0;
      update_lookup <= '0;
      forward_hit <= '0;
      forward_hazard_hit <= '0;
    end else begin
      update_release <= queue_select;
      update_lookup <= lookup_start;
      forward_hit <= write_enable & read_match;
      forward_hazard_hit <= write_enable & read_match;
    end
  end

  // the read stage of an orientation loads only with a read of its banks. Loads in cycles that cannot be seen let
  // synthesis change what the registers hold in those cycles, and equivalence could then pair them with nothing.
  logic [1:0] stage_enable;

  for (genvar o = 0; o < 2; o++) begin : read_stage
    logic       stage_clock;
    logic [5:0] address;
    logic       valid;
    logic       write;
    logic [7:0] segments;

    assign stage_enable[o] = read_enable[o];

    seq_clock_gate stage_gate (
      .clk        (clk),
      .enable     (stage_enable[o]),
      .reset      (reset),
      .test_enable(scan_en),
      .gated_clk  (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
      address <= read_address[o];
      valid <= read_valid[o];
      write <= head_write;
      segments <= head_segments;
    end

    assign read_address_q[o] = address;
    assign word_valid_read[o] = valid;
    assign release_write[o] = write;
    assign release_segments[o] = segments;
  end

  // banks
  logic [63:0] bank_read_data [2][8];
  logic [63:0] bank_write_data [2][8];

  for (genvar o = 0; o < 2; o++) begin : orientation
    for (genvar s = 0; s < 8; s++) begin : segment
      seq_sram_2p bank (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .read_enable  (read_enable[o]),
        .read_address (read_address[o]),
        .read_data    (bank_read_data[o][s]),
        .write_enable (write_enable[o]),
        .write_address(read_address_q[o]),
        .write_data   (bank_write_data[o][s]),
        .write_mask   ({64{1'b1}})
      );
    end
  end

  // current word: forwarded, read, or zero when never written since reset
  logic [27:0] forward_word [2][8];
  logic [27:0] current_word [2][8];

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      for (int s = 0; s < 8; s++) begin
        if (forward_hit[o]) begin
          current_word[o][s] = forward_word[o][s];
        end else if (word_valid_read[o]) begin
          current_word[o][s] = bank_read_data[o][s][27:0];
        end else begin
          current_word[o][s] = '0;
        end
      end
    end
  end

  // word hazard of the lookup stage, from the read data and from the forwarded word apart, so that the forward
  // select is the last gate and not a 224-bit fan-out ahead of the compare
  logic [7:0] read_hazard [2];
  logic [7:0] forward_hazard [2];
  logic [1:0] orientation_hazard;
  logic       word_hazard;
  logic       lookup_ready;

  function automatic logic segment_conflict(input logic [27:0] word, input logic [7:0] mask, input logic write);
    return ((|word[5:0]) && (|(mask & word[13:6]))) || (write && (|word[19:14]) && (|(mask & word[27:20])));
  endfunction

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      for (int s = 0; s < 8; s++) begin
        read_hazard[o][s] = segment_conflict(bank_read_data[o][s][27:0], look_mask[8*s +: 8], look_write);
        forward_hazard[o][s] = segment_conflict(forward_word[o][s], look_mask[8*s +: 8], look_write);
      end
      if (forward_hazard_hit[o]) begin
        orientation_hazard[o] = |forward_hazard[o];
      end else begin
        orientation_hazard[o] = word_valid_read[o] && (|read_hazard[o]);
      end
    end
  end

  assign word_hazard = look_vertical ? orientation_hazard[1] : orientation_hazard[0];
  assign lookup_ready = look_vertical ? update_lookup[1] : update_lookup[0];

  always_comb begin
    if (look_is_slice) begin
      hazard_clear = lookup_ready && !word_hazard && !tile_hazard && slice_room;
    end else begin
      hazard_clear = !tile_hazard;
    end
  end

  // word update: completion decrement or issue increment
  logic [27:0] updated_word [2][8];

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      for (int s = 0; s < 8; s++) begin
        logic [27:0] word;
        logic [7:0]  mask;
        logic [5:0]  write_left;
        logic [5:0]  read_left;
        word = current_word[o][s];
        mask = look_mask[8*s +: 8];
        write_left = word[5:0] - 6'd1;
        read_left = word[19:14] - 6'd1;
        updated_word[o][s] = word;
        if (update_release[o]) begin
          if (release_segments[o][s] && release_write[o]) begin
            updated_word[o][s][5:0] = write_left;
            updated_word[o][s][13:6] = (write_left == 6'd0) ? 8'd0 : word[13:6];
          end else if (release_segments[o][s]) begin
            updated_word[o][s][19:14] = read_left;
            updated_word[o][s][27:20] = (read_left == 6'd0) ? 8'd0 : word[27:20];
          end
        end else if (look_segments[s] && look_write) begin
          updated_word[o][s][5:0] = word[5:0] + 6'd1;
          updated_word[o][s][13:6] = word[13:6] | mask;
        end else if (look_segments[s]) begin
          updated_word[o][s][19:14] = word[19:14] + 6'd1;
          updated_word[o][s][27:20] = word[27:20] | mask;
        end
      end
    end
  end

  always_comb begin
    for (int o = 0; o < 2; o++) begin
      for (int s = 0; s < 8; s++) begin
        bank_write_data[o][s] = {36'd0, updated_word[o][s]};
      end
      write_enable[o] = update_release[o] || (issue_fire && update_lookup[o]);
    end
  end

  // forwarded word and valid bits, one gate per orientation. The forwarded word has no reset because it is used
  // only after the write that loads it.
  for (genvar o = 0; o < 2; o++) begin : forward_stage
    logic        forward_clock;
    logic [27:0] word [8];
    logic [63:0] valid;

    seq_clock_gate forward_gate (
      .clk        (clk),
      .enable     (update_release[o] || update_lookup[o]),
      .reset      (reset),
      .test_enable(scan_en),
      .gated_clk  (forward_clock)
    );

    always_ff @(posedge forward_clock) begin
      for (int s = 0; s < 8; s++) begin
        word[s] <= updated_word[o][s];
      end
    end

    always_ff @(posedge forward_clock) begin
      if (reset) begin
        valid <= '0;
      end else if (write_enable[o]) begin
        valid[read_address_q[o]] <= 1'b1;
      end
    end

    for (genvar s = 0; s < 8; s++) begin : segment
      assign forward_word[o][s] = word[s];
    end

    assign word_valid[o] = valid;
  end

  // invariants
  logic slice_counts_zero;
  logic product_counts_zero;

  always_comb begin
    slice_counts_zero = 1'b1;
    product_counts_zero = 1'b1;
    for (int t = 0; t < 8; t++) begin
      product_counts_zero = product_counts_zero && product_count[t] == 7'd0;
      slice_counts_zero = slice_counts_zero && row_write_count[t] == 6'd0 && row_read_count[t] == 6'd0;
      for (int e = 0; e < 4; e++) begin
        slice_counts_zero = slice_counts_zero && column_write_count[t][e] == 6'd0
                          && column_read_count[t][e] == 6'd0;
      end
    end
  end

  idle_slice_counts : assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    (slice_outstanding == 6'd0 && !slice_pending && queue_count == 6'd0 && retire_valid == 2'b00)
    |-> slice_counts_zero
  );

  idle_product_counts : assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    (flight_empty && !issued && done_valid == 2'b00 && retire_valid == 2'b00) |-> product_counts_zero
  );

  queue_bound : assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    queue_count <= 6'(QUEUE_DEPTH) && slice_outstanding + 6'(slice_pending) <= 6'(SLICE_LIMIT)
  );

  held_issue_single_product : assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    (issue_fire && look_hold) |-> (look_outer && !look_pair)
  );

  single_update_source : assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    (update_release & update_lookup) == 2'b00
  );

endmodule
