// Restore and hand-off latencies in core cycles, measured for the simulation's cycle-bound assertions.
module cycle_bounds (
  input  logic             clk,
  input  logic             reset_n,

  // HUB INTAKE
  input  logic             end_beat,          // end beat on the hub's segment port
  input  logic             intake_stalled,    // a beat is held in the beat queue
  input  logic             end_beat_taken,    // end beat leaves the beat queue
  input  logic             request_valid,
  input  logic [2:0]       request_entry,
  input  logic [2:0]       request_bank,

  // HUB DISPATCH, CONTEXT STORE AND ISSUE
  input  logic             dispatch_valid,
  input  logic [2:0]       dispatch_entry,
  input  logic             dispatch_link,
  input  logic [7:0]       link_candidate,
  input  logic             walk_active,
  input  logic             write_valid,
  input  logic [2:0]       write_bank,
  input  logic             read_valid,
  input  logic [2:0]       read_entry,
  input  logic [3:0]       forward,
  input  logic [7:0]       issued,

  // SLICES
  input  logic [3:0]       job_arrival,       // job in the slice's port register
  input  logic [3:0]       job_half,
  input  logic [3:0]       last_byte,         // last byte of a job scanned
  input  logic [3:0]       last_byte_half,

  // MEASURES
  output logic [7:0]       restore_checked,
  output logic [7:0][31:0] restore_cycles,
  output logic [7:0]       handoff_checked,
  output logic [7:0][31:0] handoff_cycles
);

  // CYCLE COUNT
  logic [31:0] cycle;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cycle <= '0;
    end else begin
      cycle <= cycle + 32'd1;
    end
  end

  // EVENTS BY ENTRY
  logic [7:0] arrival;
  logic [7:0] finish;
  logic [2:0] link_entry;

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      arrival[entry] = job_arrival[entry / 2] && (job_half[entry / 2] == 1'(entry % 2));
      finish[entry]  = last_byte[entry / 2] && (last_byte_half[entry / 2] == 1'(entry % 2));
    end
  end

  always_comb begin
    link_entry = 3'd0;
    for (int entry = 0; entry < 8; entry++) begin
      if (link_candidate[entry]) begin
        link_entry = 3'(entry);
      end
    end
  end

  // END BEATS IN THE BEAT QUEUE
  // The queue keeps the order of its beats, so end beats leave it in the order they came. A beat
  // counts as held once any beat waits in the queue while it is there.
  logic [31:0] beat_start [8];
  logic [7:0]  beat_held;
  logic [2:0]  beat_write;
  logic [2:0]  beat_read;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      beat_write <= 3'd0;
      beat_read  <= 3'd0;
    end else begin
      if (end_beat) begin
        beat_write <= beat_write + 3'd1;
      end
      if (end_beat_taken) begin
        beat_read <= beat_read + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 8; slot++) begin
      if (end_beat && (beat_write == 3'(slot))) begin
        beat_start[slot] <= cycle;
        beat_held[slot]  <= 1'b0;
      end else if (intake_stalled) begin
        beat_held[slot] <= 1'b1;
      end
    end
  end

  // RESTORES
  // From the end beat at the hub to the job in its slice. A restore is left unchecked when the beat
  // queue held a beat, or the context store served the reset walk, a save to the same bank or another
  // restore, or the slice's job bus carried a configuration transfer or the other half's job.
  logic [7:0]  restore_pending;
  logic [7:0]  restore_held;
  logic [7:0]  restore_blocked;
  logic [31:0] restore_start [8];
  logic [2:0]  restore_bank [8];

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      restore_blocked[entry] = walk_active
                            || (write_valid && (write_bank == restore_bank[entry]))
                            || (read_valid && (read_entry != 3'(entry)))
                            || forward[entry / 2]
                            || issued[entry ^ 1];
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (!reset_n) begin
        restore_pending[entry] <= 1'b0;
      end else if (request_valid && (request_entry == 3'(entry))) begin
        restore_pending[entry] <= 1'b1;
      end else if ((dispatch_valid && dispatch_link && (dispatch_entry == 3'(entry))) || arrival[entry]) begin
        restore_pending[entry] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (request_valid && (request_entry == 3'(entry))) begin
        restore_start[entry] <= beat_start[beat_read];
        restore_bank[entry]  <= request_bank;
        restore_held[entry]  <= beat_held[beat_read];
      end else if (restore_blocked[entry]) begin
        restore_held[entry] <= 1'b1;
      end
    end
  end

  // HAND-OFFS
  // From the last byte of a job to its linked successor in a slice. Only a successor that was linked
  // before that byte is timed, and it is left unchecked when its slice's job bus carried a
  // configuration transfer or the other half's job.
  logic [7:0]  handoff_waiting;   // linked, predecessor still scanning
  logic [7:0]  handoff_timed;
  logic [7:0]  handoff_held;
  logic [7:0]  handoff_begin;
  logic [2:0]  predecessor [8];
  logic [31:0] handoff_start [8];

  always_comb begin
    for (int entry = 0; entry < 8; entry++) begin
      handoff_begin[entry] = handoff_waiting[entry] && finish[predecessor[entry]];
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (!reset_n) begin
        handoff_waiting[entry] <= 1'b0;
        handoff_timed[entry]   <= 1'b0;
      end else if (dispatch_valid && (dispatch_entry == 3'(entry))) begin
        handoff_waiting[entry] <= dispatch_link;
        handoff_timed[entry]   <= 1'b0;
      end else begin
        if (handoff_begin[entry] || issued[entry]) begin
          handoff_waiting[entry] <= 1'b0;
        end
        if (handoff_begin[entry]) begin
          handoff_timed[entry] <= 1'b1;
        end else if (arrival[entry]) begin
          handoff_timed[entry] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (dispatch_valid && (dispatch_entry == 3'(entry))) begin
        predecessor[entry] <= link_entry;
      end
      if (handoff_begin[entry]) begin
        handoff_start[entry] <= cycle;
        handoff_held[entry]  <= 1'b0;
      end else if (forward[entry / 2] || issued[entry ^ 1]) begin
        handoff_held[entry] <= 1'b1;
      end
    end
  end

  // MEASURES
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 8; entry++) begin
      if (!reset_n) begin
        restore_checked[entry] <= 1'b0;
        handoff_checked[entry] <= 1'b0;
      end else begin
        restore_checked[entry] <= restore_pending[entry] && arrival[entry] && !restore_held[entry];
        handoff_checked[entry] <= handoff_timed[entry] && arrival[entry] && !handoff_held[entry];
      end
      restore_cycles[entry] <= cycle - restore_start[entry];
      handoff_cycles[entry] <= cycle - handoff_start[entry];
    end
  end

endmodule
