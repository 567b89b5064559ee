const
  NSLICE : 2;
  NHALF : 2;
  NENTRY : 4;                      -- entry = slice * 2 + half
  NSESSION : 1;
  MAXJOBS : 4;                     -- segments and clears that arrive in one run
  OTHER_JOBS : 1;                  -- of these, at most this many for sessions other than 0
  MAXREPORTS : 2;                  -- match reports of one segment
  QUEUE_DEPTH : 2;                 -- slice report queue
  CREDITS : 1;                     -- merger input buffer per slice
  COUNT_MOD : 8;                   -- report counts as the hardware carries them
  BEHIND_WINDOW : 4;               -- differences read as negative, at the top of the range
  SEEN_LAG : 1;                    -- reports written but not yet in a slice's copy of rpt_written
  MAXCOUNT : MAXJOBS * MAXREPORTS;

  -- DESIGN SWITCHES
  -- 1 is the checked design; run.sh flips one at a time and expects a failure.
  LINK_YOUNGEST : 1;               -- 0 links a new job to any in-flight entry of its session
  GATE_PER_JOB : 1;                -- 0 reloads the half's gate at job arrival
  GATE_CONTINUOUS : 1;             -- 0 evaluates the gate only for the report at the queue head
  FENCE_SLIP : 0;                  -- added to every fence component at issue
  ALLOW_CLEAR : 0;

type
  SliceId : 0..NSLICE-1;
  HalfId : 0..NHALF-1;
  EntryId : 0..NENTRY-1;
  SessionId : 0..NSESSION-1;
  SeqNum : 0..MAXJOBS-1;
  ContextValue : 0..MAXJOBS;
  Count : 0..MAXCOUNT+1;
  ReportIndex : 0..MAXREPORTS-1;

  EntryState : enum { E_FREE, E_RESTORE, E_LINKED, E_RUNNING, E_SAVED };

  Entry : record
    state : EntryState;
    session : SessionId;
    youngest : boolean;
    link : EntryId;                -- E_LINKED: the entry whose save this job takes
    context : ContextValue;        -- E_SAVED: the saved context
    seq : SeqNum;                  -- arrival number within the session (check only)
    expect : ContextValue;         -- context the job must start from (check only)
    is_clear : boolean;
  end;

  CountVector : array[SliceId] of Count;

  Gate : record
    fence : array[SliceId] of Count;
    pass : array[SliceId] of boolean;
    open : boolean;
  end;

  JobState : enum { J_NONE, J_WAIT, J_SCAN };

  Job : record
    state : JobState;
    session : SessionId;
    seq : SeqNum;
    context : ContextValue;
    expect : ContextValue;
    is_clear : boolean;
    reports : 0..MAXREPORTS;
    gate : Gate;                   -- gate of a job not yet scanning
  end;

  Report : record
    session : SessionId;
    seq : SeqNum;
    index : ReportIndex;
    half : HalfId;
  end;

  Slice : record
    job : array[HalfId] of Job;
    gate : array[HalfId] of Gate;  -- gate that the queued reports of the half obey
    order : array[0..1] of HalfId; -- halves in job arrival order
    jobs : 0..2;
    queue : array[0..QUEUE_DEPTH-1] of Report;
    queued : 0..QUEUE_DEPTH;
    report_count : Count;          -- save_count, unwrapped
    credit : 0..CREDITS;
  end;

  MergerBuffer : record
    slot : array[0..CREDITS-1] of Report;
    count : 0..CREDITS;
  end;

var
  -- HUB
  entry : array[EntryId] of Entry;
  last_save_count : array[SliceId] of Count;
  store : array[SessionId] of ContextValue;
  walk : 0..NSESSION;

  -- SLICES AND MERGER
  slice : array[SliceId] of Slice;
  merger : array[SliceId] of MergerBuffer;
  written : array[SliceId] of Count;
  seen : CountVector;              -- registered copy of rpt_written at the slices

  -- CHECK STATE
  arrived : 0..MAXJOBS;
  next_seq : array[SessionId] of 0..MAXJOBS;
  next_expect : array[SessionId] of ContextValue;
  next_scan : array[SessionId] of 0..MAXJOBS;
  last_seq : array[SessionId] of SeqNum;
  last_index : array[SessionId] of ReportIndex;

-- COUNT ARITHMETIC

-- The hardware sees counts modulo COUNT_MOD and reads a difference in the top
-- BEHIND_WINDOW values as negative (half the range for a signed compare).
function mod_pass(seen : Count; fence : Count) : boolean;
var difference : 0..COUNT_MOD-1;
begin
  difference := ((seen % COUNT_MOD) + COUNT_MOD - (fence % COUNT_MOD)) % COUNT_MOD;
  return difference < COUNT_MOD - BEHIND_WINDOW;
