const
  FLOWS: 2;
  SEQUENCE_MODULUS: 4;
  HALF_RANGE: 2;
  WINDOW: 1;
  RESTART_LIMIT: 2;
  HEADERS: 3;
  RING_ACCESSES: 1;

type
  path_t: 0..1;
  flow_t: scalarset(FLOWS);
  sequence_t: 0..SEQUENCE_MODULUS-1;
  distance_t: -HALF_RANGE..HALF_RANGE-1;
  out_count_t: 0..RESTART_LIMIT;

  kind_t: enum { KIND_HEADER, KIND_CLEAR, KIND_COMMIT, KIND_RING_READ, KIND_RING_WRITE };
  decision_t: enum { DECIDE_KEEP, DECIDE_PROVISIONAL, DECIDE_DUPLICATE, DECIDE_TOO_OLD };

  state_t: record
    valid: boolean;
    next: sequence_t;
    window: array [0..WINDOW-1] of boolean;
    out_count: out_count_t;
  end;

  request_t: record
    valid: boolean;
    kind: kind_t;
    path: path_t;
    flow: flow_t;
    sequence: sequence_t;
    data: state_t;
  end;

  forward_t: record
    valid: boolean;
    flow: flow_t;
    state: state_t;
  end;

var
  regfile: array [flow_t] of state_t;
  reference: array [flow_t] of state_t;
  read_data: state_t;
  stage1: request_t;
  stage2: request_t;
  forward: forward_t;
  capture: array [path_t] of request_t;
  second: array [path_t] of request_t;
  ring: request_t;
  behind: array [path_t] of boolean;
  last_path: path_t;
  last_second: path_t;
  headers_left: 0..HEADERS;
  ring_left: 0..RING_ACCESSES;

-- update rules

function distance(s: sequence_t; n: sequence_t): distance_t;
var d: 0..SEQUENCE_MODULUS-1;
begin
  d := (s + SEQUENCE_MODULUS - n) % SEQUENCE_MODULUS;
  if d >= HALF_RANGE then return d - SEQUENCE_MODULUS; else return d; end;
end;

function cleared(): state_t;
var x: state_t;
begin
  x.valid := false;
  x.next := 0;
  for i := 0 to WINDOW-1 do
    x.window[i] := false;
  end;
  x.out_count := 0;
  return x;
end;

function restarted(s: sequence_t): state_t;
var x: state_t;
begin
  x := cleared();
  x.valid := true;
  x.window[0] := true;
  x.next := (s + 1) % SEQUENCE_MODULUS;
  return x;
end;

function kept_in(x: state_t; s: sequence_t): state_t;
var y: state_t;
var d: distance_t;
begin
  y := x;
  d := distance(s, x.next);
  if d >= 0 then
    for i := WINDOW-1 to 0 by -1 do
      if i > d then
        y.window[i] := x.window[i - d - 1];
      else
        y.window[i] := false;
      end;
    end;
    y.window[0] := true;
    y.next := (s + 1) % SEQUENCE_MODULUS;
    y.out_count := 0;
  elsif d >= -WINDOW then
    y.window[-d-1] := true;
    y.out_count := 0;
  end;
  return y;
end;

function decide(x: state_t; s: sequence_t): decision_t;
var d: distance_t;
begin
  if !x.valid then
    return DECIDE_PROVISIONAL;
  end;
  d := distance(s, x.next);
  if d >= WINDOW then
    return DECIDE_PROVISIONAL;
  elsif d >= 0 then
    return DECIDE_KEEP;
  elsif d >= -WINDOW then
    if x.window[-d-1] then return DECIDE_DUPLICATE; else return DECIDE_KEEP; end;
  elsif x.out_count + 1 >= RESTART_LIMIT then
    return DECIDE_PROVISIONAL;
  else
    return DECIDE_TOO_OLD;
  end;
end;

function header_update(x: state_t; s: sequence_t): state_t;
var y: state_t;
var d: distance_t;
begin
  if !x.valid then
    return x;
  end;
  d := distance(s, x.next);
  y := x;
  if d >= WINDOW then
    return y;
  elsif d >= -WINDOW then
    return kept_in(x, s);
  elsif x.out_count + 1 >= RESTART_LIMIT then
    return y;
  else
    y.out_count := x.out_count + 1;
    return y;
  end;
end;

function updated(x: state_t; r: request_t): state_t;
var y: state_t;
var d: distance_t;
begin
  switch r.kind
  case KIND_HEADER:
    return header_update(x, r.sequence);
  case KIND_COMMIT:
    if !x.valid then
      return restarted(r.sequence);
    elsif distance(r.sequence, x.next) >= -WINDOW then
      return kept_in(x, r.sequence);
    elsif x.out_count + 1 >= RESTART_LIMIT then
      return restarted(r.sequence);
    else
      return x;
    end;
  case KIND_CLEAR:
    y := x;
    if x.valid then
      d := distance(r.sequence, x.next);
      if d < 0 & d >= -WINDOW then
        y.window[-d-1] := false;
      end;
    end;
    return y;
  case KIND_RING_WRITE:
    return r.data;
  else
    return x;
  end;
