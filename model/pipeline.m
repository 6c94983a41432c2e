-- SIZES
const
  TRACKERS: 3;
  NONE: TRACKERS;                     -- null tracker pointer
  REQ_CREDITS: 2;
  DATA_CREDITS: 2;

  -- 0 as modelled
  -- 1 no head bypass when a stream's only tracker leaves as a new one joins
  -- 2 a command waits on a line whose release is registered in its allocation cycle
  -- 3 such a command is not kept off the issue in its allocation cycle
  -- 4 the release takes the lowest eligible tracker index, not the oldest entry
  -- 5 no D2H Req credit reserved for stream heads
  -- 6 a direct release leaves its tracker held until the next edge, and the
  --   snoop mark is withheld only for releases from the eligible order
  -- 7 a GO taken at the edge at which its tracker becomes head is not entered
  --   in the eligible order
  -- 8 bogus answers go first, ahead of the eligible order and the direct release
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
  due_t: 0..3;                        -- edges left until the host must sample the line
  window_t: 0..3;                     -- edges left in which real data may follow a snoop

  -- RETIRING exists only in fault 6.
  phase_t: enum { FREE, WAIT, READY, ISSUED, HELD, SNOOPED, BOGUS, ERROR_ENTRY, RETIRING };

  tracker_r: record
    phase: phase_t;
    stream: stream_t;
    line: line_t;
    age: age_t;                       -- acceptance rank among live trackers, checker only
    last: boolean;                    -- newest legal tracker of its line
    predecessor: tracker_t;           -- older tracker of the line, while WAIT
    next: tracker_ptr_t;              -- next tracker of the stream
    uqid: uqid_t;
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
    line: line_t;                     -- real data only
    due: due_t;
  end;

  cqid_state_t: enum { IDLE, SAMPLED, REQUESTED, PULLED };

  cqid_r: record
    state: cqid_state_t;
    line: line_t;
    credit_held: boolean;             -- host keeps the D2H Req credit until data
    window: window_t;                 -- a snoop hit the request, checker only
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

-- ISSUE, SNOOP AND RELEASE REGISTERS
var
  last_issued: tracker_t;
  issue_pick: tracker_ptr_t;          -- registered issue pick
  req_out: request_r;
  req_credits: req_credit_t;
  hit: array [tracker_t] of boolean;  -- registered snoop hits
  data_credits: data_credit_t;
  release: data_r;                    -- registered release, the SRAM read
  data_out: data_r;

-- HOST
var
  req_credit_limit: req_credit_t;
  credits_kept_to_data: boolean;
  cqid: array [tracker_t] of cqid_r;
  pull: array [uqid_t] of pull_r;
  req_credits_held: req_credit_t;
  line_written: array [line_t] of boolean; -- real data sampled at the last edge
  snooping: boolean;                  -- cleared once, when the host stops snooping

-- HELPERS
function is_head(t: tracker_t): boolean;
begin
  return head[tracker[t].stream] = t;
end;

function eligible(t: tracker_t): boolean;
begin
  if tracker[t].phase = HELD | tracker[t].phase = ERROR_ENTRY then
    return is_head(t);
  endif;
  return false;
end;

function live(t: tracker_t): boolean;
begin
  return tracker[t].phase != FREE & tracker[t].phase != RETIRING;
end;

function flaggable(t: tracker_t): boolean;
begin
  return live(t) & tracker[t].phase != ERROR_ENTRY;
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

function first_bogus(): tracker_ptr_t;
begin
  for u: tracker_t do
    if tracker[u].phase = BOGUS then
      return u;
    endif;
  endfor;
  return NONE;
end;

function tracker_free(): boolean;
begin
  return exists t: tracker_t do tracker[t].phase = FREE endexists;
end;

-- A line released at the last edge, which wakes its waiters in this cycle.
function line_released(t: tracker_t): boolean;
begin
  return release.valid & !release.bogus & release.cqid = t;
end;

function flagged_count(l: line_t): count_t;
var count: count_t;
begin
  count := 0;
  for t: tracker_t do
    if flaggable(t) then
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