end;

function component_pass(seen : Count; fence : Count) : boolean;
begin
  assert mod_pass(seen, fence) = (seen >= fence) "fence count wrap misfires";
  return mod_pass(seen, fence);
end;

procedure gate_update(var gate : Gate; seen : CountVector);
begin
  for j : SliceId do
    if !gate.pass[j] then
      gate.pass[j] := component_pass(seen[j], gate.fence[j]);
    end;
  end;
  gate.open := forall j : SliceId do gate.pass[j] end;
end;

procedure gate_load(var gate : Gate; seen : CountVector);
begin
  for j : SliceId do
    if last_save_count[j] + FENCE_SLIP < 0 then
      gate.fence[j] := 0;
    elsif last_save_count[j] + FENCE_SLIP > MAXCOUNT + 1 then
      gate.fence[j] := MAXCOUNT + 1;
    else
      gate.fence[j] := last_save_count[j] + FENCE_SLIP;
    end;
    gate.pass[j] := false;
  end;
  gate.open := false;
  if GATE_CONTINUOUS = 1 then
    gate_update(gate, seen);
  end;
end;

-- HELPERS

function half_reports(k : SliceId; h : HalfId) : boolean;
begin
  return exists i : 0..QUEUE_DEPTH-1 do
    i < slice[k].queued & slice[k].queue[i].half = h
  end;
end;

-- Undefine a half's gate once nothing obeys it, so that idle state stays canonical.
procedure gate_tidy(k : SliceId; h : HalfId);
begin
  if half_reports(k, h) then
    return;
  end;
  if GATE_PER_JOB = 1 then
    if slice[k].job[h].state != J_SCAN then
      undefine slice[k].gate[h];
    end;
  else
    if slice[k].job[h].state = J_NONE then
      undefine slice[k].gate[h];
    end;
  end;
end;

function save_write_pending() : boolean;
begin
  return exists e : EntryId do
    entry[e].state = E_SAVED &
    !(exists n : EntryId do entry[n].state = E_LINKED & entry[n].link = e end)
  end;
end;

procedure entry_free(e : EntryId);
begin
  undefine entry[e];
  entry[e].state := E_FREE;
end;

procedure issue(e : EntryId; context : ContextValue);
var k : SliceId;
    h : HalfId;
begin
  k := e / NHALF;
  h := e % NHALF;
  if slice[k].job[h].state != J_NONE then
    error "job issued to a busy buffer half";
  end;

  slice[k].job[h].state := J_WAIT;
  slice[k].job[h].session := entry[e].session;
  slice[k].job[h].seq := entry[e].seq;
  slice[k].job[h].context := context;
  slice[k].job[h].expect := entry[e].expect;
  slice[k].job[h].is_clear := entry[e].is_clear;
  slice[k].job[h].reports := 0;
  if GATE_PER_JOB = 1 then
    gate_load(slice[k].job[h].gate, seen);
  else
    gate_load(slice[k].gate[h], seen);
  end;
  slice[k].order[slice[k].jobs] := h;
  slice[k].jobs := slice[k].jobs + 1;

  entry[e].state := E_RUNNING;
  undefine entry[e].link;
  undefine entry[e].seq;
  undefine entry[e].expect;
  undefine entry[e].is_clear;
end;

-- HUB RULES

rule "reset walk"
  walk < NSESSION
==>
begin
  store[walk] := 0;
  walk := walk + 1;
end;

ruleset s : SessionId; e : EntryId; c : boolean do
  rule "segment arrives, session idle"
    walk = NSESSION & arrived < MAXJOBS & entry[e].state = E_FREE &
    (s = 0 | next_seq[s] < OTHER_JOBS) &
    (c -> ALLOW_CLEAR = 1) &
    !(exists t : EntryId do entry[t].state != E_FREE & entry[t].session = s end)
  ==>
  begin
    entry[e].state := E_RESTORE;
    entry[e].session := s;
    entry[e].youngest := true;
    entry[e].seq := next_seq[s];
    entry[e].expect := next_expect[s];
    entry[e].is_clear := c;
    arrived := arrived + 1;
    next_seq[s] := next_seq[s] + 1;
    next_expect[s] := c ? 0 : next_expect[s] + 1;
  end;
endruleset;

ruleset s : SessionId; e : EntryId; c : boolean; t : EntryId do
  rule "segment arrives, session in flight"
    walk = NSESSION & arrived < MAXJOBS & entry[e].state = E_FREE &
    (s = 0 | next_seq[s] < OTHER_JOBS) &
    (c -> ALLOW_CLEAR = 1) &
    entry[t].state != E_FREE & entry[t].session = s &
    (entry[t].youngest | LINK_YOUNGEST = 0)
  ==>
  begin
    for y : EntryId do
      if entry[y].state != E_FREE & entry[y].session = s then
        entry[y].youngest := false;
      end;
    end;
    entry[e].state := E_LINKED;
    entry[e].session := s;
    entry[e].youngest := true;
    entry[e].link := t;
    entry[e].seq := next_seq[s];
    entry[e].expect := next_expect[s];
    entry[e].is_clear := c;
    arrived := arrived + 1;
    next_seq[s] := next_seq[s] + 1;
    next_expect[s] := c ? 0 : next_expect[s] + 1;
  end;
