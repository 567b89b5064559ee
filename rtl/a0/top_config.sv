// Configuration unit: decodes in-band commands into hub writes, reads, session clears and read reports.
module top_config (
  input  logic         core_clk,
  input  logic         rst_n,              // synchronous, active low
  input  logic         test_mode,

  // BEATS FROM INGRESS
  input  logic         beat_valid,
  input  logic         beat_first,
  input  logic         beat_last,
  input  logic [63:0]  beat_data,
  output logic         ready,
  output logic         waiting,            // a command waits for the drain or for its read report

  // SESSION CLEAR
  output logic         clear_request,
  output logic [10:0]  clear_session,
  input  logic         clear_sent,
  input  logic         seg_valid,          // segment bus beat in this cycle

  // HUB
  input  logic         hub_idle,
  output logic         cfg_valid,
  output logic [1:0]   cfg_op,
  output logic [1:0]   cfg_slice,
  output logic [2:0]   cfg_lane,
  output logic         cfg_half,
  output logic [1:0]   cfg_word,
  output logic [7:0]   cfg_addr,
  output logic [127:0] cfg_data,

  // READ REPORTS
  output logic [27:0]  read_echo,          // header bits [59:32] of the pending read
  output logic         local_valid,        // one pulse, the merger holds the report
  output logic [63:0]  local_data,
  input  logic         read_written,

  // STATUS
  input  logic [15:0]  drop_count,
  input  logic [15:0]  truncate_count
);

  localparam logic [3:0] OP_TABLE_WRITE  = 4'd1;
  localparam logic [3:0] OP_CLASS_WRITE  = 4'd2;
  localparam logic [3:0] OP_BOUND_WRITE  = 4'd3;
  localparam logic [3:0] OP_FAIL_WRITE   = 4'd4;
  localparam logic [3:0] OP_CLEAR        = 4'd5;
  localparam logic [3:0] OP_READ         = 4'd6;

  localparam logic [3:0] TARGET_TABLE    = 4'd0;
  localparam logic [3:0] TARGET_CLASS    = 4'd1;
  localparam logic [3:0] TARGET_REVISION = 4'd4;
  localparam logic [3:0] TARGET_STATUS   = 4'd5;

  localparam logic [31:0] REVISION = 32'h0000_00A0;

  localparam logic [1:0] HUB_TABLE_WRITE = 2'd0;
  localparam logic [1:0] HUB_CLASS_WRITE = 2'd1;
  localparam logic [1:0] HUB_TABLE_READ  = 2'd2;
  localparam logic [1:0] HUB_CLASS_READ  = 2'd3;

  typedef enum logic [1:0] {
    EXPECT_HEADER,
    EXPECT_LOW,
    EXPECT_HIGH
  } expect_t;

  typedef enum logic [1:0] {
    STATE_READY,
    STATE_DRAIN,
    STATE_CLEAR,
    STATE_READ
  } state_t;

  // COMMAND REGISTERS
  logic [31:0] header;                     // header bits [63:32]
  logic [63:0] row_low;
  logic [63:0] row_high;

  logic [3:0]  header_opcode;
  logic [3:0]  header_target;
  assign header_opcode = header[31:28];
  assign header_target = header[27:24];

  // BEAT DECODE
  expect_t expect_state;
  expect_t expect_next;
  state_t  state;
  state_t  state_next;
  logic    take;
  logic    header_beat;
  logic    load_header;
  logic    load_low;
  logic    load_high;
  logic    load_local;
  logic    drain_done;
  logic    issue_valid;
  logic [1:0] issue_op;
  logic [3:0] beat_opcode;

  assign take        = beat_valid & ready;
  assign header_beat = beat_first | (expect_state == EXPECT_HEADER);
  assign beat_opcode = beat_data[63:60];
  assign load_header = take & header_beat;
  assign load_low    = take & (header_beat | (expect_state == EXPECT_LOW));
  assign load_high   = take & !header_beat & (expect_state == EXPECT_HIGH);

  // Hub_idle is captured here, so it trails a segment beat by three cycles.
  logic       idle_seen;
  logic [1:0] quiet_cycles;

  always_ff @(posedge core_clk) begin
    idle_seen <= hub_idle;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n || seg_valid) begin
      quiet_cycles <= 2'd0;
    end else if (quiet_cycles != 2'd3) begin
      quiet_cycles <= quiet_cycles + 2'd1;
    end
  end

  assign drain_done = idle_seen & (quiet_cycles == 2'd3) & !seg_valid;

  // COMMAND SEQUENCE
  always_comb begin
    expect_next = expect_state;
    state_next  = state;
    issue_valid = 1'b0;
    issue_op    = HUB_TABLE_WRITE;
    load_local  = 1'b0;

    case (state)
      STATE_READY: begin
        if (take && header_beat) begin
          expect_next = EXPECT_HEADER;
          case (beat_opcode)
            OP_TABLE_WRITE: begin
              // A table write cut off by the end of the packet is dropped.
              if (!beat_last) begin
                expect_next = EXPECT_LOW;
              end
            end
            OP_CLASS_WRITE,
            OP_BOUND_WRITE,
            OP_FAIL_WRITE,
            OP_READ: begin
              state_next = STATE_DRAIN;
            end
            OP_CLEAR: begin
              state_next = STATE_CLEAR;
            end
            default: begin
            end
          endcase
        end else if (take && expect_state == EXPECT_LOW) begin
          expect_next = beat_last ? EXPECT_HEADER : EXPECT_HIGH;
        end else if (take && expect_state == EXPECT_HIGH) begin
          expect_next = EXPECT_HEADER;
          state_next  = STATE_DRAIN;
        end
      end

      STATE_DRAIN: begin
        if (drain_done) begin
          state_next = STATE_READY;
          case (header_opcode)
            OP_TABLE_WRITE: begin
              issue_valid = 1'b1;
              issue_op    = HUB_TABLE_WRITE;
            end
            OP_CLASS_WRITE: begin
              issue_valid = 1'b1;
              issue_op    = HUB_CLASS_WRITE;
            end
            OP_READ: begin
              state_next = STATE_READ;
              if (header_target == TARGET_TABLE) begin
                issue_valid = 1'b1;
                issue_op    = HUB_TABLE_READ;
              end else if (header_target == TARGET_CLASS) begin
                issue_valid = 1'b1;
                issue_op    = HUB_CLASS_READ;
              end else begin
                load_local = 1'b1;
              end
            end
            default: begin
            end
          endcase
        end
      end

      STATE_CLEAR: begin
        if (clear_sent) begin
          state_next = STATE_READY;
        end
      end

      STATE_READ: begin
        if (read_written) begin
          state_next = STATE_READY;
        end
      end

      default: begin
        state_next = STATE_READY;
      end
    endcase
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      expect_state <= EXPECT_HEADER;
      state        <= STATE_READY;
      ready        <= 1'b0;
      waiting      <= 1'b0;
    end else begin
      expect_state <= expect_next;
      state        <= state_next;
      ready        <= (state_next == STATE_READY);
      waiting      <= (state_next == STATE_DRAIN) | (state_next == STATE_READ);
    end
  end

  assign clear_request = (state == STATE_CLEAR);
  assign clear_session = row_low[10:0];

  // GATED COMMAND REGISTERS
  logic header_clk;
  logic row_low_clk;
  logic row_high_clk;

  clock_gate u_header_gate (
    .clk       (core_clk),
    .enable    (load_header),
    .test_mode (test_mode),
    .gated_clk (header_clk)
  );

  clock_gate u_row_low_gate (
    .clk       (core_clk),
    .enable    (load_low),
    .test_mode (test_mode),
    .gated_clk (row_low_clk)
  );

  clock_gate u_row_high_gate (
    .clk       (core_clk),
    .enable    (load_high | load_local),
    .test_mode (test_mode),
    .gated_clk (row_high_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= beat_data[63:32];
  end

  // The low half takes every header too, whose data field carries the class entry or the session.
  always_ff @(posedge row_low_clk) begin
    row_low <= beat_data;
  end

  // A local read parks its word in the high half of the row, which no read uses.
  logic [31:0] local_word;

  always_comb begin
    case (header_target)
      TARGET_REVISION: local_word = REVISION;
      TARGET_STATUS:   local_word = {truncate_count, drop_count};
      default:         local_word = 32'd0;
    endcase
  end

  always_ff @(posedge row_high_clk) begin
    row_high <= load_local ? {32'd0, local_word} : beat_data;
  end

  // HUB CONFIGURATION BUS
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_valid <= 1'b0;
    end else begin
      cfg_valid <= issue_valid;
    end
  end

  // Class-map accesses carry no lane, half or word, and B0 gives word codes 1 and 2 other meanings.
  logic table_access;
  assign table_access = (issue_op == HUB_TABLE_WRITE) | (issue_op == HUB_TABLE_READ);

  always_ff @(posedge core_clk) begin
    if (issue_valid) begin
      cfg_op   <= issue_op;
      cfg_lane <= table_access ? header[21:19] : 3'd0;
      cfg_half <= table_access ? header[18] : 1'b0;
      cfg_word <= table_access ? header[17:16] : 2'd0;
    end
  end

  assign cfg_slice = header[23:22];
  assign cfg_addr  = header[7:0];
  assign cfg_data  = {row_high, row_low};

  // LOCAL READ REPORT
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      local_valid <= 1'b0;
    end else begin
      local_valid <= load_local;
    end
  end

  assign read_echo  = header[27:0];
  assign local_data = {2'b01, header[27:0], 2'b00, row_high[31:0]};

endmodule
