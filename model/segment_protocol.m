const
  PORTS: 2;
  ENGINES: 2;
  SENDS: 2;
  MAX_COUNT: 2;
  SEGMENTS: 5;
  FAULT: SEGMENTS;

  ENTRIES: 3;
  STRIPES: 7;
  STRIPE_BEATS: 2;
  MAX_BEATS: 4;
  RESERVE: 3;
  WINDOW: STRIPES - RESERVE;

  -- engine window rule and its variants
  COUNT_QUEUED: true;
  COUNT_COPIES: true;
  ALLOW_VIOLATION: false;
  FAULTS: true;

type
  port_t: 0..PORTS-1;
  engine_t: scalarset(ENGINES);
  send_t: 0..SENDS-1;
  sends_t: 0..SENDS;
  index_t: 0..MAX_COUNT;
  beats_t: 1..MAX_BEATS;
  segment_t: 0..SEGMENTS;
  real_t: 0..SEGMENTS-1;
  position_t: 0..SEGMENTS;
  bank_t: 0..STRIPE_BEATS-1;
  entries_t: 0..ENTRIES;
  stripes_t: 0..STRIPES;
  place_t: enum { IDLE, QUEUED, WAITING, READING, OUT, DROPPED };
  fault_t: enum { LATE, RANGE, DUPLICATE };

  key_t: record
    valid: boolean;
    send: send_t;
    index: index_t;
  end;

  fault_rec: record
    port: port_t;
    send: send_t;
    index: index_t;
    beats: beats_t;
    token: segment_t;
  end;

  engine_rec: record
    head: segment_t;
    next: segment_t;
    granted: boolean;
  end;

  slice_rec: record
    current: key_t;
    prefetch_valid: boolean;
    prefetch_send: send_t;
    reading: segment_t;
    bank: bank_t;
    output: position_t;
  end;

  top_rec: record
    posted: sends_t;
    fetched: sends_t;
    done: sends_t;
    completed: sends_t;
    credit_entries: entries_t;
    credit_stripes: stripes_t;
    return_entries: entries_t;
    return_stripes: stripes_t;
    copy: key_t;
    input: engine_t;
  end;

var
  place: array [segment_t] of place_t;
  arrived: array [segment_t] of boolean;
  used: array [segment_t] of 1..STRIPES;
  fault: fault_rec;
  fault_used: boolean;
  engine: array [engine_t] of engine_rec;
  slice: array [port_t] of slice_rec;
  top: array [port_t] of top_rec;

-- workload in post order
function sends_of(p: port_t): sends_t;
begin
  if p = 0 then return 2; else return 1; end;
end;

function send_count(p: port_t; s: send_t): index_t;
begin
  if p = 0 then return 2; else return 1; end;
end;

function first_segment(p: port_t): position_t;
begin
  if p = 0 then return 0; else return 4; end;
end;

function segment_port(g: segment_t): port_t;
begin
  if g = FAULT then return fault.port; end;
  if g < 4 then return 0; else return 1; end;
end;

function segment_send(g: segment_t): send_t;
begin
  if g = FAULT then return fault.send; end;
  if g = 2 | g = 3 then return 1; else return 0; end;
end;

function segment_index(g: segment_t): index_t;
begin
  if g = FAULT then return fault.index; end;
  if g = 1 | g = 3 then return 1; else return 0; end;
end;

function segment_beats(g: segment_t): beats_t;
begin
  if g = FAULT then return fault.beats; end;
  switch g
    case 0, 3: return 4;
    case 1: return 1;
    else return 2;
  end;
end;

function segment_token(g: segment_t): segment_t;
begin
  if g = FAULT then return fault.token; end;
  return g;
end;

function window_stripes(beats: beats_t): stripes_t;
begin
  return (beats + STRIPE_BEATS - 1) / STRIPE_BEATS + 1;
end;

function segment_stripes(g: segment_t): stripes_t;
begin
  return window_stripes(segment_beats(g));
end;

function live(g: segment_t): boolean;
begin
  return g != FAULT | fault_used;
end;

function held(g: segment_t): boolean;
begin
  return live(g) & (place[g] = WAITING | place[g] = READING);
end;

function is_expected(p: port_t; s: send_t; i: index_t): boolean;
begin
  return slice[p].current.valid & slice[p].current.send = s & slice[p].current.index = i;
