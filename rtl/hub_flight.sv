// In-flight table: session linking, restore, save write-back and job issue.
module hub_flight (
  input  logic              clk,
  input  logic              reset_n,

  // from the intake
  input  logic              allocate_valid,
  input  logic [2:0]        allocate_entry,
  input  logic              request_valid,
  input  logic [2:0]        request_entry,
  input  logic [10:0]       request_session,
  input  logic [11:0]       request_bytes,
  output logic [7:0]        free_entries,

  // saves from the slices
  input  logic [3:0]        save_valid,
  input  logic [3:0]        save_half,
  input  logic [3:0][127:0] save_context,
  input  logic [3:0][15:0]  save_count,

  // context store
  output logic              write_valid,
  output logic [10:0]       write_session,
  output logic [127:0]      write_data,
  input  logic              write_grant,
  output logic              read_valid,
  output logic [10:0]       read_session,
  input  logic              read_grant,
  input  logic [127:0]      read_data,

  // configuration data for the job data bus
  input  logic [3:0]        forward,
  input  logic [127:0]      forward_data,

  // jobs to the slices
  output logic [3:0]        job_valid,
  output logic [3:0]        job_half,
  output logic [3:0][10:0]  job_session,
  output logic [3:0][11:0]  job_bytes,
  output logic [3:0][63:0]  job_fence,
  output logic [3:0][127:0] job_data,

  // drain status
  input  logic              intake_empty,
  input  logic              walk_active,
  input  logic [63:0]       written_count,
  output logic              hub_idle
);

  // ENTRY STATES
  // One-hot state per entry, indexed by slice * 2 + half
  localparam int STATES  = 9;
  localparam int FREE    = 0;   // buffer free
  localparam int FILL    = 1;   // segment being written
  localparam int LINKED  = 2;   // waits for the predecessor's save
  localparam int RESTORE = 3;   // waits for the read request slot
  localparam int FETCH   = 4;   // restore read requested
  localparam int READY   = 5;   // restored context held
  localparam int RUNNING = 6;   // issued to the slice
  localparam int SAVED   = 7;   // save held
  localparam int WRITE   = 8;   // save in the write request slot

  logic [7:0][STATES-1:0] entry_state;
  logic [7:0][STATES-1:0] next_state;
  logic [7:0][10:0]       entry_session;
  logic [7:0][11:0]       entry_bytes;
  logic [7:0]             entry_youngest;
  logic [7:0]             entry_successor;    // a later job is linked to this one
  logic [7:0][7:0]        entry_predecessor;  // one-hot
  logic [127:0]           entry_context [8];

  logic [7:0] state_free;
  logic [7:0] state_running;
  logic [7:0] state_linked;
  logic [7:0] state_restore;
  logic [7:0] state_ready;
  logic [7:0] state_saved;
  logic [7:0] linkable;

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      state_free[entry]    = entry_state[entry][FREE];
      state_running[entry] = entry_state[entry][RUNNING];
      state_linked[entry]  = entry_state[entry][LINKED];
      state_restore[entry] = entry_state[entry][RESTORE];
      state_ready[entry]   = entry_state[entry][READY];
      state_saved[entry]   = entry_state[entry][SAVED];
      linkable[entry]      = !(entry_state[entry][FREE] || entry_state[entry][FILL] || entry_state[entry][WRITE]);
    end
  end

  assign free_entries = state_free;

  // SAVE CAPTURE
  logic [3:0]        save_taken;
  logic [3:0]        save_taken_half;
  logic [3:0][127:0] save_taken_context;
  logic [3:0][15:0]  save_taken_count;
  logic [7:0]        save_arrival;
  logic [3:0][15:0]  last_save_count;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      save_taken <= 4'd0;
    end else begin
      save_taken <= save_valid;
    end
  end

  always_ff @(posedge clk) begin
    save_taken_half    <= save_half;
    save_taken_context <= save_context;
    save_taken_count   <= save_count;
  end

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      save_arrival[entry] = save_taken[entry/2] && (save_taken_half[entry/2] == entry[0]);
    end
  end

  // A save for an entry that is not running cannot happen (the protocol model checks it), and it is
  // ignored if it does.

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (!reset_n) begin
        last_save_count[slice] <= '0;
      end else if (save_taken[slice]) begin
        last_save_count[slice] <= save_taken_count[slice];
      end
    end
  end

  // SESSION COMPARE
  // The end beat's session is compared with every entry, and the result is used a cycle later.
  logic [7:0] request_match;
  logic       dispatch_valid;
  logic [2:0] dispatch_entry;
  logic [10:0] dispatch_session;
  logic [11:0] dispatch_bytes;
  logic [7:0] dispatch_match;
  logic [7:0] dispatch_select;   // one-hot dispatch entry, zero when idle

  // The job in the dispatch stage has not written its session yet, so it is compared apart.
  logic dispatch_same;

  assign dispatch_same = dispatch_valid && (dispatch_session == request_session);

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      if (dispatch_select[entry]) begin
        request_match[entry] = dispatch_same;
      end else begin
        request_match[entry] = (entry_session[entry] == request_session) && (request_entry != 3'(entry));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      dispatch_valid  <= 1'b0;
      dispatch_select <= 8'd0;
    end else begin
      dispatch_valid  <= request_valid;
      dispatch_select <= request_valid ? (8'd1 << request_entry) : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_valid) begin
      dispatch_entry   <= request_entry;
      dispatch_session <= request_session;
      dispatch_bytes   <= request_bytes;
      dispatch_match   <= request_match;
    end
  end

  // LINK DECISION
  // Link to the youngest entry of the session unless its save is already being written.
  logic [7:0] link_candidate;
  logic       dispatch_link;
  logic       dispatch_read;

  assign link_candidate = dispatch_match & entry_youngest & linkable;
  assign dispatch_link  = dispatch_valid && (link_candidate != 8'd0);
  assign dispatch_read  = dispatch_valid && (link_candidate == 8'd0);

  // RESTORE READ
  logic       read_slot_free;
  logic       read_from_dispatch;
  logic       read_from_waiting;
  logic [2:0] waiting_pick;
  logic [2:0] read_entry;
  logic       return_valid;
  logic [2:0] return_entry;

  assign read_slot_free     = !read_valid;
  assign read_from_dispatch = dispatch_read && read_slot_free;
  assign read_from_waiting  = !dispatch_read && read_slot_free && (state_restore != 8'd0);

  always_comb begin
    waiting_pick = 3'd0;
    for (int entry = 7; entry >= 0; entry--) begin
      if (state_restore[entry]) begin
        waiting_pick = 3'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 1'b0;
    end else if (read_slot_free) begin
      read_valid <= read_from_dispatch || read_from_waiting;
    end else if (read_grant) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_slot_free) begin
      if (dispatch_read) begin
        read_entry   <= dispatch_entry;
        read_session <= dispatch_session;
      end else begin
        read_entry   <= waiting_pick;
        read_session <= entry_session[waiting_pick];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      return_valid <= 1'b0;
    end else begin
      return_valid <= read_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      return_entry <= read_entry;
    end
  end

  // SAVE WRITE-BACK
  // An entry the dispatch stage may link to in this cycle is not picked.
  logic [7:0] write_eligible;
  logic       write_slot_free;
  logic       write_load;
  logic [2:0] write_pick;
  logic [2:0] write_entry;

  assign write_eligible  = state_saved & ~entry_successor & ~(dispatch_valid ? dispatch_match : 8'd0);
  assign write_slot_free = !write_valid;
  assign write_load      = write_slot_free && (write_eligible != 8'd0);

  always_comb begin
    write_pick = 3'd0;
    for (int entry = 7; entry >= 0; entry--) begin
      if (write_eligible[entry]) begin
        write_pick = 3'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
    end else if (write_slot_free) begin
      write_valid <= write_load;
    end else if (write_grant) begin
      write_valid <= 1'b0;
    end
  end

  // The save is copied out so that the SRAM data pins are driven from registers.
  always_ff @(posedge clk) begin
    if (write_load) begin
      write_entry   <= write_pick;
      write_session <= entry_session[write_pick];
      write_data    <= entry_context[write_pick];
    end
  end

  // JOB ISSUE
  // Half 0 goes first when both halves of a slice are ready. A configuration transfer holds the job for a cycle.
  logic [7:0]      link_ready;
  logic [7:0]      job_ready;
  logic [3:0]      issue;
  logic [3:0]      issue_half;
  logic [3:0]      issue_linked;
  logic [3:0][7:0] issue_source;
  logic [7:0]      handoff_release;

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      link_ready[entry] = state_linked[entry] && ((entry_predecessor[entry] & state_saved) != 8'd0);
      job_ready[entry]  = link_ready[entry] || state_ready[entry];
    end
  end

  always_comb begin
    handoff_release = 8'd0;
    for (int slice = 0; slice < 4; slice++) begin
      issue[slice]        = !forward[slice] && (job_ready[2*slice] || job_ready[2*slice+1]);
      issue_half[slice]   = !job_ready[2*slice];
      issue_linked[slice] = link_ready[{2'(slice), issue_half[slice]}];
      if (issue_linked[slice]) begin
        issue_source[slice] = entry_predecessor[{2'(slice), issue_half[slice]}];
      end else begin
        issue_source[slice] = 8'd1 << {2'(slice), issue_half[slice]};
      end
      if (issue[slice] && issue_linked[slice]) begin
        handoff_release = handoff_release | issue_source[slice];
      end
    end
  end

  logic [3:0][127:0] issue_context;

  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      issue_context[slice] = 128'd0;
      for (int entry = 0; entry < 8; entry++) begin
        if (issue_source[slice][entry]) begin
          issue_context[slice] = issue_context[slice] | entry_context[entry];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_valid <= 4'd0;
    end else begin
      job_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int slice = 0; slice < 4; slice++) begin
      if (issue[slice]) begin
        job_half[slice]    <= issue_half[slice];
        job_session[slice] <= entry_session[{2'(slice), issue_half[slice]}];
        job_bytes[slice]   <= entry_bytes[{2'(slice), issue_half[slice]}];
        job_fence[slice]   <= last_save_count;
        job_data[slice]    <= issue_context[slice];
      end else if (forward[slice]) begin
        job_data[slice] <= forward_data;
      end
    end
  end

  // ENTRY STATE UPDATE
  // The events of one entry exclude each other by its state, so the next state is a plain OR.
  logic [7:0] issued_entries;
  logic [7:0] released;

  always_comb begin
    issued_entries = 8'd0;
    for (int slice = 0; slice < 4; slice++) begin
      if (issue[slice]) begin
        issued_entries[{2'(slice), issue_half[slice]}] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      released[entry] = (write_grant && (write_entry == 3'(entry))) || handoff_release[entry];
    end
  end

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      logic is_dispatch;
      logic allocated;
      logic fetched;
      logic returned;
      logic saved;
      logic written;
      is_dispatch = dispatch_select[entry];
      allocated   = allocate_valid && (allocate_entry == 3'(entry));
      fetched     = read_from_waiting && (waiting_pick == 3'(entry));
      returned    = return_valid && (return_entry == 3'(entry));
      saved       = save_arrival[entry] && state_running[entry];
      written     = write_load && (write_pick == 3'(entry));

      next_state[entry]          = '0;
      next_state[entry][FREE]    = released[entry];
      next_state[entry][FILL]    = allocated;
      next_state[entry][LINKED]  = is_dispatch && dispatch_link;
      next_state[entry][RESTORE] = is_dispatch && dispatch_read && !read_from_dispatch;
      next_state[entry][FETCH]   = (is_dispatch && read_from_dispatch) || fetched;
      next_state[entry][READY]   = returned;
      next_state[entry][RUNNING] = issued_entries[entry];
      next_state[entry][SAVED]   = saved;
      next_state[entry][WRITE]   = written;
      if (next_state[entry] == '0) begin
        next_state[entry] = entry_state[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (!reset_n) begin
        entry_state[entry] <= STATES'(1) << FREE;
      end else begin
        entry_state[entry] <= next_state[entry];
      end
    end
  end

  // ENTRY FLAGS
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (!reset_n) begin
        entry_youngest[entry]  <= 1'b0;
        entry_successor[entry] <= 1'b0;
      end else begin
        entry_youngest[entry]  <= dispatch_select[entry] || (entry_youngest[entry] && !(dispatch_link && link_candidate[entry]) && !released[entry]);
        entry_successor[entry] <= (dispatch_link && link_candidate[entry]) || (entry_successor[entry] && !released[entry]);
      end
    end
  end

  // ENTRY FIELDS
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (dispatch_select[entry]) begin
        entry_session[entry]     <= dispatch_session;
        entry_bytes[entry]       <= dispatch_bytes;
        entry_predecessor[entry] <= link_candidate;
      end
    end
  end

  // ENTRY CONTEXT
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (save_arrival[entry] && state_running[entry]) begin
        entry_context[entry] <= save_taken_context[entry/2];
      end else if (return_valid && (return_entry == 3'(entry))) begin
        entry_context[entry] <= read_data;
      end
    end
  end

  // DRAIN STATUS
  logic counts_equal;

  always_comb begin
    counts_equal = 1'b1;
    for (int slice = 0; slice < 4; slice++) begin
      if (written_count[16*slice +: 16] != last_save_count[slice]) begin
        counts_equal = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hub_idle <= 1'b0;
    end else begin
      hub_idle <= intake_empty && (state_free == 8'hff) && (save_taken == 4'd0) && !dispatch_valid && !walk_active && counts_equal;
    end
  end

endmodule
