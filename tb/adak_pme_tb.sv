`timescale 1ns/1ps

module adak_pme_tb;

  // STIMULUS ENTRY KINDS
  localparam int BEAT       = 0;
  localparam int IDLE       = 1;
  localparam int CORE_RESET = 2;
  localparam int FAB_RESET  = 3;
  localparam int RPT_MODE   = 4;
  localparam int MARK       = 5;
  localparam int STALL      = 6;
  localparam int WAIT_ALL   = 7;
  localparam int MARK_END   = 8;

  // rpt_ready modes
  localparam int READY_HIGH   = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW    = 2;

  localparam int STIMULUS_DEPTH = 65536;
  localparam int EXPECTED_DEPTH = 524288;
  localparam int READ_KEY       = 2048;
  localparam int unsigned NONE  = 32'hFFFF_FFFF;
  localparam int WALK_CYCLES    = 256;
  localparam int STALL_LIMIT    = 60000;  // core cycles without any transfer
  localparam int QUIET_CYCLES   = 3000;   // listened to after the last expected report
  localparam int MAX_ERRORS     = 20;
  localparam int RESET_EDGES    = 1;      // edges after which a reset must show at the ports
  localparam int READY_LIMIT    = 300;    // core cycles from core reset release to in_ready

  // CLOCKS AND RESETS
  logic core_clk   = 1'b0;
  logic fab_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n  = 1'b0;
  real  core_period = 1.111;
  real  fab_period  = 1.6;

  // PORTS
  logic        in_valid   = 1'b0;
  logic        in_ready;
  logic [63:0] in_data    = '0;
  logic        in_start   = 1'b0;
  logic        in_end     = 1'b0;
  logic [2:0]  in_bytes   = '0;
  logic [1:0]  in_type    = '0;
  logic [10:0] in_session = '0;
  logic        rpt_valid;
  logic        rpt_ready  = 1'b0;
  logic [63:0] rpt_data;
  logic        test_mode  = 1'b0;
  logic        scan_en    = 1'b0;
  logic [22:0] scan_in    = '0;
  logic [22:0] scan_out;

  adak_pme dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .in_start   (in_start),
    .in_end     (in_end),
    .in_bytes   (in_bytes),
    .in_type    (in_type),
    .in_session (in_session),
    .rpt_valid  (rpt_valid),
    .rpt_ready  (rpt_ready),
    .rpt_data   (rpt_data),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CASE FILES
  logic [95:0]  stimulus [0:STIMULUS_DEPTH-1];
  logic [127:0] expected [0:EXPECTED_DEPTH-1];
  logic [31:0]  parameters [0:15];
  bit           received [0:EXPECTED_DEPTH-1];
  int unsigned  item_next [0:EXPECTED_DEPTH-1];  // next item of the same session, or NONE
  int unsigned  key_cursor [0:READ_KEY];          // first item of the session not yet received
  int unsigned  key_last [0:READ_KEY];

  string       test_name;
  int unsigned seed;
  int unsigned stimulus_count;
  int unsigned expected_count;
  int unsigned stall_percent;
  int unsigned stall_max;
  int unsigned base_mode;
  int unsigned base_percent;
  longint unsigned loss_budget;
  int unsigned group_lost [int];
  int unsigned group_budget [int];
  longint unsigned cycle_limit;
  int unsigned drain_cycles;
  longint unsigned figure_bytes;
  int unsigned figure_kind;

  // RUN STATE
  longint unsigned core_cycles = 0;
  longint unsigned fab_cycles = 0;
  longint unsigned last_progress = 0;
  int unsigned errors = 0;
  int unsigned received_count = 0;
  int unsigned next_required = 0;
  int unsigned next_required_match = 0;
  longint signed last_read_index = -1;
  bit trace = 1'b0;
  bit started = 1'b0;
  bit stimulus_done = 1'b0;
  bit all_received = 1'b0;
  longint unsigned all_received_cycle = 0;
  bit marked = 1'b0;
  bit mark_pending = 1'b0;
  bit mark_end_pending = 1'b0;
  bit mark_ended = 1'b0;
  longint unsigned mark_cycle = 0;
  longint unsigned mark_end_cycle = 0;
  int unsigned next_required_read = 0;
  longint unsigned accepted_beats = 0;

  int unsigned temporary_mode = READY_HIGH;
  int unsigned temporary_percent = 0;
  longint unsigned temporary_until = 0;
  bit fab_reset_active = 1'b0;
  bit fab_reset_ready = 1'b0;
  bit fab_first_access = 1'b0;
  bit fab_reset_seen = 1'b0;
  int unsigned fab_reset_edges = 0;
  int unsigned core_reset_edges = 0;
  longint unsigned core_release_cycle = 0;
  bit core_reset_applied = 1'b0;

  // CHECK HELPERS
  function automatic void fail(string message);
    errors++;
    $display("ERROR at %t: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void advance_required();
    while (next_required < expected_count && (received[next_required] || expected[next_required][64]))
      next_required++;
    while (next_required_read < expected_count
           && (received[next_required_read] || expected[next_required_read][64] || !expected[next_required_read][65]))
      next_required_read++;
    while (next_required_match < expected_count
           && (received[next_required_match] || expected[next_required_match][64] || expected[next_required_match][65]))
      next_required_match++;
    if (!all_received && next_required >= expected_count) begin
      all_received = 1'b1;
      all_received_cycle = core_cycles;
    end
  endfunction

  function automatic string describe(logic [63:0] word);
    if (word[63:62] == 2'b00)
      return $sformatf("match session %0d lane %0d state %0d offset %0d (%h)",
                       word[61:51], word[50:48], word[47:40], word[39:16], word);
    if (word[63:62] == 2'b01)
      return $sformatf("read echo %h data %h (%h)", word[61:34], word[31:0], word);
    return $sformatf("unknown kind %0d (%h)", word[63:62], word);
  endfunction

  function automatic void take_report(logic [63:0] word);
    int unsigned key;
    int unsigned item;
    bit found;

    if (trace)
      $display("%t report %s", $realtime, describe(word));
    if (word[63] !== 1'b0) begin
      fail($sformatf("report of unused kind: %s", describe(word)));
      return;
    end
    key = word[62] ? READ_KEY : int'(word[61:51]);
    item = key_cursor[key];
    found = 1'b0;
    while (item != NONE) begin
      if (expected[item][63:0] === word) begin
        found = 1'b1;
        break;
      end
      if (!expected[item][64])
        break;
      item = item_next[item];
    end

    if (!found) begin
      if (item != NONE)
        fail($sformatf("%s %0d: got %s, expected %s (item %0d)", key == READ_KEY ? "reads" : "session", key,
                       describe(word), describe(expected[item][63:0]), item));
      else
        fail($sformatf("%s %0d: unexpected %s, nothing more expected", key == READ_KEY ? "reads" : "session",
                       key, describe(word)));
      return;
    end

    key_cursor[key] = item_next[item];
    received[item] = 1'b1;
    received_count++;
    last_progress = core_cycles;
    advance_required();

    if (key == READ_KEY) begin
      if (next_required_match < item)
        fail($sformatf("read report (item %0d) before the match report %s (item %0d) of an earlier segment",
                       item, describe(expected[next_required_match][63:0]), next_required_match));
      last_read_index = item;
    end else begin
      if (longint'(item) < last_read_index)
        fail($sformatf("match report %s (item %0d) after the later read report (item %0d)",
                       describe(word), item, last_read_index));
      if (next_required_read < item)
        fail($sformatf("match report %s (item %0d) of a later segment before the read report %s (item %0d)",
                       describe(word), item, describe(expected[next_required_read][63:0]), next_required_read));
    end
  endfunction

  // CLOCKS
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #0.317;
    forever begin
      #(fab_period / 2.0);
      fab_clk = ~fab_clk;
    end
  end

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
    if (!core_rst_n)
      core_reset_edges <= core_reset_edges + 1;
    else
      core_reset_edges <= 0;
  end

  always @(posedge fab_clk) begin
    fab_cycles <= fab_cycles + 1;
    if (!fab_rst_n)
      fab_reset_edges <= fab_reset_edges + 1;
    else
      fab_reset_edges <= 0;
  end

  // INGRESS PORT CHECKS
  always @(negedge core_clk) begin
    if (started) begin
      if (!core_rst_n && core_reset_edges >= RESET_EDGES && in_ready !== 1'b0)
        fail("in_ready is not low while core_rst_n is asserted");
      if (core_rst_n && core_reset_applied && in_ready === 1'b1
          && core_cycles - core_release_cycle < WALK_CYCLES)
        fail($sformatf("in_ready high %0d cycles after core_rst_n was released, before the context walk can have ended",
                       core_cycles - core_release_cycle));
      if (core_rst_n && core_reset_applied && in_ready !== 1'b1
          && core_cycles - core_release_cycle > READY_LIMIT)
        fail($sformatf("in_ready still low %0d cycles after the core reset", READY_LIMIT));
      if (core_rst_n && in_ready === 1'b1)
        core_reset_applied = 1'b0;
    end
  end

  // REPORT PORT: rpt_ready and collection
  task automatic report_port();
    bit previous_waiting = 1'b0;
    logic [63:0] previous_data = '0;
    bit ready;
    int unsigned mode;
    int unsigned percent;

    forever begin
      @(negedge fab_clk);

      mode = base_mode;
      percent = base_percent;
      if (fab_cycles < temporary_until) begin
        mode = temporary_mode;
        percent = temporary_percent;
      end
      case (mode)
        READY_HIGH: ready = 1'b1;
        READY_LOW: ready = 1'b0;
        default: ready = ($urandom_range(99) < percent);
      endcase
      if (fab_reset_active)
        ready = fab_reset_ready;
      if (fab_first_access) begin
        ready = 1'b1;
        fab_first_access = 1'b0;
      end
      rpt_ready = ready;

      if (!started)
        continue;

      if (!fab_rst_n && fab_reset_edges >= RESET_EDGES && rpt_valid !== 1'b0)
        fail("rpt_valid is not low while fab_rst_n is asserted");

      if (previous_waiting && !fab_reset_seen) begin
        if (rpt_valid !== 1'b1)
          fail($sformatf("rpt_valid dropped before rpt_ready took %s", describe(previous_data)));
        else if (rpt_data !== previous_data)
          fail($sformatf("rpt_data changed from %s to %s while waiting for rpt_ready",
                         describe(previous_data), describe(rpt_data)));
      end
      fab_reset_seen = !fab_rst_n;

      if (rpt_valid === 1'b1 && fab_rst_n) begin
        if (ready)
          take_report(rpt_data);
        previous_waiting = !ready;
        previous_data = rpt_data;
      end else begin
        if (rpt_valid !== 1'b0 && fab_rst_n)
          fail("rpt_valid is unknown");
        previous_waiting = 1'b0;
      end
    end
  endtask

  always @(negedge fab_rst_n)
    fab_reset_seen = 1'b1;

  // RESET SEQUENCES
  task automatic core_reset_pulse(int unsigned cycles);
    #($urandom_range(1000) / 1000.0);
    core_rst_n = 1'b0;
    if (trace)
      $display("%t core_rst_n asserted for %0d cycles", $realtime, cycles);
    #(cycles * core_period);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    core_release_cycle = core_cycles;
    core_reset_applied = 1'b1;
  endtask

  // The next beat is offered only after an edge has seen the reset, so it waits through the walk.
  // An edge at which the reset has just been asserted still transfers a beat, because in_ready
  // comes from a flop, and such a beat belongs to the traffic before the reset.
  task automatic core_reset_start(int unsigned cycles);
    @(negedge core_clk);
    in_valid = 1'b0;
    // Declarations in the fork itself take their values before the process starts.
    fork
      automatic int unsigned length = cycles;
      core_reset_pulse(length);
    join_none
    wait (core_rst_n === 1'b0);
    repeat (RESET_EDGES) @(posedge core_clk);
  endtask

  task automatic fab_reset_pulse(int unsigned cycles, bit ready_during);
    fab_reset_ready = ready_during;
    fab_reset_active = 1'b1;
    #($urandom_range(1500) / 1000.0);
    fab_rst_n = 1'b0;
    if (trace)
      $display("%t fab_rst_n asserted for %0d cycles", $realtime, cycles);
    #(cycles * fab_period);
    fab_rst_n = 1'b1;
    rpt_ready = 1'b1;
    fab_first_access = 1'b1;
    fab_reset_active = 1'b0;
  endtask

  // INGRESS DRIVER
  task automatic drive_idle(int unsigned cycles);
    repeat (cycles) begin
      @(negedge core_clk);
      in_valid = 1'b0;
    end
  endtask

  task automatic drive_beat(logic [95:0] entry);
    if (stall_percent != 0 && $urandom_range(99) < stall_percent)
      drive_idle($urandom_range(stall_max, 1));
    @(negedge core_clk);
    in_valid = 1'b1;
    in_data = entry[63:0];
    in_bytes = entry[66:64];
    in_start = entry[67];
    in_end = entry[68];
    in_type = entry[70:69];
    in_session = entry[81:71];
    // in_ready is a flop output, so its value at the negedge is the one the next rising edge samples
    #0.001;
    while (in_ready !== 1'b1) begin
      @(negedge core_clk);
      #0.001;
    end
    accepted_beats++;
    last_progress = core_cycles;
    if (trace && entry[67])
      $display("%t beat %0d start type %0d session %0d", $realtime, accepted_beats, entry[70:69], entry[81:71]);
    if (mark_pending) begin
      mark_cycle = core_cycles;
      mark_pending = 1'b0;
      marked = 1'b1;
    end
    if (mark_end_pending) begin
      mark_end_cycle = core_cycles;
      mark_end_pending = 1'b0;
      mark_ended = 1'b1;
    end
  endtask

  task automatic wait_received(int unsigned count);
    longint unsigned start = core_cycles;
    while (next_required < count) begin
      @(negedge core_clk);
      advance_required();
      if (core_cycles - start > longint'(drain_cycles)) begin
        fail($sformatf("waited %0d cycles for report item %0d: %s", drain_cycles, next_required,
                       describe(expected[next_required][63:0])));
        break;
      end
    end
  endtask

  task automatic run_stimulus();
    logic [95:0] entry;
    for (int unsigned index = 0; index < stimulus_count; index++) begin
      entry = stimulus[index];
      case (int'(entry[95:92]))
        BEAT: drive_beat(entry);
        IDLE: drive_idle(entry[31:0]);
        CORE_RESET: core_reset_start(entry[31:0]);
        FAB_RESET: fork
          automatic int unsigned length = entry[31:0];
          automatic bit ready_during = entry[32];
          fab_reset_pulse(length, ready_during);
        join_none
        RPT_MODE: begin
          if (entry[63:32] == 0) begin
            base_mode = entry[1:0];
            base_percent = entry[15:8];
          end else begin
            temporary_mode = entry[1:0];
            temporary_percent = entry[15:8];
            temporary_until = fab_cycles + entry[63:32];
          end
        end
        MARK: mark_pending = 1'b1;
        MARK_END: mark_end_pending = 1'b1;
        STALL: begin
          stall_percent = entry[7:0];
          stall_max = entry[23:8];
        end
        WAIT_ALL: begin
          @(negedge core_clk);
          in_valid = 1'b0;
          wait_received(entry[31:0]);
        end
        default: fail($sformatf("unknown stimulus entry %h", entry));
      endcase
    end
    @(negedge core_clk);
    in_valid = 1'b0;
  endtask

  // WATCHDOG
  always @(posedge core_clk) begin
    if (started && core_cycles > cycle_limit) begin
      $display("ERROR at %t: watchdog, %0d core cycles", $realtime, core_cycles);
      $display("BENCH FAIL");
      $finish;
    end
    if (started && core_cycles - last_progress > STALL_LIMIT && !(stimulus_done && all_received)) begin
      $display("ERROR at %t: no transfer for %0d core cycles, %0d beats accepted, next report item %0d: %s",
               $realtime, STALL_LIMIT, accepted_beats, next_required,
               next_required < expected_count ? describe(expected[next_required][63:0]) : "none");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // MAIN
  initial begin
    string folder;
    longint unsigned lost;
    real figure;

    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    folder = {"tests/cases/", test_name};
    $readmemh({folder, "/parameters.hex"}, parameters);
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    stimulus_count = parameters[0];
    expected_count = parameters[1];
    stall_percent = parameters[2];
    stall_max = parameters[3];
    base_mode = parameters[4];
    base_percent = parameters[5];
    loss_budget = parameters[6];
    cycle_limit = parameters[7];
    drain_cycles = parameters[8];
    figure_bytes = parameters[9];
    figure_kind = parameters[10];
    if (stimulus_count == 0 || stimulus_count > STIMULUS_DEPTH || expected_count > EXPECTED_DEPTH) begin
      $display("ERROR: case %s is missing or too large", folder);
      $display("BENCH FAIL");
      $finish;
    end
    for (int key = 0; key <= READ_KEY; key++) begin
      key_cursor[key] = NONE;
      key_last[key] = NONE;
    end
    for (int unsigned item = 0; item < expected_count; item++) begin
      int unsigned key;
      key = expected[item][62] ? READ_KEY : int'(expected[item][61:51]);
      received[item] = 1'b0;
      item_next[item] = NONE;
      if (key_last[key] == NONE)
        key_cursor[key] = item;
      else
        item_next[key_last[key]] = item;
      key_last[key] = item;
    end
    $display("case %s seed %0d: %0d stimulus entries, %0d expected reports", test_name, seed,
             stimulus_count, expected_count);

    fork
      report_port();
    join_none

    // initial reset of both domains
    repeat (20) @(posedge core_clk);
    started = 1'b1;
    #0.2;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    @(posedge core_clk);
    core_release_cycle = core_cycles;
    core_reset_applied = 1'b1;
    last_progress = core_cycles;
    advance_required();

    run_stimulus();
    stimulus_done = 1'b1;

    // drain
    wait_received(expected_count);
    repeat (QUIET_CYCLES) @(negedge core_clk);
    advance_required();

    // Each group of resets between two confirmations may lose what its resets allow.
    lost = 0;
    for (int unsigned item = 0; item < expected_count; item++) begin
      if (!received[item] && !expected[item][64]) begin
        fail($sformatf("missing report item %0d: %s", item, describe(expected[item][63:0])));
      end else if (!received[item]) begin
        lost++;
        group_lost[int'(expected[item][79:66])]++;
        group_budget[int'(expected[item][79:66])] = int'(expected[item][95:80]);
      end
    end
    foreach (group_lost[group]) begin
      if (group_budget[group] != 16'hFFFF && group_lost[group] > group_budget[group])
        fail($sformatf("%0d reports lost to the fab resets of reset group %0d, at most %0d may be",
                       group_lost[group], group, group_budget[group]));
    end
    if (lost > loss_budget)
      fail($sformatf("%0d reports lost across fab resets, at most %0d may be", lost, loss_budget));
    $display("received %0d of %0d reports, %0d lost to resets, %0d beats, %0d core cycles",
             received_count, expected_count, lost, accepted_beats, core_cycles);

    if (marked && mark_ended) begin
      figure = real'(figure_bytes) / real'(mark_end_cycle - mark_cycle);
      case (figure_kind)
        0: $display("FIGURE bytes_per_cycle %0.3f", figure);
        1: $display("FIGURE clear_bytes_per_cycle %0.3f", figure);
        default: $display("FIGURE burst_bytes_per_cycle %0.3f", figure);
      endcase
    end

    if (errors != 0)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
