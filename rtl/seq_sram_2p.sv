module seq_sram_2p (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // each port's clock runs only in a cycle that uses it, since the macro spends its power on clock edges
  logic read_clk;
  logic write_clk;

  seq_clock_gate read_gate (
    .clk        (clk),
    .enable     (read_enable),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (read_clk)
  );

  seq_clock_gate write_gate (
    .clk        (clk),
    .enable     (write_enable),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (write_clk)
  );

  fakeregfile_64x64 macro_cell (
    .rclk     (read_clk),
    .ren_in   (read_enable),
    .raddr_in (read_address),
    .rdata_out(read_data),
    .wclk     (write_clk),
    .wen_in   (write_enable),
    .waddr_in (write_address),
    .wdata_in (write_data),
    .wmask_in (write_mask)
  );

endmodule
