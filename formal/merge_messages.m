const
  SEQUENCE_MODULUS: 16;
  HALF_RANGE: 8;
  WINDOW: 4;
  CELLS: 3;
  ADMIT_CELLS: 1;
  COPIES: 2;
  RESTART_LIMIT: 2;
  PACKETS: 3;
  SCENARIOS: 3;
  MAX_SKEW: 1;
  CORRUPT_OFFSET: 6;
  MAX_FAULTS: 2;

type
  path_t: 0..1;
  sequence_t: 0..SEQUENCE_MODULUS-1;
  distance_t: -HALF_RANGE..HALF_RANGE-1;
  packet_t: 0..PACKETS-1;
  position_t: 0..PACKETS;
  cell_t: 0..CELLS-1;
  free_count_t: 0..CELLS;
  output_t: 0..COPIES-1;
  copy_count_t: 0..COPIES;
  scenario_t: 0..SCENARIOS-1;
  length_t: 1..2;
  words_t: 0..2;
  out_count_t: 0..RESTART_LIMIT;
  chain_t: 0..2*PACKETS-1;

  role_t: enum { ROLE_KEPT, ROLE_STANDBY, ROLE_DISCARD };
  request_t: enum { REQUEST_CLEAR, REQUEST_COMMIT };
  copy_t: enum { COPY_NONE, COPY_WHEEL, COPY_WALK, COPY_DONE };
  decision_t: enum { DECIDE_KEEP, DECIDE_PROVISIONAL, DECIDE_DUPLICATE, DECIDE_TOO_OLD };

  merge_state_t: record
    valid: boolean;
    next: sequence_t;
    window: array [0..WINDOW-1] of boolean;
    out_count: out_count_t;
  end;

  request_record_t: record
    active: boolean;
    kind: request_t;
    sequence: sequence_t;
  end;

  ingress_t: record
    position: position_t;
    words_left: words_t;
    packet: packet_t;
    sequence: sequence_t;
    corrupt: boolean;
    role: role_t;
    provisional: boolean;
    excused: boolean;
    duplicate: boolean;
    head: cell_t;
    tail: cell_t;
  end;

  standby_t: record
    valid: boolean;
    head: cell_t;
  end;

  packet_record_t: record
    in_use: boolean;
    chain: chain_t;
    packet: packet_t;
    standby: boolean;
    bad: boolean;
    tail_written: boolean;
    count: copy_count_t;
    copy: array [output_t] of copy_t;
  end;

  cell_record_t: record
    used: boolean;
    chain: chain_t;
    written: boolean;
    last: boolean;
    link: cell_t;
    error_flag: boolean;
  end;

  walk_t: record
    active: boolean;
    head: cell_t;
    chain: chain_t;
    packet: packet_t;
    cell: cell_t;
    output: output_t;
    freeing: boolean;
  end;

var
  scenario: scenario_t;
  merge: merge_state_t;
  request: array [path_t] of request_record_t;
  ingress: array [path_t] of ingress_t;
  standby: array [path_t] of standby_t;
  packets: array [cell_t] of packet_record_t;
  cells: array [cell_t] of cell_record_t;
  free_count: free_count_t;
  egress: walk_t;
  freeing: walk_t;
  owed: array [packet_t] of boolean;
  delivered: array [packet_t] of array [output_t] of 0..2;
  slot_dropped: array [packet_t] of array [output_t] of boolean;
  faults: 0..MAX_FAULTS;

-- traffic scenarios

function scenario_sequence(s: scenario_t; i: packet_t): sequence_t;
begin
  switch s
  case 0:
    return i;
  case 1:
    if i = 0 then return 0; else return 4 + i; end;
  else
    if i = 0 then return 0; else return 8 + i; end;
  end;
end;

function scenario_length(s: scenario_t; i: packet_t): length_t;
begin
  if (s + i) % 2 = 0 then return 2; else return 1; end;
end;

-- sequence arithmetic

function distance(s: sequence_t; n: sequence_t): distance_t;
var d: 0..SEQUENCE_MODULUS-1;
begin
  d := (s + SEQUENCE_MODULUS - n) % SEQUENCE_MODULUS;
  if d >= HALF_RANGE then return d - SEQUENCE_MODULUS; else return d; end;
end;

-- merge state updates

procedure take_ahead(s: sequence_t);
var d: distance_t;
begin
  d := distance(s, merge.next);
  for i := WINDOW-1 to 0 by -1 do
    if i > d then
      merge.window[i] := merge.window[i - d - 1];
    else
      merge.window[i] := false;
    end;
  end;
  merge.window[0] := true;
  merge.next := (s + 1) % SEQUENCE_MODULUS;
  merge.out_count := 0;
