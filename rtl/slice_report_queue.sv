// Report queue of the slice, with the per-half report fence and the credits toward the merger.
module slice_report_queue #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               test_mode,

  // MATCH REPORTS OF ONE BYTE
  input  logic               match_valid,
  input  logic [LANES-1:0]   match_accept,
  input  logic [8*LANES-1:0] match_states,
  input  logic [23:0]        match_offset,
  input  logic               match_half,

  // READ REPORT
  input  logic               read_valid,
  input  logic [31:0]        read_data,

  // FENCE
  input  logic               rearm,
  input  logic               rearm_half,
  input  logic [63:0]        rearm_fence,
  input  logic [10:0]        rearm_session,
  input  logic [3:0]         rearm_pass,
  input  logic [63:0]        written,

  // SCAN ROOM AND COUNTS
  input  logic               advance,
  output logic               room,
  output logic [1:0]         half_empty,
  output logic [15:0]        match_total_next,

  // REPORT PORT
  input  logic               credit,
  output logic               report_valid,
  output logic [63:0]        report_data
);

  localparam int DEPTH = 16;
  localparam int CREDITS = 8;
  localparam int BODY_BITS = 35;
  localparam int ENTRY_BITS = BODY_BITS + 2;

  logic [ENTRY_BITS-1:0] entries [DEPTH];
  logic [4:0]            count;
  logic [3:0]            head;
  logic [3:0]            tail;
  logic [3:0]            credits;
  logic [4:0]            half_count [2];
  logic [15:0]           match_total;

  logic [LANES-1:0]      push_mask;
  logic [2:0]            rank [LANES];
  logic [2:0]            match_count;
  logic [3:0]            push_count;
  logic [3:0]            slot [LANES];
  logic [BODY_BITS-1:0]  lane_body [LANES];

  logic [BODY_BITS-1:0]  head_body;
  logic [3:0]            head_plus;
  logic                  head_valid;
  logic                  head_read;
  logic                  head_half;
  logic [1:0]            entry_tag [DEPTH];
  logic [4:0]            count_next;
  logic [3:0]            credits_next;
  logic                  credits_valid;
  logic                  pop;
  logic [63:0]           head_report;
  logic [5:0]            demand;
  logic [4:0]            count_pushed;
  logic [3:0]            credits_returned;

  logic [10:0]           gate_session [2];
  logic [1:0]            gate_open;

  // RANKS
  // Accepting lanes of one byte take consecutive slots in lane index order.
  assign push_mask = match_valid ? match_accept : '0;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      rank[lane] = '0;
      for (int lower = 0; lower < lane; lower++) begin
        rank[lane] = rank[lane] + 3'(push_mask[lower]);
      end
    end
  end

  always_comb begin
    match_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      match_count = match_count + 3'(push_mask[lane]);
    end
  end

  assign push_count = 4'(match_count) + 4'(read_valid);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign slot[lane] = tail + 4'(rank[lane]);
    assign lane_body[lane] = {3'(lane), match_states[8*lane +: 8], match_offset};
  end

  // STORAGE
  for (genvar position = 0; position < DEPTH; position++) begin : g_entry
    logic                  write;
    logic [ENTRY_BITS-1:0] value;

    always_comb begin
      write = read_valid & (tail == 4'(position));
      value = {1'b1, 1'b0, 3'b000, read_data};
      for (int lane = 0; lane < LANES; lane++) begin
        if (push_mask[lane] & (slot[lane] == 4'(position))) begin
          write = 1'b1;
          value = {1'b0, match_half, lane_body[lane]};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write) begin
        entries[position] <= value;
      end
    end

    // kind and half after the edge
    assign entry_tag[position] = write ? value[ENTRY_BITS-1 -: 2] : entries[position][ENTRY_BITS-1 -: 2];
  end

  // HEAD
  // Kind and half of the head entry are kept in registers, so that the pop decision
  // starts from flops rather than from a read of the queue.
  assign head_body = entries[head][BODY_BITS-1:0];
  assign head_plus = head + 4'd1;
  assign pop = head_valid & credits_valid & (head_read | gate_open[head_half]);

  always_ff @(posedge clk) begin
    if (pop) begin
      {head_read, head_half} <= entry_tag[head_plus];
    end else begin
      {head_read, head_half} <= entry_tag[head];
    end
  end

  // POINTERS
  // The late pop only selects between sums formed without it.
  assign count_pushed = count + 5'(push_count);
  assign credits_returned = credits + 4'(credit);
  assign count_next = pop ? count_pushed - 5'd1 : count_pushed;
  assign credits_next = pop ? credits_returned - 4'd1 : credits_returned;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      count <= '0;
      head_valid <= 1'b0;
      head <= '0;
      tail <= '0;
      credits <= 4'(CREDITS);
      credits_valid <= 1'b1;
      match_total <= '0;
    end else begin
      count <= count_next;
      head_valid <= count_next != '0;
      head <= pop ? head_plus : head;
      tail <= tail + push_count;
      credits <= credits_next;
      credits_valid <= credits_next != '0;
      match_total <= match_total_next;
    end
  end

  assign match_total_next = match_total + 16'(match_count);

  // REPORTS PER HALF
  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [4:0]  added;
    logic [4:0]  half_added;
    logic        removed;
    logic        gate_clock;
    logic [63:0] fence;
    logic [10:0] session;

    assign added = (match_half == 1'(half)) ? 5'(match_count) : 5'd0;
    assign removed = pop & !head_read & (head_half == 1'(half));

    assign half_added = half_count[half] + added;

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        half_count[half] <= '0;
      end else begin
        half_count[half] <= removed ? half_added - 5'd1 : half_added;
      end
    end

    assign half_empty[half] = half_count[half] == '0;

    // FENCE GATE
    clock_gate u_fence_gate (
      .clk       (clk),
      .enable    (rearm & (rearm_half == 1'(half))),
      .test_mode (test_mode),
      .gated_clk (gate_clock)
    );

    always_ff @(posedge gate_clock) begin
      fence <= rearm_fence;
      session <= rearm_session;
    end

    assign gate_session[half] = session;

    // The job's pass bits come along from its shadow, which has watched the counts
    // since the job arrived, so a wrap of the counts cannot close the gate again.
    logic [3:0] pass;

    slice_fence_check u_fence_check (
      .clk       (clk),
      .reset_n   (reset_n),
      .load      (rearm & (rearm_half == 1'(half))),
      .load_pass (rearm_pass),
      .fence     (fence),
      .written   (written),
      .pass      (pass),
      .open      (gate_open[half])
    );
  end

  // SCAN ROOM
  // The byte now scanning and the byte to be decided may each add LANES reports.
  assign demand = 6'(count) + 6'(match_count) + (advance ? 6'(LANES) : 6'd0);
  assign room = demand <= 6'(DEPTH - LANES);

  // REPORT OUTPUT
  always_comb begin
    if (head_read) begin
      head_report = {2'b01, 30'd0, head_body[31:0]};
    end else begin
      head_report = {2'b00, gate_session[head_half], head_body, 16'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      report_valid <= 1'b0;
    end else begin
      report_valid <= pop;
    end
  end

  // The data register follows the head in every cycle and is read only with report_valid.
  always_ff @(posedge clk) begin
    report_data <= head_report;
  end

endmodule
