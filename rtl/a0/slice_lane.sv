// One DFA lane of the slice: two table SRAMs and the one-cycle next-state loop.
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
  input  logic [3:0]   byte_class,       // register output, never a decode
  input  logic         table_enable,

  // TABLE ACCESS
  input  logic         access_valid,
  input  logic         access_write,
  input  logic [2:0]   access_lane,
  input  logic         access_half,
  input  logic [127:0] access_data,
  input  logic         read_half,
  input  logic [1:0]   read_word,
  output logic [31:0]  read_data,

  // RESULT OF THE LAST BYTE
  output logic         accept,
  output logic [7:0]   reached_state
);

  logic         advance;
  logic [7:0]   address;
  logic [7:0]   held_state;
  logic [127:0] row_low;
  logic [127:0] row_high;
  logic [15:0]  entry_low;
  logic [15:0]  entry_high;
  logic [15:0]  entry;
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

  // ENTRY SELECT
  assign entry_low = row_low[16*byte_class[2:0] +: 16];
  assign entry_high = row_high[16*byte_class[2:0] +: 16];
  assign entry = byte_class[3] ? entry_high : entry_low;

  // ADDRESS MUX
  // Keep this the only logic between table outputs and address pins, because the loop closes in one cycle.
  assign address = advance ? entry[7:0] : held_state;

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
    accept <= entry[8];
    reached_state <= entry[7:0];
  end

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
