module seq_cracker (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         fetch_valid,
  // bits 5:4 are ignored by every class
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] fetch_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [4:0]   fetch_index,
  output logic         fetch_take,

  output logic [1:0]   dec_valid,
  output logic [179:0] dec_uop0,
  output logic [179:0] dec_uop1,
  output logic [31:0]  dec_sequence,
  output logic [4:0]   dec_order_index,
  input  logic         dec_ready,

  output logic         issue_single
);

  localparam logic [3:0] CLASS_OUTER = 4'd1;
  localparam logic [3:0] CLASS_LOAD = 4'd4;
  localparam logic [3:0] CLASS_STORE = 4'd5;
  localparam logic [3:0] CLASS_CONFIG = 4'd8;

  // tile row or column groups of an outer product: four predicate bits per group
  function automatic logic [15:0] groups_active(input logic [63:0] predicate, input logic [1:0] kind);
    logic [15:0] active;
    for (int i = 0; i < 16; i++) begin
      case (kind)
        2'd0: active[i] = predicate[4 * i];
        2'd1: active[i] = predicate[4 * i] | predicate[4 * i + 2];
        default: active[i] = |predicate[4 * i +: 4];
      endcase
    end
    return active;
  endfunction

  // a predicate expanded by element size: byte b takes the bit of its element's first byte, b with its low size bits
  // cleared (size 0 bytes, 1 halfwords, 2 words, 3 doublewords)
  function automatic logic [63:0] expand(input logic [63:0] predicate, input logic [1:0] size);
    logic [63:0] mask;
    for (int b = 0; b < 64; b++) begin
      case (size)
        2'd0: mask[b] = predicate[b];
        2'd1: mask[b] = predicate[b & ~1];
        2'd2: mask[b] = predicate[b & ~3];
        default: mask[b] = predicate[b & ~7];
      endcase
    end
    return mask;
  endfunction

  // decode register
  logic        decode_valid;
  logic        decode_phase;
  logic [95:6] decode_upper_n;
  logic [3:0]  decode_lower;
  // bits 5:4 are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [95:0] decode_word;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [31:0] decode_sequence_n;
  logic [4:0]  decode_index;
  logic [3:0]  column_select;
  logic        decode_clk;

  logic [3:0]  decode_class;
  logic        is_outer;
  logic        is_slice;
  logic        is_memory;
  logic        is_config;
  logic        makes_uop;
  logic [63:0] scalar;

  assign decode_class = decode_word[31:28];
  assign scalar = decode_word[95:32];
  assign is_outer = decode_class == CLASS_OUTER;
  assign is_slice = (decode_class >= 4'd2) && (decode_class <= 4'd5);
  assign is_memory = (decode_class == CLASS_LOAD) || (decode_class == CLASS_STORE);
  assign is_config = decode_class == CLASS_CONFIG;
  assign makes_uop = is_outer | is_slice;

  // stage control
  logic dec_free;
  logic uop_step;
  logic decode_done;

  assign dec_free = ~dec_valid[0] | dec_ready;
  assign uop_step = decode_valid & makes_uop & dec_free;
  assign decode_done = decode_valid & (~makes_uop | (dec_free & (~is_outer | decode_phase)));
  assign fetch_take = fetch_valid & (~decode_valid | decode_done);

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_valid <= 1'b0;
      decode_phase <= 1'b0;
    end else begin
      if (fetch_take) begin
        decode_valid <= 1'b1;
      end else if (decode_done) begin
        decode_valid <= 1'b0;
      end
      if (fetch_take || decode_done) begin
        decode_phase <= 1'b0;
      end else if (uop_step) begin
        decode_phase <= 1'b1;
      end
    end
  end

  seq_clock_gate decode_gate (
    .clk        (clk),
    .enable     (fetch_take),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (decode_clk)
  );

  // the column predicate number is chosen on the way in, to take the class decode out of the predicate read.
  // the word and the sequence tag are held inverted, as are the predicates and control, so that the registers that
  // copy them take the inverted outputs of these flops without inverters
  always_ff @(posedge decode_clk) begin
    decode_upper_n <= ~fetch_word[95:6];
    decode_lower <= fetch_word[3:0];
    decode_sequence_n <= ~fetch_word[127:96];
    decode_index <= fetch_index;
    column_select <= (fetch_word[31:28] == CLASS_OUTER) ? fetch_word[19:16] : fetch_word[15:12];
  end

  assign decode_word = {~decode_upper_n, 2'b00, decode_lower};

  // configuration registers, written as the packet leaves decode so that the next instruction reads the new value
  logic [63:0] predicate [16];
  logic [63:0] predicate_data;
  logic [10:0] control;
  logic [10:0] control_n;
  logic        config_valid;
  logic        control_write;
  logic        control_clk;

  assign config_valid = decode_valid & is_config;
  assign control_write = config_valid & (decode_word[27:24] == 4'd1);

  // the gates open in reset, which sets every predicate to all ones from this one bus
  assign predicate_data = reset ? {64{1'b0}} : ~scalar;

  for (genvar r = 0; r < 16; r++) begin : predicate_register
    logic        write;
    logic        register_clk;
    logic [63:0] value_n;

    assign write = config_valid & (decode_word[27:24] == 4'd0) & (decode_word[3:0] == 4'(r));

    seq_clock_gate predicate_gate (
      .clk        (clk),
      .enable     (write),
      .reset      (reset),
      .test_enable(scan_en),
      .gated_clk  (register_clk)
    );

    always_ff @(posedge register_clk) begin
      value_n <= predicate_data;
    end

    assign predicate[r] = ~value_n;
  end

  seq_clock_gate control_gate (
    .clk        (clk),
    .enable     (control_write),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      control_n <= {11{1'b1}};
    end else begin
      control_n <= ~scalar[10:0];
    end
  end

  assign control = ~control_n;

  // issue register, field single: one micro-op a transfer at the east port. It is clocked freely, with its enable
  // on the D side and a synchronous reset, as the lookup stage's valid bits are
  logic issue_write;

  assign issue_write = config_valid & (decode_word[27:24] == 4'd2);

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_single <= 1'b0;
    end else if (issue_write) begin
      issue_single <= scalar[0];
    end
  end

  // predicate read
  logic [63:0] column_predicate;
  logic [63:0] row_predicate;

  assign column_predicate = predicate[column_select];
  assign row_predicate = predicate[decode_word[23:20]];

  // outer product fields. The row and column masks are the predicates expanded by the source element size: words
  // for FP32, halfwords for BF16 and bytes for INT8, so that the array sees each source element's predicate
  logic [1:0]  outer_kind;
  logic [1:0]  source_size;
  logic [15:0] row_active;
  logic [63:0] row_mask;
  logic [63:0] column_mask;

  assign outer_kind = decode_word[27:26];
  assign source_size = (outer_kind == 2'd0) ? 2'd2 : (outer_kind == 2'd1) ? 2'd1 : 2'd0;
  assign row_active = groups_active(row_predicate, outer_kind);
  assign row_mask = expand(row_predicate, source_size);
  assign column_mask = expand(column_predicate, source_size);

  // slice fields, tile and slice index masked by element size
  logic [1:0]  element_size;
  logic        vertical;
  logic [2:0]  slice_tile;
  logic [5:0]  slice_number;
  logic [63:0] element_mask;
  logic [63:0] slice_mask;

  assign element_size = decode_word[27:26];
  assign vertical = decode_word[25];

  always_comb begin
    case (element_size)
      2'd0: begin
        slice_tile = 3'd0;
        slice_number = decode_word[21:16];
      end
      2'd1: begin
        slice_tile = {2'b00, decode_word[22]};
        slice_number = {1'b0, decode_word[20:16]};
      end
      2'd2: begin
        slice_tile = {1'b0, decode_word[23:22]};
        slice_number = {2'b00, decode_word[19:16]};
      end
      default: begin
        slice_tile = decode_word[24:22];
        slice_number = {3'b000, decode_word[18:16]};
      end
    endcase
  end

  // byte b belongs to element b / E, governed by predicate bit b with its low log2(E) bits cleared;
  // for a vertical slice, bit r is row r, which holds an element of tile t when r mod E is t
  assign element_mask = expand(column_predicate, element_size);

  always_comb begin
    for (int b = 0; b < 64; b++) begin
      case (element_size)
        2'd0: slice_mask[b] = element_mask[b];
        2'd1: slice_mask[b] = element_mask[b] & (!vertical || 3'(b & 1) == slice_tile);
        2'd2: slice_mask[b] = element_mask[b] & (!vertical || 3'(b & 3) == slice_tile);
        default: slice_mask[b] = element_mask[b] & (!vertical || 3'(b & 7) == slice_tile);
      endcase
    end
  end

  // micro-ops
  logic [179:0] outer_uop [2];
  logic [179:0] slice_uop;
  logic [179:0] uop_next0;

  always_comb begin
    for (int lane = 0; lane < 2; lane++) begin
      logic [1:0] group;
      group = {decode_phase, 1'(lane)};
      outer_uop[lane] = '0;
      outer_uop[lane][9:7] = 3'd1;
      outer_uop[lane][11:10] = outer_kind;
      outer_uop[lane][13:12] = 2'd2;
      outer_uop[lane][16:14] = {1'b0, decode_word[25:24]};
      outer_uop[lane][28:24] = decode_word[15:11];
      outer_uop[lane][33:29] = decode_word[10:6];
      outer_uop[lane][37:34] = row_active[4 * group +: 4];
      outer_uop[lane][38] = group == 2'd3;
      outer_uop[lane][49:39] = control;
      outer_uop[lane][113:50] = column_mask;
      outer_uop[lane][177:114] = row_mask;
      outer_uop[lane][179:178] = group;
    end

    slice_uop = '0;
    slice_uop[9:7] = decode_class[2:0];
    slice_uop[13:12] = element_size;
    slice_uop[16:14] = slice_tile;
    slice_uop[17] = vertical;
    slice_uop[23:18] = slice_number;
    slice_uop[28:24] = decode_word[11:7];
    slice_uop[38] = 1'b1;
    slice_uop[49:39] = control;
    slice_uop[113:50] = slice_mask;
    slice_uop[177:114] = scalar;
  end

  assign uop_next0 = is_outer ? outer_uop[0] : slice_uop;

  // micro-op register, held while the scoreboard is not ready
  logic lane0_clk;
  logic lane1_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid <= 2'b00;
    end else if (dec_free) begin
      dec_valid <= uop_step ? {is_outer, 1'b1} : 2'b00;
    end
  end

  seq_clock_gate lane0_gate (
    .clk        (clk),
    .enable     (uop_step),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (lane0_clk)
  );

  seq_clock_gate lane1_gate (
    .clk        (clk),
    .enable     (uop_step & is_outer),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (lane1_clk)
  );

  always_ff @(posedge lane0_clk) begin
    dec_uop0 <= uop_next0;
    dec_sequence <= ~decode_sequence_n;
    dec_order_index <= is_memory ? decode_index : 5'd0;
  end

  always_ff @(posedge lane1_clk) begin
    dec_uop1 <= outer_uop[1];
  end

endmodule
