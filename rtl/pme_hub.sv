// Hub partition: segment intake, in-flight table, context store, configuration and report feedthrough.
module pme_hub (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         scan_en,
  input  logic         test_mode,

  // ingress beats
  input  logic         seg_valid,
  input  logic         seg_start,
  input  logic         seg_end,
  input  logic [2:0]   seg_bytes,
  input  logic [10:0]  seg_session,
  input  logic         seg_clear,
  input  logic [63:0]  seg_data,
  output logic         seg_credit,

  // configuration
  input  logic         cfg_valid,
  input  logic [1:0]   cfg_op,
  input  logic [1:0]   cfg_slice,
  input  logic [2:0]   cfg_lane,
  input  logic         cfg_half,
  input  logic [1:0]   cfg_word,
  input  logic [7:0]   cfg_addr,
  input  logic [127:0] cfg_data,

  // status
  output logic         hub_idle,
  output logic         walk_done,

  // report merger
  input  logic [63:0]  rpt_written,
  output logic         ft0_rpt_valid,
  output logic [63:0]  ft0_rpt_data,
  input  logic         ft0_rpt_credit,
  output logic         ft1_rpt_valid,
  output logic [63:0]  ft1_rpt_data,
  input  logic         ft1_rpt_credit,

  // slice 0
  output logic         s0_wr_valid,
  output logic         s0_wr_half,
  output logic [7:0]   s0_wr_addr,
  output logic [63:0]  s0_wr_data,
  output logic         s0_job_valid,
  output logic         s0_job_half,
  output logic [10:0]  s0_job_session,
  output logic [11:0]  s0_job_bytes,
  output logic [63:0]  s0_job_fence,
  output logic [127:0] s0_job_data,
  output logic         s0_cfg_valid,
  output logic [1:0]   s0_cfg_op,
  output logic [2:0]   s0_cfg_lane,
  output logic         s0_cfg_half,
  output logic [1:0]   s0_cfg_word,
  output logic [7:0]   s0_cfg_addr,
  input  logic         s0_save_valid,
  input  logic         s0_save_half,
  input  logic [127:0] s0_save_context,
  input  logic [15:0]  s0_save_count,
  input  logic         s0_rpt_valid,
  input  logic [63:0]  s0_rpt_data,
  output logic         s0_rpt_credit,
  output logic [63:0]  s0_rpt_written,

  // slice 1
  output logic         s1_wr_valid,
  output logic         s1_wr_half,
  output logic [7:0]   s1_wr_addr,
  output logic [63:0]  s1_wr_data,
  output logic         s1_job_valid,
  output logic         s1_job_half,
  output logic [10:0]  s1_job_session,
  output logic [11:0]  s1_job_bytes,
  output logic [63:0]  s1_job_fence,
  output logic [127:0] s1_job_data,
  output logic         s1_cfg_valid,
  output logic [1:0]   s1_cfg_op,
  output logic [2:0]   s1_cfg_lane,
  output logic         s1_cfg_half,
  output logic [1:0]   s1_cfg_word,
  output logic [7:0]   s1_cfg_addr,
  input  logic         s1_save_valid,
  input  logic         s1_save_half,
  input  logic [127:0] s1_save_context,
  input  logic [15:0]  s1_save_count,
  input  logic         s1_rpt_valid,
  input  logic [63:0]  s1_rpt_data,
  output logic         s1_rpt_credit,
  output logic [63:0]  s1_rpt_written,

  // slice 2
  output logic         s2_wr_valid,
  output logic         s2_wr_half,
  output logic [7:0]   s2_wr_addr,
  output logic [63:0]  s2_wr_data,
  output logic         s2_job_valid,
  output logic         s2_job_half,
  output logic [10:0]  s2_job_session,
  output logic [11:0]  s2_job_bytes,
  output logic [63:0]  s2_job_fence,
  output logic [127:0] s2_job_data,
  output logic         s2_cfg_valid,
  output logic [1:0]   s2_cfg_op,
  output logic [2:0]   s2_cfg_lane,
  output logic         s2_cfg_half,
  output logic [1:0]   s2_cfg_word,
  output logic [7:0]   s2_cfg_addr,
  input  logic         s2_save_valid,
  input  logic         s2_save_half,
  input  logic [127:0] s2_save_context,
  input  logic [15:0]  s2_save_count,

  // slice 3
  output logic         s3_wr_valid,
  output logic         s3_wr_half,
  output logic [7:0]   s3_wr_addr,
  output logic [63:0]  s3_wr_data,
  output logic         s3_job_valid,
  output logic         s3_job_half,
  output logic [10:0]  s3_job_session,
  output logic [11:0]  s3_job_bytes,
  output logic [63:0]  s3_job_fence,
  output logic [127:0] s3_job_data,
  output logic         s3_cfg_valid,
  output logic [1:0]   s3_cfg_op,
  output logic [2:0]   s3_cfg_lane,
  output logic         s3_cfg_half,
  output logic [1:0]   s3_cfg_word,
  output logic [7:0]   s3_cfg_addr,
  input  logic         s3_save_valid,
  input  logic         s3_save_half,
  input  logic [127:0] s3_save_context,
  input  logic [15:0]  s3_save_count
);

  // SCAN
  // Chains are stitched after synthesis.
  assign scan_out = 4'd0;

  // RESET
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= core_rst_n;
  end

  // SLICE PORT GROUPS
  logic [3:0]        wr_valid;
  logic [3:0]        wr_half;
  logic [3:0][7:0]   wr_addr;
  logic [3:0][63:0]  wr_data;
  logic [3:0]        job_valid;
  logic [3:0]        job_half;
  logic [3:0][10:0]  job_session;
  logic [3:0][11:0]  job_bytes;
  logic [3:0][63:0]  job_fence;
  logic [3:0][127:0] job_data;
  logic [3:0]        slice_cfg_valid;
  logic [3:0][1:0]   slice_cfg_op;
  logic [3:0][2:0]   slice_cfg_lane;
  logic [3:0]        slice_cfg_half;
  logic [3:0][1:0]   slice_cfg_word;
  logic [3:0][7:0]   slice_cfg_addr;
  logic [3:0]        save_valid;
  logic [3:0]        save_half;
  logic [3:0][127:0] save_context;
  logic [3:0][15:0]  save_count;
  logic [1:0]        slice_rpt_valid;
  logic [1:0][63:0]  slice_rpt_data;
  logic [1:0]        slice_rpt_credit;
  logic [1:0][63:0]  slice_rpt_written;
  logic [1:0]        ft_rpt_valid;
  logic [1:0][63:0]  ft_rpt_data;

  // slice 0
  assign s0_wr_valid = wr_valid[0];
  assign s0_wr_half = wr_half[0];
  assign s0_wr_addr = wr_addr[0];
  assign s0_wr_data = wr_data[0];
  assign s0_job_valid = job_valid[0];
  assign s0_job_half = job_half[0];
  assign s0_job_session = job_session[0];
  assign s0_job_bytes = job_bytes[0];
  assign s0_job_fence = job_fence[0];
  assign s0_job_data = job_data[0];
  assign s0_cfg_valid = slice_cfg_valid[0];
  assign s0_cfg_op = slice_cfg_op[0];
  assign s0_cfg_lane = slice_cfg_lane[0];
  assign s0_cfg_half = slice_cfg_half[0];
  assign s0_cfg_word = slice_cfg_word[0];
  assign s0_cfg_addr = slice_cfg_addr[0];
  assign save_valid[0] = s0_save_valid;
  assign save_half[0] = s0_save_half;
  assign save_context[0] = s0_save_context;
  assign save_count[0] = s0_save_count;

  // slice 1
  assign s1_wr_valid = wr_valid[1];
  assign s1_wr_half = wr_half[1];
  assign s1_wr_addr = wr_addr[1];
  assign s1_wr_data = wr_data[1];
  assign s1_job_valid = job_valid[1];
  assign s1_job_half = job_half[1];
  assign s1_job_session = job_session[1];
  assign s1_job_bytes = job_bytes[1];
  assign s1_job_fence = job_fence[1];
  assign s1_job_data = job_data[1];
  assign s1_cfg_valid = slice_cfg_valid[1];
  assign s1_cfg_op = slice_cfg_op[1];
  assign s1_cfg_lane = slice_cfg_lane[1];
  assign s1_cfg_half = slice_cfg_half[1];
  assign s1_cfg_word = slice_cfg_word[1];
  assign s1_cfg_addr = slice_cfg_addr[1];
  assign save_valid[1] = s1_save_valid;
  assign save_half[1] = s1_save_half;
  assign save_context[1] = s1_save_context;
  assign save_count[1] = s1_save_count;

  // slice 2
  assign s2_wr_valid = wr_valid[2];
  assign s2_wr_half = wr_half[2];
  assign s2_wr_addr = wr_addr[2];
  assign s2_wr_data = wr_data[2];
  assign s2_job_valid = job_valid[2];
  assign s2_job_half = job_half[2];
  assign s2_job_session = job_session[2];
  assign s2_job_bytes = job_bytes[2];
  assign s2_job_fence = job_fence[2];
  assign s2_job_data = job_data[2];
  assign s2_cfg_valid = slice_cfg_valid[2];
  assign s2_cfg_op = slice_cfg_op[2];
  assign s2_cfg_lane = slice_cfg_lane[2];
  assign s2_cfg_half = slice_cfg_half[2];
  assign s2_cfg_word = slice_cfg_word[2];
  assign s2_cfg_addr = slice_cfg_addr[2];
  assign save_valid[2] = s2_save_valid;
  assign save_half[2] = s2_save_half;
  assign save_context[2] = s2_save_context;
  assign save_count[2] = s2_save_count;

  // slice 3
  assign s3_wr_valid = wr_valid[3];
  assign s3_wr_half = wr_half[3];
  assign s3_wr_addr = wr_addr[3];
  assign s3_wr_data = wr_data[3];
  assign s3_job_valid = job_valid[3];
  assign s3_job_half = job_half[3];
  assign s3_job_session = job_session[3];
  assign s3_job_bytes = job_bytes[3];
  assign s3_job_fence = job_fence[3];
  assign s3_job_data = job_data[3];
  assign s3_cfg_valid = slice_cfg_valid[3];
  assign s3_cfg_op = slice_cfg_op[3];
  assign s3_cfg_lane = slice_cfg_lane[3];
  assign s3_cfg_half = slice_cfg_half[3];
  assign s3_cfg_word = slice_cfg_word[3];
  assign s3_cfg_addr = slice_cfg_addr[3];
  assign save_valid[3] = s3_save_valid;
  assign save_half[3] = s3_save_half;
  assign save_context[3] = s3_save_context;
  assign save_count[3] = s3_save_count;

  // feedthrough reports
  assign slice_rpt_valid[0] = s0_rpt_valid;
  assign slice_rpt_valid[1] = s1_rpt_valid;
  assign slice_rpt_data[0]  = s0_rpt_data;
  assign slice_rpt_data[1]  = s1_rpt_data;
  assign s0_rpt_credit      = slice_rpt_credit[0];
  assign s1_rpt_credit      = slice_rpt_credit[1];
  assign s0_rpt_written     = slice_rpt_written[0];
  assign s1_rpt_written     = slice_rpt_written[1];
  assign ft0_rpt_valid      = ft_rpt_valid[0];
  assign ft1_rpt_valid      = ft_rpt_valid[1];
  assign ft0_rpt_data       = ft_rpt_data[0];
  assign ft1_rpt_data       = ft_rpt_data[1];

  // INTAKE
  logic [7:0]   free_entries;
  logic         allocate_valid;
  logic [2:0]   allocate_entry;
  logic         request_valid;
  logic [2:0]   request_entry;
  logic [10:0]  request_session;
  logic [11:0]  request_bytes;
  logic         intake_empty;

  hub_intake u_intake (
    .clk             (core_clk),
    .reset_n         (reset_n),
    .seg_valid       (seg_valid),
    .seg_start       (seg_start),
    .seg_end         (seg_end),
    .seg_bytes       (seg_bytes),
    .seg_session     (seg_session),
    .seg_clear       (seg_clear),
    .seg_data        (seg_data),
    .seg_credit      (seg_credit),
    .free_entries    (free_entries),
    .allocate_valid  (allocate_valid),
    .allocate_entry  (allocate_entry),
    .request_valid   (request_valid),
    .request_entry   (request_entry),
    .request_session (request_session),
    .request_bytes   (request_bytes),
    .wr_valid        (wr_valid),
    .wr_half         (wr_half),
    .wr_addr         (wr_addr),
    .wr_data         (wr_data),
    .intake_empty    (intake_empty)
  );

  // CONFIGURATION
  logic [3:0]   forward;
  logic [127:0] forward_data;

  hub_config u_config (
    .clk             (core_clk),
    .reset_n         (reset_n),
    .cfg_valid       (cfg_valid),
    .cfg_op          (cfg_op),
    .cfg_slice       (cfg_slice),
    .cfg_lane        (cfg_lane),
    .cfg_half        (cfg_half),
    .cfg_word        (cfg_word),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .slice_cfg_valid (slice_cfg_valid),
    .slice_cfg_op    (slice_cfg_op),
    .slice_cfg_lane  (slice_cfg_lane),
    .slice_cfg_half  (slice_cfg_half),
    .slice_cfg_word  (slice_cfg_word),
    .slice_cfg_addr  (slice_cfg_addr),
    .forward         (forward),
    .forward_data    (forward_data)
  );

  // IN-FLIGHT TABLE
  logic         store_write_valid;
  logic [10:0]  store_write_session;
  logic [127:0] store_write_data;
  logic         store_write_grant;
  logic         store_read_valid;
  logic [10:0]  store_read_session;
  logic         store_read_grant;
  logic [127:0] store_read_data;
  logic         walk_active;
  logic [63:0]  written_count;

  hub_flight u_flight (
    .clk             (core_clk),
    .reset_n         (reset_n),
    .allocate_valid  (allocate_valid),
    .allocate_entry  (allocate_entry),
    .request_valid   (request_valid),
    .request_entry   (request_entry),
    .request_session (request_session),
    .request_bytes   (request_bytes),
    .free_entries    (free_entries),
    .save_valid      (save_valid),
    .save_half       (save_half),
    .save_context    (save_context),
    .save_count      (save_count),
    .write_valid     (store_write_valid),
    .write_session   (store_write_session),
    .write_data      (store_write_data),
    .write_grant     (store_write_grant),
    .read_valid      (store_read_valid),
    .read_session    (store_read_session),
    .read_grant      (store_read_grant),
    .read_data       (store_read_data),
    .forward         (forward),
    .forward_data    (forward_data),
    .job_valid       (job_valid),
    .job_half        (job_half),
    .job_session     (job_session),
    .job_bytes       (job_bytes),
    .job_fence       (job_fence),
    .job_data        (job_data),
    .intake_empty    (intake_empty),
    .walk_active     (walk_active),
    .written_count   (written_count),
    .hub_idle        (hub_idle)
  );

  // CONTEXT STORE
  hub_context u_context (
    .clk           (core_clk),
    .reset_n       (reset_n),
    .test_mode     (test_mode),
    .write_valid   (store_write_valid),
    .write_session (store_write_session),
    .write_data    (store_write_data),
    .write_grant   (store_write_grant),
    .read_valid    (store_read_valid),
    .read_session  (store_read_session),
    .read_grant    (store_read_grant),
    .read_data     (store_read_data),
    .walk_active   (walk_active),
    .walk_done     (walk_done)
  );

  // REPORT FEEDTHROUGH
  hub_report u_report (
    .clk               (core_clk),
    .reset_n           (reset_n),
    .slice_rpt_valid   (slice_rpt_valid),
    .slice_rpt_data    (slice_rpt_data),
    .slice_rpt_credit  (slice_rpt_credit),
    .slice_rpt_written (slice_rpt_written),
    .ft_rpt_valid      (ft_rpt_valid),
    .ft_rpt_data       (ft_rpt_data),
    .ft_rpt_credit     ({ft1_rpt_credit, ft0_rpt_credit}),
    .rpt_written       (rpt_written),
    .written_count     (written_count)
  );

endmodule
