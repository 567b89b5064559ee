module tiny_part(clk, in_data, out_data);
  input clk;
  input in_data;
  output out_data;
  wire in_buffered;
  wire in_qn;
  wire stage_1;
  wire stage_2;
  wire out_qn;
  wire leaf_clk;

  BUFx4_ASAP7_75t_L clock_leaf (
    .A(clk),
    .Y(leaf_clk)
  );
  BUFx2_ASAP7_75t_L input_buffer (
    .A(in_data),
    .Y(in_buffered)
  );
  DFFHQNx1_ASAP7_75t_L \capture_reg  (
    .CLK(leaf_clk),
    .D(in_buffered),
    .QN(in_qn)
  );
  INVx1_ASAP7_75t_L logic_1 (
    .A(in_qn),
    .Y(stage_1)
  );
  NAND2xp5_ASAP7_75t_SL logic_2 (
    .A(stage_1),
    .B(in_qn),
    .Y(stage_2)
  );
  DFFHQNx1_ASAP7_75t_L \launch_reg  (
    .CLK(leaf_clk),
    .D(stage_2),
    .QN(out_qn)
  );
  BUFx2_ASAP7_75t_L output_buffer (
    .A(out_qn),
    .Y(out_data)
  );
  fakeram7_256x32 \u_table.u_macro  (
    .clk(leaf_clk)
  );
endmodule
