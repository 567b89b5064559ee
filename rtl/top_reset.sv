// Reset synchronizers and registered reset fan-out for the core and fabric clock domains.
module top_reset (
  input  logic       core_clk,
  input  logic       fab_clk,
  input  logic       core_rst_n,        // asynchronous port reset
  input  logic       fab_rst_n,         // asynchronous port reset
  input  logic       test_mode,
  output logic       ready_rst_n,       // in_ready flop only, one cycle ahead of the fan-out
  output logic       ingress_rst_n,     // ingress stage and configuration unit
  output logic       egress_rst_n,      // merger and core side of the report FIFO
  output logic       hub_rst_n,
  output logic [3:0] slice_rst_n,
  output logic       report_fab_rst_n,  // fabric side of the report FIFO
  output logic       report_output_rst_n // rpt_valid flop only
);

  logic core_early_rst_n;
  logic core_stretched_rst_n;
  logic fab_early_rst_n;
  logic fab_stretched_rst_n;

  // CORE DOMAIN
  top_reset_stretch u_core_stretch (
    .clk             (core_clk),
    .port_rst_n      (core_rst_n),
    .test_mode       (test_mode),
    .early_rst_n     (core_early_rst_n),
    .stretched_rst_n (core_stretched_rst_n)
  );

  // The in_ready flop sees the synchronizer output, so that in_ready falls at the first edge of a reset,
  // and the registered ingress reset, so that it stays low until the ingress itself has left reset.
  assign ready_rst_n = core_early_rst_n & ingress_rst_n;

  // One flop per destination, so that each channel and partition gets a short local reset net.
  always_ff @(posedge core_clk) begin
    ingress_rst_n <= core_stretched_rst_n;
    egress_rst_n  <= core_stretched_rst_n;
    hub_rst_n     <= core_stretched_rst_n;
    slice_rst_n   <= {4{core_stretched_rst_n}};
  end

  // FABRIC DOMAIN
  top_reset_stretch u_fab_stretch (
    .clk             (fab_clk),
    .port_rst_n      (fab_rst_n),
    .test_mode       (test_mode),
    .early_rst_n     (fab_early_rst_n),
    .stretched_rst_n (fab_stretched_rst_n)
  );

  // rpt_valid falls at the first fab_clk edge of a reset, as in_ready does on the core side.
  assign report_output_rst_n = fab_early_rst_n & report_fab_rst_n;

  always_ff @(posedge fab_clk) begin
    report_fab_rst_n <= fab_stretched_rst_n;
  end

endmodule
