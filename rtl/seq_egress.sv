module seq_egress #(
  parameter int BUFFER_DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [1:0]   issue_valid,
  input  logic [179:0] issue_uop0,
  input  logic [179:0] issue_uop1,
  output logic         credit_return,

  output logic [1:0]   uop_valid,
  input  logic         uop_ready,
  output logic [179:0] uop_data0,
  output logic [179:0] uop_data1
);

  localparam int POINTER_WIDTH = $clog2(BUFFER_DEPTH);
  localparam int COUNT_WIDTH = $clog2(BUFFER_DEPTH + 1);

  // bus station at mid-length; the station and output registers hold the complement, so that each D pin takes the
  // inverted output of the register before it and the port is driven from the output register without an inverter
  logic [1:0]   station_valid;
  logic [179:0] station_uop0_n;
  logic [179:0] station_uop1_n;
  logic         station_clock;

  seq_clock_gate station_gate (
    .clk        (clk),
    .enable     (issue_valid[0]),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (station_clock)
  );

  always_ff @(posedge station_clock) begin
    station_uop0_n <= ~issue_uop0;
    station_uop1_n <= ~issue_uop1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      station_valid <= '0;
    end else begin
      station_valid <= issue_valid;
    end
  end

  // egress buffer
  logic                     buffer_pair [BUFFER_DEPTH];
  logic [179:0]             buffer_uop0 [BUFFER_DEPTH];
  logic [179:0]             buffer_uop1 [BUFFER_DEPTH];
  logic [POINTER_WIDTH-1:0] buffer_head;
  logic [POINTER_WIDTH-1:0] buffer_tail;
  logic [COUNT_WIDTH-1:0]   buffer_count;
  logic                     buffer_empty;

  logic [1:0]   output_valid;
  logic         output_free;
  logic         output_load;
  logic         buffer_push;
  logic         buffer_pop;

  assign buffer_empty = buffer_count == '0;
  assign output_free = !output_valid[0] || uop_ready;
  assign buffer_pop = output_free && !buffer_empty;
  assign buffer_push = station_valid[0] && !(output_free && buffer_empty);
  assign output_load = output_free && (!buffer_empty || station_valid[0]);

  // each entry has its own gate, opened by any station micro-op at the tail. A micro-op that goes straight to the
  // output register also writes the tail entry, which is free then and is written again before it is read
  for (genvar i = 0; i < BUFFER_DEPTH; i++) begin : buffer_entry
    logic         entry_clock;
    logic         pair;
    logic [179:0] uop0;
    logic [179:0] uop1;

    seq_clock_gate entry_gate (
      .clk        (clk),
      .enable     (station_valid[0] && buffer_tail == POINTER_WIDTH'(i)),
      .reset      (reset),
      .test_enable(scan_en),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      pair <= station_valid[1];
      uop0 <= ~station_uop0_n;
      uop1 <= ~station_uop1_n;
    end

    assign buffer_pair[i] = pair;
    assign buffer_uop0[i] = uop0;
    assign buffer_uop1[i] = uop1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
    end else begin
      if (buffer_pop) begin
        buffer_head <= (buffer_head == POINTER_WIDTH'(BUFFER_DEPTH - 1)) ? '0 : buffer_head + 1'b1;
      end
      if (buffer_push) begin
        buffer_tail <= (buffer_tail == POINTER_WIDTH'(BUFFER_DEPTH - 1)) ? '0 : buffer_tail + 1'b1;
      end
      buffer_count <= buffer_count + COUNT_WIDTH'(buffer_push) - COUNT_WIDTH'(buffer_pop);
    end
  end

  // east output registers
  logic [179:0] output_uop0_n;
  logic [179:0] output_uop1_n;
  logic         output_clock;

  seq_clock_gate output_gate (
    .clk        (clk),
    .enable     (output_load),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (output_clock)
  );

  always_ff @(posedge output_clock) begin
    if (buffer_empty) begin
      output_uop0_n <= station_uop0_n;
      output_uop1_n <= station_uop1_n;
    end else begin
      output_uop0_n <= ~buffer_uop0[buffer_head];
      output_uop1_n <= ~buffer_uop1[buffer_head];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= '0;
    end else if (output_free) begin
      if (!buffer_empty) begin
        output_valid <= {buffer_pair[buffer_head], 1'b1};
      end else begin
        output_valid <= station_valid;
      end
    end
  end

  // credit return, registered at the port
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= output_valid[0] && uop_ready;
    end
  end

  assign uop_valid = reset ? 2'b00 : output_valid;
  assign uop_data0 = ~output_uop0_n;
  assign uop_data1 = ~output_uop1_n;

  buffer_bound : assert property (
    @(posedge clk) disable iff (reset !== 1'b0)
    buffer_push |-> (buffer_count < COUNT_WIDTH'(BUFFER_DEPTH) || buffer_pop)
  );

endmodule
