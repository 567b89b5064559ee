// Report fence gate: one latched pass bit for each slice's written-report count.
module slice_fence_check (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        load,         // a new job takes this gate
  input  logic [3:0]  load_pass,    // pass bits that the job brings along
  input  logic [63:0] fence,
  input  logic [63:0] written,
  output logic [3:0]  pass,
  output logic        open
);

  logic [3:0] reached;

  // Counts are modulo 2^16 and compared as signed distances. Each bit latches once its
  // count has reached the fence, because the count may later run half its range beyond it.
  always_comb begin
    for (int peer = 0; peer < 4; peer++) begin
      reached[peer] = !(16'(written[16*peer +: 16] - fence[16*peer +: 16]) >= 16'h8000);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pass <= 4'b0000;
    end else if (load) begin
      pass <= load_pass;
    end else begin
      pass <= pass | reached;
    end
  end

  assign open = &pass;

endmodule