end;

function segment_expected(g: segment_t): boolean;
begin
  return is_expected(segment_port(g), segment_send(g), segment_index(g));
end;

-- engine window
function counted(g: segment_t): boolean;
begin
  if !live(g) then return false; end;
  if COUNT_QUEUED then
    return place[g] = QUEUED | place[g] = WAITING;
  else
    return place[g] = WAITING;
  end;
end;

function window_fits(p: port_t; segments: 0..2; stripes: 0..2*STRIPES): boolean;
var n: 0..SEGMENTS+3; w: 0..(SEGMENTS+3)*STRIPES;
begin
  n := segments;
  w := stripes;
  for g: segment_t do
    if counted(g) then
      if segment_port(g) = p & ((g = FAULT & COUNT_COPIES) | !segment_expected(g)) then
        n := n + 1;
        w := w + segment_stripes(g);
      end;
    end;
  end;
  return n <= ENTRIES - 1 & w <= WINDOW;
end;

function engine_free(e: engine_t): boolean;
begin
  return isundefined(engine[e].head) | isundefined(engine[e].next);
end;

procedure queue(e: engine_t; g: segment_t);
begin
  if isundefined(engine[e].head) then
    engine[e].head := g;
  else
    engine[e].next := g;
  end;
  place[g] := QUEUED;
end;

-- faulty copies
function fault_index(kind: fault_t; g: real_t; source: real_t): index_t;
begin
  if kind = RANGE then
    return send_count(segment_port(g), segment_send(g));
  end;
  return segment_index(source);
end;

function fault_beats(kind: fault_t; source: real_t): beats_t;
begin
  if kind = RANGE then return 1; end;
  return segment_beats(source);
end;

function fault_allowed(kind: fault_t; g: real_t; source: real_t): boolean;
var p: port_t; s: send_t; copies: 0..2; stripes: 0..2*STRIPES;
begin
  p := segment_port(g);
  s := segment_send(g);
  if segment_port(source) != p | segment_send(source) != s then return false; end;
  switch kind
    case LATE:
      if place[source] != READING & place[source] != OUT then return false; end;
    case DUPLICATE:
      if place[source] != WAITING & place[source] != READING then return false; end;
    case RANGE:
      if source != g then return false; end;
      if !(slice[p].current.valid & slice[p].current.send = s) &
         !(slice[p].prefetch_valid & slice[p].prefetch_send = s) then
        return false;
      end;
  end;
  if ALLOW_VIOLATION then return true; end;

  copies := 0;
  stripes := 0;
  if !segment_expected(g) then
    copies := copies + 1;
    stripes := stripes + segment_stripes(g);
  end;
  if COUNT_COPIES | !is_expected(p, s, fault_index(kind, g, source)) then
    copies := copies + 1;
    stripes := stripes + window_stripes(fault_beats(kind, source));
  end;
  return window_fits(p, copies, stripes);
end;

-- crossbar admission from credits and the lagging key copy
function admitted(e: engine_t): boolean;
var g: segment_t; p: port_t; expected: boolean;
begin
  if isundefined(engine[e].head) | engine[e].granted then return false; end;
  g := engine[e].head;
  p := segment_port(g);
  if !isundefined(top[p].input) then return false; end;
  expected := top[p].copy.valid & top[p].copy.send = segment_send(g) & top[p].copy.index = segment_index(g);
  if expected then
    return top[p].credit_entries >= 1 & top[p].credit_stripes >= segment_stripes(g);
  else
    return top[p].credit_entries >= 2 & top[p].credit_stripes >= segment_stripes(g) + RESERVE;
  end;
end;

function copy_stale(p: port_t): boolean;
begin
  if top[p].copy.valid != slice[p].current.valid then return true; end;
  if !slice[p].current.valid then return false; end;
  return top[p].copy.send != slice[p].current.send | top[p].copy.index != slice[p].current.index;
end;

procedure return_credits(p: port_t; g: segment_t);
begin
  if top[p].return_entries + 1 > ENTRIES | top[p].return_stripes + segment_stripes(g) > STRIPES then
    error "credit return beyond the pool";
  end;
  top[p].return_entries := top[p].return_entries + 1;
  top[p].return_stripes := top[p].return_stripes + segment_stripes(g);
