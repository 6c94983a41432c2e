-- SIZES
const
  TRACKERS: 3;
  NONE: TRACKERS;                     -- null tracker pointer
  REQ_CREDITS: 2;
  DATA_CREDITS: 2;

  -- 0 as modelled
  -- 1 no head bypass when a stream's only tracker leaves as a new one joins
  -- 2 line compare also matches a tracker in its freeing cycle
  -- 3 no leaving cycle: a tracker is free, or ready to replay, at the edge after its pick
  -- 4 release bound counted from the last edge at which an older line precedes
  -- 5 no D2H Req credit reserved for stream heads
  FAULT: 0;

type
  tracker_t: 0..TRACKERS-1;
  tracker_ptr_t: 0..TRACKERS;
  uqid_t: 0..TRACKERS-1;
  age_t: 0..TRACKERS-1;
  count_t: 0..TRACKERS;
  slot_t: 0..1;
  go_choice_t: 0..TRACKERS*TRACKERS;  -- none, one GO, or an ordered pair of GOs
  line_t: scalarset(2);
  stream_t: scalarset(2);
  req_credit_t: 0..REQ_CREDITS;
  data_credit_t: 0..DATA_CREDITS;
  due_t: 0..3;                        -- cycles left until the host must sample the line

  phase_t: enum { FREE, WAITING, READY, ISSUED, ERROR_ENTRY, LEAVING, REPLAY_LEAVING };

  tracker_r: record
    phase: phase_t;
    stream: stream_t;
    line: line_t;
    age: age_t;                       -- acceptance rank among live trackers, checker only
    last: boolean;                    -- newest legal tracker of its line
    predecessor: tracker_t;           -- older tracker of the line, while WAITING
    next: tracker_ptr_t;              -- next tracker of the stream
    has_go: boolean;
    uqid: uqid_t;
    snooped: boolean;
    due: due_t;                       -- release bound running, checker only
  end;

  command_r: record
    valid: boolean;
    stream: stream_t;
    line: line_t;
    legal: boolean;
  end;

  go_r: record
    valid: boolean;
    cqid: tracker_t;
    uqid: uqid_t;
  end;

  snoop_r: record
    valid: boolean;
    line: line_t;
  end;

  request_r: record
    valid: boolean;
    cqid: tracker_t;
    line: line_t;
  end;

  data_r: record
    valid: boolean;
    bogus: boolean;
    cqid: tracker_t;
    uqid: uqid_t;
    due: due_t;
  end;

  cqid_state_t: enum { IDLE, SAMPLED, REQUESTED, PULLED };

  cqid_r: record
    state: cqid_state_t;
    line: line_t;
    credit_held: boolean;             -- host keeps the D2H Req credit until data
  end;

  pull_r: record
    open: boolean;
    cqid: tracker_t;
  end;

-- INPUT REGISTERS
var
  req_credit_in: boolean;
  data_credit_in: boolean;

-- TRACKER TABLE AND STREAM LISTS
var
  tracker: array [tracker_t] of tracker_r;
  head: array [stream_t] of tracker_ptr_t;
  tail: array [stream_t] of tracker_ptr_t;
  order: array [age_t] of tracker_t;  -- eligible trackers, first eligible first
  order_count: count_t;
  fresh: array [tracker_t] of boolean; -- listed, and eligible only since the last edge

-- ISSUE AND RELEASE PIPELINES
var
  last_issued: tracker_t;
  req_credits: req_credit_t;
  data_credits: data_credit_t;
  release_stage: data_r;
  read_stage: data_r;
  data_out: data_r;
  req_out: request_r;

-- HOST
var
  req_credit_limit: req_credit_t;
  credits_kept_to_data: boolean;
  cqid: array [tracker_t] of cqid_r;
  pull: array [uqid_t] of pull_r;
  req_credits_held: req_credit_t;
  snooping: boolean;                  -- cleared once, when the host stops snooping

-- HELPERS
function is_head(t: tracker_t): boolean;
begin
  return head[tracker[t].stream] = t;
end;

function eligible(t: tracker_t): boolean;
begin
  if tracker[t].phase = ERROR_ENTRY then
    return is_head(t);
  endif;
  if tracker[t].phase = ISSUED then
    return tracker[t].has_go & !tracker[t].snooped & is_head(t);
  endif;
  return false;
