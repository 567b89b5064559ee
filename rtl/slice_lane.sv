// One DFA lane of the slice: two table SRAMs, the repeat counter and the one-cycle next-state loop.
module slice_lane #(
  parameter int LANE_INDEX = 0
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         test_mode,

  // SCAN CONTROL
  input  logic         advance_next,     // the head byte is taken in the next cycle
  input  logic         load,             // held state takes load_state at the edge
  input  logic [7:0]   load_state,
  input  logic [3:0]   next_class,       // class of the head byte after this edge
  input  logic         table_enable,
  input  logic         count_load,       // a cycle after load, when the lane is idle
  input  logic [11:0]  load_count,

  // TABLE ACCESS
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [2:0]   access_lane,
  input  logic         access_half,
  input  logic [127:0] access_data,
  input  logic         read_half,
  input  logic [1:0]   read_word,
  output logic [31:0]  read_data,

  // REGISTER ACCESS
  input  logic         bound_write,
  input  logic         fail_write,
  input  logic [2:0]   register_lane,
  input  logic [3:0]   write_index,
  input  logic [11:0]  write_value,
  input  logic [3:0]   read_index,
  input  logic         read_fail,
  output logic [11:0]  register_data,

  // RESULT OF THE LAST BYTE
  output logic         accept,
  output logic [7:0]   reached_state,
  output logic [11:0]  count
);

  logic         advance;
  logic [7:0]   address;
  logic [7:0]   held_state;
  logic [127:0] row_low;
  logic [127:0] row_high;
  logic         class_clock;
  logic [15:0]  class_select;     // one-hot class of the byte taken in this cycle
  logic [15:0]  entry;
  logic [15:0]  test_pass;
  logic [7:0]   fail_state;
  logic         test_fail;
  logic [7:0]   alternate;
  logic         take_entry;
  logic         state_clock;
  logic         report_clock;
  logic         select_low;
  logic         select_high;
  logic         write_low;
  logic         write_high;
  logic [127:0] read_row;

  // LOCAL ADVANCE
  // Each lane keeps its own copy of the scan decision, so the loop's select stays local.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      advance <= 1'b0;
    end else begin
      advance <= advance_next;
    end
  end

  // CLASS SELECT
  // Each lane decodes its own copy of the class ahead of the edge, so the entry select is a plain AND-OR
  // of the table outputs and no shared class register fans out into every lane's loop.
  clock_gate u_class_gate (
    .clk       (clk),
    .enable    (advance_next),
    .test_mode (test_mode),
    .gated_clk (class_clock)
  );

  always_ff @(posedge class_clock) begin
    class_select <= 16'd1 << next_class;
  end

  // ENTRY SELECT
  always_comb begin
    entry = '0;
    for (int column = 0; column < 8; column++) begin
      entry |= {16{class_select[column]}} & row_low[16*column +: 16];
      entry |= {16{class_select[column + 8]}} & row_high[16*column +: 16];
    end
  end

  // BOUND TEST
  // The counter is compared with all 16 bounds from registers while the tables are read, so the loop
  // adds only the select of one compare bit and the fail-state mux.
  assign test_fail = (entry[10:9] == 2'd3) & !test_pass[entry[14:11]];

  // ADDRESS MUX
  // The choice between fail state and held state comes from registers early in the cycle, so the late
  // bound test only picks between it and the entry's next state.
  assign alternate = advance ? fail_state : held_state;
  assign take_entry = advance & !test_fail;
  assign address = take_entry ? entry[7:0] : alternate;

  // HELD STATE
  clock_gate u_state_gate (
    .clk       (clk),
    .enable    (advance | load),
    .test_mode (test_mode),
    .gated_clk (state_clock)
  );

  always_ff @(posedge state_clock) begin
    held_state <= load ? load_state : address;
  end

  // REPORT REGISTERS
  clock_gate u_report_gate (
    .clk       (clk),
    .enable    (advance),
    .test_mode (test_mode),
    .gated_clk (report_clock)
  );

  always_ff @(posedge report_clock) begin
    accept <= entry[8] & !test_fail;
    reached_state <= address;
  end

  // REPEAT COUNTER
  slice_counter u_counter (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_mode   (test_mode),
    .advance     (advance),
    .operation   (entry[10:9]),
    .load        (count_load),
    .load_count  (load_count),
    .count       (count),
    .test_pass   (test_pass),
    .fail_state  (fail_state),
    .bound_write (bound_write & (register_lane == 3'(LANE_INDEX))),
    .fail_write  (fail_write & (register_lane == 3'(LANE_INDEX))),
    .write_index (write_index),
    .write_value (write_value),
    .read_index  (read_index),
    .read_fail   (read_fail),
    .read_value  (register_data)
  );

  // TABLE SRAMS
  assign select_low = access_valid & (access_lane == 3'(LANE_INDEX)) & !access_half;
  assign select_high = access_valid & (access_lane == 3'(LANE_INDEX)) & access_half;
  assign write_low = select_low & access_write;
  assign write_high = select_high & access_write;

  sram_256x128 u_table_low (
    .clk        (clk),
    .enable     (table_enable | select_low),
    .write      (write_low),
    .address    (address),
    .write_data (access_data),
    .read_data  (row_low)
  );

  sram_256x128 u_table_high (
    .clk        (clk),
    .enable     (table_enable | select_high),
    .write      (write_high),
    .address    (address),
    .write_data (access_data),
    .read_data  (row_high)
  );

  // TABLE READ WORD
  assign read_row = read_half ? row_high : row_low;
  assign read_data = read_row[32*read_word +: 32];

endmodule