end;

function held_entries(p: port_t): 0..SEGMENTS+1;
var n: 0..SEGMENTS+1;
begin
  n := 0;
  for g: segment_t do
    if held(g) then
      if segment_port(g) = p then n := n + 1; end;
    end;
  end;
  return n;
end;

function held_stripes(p: port_t; physical: boolean): 0..(SEGMENTS+1)*STRIPES;
var n: 0..(SEGMENTS+1)*STRIPES;
begin
  n := 0;
  for g: segment_t do
    if held(g) then
      if segment_port(g) = p then
        if physical then
          n := n + used[g];
        else
          n := n + segment_stripes(g);
        end;
      end;
    end;
  end;
  return n;
end;

-- slice admission, drop rules first
procedure slice_head(p: port_t; g: segment_t);
var s: send_t; i: index_t; late: boolean; range: boolean; duplicate: boolean; need: stripes_t;
begin
  s := segment_send(g);
  i := segment_index(g);
  late := slice[p].current.valid & slice[p].current.send = s & i < slice[p].current.index;
  range := ((slice[p].current.valid & slice[p].current.send = s) |
            (slice[p].prefetch_valid & slice[p].prefetch_send = s)) & i >= send_count(p, s);
  duplicate := false;
  for h: segment_t do
    if held(h) then
      if segment_port(h) = p & segment_send(h) = s & segment_index(h) = i then
        duplicate := true;
      end;
    end;
  end;

  cover "late drop" late;
  cover "range drop" range;
  cover "duplicate drop" duplicate;
  if late | range | duplicate then
    if g != FAULT then
      error "engine segment dropped";
    end;
    place[g] := DROPPED;
    return_credits(p, g);
    return;
  end;
  if g = FAULT then
    error "fault copy admitted";
  end;

  if held_entries(p) >= ENTRIES then
    error "segment head without a free entry";
  end;
  need := (slice[p].bank + segment_beats(g) + STRIPE_BEATS - 1) / STRIPE_BEATS;
  if need > segment_stripes(g) then
    error "segment spans more stripes than its credits";
  end;
  if held_stripes(p, true) + need > STRIPES then
    error "segment head without free stripes";
  end;
  place[g] := WAITING;
  used[g] := need;
  slice[p].bank := (slice[p].bank + segment_beats(g)) % STRIPE_BEATS;
end;

procedure start();
begin
  for g: segment_t do
    place[g] := IDLE;
    arrived[g] := false;
    undefine used[g];
  end;
  undefine fault;
  fault_used := false;
  for e: engine_t do
    undefine engine[e].head;
    undefine engine[e].next;
    engine[e].granted := false;
  end;
  for p: port_t do
    slice[p].current.valid := false;
    undefine slice[p].current.send;
    undefine slice[p].current.index;
    slice[p].prefetch_valid := false;
    undefine slice[p].prefetch_send;
    undefine slice[p].reading;
    slice[p].bank := 0;
    slice[p].output := first_segment(p);
    top[p].posted := 0;
    top[p].fetched := 0;
    top[p].done := 0;
    top[p].completed := 0;
    top[p].credit_entries := ENTRIES;
    top[p].credit_stripes := STRIPES;
    top[p].return_entries := 0;
    top[p].return_stripes := 0;
    top[p].copy.valid := false;
    undefine top[p].copy.send;
    undefine top[p].copy.index;
    undefine top[p].input;
  end;
end;

function all_complete(): boolean;
begin
  for p: port_t do
    if top[p].completed < sends_of(p) then return false; end;
  end;
  return true;
end;

startstate "reset"
begin
  start();
end;

-- scheduler posts and the top fetches into the prefetch slot
ruleset p: port_t do
  rule "post"
    top[p].posted < sends_of(p)
  ==>
  begin
    top[p].posted := top[p].posted + 1;
  end;

  rule "fetch"
    top[p].fetched < top[p].posted & !slice[p].prefetch_valid
  ==>
  begin
    if slice[p].current.valid then
      slice[p].prefetch_valid := true;
      slice[p].prefetch_send := top[p].fetched;
    else
      slice[p].current.valid := true;
      slice[p].current.send := top[p].fetched;
      slice[p].current.index := 0;
    end;
    top[p].fetched := top[p].fetched + 1;
  end;