end;

function live(t: tracker_t): boolean;
begin
  return tracker[t].phase != FREE & tracker[t].phase != LEAVING;
end;

-- The freeing cycle is the one after the pick. Fault 3 frees in the pick
-- cycle itself.
function frees_now(u: tracker_t; pick: tracker_ptr_t; pick_bogus: boolean): boolean;
begin
  if FAULT = 3 then
    return u = pick & !pick_bogus;
  endif;
  return tracker[u].phase = LEAVING;
end;

-- The host answers a CQID with a fixed UQID, which differs from the CQID.
function uqid_of(c: tracker_t): uqid_t;
begin
  return (c + 1) % TRACKERS;
end;

-- Choice 0 sends no GO, 1 to TRACKERS one GO on slot 0, and the rest an
-- ordered pair of GOs on slots 0 and 1.
function go_target(choice: go_choice_t; k: slot_t): tracker_ptr_t;
var index: 0..TRACKERS*TRACKERS; first: tracker_t; second: tracker_t;
begin
  if choice = 0 then
    return NONE;
  endif;
  if choice <= TRACKERS then
    return (k = 0 ? choice - 1 : NONE);
  endif;
  index := choice - TRACKERS - 1;
  first := index / (TRACKERS - 1);
  second := index % (TRACKERS - 1);
  if second >= first then
    second := second + 1;
  endif;
  return (k = 0 ? first : second);
end;

function go_choice_ok(choice: go_choice_t): boolean;
var g: tracker_ptr_t;
begin
  for k: slot_t do
    g := go_target(choice, k);
    if g != NONE then
      if cqid[g].state != REQUESTED then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function tracker_free(): boolean;
begin
  return exists t: tracker_t do tracker[t].phase = FREE endexists;
end;

function stage_credits(): data_credit_t;
var count: data_credit_t;
begin
  count := 0;
  if release_stage.valid then count := count + 1; endif;
  if read_stage.valid then count := count + 1; endif;
  if data_out.valid then count := count + 1; endif;
  return count;
end;

function flagged_count(l: line_t): count_t;
var count: count_t;
begin
  count := 0;
  for t: tracker_t do
    if tracker[t].phase != FREE & tracker[t].phase != ERROR_ENTRY then
      if tracker[t].last & tracker[t].line = l then
        count := count + 1;
      endif;
    endif;
  endfor;
  return count;
end;

-- Walking a stream list from its head meets every live tracker of the
-- stream once, oldest first, and stops at its tail.
function list_ok(s: stream_t): boolean;
var t: tracker_ptr_t; seen: count_t; members: count_t; previous_age: count_t;
begin
  members := 0;
  for u: tracker_t do
    if live(u) then
      if tracker[u].stream = s then
        members := members + 1;
      endif;
    endif;
  endfor;
  if members = 0 then
    return head[s] = NONE & tail[s] = NONE;
  endif;
  t := head[s];
  seen := 0;
  previous_age := 0;
  while t != NONE & seen < members do
    if !live(t) then return false; endif;
    if tracker[t].stream != s then return false; endif;
    if seen > 0 & tracker[t].age <= previous_age then return false; endif;
    previous_age := tracker[t].age;
    seen := seen + 1;
    if seen = members then
      return tail[s] = t & tracker[t].next = NONE;
    endif;
    t := tracker[t].next;
  endwhile;
  return false;
end;

function drained(): boolean;
begin
  return (forall t: tracker_t do tracker[t].phase = FREE endforall)
    & !release_stage.valid & !read_stage.valid & !data_out.valid & !req_out.valid
    & req_credits = req_credit_limit & data_credits = DATA_CREDITS
    & (forall p: uqid_t do !pull[p].open endforall)
    & (forall c: tracker_t do cqid[c].state = IDLE endforall);
end;

procedure clear_tracker(t: tracker_t);
begin
  undefine tracker[t];
  tracker[t].phase := FREE;
end;

procedure clear_data(var stage: data_r);
begin
  undefine stage;
  stage.valid := false;
end;

procedure free_tracker(t: tracker_t);
begin
  for u: tracker_t do
    if u != t & tracker[u].phase != FREE then
      if tracker[u].age > tracker[t].age then
        tracker[u].age := tracker[u].age - 1;
      endif;
    endif;
  endfor;
  clear_tracker(t);
