const
  NSLICE : 2;
  NHALF : 2;
  NENTRY : 4;                      -- entry = slice * 2 + half
  NSESSION : 3;
  NBANK : 2;                       -- bank = session % NBANK
  MAXJOBS : 5;                     -- segments that arrive in one run
  GARBAGE : MAXJOBS + 1;           -- what a bank returns to a read that met a write
  ALLOW_FORWARD : 1;               -- configuration transfers may hold a job issue

  -- DESIGN SWITCHES
  -- 1 is the RTL; run.sh flips one at a time and expects a failure.
  DISPATCH_COMPARE : 1;            -- 0 drops the compare against the job in the dispatch stage
  READ_WAITS_FOR_WRITE : 1;        -- 0 grants a restore read beside a save write to its bank
  WRITE_SKIPS_DISPATCH : 1;        -- 0 lets the write-back pick an entry the dispatch stage links to
  LINK_TO_WRITE : 0;               -- 1 counts an entry whose save is in the write slot as linkable
  YOUNGEST_TAKEOVER : 1;           -- 0 leaves the mark on the entry linked to
  WAITING_READS : 1;               -- 0 never retries a restore that found the read slot busy

type
  SliceId : 0..NSLICE-1;
  HalfId : 0..NHALF-1;
  EntryId : 0..NENTRY-1;
  SessionId : 0..NSESSION-1;
  BankId : 0..NBANK-1;
  Seq : 0..MAXJOBS-1;
  Context : 0..GARBAGE;            -- number of segments scanned since reset
  Choice : 0..(1 << NSLICE) - 1;   -- one input bit per slice

  EntryState : enum { FREE, FILL, LINKED, RESTORE, FETCH, READY, RUNNING, SAVED, WRITE };
  EntrySet : array[EntryId] of boolean;

  Entry : record
    state : EntryState;
    session : SessionId;
    youngest : boolean;
    successor : boolean;
    predecessor : EntryId;         -- LINKED only
    context : Context;             -- READY, SAVED, WRITE
    seq : Seq;                     -- arrival number within the session, until issue (check only)
  end;

  Save : record
    valid : boolean;
    half : HalfId;
    context : Context;
  end;

  Job : record
    valid : boolean;
    half : HalfId;
    session : SessionId;
    context : Context;
  end;

  Hub : record
    entry : array[EntryId] of Entry;

    -- dispatch stage
    dispatch_valid : boolean;
    dispatch_entry : EntryId;
    dispatch_session : SessionId;
    dispatch_seq : Seq;
    dispatch_match : EntrySet;

    -- restore read slot and return
    read_valid : boolean;
    read_entry : EntryId;
    read_session : SessionId;
    return_valid : boolean;
    return_entry : EntryId;
    return_data : Context;

    -- save write slot
    write_valid : boolean;
    write_entry : EntryId;
    write_session : SessionId;
    write_data : Context;

    -- save capture and job outputs, one per slice
    save_taken : array[SliceId] of Save;
    job : array[SliceId] of Job;
  end;

  SliceJob : record
    present : boolean;
    session : SessionId;
    context : Context;
  end;

  Slice : record
    job : array[HalfId] of SliceJob;
    oldest : HalfId;
    save : Save;                   -- save_valid and its fields
  end;

var
  hub : Hub;
  slice : array[SliceId] of Slice;
  store : array[SessionId] of Context;

  -- CHECK STATE
  arrived : 0..MAXJOBS;
  next_seq : array[SessionId] of 0..MAXJOBS;
  next_issue : array[SessionId] of 0..MAXJOBS;
  latest : array[SessionId] of Context;   -- context of the session's latest save
  finished : boolean;                     -- toggles once all work is done

-- HELPERS

function bit(value : Choice; k : SliceId) : boolean;
var v : Choice;
begin
  v := value;
  for i : SliceId do
    if i < k then
      v := v / 2;
    end;
  end;
  return v % 2 = 1;
end;

function bank(s : SessionId) : BankId;
begin
  return s % NBANK;
end;

function entry_of(k : SliceId; h : HalfId) : EntryId;
begin
  return k * NHALF + h;
end;

-- The packet opened in the previous cycle ends in this one.
function open_packet() : 0..NENTRY;
begin
  for e : EntryId do
    if hub.entry[e].state = FILL & !(hub.dispatch_valid & hub.dispatch_entry = e) then
      return e;
    end;
  end;
  return NENTRY;