end;

-- engines queue segments within the window
ruleset e: engine_t; g: real_t do
  rule "queue"
    place[g] = IDLE & engine_free(e) &
    (ALLOW_VIOLATION | segment_expected(g) | window_fits(segment_port(g), 1, segment_stripes(g)))
  ==>
  begin
    queue(e, g);
  end;
end;

-- a faulty copy goes ahead of a segment of its own send, so that the send cannot complete before the copy arrives
ruleset e: engine_t; g: real_t; kind: fault_t; source: real_t do
  rule "fault"
    FAULTS & !fault_used & isundefined(engine[e].head) & place[g] = IDLE & fault_allowed(kind, g, source)
  ==>
  begin
    fault.port := segment_port(g);
    fault.send := segment_send(g);
    fault.index := fault_index(kind, g, source);
    fault.beats := fault_beats(kind, source);
    if kind = RANGE then
      fault.token := FAULT;
    else
      fault.token := source;
    end;
    fault_used := true;
    queue(e, FAULT);
    queue(e, g);
  end;
end;

-- grant to an admitted head and the slice's admission of it
ruleset e: engine_t do
  rule "grant"
    admitted(e)
  ==>
  var g: segment_t; p: port_t;
  begin
    g := engine[e].head;
    p := segment_port(g);
    top[p].credit_entries := top[p].credit_entries - 1;
    top[p].credit_stripes := top[p].credit_stripes - segment_stripes(g);
    top[p].input := e;
    engine[e].granted := true;
    slice_head(p, g);
  end;

  rule "last beat"
    engine[e].granted
  ==>
  var g: segment_t; p: port_t;
  begin
    g := engine[e].head;
    p := segment_port(g);
    if top[p].input != e then
      error "last beat from an engine without the grant";
    end;
    arrived[g] := true;
    undefine top[p].input;
    engine[e].granted := false;
    if isundefined(engine[e].next) then
      undefine engine[e].head;
    else
      engine[e].head := engine[e].next;
      undefine engine[e].next;
    end;
  end;
end;

ruleset p: port_t do
  -- release of the expected segment into the read
  rule "release"
    isundefined(slice[p].reading) & slice[p].current.valid &
    exists h: segment_t do
      held(h) & segment_port(h) = p & segment_expected(h)
    endexists
  ==>
  var g: segment_t;
  begin
    for h: segment_t do
      if held(h) then
        if segment_port(h) = p & segment_expected(h) then
          if !isundefined(g) then
            error "two entries hold the expected key";
          end;
          g := h;
        end;
      end;
    end;
    if g = FAULT then
      error "fault copy released";
    end;
    if segment_send(g) != segment_send(slice[p].output) | segment_index(g) != segment_index(slice[p].output) then
      error "segment released out of post and index order";
    end;

    slice[p].reading := g;
    place[g] := READING;
    if slice[p].current.index + 1 < send_count(p, slice[p].current.send) then
      slice[p].current.index := slice[p].current.index + 1;
    elsif slice[p].prefetch_valid then
      slice[p].current.send := slice[p].prefetch_send;
      slice[p].current.index := 0;
      slice[p].prefetch_valid := false;
      undefine slice[p].prefetch_send;
    else
      slice[p].current.valid := false;
      undefine slice[p].current.send;
      undefine slice[p].current.index;
    end;
  end;

  -- the read ends when the last beat has been written and sent to the mac
  rule "read done"
    !isundefined(slice[p].reading) & arrived[slice[p].reading]
  ==>
  var g: segment_t;
  begin
    g := slice[p].reading;
    if segment_token(g) != slice[p].output then
      error "payload of another segment read out";
    end;
    undefine slice[p].reading;
    undefine used[g];
    place[g] := OUT;
    slice[p].output := slice[p].output + 1;
    return_credits(p, g);

    if segment_index(g) + 1 = send_count(p, segment_send(g)) then
      if top[p].done >= top[p].fetched then
        error "send done that was never fetched";
      end;
      if segment_send(g) != top[p].done then
        error "send done out of post order";
      end;
      top[p].done := top[p].done + 1;
    end;
  end;

  rule "credit return"
    top[p].return_entries > 0
  ==>
  begin
    if top[p].credit_entries + top[p].return_entries > ENTRIES |
       top[p].credit_stripes + top[p].return_stripes > STRIPES then
      error "credits beyond the pool";
    end;
    top[p].credit_entries := top[p].credit_entries + top[p].return_entries;
    top[p].credit_stripes := top[p].credit_stripes + top[p].return_stripes;
    top[p].return_entries := 0;
    top[p].return_stripes := 0;
  end;

  rule "key copy"
    copy_stale(p)
  ==>
  begin
    top[p].copy := slice[p].current;
  end;

  rule "completion"
    top[p].completed < top[p].done
  ==>
  begin
    for g: real_t do
      if segment_port(g) = p & segment_send(g) = top[p].completed & place[g] != OUT then
        error "completion before the last segment of its send";
      end;
    end;
    top[p].completed := top[p].completed + 1;
  end;
