// Asynchronous report FIFO from core_clk to fab_clk with a restart handshake after either reset.
module top_report_fifo (
  // CORE SIDE
  input  logic        core_clk,
  input  logic        core_port_rst_n,     // asynchronous, for the synchronizers only
  input  logic        core_rst_n,          // synchronous, stretched
  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic        write_ready,

  // FABRIC SIDE
  input  logic        fab_clk,
  input  logic        fab_port_rst_n,      // asynchronous, for the synchronizers only
  input  logic        fab_rst_n,           // synchronous, stretched
  input  logic        output_rst_n,        // synchronous, for the rpt_valid flop
  output logic        rpt_valid,
  output logic [63:0] rpt_data,
  input  logic        rpt_ready
);

  localparam int DEPTH = 16;
  localparam int PTR   = 5;                // one bit more than the address

  typedef enum logic [1:0] {
    CORE_FLUSH,                            // request raised, wait for the fabric side to stop
    CORE_HOLD,                             // pointer zeroed, wait for both resets to end
    CORE_RELEASE,                          // request dropped, wait for the fabric side to run
    CORE_RUN
  } core_state_t;

  typedef enum logic [1:0] {
    FAB_WAIT,                              // after a fabric reset, wait for a request
    FAB_STOP,                              // pointer zeroed and acknowledged
    FAB_RUN
  } fab_state_t;

  function automatic logic [PTR-1:0] to_gray(input logic [PTR-1:0] value);
    return value ^ (value >> 1);
  endfunction

  // STORAGE
  logic [63:0]    entries [DEPTH];

  // POINTERS AND HANDSHAKE CROSSING THE DOMAINS
  logic [PTR-1:0] write_gray;
  logic [PTR-1:0] read_gray;
  logic           flush_request;
  logic           stop_acknowledge;

  // CORE SIDE
  core_state_t    core_state;
  core_state_t    core_next;
  logic [PTR-1:0] write_binary;
  logic [PTR-1:0] write_binary_next;
  logic [PTR-1:0] read_gray_synced;
  logic           stop_acknowledge_synced;
  logic           fab_reset_synced_n;
  logic           write;
  logic           full_next;
  logic           zero_write;

  sync_2ff #(
    .WIDTH       (PTR),
    .RESET_VALUE (1'b0)
  ) u_read_pointer_sync (
    .clk      (core_clk),
    .reset_n  (core_port_rst_n),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  sync_2ff #(
    .WIDTH       (2),
    .RESET_VALUE (1'b0)
  ) u_core_control_sync (
    .clk      (core_clk),
    .reset_n  (core_port_rst_n),
    .data_in  ({stop_acknowledge, fab_rst_n}),
    .data_out ({stop_acknowledge_synced, fab_reset_synced_n})
  );

  always_comb begin
    core_next  = core_state;
    zero_write = 1'b0;
    case (core_state)
      CORE_FLUSH: begin
        if (stop_acknowledge_synced) begin
          core_next  = CORE_HOLD;
          zero_write = 1'b1;
        end
      end
      CORE_HOLD: begin
        if (stop_acknowledge_synced && read_gray_synced == '0 && fab_reset_synced_n) begin
          core_next = CORE_RELEASE;
        end
      end
      CORE_RELEASE: begin
        if (!fab_reset_synced_n) begin
          core_next = CORE_FLUSH;
        end else if (!stop_acknowledge_synced) begin
          core_next = CORE_RUN;
        end
      end
      default: begin
        if (!fab_reset_synced_n) begin
          core_next = CORE_FLUSH;
        end
      end
    endcase
  end

  assign write             = write_valid & write_ready;
  assign write_binary_next = write_binary + PTR'(write);
  assign full_next         = (to_gray(write_binary_next) == {~read_gray_synced[PTR-1:PTR-2], read_gray_synced[PTR-3:0]});

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_state    <= CORE_FLUSH;
      flush_request <= 1'b1;
      write_ready   <= 1'b0;
    end else begin
      core_state    <= core_next;
      flush_request <= (core_next == CORE_FLUSH) | (core_next == CORE_HOLD);
      write_ready   <= (core_next == CORE_RUN) & !full_next;
    end
  end

  // The write pointer is not reset, it is zeroed only once the fabric side has stopped reading.
  always_ff @(posedge core_clk) begin
    if (zero_write) begin
      write_binary <= '0;
      write_gray   <= '0;
    end else if (write) begin
      write_binary <= write_binary_next;
      write_gray   <= to_gray(write_binary_next);
    end
  end

  always_ff @(posedge core_clk) begin
    if (write) begin
      entries[write_binary[PTR-2:0]] <= write_data;
    end
  end

  // FABRIC SIDE
  fab_state_t     fab_state;
  logic [PTR-1:0] read_binary;
  logic [PTR-1:0] read_binary_next;
  logic [PTR-1:0] write_gray_synced;
  logic           flush_request_synced;
  logic           read_available;
  logic           output_load;
  logic           read;

  sync_2ff #(
    .WIDTH       (PTR),
    .RESET_VALUE (1'b0)
  ) u_write_pointer_sync (
    .clk      (fab_clk),
    .reset_n  (fab_port_rst_n),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_fab_control_sync (
    .clk      (fab_clk),
    .reset_n  (fab_port_rst_n),
    .data_in  (flush_request),
    .data_out (flush_request_synced)
  );

  // Reading stops at the first edge of a fabric reset, so only the presented report and the
  // entries already written are lost.
  assign read_available   = (fab_state == FAB_RUN) & output_rst_n & !flush_request_synced & (read_gray != write_gray_synced);
  assign output_load      = rpt_ready | !rpt_valid;
  assign read             = output_load & read_available;
  assign read_binary_next = read_binary + PTR'(1);

  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_state        <= FAB_WAIT;
      stop_acknowledge <= 1'b0;
    end else if (fab_state != FAB_STOP && flush_request_synced) begin
      fab_state        <= FAB_STOP;
      stop_acknowledge <= 1'b1;
    end else if (fab_state == FAB_STOP && !flush_request_synced && write_gray_synced == '0) begin
      fab_state        <= FAB_RUN;
      stop_acknowledge <= 1'b0;
    end
  end

  // The read pointer is zeroed when the side stops, never by its own reset alone.
  always_ff @(posedge fab_clk) begin
    if (fab_state != FAB_STOP && flush_request_synced) begin
      read_binary <= '0;
      read_gray   <= '0;
    end else if (read) begin
      read_binary <= read_binary_next;
      read_gray   <= to_gray(read_binary_next);
    end
  end

  // OUTPUT REGISTER
  // A presented report stays until rpt_ready takes it, whatever the core side does.
  always_ff @(posedge fab_clk) begin
    if (!output_rst_n) begin
      rpt_valid <= 1'b0;
    end else if (output_load) begin
      rpt_valid <= read_available;
    end
  end

  // Data is taken only from an entry that the write pointer has already passed.
  always_ff @(posedge fab_clk) begin
    if (read) begin
      rpt_data <= entries[read_binary[PTR-2:0]];
    end
  end

endmodule
