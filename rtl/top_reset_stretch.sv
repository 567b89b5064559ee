// Synchronizes one asynchronous reset and stretches its release to at least 16 cycles.
module top_reset_stretch (
  input  logic clk,
  input  logic port_rst_n,        // asynchronous, active low
  input  logic test_mode,
  output logic early_rst_n,       // synchronizer output, asserts without waiting for an edge
  output logic stretched_rst_n    // synchronous, active low, from a flop
);

  logic       synced_rst_n;
  logic       release_n;
  logic [3:0] hold_count;
  logic       hold_done;

  // SYNCHRONIZER
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sync (
    .clk      (clk),
    .reset_n  (port_rst_n),
    .data_in  (1'b1),
    .data_out (synced_rst_n)
  );

  // Scan capture must not be cut short by a reset from the port, so test mode releases it.
  assign release_n = synced_rst_n | test_mode;
  assign early_rst_n = release_n;

  // STRETCHER
  always_ff @(posedge clk) begin
    if (!release_n) begin
      hold_count <= 4'd0;
      hold_done  <= 1'b0;
    end else if (!hold_done) begin
      hold_count <= hold_count + 4'd1;
      hold_done  <= (hold_count == 4'd15);
    end
  end

  assign stretched_rst_n = hold_done;

endmodule