end;

-- HOST CHECKS
-- The host returns each credit in the cycle after the message that frees it.
procedure host_takes_data(d: data_r; var req_return: boolean);
var c: tracker_t;
begin
  assert pull[d.uqid].open "D2H Data for no open pull";
  assert pull[d.uqid].cqid = d.cqid "D2H Data of another write";
  c := d.cqid;
  if cqid[c].credit_held then
    req_credits_held := req_credits_held - 1;
    req_return := true;
  endif;
  undefine cqid[c];
  cqid[c].state := IDLE;
  undefine pull[d.uqid];
  pull[d.uqid].open := false;
end;

procedure host_takes_request(r: request_r; var req_return: boolean);
begin
  assert cqid[r.cqid].state = IDLE "CQID with two requests outstanding";
  for c: tracker_t do
    if cqid[c].state != IDLE then
      assert cqid[c].line != r.line "line with two requests outstanding";
    endif;
  endfor;
  cqid[r.cqid].state := SAMPLED;
  cqid[r.cqid].line := r.line;
  cqid[r.cqid].credit_held := credits_kept_to_data;
  if credits_kept_to_data then
    req_credits_held := req_credits_held + 1;
  else
    req_return := true;
  endif;
end;

-- ONE CLK_CXL CYCLE
procedure cycle(command: command_r; snoop_in: snoop_r; stop_snooping: boolean;
                go_choice: go_choice_t);
var
  go_in: array [slot_t] of go_r;
  req_return: boolean;
  data_return: boolean;
  candidate: array [age_t] of tracker_t;
  candidate_count: count_t;
  kept_count: count_t;
  bogus_waiting: boolean;
  pick: tracker_ptr_t;
  pick_bogus: boolean;
  pick_uqid: uqid_t;
  pick_stream: stream_t;
  pick_next: tracker_ptr_t;
  pick_due: due_t;
  old_head: tracker_ptr_t;
  old_tail: tracker_ptr_t;
  issue: tracker_ptr_t;
  hit: array [tracker_t] of boolean;
  wake: array [tracker_t] of boolean;
  leaving: array [tracker_t] of boolean;
  new_tracker: tracker_ptr_t;
  predecessor: tracker_ptr_t;
  preceded: boolean;
  listed: boolean;
  age: count_t;
  t: tracker_t;
  p: uqid_t;
  g: tracker_ptr_t;
