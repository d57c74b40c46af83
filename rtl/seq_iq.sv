module seq_iq (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [1:0]   slot_valid,
  input  logic [127:0] slot_word0,
  input  logic [127:0] slot_word1,
  input  logic [4:0]   slot_index0,
  input  logic [4:0]   slot_index1,
  output logic [7:0]   queue_count,

  output logic         fetch_valid,
  output logic [127:0] fetch_word,
  output logic [4:0]   fetch_index,
  input  logic         fetch_take
);

  localparam int ENTRIES = 128;

  // pointers, one wrap bit above the entry index
  logic [7:0] write_pointer;
  logic [7:0] read_pointer;
  logic       queue_empty;

  assign queue_count = write_pointer - read_pointer;
  assign queue_empty = write_pointer == read_pointer;

  // sources of the next instruction for decode, oldest first: held slot 1, queue read, port register
  logic         held_valid;
  logic [127:0] held_word_n;
  logic [4:0]   held_index;
  logic         read_valid;
  logic         read_bank;
  logic [4:0]   read_index;
  logic [127:0] read_word;
  logic         from_port;
  logic         bypass;
  logic         take_held;
  logic         take_read;
  logic         read_start;
  logic [1:0]   write_valid;

  assign from_port = ~held_valid & ~read_valid & queue_empty & slot_valid[0];
  assign fetch_valid = held_valid | read_valid | from_port;

  always_comb begin
    if (held_valid) begin
      fetch_word = ~held_word_n;
      fetch_index = held_index;
    end else if (read_valid) begin
      fetch_word = read_word;
      fetch_index = read_index;
    end else begin
      fetch_word = slot_word0;
      fetch_index = slot_index0;
    end
  end

  assign bypass = fetch_take & from_port;
  assign take_held = fetch_take & held_valid;
  assign take_read = fetch_take & ~held_valid & read_valid;
  assign write_valid = bypass ? 2'b00 : slot_valid;

  // the read is started only when its word can be taken or parked in the output register of its bank
  assign read_start = ~queue_empty & (~read_valid | take_read);

  // held slot 1 of a bypassed transfer, inverted so that it copies the port register without inverters
  logic held_load;
  logic held_clk;

  assign held_load = bypass & slot_valid[1];

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (held_load) begin
      held_valid <= 1'b1;
    end else if (take_held) begin
      held_valid <= 1'b0;
    end
  end

  seq_clock_gate held_gate (
    .clk        (clk),
    .enable     (held_load),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_word_n <= ~slot_word1;
    held_index <= slot_index1;
  end

  // pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 8'd0;
      read_pointer <= 8'd0;
    end else begin
      write_pointer <= write_pointer + 8'(write_valid[0]) + 8'(write_valid[1]);
      read_pointer <= read_pointer + 8'(read_start);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (queue_count + 8'(write_valid[0]) + 8'(write_valid[1]) <= 8'(ENTRIES) || write_valid == 2'b00)
        else $error("instruction queue overflow");
      assert (!(slot_valid[1] && !slot_valid[0]))
        else $error("slot 1 without slot 0");
    end
  end

  // banks: entry k in bank k mod 2, slot 0 goes to the bank of the write pointer
  logic [1:0]   bank_write;
  logic [5:0]   bank_write_address [2];
  logic [127:0] bank_write_word [2];
  logic [1:0]   bank_read;
  logic [127:0] bank_read_word [2];
  logic [5:0]   next_address;

  assign next_address = write_pointer[6:1] + 6'd1;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      if (write_pointer[0] == b[0]) begin
        bank_write[b] = write_valid[0];
        bank_write_address[b] = write_pointer[6:1];
        bank_write_word[b] = slot_word0;
      end else begin
        bank_write[b] = write_valid[1];
        bank_write_address[b] = (b == 0) ? next_address : write_pointer[6:1];
        bank_write_word[b] = slot_word1;
      end
      bank_read[b] = read_start & (read_pointer[0] == b[0]);
    end
  end

  for (genvar b = 0; b < 2; b++) begin : bank
    for (genvar h = 0; h < 2; h++) begin : half
      seq_sram_2p memory (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .read_enable  (bank_read[b]),
        .read_address (read_pointer[6:1]),
        .read_data    (bank_read_word[b][64*h +: 64]),
        .write_enable (bank_write[b]),
        .write_address(bank_write_address[b]),
        .write_data   (bank_write_word[b][64*h +: 64]),
        .write_mask   ({64{1'b1}})
      );
    end
  end

  assign read_word = bank_read_word[read_bank];

  // ordering-index side array, written and read with the queue: one write bus for the even entries and one for the
  // odd, each entry behind its own gate
  logic [4:0]  side_index [ENTRIES];
  logic [4:0]  even_index;
  logic [4:0]  odd_index;
  logic        even_first;
  logic        even_second;
  logic        odd_write;
  logic [63:0] pointer_pair;
  logic [63:0] previous_pair;

  assign even_index = write_pointer[0] ? slot_index1 : slot_index0;
  assign odd_index = write_pointer[0] ? slot_index0 : slot_index1;

  // the enables take the slot valids, not the writes, so a bypassed transfer also writes its two entries; the queue
  // is empty then, and both entries are written again before they are read
  assign even_first = slot_valid[0] & ~write_pointer[0];
  assign even_second = slot_valid[1] & write_pointer[0];
  assign odd_write = write_pointer[0] ? slot_valid[0] : slot_valid[1];

  always_comb begin
    for (int j = 0; j < ENTRIES / 2; j++) begin
      pointer_pair[j] = write_pointer[6:1] == 6'(j);
    end
  end

  assign previous_pair = {pointer_pair[62:0], pointer_pair[63]};

  for (genvar j = 0; j < ENTRIES / 2; j++) begin : side_pair
    logic       even_clk;
    logic       odd_clk;
    logic [4:0] even_entry;
    logic [4:0] odd_entry;

    seq_clock_gate even_gate (
      .clk        (clk),
      .enable     ((even_first & pointer_pair[j]) | (even_second & previous_pair[j])),
      .reset      (reset),
      .test_enable(scan_en),
      .gated_clk  (even_clk)
    );

    seq_clock_gate odd_gate (
      .clk        (clk),
      .enable     (odd_write & pointer_pair[j]),
      .reset      (reset),
      .test_enable(scan_en),
      .gated_clk  (odd_clk)
    );

    always_ff @(posedge even_clk) begin
      even_entry <= even_index;
    end

    always_ff @(posedge odd_clk) begin
      odd_entry <= odd_index;
    end

    assign side_index[2 * j] = even_entry;
    assign side_index[2 * j + 1] = odd_entry;
  end

  // read stage
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else if (read_start) begin
      read_valid <= 1'b1;
    end else if (take_read) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_start) begin
      read_bank <= read_pointer[0];
      read_index <= side_index[read_pointer[6:0]];
    end
  end

endmodule