end;

procedure restart_at(s: sequence_t);
begin
  merge.valid := true;
  for i := 0 to WINDOW-1 do
    merge.window[i] := false;
  end;
  merge.window[0] := true;
  merge.next := (s + 1) % SEQUENCE_MODULUS;
  merge.out_count := 0;
end;

procedure apply_keep(s: sequence_t);
var d: distance_t;
begin
  d := distance(s, merge.next);
  if d >= 0 then
    take_ahead(s);
  elsif d >= -WINDOW then
    merge.window[-d-1] := true;
    merge.out_count := 0;
  end;
end;

function decide(s: sequence_t): decision_t;
var d: distance_t;
begin
  if !merge.valid then
    return DECIDE_PROVISIONAL;
  end;
  d := distance(s, merge.next);
  if d >= WINDOW then
    return DECIDE_PROVISIONAL;
  elsif d >= 0 then
    return DECIDE_KEEP;
  elsif d >= -WINDOW then
    if merge.window[-d-1] then
      return DECIDE_DUPLICATE;
    else
      return DECIDE_KEEP;
    end;
  else
    return DECIDE_TOO_OLD;
  end;
end;

-- buffer

function find_free_cell(): cell_t;
begin
  for c: cell_t do
    if !cells[c].used then
      return c;
    end;
  end;
  error "no free cell although the count is not zero";
end;

function used_cells(): free_count_t;
var n: free_count_t;
begin
  n := 0;
  for c: cell_t do
    if cells[c].used then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure allocate(c: cell_t; chain: chain_t);
begin
  assert !cells[c].used "cell allocated twice";
  cells[c].used := true;
  cells[c].chain := chain;
  cells[c].written := false;
  undefine cells[c].last;
  undefine cells[c].link;
  undefine cells[c].error_flag;
  free_count := free_count - 1;
end;

procedure release_cell(c: cell_t; chain: chain_t);
begin
  assert cells[c].used "free of a free cell";
  assert cells[c].chain = chain "cell freed by another chain";
  undefine cells[c];
  cells[c].used := false;
  free_count := free_count + 1;
end;

procedure release_record(h: cell_t);
begin
  undefine packets[h];
  packets[h].in_use := false;
end;

procedure open_record(h: cell_t; chain: chain_t; i: packet_t; as_standby: boolean);
begin
  assert !packets[h].in_use "head cell already holds an open packet";
  packets[h].in_use := true;
  packets[h].chain := chain;
  packets[h].packet := i;
  packets[h].standby := as_standby;
  packets[h].bad := false;
  packets[h].tail_written := false;
  packets[h].count := 0;
  for o: output_t do
    packets[h].copy[o] := COPY_NONE;
  end;
end;

procedure place_copies(h: cell_t);
begin
  packets[h].standby := false;
  packets[h].count := COPIES;
  for o: output_t do
    packets[h].copy[o] := COPY_WHEEL;
  end;
end;

procedure discard_standby(h: cell_t);
var chain: chain_t;
begin
  chain := packets[h].chain;
  for c: cell_t do
    if cells[c].used then
      if cells[c].chain = chain then
        release_cell(c, chain);
      end;
    end;
  end;
  release_record(h);
end;

-- second merge requests

procedure send_request(p: path_t; kind: request_t; s: sequence_t);
begin
  assert !request[p].active "second request while one is pending";
  request[p].active := true;
  request[p].kind := kind;
  request[p].sequence := s;
end;

procedure end_kept(p: path_t; bad: boolean);
var q: path_t;
var h: cell_t;
var receiving: boolean;
begin
  q := 1 - p;
  if standby[q].valid then
    h := standby[q].head;
    receiving := ingress[q].words_left > 0 & ingress[q].role = ROLE_STANDBY;
    undefine standby[q];
    standby[q].valid := false;
    if !bad then
      if receiving then
        ingress[q].role := ROLE_DISCARD;
        ingress[q].duplicate := true;
        undefine ingress[q].head;
        undefine ingress[q].tail;
      end;
      discard_standby(h);
    else
      place_copies(h);
      if receiving then
        ingress[q].role := ROLE_KEPT;
        ingress[q].provisional := ingress[p].provisional;
      elsif ingress[p].provisional then
        send_request(p, REQUEST_COMMIT, ingress[p].sequence);
      end;
      return;
    end;
  end;
  if !bad & ingress[p].provisional then
    send_request(p, REQUEST_COMMIT, ingress[p].sequence);
  elsif bad & !ingress[p].provisional then
    send_request(p, REQUEST_CLEAR, ingress[p].sequence);
  end;