function waits_ok(t: tracker_t): boolean;
var p: tracker_t;
begin
  p := tracker[t].predecessor;
  if p = t then
    return false;
  endif;
  if tracker[p].phase = FREE | tracker[p].phase = RETIRING then
    return line_released(p);
  endif;
  return flaggable(p) & tracker[p].line = tracker[t].line & tracker[p].age < tracker[t].age;
end;

function drained(): boolean;
begin
  return (forall t: tracker_t do tracker[t].phase = FREE & !hit[t] endforall)
    & issue_pick = NONE & !req_out.valid & !release.valid & !data_out.valid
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
-- A snoop sampled at edge s hits a request sampled by s+1 unless its real
-- data is sampled by s+4, and only a hit request may be answered bogus.
procedure host_takes_data(d: data_r; var req_return: boolean);
var c: tracker_t;
begin
  assert pull[d.uqid].open "D2H Data for no open pull";
  assert pull[d.uqid].cqid = d.cqid "D2H Data of another write";
  c := d.cqid;
  if d.bogus then
    assert !isundefined(cqid[c].window) "bogus D2H Data without a snoop hit";
  else
    assert isundefined(cqid[c].window) | cqid[c].window > 0 "real D2H Data after a snoop hit";
  endif;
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
  old_phase: array [tracker_t] of phase_t;
  was_head: array [tracker_t] of boolean;
  took_go: array [tracker_t] of boolean;
  candidate: array [age_t] of tracker_t;
  candidate_count: count_t;
  kept_count: count_t;
  bogus_waiting: boolean;
  hit_registered: boolean;
  ready_waiting: boolean;
  pick: tracker_ptr_t;
  bogus: tracker_ptr_t;
  pick_direct: boolean;
  pick_line: boolean;
  pick_uqid: uqid_t;
  pick_stream: stream_t;
  pick_next: tracker_ptr_t;
  pick_due: due_t;
  old_head: tracker_ptr_t;
  old_tail: tracker_ptr_t;
  issue: tracker_ptr_t;
  alloc_issue: boolean;
  hit_next: array [tracker_t] of boolean;
  mark: array [tracker_t] of boolean;
  withheld: boolean;
  wake: array [tracker_t] of boolean;
  new_tracker: tracker_ptr_t;
  predecessor: tracker_ptr_t;
  retiring_match: boolean;
  written_now: array [line_t] of boolean;
  preceded: boolean;
  listed: boolean;
  age: count_t;
  t: tracker_t;
  p: uqid_t;
  g: tracker_ptr_t;
