// Byte stream of the slice: segment buffers, class map and the class FIFO ahead of the lanes.
module slice_stream #(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 reset_n,
  input  logic                 test_mode,

  // SEGMENT WRITES
  input  logic                 write_valid,
  input  logic                 write_half,
  input  logic [7:0]           write_address,
  input  logic [63:0]          write_data,

  // JOB TO STREAM
  input  logic                 jobs_present,
  input  logic                 job_ready,
  input  logic                 job_half,
  input  logic [10:0]          job_last_index,
  output logic                 job_taken,

  // CLASS MAP ACCESS
  input  logic                 class_access,
  input  logic                 class_write,
  input  logic [7:0]           class_address,
  input  logic [31:0]          class_data,
  output logic [31:0]          class_read_data,

  // HEAD OF THE CLASS FIFO
  input  logic                 advance,
  output logic                 head_first,
  output logic                 head_last,
  output logic                 head_half,
  output logic [4*LANES-1:0]   head_classes,
  output logic                 next_valid,
  output logic                 next_first,
  output logic                 next_last
);

  localparam int CLASS_BITS = 4 * LANES;
  localparam int ENTRY_BITS = CLASS_BITS + 3;
  localparam int FIFO_DEPTH = 8;         // covers the six-cycle credit loop
  localparam int COUNT_BITS = 4;

  logic                  stream_clock;
  logic                  busy;

  logic                  cursor_valid;
  logic                  cursor_half;
  logic [10:0]           cursor_index;
  logic [10:0]           cursor_last_index;
  logic [COUNT_BITS-1:0] credits;
  logic                  emit;
  logic                  emit_last;

  logic                  fetch_valid;
  logic                  fetch_half;
  logic [7:0]            fetch_word;
  logic [2:0]            fetch_select;
  logic                  fetch_read;
  logic                  fetch_first;
  logic                  fetch_last;

  logic [1:0]            segment_enable;
  logic [1:0]            segment_write;
  logic [7:0]            segment_address [2];
  logic [63:0]           segment_data [2];

  logic                  data_valid;
  logic                  data_half;
  logic [2:0]            data_select;
  logic                  data_read;
  logic                  data_first;
  logic                  data_last;
  logic [63:0]           word;
  logic [63:0]           word_source;

  logic                  byte_valid;
  logic                  byte_half;
  logic                  byte_first;
  logic                  byte_last;
  logic [7:0]            byte_value;

  logic                  class_valid;
  logic                  class_half;
  logic                  class_first;
  logic                  class_last;
  logic [31:0]           class_row;
  logic [7:0]            class_map_address;

  logic [ENTRY_BITS-1:0] fifo [FIFO_DEPTH];
  logic [COUNT_BITS-1:0] fifo_count;
  logic [COUNT_BITS-1:0] fifo_count_next;
  logic [ENTRY_BITS-1:0] push_entry;
  logic [ENTRY_BITS-1:0] head_next;
  logic [FIFO_DEPTH-1:0] fifo_write;

  // CLOCK GATE
  // Kept running through reset so that the synchronous reset reaches every flop.
  assign busy = cursor_valid | fetch_valid | data_valid | byte_valid | class_valid | (fifo_count != '0);

  clock_gate u_stream_gate (
    .clk       (clk),
    .enable    (jobs_present | busy | !reset_n),
    .test_mode (test_mode),
    .gated_clk (stream_clock)
  );

  // CURSOR
  assign emit = cursor_valid & (credits != '0);
  assign emit_last = cursor_index == cursor_last_index;
  assign job_taken = job_ready & (!cursor_valid | (emit & emit_last));

  always_ff @(posedge stream_clock) begin
    if (!reset_n) begin
      cursor_valid <= 1'b0;
    end else if (job_taken) begin
      cursor_valid <= 1'b1;
    end else if (emit & emit_last) begin
      cursor_valid <= 1'b0;
    end
  end

  always_ff @(posedge stream_clock) begin
    if (job_taken) begin
      cursor_half <= job_half;
      cursor_index <= '0;
      cursor_last_index <= job_last_index;
    end else if (emit) begin
      cursor_index <= cursor_index + 11'd1;
    end
  end

  // CREDITS
  // One credit per FIFO entry, so bytes in flight never overrun the FIFO.
  always_ff @(posedge stream_clock) begin
    if (!reset_n) begin
      credits <= COUNT_BITS'(FIFO_DEPTH);
    end else begin
      credits <= credits - COUNT_BITS'(emit) + COUNT_BITS'(advance);
    end
  end

  // FETCH STAGE
  always_ff @(posedge stream_clock) begin
    if (!reset_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= emit;
    end
  end

  always_ff @(posedge stream_clock) begin
    fetch_half <= cursor_half;
    fetch_word <= cursor_index[10:3];
    fetch_select <= cursor_index[2:0];
    fetch_read <= cursor_index[2:0] == 3'd0;
    fetch_first <= cursor_index == 11'd0;
    fetch_last <= emit_last;
  end

  // SEGMENT BUFFERS
  for (genvar half = 0; half < 2; half++) begin : g_segment
    assign segment_write[half] = write_valid & (write_half == 1'(half));
    assign segment_enable[half] = segment_write[half] | (fetch_valid & fetch_read & (fetch_half == 1'(half)));
    assign segment_address[half] = segment_write[half] ? write_address : fetch_word;

    sram_256x64 u_buffer (
      .clk        (clk),
      .enable     (segment_enable[half]),
      .write      (segment_write[half]),
      .address    (segment_address[half]),
      .write_data (write_data),
      .read_data  (segment_data[half])
    );
  end

  // DATA STAGE
  always_ff @(posedge stream_clock) begin
    if (!reset_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= fetch_valid;
    end
  end

  always_ff @(posedge stream_clock) begin
    data_half <= fetch_half;
    data_select <= fetch_select;
    data_read <= fetch_read;
    data_first <= fetch_first;
    data_last <= fetch_last;
  end

  // The word is read once per eight bytes and kept here for the other seven.
  assign word_source = data_read ? segment_data[data_half] : word;

  always_ff @(posedge stream_clock) begin
    if (data_valid & data_read) begin
      word <= segment_data[data_half];
    end
  end

  // BYTE STAGE
  always_ff @(posedge stream_clock) begin
    if (!reset_n) begin
      byte_valid <= 1'b0;
    end else begin
      byte_valid <= data_valid;
    end
  end

  always_ff @(posedge stream_clock) begin
    byte_half <= data_half;
    byte_first <= data_first;
    byte_last <= data_last;
    byte_value <= word_source[8*data_select +: 8];
  end

  // CLASS MAP
  assign class_map_address = class_access ? class_address : byte_value;

  sram_256x32 u_class_map (
    .clk        (clk),
    .enable     (byte_valid | class_access),
    .write      (class_write),
    .address    (class_map_address),
    .write_data (class_data),
    .read_data  (class_row)
  );

  assign class_read_data = class_row;

  // CLASS STAGE
  always_ff @(posedge stream_clock) begin
    if (!reset_n) begin
      class_valid <= 1'b0;
    end else begin
      class_valid <= byte_valid;
    end
  end

  always_ff @(posedge stream_clock) begin
    class_half <= byte_half;
    class_first <= byte_first;
    class_last <= byte_last;
  end

  // CLASS FIFO
  // Entry 0 is the head, so the lanes take their class straight from a register.
  assign push_entry = {class_half, class_first, class_last, class_row[CLASS_BITS-1:0]};
  assign fifo_count_next = fifo_count + COUNT_BITS'(class_valid) - COUNT_BITS'(advance);

  always_ff @(posedge stream_clock) begin
    if (!reset_n) begin
      fifo_count <= '0;
    end else begin
      fifo_count <= fifo_count_next;
    end
  end

  for (genvar position = 0; position < FIFO_DEPTH; position++) begin : g_fifo
    logic [ENTRY_BITS-1:0] shifted;
    logic                  count_at;
    logic                  count_above;

    if (position == FIFO_DEPTH - 1) begin : g_last
      assign shifted = fifo[position];
    end else begin : g_inner
      assign shifted = fifo[position + 1];
    end

    // The late advance only selects between two compares of the registered count.
    assign count_at = fifo_count == COUNT_BITS'(position);
    assign count_above = fifo_count == COUNT_BITS'(position + 1);
    assign fifo_write[position] = class_valid & (advance ? count_above : count_at);

    always_ff @(posedge stream_clock) begin
      if (fifo_write[position]) begin
        fifo[position] <= push_entry;
      end else if (advance) begin
        fifo[position] <= shifted;
      end
    end
  end

  // HEAD
  assign {head_half, head_first, head_last, head_classes} = fifo[0];

  // HEAD AFTER THIS EDGE
  always_comb begin
    if (fifo_write[0]) begin
      head_next = push_entry;
    end else if (advance) begin
      head_next = fifo[1];
    end else begin
      head_next = fifo[0];
    end
  end

  assign next_valid = fifo_count_next != '0;
  assign next_first = head_next[CLASS_BITS+1];
  assign next_last = head_next[CLASS_BITS];

endmodule
