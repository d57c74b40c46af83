module pungwe_seq #(
  parameter int ORDER_DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  // scan chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out,

  input  logic [1:0]   in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data0,
  input  logic [127:0] in_data1,
  output logic [1:0]   in_cpl_valid,
  output logic [121:0] in_cpl_data0,
  output logic [121:0] in_cpl_data1,

  output logic         ord_ready,
  input  logic [1:0]   ord_req_valid,
  input  logic [63:0]  ord_req_addr0,
  input  logic [63:0]  ord_req_addr1,
  input  logic [6:0]   ord_req_bytes0,
  input  logic [6:0]   ord_req_bytes1,
  input  logic [31:0]  ord_req_tag0,
  input  logic [31:0]  ord_req_tag1,
  input  logic [1:0]   ord_req_store,
  output logic [1:0]   ord_rsp_valid,
  output logic [1:0]   ord_rsp_stall,
  input  logic         ord_bar_open,
  input  logic [31:0]  ord_bar_tag,
  input  logic         ord_bar_close,

  output logic [1:0]   uop_valid,
  input  logic         uop_ready,
  output logic [179:0] uop_data0,
  output logic [179:0] uop_data1,
  input  logic [1:0]   cpl_valid,
  input  logic [95:0]  cpl_data0,
  input  logic [95:0]  cpl_data1
);

  // reset pipeline; these two flops take no reset of their own
  logic reset_sample;
  logic reset_hold;
  logic reset;
  logic reset_ahead;

  always_ff @(posedge clk) begin
    reset_sample <= rst_n;
    reset_hold <= reset_sample;
  end

  assign reset = ~reset_hold;
  // the internal reset of the next cycle, for the report registers
  assign reset_ahead = ~reset_sample;

  assign scan_out = 16'd0;

  // front to back
  logic [1:0]             dec_valid;
  logic [179:0]           dec_uop0;
  logic [179:0]           dec_uop1;
  logic [31:0]            dec_sequence;
  logic [4:0]             dec_order_index;
  logic                   dec_ready;
  logic                   issue_single;
  logic [ORDER_DEPTH-1:0] order_ready;

  // back to front
  logic [1:0]             release_valid;
  logic [4:0]             release_index0;
  logic [4:0]             release_index1;

  // ingress to queue and ordering unit
  logic [1:0]             slot_valid;
  logic [127:0]           slot_word0;
  logic [127:0]           slot_word1;
  logic [4:0]             slot_index0;
  logic [4:0]             slot_index1;
  logic [7:0]             queue_count;
  logic [ORDER_DEPTH-1:0] order_free;
  logic [1:0]             alloc_valid;
  logic [4:0]             alloc_index0;
  logic [4:0]             alloc_index1;
  logic [57:0]            alloc_granule0;
  logic [57:0]            alloc_granule1;
  logic [1:0]             alloc_two;
  logic [31:0]            alloc_tag0;
  logic [31:0]            alloc_tag1;
  logic [1:0]             alloc_store;

  // queue to cracker
  logic                   fetch_valid;
  logic [127:0]           fetch_word;
  logic [4:0]             fetch_index;
  logic                   fetch_take;

  seq_ingress #(
    .ORDER_DEPTH(ORDER_DEPTH)
  ) u_ingress (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .in_valid      (in_valid),
    .in_ready      (in_ready),
    .in_data0      (in_data0),
    .in_data1      (in_data1),
    .slot_valid    (slot_valid),
    .slot_word0    (slot_word0),
    .slot_word1    (slot_word1),
    .slot_index0   (slot_index0),
    .slot_index1   (slot_index1),
    .queue_count   (queue_count),
    .order_free    (order_free),
    .alloc_valid   (alloc_valid),
    .alloc_index0  (alloc_index0),
    .alloc_index1  (alloc_index1),
    .alloc_granule0(alloc_granule0),
    .alloc_granule1(alloc_granule1),
    .alloc_two     (alloc_two),
    .alloc_tag0    (alloc_tag0),
    .alloc_tag1    (alloc_tag1),
    .alloc_store   (alloc_store)
  );

  seq_iq u_iq (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .slot_valid (slot_valid),
    .slot_word0 (slot_word0),
    .slot_word1 (slot_word1),
    .slot_index0(slot_index0),
    .slot_index1(slot_index1),
    .queue_count(queue_count),
    .fetch_valid(fetch_valid),
    .fetch_word (fetch_word),
    .fetch_index(fetch_index),
    .fetch_take (fetch_take)
  );

  seq_cracker u_cracker (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .fetch_valid    (fetch_valid),
    .fetch_word     (fetch_word),
    .fetch_index    (fetch_index),
    .fetch_take     (fetch_take),
    .dec_valid      (dec_valid),
    .dec_uop0       (dec_uop0),
    .dec_uop1       (dec_uop1),
    .dec_sequence   (dec_sequence),
    .dec_order_index(dec_order_index),
    .dec_ready      (dec_ready),
    .issue_single   (issue_single)
  );

  seq_order #(
    .ORDER_DEPTH(ORDER_DEPTH)
  ) u_order (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .ord_ready     (ord_ready),
    .ord_req_valid (ord_req_valid),
    .ord_req_addr0 (ord_req_addr0),
    .ord_req_addr1 (ord_req_addr1),
    .ord_req_bytes0(ord_req_bytes0),
    .ord_req_bytes1(ord_req_bytes1),
    .ord_req_tag0  (ord_req_tag0),
    .ord_req_tag1  (ord_req_tag1),
    .ord_req_store (ord_req_store),
    .ord_rsp_valid (ord_rsp_valid),
    .ord_rsp_stall (ord_rsp_stall),
    .ord_bar_open  (ord_bar_open),
    .ord_bar_tag   (ord_bar_tag),
    .ord_bar_close (ord_bar_close),
    .alloc_valid   (alloc_valid),
    .alloc_index0  (alloc_index0),
    .alloc_index1  (alloc_index1),
    .alloc_granule0(alloc_granule0),
    .alloc_granule1(alloc_granule1),
    .alloc_two     (alloc_two),
    .alloc_tag0    (alloc_tag0),
    .alloc_tag1    (alloc_tag1),
    .alloc_store   (alloc_store),
    .order_free    (order_free),
    .order_ready   (order_ready),
    .release_valid (release_valid),
    .release_index0(release_index0),
    .release_index1(release_index1)
  );

  // lookup stage to scoreboard
  logic         look_valid;
  logic         look_pair;
  logic [2:0]   look_class;
  logic [1:0]   look_size;
  logic [2:0]   look_tile;
  logic         look_vertical;
  logic [5:0]   look_slice;
  logic [63:0]  look_mask;
  logic [2:0]   look_pair_tile;
  logic         look_hold;
  logic         issue_fire;
  logic         hazard_clear;
  logic         next_valid;
  logic [2:0]   next_class;
  logic [1:0]   next_size;
  logic [2:0]   next_tile;
  logic         next_vertical;
  logic [5:0]   next_slice;
  logic         next_pair;
  logic [2:0]   next_pair_tile;

  // in-flight table read by completions
  logic [5:0]   flight_read_index0;
  logic [5:0]   flight_read_index1;
  logic [1:0]   flight_valid;
  logic [1:0]   flight_wrap;
  logic [2:0]   flight_class0;
  logic [2:0]   flight_class1;
  logic [1:0]   flight_size0;
  logic [1:0]   flight_size1;
  logic [2:0]   flight_tile0;
  logic [2:0]   flight_tile1;
  logic [1:0]   flight_vertical;
  logic [5:0]   flight_slice0;
  logic [5:0]   flight_slice1;
  logic [7:0]   flight_segments0;
  logic [7:0]   flight_segments1;
  logic [4:0]   flight_order0;
  logic [4:0]   flight_order1;
  logic [31:0]  flight_sequence0;
  logic [31:0]  flight_sequence1;
  logic [1:0]   flight_last;
  logic         flight_empty;
  logic [1:0]   free_valid;
  logic [5:0]   free_index0;
  logic [5:0]   free_index1;

  // report station to the west output registers
  logic [1:0]   report_station_valid;
  logic [121:0] report_station_data0;
  logic [121:0] report_station_data1;

  // completion station to scoreboard
  logic [1:0]   done_valid;
  logic [2:0]   done_class0;
  logic [2:0]   done_class1;
  logic [1:0]   done_size0;
  logic [1:0]   done_size1;
  logic [2:0]   done_tile0;
  logic [2:0]   done_tile1;
  logic [1:0]   done_vertical;
  logic [5:0]   done_slice0;
  logic [5:0]   done_slice1;
  logic [7:0]   done_segments0;
  logic [7:0]   done_segments1;

  // issue register to egress
  logic [1:0]   issue_valid;
  logic [179:0] issue_uop0;
  logic [179:0] issue_uop1;
  logic         credit_return;

  seq_issue #(
    .ORDER_DEPTH   (ORDER_DEPTH),
    .EGRESS_CREDITS(5)
  ) issue (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .dec_valid         (dec_valid),
    .dec_uop0          (dec_uop0),
    .dec_uop1          (dec_uop1),
    .dec_sequence      (dec_sequence),
    .dec_order_index   (dec_order_index),
    .dec_ready         (dec_ready),
    .order_ready       (order_ready),
    .single            (issue_single),
    .look_valid        (look_valid),
    .look_pair         (look_pair),
    .look_class        (look_class),
    .look_size         (look_size),
    .look_tile         (look_tile),
    .look_vertical     (look_vertical),
    .look_slice        (look_slice),
    .look_mask         (look_mask),
    .look_pair_tile    (look_pair_tile),
    .look_hold         (look_hold),
    .issue_fire        (issue_fire),
    .hazard_clear      (hazard_clear),
    .next_valid        (next_valid),
    .next_class        (next_class),
    .next_size         (next_size),
    .next_tile         (next_tile),
    .next_vertical     (next_vertical),
    .next_slice        (next_slice),
    .next_pair         (next_pair),
    .next_pair_tile    (next_pair_tile),
    .flight_read_index0(flight_read_index0),
    .flight_read_index1(flight_read_index1),
    .flight_valid      (flight_valid),
    .flight_wrap      (flight_wrap),
    .flight_class0     (flight_class0),
    .flight_class1     (flight_class1),
    .flight_size0      (flight_size0),
    .flight_size1      (flight_size1),
    .flight_tile0      (flight_tile0),
    .flight_tile1      (flight_tile1),
    .flight_vertical   (flight_vertical),
    .flight_slice0     (flight_slice0),
    .flight_slice1     (flight_slice1),
    .flight_segments0  (flight_segments0),
    .flight_segments1  (flight_segments1),
    .flight_order0     (flight_order0),
    .flight_order1     (flight_order1),
    .flight_sequence0  (flight_sequence0),
    .flight_sequence1  (flight_sequence1),
    .flight_last       (flight_last),
    .flight_empty      (flight_empty),
    .free_valid        (free_valid),
    .free_index0       (free_index0),
    .free_index1       (free_index1),
    .issue_valid       (issue_valid),
    .issue_uop0        (issue_uop0),
    .issue_uop1        (issue_uop1),
    .credit_return     (credit_return)
  );

  seq_scoreboard scoreboard (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .look_valid    (look_valid),
    .look_pair     (look_pair),
    .look_class    (look_class),
    .look_size     (look_size),
    .look_tile     (look_tile),
    .look_vertical (look_vertical),
    .look_slice    (look_slice),
    .look_mask     (look_mask),
    .look_pair_tile(look_pair_tile),
    .look_hold     (look_hold),
    .issue_fire    (issue_fire),
    .hazard_clear  (hazard_clear),
    .next_valid    (next_valid),
    .next_class    (next_class),
    .next_size     (next_size),
    .next_tile     (next_tile),
    .next_vertical (next_vertical),
    .next_slice    (next_slice),
    .next_pair     (next_pair),
    .next_pair_tile(next_pair_tile),
    .done_valid    (done_valid),
    .done_class0   (done_class0),
    .done_class1   (done_class1),
    .done_size0    (done_size0),
    .done_size1    (done_size1),
    .done_tile0    (done_tile0),
    .done_tile1    (done_tile1),
    .done_vertical (done_vertical),
    .done_slice0   (done_slice0),
    .done_slice1   (done_slice1),
    .done_segments0(done_segments0),
    .done_segments1(done_segments1),
    .flight_empty  (flight_empty)
  );

  seq_egress #(
    .BUFFER_DEPTH(4)
  ) egress (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .issue_valid  (issue_valid),
    .issue_uop0   (issue_uop0),
    .issue_uop1   (issue_uop1),
    .credit_return(credit_return),
    .uop_valid    (uop_valid),
    .uop_ready    (uop_ready),
    .uop_data0    (uop_data0),
    .uop_data1    (uop_data1)
  );

  seq_completion completion (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .cpl_valid           (cpl_valid),
    .cpl_data0           (cpl_data0),
    .cpl_data1           (cpl_data1),
    .flight_read_index0  (flight_read_index0),
    .flight_read_index1  (flight_read_index1),
    .flight_valid        (flight_valid),
    .flight_wrap         (flight_wrap),
    .flight_class0       (flight_class0),
    .flight_class1       (flight_class1),
    .flight_size0        (flight_size0),
    .flight_size1        (flight_size1),
    .flight_tile0        (flight_tile0),
    .flight_tile1        (flight_tile1),
    .flight_vertical     (flight_vertical),
    .flight_slice0       (flight_slice0),
    .flight_slice1       (flight_slice1),
    .flight_segments0    (flight_segments0),
    .flight_segments1    (flight_segments1),
    .flight_order0       (flight_order0),
    .flight_order1       (flight_order1),
    .flight_sequence0    (flight_sequence0),
    .flight_sequence1    (flight_sequence1),
    .flight_last         (flight_last),
    .free_valid          (free_valid),
    .free_index0         (free_index0),
    .free_index1         (free_index1),
    .done_valid          (done_valid),
    .done_class0         (done_class0),
    .done_class1         (done_class1),
    .done_size0          (done_size0),
    .done_size1          (done_size1),
    .done_tile0          (done_tile0),
    .done_tile1          (done_tile1),
    .done_vertical       (done_vertical),
    .done_slice0         (done_slice0),
    .done_slice1         (done_slice1),
    .done_segments0      (done_segments0),
    .done_segments1      (done_segments1),
    .release_valid       (release_valid),
    .release_index0      (release_index0),
    .release_index1      (release_index1),
    .report_station_valid(report_station_valid),
    .report_station_data0(report_station_data0),
    .report_station_data1(report_station_data1)
  );

  seq_report report (
    .clk          (clk),
    .reset        (reset),
    .reset_ahead  (reset_ahead),
    .scan_en      (scan_en),
    .station_valid(report_station_valid),
    .station_data0(report_station_data0),
    .station_data1(report_station_data1),
    .in_cpl_valid (in_cpl_valid),
    .in_cpl_data0 (in_cpl_data0),
    .in_cpl_data1 (in_cpl_data1)
  );

endmodule