end;

rule "restart"
  all_complete()
==>
begin
  if fault_used & place[FAULT] != DROPPED then
    error "fault copy left in the unit";
  end;
  start();
end;

-- ownership of entries and stripes
invariant "credits and held entries make the pool"
  forall p: port_t do
    top[p].credit_entries + top[p].return_entries + held_entries(p) = ENTRIES
  endforall;

invariant "credits and held stripes make the pool"
  forall p: port_t do
    top[p].credit_stripes + top[p].return_stripes + held_stripes(p, false) = STRIPES
  endforall;

-- the reserve admits an expected head as soon as the key copy is current and no read or credit is in flight
function reserve_holds(e: engine_t): boolean;
var g: segment_t; p: port_t;
begin
  if isundefined(engine[e].head) | engine[e].granted then return true; end;
  g := engine[e].head;
  p := segment_port(g);
  if g = FAULT | !segment_expected(g) | copy_stale(p) then return true; end;
  if !isundefined(top[p].input) | !isundefined(slice[p].reading) | top[p].return_entries > 0 then return true; end;
  return admitted(e);
end;

invariant "expected segment is always admitted"
  forall e: engine_t do reserve_holds(e) endforall;

-- cases that must be reached
function refused(e: engine_t): boolean;
begin
  if isundefined(engine[e].head) | engine[e].granted then return false; end;
  if !isundefined(top[segment_port(engine[e].head)].input) then return false; end;
  return !admitted(e);
end;

cover "refused head holds back a segment for the other port"
  exists e: engine_t do
    refused(e) & !isundefined(engine[e].next) &
    segment_port(engine[e].next) != segment_port(engine[e].head)
  endexists;

cover "refused head beyond the window"
  !ALLOW_VIOLATION |
  exists e: engine_t do
    refused(e) & !window_fits(segment_port(engine[e].head), 0, 0)
  endexists;

cover "both engines wait with refused heads"
  forall e: engine_t do refused(e) endforall;

cover "expected segment refused on a stale key copy"
  exists e: engine_t do
    refused(e) & segment_expected(engine[e].head)
  endexists;

cover "refused on stripes with two entries free"
  exists e: engine_t do
    refused(e) & top[segment_port(engine[e].head)].credit_entries >= 2
  endexists;

cover "expected segment takes the last entry"
  exists p: port_t do
    exists g: segment_t do
      held(g) & segment_port(g) = p & segment_expected(g) &
      top[p].credit_entries + top[p].return_entries = 0
    endexists
  endexists;

cover "expected segment takes the reserved stripes"
  exists p: port_t do
    exists g: segment_t do
      held(g) & segment_port(g) = p & segment_expected(g) &
      top[p].credit_stripes + top[p].return_stripes < RESERVE
    endexists
  endexists;

cover "fault copy takes the reserve"
  exists e: engine_t do
    !isundefined(engine[e].head) & engine[e].head = FAULT & admitted(e) &
    (top[fault.port].credit_entries < 2 | top[fault.port].credit_stripes < segment_stripes(FAULT) + RESERVE)
  endexists;

cover "segment read while it arrives"
  exists p: port_t do
    !isundefined(slice[p].reading) & !arrived[slice[p].reading]
  endexists;

cover "segment waits for its post"
  exists g: real_t do
    held(g) & segment_send(g) >= top[segment_port(g)].posted
  endexists;

liveness "every send completes"
  ALLOW_VIOLATION | all_complete();