end;

-- standby end

procedure end_standby(p: path_t; bad: boolean);
begin
  if bad then
    discard_standby(standby[p].head);
    undefine standby[p];
    standby[p].valid := false;
  end;
end;

procedure close_copy(p: path_t; bad: boolean);
var i: packet_t;
begin
  i := ingress[p].packet;
  if !bad & !ingress[p].excused then
    owed[i] := true;
  end;
  undefine ingress[p];
  ingress[p].position := i + 1;
  ingress[p].words_left := 0;
end;

-- last word or cut

procedure write_last(p: path_t; bad: boolean);
var t: cell_t;
var h: cell_t;
begin
  t := ingress[p].tail;
  h := ingress[p].head;
  cells[t].written := true;
  cells[t].last := true;
  cells[t].error_flag := bad;
  undefine cells[t].link;
  packets[h].tail_written := true;
  packets[h].bad := bad;
end;

procedure finish_stored(p: path_t; bad: boolean);
begin
  if ingress[p].role = ROLE_KEPT then
    end_kept(p, bad);
  else
    end_standby(p, bad);
  end;
end;

procedure count_off(h: cell_t; o: output_t);
begin
  packets[h].copy[o] := COPY_DONE;
  packets[h].count := packets[h].count - 1;
end;

function needs_freeing_walk(h: cell_t): boolean;
begin
  return packets[h].in_use & !packets[h].standby & packets[h].count = 0
         & packets[h].tail_written;
end;

-- copies of a packet leave the wheel in output order

function next_copy(h: cell_t; o: output_t): boolean;
begin
  return packets[h].in_use & packets[h].copy[o] = COPY_WHEEL
         & (o = 0 | packets[h].copy[o-1] != COPY_WHEEL);
end;

function traffic_done(): boolean;
begin
  return forall p: path_t do
    ingress[p].position = PACKETS & ingress[p].words_left = 0 & !request[p].active
  end;
end;

function quiet(): boolean;
begin
  return traffic_done() & !egress.active & !freeing.active
         & (forall h: cell_t do !packets[h].in_use end);
end;

function owned(c: cell_t): boolean;
begin
  return (exists h: cell_t do packets[h].in_use & packets[h].chain = cells[c].chain end)
         | (egress.active & egress.freeing & egress.chain = cells[c].chain)
         | (freeing.active & freeing.chain = cells[c].chain);
end;

startstate
begin
  undefine scenario;
  undefine merge;
  merge.valid := false;
  for p: path_t do
    undefine request[p];
    request[p].active := false;
    undefine ingress[p];
    ingress[p].position := 0;
    ingress[p].words_left := 0;
    undefine standby[p];
    standby[p].valid := false;
  end;
  for c: cell_t do
    undefine packets[c];
    packets[c].in_use := false;
    undefine cells[c];
    cells[c].used := false;
  end;
  free_count := CELLS;
  undefine egress;
  egress.active := false;
  undefine freeing;
  freeing.active := false;
  for i: packet_t do
    owed[i] := false;
    for o: output_t do
      delivered[i][o] := 0;
      slot_dropped[i][o] := false;
    end;
  end;
  faults := 0;
end;

ruleset s: scenario_t do
  rule "choose scenario"
    isundefined(scenario)
  ==>
  begin
    scenario := s;
  end;
end;

-- ingress: header with the first word

