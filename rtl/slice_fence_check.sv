// Report fence compare: every slice has written at least as many reports as the fence names.
module slice_fence_check (
  input  logic [31:0] written,
  input  logic [31:0] fence,
  output logic        reached
);

  // Counts are modulo 256 and compared as signed distances.
  always_comb begin
    reached = 1'b1;
    for (int peer = 0; peer < 4; peer++) begin
      if (8'(written[8*peer +: 8] - fence[8*peer +: 8]) >= 8'd128) begin
        reached = 1'b0;
      end
    end
  end

endmodule
