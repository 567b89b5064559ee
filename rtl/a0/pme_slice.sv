// Slice partition: segment buffers, class map, DFA lanes, job control and report queue.
module pme_slice #(
  parameter int LANES = 5
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode,

  // SEGMENT WRITES
  input  logic         wr_valid,
  input  logic         wr_half,
  input  logic [7:0]   wr_addr,
  input  logic [63:0]  wr_data,

  // JOBS
  input  logic         job_valid,
  input  logic         job_half,
  input  logic [10:0]  job_session,
  input  logic [11:0]  job_bytes,
  input  logic [63:0]  job_fence,
  input  logic [127:0] job_data,

  // CONFIGURATION
  input  logic         cfg_valid,
  input  logic [1:0]   cfg_op,
  input  logic [2:0]   cfg_lane,
  input  logic         cfg_half,
  input  logic [1:0]   cfg_word,
  input  logic [7:0]   cfg_addr,

  // SAVES
  output logic         save_valid,
  output logic         save_half,
  output logic [127:0] save_context,
  output logic [15:0]  save_count,

  // REPORTS
  output logic         rpt_valid,
  output logic [63:0]  rpt_data,
  input  logic         rpt_credit,
  input  logic [63:0]  rpt_written
);

  // Scan chains are stitched after synthesis.
  assign scan_out = 4'd0;

  // PORT REGISTERS
  logic         reset_n;
  logic         write_valid;
  logic         write_half;
  logic [7:0]   write_address;
  logic [63:0]  write_data;
  logic         job_valid_in;
  logic         job_half_in;
  logic [10:0]  job_session_in;
  logic [11:0]  job_bytes_in;
  logic [63:0]  job_fence_in;
  logic [127:0] job_data_in;
  logic         config_valid;
  logic [1:0]   config_op;
  logic [2:0]   config_lane;
  logic         config_half;
  logic [1:0]   config_word;
  logic [7:0]   config_address;
  logic         credit_in;
  logic [63:0]  written_in;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      job_valid_in <= 1'b0;
      config_valid <= 1'b0;
      credit_in <= 1'b0;
    end else begin
      write_valid <= wr_valid;
      job_valid_in <= job_valid;
      config_valid <= cfg_valid;
      credit_in <= rpt_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    write_half <= wr_half;
    write_address <= wr_addr;
    write_data <= wr_data;
    job_half_in <= job_half;
    job_session_in <= job_session;
    job_bytes_in <= job_bytes;
    job_fence_in <= job_fence;
    job_data_in <= job_data;
    config_op <= cfg_op;
    config_lane <= cfg_lane;
    config_half <= cfg_half;
    config_word <= cfg_word;
    config_address <= cfg_addr;
    written_in <= rpt_written;
  end

  // UNIT SIGNALS
  logic                 jobs_present;
  logic                 stream_ready;
  logic                 stream_half;
  logic [10:0]          stream_last_index;
  logic                 stream_taken;
  logic                 head_first;
  logic                 head_last;
  logic                 head_half;
  logic [4*LANES-1:0]   head_classes;
  logic                 next_valid;
  logic                 next_first;
  logic                 next_last;

  logic                 advance;
  logic                 advance_next;
  logic                 scan_load;
  logic [8*LANES-1:0]   scan_load_states;
  logic                 table_enable;
  logic [LANES-1:0]     accept;
  logic [8*LANES-1:0]   reached_states;

  logic                 room;
  logic [1:0]           half_empty;
  logic [15:0]          match_total_next;
  logic                 match_valid;
  logic [23:0]          match_offset;
  logic                 match_half;
  logic                 rearm;
  logic                 rearm_half;
  logic [63:0]          rearm_fence;
  logic [10:0]          rearm_session;
  logic [3:0]           rearm_pass;

  logic                 table_load;
  logic                 access_valid;
  logic                 access_write;
  logic [2:0]           access_lane;
  logic                 access_half;
  logic [127:0]         access_data;
  logic                 read_half;
  logic [1:0]           read_word;
  logic [32*LANES-1:0]  lane_read_data;
  logic                 class_access;
  logic                 class_write;
  logic [7:0]           class_address;
  logic [31:0]          class_data;
  logic [31:0]          class_read_data;
  logic                 read_valid;
  logic [31:0]          read_data;

  // BYTE STREAM
  slice_stream #(
    .LANES (LANES)
  ) u_stream (
    .clk               (core_clk),
    .reset_n           (reset_n),
    .test_mode         (test_mode),
    .write_valid       (write_valid),
    .write_half        (write_half),
    .write_address     (write_address),
    .write_data        (write_data),
    .jobs_present      (jobs_present),
    .job_ready         (stream_ready),
    .job_half          (stream_half),
    .job_last_index    (stream_last_index),
    .job_taken         (stream_taken),
    .class_access      (class_access),
    .class_write       (class_write),
    .class_address     (class_address),
    .class_data        (class_data),
    .class_read_data   (class_read_data),
    .advance           (advance),
    .head_first        (head_first),
    .head_last         (head_last),
    .head_half         (head_half),
    .head_classes      (head_classes),
    .next_valid        (next_valid),
    .next_first        (next_first),
    .next_last         (next_last)
  );

  // JOB CONTROL
  slice_control #(
    .LANES (LANES)
  ) u_control (
    .clk               (core_clk),
    .reset_n           (reset_n),
    .test_mode         (test_mode),
    .job_valid         (job_valid_in),
    .job_half          (job_half_in),
    .job_session       (job_session_in),
    .job_bytes         (job_bytes_in),
    .job_fence         (job_fence_in),
    .job_data          (job_data_in),
    .jobs_present      (jobs_present),
    .stream_ready      (stream_ready),
    .stream_half       (stream_half),
    .stream_last_index (stream_last_index),
    .stream_taken      (stream_taken),
    .head_first        (head_first),
    .head_last         (head_last),
    .head_half         (head_half),
    .next_valid        (next_valid),
    .next_first        (next_first),
    .next_last         (next_last),
    .advance           (advance),
    .advance_next      (advance_next),
    .load              (scan_load),
    .load_states       (scan_load_states),
    .table_enable      (table_enable),
    .reached_states    (reached_states),
    .room              (room),
    .half_empty        (half_empty),
    .match_total_next  (match_total_next),
    .match_valid       (match_valid),
    .match_offset      (match_offset),
    .match_half        (match_half),
    .rearm             (rearm),
    .rearm_half        (rearm_half),
    .rearm_fence       (rearm_fence),
    .rearm_session     (rearm_session),
    .rearm_pass        (rearm_pass),
    .written           (written_in),
    .save_valid        (save_valid),
    .save_half         (save_half),
    .save_context      (save_context),
    .save_count        (save_count)
  );

  // LANES
  // A configuration access borrows the lanes' state load to put its address on the tables.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [7:0] load_state;

    assign load_state = table_load ? config_address : scan_load_states[8*lane +: 8];

    slice_lane #(
      .LANE_INDEX (lane)
    ) u_lane (
      .clk           (core_clk),
      .reset_n       (reset_n),
      .test_mode     (test_mode),
      .advance_next  (advance_next),
      .load          (scan_load | table_load),
      .load_state    (load_state),
      .byte_class    (head_classes[4*lane +: 4]),
      .table_enable  (table_enable),
      .access_valid  (access_valid),
      .access_write  (access_write),
      .access_lane   (access_lane),
      .access_half   (access_half),
      .access_data   (access_data),
      .read_half     (read_half),
      .read_word     (read_word),
      .read_data     (lane_read_data[32*lane +: 32]),
      .accept        (accept[lane]),
      .reached_state (reached_states[8*lane +: 8])
    );
  end

  // CONFIGURATION
  slice_config #(
    .LANES (LANES)
  ) u_config (
    .clk             (core_clk),
    .reset_n         (reset_n),
    .test_mode       (test_mode),
    .command_valid   (config_valid),
    .command_op      (config_op),
    .command_lane    (config_lane),
    .command_half    (config_half),
    .command_word    (config_word),
    .command_address (config_address),
    .command_data    (job_data_in),
    .table_load      (table_load),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_lane     (access_lane),
    .access_half     (access_half),
    .access_data     (access_data),
    .read_half       (read_half),
    .read_word       (read_word),
    .lane_read_data  (lane_read_data),
    .class_access    (class_access),
    .class_write     (class_write),
    .class_address   (class_address),
    .class_data      (class_data),
    .class_read_data (class_read_data),
    .read_valid      (read_valid),
    .read_data       (read_data)
  );

  // REPORT QUEUE
  slice_report_queue #(
    .LANES (LANES)
  ) u_report_queue (
    .clk              (core_clk),
    .reset_n          (reset_n),
    .test_mode        (test_mode),
    .match_valid      (match_valid),
    .match_accept     (accept),
    .match_states     (reached_states),
    .match_offset     (match_offset),
    .match_half       (match_half),
    .read_valid       (read_valid),
    .read_data        (read_data),
    .rearm            (rearm),
    .rearm_half       (rearm_half),
    .rearm_fence      (rearm_fence),
    .rearm_session    (rearm_session),
    .rearm_pass       (rearm_pass),
    .written          (written_in),
    .advance          (advance),
    .room             (room),
    .half_empty       (half_empty),
    .match_total_next (match_total_next),
    .credit           (credit_in),
    .report_valid     (rpt_valid),
    .report_data      (rpt_data)
  );

endmodule
