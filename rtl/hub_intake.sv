// Segment intake: beat FIFO with credits, buffer choice and segment-buffer writes.
module hub_intake (
  input  logic             clk,
  input  logic             reset_n,

  // beats from the ingress stage
  input  logic             seg_valid,
  input  logic             seg_start,
  input  logic             seg_end,
  input  logic [2:0]       seg_bytes,
  input  logic [10:0]      seg_session,
  input  logic             seg_clear,
  input  logic [63:0]      seg_data,
  output logic             seg_credit,

  // buffer allocation
  input  logic [7:0]       free_entries,
  output logic             allocate_valid,
  output logic [2:0]       allocate_entry,

  // job request at the end beat
  output logic             request_valid,
  output logic [2:0]       request_entry,
  output logic [10:0]      request_session,
  output logic [11:0]      request_bytes,

  // segment-buffer writes, one port group per slice
  output logic [3:0]       wr_valid,
  output logic [3:0]       wr_half,
  output logic [3:0][7:0]  wr_addr,
  output logic [3:0][63:0] wr_data,

  output logic             intake_empty
);

  typedef struct packed {
    logic        start;
    logic        last;
    logic [2:0]  bytes;
    logic [10:0] session;
    logic        clear;
    logic [63:0] data;
  } beat_t;

  // INPUT CAPTURE
  logic  capture_valid;
  beat_t capture_beat;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= seg_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_beat.start   <= seg_start;
    capture_beat.last    <= seg_end;
    capture_beat.bytes   <= seg_bytes;
    capture_beat.session <= seg_session;
    capture_beat.clear   <= seg_clear;
    capture_beat.data    <= seg_data;
  end

  // BEAT QUEUE
  // A head register and three slots behind it hold the four beats the top may send on credit.
  localparam int SLOTS = 3;

  beat_t      storage [SLOTS];
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] stored;
  logic       head_valid;
  beat_t      head;
  beat_t      oldest;
  logic       head_free;
  logic       from_storage;
  logic       from_capture;
  logic       store;
  logic       pop;

  assign head_free    = !head_valid || pop;
  assign from_storage = head_free && (stored != 2'd0);
  assign from_capture = head_free && (stored == 2'd0) && capture_valid;
  assign store        = capture_valid && !from_capture;

  // The slot under the write pointer is always empty, so every captured beat is written there
  // and the pointer moves only when the beat stays; this keeps the pop out of the write enable.
  always_ff @(posedge clk) begin
    if (capture_valid) begin
      storage[write_pointer] <= capture_beat;
    end
  end

  always_comb begin
    case (read_pointer)
      2'd0: oldest = storage[0];
      2'd1: oldest = storage[1];
      default: oldest = storage[2];
    endcase
  end

  always_ff @(posedge clk) begin
    if (from_storage) begin
      head <= oldest;
    end else if (from_capture) begin
      head <= capture_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      stored        <= 2'd0;
      head_valid    <= 1'b0;
    end else begin
      if (store) begin
        write_pointer <= (write_pointer == 2'(SLOTS - 1)) ? 2'd0 : write_pointer + 2'd1;
      end
      if (from_storage) begin
        read_pointer <= (read_pointer == 2'(SLOTS - 1)) ? 2'd0 : read_pointer + 2'd1;
      end
      stored <= stored + {1'b0, store} - {1'b0, from_storage};
      if (head_free) begin
        head_valid <= from_storage || from_capture;
      end
    end
  end

  // CREDIT RETURN
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      seg_credit <= 1'b0;
    end else begin
      seg_credit <= pop;
    end
  end

  // PACKET STATE
  logic        packet_open;
  logic [2:0]  packet_entry;
  logic [10:0] packet_session;
  logic        packet_clear;
  logic [8:0]  beat_index;        // saturates at 256
  logic        pick_valid;
  logic [2:0]  pick_entry;
  logic        opening;
  logic        discarding;
  logic        beat_taken;
  logic [2:0]  beat_entry;
  logic        beat_clear;
  logic [10:0] beat_session;
  logic        beat_write;

  // A beat without a start while no packet is open is dropped.
  assign opening    = head_valid && !packet_open && head.start && pick_valid;
  assign discarding = head_valid && !packet_open && !head.start;
  assign pop        = opening || discarding || (head_valid && packet_open);

  assign beat_taken = opening || (head_valid && packet_open);
  assign beat_entry       = packet_open ? packet_entry : pick_entry;
  assign beat_clear       = packet_open ? packet_clear : head.clear;
  assign beat_session     = packet_open ? packet_session : head.session;
  assign beat_write       = beat_taken && !beat_clear && !beat_index[8];

  assign allocate_valid = opening;
  assign allocate_entry = pick_entry;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      packet_open <= 1'b0;
    end else if (beat_taken) begin
      packet_open <= !head.last;
    end
  end

  always_ff @(posedge clk) begin
    if (opening) begin
      packet_entry   <= pick_entry;
      packet_session <= head.session;
      packet_clear   <= head.clear;
    end
  end

  // The beat index rests at zero between packets.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_index <= 9'd0;
    end else if (beat_taken) begin
      if (head.last) begin
        beat_index <= 9'd0;
      end else if (!beat_index[8]) begin
        beat_index <= beat_index + 9'd1;
      end
    end
  end

  // BUFFER CHOICE
  // Take the lowest slice with both halves free, else the lowest free half.
  // The entry taken in this cycle is masked out because its state changes a cycle later.
  logic [7:0] available;
  logic [3:0] empty_slices;
  logic       next_pick_valid;
  logic [2:0] next_pick_entry;

  always_comb begin
    available = free_entries;
    if (opening) begin
      available[pick_entry] = 1'b0;
    end
  end

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      empty_slices[slice] = available[2*slice] && available[2*slice+1];
    end
  end

  always_comb begin
    next_pick_valid = 1'b0;
    next_pick_entry = 3'd0;
    for (int entry = 7; entry >= 0; entry--) begin
      if (available[entry]) begin
        next_pick_valid = 1'b1;
        next_pick_entry = 3'(entry);
      end
    end
    for (int slice = 3; slice >= 0; slice--) begin
      if (empty_slices[slice]) begin
        next_pick_entry = {2'(slice), 1'b0};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= next_pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    pick_entry <= next_pick_entry;
  end

  // JOB REQUEST
  // Beats past the 256th are dropped, so a cut segment is scanned as 2048 bytes.
  logic [3:0] last_bytes;

  assign last_bytes = (head.bytes == 3'd0) ? 4'd8 : {1'b0, head.bytes};

  assign request_valid   = beat_taken && head.last;
  assign request_entry   = beat_entry;
  assign request_session = beat_session;

  always_comb begin
    if (beat_clear) begin
      request_bytes = 12'd0;
    end else if (beat_index[8]) begin
      request_bytes = 12'd2048;
    end else begin
      request_bytes = {1'b0, beat_index[7:0], 3'b000} + {8'd0, last_bytes};
    end
  end

  // SEGMENT BUFFER WRITES
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wr_valid <= 4'd0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        wr_valid[slice] <= beat_write && (beat_entry[2:1] == 2'(slice));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (beat_write && (beat_entry[2:1] == 2'(slice))) begin
        wr_half[slice] <= beat_entry[0];
        wr_addr[slice] <= beat_index[7:0];
        wr_data[slice] <= head.data;
      end
    end
  end

  // IDLE STATUS
  assign intake_empty = !capture_valid && !head_valid && !packet_open;

endmodule
