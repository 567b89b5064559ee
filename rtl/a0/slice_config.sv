// Configuration access of the slice: table and class-map writes and reads.
module slice_config #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                test_mode,

  // COMMAND
  input  logic                command_valid,
  input  logic [1:0]          command_op,       // 0 table write, 1 class write, 2 table read, 3 class read
  input  logic [2:0]          command_lane,
  input  logic                command_half,
  input  logic [1:0]          command_word,
  input  logic [7:0]          command_address,
  input  logic [127:0]        command_data,

  // TABLE ACCESS
  output logic                table_load,
  output logic                access_valid,
  output logic                access_write,
  output logic [2:0]          access_lane,
  output logic                access_half,
  output logic [127:0]        access_data,
  output logic                read_half,
  output logic [1:0]          read_word,
  input  logic [32*LANES-1:0] lane_read_data,

  // CLASS MAP ACCESS
  output logic                class_access,
  output logic                class_write,
  output logic [7:0]          class_address,
  output logic [31:0]         class_data,
  input  logic [31:0]         class_read_data,

  // READ REPORT
  output logic                read_valid,
  output logic [31:0]         read_data
);

  logic        table_write;
  logic        data_clock;
  logic [1:0]  access_word;
  logic        class_read;
  logic        table_read;
  logic [2:0]  read_lane;
  logic [31:0] lane_word;

  // FIRST CYCLE
  // A table command first loads its address into the lanes' held state.
  assign table_load = command_valid & !command_op[0];
  assign table_write = command_valid & (command_op == 2'd0);
  assign class_access = command_valid & command_op[0];
  assign class_write = command_valid & (command_op == 2'd1);
  assign class_address = command_address;
  assign class_data = command_data[31:0];

  // TABLE ACCESS CYCLE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      access_valid <= 1'b0;
      class_read <= 1'b0;
    end else begin
      access_valid <= table_load;
      class_read <= command_valid & (command_op == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    access_write <= !command_op[1];
    access_lane <= command_lane;
    access_half <= command_half;
    access_word <= command_word;
  end

  // The row is held for the write cycle only.
  clock_gate u_data_gate (
    .clk       (clk),
    .enable    (table_write),
    .test_mode (test_mode),
    .gated_clk (data_clock)
  );

  always_ff @(posedge data_clock) begin
    access_data <= command_data;
  end

  // TABLE READ CYCLE
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      table_read <= 1'b0;
    end else begin
      table_read <= access_valid & !access_write;
    end
  end

  always_ff @(posedge clk) begin
    read_lane <= access_lane;
    read_half <= access_half;
    read_word <= access_word;
  end

  // Lanes above LANES read as zero.
  always_comb begin
    lane_word = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (read_lane == 3'(lane)) begin
        lane_word = lane_read_data[32*lane +: 32];
      end
    end
  end

  // READ RESULT
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= class_read | table_read;
    end
  end

  always_ff @(posedge clk) begin
    if (class_read | table_read) begin
      read_data <= class_read ? class_read_data : lane_word;
    end
  end

endmodule
