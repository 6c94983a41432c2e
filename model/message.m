-- SIZES
const
  TRACKERS: 3;
  REQ_CREDITS: 2;
  DATA_CREDITS: 1;
  SNOOP_CREDITS: 1;

  -- 0 as modelled
  -- 1 no D2H Req credit reserved for stream heads
  -- 2 error entries take part in the line rule
  FAULT: 0;

type
  tracker_t: scalarset(TRACKERS);
  uqid_t: scalarset(TRACKERS);
  age_t: 0..TRACKERS-1;               -- rank among live trackers, 0 oldest
  count_t: 0..TRACKERS;
  line_t: scalarset(2);
  stream_t: scalarset(2);
  req_credit_t: 0..REQ_CREDITS;
  data_credit_t: 0..DATA_CREDITS;
  snoop_credit_t: 0..SNOOP_CREDITS;

  phase_t: enum { FREE, WAITING, READY, ISSUED, ERROR_ENTRY };

  tracker_r: record
    phase: phase_t;
    stream: stream_t;
    line: line_t;
    age: age_t;
    last: boolean;                    -- newest legal tracker of its line
    predecessor: tracker_t;           -- older tracker of the line, while WAITING
    has_go: boolean;
    go_err: boolean;
    uqid: uqid_t;
    snooped: boolean;
  end;

  cqid_state_t: enum { IDLE, REQUESTED, PULLED };

  cqid_r: record
    state: cqid_state_t;
    line: line_t;
    credit_held: boolean;             -- host keeps the D2H Req credit until data
  end;

  pull_r: record
    open: boolean;
    in_flight: boolean;               -- GO still in the H2D Rsp channel
    cqid: tracker_t;
    line: line_t;
    go_err: boolean;
  end;

-- BLOCK STATE
var
  tracker: array [tracker_t] of tracker_r;
  req_credits: req_credit_t;
  data_credits: data_credit_t;

-- HOST AND CHANNELS
var
  cqid: array [tracker_t] of cqid_r;
  pull: array [uqid_t] of pull_r;
  data_credits_owed: data_credit_t;
  req_credit_limit: req_credit_t;     -- D2H Req credits the host gives
  credits_kept_to_data: boolean;      -- host returns D2H Req credits only with data
  snooping: boolean;                  -- cleared once, when the host stops snooping
  snoop_credits: snoop_credit_t;
  snoops_in_flight: array [line_t] of 0..SNOOP_CREDITS;

-- HELPERS
function live_count(): count_t;
var count: count_t;
begin
  count := 0;
  for t: tracker_t do
    if tracker[t].phase != FREE then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function is_head(t: tracker_t): boolean;
begin
  for u: tracker_t do
    if tracker[u].phase != FREE then
      if tracker[u].stream = tracker[t].stream & tracker[u].age < tracker[t].age then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function takes_line_flag(t: tracker_t): boolean;
begin
  if FAULT = 2 then
    return tracker[t].phase != FREE;
  endif;
  return tracker[t].phase != FREE & tracker[t].phase != ERROR_ENTRY;
end;

function credits_at_host(): req_credit_t;
var count: req_credit_t;
begin
  count := 0;
  for c: tracker_t do
    if cqid[c].state != IDLE then
      if cqid[c].credit_held then
        count := count + 1;
      endif;
    endif;
  endfor;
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

function drained(): boolean;
begin
  return req_credits = req_credit_limit
    & data_credits = DATA_CREDITS
    & (forall t: tracker_t do tracker[t].phase = FREE endforall)
    & (forall p: uqid_t do !pull[p].open endforall)
    & (forall c: tracker_t do cqid[c].state = IDLE endforall)
    & (forall l: line_t do snoops_in_flight[l] = 0 endforall);
end;

procedure clear_tracker(t: tracker_t);
begin
  undefine tracker[t];
  tracker[t].phase := FREE;
end;

procedure clear_pull(p: uqid_t);
begin
  undefine pull[p];
  pull[p].open := false;
end;

-- A freed tracker wakes the one tracker of its line that waits on it.
procedure free_tracker(t: tracker_t);
begin
  for u: tracker_t do
    if tracker[u].phase != FREE then
      if tracker[u].age > tracker[t].age then
        tracker[u].age := tracker[u].age - 1;
      endif;
    endif;
    if tracker[u].phase = WAITING then
      if tracker[u].predecessor = t then
        tracker[u].phase := READY;
        undefine tracker[u].predecessor;
      endif;
    endif;
  endfor;
  clear_tracker(t);
end;