endruleset;

-- Save writes take the store port before restore reads.
ruleset e : EntryId do
  rule "restore read"
    walk = NSESSION & entry[e].state = E_RESTORE & !save_write_pending()
  ==>
  begin
    issue(e, store[entry[e].session]);
  end;
endruleset;

ruleset e : EntryId do
  rule "save write"
    walk = NSESSION & entry[e].state = E_SAVED &
    !(exists n : EntryId do entry[n].state = E_LINKED & entry[n].link = e end)
  ==>
  begin
    store[entry[e].session] := entry[e].context;
    entry_free(e);
  end;
endruleset;

ruleset e : EntryId; n : EntryId do
  rule "save handed to linked job"
    entry[e].state = E_SAVED & entry[n].state = E_LINKED & entry[n].link = e
  ==>
  begin
    issue(n, entry[e].context);
    entry_free(e);
  end;
endruleset;

-- SLICE RULES

ruleset k : SliceId do
  rule "scan start"
    slice[k].jobs > 0 &
    slice[k].job[slice[k].order[0]].state = J_WAIT &
    (GATE_PER_JOB = 0 | !half_reports(k, slice[k].order[0]))
  ==>
  var h : HalfId;
  begin
    h := slice[k].order[0];
    alias job : slice[k].job[h] do
      assert !(exists j : SliceId do
        exists g : HalfId do
          j != k & slice[j].job[g].state = J_SCAN & slice[j].job[g].session = job.session
        end
      end) "session scans in two slices";
      assert job.seq = next_scan[job.session] "scans out of arrival order";
      assert job.is_clear | job.context = job.expect "job starts from a stale context";
      next_scan[job.session] := next_scan[job.session] + 1;
      if GATE_PER_JOB = 1 then
        slice[k].gate[h] := job.gate;
        undefine job.gate;
      end;
      job.state := J_SCAN;
    end;
  end;

  rule "scan queues a report"
    slice[k].jobs > 0 &
    slice[k].job[slice[k].order[0]].state = J_SCAN &
    !slice[k].job[slice[k].order[0]].is_clear &
    slice[k].job[slice[k].order[0]].reports < MAXREPORTS &
    slice[k].queued < QUEUE_DEPTH
  ==>
  var h : HalfId;
  begin
    h := slice[k].order[0];
    alias job : slice[k].job[h]; q : slice[k].queue[slice[k].queued] do
      q.session := job.session;
      q.seq := job.seq;
      q.index := job.reports;
      q.half := h;
      job.reports := job.reports + 1;
    end;
    slice[k].queued := slice[k].queued + 1;
    slice[k].report_count := slice[k].report_count + 1;
  end;

  rule "scan ends, save sent"
    slice[k].jobs > 0 &
    slice[k].job[slice[k].order[0]].state = J_SCAN
  ==>
  var h : HalfId;
      e : EntryId;
  begin
    h := slice[k].order[0];
    e := k * NHALF + h;
    if entry[e].state != E_RUNNING then
      error "save for an entry that is not running";
    end;
    entry[e].state := E_SAVED;
    entry[e].context := slice[k].job[h].is_clear ? 0 : slice[k].job[h].context + 1;
    last_save_count[k] := slice[k].report_count;

    undefine slice[k].job[h];
    slice[k].job[h].state := J_NONE;
    if slice[k].jobs = 2 then
      slice[k].order[0] := slice[k].order[1];
      undefine slice[k].order[1];
    else
      undefine slice[k].order[0];
    end;
    slice[k].jobs := slice[k].jobs - 1;
    gate_tidy(k, h);
  end;

  rule "gate evaluated at queue head"
    GATE_CONTINUOUS = 0 & slice[k].queued > 0 &
    (exists j : SliceId do
      !slice[k].gate[slice[k].queue[0].half].pass[j] &
      mod_pass(seen[j], slice[k].gate[slice[k].queue[0].half].fence[j])
    end)
  ==>
  begin
    gate_update(slice[k].gate[slice[k].queue[0].half], seen);
  end;

  rule "report sent to merger"
    slice[k].queued > 0 & slice[k].credit > 0 &
    slice[k].gate[slice[k].queue[0].half].open
  ==>
  var h : HalfId;
  begin
    h := slice[k].queue[0].half;
    alias b : merger[k] do
      b.slot[b.count] := slice[k].queue[0];
      b.count := b.count + 1;
    end;
    for i : 0..QUEUE_DEPTH-1 do
      if i + 1 < slice[k].queued then
        slice[k].queue[i] := slice[k].queue[i+1];
      end;
    end;
    slice[k].queued := slice[k].queued - 1;
    undefine slice[k].queue[slice[k].queued];
    slice[k].credit := slice[k].credit - 1;
    gate_tidy(k, h);
  end;