ruleset p: path_t; corrupt: boolean do
  rule "header"
    !isundefined(scenario)
    & ingress[p].words_left = 0
    & ingress[p].position < PACKETS
    & ingress[p].position < ingress[1-p].position + MAX_SKEW
    & !request[p].active
    & (!corrupt | (scenario = 0 & faults < MAX_FAULTS))
  ==>
  var q: path_t;
  var i: packet_t;
  var s: sequence_t;
  var d: decision_t;
  var h: cell_t;
  var chain: chain_t;
  begin
    q := 1 - p;
    i := ingress[p].position;
    chain := p * PACKETS + i;
    s := scenario_sequence(scenario, i);
    if corrupt then
      s := (s + CORRUPT_OFFSET) % SEQUENCE_MODULUS;
      faults := faults + 1;
    end;
    ingress[p].packet := i;
    ingress[p].sequence := s;
    ingress[p].corrupt := corrupt;
    ingress[p].words_left := scenario_length(scenario, i);
    ingress[p].provisional := false;
    ingress[p].excused := corrupt;
    ingress[p].duplicate := false;

    if ingress[q].words_left > 0 & ingress[q].role = ROLE_KEPT & ingress[q].sequence = s then
      d := DECIDE_DUPLICATE;
    elsif request[q].active & request[q].sequence = s & request[q].kind = REQUEST_CLEAR then
      d := DECIDE_KEEP;
      undefine request[q];
      request[q].active := false;
    elsif request[q].active & request[q].sequence = s & request[q].kind = REQUEST_COMMIT then
      d := DECIDE_DUPLICATE;
    else
      d := decide(s);
      switch d
      case DECIDE_KEEP:
        apply_keep(s);
      case DECIDE_DUPLICATE:
        merge.out_count := 0;
      case DECIDE_TOO_OLD:
        if merge.out_count + 1 >= RESTART_LIMIT then
          d := DECIDE_PROVISIONAL;
        else
          merge.out_count := merge.out_count + 1;
        end;
      end;
    end;
    assert d != DECIDE_TOO_OLD | corrupt | scenario = 2 "good copy of a steady flow judged too old";

    switch d
    case DECIDE_KEEP, DECIDE_PROVISIONAL:
      ingress[p].provisional := d = DECIDE_PROVISIONAL;
      if free_count >= ADMIT_CELLS then
        h := find_free_cell();
        allocate(h, chain);
        open_record(h, chain, i, false);
        place_copies(h);
        ingress[p].role := ROLE_KEPT;
        ingress[p].head := h;
        ingress[p].tail := h;
      else
        ingress[p].role := ROLE_DISCARD;
        ingress[p].excused := true;
        if d = DECIDE_KEEP then
          send_request(p, REQUEST_CLEAR, s);
        end;
      end;
    case DECIDE_DUPLICATE:
      ingress[p].duplicate := true;
      if ingress[q].words_left > 0 & ingress[q].role = ROLE_KEPT & ingress[q].sequence = s then
        assert !standby[p].valid "second standby on one path";
        if free_count >= ADMIT_CELLS then
          h := find_free_cell();
          allocate(h, chain);
          open_record(h, chain, i, true);
          ingress[p].role := ROLE_STANDBY;
          ingress[p].head := h;
          ingress[p].tail := h;
          ingress[p].duplicate := false;
          standby[p].valid := true;
          standby[p].head := h;
        else
          ingress[p].role := ROLE_DISCARD;
          ingress[p].excused := true;
        end;
      else
        ingress[p].role := ROLE_DISCARD;
      end;
    case DECIDE_TOO_OLD:
      ingress[p].role := ROLE_DISCARD;
      ingress[p].excused := true;
    end;
  end;
end;

ruleset p: path_t do
  rule "lose copy"
    !isundefined(scenario)
    & ingress[p].words_left = 0
    & ingress[p].position < PACKETS
    & ingress[p].position < ingress[1-p].position + MAX_SKEW
    & faults < MAX_FAULTS
  ==>
  begin
    faults := faults + 1;
    ingress[p].position := ingress[p].position + 1;
  end;
end;

-- ingress: last word, with or without the error flag

ruleset p: path_t; flagged: boolean do
  rule "last word"
    ingress[p].words_left > 0
    & (ingress[p].words_left = 1 | ingress[p].role != ROLE_DISCARD)
    & (!flagged | (!ingress[p].corrupt & faults < MAX_FAULTS))
  ==>
  var bad: boolean;
  var c: cell_t;
  var first_word_only: boolean;
  begin
    bad := flagged | ingress[p].corrupt;
    if flagged then
      faults := faults + 1;
    end;
    first_word_only := ingress[p].words_left = 1;

    if ingress[p].role = ROLE_DISCARD then
      close_copy(p, bad);
    elsif first_word_only then
      write_last(p, bad);
      finish_stored(p, bad);
      close_copy(p, bad);
    elsif free_count = 0 then
      write_last(p, true);
      ingress[p].excused := true;
      finish_stored(p, true);
      close_copy(p, true);
    else
      c := find_free_cell();
      allocate(c, packets[ingress[p].head].chain);
      cells[ingress[p].tail].written := true;
      cells[ingress[p].tail].last := false;
      cells[ingress[p].tail].link := c;
      cells[ingress[p].tail].error_flag := false;
      ingress[p].tail := c;
      write_last(p, bad);
      finish_stored(p, bad);
      close_copy(p, bad);
    end;
  end;
end;

