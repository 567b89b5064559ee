// Bounded-repeat counter of one lane, with its bounds, fail state and bound tests.
module slice_counter (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,

  // COUNT
  input  logic         advance,          // the lane takes a byte in this cycle
  input  logic [1:0]   operation,        // counter op of the taken entry
  input  logic         load,
  input  logic [11:0]  load_count,
  output logic [11:0]  count,
  output logic [15:0]  test_pass,        // from registers only, ready early in the cycle
  output logic [7:0]   fail_state,

  // REGISTER ACCESS
  input  logic         bound_write,      // already qualified by lane
  input  logic         fail_write,
  input  logic [3:0]   write_index,
  input  logic [11:0]  write_value,      // zero while reset_n is low
  input  logic [3:0]   read_index,
  input  logic         read_fail,
  output logic [11:0]  read_value
);

  logic        count_clock;
  logic [11:0] count_next;
  logic [11:0] bound [16];

  // COUNT UPDATE
  always_comb begin
    case (operation)
      2'd1: count_next = 12'd0;
      2'd2: count_next = (count == 12'hFFF) ? count : count + 12'd1;
      default: count_next = count;
    endcase
  end

  clock_gate u_count_gate (
    .clk       (clk),
    .enable    (advance | load),
    .test_mode (test_mode),
    .gated_clk (count_clock)
  );

  always_ff @(posedge count_clock) begin
    count <= load ? load_count : count_next;
  end

  // BOUNDS
  // Reset opens every gate while the shared write value is zero, so the bounds clear without a reset mux.
  for (genvar index = 0; index < 16; index++) begin : g_bound
    logic        bound_clock;
    logic [11:0] value;

    clock_gate u_bound_gate (
      .clk       (clk),
      .enable    (!reset_n | (bound_write & (write_index == 4'(index)))),
      .test_mode (test_mode),
      .gated_clk (bound_clock)
    );

    always_ff @(posedge bound_clock) begin
      value <= write_value;
    end

    assign bound[index] = value;
  end

  // FAIL STATE
  logic fail_clock;

  clock_gate u_fail_gate (
    .clk       (clk),
    .enable    (!reset_n | fail_write),
    .test_mode (test_mode),
    .gated_clk (fail_clock)
  );

  always_ff @(posedge fail_clock) begin
    fail_state <= write_value[7:0];
  end

  // BOUND TESTS
  // Bounds 0 to 7 are lower limits and 8 to 15 upper limits.
  for (genvar index = 0; index < 8; index++) begin : g_test
    assign test_pass[index] = count >= bound[index];
    assign test_pass[index + 8] = count <= bound[index + 8];
  end

  // REGISTER READ
  assign read_value = read_fail ? {4'd0, fail_state} : bound[read_index];

endmodule