-- HOST CHECKS
procedure host_takes_request(t: tracker_t);
begin
  assert cqid[t].state = IDLE "CQID with two requests outstanding";
  for c: tracker_t do
    if cqid[c].state != IDLE then
      assert cqid[c].line != tracker[t].line "line with two requests outstanding";
    endif;
  endfor;
  cqid[t].state := REQUESTED;
  cqid[t].line := tracker[t].line;
  cqid[t].credit_held := true;
end;

procedure host_takes_data(p: uqid_t; t: tracker_t; bogus: boolean);
var c: tracker_t;
begin
  assert pull[p].open "D2H Data for no open pull";
  assert !pull[p].in_flight "D2H Data before its GO reached the block";
  assert pull[p].cqid = t & pull[p].line = tracker[t].line "D2H Data of another write";
  if !bogus then
    for u: tracker_t do
      if tracker[u].phase != FREE & tracker[u].phase != ERROR_ENTRY then
        assert !(tracker[u].line = tracker[t].line & tracker[u].age < tracker[t].age)
          "line written out of acceptance order";
      endif;
    endfor;
  endif;
  c := pull[p].cqid;
  if cqid[c].credit_held then
    req_credits := req_credits + 1;
  endif;
  undefine cqid[c];
  cqid[c].state := IDLE;
  clear_pull(p);
  data_credits_owed := data_credits_owed + 1;
end;

procedure complete_write(t: tracker_t; slverr: boolean);
begin
  for u: tracker_t do
    if tracker[u].phase != FREE then
      assert !(tracker[u].stream = tracker[t].stream & tracker[u].age < tracker[t].age)
        "completion out of stream order";
    endif;
  endfor;
  assert slverr = (tracker[t].phase = ERROR_ENTRY | tracker[t].go_err) "wrong response status";
end;

-- RESET
ruleset keep: boolean; limit: 1..REQ_CREDITS do
startstate "reset"
begin
  credits_kept_to_data := keep;
  req_credit_limit := limit;
  for t: tracker_t do
    clear_tracker(t);
    undefine cqid[t];
    cqid[t].state := IDLE;
  endfor;
  for p: uqid_t do
    clear_pull(p);
  endfor;
  req_credits := limit;
  data_credits := DATA_CREDITS;
  data_credits_owed := 0;
  snooping := true;
  snoop_credits := SNOOP_CREDITS;
  for l: line_t do
    snoops_in_flight[l] := 0;
  endfor;
endstartstate;
endruleset;

-- ALLOCATION
ruleset t: tracker_t; s: stream_t; l: line_t; legal: boolean do
  rule "accept write"
    tracker[t].phase = FREE
  ==>
  var predecessor: tracker_t; found: boolean; age: age_t;
  begin
    found := false;
    age := live_count();
    if legal | FAULT = 2 then
      for u: tracker_t do
        if takes_line_flag(u) then
          if tracker[u].last & tracker[u].line = l then
            assert !found "two flagged trackers on one line";
            found := true;
            predecessor := u;
          endif;
        endif;
      endfor;
    endif;

    tracker[t].stream := s;
    tracker[t].line := l;
    tracker[t].age := age;
    tracker[t].has_go := false;
    tracker[t].snooped := false;
    tracker[t].last := legal | FAULT = 2;
    if !legal then
      tracker[t].phase := ERROR_ENTRY;
    elsif found then
      tracker[t].phase := WAITING;
      tracker[t].predecessor := predecessor;
    else
      tracker[t].phase := READY;
    endif;
    if found then
      tracker[predecessor].last := false;
    endif;
  endrule;
endruleset;

-- ISSUE
ruleset t: tracker_t do
  rule "issue request"
    tracker[t].phase = READY
    & (req_credits >= 2 | (req_credits = 1 & (is_head(t) | FAULT = 1)))
  ==>
  begin
    req_credits := req_credits - 1;
    host_takes_request(t);
    tracker[t].phase := ISSUED;
  endrule;
endruleset;

-- RELEASE AND BOGUS ANSWERS
ruleset t: tracker_t do
  rule "release line"
    tracker[t].phase = ISSUED & tracker[t].has_go & !tracker[t].snooped
    & is_head(t) & data_credits > 0
  ==>
  begin
    data_credits := data_credits - 1;
    assert pull[tracker[t].uqid].go_err = tracker[t].go_err "status of another GO";
    cover "line answered by GO_ERR_WritePull released" tracker[t].go_err;
    complete_write(t, tracker[t].go_err);
    host_takes_data(tracker[t].uqid, t, false);
    free_tracker(t);
  endrule;

  rule "complete error write"
    tracker[t].phase = ERROR_ENTRY & is_head(t)
  ==>
  begin
    complete_write(t, true);
    free_tracker(t);
  endrule;

  rule "bogus answer"
    tracker[t].phase = ISSUED & tracker[t].has_go & tracker[t].snooped & data_credits > 0
  ==>
  begin
    data_credits := data_credits - 1;
    host_takes_data(tracker[t].uqid, t, true);
    tracker[t].phase := READY;
    tracker[t].has_go := false;
    tracker[t].snooped := false;
    undefine tracker[t].uqid;
    undefine tracker[t].go_err;
  endrule;