end;

function linkable(state : EntryState) : boolean;
begin
  return state != FREE & state != FILL & (state != WRITE | LINK_TO_WRITE = 1);
end;

function link_ready(e : EntryId) : boolean;
begin
  return hub.entry[e].state = LINKED &
         hub.entry[hub.entry[e].predecessor].state = SAVED;
end;

function job_ready(e : EntryId) : boolean;
begin
  return link_ready(e) | hub.entry[e].state = READY;
end;

function all_done() : boolean;
begin
  return arrived = MAXJOBS &
         (forall e : EntryId do hub.entry[e].state = FREE end) &
         (forall k : SliceId do
           !slice[k].job[0].present & !slice[k].job[1].present & !slice[k].save.valid &
           !hub.save_taken[k].valid & !hub.job[k].valid
         end);
end;

function session_in_flight(s : SessionId) : boolean;
begin
  return (hub.dispatch_valid & hub.dispatch_session = s) |
         (exists e : EntryId do
           hub.entry[e].state != FREE & hub.entry[e].state != FILL & hub.entry[e].session = s
         end);
end;

-- CLOCK
-- One rule firing is one core_clk cycle. Every register's next value is computed
-- from the values held in the cycle (now), as the RTL does.

ruleset allocate : 0..NENTRY; request_session : SessionId; finish : Choice; forward : Choice do
  rule "cycle"
    !finished &

    -- segment intake: one packet opens, the one opened last cycle ends
    (allocate = NENTRY |
     (arrived < MAXJOBS & hub.entry[allocate].state = FREE)) &
    (request_session = 0 | open_packet() != NENTRY) &

    -- a slice ends only its oldest job
    (finish = 0 |
     forall k : SliceId do
       bit(finish, k) -> slice[k].job[slice[k].oldest].present
     end) &

    -- a configuration transfer matters only to a slice with a job to issue
    (forward = 0 |
     (ALLOW_FORWARD = 1 &
      forall k : SliceId do
        bit(forward, k) -> (job_ready(entry_of(k, 0)) | job_ready(entry_of(k, 1)))
      end))
  ==>
  var
    now : Hub;
    request_valid : boolean;
    request_entry : EntryId;
    request_match : EntrySet;
    save_arrival : EntrySet;
    link_candidate : EntrySet;
    dispatch_link : boolean;
    dispatch_read : boolean;
    link_source : EntryId;
    read_slot_free : boolean;
    read_from_dispatch : boolean;
    read_from_waiting : boolean;
    waiting_pick : EntryId;
    read_grant : boolean;
    conflict : boolean;
    write_eligible : EntrySet;
    write_load : boolean;
    write_pick : EntryId;
    write_grant : boolean;
    issue : array[SliceId] of boolean;
    issue_half : array[SliceId] of HalfId;
    issue_entry : EntryId;
    issue_source : EntryId;
    issue_context : array[SliceId] of Context;
    issued : EntrySet;
    handoff_release : EntrySet;
    released : EntrySet;
    events : 0..9;
    state : EntryState;
    is_dispatch : boolean;
    s : SessionId;
    finish_save : array[SliceId] of Save;
    remove : array[HalfId] of boolean;
    present_next : array[HalfId] of boolean;
  begin
    now := hub;

    -- SAVE CAPTURE
    for e : EntryId do
      save_arrival[e] := now.save_taken[e / NHALF].valid & now.save_taken[e / NHALF].half = e % NHALF;
      if save_arrival[e] & now.entry[e].state != RUNNING then
        error "save for an entry that is not running";
      end;
    end;

    -- SESSION COMPARE
    request_valid := open_packet() != NENTRY;
    undefine request_entry;
    if request_valid then
      request_entry := open_packet();
    end;
    for e : EntryId do
      if now.dispatch_valid & now.dispatch_entry = e then
        request_match[e] := DISPATCH_COMPARE = 1 & now.dispatch_session = request_session;
      else
        request_match[e] := request_valid & e != request_entry &
                            now.entry[e].state != FREE & now.entry[e].state != FILL &
                            now.entry[e].session = request_session;
      end;
    end;

    -- LINK DECISION
    undefine link_source;
    for e : EntryId do
      link_candidate[e] := now.dispatch_valid & now.dispatch_match[e] &
                           now.entry[e].youngest & linkable(now.entry[e].state);
      if link_candidate[e] then
        if !isundefined(link_source) then
          error "two link candidates";
        end;
        link_source := e;
      end;
    end;
    dispatch_link := now.dispatch_valid & !isundefined(link_source);
    dispatch_read := now.dispatch_valid & isundefined(link_source);

    -- RESTORE READ
    read_slot_free := !now.read_valid;
    read_from_dispatch := dispatch_read & read_slot_free;
    undefine waiting_pick;
    for e : EntryId do
      if now.entry[e].state = RESTORE & isundefined(waiting_pick) then
        waiting_pick := e;
      end;
    end;
    read_from_waiting := WAITING_READS = 1 & !dispatch_read & read_slot_free & !isundefined(waiting_pick);

    -- STORE PORTS
    write_grant := now.write_valid;
    conflict := now.read_valid & now.write_valid &
                bank(now.write_session) = bank(now.read_session);
    read_grant := now.read_valid & (!conflict | READ_WAITS_FOR_WRITE = 0);

    -- SAVE WRITE-BACK
    undefine write_pick;
    for e : EntryId do
      write_eligible[e] := now.entry[e].state = SAVED & !now.entry[e].successor &
                           !(WRITE_SKIPS_DISPATCH = 1 & now.dispatch_valid & now.dispatch_match[e]);
      if write_eligible[e] & isundefined(write_pick) then
        write_pick := e;
      end;
    end;
    write_load := !now.write_valid & !isundefined(write_pick);

    -- JOB ISSUE
    for e : EntryId do
      issued[e] := false;
      handoff_release[e] := false;
    end;
    for k : SliceId do
      issue[k] := !bit(forward, k) & (job_ready(entry_of(k, 0)) | job_ready(entry_of(k, 1)));
      issue_half[k] := job_ready(entry_of(k, 0)) ? 0 : 1;
      undefine issue_context[k];
      if issue[k] then
        issue_entry := entry_of(k, issue_half[k]);
        issued[issue_entry] := true;
        if link_ready(issue_entry) then
          issue_source := now.entry[issue_entry].predecessor;
          handoff_release[issue_source] := true;
        else
          issue_source := issue_entry;
        end;
        issue_context[k] := now.entry[issue_source].context;

        s := now.entry[issue_entry].session;
        assert now.entry[issue_entry].seq = next_issue[s] "jobs of a session issue out of arrival order";
        assert issue_context[k] = latest[s] "job issued without its session's latest save";
        next_issue[s] := next_issue[s] + 1;
      end;
    end;

    for e : EntryId do
      released[e] := (write_grant & now.write_entry = e) | handoff_release[e];
    end;

    -- ENTRY STATE UPDATE
    -- The RTL ORs one-hot next states, so two events on one entry in a cycle would corrupt it.
    for e : EntryId do
      is_dispatch := now.dispatch_valid & now.dispatch_entry = e;
      events := 0;
      if released[e] then
        hub.entry[e].state := FREE;
        events := events + 1;
      end;
      if allocate = e then
        hub.entry[e].state := FILL;
        events := events + 1;
      end;
      if is_dispatch & dispatch_link then
        hub.entry[e].state := LINKED;
        events := events + 1;
      end;
      if is_dispatch & dispatch_read & !read_from_dispatch then
        hub.entry[e].state := RESTORE;
        events := events + 1;
      end;
      if (is_dispatch & read_from_dispatch) | (read_from_waiting & waiting_pick = e) then
        hub.entry[e].state := FETCH;
        events := events + 1;
      end;
      if now.return_valid & now.return_entry = e then
        hub.entry[e].state := READY;
        events := events + 1;
      end;
      if issued[e] then
        hub.entry[e].state := RUNNING;
        events := events + 1;
      end;
      if save_arrival[e] & now.entry[e].state = RUNNING then
        hub.entry[e].state := SAVED;
        events := events + 1;
      end;
      if write_load & write_pick = e then
        hub.entry[e].state := WRITE;
        events := events + 1;
      end;
      assert events <= 1 "two events on one entry in a cycle";

      -- flags
      hub.entry[e].youngest := is_dispatch |
        (now.entry[e].youngest &
         !(dispatch_link & link_candidate[e] & YOUNGEST_TAKEOVER = 1) & !released[e]);
      hub.entry[e].successor := (dispatch_link & link_candidate[e]) |
        (now.entry[e].successor & !released[e]);

      -- fields
      if is_dispatch then
        hub.entry[e].session := now.dispatch_session;
        hub.entry[e].seq := now.dispatch_seq;
        if dispatch_link then
          hub.entry[e].predecessor := link_source;
        end;
      end;
      if save_arrival[e] & now.entry[e].state = RUNNING then
        hub.entry[e].context := now.save_taken[e / NHALF].context;
      elsif now.return_valid & now.return_entry = e then
        hub.entry[e].context := now.return_data;
      end;

      -- Fields the RTL keeps but no longer reads are undefined.
      switch hub.entry[e].state
      case FREE, FILL:
        state := hub.entry[e].state;
        undefine hub.entry[e];
        hub.entry[e].state := state;
        hub.entry[e].youngest := false;
        hub.entry[e].successor := false;
      case RUNNING:
        undefine hub.entry[e].predecessor;
        undefine hub.entry[e].context;
        undefine hub.entry[e].seq;
      end;
    end;

    -- DISPATCH STAGE
    hub.dispatch_valid := request_valid;
    if request_valid then
      hub.dispatch_entry := request_entry;
      hub.dispatch_session := request_session;
      hub.dispatch_seq := next_seq[request_session];
      hub.dispatch_match := request_match;
      next_seq[request_session] := next_seq[request_session] + 1;
    else
      undefine hub.dispatch_entry;
      undefine hub.dispatch_session;
      undefine hub.dispatch_seq;
      undefine hub.dispatch_match;
    end;

    -- READ SLOT
    if read_slot_free then
      hub.read_valid := read_from_dispatch | read_from_waiting;
      if read_from_dispatch then
        hub.read_entry := now.dispatch_entry;
        hub.read_session := now.dispatch_session;
      elsif read_from_waiting then
        hub.read_entry := waiting_pick;
        hub.read_session := now.entry[waiting_pick].session;
      end;
    elsif read_grant then
      hub.read_valid := false;
    end;
    if !hub.read_valid then
      undefine hub.read_entry;
      undefine hub.read_session;
    end;

    -- The bank drives its output the cycle after the grant.
    hub.return_valid := read_grant;
    if read_grant then
      hub.return_entry := now.read_entry;
      hub.return_data := (conflict ? GARBAGE : store[now.read_session]);
    else
      undefine hub.return_entry;
      undefine hub.return_data;
    end;

    -- WRITE SLOT
    if !now.write_valid then
      hub.write_valid := write_load;
    elsif write_grant then
      hub.write_valid := false;
    end;
    if write_load then
      hub.write_entry := write_pick;
      hub.write_session := now.entry[write_pick].session;
      hub.write_data := now.entry[write_pick].context;
    elsif !hub.write_valid then
      undefine hub.write_entry;
      undefine hub.write_session;
      undefine hub.write_data;
    end;

    if write_grant then
      store[now.write_session] := now.write_data;
    end;

    -- JOB OUTPUTS AND SAVE CAPTURE
    for k : SliceId do
      undefine hub.job[k];
      hub.job[k].valid := issue[k];
      if issue[k] then
        hub.job[k].half := issue_half[k];
        hub.job[k].session := now.entry[entry_of(k, issue_half[k])].session;
        hub.job[k].context := issue_context[k];
      end;
      hub.save_taken[k] := slice[k].save;
    end;

    -- SLICES
    -- A job's scan length is free, so the slice may end its oldest job in any cycle.
    for k : SliceId do
      undefine finish_save[k];
      finish_save[k].valid := false;
      for h : HalfId do
        remove[h] := false;
      end;
      if bit(finish, k) then
        alias job : slice[k].job[slice[k].oldest] do
          finish_save[k].valid := true;
          finish_save[k].half := slice[k].oldest;
          finish_save[k].context := job.context = MAXJOBS ? MAXJOBS : job.context + 1;
          latest[job.session] := finish_save[k].context;
        end;
        remove[slice[k].oldest] := true;
      end;

      for h : HalfId do
        if now.job[k].valid & now.job[k].half = h & slice[k].job[h].present & !remove[h] then
          error "job issued to a busy buffer half";
        end;
        present_next[h] := (now.job[k].valid & now.job[k].half = h) |
                           (slice[k].job[h].present & !remove[h]);
      end;

      if !(slice[k].job[slice[k].oldest].present & !remove[slice[k].oldest]) then
        slice[k].oldest := present_next[1] ? 1 : 0;
      end;

      for h : HalfId do
        if remove[h] then
          undefine slice[k].job[h];
          slice[k].job[h].present := false;
        end;
        if now.job[k].valid & now.job[k].half = h then
          slice[k].job[h].present := true;
          slice[k].job[h].session := now.job[k].session;
          slice[k].job[h].context := now.job[k].context;
        end;
      end;
      slice[k].save := finish_save[k];
    end;

    if allocate != NENTRY then
      arrived := arrived + 1;
    end;

    -- DEADLOCK
    -- With no input the hub must change some register unless it only waits for slices.
    -- A linked job waits on a running one, and the invariants check that the chain is live.
    if allocate = NENTRY & finish = 0 & forward = 0 & !request_valid & hub = now then
      assert forall e : EntryId do
        hub.entry[e].state = FREE | hub.entry[e].state = RUNNING | hub.entry[e].state = LINKED
      end "hub stalls with work pending";
    end;
  end;
