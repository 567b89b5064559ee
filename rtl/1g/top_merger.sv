// Report merger: per-slice input FIFOs with credit return, round robin into a register ahead of the report FIFO.
module top_merger (
  input  logic         core_clk,
  input  logic         rst_n,                  // synchronous, active low

  // SLICE REPORTS (slices 0 and 1 through the hub feedthrough)
  input  logic [3:0]   slice_valid,
  input  logic [63:0]  slice_data [4],
  output logic [3:0]   slice_credit,

  // LOCAL READ REPORT
  input  logic         local_valid,        // one pulse per read report
  input  logic [63:0]  local_data,
  input  logic [27:0]  read_echo,
  output logic         read_written,

  // REPORT FIFO WRITE PORT
  input  logic         write_ready,
  output logic         write_valid,
  output logic [63:0]  write_data,

  // WRITTEN COUNTS
  output logic [63:0]  rpt_written
);

  localparam int SLICES  = 4;
  localparam int DEPTH   = 8;
  localparam int SOURCES = SLICES + 1;       // the local read report is the last source

  localparam logic [1:0] KIND_READ = 2'b01;

  // INPUT CAPTURE
  logic [SLICES-1:0] capture_valid;
  logic [63:0]       capture_data [SLICES];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      capture_valid <= '0;
    end else begin
      capture_valid <= slice_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    capture_data <= slice_data;
  end

  // LOCAL CAPTURE
  // The configuration unit sits across the die in H1, so its report and the read header
  // are registered here before they meet the arbiter.
  logic [SOURCES-1:0] grant;
  logic        local_pulse;
  logic        local_pending;
  logic [63:0] local_held;
  logic [27:0] echo_held;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      local_pulse   <= 1'b0;
      local_pending <= 1'b0;
    end else begin
      local_pulse   <= local_valid;
      local_pending <= local_pulse | (local_pending & !grant[SOURCES-1]);
    end
  end

  always_ff @(posedge core_clk) begin
    local_held <= local_data;
    echo_held  <= read_echo;
  end

  // INPUT FIFOS
  // A slice sends only with a credit, so a FIFO never overflows and needs no full flag.
  logic [63:0]       entries [SLICES][DEPTH];
  logic [2:0]        write_pointer [SLICES];
  logic [2:0]        read_pointer [SLICES];
  logic [3:0]        entry_count [SLICES];
  logic [SLICES-1:0] fifo_valid;
  logic [63:0]       fifo_head [SLICES];

  for (genvar k = 0; k < SLICES; k++) begin : g_fifo
    assign fifo_valid[k] = (entry_count[k] != 4'd0);
    assign fifo_head[k]  = entries[k][read_pointer[k]];

    always_ff @(posedge core_clk) begin
      if (capture_valid[k]) begin
        entries[k][write_pointer[k]] <= capture_data[k];
      end
    end

    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        write_pointer[k] <= 3'd0;
        read_pointer[k]  <= 3'd0;
        entry_count[k]   <= 4'd0;
      end else begin
        if (capture_valid[k]) begin
          write_pointer[k] <= write_pointer[k] + 3'd1;
        end
        if (grant[k]) begin
          read_pointer[k] <= read_pointer[k] + 3'd1;
        end
        if (capture_valid[k] && !grant[k]) begin
          entry_count[k] <= entry_count[k] + 4'd1;
        end else if (!capture_valid[k] && grant[k]) begin
          entry_count[k] <= entry_count[k] - 4'd1;
        end
      end
    end
  end

  // ROUND ROBIN
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] last_grant;            // one-hot, the source granted last
  logic [SOURCES-1:0] after_last;            // sources that follow the last grant
  logic [SOURCES-1:0] request_after;
  logic [SOURCES-1:0] grant_after;
  logic [SOURCES-1:0] grant_first;

  // OUTPUT STAGE
  // The grant's select reaches the report FIFO's sixteen entries only through this register, and a
  // new report is granted whenever the register is empty or hands its report over in this cycle.
  logic        output_valid;
  logic        output_read;
  logic [63:0] output_data;
  logic        output_free;

  assign output_free = !output_valid || write_ready;
  assign request     = output_free ? {local_pending, fifo_valid} : '0;

  always_comb begin
    after_last = '0;
    for (int i = 1; i < SOURCES; i++) begin
      after_last[i] = after_last[i-1] | last_grant[i-1];
    end
  end

  assign request_after = request & after_last;
  assign grant_after   = request_after & ~(request_after - 1'b1);
  assign grant_first   = request & ~(request - 1'b1);
  assign grant         = (request_after != '0) ? grant_after : grant_first;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      last_grant <= SOURCES'(1) << (SOURCES - 1);
    end else if (grant != '0) begin
      last_grant <= grant;
    end
  end

  // REPORT SELECT
  logic [63:0] selected;
  logic        selected_read;

  always_comb begin
    selected = local_held;
    for (int k = 0; k < SLICES; k++) begin
      if (grant[k]) begin
        selected = fifo_head[k];
      end
    end
  end

  assign selected_read = grant[SLICES] | (selected[63:62] == KIND_READ);

  // A slice's read report carries only its data, so the pending read's header is echoed here.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
      output_read  <= 1'b0;
    end else if (output_free) begin
      output_valid <= (grant != '0);
      output_read  <= (grant != '0) && selected_read;
    end
  end

  always_ff @(posedge core_clk) begin
    if (output_free && grant != '0) begin
      output_data <= (selected_read && !grant[SLICES]) ? {KIND_READ, echo_held, 2'b00, selected[31:0]} : selected;
    end
  end

  assign write_valid = output_valid;
  assign write_data  = output_data;

  // CREDITS AND COUNTS
  // The written counts take match reports only, as the slices' save counts do.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slice_credit <= '0;
      read_written <= 1'b0;
    end else begin
      slice_credit <= grant[SLICES-1:0];
      read_written <= output_valid & write_ready & output_read;
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_count
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        rpt_written[16*k +: 16] <= 16'd0;
      end else if (grant[k] && !selected_read) begin
        rpt_written[16*k +: 16] <= rpt_written[16*k +: 16] + 16'd1;
      end
    end
  end

endmodule