endruleset;

-- HOST: GO AND CREDITS
ruleset c: tracker_t; p: uqid_t; go_err: boolean do
  rule "host sends GO"
    cqid[c].state = REQUESTED & !pull[p].open
  ==>
  begin
    pull[p].open := true;
    pull[p].in_flight := true;
    pull[p].cqid := c;
    pull[p].line := cqid[c].line;
    pull[p].go_err := go_err;
    cqid[c].state := PULLED;
  endrule;
endruleset;

ruleset p: uqid_t do
  rule "GO reaches the block"
    pull[p].open & pull[p].in_flight
  ==>
  begin
    alias entry: tracker[pull[p].cqid] do
      assert entry.phase = ISSUED "GO for a tracker with no request out";
      assert !entry.has_go "second GO for one request";
      cover "GO reaches a tracker that a snoop already hit" entry.snooped;
      entry.has_go := true;
      entry.uqid := p;
      entry.go_err := pull[p].go_err;
    endalias;
    pull[p].in_flight := false;
  endrule;
endruleset;

ruleset c: tracker_t do
  rule "host returns D2H Req credit early"
    !credits_kept_to_data & cqid[c].state != IDLE & cqid[c].credit_held
  ==>
  begin
    cqid[c].credit_held := false;
    req_credits := req_credits + 1;
  endrule;
endruleset;

rule "host returns D2H Data credit"
  data_credits_owed > 0
==>
begin
  data_credits_owed := data_credits_owed - 1;
  data_credits := data_credits + 1;
endrule;

-- HOST: SNOOPS
ruleset l: line_t do
  rule "host sends snoop"
    snooping & snoop_credits > 0
  ==>
  begin
    snoop_credits := snoop_credits - 1;
    snoops_in_flight[l] := snoops_in_flight[l] + 1;
  endrule;

  -- Only a request that is out and not yet released is hit. A tracker
  -- that already waits for its replay is left as it is.
  rule "snoop reaches the block"
    snoops_in_flight[l] > 0
  ==>
  begin
    for t: tracker_t do
      if tracker[t].phase = ISSUED then
        if tracker[t].line = l then
          tracker[t].snooped := true;
        endif;
      endif;
    endfor;
    snoops_in_flight[l] := snoops_in_flight[l] - 1;
    snoop_credits := snoop_credits + 1;
  endrule;
endruleset;

rule "host stops snooping"
  snooping
==>
begin
  snooping := false;
endrule;

-- PROPERTIES
cover "last D2H Req credit kept from a tracker that is not a head"
  req_credits = 1 & exists t: tracker_t do tracker[t].phase = READY & !is_head(t) endexists;

cover "write waits on its line"
  exists t: tracker_t do tracker[t].phase = WAITING endexists;

cover "bogus answer waiting"
  exists t: tracker_t do tracker[t].phase = ISSUED & tracker[t].snooped & tracker[t].has_go endexists;

cover "error entry behind a line of its stream"
  exists t: tracker_t do tracker[t].phase = ERROR_ENTRY & !is_head(t) endexists;

invariant "D2H Req credits conserved"
  req_credits + credits_at_host() = req_credit_limit;

invariant "D2H Data credits conserved"
  data_credits + data_credits_owed = DATA_CREDITS;

invariant "one flagged tracker per line"
  forall l: line_t do flagged_count(l) <= 1 endforall;

invariant "error entries neither wait nor hold back"
  forall t: tracker_t do
    (tracker[t].phase = ERROR_ENTRY -> !tracker[t].last)
    & (tracker[t].phase = WAITING -> tracker[tracker[t].predecessor].phase != ERROR_ENTRY)
  endforall;

invariant "waiting tracker waits on an older one of its line"
  forall t: tracker_t do
    tracker[t].phase = WAITING ->
      (tracker[tracker[t].predecessor].phase != FREE
       & tracker[tracker[t].predecessor].line = tracker[t].line
       & tracker[tracker[t].predecessor].age < tracker[t].age)
  endforall;

invariant "ages are distinct"
  forall t: tracker_t do forall u: tracker_t do
    (t != u & tracker[t].phase != FREE & tracker[u].phase != FREE) -> tracker[t].age != tracker[u].age
  endforall endforall;

liveness "every write completes once snoops stop"
  snooping | drained();
