`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam real CORE_HALF_NS  = 0.5555;
  localparam real FAB_HALF_NS   = 0.8;
  localparam int  RESET_CYCLES  = 20;   // core cycles with both resets low
  localparam int  ACT_EDGES     = 1;    // a reset shows at in_ready and rpt_valid after one edge of their clock
  localparam int  READY_LIMIT   = 300;  // core cycles from release until in_ready must rise
  localparam int  RUN_CYCLES    = 400;  // core cycles after release

  logic        core_clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        core_rst_n = 1'bx;
  logic        fab_rst_n = 1'bx;
  logic        in_ready;
  logic        rpt_valid;
  logic [63:0] rpt_data;
  logic [22:0] scan_out;

  int core_edges = 0;
  int fab_edges = 0;
  int release_edge = -1;
  int ready_rise = -1;
  int in_ready_unknown = 0;
  int rpt_valid_unknown = 0;

  // Data inputs and scan_in stay unknown: with in_valid low and scan_en low none of them may reach a
  // control output.
  adak_pme dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_data    (64'bx),
    .in_start   (1'bx),
    .in_end     (1'bx),
    .in_bytes   (3'bx),
    .in_type    (2'bx),
    .in_session (11'bx),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (1'b1),
    .rpt_data   (rpt_data),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (23'bx),
    .scan_out   (scan_out)
  );

  // CLOCKS
  // fab_clk starts a quarter period late, so the two clocks never share an edge.
  always #(CORE_HALF_NS) core_clk = !core_clk;
  initial begin
    #(FAB_HALF_NS / 2);
    forever #(FAB_HALF_NS) fab_clk = !fab_clk;
  end

  // CHECKS
  // Each output is sampled a quarter period after the edge of its own clock.
  always @(posedge core_clk) begin
    core_edges++;
    #(CORE_HALF_NS / 2);
    if (core_edges >= ACT_EDGES) begin
      if ($isunknown(in_ready)) begin
        if (in_ready_unknown < 10)
          $display("XCHECK in_ready unknown at core edge %0d", core_edges);
        in_ready_unknown++;
      end else if (in_ready && release_edge >= 0 && ready_rise < 0) begin
        ready_rise = core_edges - release_edge;
      end
    end
  end

  always @(posedge fab_clk) begin
    fab_edges++;
    #(FAB_HALF_NS / 2);
    if (fab_edges >= ACT_EDGES && $isunknown(rpt_valid)) begin
      if (rpt_valid_unknown < 10)
        $display("XCHECK rpt_valid unknown at fab edge %0d", fab_edges);
      rpt_valid_unknown++;
    end
  end

  // SEQUENCE
  // The resets start unknown and fall before the first edge, so the synchronizers see an assertion.
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    release_edge = core_edges;
    repeat (RUN_CYCLES) @(negedge core_clk);
    $display("XCHECK SUMMARY core_edges %0d fab_edges %0d in_ready_unknown %0d rpt_valid_unknown %0d ready_rise %0d ready_limit %0d",
             core_edges, fab_edges, in_ready_unknown, rpt_valid_unknown, ready_rise, READY_LIMIT);
    $finish;
  end

endmodule
