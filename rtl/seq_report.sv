module seq_report (
  input  logic         clk,
  input  logic         reset,
  input  logic         reset_ahead,
  input  logic         scan_en,

  input  logic [1:0]   station_valid,
  input  logic [121:0] station_data0,
  input  logic [121:0] station_data1,

  output logic [1:0]   in_cpl_valid,
  output logic [121:0] in_cpl_data0,
  output logic [121:0] in_cpl_data1
);

  // a report that would reach the port in a cycle of reset is not loaded, so that the words change only with a
  // report on their lane
  logic [1:0] report_load;

  assign report_load = station_valid & {2{!reset && !reset_ahead}};

  // west output registers
  logic [1:0]   report_valid;
  logic [121:0] report_data0_n;
  logic [121:0] report_data1_n;
  logic         report_clock0;
  logic         report_clock1;

  always_ff @(posedge clk) begin
    if (reset) begin
      report_valid <= '0;
    end else begin
      report_valid <= report_load;
    end
  end

  // the words have no reset and must hold through one, so these two gates are kept shut in reset
  seq_clock_gate report_gate0 (
    .clk        (clk),
    .enable     (report_load[0]),
    .reset      (1'b0),
    .test_enable(scan_en),
    .gated_clk  (report_clock0)
  );

  seq_clock_gate report_gate1 (
    .clk        (clk),
    .enable     (report_load[1]),
    .reset      (1'b0),
    .test_enable(scan_en),
    .gated_clk  (report_clock1)
  );

  always_ff @(posedge report_clock0) begin
    report_data0_n <= ~station_data0;
  end

  always_ff @(posedge report_clock1) begin
    report_data1_n <= ~station_data1;
  end

  assign in_cpl_valid = report_valid;
  // the words are held inverted, so that the ports are driven from the registers without an inverter
  assign in_cpl_data0 = ~report_data0_n;
  assign in_cpl_data1 = ~report_data1_n;

endmodule