begin
  req_return := false;
  data_return := false;

  -- GO SLOTS SAMPLED AT THIS EDGE
  for k: slot_t do
    g := go_target(go_choice, k);
    if g = NONE then
      go_in[k].valid := false;
    else
      p := uqid_of(g);
      assert !pull[p].open "UQID in use";
      pull[p].open := true;
      pull[p].cqid := g;
      cqid[g].state := PULLED;
      go_in[k].valid := true;
      go_in[k].cqid := g;
      go_in[k].uqid := p;
    endif;
  endfor;

  -- RELEASE CANDIDATES
  -- Lines eligible before this edge come first, then lines whose GO was
  -- sampled at this edge (slot 0, slot 1), then lines that became stream
  -- head at this edge.
  candidate_count := 0;
  for k: age_t do
    if k < order_count then
      if !fresh[order[k]] then
        candidate[candidate_count] := order[k];
        candidate_count := candidate_count + 1;
      endif;
    endif;
  endfor;
  for k: slot_t do
    if go_in[k].valid then
      t := go_in[k].cqid;
      if tracker[t].phase = ISSUED then
        if !tracker[t].has_go & !tracker[t].snooped & is_head(t) then
          candidate[candidate_count] := t;
          candidate_count := candidate_count + 1;
        endif;
      endif;
    endif;
  endfor;
  for k: age_t do
    if k < order_count then
      if fresh[order[k]] then
        candidate[candidate_count] := order[k];
        candidate_count := candidate_count + 1;
      endif;
    endif;
  endfor;

  -- BOGUS ANSWER OR RELEASE PICK
  bogus_waiting := false;
  pick := NONE;
  pick_bogus := false;
  for u: tracker_t do
    if tracker[u].phase = ISSUED then
      if tracker[u].snooped & tracker[u].has_go then
        if !bogus_waiting & data_credits > 0 then
          pick := u;
          pick_bogus := true;
        endif;
        bogus_waiting := true;
      endif;
    endif;
  endfor;
  if pick = NONE then
    for k: age_t do
      if k < candidate_count & pick = NONE then
        t := candidate[k];
        if tracker[t].phase = ERROR_ENTRY | data_credits > 0 then
          pick := t;
        endif;
      endif;
    endfor;
  endif;
  if pick != NONE then
    pick_stream := tracker[pick].stream;
    pick_next := tracker[pick].next;
    if tracker[pick].phase = ISSUED then
      if tracker[pick].has_go then
        pick_uqid := tracker[pick].uqid;
      else
        for k: slot_t do
          if go_in[k].valid then
            if go_in[k].cqid = pick then
              pick_uqid := go_in[k].uqid;
            endif;
          endif;
        endfor;
      endif;
    endif;
  endif;

  -- SCENARIOS THAT MUST BE REACHED
  cover "two GOs for two stream heads at one edge"
    go_in[0].valid & go_in[1].valid
    & (exists k: age_t do k < candidate_count & candidate[k] = go_in[0].cqid endexists)
    & (exists k: age_t do k < candidate_count & candidate[k] = go_in[1].cqid endexists);
  cover "error entry passes a line without a D2H Data credit"
    pick != NONE & candidate_count > 1 & pick != candidate[0];
  cover "bogus answer picked"
    pick_bogus;

  -- RELEASE ORDER CHECKS
  if pick != NONE & !pick_bogus then
    for u: tracker_t do
      if u != pick & live(u) then
        assert !(tracker[u].stream = tracker[pick].stream & tracker[u].age < tracker[pick].age)
          "completion out of stream order";
        if tracker[pick].phase = ISSUED & tracker[u].phase != ERROR_ENTRY then
          assert !(tracker[u].line = tracker[pick].line & tracker[u].age < tracker[pick].age)
            "line written out of acceptance order";
        endif;
      endif;
    endfor;
  endif;

  -- RELEASE BOUND
  -- The bound runs from the first edge at which a line is a candidate with
  -- nothing ahead of it and a D2H Data credit in hand.
  for u: tracker_t do
    listed := false;
    preceded := bogus_waiting;
    for k: age_t do
      if k < candidate_count then
        if candidate[k] = u then
          listed := true;
        elsif !listed then
          preceded := true;
        endif;
      endif;
    endfor;
    if !listed | tracker[u].phase != ISSUED | data_credits = 0 then
      undefine tracker[u].due;
    elsif preceded then
      if FAULT = 4 then
        tracker[u].due := 3;
      else
        undefine tracker[u].due;
      endif;
    elsif isundefined(tracker[u].due) then
      tracker[u].due := 3;
    endif;
  endfor;
  if pick != NONE & !pick_bogus then
    if !isundefined(tracker[pick].due) then
      pick_due := tracker[pick].due;
    endif;
  endif;

  -- SNOOP COMPARE
  -- The pick is the ordering point: a line picked in the compare cycle is
  -- not hit.
  for u: tracker_t do
    hit[u] := false;
    if snoop_in.valid & tracker[u].phase = ISSUED & u != pick then
      if tracker[u].line = snoop_in.line then
        hit[u] := true;
      endif;
    endif;
  endfor;

  cover "snoop to a line picked in the compare cycle"
    snoop_in.valid & pick != NONE & !pick_bogus
    & tracker[pick].phase = ISSUED & tracker[pick].line = snoop_in.line;

  -- GO SLOTS
  for k: slot_t do
    if go_in[k].valid then
      t := go_in[k].cqid;
      assert tracker[t].phase = ISSUED "GO for a tracker with no request out";
      assert !tracker[t].has_go "second GO for one request";
      cover "GO sampled in the compare cycle of a snoop that hits its tracker"
        hit[t];
    endif;
  endfor;

  -- ISSUE
  issue := NONE;
  for step: 1..TRACKERS do
    t := (last_issued + step) % TRACKERS;
    if issue = NONE & tracker[t].phase = READY then
      if req_credits >= 2 | (req_credits = 1 & (is_head(t) | FAULT = 5)) then
        issue := t;
      endif;
      cover "last D2H Req credit kept from a tracker that is not a head"
        req_credits = 1 & !is_head(t);
    endif;
  endfor;

  -- WAKE
  for u: tracker_t do
    wake[u] := false;
    if tracker[u].phase = WAITING then
      if frees_now(tracker[u].predecessor, pick, pick_bogus) then
        wake[u] := true;
      endif;
    endif;
  endfor;

  -- ALLOCATION AND LINE COMPARE
  new_tracker := NONE;
  predecessor := NONE;
  if command.valid then
    for u: tracker_t do
      if new_tracker = NONE & tracker[u].phase = FREE then
        new_tracker := u;
      endif;
    endfor;
  endif;
  if new_tracker != NONE & command.legal then
    for u: tracker_t do
      if tracker[u].phase != FREE & tracker[u].phase != ERROR_ENTRY then
        if tracker[u].last & tracker[u].line = command.line
           & (FAULT = 2 | !frees_now(u, pick, pick_bogus)) then
          assert predecessor = NONE "two flagged trackers on one line";
          predecessor := u;
          cover "write waits on a line picked in its allocation cycle"
            u = pick;
        endif;
      endif;
    endfor;
  endif;

  -- HOST SAMPLES THE OUTPUTS
  -- A request sampled at the previous edge can be answered at the next one.
  for c: tracker_t do
    if cqid[c].state = SAMPLED then
      cqid[c].state := REQUESTED;
    endif;
  endfor;
  if data_out.valid then
    host_takes_data(data_out, req_return);
    data_return := true;
  endif;
  if req_out.valid then
    host_takes_request(req_out, req_return);
  endif;

  -- CREDITS
  if issue != NONE then
    req_credits := req_credits - 1;
  endif;
  if req_credit_in then
    req_credits := req_credits + 1;
  endif;
  if pick != NONE then
    if pick_bogus | tracker[pick].phase = ISSUED then
      data_credits := data_credits - 1;
    endif;
  endif;
  if data_credit_in then
    data_credits := data_credits + 1;
  endif;

  -- DATA PIPELINE
  if read_stage.valid then
    data_out := read_stage;
    if !isundefined(read_stage.due) then
      assert read_stage.due > 0 "D2H Data later than the release bound";
      data_out.due := read_stage.due - 1;
    endif;
  else
    clear_data(data_out);
  endif;
  if release_stage.valid then
    read_stage := release_stage;
    if !isundefined(release_stage.due) then
      assert release_stage.due > 0 "D2H Data later than the release bound";
      read_stage.due := release_stage.due - 1;
    endif;
  else
    clear_data(read_stage);
  endif;
  clear_data(release_stage);
  if pick != NONE then
    if pick_bogus | tracker[pick].phase = ISSUED then
      release_stage.valid := true;
      release_stage.bogus := pick_bogus;
      release_stage.cqid := pick;
      release_stage.uqid := pick_uqid;
      if !pick_bogus & !isundefined(pick_due) then
        assert pick_due > 0 "D2H Data later than the release bound";
        release_stage.due := pick_due - 1;
      endif;
    endif;
  endif;

  -- D2H REQ
  if issue != NONE then
    req_out.valid := true;
    req_out.cqid := issue;
    req_out.line := tracker[issue].line;
    last_issued := issue;
  else
    undefine req_out;
    req_out.valid := false;
  endif;

  -- TRACKER UPDATES
  for u: tracker_t do
    leaving[u] := tracker[u].phase = LEAVING;
  endfor;
  for u: tracker_t do
    if leaving[u] then
      free_tracker(u);
    elsif tracker[u].phase = REPLAY_LEAVING then
      tracker[u].phase := READY;
    endif;
  endfor;
  if pick != NONE then
    if pick_bogus then
      tracker[pick].phase := (FAULT = 3 ? READY : REPLAY_LEAVING);
      tracker[pick].has_go := false;
      tracker[pick].snooped := false;
      undefine tracker[pick].uqid;
    elsif FAULT = 3 then
      free_tracker(pick);
    else
      tracker[pick].phase := LEAVING;
      undefine tracker[pick].next;
      undefine tracker[pick].has_go;
      undefine tracker[pick].uqid;
      undefine tracker[pick].snooped;
      undefine tracker[pick].due;
    endif;
  endif;
  for k: slot_t do
    if go_in[k].valid then
      t := go_in[k].cqid;
      if t != pick then
        tracker[t].has_go := true;
        tracker[t].uqid := go_in[k].uqid;
      endif;
    endif;
  endfor;
  for u: tracker_t do
    if hit[u] then
      tracker[u].snooped := true;
    endif;
    if wake[u] then
      tracker[u].phase := READY;
      undefine tracker[u].predecessor;
    endif;
  endfor;
  if issue != NONE then
    tracker[issue].phase := ISSUED;
  endif;

  -- STREAM LISTS
  if pick != NONE & !pick_bogus then
    if head[pick_stream] = pick then
      head[pick_stream] := pick_next;
    endif;
    if tail[pick_stream] = pick then
      tail[pick_stream] := NONE;
    endif;
  endif;
  if new_tracker != NONE then
    old_head := head[command.stream];
    old_tail := tail[command.stream];
    if pick != NONE & !pick_bogus & pick_stream = command.stream & pick_next = NONE then
      -- The stream's only tracker leaves as the new one joins.
      cover "write joins its stream as the only tracker leaves" true;
      if FAULT != 1 then
        head[command.stream] := new_tracker;
      endif;
    elsif old_head = NONE then
      head[command.stream] := new_tracker;
    else
      tracker[old_tail].next := new_tracker;
    endif;
    tail[command.stream] := new_tracker;

    age := 0;
    for u: tracker_t do
      if tracker[u].phase != FREE then
        age := age + 1;
      endif;
    endfor;
    tracker[new_tracker].stream := command.stream;
    tracker[new_tracker].line := command.line;
    tracker[new_tracker].age := age;
    tracker[new_tracker].next := NONE;
    tracker[new_tracker].has_go := false;
    tracker[new_tracker].snooped := false;
    tracker[new_tracker].last := command.legal;
    if !command.legal then
      tracker[new_tracker].phase := ERROR_ENTRY;
    elsif predecessor != NONE then
      tracker[new_tracker].phase := WAITING;
      tracker[new_tracker].predecessor := predecessor;
      tracker[predecessor].last := false;
    else
      tracker[new_tracker].phase := READY;
    endif;
  endif;

  -- ELIGIBLE ORDER
  kept_count := 0;
  for k: age_t do
    if k < candidate_count then
      t := candidate[k];
      if eligible(t) then
        order[kept_count] := t;
        fresh[t] := false;
        kept_count := kept_count + 1;
      endif;
    endif;
  endfor;
  order_count := kept_count;
  for u: tracker_t do
    listed := false;
    for k: age_t do
      if k < kept_count then
        if order[k] = u then
          listed := true;
        endif;
      endif;
    endfor;
    if !listed then
      if eligible(u) then
        order[order_count] := u;
        fresh[u] := true;
        order_count := order_count + 1;
      else
        fresh[u] := false;
      endif;
    endif;
  endfor;
  for k: age_t do
    if k >= order_count then
      undefine order[k];
    endif;
  endfor;

  -- RELEASE BOUND COUNTDOWN
  for u: tracker_t do
    if tracker[u].phase = ISSUED then
      if !isundefined(tracker[u].due) then
        assert tracker[u].due > 0 "D2H Data later than the release bound";
        tracker[u].due := tracker[u].due - 1;
      endif;
    endif;
  endfor;

  -- HOST DRIVES THE CREDIT RETURNS
  req_credit_in := req_return;
  data_credit_in := data_return;
  if stop_snooping then
    snooping := false;
  endif;