endruleset;

-- The model ends when every segment has been scanned and written back. The flag
-- toggles so that the end is not taken for a deadlock.
rule "all work done"
  all_done()
==>
begin
  finished := !finished;
end;

-- START

startstate
begin
  undefine hub;
  for e : EntryId do
    hub.entry[e].state := FREE;
    hub.entry[e].youngest := false;
    hub.entry[e].successor := false;
  end;
  hub.dispatch_valid := false;
  hub.read_valid := false;
  hub.return_valid := false;
  hub.write_valid := false;
  for k : SliceId do
    hub.save_taken[k].valid := false;
    hub.job[k].valid := false;
  end;

  undefine slice;
  for k : SliceId do
    for h : HalfId do
      slice[k].job[h].present := false;
    end;
    slice[k].oldest := 0;
    slice[k].save.valid := false;
  end;

  -- the reset walk has cleared every context
  for s : SessionId do
    store[s] := 0;
    latest[s] := 0;
    next_seq[s] := 0;
    next_issue[s] := 0;
  end;
  arrived := 0;
  finished := false;
end;

-- PROPERTIES

invariant "a session runs in one slice at a time"
  forall s : SessionId do
    forall k1 : SliceId do forall h1 : HalfId do
    forall k2 : SliceId do forall h2 : HalfId do
      (entry_of(k1, h1) != entry_of(k2, h2) &
       slice[k1].job[h1].present & slice[k2].job[h2].present) ->
      !(slice[k1].job[h1].session = s & slice[k2].job[h2].session = s)
    end end
    end end
  end;

