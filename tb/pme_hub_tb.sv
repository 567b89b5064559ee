`timescale 1ns/1ps

module pme_hub_tb;

  localparam int SESSIONS      = 2048;
  localparam int ENTRIES       = 8;
  localparam int SEG_CREDITS   = 4;
  localparam int RPT_CREDITS   = 8;
  localparam int MAX_ERRORS    = 20;
  localparam int WALK_LIMIT    = 300;    // cycles from reset release to walk_done
  localparam int IDLE_LAG      = 2;      // hub_idle trails the traffic by this many cycles
  localparam int IDLE_LIMIT    = 100;    // cycles from the bench's drain to hub_idle
  localparam int CFG_LIMIT     = 6;      // cycles from cfg_valid to the slices
  localparam int FENCE_WINDOW  = 7;      // oldest save a fence may still show, in cycles
  localparam int STALL_LIMIT   = 20000;  // cycles without any transfer
  localparam int RESET_SETTLE  = 3;      // edges after which a reset must show at the ports

  // ACTION KINDS
  localparam int BEAT       = 0;
  localparam int GAP        = 1;
  localparam int CONFIG     = 2;
  localparam int RESET      = 3;
  localparam int WAIT_IDLE  = 4;
  localparam int SET_MODE   = 5;

  // MODES
  localparam int MODE_VALID    = 0;   // percent of cycles with a beat offered
  localparam int MODE_LATENCY  = 1;   // save latency kind
  localparam int MODE_WRITTEN  = 2;   // percent of cycles in which rpt_written advances
  localparam int MODE_REPORTS  = 3;   // percent of cycles with a feedthrough report offered

  localparam int LATENCY_FAST  = 0;
  localparam int LATENCY_SCAN  = 1;
  localparam int LATENCY_SLOW  = 2;
  localparam int LATENCY_MIXED = 3;

  // CLOCK AND RESET
  logic core_clk   = 1'b0;
  logic core_rst_n = 1'b0;
  real  core_period = 1.111;

  // HUB PORTS
  logic         seg_valid   = 1'b0;
  logic         seg_start   = 1'b0;
  logic         seg_end     = 1'b0;
  logic [2:0]   seg_bytes   = '0;
  logic [10:0]  seg_session = '0;
  logic         seg_clear   = 1'b0;
  logic [63:0]  seg_data    = '0;
  logic         seg_credit;
  logic         cfg_valid   = 1'b0;
  logic [1:0]   cfg_op      = '0;
  logic [1:0]   cfg_slice   = '0;
  logic [2:0]   cfg_lane    = '0;
  logic         cfg_half    = 1'b0;
  logic [1:0]   cfg_word    = '0;
  logic [7:0]   cfg_addr    = '0;
  logic [127:0] cfg_data    = '0;
  logic         hub_idle;
  logic         walk_done;
  logic [63:0]  rpt_written = '0;
  logic [1:0]   ft_rpt_valid;
  logic [1:0][63:0] ft_rpt_data;
  logic [1:0]   ft_rpt_credit = '0;
  logic [3:0]   scan_in   = '0;
  logic [3:0]   scan_out;
  logic         scan_en   = 1'b0;
  logic         test_mode = 1'b0;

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
  logic [3:0]        save_valid   = '0;
  logic [3:0]        save_half    = '0;
  logic [3:0][127:0] save_context = '0;
  logic [3:0][15:0]  save_count   = '0;
  logic [1:0]        slice_rpt_valid = '0;
  logic [1:0][63:0]  slice_rpt_data  = '0;
  logic [1:0]        slice_rpt_credit;
  logic [1:0][63:0]  slice_rpt_written;

  pme_hub dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .seg_valid       (seg_valid),
    .seg_start       (seg_start),
    .seg_end         (seg_end),
    .seg_bytes       (seg_bytes),
    .seg_session     (seg_session),
    .seg_clear       (seg_clear),
    .seg_data        (seg_data),
    .seg_credit      (seg_credit),
    .cfg_valid       (cfg_valid),
    .cfg_op          (cfg_op),
    .cfg_slice       (cfg_slice),
    .cfg_lane        (cfg_lane),
    .cfg_half        (cfg_half),
    .cfg_word        (cfg_word),
    .cfg_addr        (cfg_addr),
    .cfg_data        (cfg_data),
    .hub_idle        (hub_idle),
    .walk_done       (walk_done),
    .rpt_written     (rpt_written),
    .ft0_rpt_valid   (ft_rpt_valid[0]),
    .ft0_rpt_data    (ft_rpt_data[0]),
    .ft0_rpt_credit  (ft_rpt_credit[0]),
    .ft1_rpt_valid   (ft_rpt_valid[1]),
    .ft1_rpt_data    (ft_rpt_data[1]),
    .ft1_rpt_credit  (ft_rpt_credit[1]),
    .s0_wr_valid     (wr_valid[0]),
    .s0_wr_half      (wr_half[0]),
    .s0_wr_addr      (wr_addr[0]),
    .s0_wr_data      (wr_data[0]),
    .s0_job_valid    (job_valid[0]),
    .s0_job_half     (job_half[0]),
    .s0_job_session  (job_session[0]),
    .s0_job_bytes    (job_bytes[0]),
    .s0_job_fence    (job_fence[0]),
    .s0_job_data     (job_data[0]),
    .s0_cfg_valid    (slice_cfg_valid[0]),
    .s0_cfg_op       (slice_cfg_op[0]),
    .s0_cfg_lane     (slice_cfg_lane[0]),
    .s0_cfg_half     (slice_cfg_half[0]),
    .s0_cfg_word     (slice_cfg_word[0]),
    .s0_cfg_addr     (slice_cfg_addr[0]),
    .s0_save_valid   (save_valid[0]),
    .s0_save_half    (save_half[0]),
    .s0_save_context (save_context[0]),
    .s0_save_count   (save_count[0]),
    .s0_rpt_valid    (slice_rpt_valid[0]),
    .s0_rpt_data     (slice_rpt_data[0]),
    .s0_rpt_credit   (slice_rpt_credit[0]),
    .s0_rpt_written  (slice_rpt_written[0]),
    .s1_wr_valid     (wr_valid[1]),
    .s1_wr_half      (wr_half[1]),
    .s1_wr_addr      (wr_addr[1]),
    .s1_wr_data      (wr_data[1]),
    .s1_job_valid    (job_valid[1]),
    .s1_job_half     (job_half[1]),
    .s1_job_session  (job_session[1]),
    .s1_job_bytes    (job_bytes[1]),
    .s1_job_fence    (job_fence[1]),
    .s1_job_data     (job_data[1]),
    .s1_cfg_valid    (slice_cfg_valid[1]),
    .s1_cfg_op       (slice_cfg_op[1]),
    .s1_cfg_lane     (slice_cfg_lane[1]),
    .s1_cfg_half     (slice_cfg_half[1]),
    .s1_cfg_word     (slice_cfg_word[1]),
    .s1_cfg_addr     (slice_cfg_addr[1]),
    .s1_save_valid   (save_valid[1]),
    .s1_save_half    (save_half[1]),
    .s1_save_context (save_context[1]),
    .s1_save_count   (save_count[1]),
    .s1_rpt_valid    (slice_rpt_valid[1]),
    .s1_rpt_data     (slice_rpt_data[1]),
    .s1_rpt_credit   (slice_rpt_credit[1]),
    .s1_rpt_written  (slice_rpt_written[1]),
    .s2_wr_valid     (wr_valid[2]),
    .s2_wr_half      (wr_half[2]),
    .s2_wr_addr      (wr_addr[2]),
    .s2_wr_data      (wr_data[2]),
    .s2_job_valid    (job_valid[2]),
    .s2_job_half     (job_half[2]),
    .s2_job_session  (job_session[2]),
    .s2_job_bytes    (job_bytes[2]),
    .s2_job_fence    (job_fence[2]),
    .s2_job_data     (job_data[2]),
    .s2_cfg_valid    (slice_cfg_valid[2]),
    .s2_cfg_op       (slice_cfg_op[2]),
    .s2_cfg_lane     (slice_cfg_lane[2]),
    .s2_cfg_half     (slice_cfg_half[2]),
    .s2_cfg_word     (slice_cfg_word[2]),
    .s2_cfg_addr     (slice_cfg_addr[2]),
    .s2_save_valid   (save_valid[2]),
    .s2_save_half    (save_half[2]),
    .s2_save_context (save_context[2]),
    .s2_save_count   (save_count[2]),
    .s3_wr_valid     (wr_valid[3]),
    .s3_wr_half      (wr_half[3]),
    .s3_wr_addr      (wr_addr[3]),
    .s3_wr_data      (wr_data[3]),
    .s3_job_valid    (job_valid[3]),
    .s3_job_half     (job_half[3]),
    .s3_job_session  (job_session[3]),
    .s3_job_bytes    (job_bytes[3]),
    .s3_job_fence    (job_fence[3]),
    .s3_job_data     (job_data[3]),
    .s3_cfg_valid    (slice_cfg_valid[3]),
    .s3_cfg_op       (slice_cfg_op[3]),
    .s3_cfg_lane     (slice_cfg_lane[3]),
    .s3_cfg_half     (slice_cfg_half[3]),
    .s3_cfg_word     (slice_cfg_word[3]),
    .s3_cfg_addr     (slice_cfg_addr[3]),
    .s3_save_valid   (save_valid[3]),
    .s3_save_half    (save_half[3]),
    .s3_save_context (save_context[3]),
    .s3_save_count   (save_count[3])
  );

  // STIMULUS
  typedef struct {
    int           kind;
    logic         start;
    logic         last;
    logic [2:0]   bytes;
    logic [10:0]  session;
    logic         clear;
    logic [63:0]  data;
    int           value;
    int           setting;
    logic [1:0]   op;
    logic [1:0]   slice;
    logic [2:0]   lane;
    logic         half;
    logic [1:0]   word;
    logic [7:0]   addr;
    logic [127:0] row;
  } action_t;

  action_t actions[$];

  // SCOREBOARD RECORDS
  typedef struct {
    int  session;
    bit  clear;
    int  bytes;
    int  words;      // words the hub must write, at most 256
    int  written;
    bit  complete;
    bit  placed;
    int  entry;
  } item_t;

  typedef struct {
    int          item;
    int          addr;
    logic [63:0] data;
    int          valid_bytes;
  } write_t;

  typedef struct {
    logic [1:0]   op;
    logic [2:0]   lane;
    logic         half;
    logic [1:0]   word;
    logic [7:0]   addr;
    logic [127:0] row;
    longint       cycle;
  } config_t;

  item_t        items[$];
  write_t       expected_writes[$];
  config_t      expected_configs[4][$];
  int           session_pending[SESSIONS][$];  // items not yet issued, oldest first
  logic [127:0] context_model[SESSIONS];
  bit           session_running[SESSIONS];
  int           predecessor_slice[SESSIONS];    // slice and save index of the latest save, or -1
  int           predecessor_save[SESSIONS];
  int           buffer_item[ENTRIES];           // segment written into the buffer, not yet issued
  int           job_item[ENTRIES];              // job issued to the buffer, not yet saved

  // slice models
  int           slice_jobs[4][$];               // entries in arrival order
  longint       save_due[ENTRIES];
  longint       slice_busy_until[4];
  longint       generated[4];                   // match reports queued by each slice
  longint       written[4];                     // match reports written into the report FIFO
  longint       last_saved[4];
  int           save_history[4][$];
  longint       save_history_cycle[4][$];
  int           report_credits[2];
  int           merger_credits_due[2];

  // ingress model
  bit           frame_open;
  int           frame_item;
  int           frame_beats;
  int           seg_credits;
  int           open_items;
  int           running_jobs;

  // RUN STATE
  string        test_name;
  int unsigned  seed;
  longint       cycle = 0;
  longint       last_progress = 0;
  longint       last_beat_cycle = -100;
  longint       reset_release_cycle = 0;
  longint       reset_assert_cycle = 0;
  longint       drained_since = 0;
  longint       cycle_limit = 400000;
  int           errors = 0;
  bit           in_reset = 1'b1;
  bit           checks_active = 1'b0;
  bit           walk_seen = 1'b0;
  int           reset_cycles_left = 0;
  int           gap_left = 0;
  bit           drained [8];                    // drain condition of the last cycles
  bit           finished = 1'b0;

  int           valid_percent = 100;
  int           latency_kind = LATENCY_FAST;
  int           written_percent = 100;
  int           report_percent = 0;

  // statistics
  int           jobs_seen = 0;
  int           linked_restores = 0;
  int           saves_sent = 0;
  int           configs_seen = 0;
  int           discarded_beats = 0;
  int           feedthrough_reports = 0;
  int           resets_applied = 0;

  // HELPERS
  function automatic void fail(string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic int pick(int low, int high);
    return low + int'($urandom % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  function automatic logic [127:0] random_record();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom, $urandom};
  endfunction

  function automatic int end_bytes(logic [2:0] bytes);
    return (bytes == 3'd0) ? 8 : int'(bytes);
  endfunction

  // ACTION BUILDERS
  function automatic action_t blank(int kind);
    action_t action;
    action = '{default: '0};
    action.kind = kind;
    return action;
  endfunction

  function automatic void push_beat(logic start, logic last, logic [2:0] bytes, logic [10:0] session,
                                    logic clear, logic [63:0] data);
    action_t action;
    action = blank(BEAT);
    action.start   = start;
    action.last    = last;
    action.bytes   = bytes;
    action.session = session;
    action.clear   = clear;
    action.data    = data;
    actions.push_back(action);
  endfunction

  // A segment of the given beats. Fields the hub reads only from the start or end beat carry
  // random values elsewhere, and stray start bits may appear inside the packet.
  function automatic void push_segment(int session, int beats, int last_bytes, int stray_percent);
    for (int beat = 0; beat < beats; beat++) begin
      logic start;
      logic [10:0] field_session;
      logic [2:0] field_bytes;
      start = (beat == 0) || chance(stray_percent);
      field_session = (beat == 0) ? 11'(session) : 11'($urandom);
      field_bytes = (beat == beats - 1) ? 3'(last_bytes) : 3'($urandom);
      push_beat(start, beat == beats - 1, field_bytes, field_session, 1'b0, random_word());
    end
  endfunction

  function automatic void push_clear(int session);
    push_beat(1'b1, 1'b1, 3'($urandom), 11'(session), 1'b1, random_word());
  endfunction

  function automatic void push_stray(int beats);
    for (int beat = 0; beat < beats; beat++)
      push_beat(1'b0, chance(50), 3'($urandom), 11'($urandom), 1'b0, random_word());
  endfunction

  function automatic void push_gap(int cycles);
    action_t action;
    action = blank(GAP);
    action.value = cycles;
    actions.push_back(action);
  endfunction

  function automatic void push_wait();
    actions.push_back(blank(WAIT_IDLE));
  endfunction

  function automatic void push_reset(int cycles);
    action_t action;
    action = blank(RESET);
    action.value = cycles;
    actions.push_back(action);
  endfunction

  function automatic void push_mode(int setting, int value);
    action_t action;
    action = blank(SET_MODE);
    action.setting = setting;
    action.value   = value;
    actions.push_back(action);
  endfunction

  function automatic void push_config(logic [1:0] op, logic [1:0] slice, logic [2:0] lane, logic half,
                                      logic [1:0] word, logic [7:0] addr, logic [127:0] row);
    action_t action;
    action = blank(CONFIG);
    action.op    = op;
    action.slice = slice;
    action.lane  = lane;
    action.half  = half;
    action.word  = word;
    action.addr  = addr;
    action.row   = row;
    actions.push_back(action);
  endfunction

  // Class-map accesses carry word 0, as the A0 configuration unit sends them.
  function automatic void push_random_config();
    logic [1:0] op;
    op = 2'($urandom);
    push_config(op, 2'($urandom), 3'(pick(0, 7)), 1'($urandom), op[0] ? 2'd0 : 2'($urandom),
                8'($urandom), random_record());
  endfunction

  function automatic int random_session(int pool, int base);
    return (base + pick(0, pool - 1) * 97) % SESSIONS;
  endfunction

  // SCOREBOARD RESET
  function automatic void clear_model();
    for (int session = 0; session < SESSIONS; session++) begin
      context_model[session]     = '0;
      session_running[session]   = 1'b0;
      predecessor_slice[session] = -1;
      predecessor_save[session]  = -1;
      session_pending[session].delete();
    end
    for (int entry = 0; entry < ENTRIES; entry++) begin
      buffer_item[entry] = -1;
      job_item[entry]    = -1;
      save_due[entry]    = 0;
    end
    for (int slice = 0; slice < 4; slice++) begin
      slice_jobs[slice].delete();
      slice_busy_until[slice] = 0;
      generated[slice]  = 0;
      written[slice]    = 0;
      last_saved[slice] = 0;
      save_history[slice].delete();
      save_history_cycle[slice].delete();
      save_history[slice].push_back(0);
      save_history_cycle[slice].push_back(cycle);
      expected_configs[slice].delete();
    end
    for (int slice = 0; slice < 2; slice++) begin
      report_credits[slice]     = RPT_CREDITS;
      merger_credits_due[slice] = 0;
    end
    expected_writes.delete();
    frame_open   = 1'b0;
    frame_item   = -1;
    frame_beats  = 0;
    seg_credits  = SEG_CREDITS;
    open_items   = 0;
    running_jobs = 0;
    for (int index = 0; index < 8; index++)
      drained[index] = 1'b0;
  endfunction

  // INGRESS MODEL
  // A beat without start outside a packet is discarded, a start inside a packet is ignored,
  // and only the first 256 beats of a segment are written.
  function automatic void ingress_beat(action_t beat);
    item_t item;
    write_t write;
    if (!frame_open) begin
      if (!beat.start) begin
        discarded_beats++;
        return;
      end
      item = '{default: 0};
      item.session = int'(beat.session);
      item.clear   = beat.clear;
      item.entry   = -1;
      items.push_back(item);
      frame_item  = items.size() - 1;
      frame_open  = 1'b1;
      frame_beats = 0;
    end
    if (!items[frame_item].clear && frame_beats < 256) begin
      write.item        = frame_item;
      write.addr        = frame_beats;
      write.data        = beat.data;
      write.valid_bytes = beat.last ? end_bytes(beat.bytes) : 8;
      expected_writes.push_back(write);
      items[frame_item].words++;
    end
    frame_beats++;
    if (beat.last) begin
      if (items[frame_item].clear)
        items[frame_item].bytes = 0;
      else if (frame_beats > 256)
        items[frame_item].bytes = 2048;
      else
        items[frame_item].bytes = (frame_beats - 1) * 8 + end_bytes(beat.bytes);
      items[frame_item].complete = 1'b1;
      session_pending[items[frame_item].session].push_back(frame_item);
      open_items++;
      frame_open = 1'b0;
    end
  endfunction

  // SEGMENT BUFFER WRITES
  function automatic void check_writes();
    int count;
    count = 0;
    for (int slice = 0; slice < 4; slice++)
      if (wr_valid[slice])
        count++;
    if (count > 1)
      fail($sformatf("%0d segment-buffer writes in one cycle (wr_valid %b)", count, wr_valid));
    for (int slice = 0; slice < 4; slice++) begin
      write_t write;
      int entry;
      logic [63:0] mask;
      if (!wr_valid[slice])
        continue;
      entry = slice * 2 + int'(wr_half[slice]);
      if (expected_writes.size() == 0) begin
        fail($sformatf("slice %0d half %0d: write of address %0d with no beat left to write", slice,
                       wr_half[slice], wr_addr[slice]));
        continue;
      end
      write = expected_writes.pop_front();
      if (!items[write.item].placed) begin
        if (buffer_item[entry] != -1 || job_item[entry] != -1)
          fail($sformatf("slice %0d half %0d: segment of session %0d written into a buffer still in use", slice,
                         wr_half[slice], items[write.item].session));
        items[write.item].placed = 1'b1;
        items[write.item].entry  = entry;
        buffer_item[entry] = write.item;
      end else if (items[write.item].entry != entry) begin
        fail($sformatf("session %0d: word %0d written to slice %0d half %0d, the segment began in entry %0d",
                       items[write.item].session, write.addr, slice, wr_half[slice], items[write.item].entry));
      end
      mask = (write.valid_bytes == 8) ? '1 : ((64'd1 << (8 * write.valid_bytes)) - 64'd1);
      if (wr_addr[slice] !== 8'(write.addr) || ((wr_data[slice] ^ write.data) & mask) !== '0)
        fail($sformatf("session %0d: slice %0d wrote address %0d data %h, expected address %0d data %h (%0d bytes)",
                       items[write.item].session, slice, wr_addr[slice], wr_data[slice], write.addr, write.data,
                       write.valid_bytes));
      items[write.item].written++;
      last_progress = cycle;
    end
  endfunction

  // JOBS
  function automatic int save_latency(int bytes);
    int kind;
    kind = latency_kind;
    if (kind == LATENCY_MIXED)
      kind = pick(LATENCY_FAST, LATENCY_SLOW);
    case (kind)
      LATENCY_FAST: return pick(3, 10);
      LATENCY_SCAN: return bytes + pick(4, 9);
      default:      return pick(150, 600);
    endcase
  endfunction

  // The fence must be a save count of each slice no older than the window and no newer than the
  // hub can have taken, and never older than the save of the session's previous job.
  function automatic void check_fence(int slice, logic [63:0] fence, int session);
    for (int source = 0; source < 4; source++) begin
      int newest;
      int oldest;
      int found;
      newest = 0;
      oldest = 0;
      for (int index = 0; index < save_history[source].size(); index++) begin
        if (save_history_cycle[source][index] <= cycle - 2)
          newest = index;
        if (save_history_cycle[source][index] <= cycle - FENCE_WINDOW)
          oldest = index;
      end
      found = -1;
      for (int index = newest; index >= oldest; index--)
        if (16'(save_history[source][index]) === fence[16*source +: 16]) begin
          found = index;
          break;
        end
      if (found < 0)
        fail($sformatf("slice %0d job of session %0d: fence of slice %0d is %0d, latest saves %0d to %0d",
                       slice, session, source, fence[16*source +: 16], 16'(save_history[source][oldest]),
                       16'(save_history[source][newest])));
      else if (predecessor_slice[session] == source && found < predecessor_save[session])
        fail($sformatf("slice %0d job of session %0d: fence of slice %0d is %0d, older than the save %0d of the previous job",
                       slice, session, source, fence[16*source +: 16],
                       16'(save_history[source][predecessor_save[session]])));
    end
  endfunction

  function automatic void check_jobs();
    for (int slice = 0; slice < 4; slice++) begin
      int entry;
      int item;
      int session;
      if (!job_valid[slice])
        continue;
      jobs_seen++;
      last_progress = cycle;
      entry = slice * 2 + int'(job_half[slice]);
      if (slice_cfg_valid[slice])
        fail($sformatf("slice %0d: job and configuration in one cycle", slice));
      if (job_item[entry] != -1) begin
        fail($sformatf("slice %0d half %0d: job of session %0d while the half still runs session %0d", slice,
                       job_half[slice], job_session[slice], items[job_item[entry]].session));
        continue;
      end
      item = buffer_item[entry];
      if (item != -1) begin
        if (!items[item].complete || items[item].written != items[item].words)
          fail($sformatf("slice %0d half %0d: job of session %0d before its %0d words are written (%0d so far)",
                         slice, job_half[slice], items[item].session, items[item].words, items[item].written));
      end else begin
        session = int'(job_session[slice]);
        if (session_pending[session].size() == 0 || !items[session_pending[session][0]].clear) begin
          fail($sformatf("slice %0d half %0d: job of session %0d, %0d bytes, for an empty buffer and no clear", slice,
                         job_half[slice], session, job_bytes[slice]));
          continue;
        end
        item = session_pending[session][0];
      end

      session = items[item].session;
      if (job_session[slice] !== 11'(session)) begin
        fail($sformatf("slice %0d half %0d: job for session %0d, the buffer holds session %0d", slice,
                       job_half[slice], job_session[slice], session));
        continue;
      end
      if (session_pending[session].size() == 0 || session_pending[session][0] != item)
        fail($sformatf("session %0d: job issued ahead of an earlier segment or clear of the session", session));
      else
        void'(session_pending[session].pop_front());
      if (session_running[session])
        fail($sformatf("session %0d: job issued to slice %0d while an earlier job of the session runs", session,
                       slice));
      if (job_bytes[slice] !== 12'(items[item].bytes))
        fail($sformatf("session %0d: job of %0d bytes, expected %0d", session, job_bytes[slice], items[item].bytes));
      if (!items[item].clear && job_data[slice] !== context_model[session])
        fail($sformatf("session %0d: restored context %h, expected %h (difference %h)", session, job_data[slice],
                       context_model[session], job_data[slice] ^ context_model[session]));
      check_fence(slice, job_fence[slice], session);
      if (predecessor_slice[session] != -1 && save_history_cycle[predecessor_slice[session]][predecessor_save[session]] > cycle - 12)
        linked_restores++;

      buffer_item[entry] = -1;
      job_item[entry] = item;
      session_running[session] = 1'b1;
      open_items--;
      running_jobs++;
      slice_jobs[slice].push_back(entry);
      slice_busy_until[slice] = ((slice_busy_until[slice] > cycle) ? slice_busy_until[slice] : cycle)
                                + save_latency(items[item].bytes);
      save_due[entry] = slice_busy_until[slice];
      // Reports the job queues while it scans.
      if (chance(30))
        generated[slice] += pick(0, 6);
    end
  endfunction

  // SLICES
  function automatic void drive_saves();
    save_valid = '0;
    for (int slice = 0; slice < 4; slice++) begin
      int entry;
      int item;
      int session;
      logic [127:0] record;
      save_half[slice]    = 1'($urandom);
      save_context[slice] = random_record();
      save_count[slice]   = 16'($urandom);
      if (slice_jobs[slice].size() == 0 || save_due[slice_jobs[slice][0]] > cycle)
        continue;
      entry = slice_jobs[slice].pop_front();
      item = job_item[entry];
      session = items[item].session;
      // Counts advance by a few reports, now and then by thousands so that they wrap.
      if (chance(3))
        generated[slice] += pick(1000, 20000);
      else
        generated[slice] += pick(0, 12);
      record = items[item].clear ? '0 : random_record();
      save_valid[slice]   = 1'b1;
      save_half[slice]    = entry[0];
      save_context[slice] = record;
      save_count[slice]   = 16'(generated[slice]);
      context_model[session] = record;
      session_running[session] = 1'b0;
      job_item[entry] = -1;
      running_jobs--;
      saves_sent++;
      last_progress = cycle;
      last_saved[slice] = generated[slice];
      save_history[slice].push_back(int'(16'(generated[slice])));
      save_history_cycle[slice].push_back(cycle);
      predecessor_slice[session] = slice;
      predecessor_save[session]  = save_history[slice].size() - 1;
    end
  endfunction

  // REPORT PATHS
  // Slices 0 and 1 send reports on credit; the merger counts what it writes and returns credits.
  function automatic void drive_reports();
    logic [63:0] counts;
    for (int slice = 0; slice < 2; slice++) begin
      if (ft_rpt_valid[slice])
        merger_credits_due[slice]++;
      ft_rpt_credit[slice] = 1'b0;
      if (merger_credits_due[slice] > 0 && chance(50)) begin
        ft_rpt_credit[slice] = 1'b1;
        merger_credits_due[slice]--;
      end
      slice_rpt_valid[slice] = 1'b0;
      slice_rpt_data[slice] = {1'b0, 63'({$urandom, $urandom})};
      if (report_credits[slice] > 0 && chance(report_percent)) begin
        slice_rpt_valid[slice] = 1'b1;
        report_credits[slice]--;
        feedthrough_reports++;
      end
    end
    for (int slice = 0; slice < 4; slice++) begin
      // A large lead, left by the jumps that wrap the counts, is closed in a few steps.
      if (written[slice] < generated[slice] && chance(written_percent)) begin
        written[slice] += pick(1, 4) + (generated[slice] - written[slice]) / 8;
        last_progress = cycle;
      end
      if (written[slice] > generated[slice])
        written[slice] = generated[slice];
      counts[16*slice +: 16] = 16'(written[slice]);
    end
    rpt_written = counts;
  endfunction

  // The inputs still hold what was driven a cycle earlier.
  function automatic void check_report_paths();
    for (int slice = 0; slice < 2; slice++) begin
      if (ft_rpt_valid[slice] !== slice_rpt_valid[slice])
        fail($sformatf("ft%0d_rpt_valid is %b, slice %0d offered %b a cycle earlier", slice, ft_rpt_valid[slice],
                       slice, slice_rpt_valid[slice]));
      else if (ft_rpt_valid[slice] && ft_rpt_data[slice] !== slice_rpt_data[slice])
        fail($sformatf("ft%0d_rpt_data is %h, slice %0d offered %h", slice, ft_rpt_data[slice], slice,
                       slice_rpt_data[slice]));
      if (slice_rpt_credit[slice] !== ft_rpt_credit[slice])
        fail($sformatf("s%0d_rpt_credit is %b, the merger returned %b a cycle earlier", slice,
                       slice_rpt_credit[slice], ft_rpt_credit[slice]));
      if (slice_rpt_written[slice] !== rpt_written)
        fail($sformatf("s%0d_rpt_written is %h, rpt_written was %h a cycle earlier", slice,
                       slice_rpt_written[slice], rpt_written));
      if (slice_rpt_credit[slice]) begin
        report_credits[slice]++;
        if (report_credits[slice] > RPT_CREDITS)
          fail($sformatf("slice %0d holds %0d report credits, more than %0d", slice, report_credits[slice],
                         RPT_CREDITS));
      end
    end
  endfunction

  // CONFIGURATION
  function automatic void check_configs();
    for (int slice = 0; slice < 4; slice++) begin
      config_t expected;
      if (expected_configs[slice].size() > 0 && expected_configs[slice][0].cycle < cycle - CFG_LIMIT) begin
        fail($sformatf("slice %0d: configuration sent in cycle %0d never arrived", slice,
                       expected_configs[slice][0].cycle));
        void'(expected_configs[slice].pop_front());
      end
      if (!slice_cfg_valid[slice])
        continue;
      configs_seen++;
      if (expected_configs[slice].size() == 0) begin
        fail($sformatf("slice %0d: configuration op %0d that was not sent to it", slice, slice_cfg_op[slice]));
        continue;
      end
      expected = expected_configs[slice].pop_front();
      if (slice_cfg_op[slice] !== expected.op || slice_cfg_lane[slice] !== expected.lane
          || slice_cfg_half[slice] !== expected.half || slice_cfg_word[slice] !== expected.word
          || slice_cfg_addr[slice] !== expected.addr)
        fail($sformatf("slice %0d: configuration op %0d lane %0d half %0d word %0d addr %0d, expected %0d %0d %0d %0d %0d",
                       slice, slice_cfg_op[slice], slice_cfg_lane[slice], slice_cfg_half[slice], slice_cfg_word[slice],
                       slice_cfg_addr[slice], expected.op, expected.lane, expected.half, expected.word, expected.addr));
      if (expected.op == 2'd0 && job_data[slice] !== expected.row)
        fail($sformatf("slice %0d: table row %h, expected %h", slice, job_data[slice], expected.row));
      if (expected.op == 2'd1 && job_data[slice][31:0] !== expected.row[31:0])
        fail($sformatf("slice %0d: class-map entry %h, expected %h", slice, job_data[slice][31:0], expected.row[31:0]));
    end
  endfunction

  // DRAIN STATE
  function automatic bit model_drained();
    if (frame_open || open_items != 0 || running_jobs != 0 || expected_writes.size() != 0)
      return 1'b0;
    for (int slice = 0; slice < 4; slice++)
      if (16'(written[slice]) != 16'(last_saved[slice]))
        return 1'b0;
    return 1'b1;
  endfunction

  // The hub may not report idle unless the bench's own drain condition held IDLE_LAG cycles ago.
  function automatic void check_idle();
    if (hub_idle && !walk_seen)
      fail("hub_idle high before walk_done");
    else if (hub_idle && !drained[(cycle - IDLE_LAG) % 8])
      fail($sformatf("hub_idle high, but %0d cycles earlier a beat, segment, job or report count was still open",
                     IDLE_LAG));
  endfunction

  // RESET CHECKS
  function automatic void check_quiet_in_reset();
    if (job_valid !== '0 || wr_valid !== '0 || slice_cfg_valid !== '0 || ft_rpt_valid !== '0
        || seg_credit !== 1'b0 || slice_rpt_credit !== '0 || hub_idle !== 1'b0 || walk_done !== 1'b0)
      fail($sformatf("outputs active in reset: job %b write %b cfg %b ft %b credit %b %b idle %b walk %b",
                     job_valid, wr_valid, slice_cfg_valid, ft_rpt_valid, seg_credit, slice_rpt_credit, hub_idle,
                     walk_done));
  endfunction

  // CYCLE
  // Everything is observed and driven on the falling edge, so the hub's outputs are settled and
  // its inputs are steady around the rising edge that samples them.
  always @(negedge core_clk) begin
    if (!finished) begin
      cycle++;
      if (cycle > cycle_limit) begin
        fail($sformatf("the run passed its limit of %0d cycles", cycle_limit));
        $display("BENCH FAIL");
        $finish;
      end
      if (cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no transfer for %0d cycles", STALL_LIMIT));
        $display("BENCH FAIL");
        $finish;
      end

      // OBSERVE
      if (in_reset) begin
        if (cycle - reset_assert_cycle >= RESET_SETTLE && resets_applied > 0)
          check_quiet_in_reset();
      end else begin
        if (!walk_seen) begin
          if (walk_done) begin
            walk_seen = 1'b1;
            last_progress = cycle;
          end else if (cycle - reset_release_cycle > WALK_LIMIT) begin
            fail($sformatf("walk_done still low %0d cycles after reset", WALK_LIMIT));
            walk_seen = 1'b1;
          end
        end else if (!walk_done) begin
          fail("walk_done fell without a reset");
        end
        if (checks_active) begin
          if ($isunknown({wr_valid, job_valid, slice_cfg_valid, ft_rpt_valid, seg_credit, slice_rpt_credit, hub_idle,
                          walk_done}))
            fail($sformatf("unknown control output: write %b job %b cfg %b ft %b credit %b %b idle %b walk %b",
                           wr_valid, job_valid, slice_cfg_valid, ft_rpt_valid, seg_credit, slice_rpt_credit, hub_idle,
                           walk_done));
          check_report_paths();
          check_writes();
          check_configs();
          check_jobs();
          check_idle();
          if (seg_credit) begin
            seg_credits++;
            if (seg_credits > SEG_CREDITS)
              fail($sformatf("seg_credit returned a credit for no beat (%0d held)", seg_credits));
          end
        end else if (cycle - reset_release_cycle >= RESET_SETTLE) begin
          checks_active = 1'b1;
        end
      end

      // DRIVE
      seg_valid   = 1'b0;
      seg_start   = 1'($urandom);
      seg_end     = 1'($urandom);
      seg_bytes   = 3'($urandom);
      seg_session = 11'($urandom);
      seg_clear   = 1'($urandom);
      seg_data    = random_word();
      cfg_valid   = 1'b0;
      cfg_op      = 2'($urandom);
      cfg_slice   = 2'($urandom);
      cfg_lane    = 3'($urandom);
      cfg_half    = 1'($urandom);
      cfg_word    = 2'($urandom);
      cfg_addr    = 8'($urandom);
      cfg_data    = random_record();

      if (in_reset) begin
        save_valid      = '0;
        slice_rpt_valid = '0;
        ft_rpt_credit   = '0;
        rpt_written     = '0;
        if (reset_cycles_left > 0)
          reset_cycles_left--;
        if (reset_cycles_left == 0 && actions.size() > 0 && actions[0].kind == RESET) begin
          void'(actions.pop_front());
          core_rst_n = 1'b1;
          in_reset = 1'b0;
          reset_release_cycle = cycle;
          walk_seen = 1'b0;
          checks_active = 1'b0;
          last_progress = cycle;
          clear_model();
        end
      end else begin
        if (checks_active) begin
          drive_saves();
          drive_reports();
        end
        run_actions();
      end

      drained[cycle % 8] = model_drained() && !seg_valid;
      if (!drained[cycle % 8] || !walk_seen)
        drained_since = cycle;
    end
  end

  // ACTION SEQUENCER
  function automatic void run_actions();
    action_t action;
    if (actions.size() == 0) begin
      finish_run();
      return;
    end
    action = actions[0];
    case (action.kind)
      BEAT: begin
        if (walk_seen && checks_active && seg_credits > 0 && chance(valid_percent)) begin
          seg_valid   = 1'b1;
          seg_start   = action.start;
          seg_end     = action.last;
          seg_bytes   = action.bytes;
          seg_session = action.session;
          seg_clear   = action.clear;
          seg_data    = action.data;
          seg_credits--;
          last_beat_cycle = cycle;
          last_progress = cycle;
          ingress_beat(action);
          void'(actions.pop_front());
        end
      end
      GAP: begin
        if (gap_left == 0)
          gap_left = action.value;
        else
          gap_left--;
        if (gap_left == 0)
          void'(actions.pop_front());
      end
      SET_MODE: begin
        case (action.setting)
          MODE_VALID:   valid_percent   = action.value;
          MODE_LATENCY: latency_kind    = action.value;
          MODE_WRITTEN: written_percent = action.value;
          default:      report_percent  = action.value;
        endcase
        void'(actions.pop_front());
      end
      CONFIG, WAIT_IDLE: begin
        // A draining command goes out only on hub_idle after three quiet cycles, as from the top.
        if (walk_seen && checks_active && hub_idle && cycle - last_beat_cycle > 3) begin
          last_progress = cycle;
          if (seg_credits != SEG_CREDITS)
            fail($sformatf("hub idle with %0d of %0d ingress credits returned", seg_credits, SEG_CREDITS));
          if (action.kind == CONFIG)
            send_config(action);
          void'(actions.pop_front());
        end else if (walk_seen && cycle - drained_since > IDLE_LIMIT) begin
          fail($sformatf("hub_idle still low %0d cycles after the last segment was saved and its reports counted",
                         IDLE_LIMIT));
          void'(actions.pop_front());
        end
      end
      RESET: begin
        core_rst_n = 1'b0;
        in_reset = 1'b1;
        reset_cycles_left = action.value;
        reset_assert_cycle = cycle;
        resets_applied++;
        save_valid = '0;
        slice_rpt_valid = '0;
        ft_rpt_credit = '0;
      end
      default: begin
        void'(actions.pop_front());
      end
    endcase
  endfunction

  function automatic void send_config(action_t action);
    config_t expected;
    cfg_valid = 1'b1;
    cfg_op    = action.op;
    cfg_slice = action.slice;
    cfg_lane  = action.lane;
    cfg_half  = action.half;
    cfg_word  = action.word;
    cfg_addr  = action.addr;
    cfg_data  = action.row;
    expected.op    = action.op;
    expected.lane  = action.lane;
    expected.half  = action.half;
    expected.word  = action.word;
    expected.addr  = action.addr;
    expected.row   = action.row;
    expected.cycle = cycle;
    for (int slice = 0; slice < 4; slice++)
      if (!action.op[1] || action.slice == 2'(slice))
        expected_configs[slice].push_back(expected);
  endfunction

  function automatic void finish_run();
    if (!model_drained())
      fail("the run ended with segments, jobs or report counts still open");
    for (int session = 0; session < SESSIONS; session++)
      if (session_pending[session].size() != 0)
        fail($sformatf("session %0d: %0d segments never issued", session, session_pending[session].size()));
    for (int slice = 0; slice < 4; slice++)
      if (expected_configs[slice].size() != 0)
        fail($sformatf("slice %0d: %0d configurations never arrived", slice, expected_configs[slice].size()));
    $display("%0d cycles, %0d jobs (%0d taken from a recent save), %0d saves, %0d configurations, %0d discarded beats, %0d feedthrough reports, %0d resets",
             cycle, jobs_seen, linked_restores, saves_sent, configs_seen, discarded_beats, feedthrough_reports,
             resets_applied);
    finished = 1'b1;
    if (errors == 0 && jobs_seen > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // TESTS
  // Sessions of one bank differ in bits [7:0], and each bank is bits [10:8].
  task automatic build_directed();
    int session;

    push_mode(MODE_REPORTS, 40);

    // every bank, first and last row, from reset and then from the store
    for (int round = 0; round < 2; round++) begin
      for (int bank = 0; bank < 8; bank++) begin
        push_segment(bank * 256, 1, pick(0, 7), 0);
        push_segment(bank * 256 + 255, 2, pick(0, 7), 0);
        push_segment(bank * 256 + pick(1, 254), pick(1, 4), pick(0, 7), 0);
      end
      push_wait();
    end

    // end-beat lengths and stray framing
    for (int bytes = 0; bytes < 8; bytes++)
      push_segment(100 + bytes, pick(1, 5), bytes, 0);
    push_stray(3);
    push_segment(300, 6, 5, 50);
    push_stray(1);
    push_segment(300, 1, 0, 0);
    push_wait();

    // longest and truncated segments
    push_segment(1500, 256, 0, 5);
    push_segment(1501, 260, 3, 0);
    push_segment(1500, 1, 1, 0);
    push_segment(1501, 1, 1, 0);
    push_wait();

    // clears: alone, between segments, in a chain
    push_segment(700, 2, 0, 0);
    push_wait();
    push_clear(700);
    push_wait();
    push_segment(700, 1, 4, 0);
    push_mode(MODE_LATENCY, LATENCY_SLOW);
    push_segment(701, 3, 0, 0);
    push_clear(701);
    push_segment(701, 1, 2, 0);
    push_clear(701);
    push_clear(701);
    push_segment(701, 2, 0, 0);
    push_wait();
    push_mode(MODE_LATENCY, LATENCY_FAST);

    // chains of one session, fast and slow slices
    for (int kind = LATENCY_FAST; kind <= LATENCY_SLOW; kind++) begin
      push_mode(MODE_LATENCY, kind);
      for (int index = 0; index < 10; index++)
        push_segment(1024 + 5, pick(1, 3), pick(0, 7), 0);
      push_wait();
    end

    // A second segment of A lands on every cycle around A's save and write-back, with a
    // segment of B in the same bank between them.
    push_mode(MODE_LATENCY, LATENCY_FAST);
    for (int gap = 0; gap < 40; gap++) begin
      session = 512 + gap % 16;
      push_segment(session, pick(1, 3), 0, 0);
      push_gap(gap);
      push_segment(session + 128, 1, 0, 0);
      push_segment(session, 1, pick(0, 7), 0);
      push_wait();
    end

    // every buffer full, the intake backed up behind them
    push_mode(MODE_LATENCY, LATENCY_SLOW);
    for (int index = 0; index < 14; index++)
      push_segment(1800 + index, pick(1, 4), 0, 0);
    push_wait();

    // configuration of every kind, and writes behind traffic
    push_mode(MODE_LATENCY, LATENCY_FAST);
    for (int op = 0; op < 4; op++)
      for (int slice = 0; slice < 4; slice++)
        push_config(2'(op), 2'(slice), 3'(pick(0, 7)), 1'($urandom), op[0] ? 2'd0 : 2'(slice), 8'($urandom),
                    random_record());
    for (int index = 0; index < 6; index++) begin
      push_segment(40 + index, pick(1, 3), 0, 0);
      push_random_config();
      push_segment(40 + index, 1, 0, 0);
    end

    // report counts trailing the saves hold hub_idle low
    push_mode(MODE_WRITTEN, 2);
    push_segment(900, 2, 0, 0);
    push_segment(901, 1, 0, 0);
    push_wait();
    push_mode(MODE_WRITTEN, 100);

    // reset in mid-segment, then a segment in the first cycle after the walk
    push_mode(MODE_LATENCY, LATENCY_SLOW);
    push_segment(1200, 3, 0, 0);
    push_segment(1201, 1, 0, 0);
    push_beat(1'b1, 1'b0, 3'd0, 11'd1202, 1'b0, random_word());
    push_reset(16);
    push_mode(MODE_LATENCY, LATENCY_FAST);
    push_segment(1200, 1, 0, 0);
    push_segment(1201, 2, 0, 0);
    push_segment(1202, 1, 0, 0);
    push_wait();
  endtask

  // Random traffic over a few sessions of one or more banks, with every legal corner case.
  task automatic build_random(int packets);
    int pool;
    int base;
    for (int packet = 0; packet < packets; packet++) begin
      int kind;
      if (packet % 100 == 0) begin
        pool = pick(1, 24);
        base = pick(0, SESSIONS - 1);
        push_mode(MODE_VALID, chance(50) ? 100 : pick(20, 90));
        push_mode(MODE_LATENCY, pick(LATENCY_FAST, LATENCY_MIXED));
        push_mode(MODE_WRITTEN, chance(70) ? 100 : pick(1, 30));
        push_mode(MODE_REPORTS, pick(0, 80));
      end
      kind = pick(0, 99);
      if (kind < 70)
        push_segment(random_session(pool, base), chance(90) ? pick(1, 8) : pick(9, 40), pick(0, 7), 5);
      else if (kind < 80)
        push_clear(random_session(pool, base));
      else if (kind < 85)
        push_stray(pick(1, 3));
      else if (kind < 88)
        push_random_config();
      else if (kind < 90)
        push_wait();
      else if (kind < 91)
        push_segment(random_session(pool, base), pick(255, 262), pick(0, 7), 5);
      else
        push_gap(pick(1, 60));
    end
    push_wait();
  endtask

  // Bursts of one or two sessions, so that most jobs link to a predecessor.
  task automatic build_chains(int bursts);
    for (int burst = 0; burst < bursts; burst++) begin
      int first;
      int second;
      first = pick(0, SESSIONS - 1);
      second = (first + 256 * pick(0, 7)) % SESSIONS;
      push_mode(MODE_LATENCY, pick(LATENCY_FAST, LATENCY_MIXED));
      push_mode(MODE_VALID, chance(50) ? 100 : pick(30, 90));
      push_mode(MODE_REPORTS, pick(0, 60));
      for (int index = 0; index < pick(4, 16); index++) begin
        if (chance(8))
          push_clear(chance(70) ? first : second);
        else
          push_segment(chance(70) ? first : second, pick(1, 6), pick(0, 7), 0);
      end
      if (chance(40))
        push_wait();
    end
    push_wait();
  endtask

  // Core resets at random points of the traffic, each followed by traffic in its first cycle.
  task automatic build_resets(int rounds);
    for (int round = 0; round < rounds; round++) begin
      build_random(pick(5, 60));
      if (chance(50))
        push_beat(1'b1, 1'b0, 3'd0, 11'($urandom), 1'b0, random_word());
      push_reset(pick(16, 40));
      if (chance(20)) begin
        push_gap(pick(1, 200));
        push_reset(16);
      end
    end
    build_random(40);
  endtask

  // The specification's sustained workload at the hub: 512-byte segments of random sessions,
  // slices busy for the scan of each.
  task automatic build_workload(int segments);
    push_mode(MODE_LATENCY, LATENCY_SCAN);
    push_mode(MODE_REPORTS, 5);
    for (int index = 0; index < segments; index++)
      push_segment(pick(0, SESSIONS - 1), 64, 0, 0);
    push_wait();
  endtask

  // CLOCK
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // RUN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    clear_model();

    case (test_name)
      "directed": build_directed();
      "random":   build_random(1500);
      "chains":   build_chains(150);
      "reset":    build_resets(8);
      "workload": build_workload(160);
      default: begin
        $display("unknown test %s", test_name);
        $display("BENCH FAIL");
        $finish;
      end
    endcase

    // Reset from power-up, long enough for the top's stretcher.
    core_rst_n = 1'b0;
    in_reset = 1'b1;
    reset_cycles_left = 20;
    reset_assert_cycle = 0;
    actions.push_front(blank(RESET));
  end

endmodule