end;

-- RESET
ruleset keep: boolean; limit: 1..REQ_CREDITS do
startstate "reset"
begin
  req_credit_in := false;
  data_credit_in := false;

  for t: tracker_t do
    clear_tracker(t);
    fresh[t] := false;
    undefine cqid[t];
    cqid[t].state := IDLE;
  endfor;
  for s: stream_t do
    head[s] := NONE;
    tail[s] := NONE;
  endfor;
  undefine order;
  order_count := 0;

  last_issued := TRACKERS - 1;
  req_credit_limit := limit;
  req_credits := req_credit_limit;
  data_credits := DATA_CREDITS;
  clear_data(release_stage);
  clear_data(read_stage);
  clear_data(data_out);
  undefine req_out;
  req_out.valid := false;

  credits_kept_to_data := keep;
  for p: uqid_t do
    undefine pull[p];
    pull[p].open := false;
  endfor;
  req_credits_held := 0;
  snooping := true;
endstartstate;
endruleset;

-- CYCLES
-- Each rule is one clk_cxl edge. The rulesets choose what the host and the
-- queue drive for the next edge.
ruleset go_choice: go_choice_t do

  rule "cycle"
    go_choice_ok(go_choice)
  ==>
  var no_command: command_r; no_snoop: snoop_r;
  begin
    no_command.valid := false;
    no_snoop.valid := false;
    cycle(no_command, no_snoop, false, go_choice);
  endrule;

  rule "cycle, host stops snooping"
    snooping & go_choice_ok(go_choice)
  ==>
  var no_command: command_r; no_snoop: snoop_r;
  begin
    no_command.valid := false;
    no_snoop.valid := false;
    cycle(no_command, no_snoop, true, go_choice);
  endrule;

  ruleset l: line_t do
    rule "cycle with snoop"
      snooping & go_choice_ok(go_choice)
    ==>
    var no_command: command_r; snoop: snoop_r;
    begin
      no_command.valid := false;
      snoop.valid := true;
      snoop.line := l;
      cycle(no_command, snoop, false, go_choice);
    endrule;
  endruleset;

  ruleset s: stream_t; l: line_t; legal: boolean do
    rule "cycle with write"
      tracker_free() & go_choice_ok(go_choice)
    ==>
    var new_command: command_r; no_snoop: snoop_r;
    begin
      new_command.valid := true;
      new_command.stream := s;
      new_command.line := l;
      new_command.legal := legal;
      no_snoop.valid := false;
      cycle(new_command, no_snoop, false, go_choice);
    endrule;

    ruleset snoop_line: line_t do
      rule "cycle with write and snoop"
        tracker_free() & snooping & go_choice_ok(go_choice)
      ==>
      var new_command: command_r; snoop: snoop_r;
      begin
        new_command.valid := true;
        new_command.stream := s;
        new_command.line := l;
        new_command.legal := legal;
        snoop.valid := true;
        snoop.line := snoop_line;
        cycle(new_command, snoop, false, go_choice);
      endrule;
    endruleset;
  endruleset;
