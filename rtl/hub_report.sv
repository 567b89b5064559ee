// Report feedthrough for slices 0 and 1 and the written-count copies.
module hub_report (
  input  logic             clk,
  input  logic             reset_n,

  // slices 0 and 1
  input  logic [1:0]       slice_rpt_valid,
  input  logic [1:0][63:0] slice_rpt_data,
  output logic [1:0]       slice_rpt_credit,
  output logic [1:0][63:0] slice_rpt_written,

  // report merger
  output logic [1:0]       ft_rpt_valid,
  output logic [1:0][63:0] ft_rpt_data,
  input  logic [1:0]       ft_rpt_credit,
  input  logic [63:0]      rpt_written,

  output logic [63:0]      written_count    // registered copy for the idle check
);

  // FEEDTHROUGH STAGE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ft_rpt_valid     <= 2'd0;
      slice_rpt_credit <= 2'd0;
    end else begin
      ft_rpt_valid     <= slice_rpt_valid;
      slice_rpt_credit <= ft_rpt_credit;
    end
  end

  always_ff @(posedge clk) begin
    ft_rpt_data <= slice_rpt_data;
  end

  // WRITTEN COUNTS
  // Each of slices 0 and 1 gets its own register, placed toward its port group.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slice_rpt_written <= '0;
    end else begin
      slice_rpt_written[0] <= rpt_written;
      slice_rpt_written[1] <= rpt_written;
    end
  end

  assign written_count = slice_rpt_written[0];

endmodule