begin
  req_return := false;
  data_return := false;
  for u: tracker_t do
    old_phase[u] := tracker[u].phase;
    was_head[u] := live(u) & is_head(u);
    took_go[u] := false;
  endfor;

  -- GO SLOTS SAMPLED AT THIS EDGE
  for k: slot_t do
    g := go_target(go_choice, k);
    if g = NONE then
      undefine go_in[k];
      go_in[k].valid := false;
    else
      assert tracker[g].phase = ISSUED | tracker[g].phase = SNOOPED
        "GO for a tracker with no request out or with a GO";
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

  bogus_waiting := exists u: tracker_t do tracker[u].phase = BOGUS endexists;
  hit_registered := exists u: tracker_t do hit[u] endexists;

  -- RELEASE CANDIDATES
  -- The eligible order, then the stream heads whose GOs were sampled at this
  -- edge, slot 0 first.
  candidate_count := 0;
  for k: age_t do
    if k < order_count then
      candidate[candidate_count] := order[k];
      candidate_count := candidate_count + 1;
    endif;
  endfor;
  for k: slot_t do
    if go_in[k].valid then
      t := go_in[k].cqid;
      if tracker[t].phase = ISSUED then
        if is_head(t) then
          candidate[candidate_count] := t;
          candidate_count := candidate_count + 1;
        endif;
      endif;
    endif;
  endfor;

  -- RELEASE PICK
  -- The first entry of the eligible order that is an error entry or has a
  -- D2H Data credit. An error entry needs no credit.
  pick := NONE;
  pick_direct := false;
  bogus := NONE;
  if FAULT = 8 & data_credits > 0 then
    bogus := first_bogus();
  endif;
  if bogus = NONE then
    if FAULT = 4 then
      for u: tracker_t do
        if pick = NONE & eligible(u) & (tracker[u].phase = ERROR_ENTRY | data_credits > 0) then
          pick := u;
        endif;
      endfor;
    else
      for k: age_t do
        if k < order_count & pick = NONE then
          t := order[k];
          if tracker[t].phase = ERROR_ENTRY | data_credits > 0 then
            pick := t;
          endif;
        endif;
      endfor;
    endif;
  endif;

  -- DIRECT RELEASE
  if pick = NONE & bogus = NONE & go_in[0].valid then
    t := go_in[0].cqid;
    if tracker[t].phase = ISSUED & is_head(t) & order_count = 0 & !hit_registered
       & data_credits > 0 then
      pick := t;
      pick_direct := true;
    endif;
  endif;

  pick_line := false;
  if pick != NONE then
    if tracker[pick].phase != ERROR_ENTRY then
      pick_line := true;
      pick_uqid := (pick_direct ? go_in[0].uqid : tracker[pick].uqid);
    endif;
    pick_stream := tracker[pick].stream;
    pick_next := tracker[pick].next;
  endif;

  -- BOGUS ANSWER
  -- Lowest index first, and only in a cycle in which no line leaves and no GO
  -- was sampled at its edge, so that a GO finds the credit for its line. An
  -- error entry leaves the credit to a bogus answer.
  if FAULT != 8 & data_credits > 0 & !pick_line & !go_in[0].valid & !go_in[1].valid then
    bogus := first_bogus();
  endif;

  -- SCENARIOS THAT MUST BE REACHED
  cover "two GOs for two stream heads at one edge"
    go_in[0].valid & go_in[1].valid
    & (exists k: age_t do k < candidate_count & candidate[k] = go_in[0].cqid endexists)
    & (exists k: age_t do k < candidate_count & candidate[k] = go_in[1].cqid endexists);
  cover "bogus answer picked"
    bogus != NONE;
  cover "bogus answer waits behind a line"
    bogus_waiting & pick_line;
  cover "bogus answer waits in the cycle after a GO"
    bogus_waiting & data_credits > 0 & !pick_line & bogus = NONE;
  cover "bogus answer sent as an error entry completes"
    bogus != NONE & pick != NONE;
  cover "lone stream head released in its GO cycle"
    pick_direct;
  cover "direct release while a slot 1 GO goes to another stream head"
    pick_direct & candidate_count = 2;
  cover "successor takes its GO as its head is released directly"
    pick_direct & go_in[1].valid & go_in[1].cqid = pick_next;
  cover "snoop to a line at the GO edge of its direct release"
    pick_direct & snoop_in.valid & snoop_in.line = tracker[pick].line;

  -- RELEASE ORDER CHECKS
  if pick != NONE then
    for u: tracker_t do
      if u != pick & live(u) then
        assert !(tracker[u].stream = tracker[pick].stream & tracker[u].age < tracker[pick].age)
          "completion out of stream order";
        if pick_line & tracker[u].phase != ERROR_ENTRY then
          assert !(tracker[u].line = tracker[pick].line & tracker[u].age < tracker[pick].age)
            "line written out of acceptance order";
        endif;
      endif;
    endfor;
  endif;

  -- RELEASE BOUND
  -- The bound runs from the first edge at which a line with a GO is its
  -- stream head with nothing ahead of it and a D2H Data credit in hand.
  for u: tracker_t do
    listed := false;
    preceded := false;
    for k: age_t do
      if k < candidate_count then
        if candidate[k] = u then
          listed := true;
        elsif !listed then
          preceded := true;
        endif;
      endif;
    endfor;
    if !listed | tracker[u].phase = ERROR_ENTRY | data_credits = 0 | preceded then
      undefine tracker[u].due;
    elsif isundefined(tracker[u].due) then
      tracker[u].due := 3;
    endif;
  endfor;
  if pick_line then
    if !isundefined(tracker[pick].due) then
      pick_due := tracker[pick].due;
    endif;
  endif;

  -- SNOOP COMPARE
  -- Against the tracker states at the snoop edge, registered at the next.
  for u: tracker_t do
    hit_next[u] := false;
    if snoop_in.valid then
      if tracker[u].phase = ISSUED | tracker[u].phase = HELD
         | (FAULT = 6 & tracker[u].phase = RETIRING) then
        hit_next[u] := tracker[u].line = snoop_in.line;
      endif;
    endif;
  endfor;

  cover "snoop at the edge of a release of its line"
    snoop_in.valid & release.valid & !release.bogus & release.line = snoop_in.line;

  -- SNOOP MARK
  -- A registered hit marks its tracker at the next edge, unless the tracker
  -- was released at the last edge or is released at the next.
  for u: tracker_t do
    mark[u] := false;
    if hit[u] then
      if FAULT = 6 then
        withheld := (line_released(u) & tracker[u].phase != RETIRING)
                    | (pick = u & pick_line & !pick_direct);
      else
        withheld := line_released(u) | (pick = u & pick_line);
      endif;
      mark[u] := !withheld;
      cover "snoop mark withheld from a line released one edge after the snoop"
        withheld & line_released(u);
      cover "snoop mark withheld from a line released two edges after the snoop"
        withheld & pick = u;
    endif;
  endfor;

  -- ISSUE
  ready_waiting := exists u: tracker_t do tracker[u].phase = READY & u != issue_pick endexists;
  issue := NONE;
  for step: 1..TRACKERS do
    t := (last_issued + step) % TRACKERS;
    if issue = NONE & tracker[t].phase = READY & t != issue_pick then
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
    if tracker[u].phase = WAIT then
      wake[u] := line_released(tracker[u].predecessor);
    endif;
  endfor;

  -- ALLOCATION AND LINE COMPARE
  new_tracker := NONE;
  predecessor := NONE;
  retiring_match := false;
  if command.valid then
    for u: tracker_t do
      if new_tracker = NONE & tracker[u].phase = FREE then
        new_tracker := u;
      endif;
    endfor;
  endif;
  if new_tracker != NONE & command.legal then
    for u: tracker_t do
      if flaggable(u) then
        if tracker[u].last & tracker[u].line = command.line then
          assert predecessor = NONE "two flagged trackers on one line";
          predecessor := u;
          cover "write waits on a line released at the end of its allocation cycle"
            u = pick;
        endif;
      endif;
    endfor;
    if release.valid & !release.bogus then
      if release.line = command.line then
        retiring_match := true;
        if FAULT = 2 then
          assert predecessor = NONE "two flagged trackers on one line";
          predecessor := release.cqid;
        endif;
      endif;
    endif;
  endif;
  alloc_issue := new_tracker != NONE & command.legal & predecessor = NONE
                 & (FAULT = 3 | !retiring_match) & !ready_waiting & req_credits >= 2;

  cover "write allocated as its line's release is registered"
    retiring_match;
  cover "command issued in its allocation cycle"
    alloc_issue;
  cover "write allocated into the tracker released at the last edge"
    new_tracker != NONE & line_released(new_tracker);

  -- HOST SAMPLES THE OUTPUTS
  -- A request sampled at the previous edge can be answered at the next one.
  for c: tracker_t do
    if cqid[c].state = SAMPLED then
      cqid[c].state := REQUESTED;
    endif;
  endfor;
  for l: line_t do
    written_now[l] := false;
  endfor;
  if data_out.valid then
    host_takes_data(data_out, req_return);
    data_return := true;
    if !data_out.bogus then
      written_now[data_out.line] := true;
    endif;
  endif;
  for c: tracker_t do
    if !isundefined(cqid[c].window) then
      if cqid[c].window > 0 then
        cqid[c].window := cqid[c].window - 1;
      endif;
    endif;
  endfor;
  if req_out.valid then
    assert !written_now[req_out.line] & !line_written[req_out.line]
      "request for a line less than two edges after its previous data";
    host_takes_request(req_out, req_return);
  endif;
  if snoop_in.valid then
    for c: tracker_t do
      if cqid[c].state != IDLE then
        if cqid[c].line = snoop_in.line & isundefined(cqid[c].window) then
          cqid[c].window := 3;
        endif;
      endif;
    endfor;
  endif;
  for l: line_t do
    line_written[l] := written_now[l];
  endfor;

  -- CREDITS
  if issue != NONE | alloc_issue then
    req_credits := req_credits - 1;
  endif;
  if req_credit_in then
    req_credits := req_credits + 1;
  endif;
  if bogus != NONE | pick_line then
    data_credits := data_credits - 1;
  endif;
  if data_credit_in then
    data_credits := data_credits + 1;
  endif;

  -- DATA PIPELINE
  if release.valid then
    data_out := release;
    if !isundefined(release.due) then
      assert release.due > 0 "D2H Data later than the release bound";
      data_out.due := release.due - 1;
    endif;
  else
    clear_data(data_out);
  endif;
  clear_data(release);
  if bogus != NONE then
    release.valid := true;
    release.bogus := true;
    release.cqid := bogus;
    release.uqid := tracker[bogus].uqid;
  elsif pick_line then
    release.valid := true;
    release.bogus := false;
    release.cqid := pick;
    release.uqid := pick_uqid;
    release.line := tracker[pick].line;
    if !isundefined(pick_due) then
      assert pick_due > 0 "D2H Data later than the release bound";
      release.due := pick_due - 1;
    endif;
  endif;

  -- D2H REQ
  if issue_pick != NONE then
    req_out.valid := true;
    req_out.cqid := issue_pick;
    req_out.line := tracker[issue_pick].line;
    tracker[issue_pick].phase := ISSUED;
  else
    undefine req_out;
    req_out.valid := false;
  endif;
  if issue != NONE then
    issue_pick := issue;
    last_issued := issue;
  elsif alloc_issue then
    issue_pick := new_tracker;
    last_issued := new_tracker;
  else
    issue_pick := NONE;
  endif;

  -- TRACKER UPDATES
  if bogus != NONE then
    tracker[bogus].phase := READY;
    undefine tracker[bogus].uqid;
  endif;
  if pick != NONE then
    if pick_direct & FAULT = 6 then
      tracker[pick].phase := RETIRING;
      tracker[pick].last := false;
      tracker[pick].uqid := pick_uqid;
      undefine tracker[pick].next;
      undefine tracker[pick].due;
    else
      free_tracker(pick);
    endif;
  endif;

  -- A marked tracker of fault 6 comes back for a bogus answer.
  for u: tracker_t do
    if old_phase[u] = RETIRING then
      if mark[u] then
        tracker[u].phase := BOGUS;
      else
        free_tracker(u);
      endif;
    endif;
  endfor;

  for k: slot_t do
    if go_in[k].valid then
      t := go_in[k].cqid;
      if !(pick_direct & t = pick) then
        took_go[t] := true;
        tracker[t].uqid := go_in[k].uqid;
        if old_phase[t] = SNOOPED | mark[t] then
          tracker[t].phase := BOGUS;
          undefine tracker[t].due;
        else
          tracker[t].phase := HELD;
        endif;
        cover "GO taken at the edge of the snoop mark on its tracker"
          mark[t];
      endif;
    endif;
  endfor;
  for u: tracker_t do
    if mark[u] & !took_go[u] then
      if old_phase[u] = ISSUED then
        tracker[u].phase := SNOOPED;
        undefine tracker[u].due;
      elsif old_phase[u] = HELD then
        tracker[u].phase := BOGUS;
        undefine tracker[u].due;
      endif;
    endif;
    if wake[u] then
      tracker[u].phase := READY;
      undefine tracker[u].predecessor;
    endif;
    hit[u] := hit_next[u];
  endfor;

  -- STREAM LISTS
  if pick != NONE then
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
    if pick != NONE & pick_stream = command.stream & pick_next = NONE then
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
    tracker[new_tracker].last := command.legal;
    if !command.legal then
      tracker[new_tracker].phase := ERROR_ENTRY;
    elsif predecessor != NONE then
      tracker[new_tracker].phase := WAIT;
      tracker[new_tracker].predecessor := predecessor;
      if tracker[predecessor].phase != FREE then
        tracker[predecessor].last := false;
      endif;
    else
      tracker[new_tracker].phase := READY;
    endif;
  endif;

  -- ELIGIBLE ORDER
  -- Entries keep their places. GOs taken at this edge join next, slot 0
  -- first, then trackers that became eligible otherwise, by index.
  kept_count := 0;
  for k: age_t do
    if k < order_count then
      t := order[k];
      if eligible(t) then
        order[kept_count] := t;
        kept_count := kept_count + 1;
      endif;
    endif;
  endfor;
  order_count := kept_count;
  for k: slot_t do
    if go_in[k].valid then
      t := go_in[k].cqid;
      if took_go[t] & eligible(t) & (FAULT != 7 | was_head[t]) then
        order[order_count] := t;
        order_count := order_count + 1;
      endif;
    endif;
  endfor;
  for u: tracker_t do
    if eligible(u) & !took_go[u] then
      listed := false;
      for k: age_t do
        if k < order_count then
          if order[k] = u then
            listed := true;
          endif;
        endif;
      endfor;
      if !listed then
        order[order_count] := u;
        order_count := order_count + 1;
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
    if tracker[u].phase = HELD then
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
-- A host that returns D2H Req credits as it samples the requests gives two.
ruleset keep: boolean; limit: 1..REQ_CREDITS do
startstate "reset"
begin
  req_credit_in := false;
  data_credit_in := false;

  for t: tracker_t do
    clear_tracker(t);
    hit[t] := false;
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
  issue_pick := NONE;
  undefine req_out;
  req_out.valid := false;
  req_credit_limit := (keep ? limit : REQ_CREDITS);
  req_credits := req_credit_limit;
  data_credits := DATA_CREDITS;
  clear_data(release);
  clear_data(data_out);

  credits_kept_to_data := keep;
  for p: uqid_t do
    undefine pull[p];
    pull[p].open := false;
  endfor;
  req_credits_held := 0;
  for l: line_t do
    line_written[l] := false;
  endfor;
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
  req_credits + (req_credit_in ? 1 : 0) + (issue_pick != NONE ? 1 : 0) + (req_out.valid ? 1 : 0)
  + req_credits_held = req_credit_limit;

