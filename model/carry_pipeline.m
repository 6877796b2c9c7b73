const
  CONNECTIONS: 2;
  SEQ_RANGE: 8;
  IDENT_RANGE: 4;
  SEQ_START: 6;
  WRITE_SEQ: 3;
  WRITE_IDENT: 2;

  -- macro write timing and forwarding
  WRITE_DELAY: 0;
  FORWARD_WRITES: true;

type
  conn_t: 0..CONNECTIONS-1;
  seq_t: 0..SEQ_RANGE-1;
  ident_t: 0..IDENT_RANGE-1;
  length_t: 1..2;
  kind_t: enum { BUBBLE, HEAD, WRITE, READ };

  word_t: record
    seq: seq_t;
    ident: ident_t;
  end;

  slot_t: record
    kind: kind_t;
    conn: conn_t;
    length: length_t;
    seq_load: boolean;
    read: word_t;
  end;

  write_t: record
    valid: boolean;
    conn: conn_t;
    data: word_t;
  end;

var
  memory: array [conn_t] of word_t;
  address: slot_t;
  carry: slot_t;
  forward: write_t;
  delayed: write_t;
  reference: array [conn_t] of word_t;

function writer(s: slot_t): boolean;
begin
  return s.kind = HEAD | s.kind = WRITE;
end;

function reader(s: slot_t): boolean;
begin
  return s.kind = HEAD | s.kind = READ;
end;

procedure clear_slot(var s: slot_t);
begin
  s.kind := BUBBLE;
  undefine s.conn;
  undefine s.length;
  undefine s.seq_load;
  undefine s.read;
end;

procedure clear_write(var w: write_t);
begin
  w.valid := false;
  undefine w.conn;
  undefine w.data;
end;

-- the last write's forward first, then the macro's read data
function carry_state(): word_t;
begin
  if forward.valid & forward.conn = carry.conn then
    return forward.data;
  end;
  if isundefined(carry.read.seq) | isundefined(carry.read.ident) then
    error "undefined read data reaches the carry";
  end;
  return carry.read;
end;

startstate "reset"
begin
  for c: conn_t do
    memory[c].seq := 0;
    memory[c].ident := 0;
    reference[c] := memory[c];
  end;
  clear_slot(address);
  clear_slot(carry);
  clear_write(forward);
  clear_write(delayed);
end;

-- one clock edge with a new slot of any kind
ruleset kind: kind_t; c: conn_t; length: length_t; load: boolean do
  rule "edge"
    (kind = HEAD | (length = 1 & !load)) & (kind != BUBBLE | c = 0)
  ==>
  var state: word_t; result: word_t; expected: word_t; store: write_t; collide: boolean;
  begin
    -- carry and stamp
    if reader(carry) then
      state := carry_state();
    end;
    if carry.kind = HEAD then
      expected := reference[carry.conn];
      if carry.seq_load then
        expected.seq := SEQ_START;
        result.seq := SEQ_START;
      else
        result.seq := state.seq;
      end;
      result.ident := state.ident;
      if result != expected then
        error "head stamped with a state other than the sequential one";
      end;
      result.seq := (result.seq + carry.length) % SEQ_RANGE;
      result.ident := (result.ident + 1) % IDENT_RANGE;
      reference[carry.conn].seq := (expected.seq + carry.length) % SEQ_RANGE;
      reference[carry.conn].ident := (expected.ident + 1) % IDENT_RANGE;
    elsif carry.kind = WRITE then
      result.seq := WRITE_SEQ;
      result.ident := WRITE_IDENT;
      reference[carry.conn] := result;
    elsif carry.kind = READ then
      if state != reference[carry.conn] then
        error "register read returns a state other than the sequential one";
      end;
    end;

    -- macro write and the read for the next carry
    if WRITE_DELAY = 0 then
      if writer(carry) then
        store.valid := true;
        store.conn := carry.conn;
        store.data := result;
      else
        clear_write(store);
      end;
    else
      store := delayed;
      if writer(carry) then
        delayed.valid := true;
        delayed.conn := carry.conn;
        delayed.data := result;
      else
        clear_write(delayed);
      end;
    end;

    if reader(address) then
      collide := store.valid & store.conn = address.conn;
      cover "read meets a write of its word" collide;
      if collide then
        undefine address.read;
      else
        address.read := memory[address.conn];
      end;
    end;
    if store.valid then
      memory[store.conn] := store.data;
    end;

    -- forward register, holding the last write
    if writer(carry) & (carry.kind = HEAD | FORWARD_WRITES) then
      forward.valid := true;
      forward.conn := carry.conn;
      forward.data := result;
    end;

    -- pipeline advance and the new slot
    carry := address;
    clear_slot(address);
    if kind != BUBBLE then
      address.kind := kind;
      address.conn := c;
    end;
    if kind = HEAD then
      address.length := length;
      address.seq_load := load;
    end;
  end;
end;

-- patterns that must be reached
cover "back-to-back heads of one connection"
  address.kind = HEAD & carry.kind = HEAD & address.conn = carry.conn;

cover "head of one connection between two of the other"
  forward.valid & address.kind = HEAD & carry.kind = HEAD &
  address.conn = forward.conn & carry.conn != forward.conn;

cover "head right after a register write to its connection"
  address.kind = HEAD & carry.kind = WRITE & address.conn = carry.conn;

cover "register read right after a head of its connection"
  address.kind = READ & carry.kind = HEAD & address.conn = carry.conn;

cover "carry takes the forward over undefined read data"
  carry.kind = HEAD & forward.valid & forward.conn = carry.conn & isundefined(carry.read.seq);