endruleset;

-- PROPERTIES
invariant "D2H Req credits conserved"
  req_credits + (req_credit_in ? 1 : 0) + (req_out.valid ? 1 : 0)
  + req_credits_held = req_credit_limit;

invariant "D2H Data credits conserved"
  data_credits + (data_credit_in ? 1 : 0) + stage_credits() = DATA_CREDITS;

invariant "one flagged tracker per line"
  forall l: line_t do flagged_count(l) <= 1 endforall;

invariant "error entries neither wait nor hold back"
  forall t: tracker_t do
    (tracker[t].phase = ERROR_ENTRY -> !tracker[t].last)
    & (tracker[t].phase = WAITING -> tracker[tracker[t].predecessor].phase != ERROR_ENTRY)
  endforall;

invariant "stream lists hold every live tracker in order"
  forall s: stream_t do list_ok(s) endforall;

invariant "waiting tracker waits on an older one of its line"
  forall t: tracker_t do
    tracker[t].phase = WAITING ->
      (tracker[tracker[t].predecessor].phase != FREE
       & tracker[tracker[t].predecessor].phase != ERROR_ENTRY
       & tracker[tracker[t].predecessor].line = tracker[t].line
       & tracker[tracker[t].predecessor].age < tracker[t].age)
  endforall;

invariant "eligible order lists exactly the eligible trackers"
  forall t: tracker_t do
    eligible(t) = (exists k: age_t do k < order_count & order[k] = t endexists)
  endforall;

cover "three trackers on one line"
  exists l: line_t do flagged_count(l) = 1 &
    (forall t: tracker_t do tracker[t].phase != FREE & tracker[t].phase != ERROR_ENTRY
       & tracker[t].line = l endforall)
  endexists;

liveness "every write completes once snoops stop"
  snooping | drained();