-- discarded words

ruleset p: path_t do
  rule "discarded word"
    ingress[p].words_left = 2 & ingress[p].role = ROLE_DISCARD
  ==>
  begin
    ingress[p].words_left := 1;
  end;
end;

-- second merge requests, at lower priority than headers

ruleset p: path_t do
  rule "second request"
    request[p].active
  ==>
  var d: distance_t;
  begin
    assert merge.valid | request[p].kind = REQUEST_COMMIT "clear on an invalid flow";
    if request[p].kind = REQUEST_COMMIT then
      if !merge.valid then
        restart_at(request[p].sequence);
      elsif distance(request[p].sequence, merge.next) >= -WINDOW then
        apply_keep(request[p].sequence);
      elsif merge.out_count + 1 >= RESTART_LIMIT then
        restart_at(request[p].sequence);
      end;
    else
      d := distance(request[p].sequence, merge.next);
      if d < 0 & d >= -WINDOW then
        merge.window[-d-1] := false;
      end;
    end;
    undefine request[p];
    request[p].active := false;
  end;
end;

-- wheel and release

ruleset h: cell_t; o: output_t do
  rule "release bad copy"
    next_copy(h, o) & packets[h].bad
  ==>
  begin
    count_off(h, o);
  end;

  rule "drop copy for no slot"
    next_copy(h, o) & o = COPIES-1 & faults < MAX_FAULTS
  ==>
  begin
    faults := faults + 1;
    slot_dropped[packets[h].packet][o] := true;
    count_off(h, o);
  end;

  rule "release copy to egress"
    next_copy(h, o) & !packets[h].bad & !egress.active
  ==>
  begin
    egress.active := true;
    egress.head := h;
    egress.chain := packets[h].chain;
    egress.packet := packets[h].packet;
    egress.cell := h;
    egress.output := o;
    -- a last copy that starts before the tail is written must not free, because the
    -- writer still links cells from that packet's tail
    egress.freeing := packets[h].count = 1 & packets[h].tail_written;
    if egress.freeing then
      release_record(h);
    else
      packets[h].copy[o] := COPY_WALK;
    end;
  end;
end;

-- egress walk

rule "egress reads cell"
  egress.active & cells[egress.cell].written
==>
var c: cell_t;
var h: cell_t;
var o: output_t;
begin
  c := egress.cell;
  h := egress.head;
  o := egress.output;
  assert cells[c].used & cells[c].chain = egress.chain "egress reads a cell of another chain";
  if cells[c].last then
    if !cells[c].error_flag then
      delivered[egress.packet][o] := delivered[egress.packet][o] + 1;
    end;
    if egress.freeing then
      release_cell(c, egress.chain);
    else
      count_off(h, o);
    end;
    undefine egress;
    egress.active := false;
  else
    egress.cell := cells[c].link;
    if egress.freeing then
      release_cell(c, egress.chain);
    end;
  end;
end;

-- freeing walk, at the lowest priority

ruleset h: cell_t do
  rule "freeing walk starts"
    needs_freeing_walk(h) & !freeing.active
  ==>
  begin
    -- release the count record now, since the head cell is freed first and can be
    -- the head of a new packet before the walk ends
    freeing.active := true;
    freeing.head := h;
    freeing.chain := packets[h].chain;
    freeing.cell := h;
    release_record(h);
  end;
end;

rule "freeing walk reads cell"
  freeing.active
==>
var c: cell_t;
begin
  c := freeing.cell;
  assert cells[c].used & cells[c].chain = freeing.chain "freeing walk reads a cell of another chain";
  assert cells[c].written "freeing walk reads an unwritten descriptor";
  if cells[c].last then
    release_cell(c, freeing.chain);
    undefine freeing;
    freeing.active := false;
  else
    freeing.cell := cells[c].link;
    release_cell(c, freeing.chain);
  end;
end;

rule "all traffic done"
  quiet()
==>
begin
end;

-- properties

invariant "delivered at most once per output"
  forall i: packet_t do forall o: output_t do delivered[i][o] <= 1 end end;

invariant "free count matches the free cells"
  free_count + used_cells() = CELLS;

invariant "a live cell belongs to one open packet"
  forall c: cell_t do cells[c].used -> owned(c) end;

invariant "every cell free when traffic ends"
  quiet() -> free_count = CELLS;

invariant "a good copy within the window is delivered"
  quiet() ->
  forall i: packet_t do
    owed[i] -> forall o: output_t do delivered[i][o] = 1 | slot_dropped[i][o] end
  end;