endruleset;

-- The registered copy of rpt_written moves one report at a time, as the merger
-- writes at most one report per cycle, and every gate is compared with each value.
ruleset j : SliceId do
  rule "written count reaches slices"
    seen[j] < written[j]
  ==>
  begin
    seen[j] := seen[j] + 1;
    if GATE_CONTINUOUS = 1 then
      for k : SliceId do
      for h : HalfId do
        if GATE_PER_JOB = 1 & slice[k].job[h].state = J_WAIT then
          gate_update(slice[k].job[h].gate, seen);
        end;
        if !isundefined(slice[k].gate[h].open) then
          gate_update(slice[k].gate[h], seen);
        end;
      end;
      end;
    end;
  end;
endruleset;

-- MERGER AND REPORT FIFO

ruleset k : SliceId do
  rule "merger writes report FIFO"
    merger[k].count > 0 & written[k] - seen[k] < SEEN_LAG
  ==>
  begin
    alias r : merger[k].slot[0] do
      if !isundefined(last_seq[r.session]) then
        assert r.seq > last_seq[r.session] |
               (r.seq = last_seq[r.session] & r.index > last_index[r.session])
               "reports of a session leave out of stream order";
      end;
      last_seq[r.session] := r.seq;
      last_index[r.session] := r.index;
    end;
    for i : 0..CREDITS-1 do
      if i + 1 < merger[k].count then
        merger[k].slot[i] := merger[k].slot[i+1];
      end;
    end;
    merger[k].count := merger[k].count - 1;
    undefine merger[k].slot[merger[k].count];
    written[k] := written[k] + 1;
    slice[k].credit := slice[k].credit + 1;
  end;
endruleset;

-- The checker runs with stuck-state detection. Every other rule moves a count
-- or a job forward, so the state graph has no cycle apart from this rule, and a
-- state with nothing enabled is a deadlock.
rule "all work done"
  arrived = MAXJOBS &
  (forall e : EntryId do entry[e].state = E_FREE end) &
  (forall k : SliceId do slice[k].queued = 0 & merger[k].count = 0 end)
==>
begin
end;

-- START

startstate
begin
  undefine entry;
  for e : EntryId do
    entry[e].state := E_FREE;
  end;
  undefine store;
  walk := 0;
  for k : SliceId do
    last_save_count[k] := 0;
    written[k] := 0;
    undefine slice[k];
    for h : HalfId do
      slice[k].job[h].state := J_NONE;
    end;
    slice[k].jobs := 0;
    slice[k].queued := 0;
    slice[k].report_count := 0;
    slice[k].credit := CREDITS;
    undefine merger[k];
    merger[k].count := 0;
  end;
  for j : SliceId do
    seen[j] := 0;
  end;
  arrived := 0;
  for s : SessionId do
    next_seq[s] := 0;
    next_expect[s] := 0;
    next_scan[s] := 0;
  end;
  undefine last_seq;
  undefine last_index;
end;

-- PROPERTIES

invariant "at most one youngest entry per session"
  forall s : SessionId do
    forall a : EntryId do
      forall b : EntryId do
        (a != b & entry[a].state != E_FREE & entry[b].state != E_FREE &
         entry[a].session = s & entry[b].session = s) ->
        !(entry[a].youngest & entry[b].youngest)
      end
    end
  end;

invariant "one holder of a session context"
  forall a : EntryId do
    forall b : EntryId do
      (a != b & entry[a].state != E_FREE & entry[b].state != E_FREE &
       entry[a].session = entry[b].session) ->
      !((entry[a].state = E_RUNNING | entry[a].state = E_SAVED | entry[a].state = E_RESTORE) &
        (entry[b].state = E_RUNNING | entry[b].state = E_SAVED | entry[b].state = E_RESTORE))
    end
  end;

invariant "a waiting job links to a live entry of its session"
  forall e : EntryId do
    entry[e].state = E_LINKED ->
    (entry[entry[e].link].state != E_FREE &
     entry[entry[e].link].session = entry[e].session &
     !entry[entry[e].link].youngest)
  end;

invariant "at most one job links to an entry"
  forall a : EntryId do
    forall b : EntryId do
      (a != b & entry[a].state = E_LINKED & entry[b].state = E_LINKED) ->
      entry[a].link != entry[b].link
    end
  end;