invariant "D2H Data credits conserved"
  data_credits + (data_credit_in ? 1 : 0) + (release.valid ? 1 : 0) + (data_out.valid ? 1 : 0)
  = DATA_CREDITS;

invariant "one flagged tracker per line"
  forall l: line_t do flagged_count(l) <= 1 endforall;

invariant "error entries neither wait nor hold back"
  forall t: tracker_t do
    (tracker[t].phase = ERROR_ENTRY -> !tracker[t].last)
    & (tracker[t].phase = WAIT -> tracker[tracker[t].predecessor].phase != ERROR_ENTRY)
  endforall;

invariant "stream lists hold every live tracker in order"
  forall s: stream_t do list_ok(s) endforall;

invariant "waiting tracker waits on an older one of its line"
  forall t: tracker_t do
    tracker[t].phase = WAIT -> waits_ok(t)
  endforall;

invariant "eligible order lists exactly the eligible trackers"
  forall t: tracker_t do
    eligible(t) = (exists k: age_t do k < order_count & order[k] = t endexists)
  endforall;

cover "three trackers on one line"
  exists l: line_t do flagged_count(l) = 1 &
    (forall t: tracker_t do flaggable(t) & tracker[t].line = l endforall)
  endexists;

liveness "every write completes once snoops stop"
  snooping | drained();