end;

procedure idle_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

startstate
begin
  for f: flow_t do
    regfile[f] := cleared();
    reference[f] := cleared();
  end;
  undefine read_data;
  idle_request(stage1);
  idle_request(stage2);
  undefine forward;
  forward.valid := false;
  for p: path_t do
    idle_request(capture[p]);
    idle_request(second[p]);
    behind[p] := false;
  end;
  idle_request(ring);
  last_path := 1;
  last_second := 1;
  headers_left := HEADERS;
  ring_left := RING_ACCESSES;
end;

-- header capture

ruleset p: path_t; f: flow_t; s: sequence_t do
  rule "header captured"
    !capture[p].valid & headers_left > 0
  ==>
  begin
    behind[p] := capture[1-p].valid;
    capture[p].valid := true;
    capture[p].kind := KIND_HEADER;
    capture[p].path := p;
    capture[p].flow := f;
    capture[p].sequence := s;
    headers_left := headers_left - 1;
  end;
end;

ruleset f: flow_t; write: boolean; valid: boolean do
  rule "ring access"
    !ring.valid & ring_left > 0 & (write | !valid)
  ==>
  begin
    ring.valid := true;
    ring.flow := f;
    if write then
      ring.kind := KIND_RING_WRITE;
      if valid then
        ring.data := restarted(0);
      else
        ring.data := cleared();
      end;
    else
      ring.kind := KIND_RING_READ;
    end;
    ring_left := ring_left - 1;
  end;
end;

-- clock edge

function loop_state(): state_t;
begin
  if forward.valid & forward.flow = stage2.flow then
    return forward.state;
  else
    return read_data;
  end;
end;

function header_eligible(p: path_t): boolean;
begin
  return capture[p].valid
         & !(behind[p] & capture[1-p].valid & capture[1-p].flow = capture[p].flow);
end;

function stage2_keeps(): boolean;
begin
  return stage2.valid & stage2.kind = KIND_HEADER
         & decide(loop_state(), stage2.sequence) != DECIDE_DUPLICATE
         & decide(loop_state(), stage2.sequence) != DECIDE_TOO_OLD
         & !second[stage2.path].valid;
end;

ruleset ends: boolean do
rule "clock"
  (stage1.valid | stage2.valid | capture[0].valid | capture[1].valid
   | second[0].valid | second[1].valid | ring.valid)
  & (!ends | stage2_keeps())
==>
var used: state_t;
var next_state: state_t;
var next_read: state_t;
var decision: decision_t;
var p: path_t;
begin
  -- read port sees the row before this edge
  if stage1.valid then
    next_read := regfile[stage1.flow];
  else
    undefine next_read;
  end;

  -- loop stage
  if stage2.valid then
    used := loop_state();
    assert used = reference[stage2.flow] "merge loop used a stale state";
    next_state := updated(used, stage2);
    reference[stage2.flow] := updated(reference[stage2.flow], stage2);
    if ends then
      decision := decide(used, stage2.sequence);
      p := stage2.path;
      second[p].valid := true;
      second[p].path := p;
      second[p].flow := stage2.flow;
      second[p].sequence := stage2.sequence;
      if decision = DECIDE_PROVISIONAL then
        second[p].kind := KIND_COMMIT;
      else
        second[p].kind := KIND_CLEAR;
      end;
    end;
    if stage2.kind != KIND_RING_READ then
      regfile[stage2.flow] := next_state;
      forward.valid := true;
      forward.flow := stage2.flow;
      forward.state := next_state;
    end;
  end;

  -- pipeline advance
  stage2 := stage1;
  read_data := next_read;

  -- arbitration, a header behind an earlier one of its flow on the other path waiting
  p := 1 - last_path;
  if !header_eligible(p) then
    p := last_path;
  end;
  if header_eligible(p) then
    stage1 := capture[p];
    idle_request(capture[p]);
    behind[1-p] := false;
    last_path := p;
  elsif second[0].valid | second[1].valid then
    p := 1 - last_second;
    if !second[p].valid then
      p := last_second;
    end;
    stage1 := second[p];
    idle_request(second[p]);
    last_second := p;
  elsif ring.valid then
    stage1 := ring;
    idle_request(ring);
  else
    idle_request(stage1);
  end;
end;
end;

rule "all requests done"
  !(stage1.valid | stage2.valid | capture[0].valid | capture[1].valid
    | second[0].valid | second[1].valid | ring.valid)
==>
begin
end;

invariant "regfile equals the sequential reference"
  forall f: flow_t do regfile[f] = reference[f] end;
