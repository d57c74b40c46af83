s/^  always_ff @(posedge clk) begin/  always_ff @(posedge report_clock0) begin/