invariant "a job on its way to a slice holds its session alone"
  forall k1 : SliceId do
    hub.job[k1].valid ->
    ((forall k2 : SliceId do forall h : HalfId do
       slice[k2].job[h].present -> slice[k2].job[h].session != hub.job[k1].session
     end end) &
     (forall k2 : SliceId do
       (k2 != k1 & hub.job[k2].valid) -> hub.job[k2].session != hub.job[k1].session
     end))
  end;

invariant "at most one youngest entry per session"
  forall a : EntryId do
    forall b : EntryId do
      (a != b & hub.entry[a].youngest & hub.entry[b].youngest) ->
      hub.entry[a].session != hub.entry[b].session
    end
  end;

invariant "a linked job waits on a live entry of its session"
  forall e : EntryId do
    hub.entry[e].state = LINKED ->
    (hub.entry[hub.entry[e].predecessor].state != FREE &
     hub.entry[hub.entry[e].predecessor].state != FILL &
     hub.entry[hub.entry[e].predecessor].session = hub.entry[e].session &
     hub.entry[hub.entry[e].predecessor].successor)
  end;

invariant "the store holds the latest save of every idle session"
  forall s : SessionId do
    !session_in_flight(s) -> store[s] = latest[s]
  end;

invariant "a running entry has its job in a slice or on the way"
  forall k : SliceId do forall h : HalfId do
    (hub.entry[entry_of(k, h)].state = RUNNING) =
    ((hub.job[k].valid & hub.job[k].half = h) |
     slice[k].job[h].present |
     (slice[k].save.valid & slice[k].save.half = h) |
     (hub.save_taken[k].valid & hub.save_taken[k].half = h))
  end end;
