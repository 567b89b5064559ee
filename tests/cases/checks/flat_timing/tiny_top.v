module tiny_top(clk, din, dout, scan_out);
  input clk;
  input din;
  output dout;
  output scan_out;
  wire trunk_clk;
  wire din_qn;
  wire a_out;
  wire a_out_buffered;
  wire b_out;
  wire dout_qn;

  BUFx4_ASAP7_75t_L clock_trunk (
    .A(clk),
    .Y(trunk_clk)
  );
  DFFHQNx1_ASAP7_75t_L \ingress_reg  (
    .CLK(trunk_clk),
    .D(din),
    .QN(din_qn)
  );
  tiny_part u_a (
    .clk(trunk_clk),
    .in_data(din_qn),
    .out_data(a_out)
  );
  BUFx2_ASAP7_75t_L channel_buffer (
    .A(a_out),
    .Y(a_out_buffered)
  );
  tiny_part u_b (
    .clk(trunk_clk),
    .in_data(a_out_buffered),
    .out_data(b_out)
  );
  DFFHQNx1_ASAP7_75t_L \egress_reg  (
    .CLK(trunk_clk),
    .D(b_out),
    .QN(dout_qn)
  );
  INVx1_ASAP7_75t_L output_inverter (
    .A(dout_qn),
    .Y(dout)
  );
  BUFx2_ASAP7_75t_L scan_buffer (
    .A(dout_qn),
    .Y(scan_out)
  );
endmodule
