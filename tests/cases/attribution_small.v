// two entries of a table with hold multiplexers, read by one select into a register that drives a port
module attribution_small(clk, sel, en, din, dout);
  input clk;
  input sel;
  input en;
  input [1:0] din;
  output dout;
  wire gated_clk;
  wire en_n;
  wire sel_n;
  wire [1:0] qn;
  wire [1:0] q;
  wire [1:0] d;
  wire read_data;
  wire out_qn;
  wire out_q;
  ICGx1_ASAP7_75t_L \tab.entry_gate.gate_cell  (
    .GCLK(gated_clk),
    .CLK(clk),
    .ENA(en),
    .SE(1'b0)
  );
  DFFHQNx1_ASAP7_75t_L \tab.entry[0][0]$_DFFE_PP_  (
    .QN(qn[0]),
    .CLK(clk),
    .D(d[0])
  );
  DFFHQNx1_ASAP7_75t_L \tab.entry[1][0]$_DFFE_PP_  (
    .QN(qn[1]),
    .CLK(clk),
    .D(d[1])
  );
  INVx1_ASAP7_75t_L _001_ (
    .Y(q[0]),
    .A(qn[0])
  );
  INVx1_ASAP7_75t_L _002_ (
    .Y(q[1]),
    .A(qn[1])
  );
  INVx1_ASAP7_75t_L _003_ (
    .Y(en_n),
    .A(en)
  );
  AO22x1_ASAP7_75t_L _004_ (
    .Y(d[0]),
    .A1(en),
    .A2(din[0]),
    .B1(en_n),
    .B2(q[0])
  );
  AO22x1_ASAP7_75t_L _005_ (
    .Y(d[1]),
    .A1(en),
    .A2(din[1]),
    .B1(en_n),
    .B2(q[1])
  );
  INVx1_ASAP7_75t_L _006_ (
    .Y(sel_n),
    .A(sel)
  );
  AO22x1_ASAP7_75t_L _007_ (
    .Y(read_data),
    .A1(sel_n),
    .A2(q[0]),
    .B1(sel),
    .B2(q[1])
  );
  DFFHQNx1_ASAP7_75t_L \rd.data$_DFF_P_  (
    .QN(out_qn),
    .CLK(clk),
    .D(read_data)
  );
  INVx1_ASAP7_75t_L _008_ (
    .Y(out_q),
    .A(out_qn)
  );
  BUFx2_ASAP7_75t_L _009_ (
    .Y(dout),
    .A(out_q)
  );
endmodule
