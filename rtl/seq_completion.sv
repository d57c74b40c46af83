module seq_completion (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [1:0]   cpl_valid,
  input  logic [95:0]  cpl_data0,
  input  logic [95:0]  cpl_data1,

  output logic [5:0]   flight_read_index0,
  output logic [5:0]   flight_read_index1,
  input  logic [1:0]   flight_valid,
  input  logic [1:0]   flight_wrap,
  input  logic [2:0]   flight_class0,
  input  logic [2:0]   flight_class1,
  input  logic [1:0]   flight_size0,
  input  logic [1:0]   flight_size1,
  input  logic [2:0]   flight_tile0,
  input  logic [2:0]   flight_tile1,
  input  logic [1:0]   flight_vertical,
  input  logic [5:0]   flight_slice0,
  input  logic [5:0]   flight_slice1,
  input  logic [7:0]   flight_segments0,
  input  logic [7:0]   flight_segments1,
  input  logic [4:0]   flight_order0,
  input  logic [4:0]   flight_order1,
  input  logic [31:0]  flight_sequence0,
  input  logic [31:0]  flight_sequence1,
  input  logic [1:0]   flight_last,

  output logic [1:0]   free_valid,
  output logic [5:0]   free_index0,
  output logic [5:0]   free_index1,

  output logic [1:0]   done_valid,
  output logic [2:0]   done_class0,
  output logic [2:0]   done_class1,
  output logic [1:0]   done_size0,
  output logic [1:0]   done_size1,
  output logic [2:0]   done_tile0,
  output logic [2:0]   done_tile1,
  output logic [1:0]   done_vertical,
  output logic [5:0]   done_slice0,
  output logic [5:0]   done_slice1,
  output logic [7:0]   done_segments0,
  output logic [7:0]   done_segments1,

  output logic [1:0]   release_valid,
  output logic [4:0]   release_index0,
  output logic [4:0]   release_index1,

  output logic [1:0]   report_station_valid,
  output logic [121:0] report_station_data0,
  output logic [121:0] report_station_data1
);

  // east input registers, cleared in reset so that completions presented then are dropped
  logic [1:0]  arrival_valid;
  logic [6:0]  arrival_tag0;
  logic [6:0]  arrival_tag1;
  logic [88:0] arrival_status0;
  logic [88:0] arrival_status1;
  logic        arrival_clock0;
  logic        arrival_clock1;

  always_ff @(posedge clk) begin
    if (reset) begin
      arrival_valid <= '0;
    end else begin
      arrival_valid <= cpl_valid;
    end
  end

  seq_clock_gate arrival_gate0 (
    .clk        (clk),
    .enable     (cpl_valid[0]),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (arrival_clock0)
  );

  seq_clock_gate arrival_gate1 (
    .clk        (clk),
    .enable     (cpl_valid[1]),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (arrival_clock1)
  );

  always_ff @(posedge arrival_clock0) begin
    arrival_tag0 <= cpl_data0[6:0];
    arrival_status0 <= cpl_data0[95:7];
  end

  always_ff @(posedge arrival_clock1) begin
    arrival_tag1 <= cpl_data1[6:0];
    arrival_status1 <= cpl_data1[95:7];
  end

  // in-flight check
  logic [1:0] accepted;

  assign flight_read_index0 = arrival_tag0[5:0];
  assign flight_read_index1 = arrival_tag1[5:0];
  assign accepted[0] = arrival_valid[0] && flight_valid[0] && flight_wrap[0] == arrival_tag0[6];
  assign accepted[1] = arrival_valid[1] && flight_valid[1] && flight_wrap[1] == arrival_tag1[6];

  assign free_valid = accepted;
  assign free_index0 = arrival_tag0[5:0];
  assign free_index1 = arrival_tag1[5:0];

  // completion bus station; the ordering index is held inverted so that the release register copies it without
  // inverters
  logic [4:0] done_order0_n;
  logic [4:0] done_order1_n;
  logic       station_clock;

  seq_clock_gate station_gate (
    .clk        (clk),
    .enable     (|arrival_valid),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (station_clock)
  );

  always_ff @(posedge station_clock) begin
    done_class0 <= flight_class0;
    done_class1 <= flight_class1;
    done_size0 <= flight_size0;
    done_size1 <= flight_size1;
    done_tile0 <= flight_tile0;
    done_tile1 <= flight_tile1;
    done_vertical <= flight_vertical;
    done_slice0 <= flight_slice0;
    done_slice1 <= flight_slice1;
    done_segments0 <= flight_segments0;
    done_segments1 <= flight_segments1;
    done_order0_n <= ~flight_order0;
    done_order1_n <= ~flight_order1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= '0;
    end else begin
      done_valid <= accepted;
    end
  end

  // ordering release
  logic [1:0] done_memory;

  assign done_memory[0] = done_class0 == 3'd4 || done_class0 == 3'd5;
  assign done_memory[1] = done_class1 == 3'd4 || done_class1 == 3'd5;

  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= '0;
    end else begin
      release_valid <= done_valid & done_memory;
    end
  end

  always_ff @(posedge clk) begin
    release_index0 <= ~done_order0_n;
    release_index1 <= ~done_order1_n;
  end

  // report station at mid-length, on the way to the west edge
  logic report_station_clock0;
  logic report_station_clock1;

  seq_clock_gate report_station_gate0 (
    .clk        (clk),
    .enable     (arrival_valid[0]),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (report_station_clock0)
  );

  seq_clock_gate report_station_gate1 (
    .clk        (clk),
    .enable     (arrival_valid[1]),
    .reset      (reset),
    .test_enable(scan_en),
    .gated_clk  (report_station_clock1)
  );

  always_ff @(posedge report_station_clock0) begin
    report_station_data0 <= {flight_last[0], flight_sequence0, arrival_status0};
  end

  always_ff @(posedge report_station_clock1) begin
    report_station_data1 <= {flight_last[1], flight_sequence1, arrival_status1};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      report_station_valid <= '0;
    end else begin
      report_station_valid <= accepted;
    end
  end

endmodule
