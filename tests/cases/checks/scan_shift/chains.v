module scan_part(core_clk, scan_en, test_mode, scan_in, scan_out, data_in, data_out);
  input core_clk;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  input data_in;
  output data_out;
  wire f0_qn;
  wire f1_qn;
  wire f2_qn;
  wire g0_qn;
  wire g0_inverted;
  wire g1_qn;
  wire gated_clk;
  wire [1:0] chain_end;

  SDFHx1_ASAP7_75t_L \u_first.state_reg[0]  (
    .CLK(core_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(f0_qn)
  );
  SDFHx1_ASAP7_75t_SL \u_first.state_reg[1]  (
    .CLK(core_clk),
    .D(f0_qn),
    .SE(scan_en),
    .SI(f0_qn),
    .QN(f1_qn)
  );
  SDFHx1_ASAP7_75t_L \u_first.state_reg[2]  (
    .CLK(core_clk),
    .D(f1_qn),
    .SE(scan_en),
    .SI(f1_qn),
    .QN(f2_qn)
  );
  BUFx2_ASAP7_75t_L scan_buffer_0 (
    .A(f2_qn),
    .Y(chain_end[0])
  );
  INVx1_ASAP7_75t_L data_inverter (
    .A(f2_qn),
    .Y(data_out)
  );
  SDFHx1_ASAP7_75t_L \u_second.flag_reg  (
    .CLK(core_clk),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(g0_qn)
  );
  INVx2_ASAP7_75t_L scan_inverter_1 (
    .A(g0_qn),
    .Y(g0_inverted)
  );
  ICGx1_ASAP7_75t_L \u_second.u_gate.u_cell  (
    .CLK(core_clk),
    .ENA(1'b0),
    .SE(test_mode),
    .GCLK(gated_clk)
  );
  SDFHx1_ASAP7_75t_L \u_second.count_reg  (
    .CLK(gated_clk),
    .D(g0_qn),
    .SE(scan_en),
    .SI(g0_inverted),
    .QN(g1_qn)
  );
  assign chain_end[1] = g1_qn;
  assign scan_out = chain_end;
endmodule

module scan_top(core_clk, fab_clk, core_rst_n, test_mode, scan_en, scan_in, scan_out, data_in, data_out);
  input core_clk;
  input fab_clk;
  input core_rst_n;
  input test_mode;
  input scan_en;
  input [2:0] scan_in;
  output [2:0] scan_out;
  input data_in;
  output data_out;
  wire [1:0] part_scan_out;
  wire t0_qn;
  wire t1_qn;
  wire part_data;

  scan_part u_part (
    .core_clk(core_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in({ scan_in[1], scan_in[0] }),
    .scan_out(part_scan_out),
    .data_in(data_in),
    .data_out(part_data)
  );
  SDFHx1_ASAP7_75t_L \u_egress.valid_reg  (
    .CLK(fab_clk),
    .D(part_data),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(t0_qn)
  );
  SDFHx1_ASAP7_75t_L \u_egress.data_reg  (
    .CLK(fab_clk),
    .D(t0_qn),
    .SE(scan_en),
    .SI(t0_qn),
    .QN(t1_qn)
  );
  assign data_out = t1_qn;
  assign scan_out[1:0] = part_scan_out;
  assign scan_out[2] = t1_qn;
endmodule
