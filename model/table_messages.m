-- Binding table message model

const
  NUM_KEYS: 2;
  NUM_PORTS: 2;
  NUM_RECORDS: 2;
  NUM_BUCKETS: 2;
  MAX_MOVES: 1;

  -- Enable host deletes and record errors. The checked runs take one each.
  HOST_DELETES: 0;
  RECORD_ERRORS: 1;

  -- Select a planted fault: 0 none, 1 commit in two cycles, 2 move clears
  -- the old slot first, 3 quarantine 0, 4 sweep without the move rule.
  MUTANT: 0;

type
  key_t: 0..NUM_KEYS-1;
  port_t: 0..NUM_PORTS-1;
  rec_t: 0..NUM_RECORDS-1;
  high_t: 0..NUM_RECORDS;
  bank_t: 0..1;
  bucket_t: 0..NUM_BUCKETS-1;
  tag_t: 0..1;
  move_t: 0..MAX_MOVES;
  row_t: 0..2*NUM_BUCKETS;

  -- the value NUM_PORTS or NUM_KEYS stands for no binding
  bound_t: 0..NUM_PORTS;
  owner_t: 0..NUM_KEYS;

  -- lookup 0 is outbound (internal index), lookup 1 inbound (external index)
  lane_t: 0..1;

  int_slot_t: record
    valid: boolean;
    tag: tag_t;
    ptr: rec_t;
  end;

  ext_slot_t: record
    valid: boolean;
    port: port_t;
    ptr: rec_t;
  end;

  rec_state_t: enum { REC_UNUSED, REC_FREE, REC_ALLOC, REC_LIVE, REC_QUAR, REC_POISON };

  pool_rec_t: record
    state: rec_state_t;
    key: key_t;
    port: port_t;
    corrupt: boolean;
    hold: array [lane_t] of boolean;
  end;

  msg_type_t: enum {
    M_LOOKUP_INT, M_LOOKUP_EXT, M_HIT, M_MISS, M_UNCORR,
    M_INSERT, M_NEW, M_EXISTING, M_FAILED,
    M_DELETE, M_DELETED, M_NOT_FOUND, M_POISON
  };

  msg_t: record
    valid: boolean;
    mtype: msg_type_t;
    key: key_t;
    port: port_t;
    ptr: rec_t;
  end;

  lane_state_t: enum { LANE_IDLE, LANE_WAIT };

  look_state_t: enum { LOOK_IDLE, LOOK_POOL1, LOOK_POOL2 };

  look_rec_t: record
    state: look_state_t;
    key: key_t;
    port: port_t;
    matches: 0..2;
    ptr1: rec_t;
    ptr2: rec_t;
    expect_port: bound_t;
    expect_key: owner_t;
    hit: boolean;
    hit_port: port_t;
    hit_key: key_t;
    bad: boolean;
    bad_ptr: rec_t;
  end;

  host_state_t: enum { HOST_IDLE, HOST_WAIT };
  inserter_t: record
    state: lane_state_t;
    key: key_t;
  end;

  engine_state_t: enum {
    ENG_IDLE, ENG_ALLOC, ENG_PLACE, ENG_MOVE2, ENG_COMMIT2,
    ENG_DEL_CLEAR, ENG_DEL_RELEASE, ENG_DEL_QUAR
  };

  source_t: enum { SRC_LANE, SRC_HOST, SRC_SCANNER };

  engine_rec_t: record
    state: engine_state_t;
    source: source_t;
    key: key_t;
    port: port_t;
    rec: rec_t;
    int_moves: move_t;
    ext_moves: move_t;
    move_ext: boolean;
    move_bank: bank_t;
    move_bucket: bucket_t;
    move_ptr: rec_t;
    move_tag: tag_t;
    move_port: port_t;
    commit_bank: bank_t;
  end;

var
  int_index: array [bank_t] of array [bucket_t] of int_slot_t;
  ext_index: array [bank_t] of array [bucket_t] of ext_slot_t;
  pool: array [rec_t] of pool_rec_t;
  high_water: high_t;
  port_free: array [port_t] of boolean;

  sweeping: boolean;
  sweep_ptr: rec_t;
  sweep_row: row_t;

  engine: engine_rec_t;
  lanes: array [lane_t] of lane_state_t;
  inserter: inserter_t;
  looks: array [lane_t] of look_rec_t;
  host: host_state_t;

  -- channels, one message deep
  to_pipe: array [lane_t] of msg_t;
  from_pipe: array [lane_t] of msg_t;
  to_engine: msg_t;
  from_engine: msg_t;
  host_to_engine: msg_t;
  engine_to_host: msg_t;
  poison_box: msg_t;

  -- abstract map, changed only where a binding becomes whole or is removed
  bound: array [key_t] of bound_t;
  owner: array [port_t] of owner_t;

-- hashes
-- Keys 0 and 1 alias (same bank-0 bucket and tag). Every key and both ports
-- share bank-0 bucket 0, so requests collide there.

function int_tag(k: key_t): tag_t;
begin
  if k = 2 then return 1; endif;
  return 0;
end;

function tag_step(t: tag_t): bucket_t;
begin
  if t = 0 then return 1; endif;
  return 0;
end;

function int_bucket(k: key_t; b: bank_t): bucket_t;
begin
  if b = 0 then return 0; endif;
  return tag_step(int_tag(k));
end;

function int_other(bucket: bucket_t; t: tag_t): bucket_t;
begin
  if tag_step(t) = 1 then return 1 - bucket; endif;
  return bucket;
end;

function ext_bucket(p: port_t; b: bank_t): bucket_t;
begin
  if b = 0 then return 0; endif;
  if p = 0 then return 1; endif;
  return 0;
end;

-- helpers

procedure send(var box: msg_t; t: msg_type_t);
begin
  if box.valid then error "channel overrun"; endif;
  box.valid := true;
  box.mtype := t;
  undefine box.key;
  undefine box.port;
  undefine box.ptr;
end;

procedure clear_msg(var box: msg_t);
begin
  box.valid := false;
  undefine box.mtype;
  undefine box.key;
  undefine box.port;
  undefine box.ptr;
end;

procedure clear_int(var s: int_slot_t);
begin
  s.valid := false;
  undefine s.tag;
  undefine s.ptr;
end;

procedure clear_ext(var s: ext_slot_t);
begin
  s.valid := false;
  undefine s.port;
  undefine s.ptr;
end;

-- receivers
-- Each reply is taken in the step that sends it. A reply that the receiver
-- does not expect in its state stops the check.

procedure lane_takes_reply(l: lane_t);
begin
  if lanes[l] != LANE_WAIT then error "lookup reply to a lane not waiting"; endif;
  switch from_pipe[l].mtype
  case M_HIT, M_MISS, M_UNCORR:
    lanes[l] := LANE_IDLE;
  else
    error "lane got an unexpected message";
  endswitch;
  clear_msg(from_pipe[l]);
end;

procedure inserter_takes_reply();
begin
  if inserter.state != LANE_WAIT then error "insert reply to a lane not waiting"; endif;
  switch from_engine.mtype
  case M_NEW, M_EXISTING, M_FAILED:
    if from_engine.key != inserter.key then error "insert reply for another key"; endif;
    inserter.state := LANE_IDLE;
    undefine inserter.key;
  else
    error "outbound lane got an unexpected message";
  endswitch;
  clear_msg(from_engine);
end;

procedure host_takes_reply();
begin
  if host != HOST_WAIT then error "delete reply to a host not waiting"; endif;
  switch engine_to_host.mtype
  case M_DELETED, M_NOT_FOUND:
    host := HOST_IDLE;
  else
    error "host got an unexpected message";
  endswitch;
  clear_msg(engine_to_host);
end;

function readable(r: rec_t): boolean;
begin
  return (pool[r].state = REC_ALLOC | pool[r].state = REC_LIVE | pool[r].state = REC_QUAR)
         & !pool[r].corrupt;
end;

function looking(l: lane_t): boolean;
begin
  return looks[l].state != LOOK_IDLE;
end;

procedure free_record(r: rec_t);
begin
  pool[r].state := REC_FREE;
  pool[r].corrupt := false;
  undefine pool[r].key;
  undefine pool[r].port;
  for l: lane_t do undefine pool[r].hold[l]; endfor;
end;

-- Start a quarantine that lasts until every lookup now past its bucket read
-- has finished, which 64 cycles cover.
procedure quarantine(r: rec_t);
begin
  pool[r].state := REC_QUAR;
  for l: lane_t do
    pool[r].hold[l] := (MUTANT != 3) & looking(l);
  endfor;
end;

procedure engine_done();
begin
  engine.state := ENG_IDLE;
  undefine engine.source;
  undefine engine.key;
  undefine engine.port;
  undefine engine.rec;
  undefine engine.int_moves;
  undefine engine.ext_moves;
  undefine engine.move_ext;
  undefine engine.move_bank;
  undefine engine.move_bucket;
  undefine engine.move_ptr;
  undefine engine.move_tag;
  undefine engine.move_port;
  undefine engine.commit_bank;
end;

-- find a readable record for an internal key, as an insert or a host delete does
function find_key(k: key_t): high_t;
begin
  for b: bank_t do
    if int_index[b][int_bucket(k, b)].valid
       & int_index[b][int_bucket(k, b)].tag = int_tag(k) then
      if readable(int_index[b][int_bucket(k, b)].ptr)
         & pool[int_index[b][int_bucket(k, b)].ptr].key = k then
        return int_index[b][int_bucket(k, b)].ptr;
      endif;
    endif;
  endfor;
  return NUM_RECORDS;
end;

procedure respond_lane(t: msg_type_t);
begin
  send(from_engine, t);
  from_engine.key := engine.key;
  if t != M_NEW & t != M_EXISTING then inserter_takes_reply(); endif;
end;

procedure respond_lane_port(t: msg_type_t; p: port_t);
begin
  respond_lane(t);
  from_engine.port := p;
  inserter_takes_reply();
end;

procedure finish_lookup(l: lane_t);
begin
  -- reply to the lane
  if looks[l].hit then
    send(from_pipe[l], M_HIT);
    if l = 1 then
      from_pipe[l].key := looks[l].hit_key;
      if looks[l].expect_key != looks[l].hit_key then
        error "inbound hit on a binding that was not whole at its bucket read";
      endif;
    else
      from_pipe[l].port := looks[l].hit_port;
      if looks[l].expect_port != looks[l].hit_port then
        error "outbound hit on a binding that was not whole at its bucket read";
      endif;
    endif;
  elsif looks[l].bad then
    send(from_pipe[l], M_UNCORR);
    from_pipe[l].ptr := looks[l].bad_ptr;
  else
    send(from_pipe[l], M_MISS);
    if (l = 1 & looks[l].expect_key != NUM_KEYS)
       | (l = 0 & looks[l].expect_port != NUM_PORTS) then
      error "lookup missed a binding that was whole at its bucket read";
    endif;
  endif;

  -- report an uncorrectable record, dropped when the engine has one pending
  if looks[l].bad & !poison_box.valid then
    send(poison_box, M_POISON);
    poison_box.ptr := looks[l].bad_ptr;
  endif;

  lane_takes_reply(l);

  -- end the lookup
  for r: rec_t do
    if pool[r].state = REC_QUAR then pool[r].hold[l] := false; endif;
  endfor;
  looks[l].state := LOOK_IDLE;
  undefine looks[l].key;
  undefine looks[l].port;
  undefine looks[l].matches;
  undefine looks[l].ptr1;
  undefine looks[l].ptr2;
  undefine looks[l].expect_port;
  undefine looks[l].expect_key;
  undefine looks[l].hit;
  undefine looks[l].hit_port;
  undefine looks[l].hit_key;
  undefine looks[l].bad;
  undefine looks[l].bad_ptr;
end;

procedure read_record(l: lane_t; r: rec_t);
begin
  if pool[r].corrupt then
    looks[l].bad := true;
    looks[l].bad_ptr := r;
  elsif readable(r) then
    if l = 1 then
      if pool[r].port = looks[l].port then
        if looks[l].hit & looks[l].hit_key != pool[r].key then
          error "two records hold one external key";
        endif;
        looks[l].hit := true;
        looks[l].hit_key := pool[r].key;
      endif;
    else
      if pool[r].key = looks[l].key then
        if looks[l].hit & looks[l].hit_port != pool[r].port then
          error "two records hold one internal key";
        endif;
        looks[l].hit := true;
        looks[l].hit_port := pool[r].port;
      endif;
    endif;
  endif;
end;

procedure add_match(l: lane_t; r: rec_t);
begin
  if looks[l].matches = 0 then
    looks[l].ptr1 := r;
    looks[l].matches := 1;
  else
    looks[l].ptr2 := r;
    looks[l].matches := 2;
  endif;
end;

-- start a delete of record r
procedure start_delete(src: source_t; r: rec_t);
begin
  engine.state := ENG_DEL_CLEAR;
  engine.source := src;
  engine.rec := r;
  engine.key := pool[r].key;
  engine.port := pool[r].port;
end;

-- poison a record and start its sweep
procedure start_poison(r: rec_t);
begin
  pool[r].state := REC_POISON;
  sweeping := true;
  sweep_ptr := r;
  sweep_row := 0;
end;

startstate
begin
  for b: bank_t do
    for i: bucket_t do
      clear_int(int_index[b][i]);
      clear_ext(ext_index[b][i]);
    endfor;
  endfor;
  for r: rec_t do
    pool[r].state := REC_UNUSED;
    pool[r].corrupt := false;
    undefine pool[r].key;
    undefine pool[r].port;
    for l: lane_t do undefine pool[r].hold[l]; endfor;
  endfor;
  high_water := 0;
  for p: port_t do
    port_free[p] := true;
    owner[p] := NUM_KEYS;
  endfor;
  for k: key_t do bound[k] := NUM_PORTS; endfor;
  sweeping := false;
  undefine sweep_ptr;
  undefine sweep_row;
  engine_done();
  for l: lane_t do
    lanes[l] := LANE_IDLE;
    looks[l].state := LOOK_IDLE;
    undefine looks[l];
    looks[l].state := LOOK_IDLE;
    clear_msg(to_pipe[l]);
    clear_msg(from_pipe[l]);
  endfor;
  inserter.state := LANE_IDLE;
  undefine inserter.key;
  clear_msg(to_engine);
  clear_msg(from_engine);
  host := HOST_IDLE;
  clear_msg(host_to_engine);
  clear_msg(engine_to_host);
  clear_msg(poison_box);
end;

-- Read both banks of the index in one step. The lookup linearizes here.
procedure pipeline_reads_buckets(l: lane_t);
begin
  looks[l].matches := 0;
  looks[l].hit := false;
  looks[l].bad := false;
  switch to_pipe[l].mtype
  case M_LOOKUP_INT:
    if l = 1 then error "internal lookup on the external pipeline"; endif;
    looks[l].key := to_pipe[l].key;
    looks[l].expect_port := bound[looks[l].key];
    for b: bank_t do
      alias s: int_index[b][int_bucket(looks[l].key, b)] do
        if s.valid & s.tag = int_tag(looks[l].key) then add_match(l, s.ptr); endif;
      endalias;
    endfor;
  case M_LOOKUP_EXT:
    if l = 0 then error "external lookup on the internal pipeline"; endif;
    looks[l].port := to_pipe[l].port;
    looks[l].expect_key := owner[looks[l].port];
    for b: bank_t do
      alias s: ext_index[b][ext_bucket(looks[l].port, b)] do
        if s.valid & s.port = looks[l].port then add_match(l, s.ptr); endif;
      endalias;
    endfor;
  else
    error "pipeline got an unexpected message";
  endswitch;
  clear_msg(to_pipe[l]);

  if looks[l].matches = 0 then
    looks[l].state := LOOK_POOL1;
    finish_lookup(l);
  else
    looks[l].state := LOOK_POOL1;
  endif;
end;

------------------------------------------------------------------------
-- lanes

ruleset k: key_t do
  rule "outbound lane sends lookup"
    lanes[0] = LANE_IDLE
  ==>
  begin
    lanes[0] := LANE_WAIT;
    send(to_pipe[0], M_LOOKUP_INT);
    to_pipe[0].key := k;
    pipeline_reads_buckets(0);
  end;

  -- A lane sends an insert after its lookup missed. Any key may be sent at
  -- any time, because a miss can race a commit of the same key by another
  -- lane.
  rule "outbound lane sends insert"
    inserter.state = LANE_IDLE
  ==>
  begin
    inserter.state := LANE_WAIT;
    inserter.key := k;
    send(to_engine, M_INSERT);
    to_engine.key := k;
  end;
end;

ruleset p: port_t do
  rule "inbound lane sends lookup"
    lanes[1] = LANE_IDLE
  ==>
  begin
    lanes[1] := LANE_WAIT;
    send(to_pipe[1], M_LOOKUP_EXT);
    to_pipe[1].port := p;
    pipeline_reads_buckets(1);
  end;
end;

------------------------------------------------------------------------
-- host deletes

ruleset k: key_t do
  rule "host sends delete"
    HOST_DELETES = 1 & host = HOST_IDLE
  ==>
  begin
    host := HOST_WAIT;
    send(host_to_engine, M_DELETE);
    host_to_engine.key := k;
  end;
end;

------------------------------------------------------------------------
-- lookup pipelines

ruleset l: lane_t do
  rule "pipeline reads first record"
    looks[l].state = LOOK_POOL1
  ==>
  begin
    read_record(l, looks[l].ptr1);
    if looks[l].matches = 2 then
      looks[l].state := LOOK_POOL2;
    else
      finish_lookup(l);
    endif;
  end;

  rule "pipeline reads second record"
    looks[l].state = LOOK_POOL2
  ==>
  begin
    read_record(l, looks[l].ptr2);
    finish_lookup(l);
  end;
end;

------------------------------------------------------------------------
-- record errors

-- Allow one uncorrectable record at a time, again after each recovery.
ruleset r: rec_t do
  rule "double-bit error in a live record"
    RECORD_ERRORS = 1 & pool[r].state = REC_LIVE & !sweeping
    & forall q: rec_t do !pool[q].corrupt end
  ==>
  begin
    pool[r].corrupt := true;
    bound[pool[r].key] := NUM_PORTS;
    owner[pool[r].port] := NUM_KEYS;
  end;
end;

------------------------------------------------------------------------
-- table engine: requests

rule "engine takes insert"
  engine.state = ENG_IDLE & to_engine.valid
==>
var r: high_t;
begin
  switch to_engine.mtype
  case M_INSERT:
    engine.source := SRC_LANE;
    engine.key := to_engine.key;
    r := find_key(engine.key);
    if r != NUM_RECORDS then
      if bound[engine.key] != pool[r].port then error "existing binding differs from the map"; endif;
      respond_lane_port(M_EXISTING, pool[r].port);
      engine_done();
    else
      engine.state := ENG_ALLOC;
    endif;
  else
    error "engine got an unexpected message from a lane";
  endswitch;
  clear_msg(to_engine);
end;

rule "engine takes host delete"
  engine.state = ENG_IDLE & host_to_engine.valid
==>
var r: high_t;
begin
  switch host_to_engine.mtype
  case M_DELETE:
    r := find_key(host_to_engine.key);
    if r = NUM_RECORDS then
      send(engine_to_host, M_NOT_FOUND);
      host_takes_reply();
    else
      start_delete(SRC_HOST, r);
    endif;
  else
    error "engine got an unexpected message from the host";
  endswitch;
  clear_msg(host_to_engine);
end;

-- Poison only a record that still reads uncorrectable, because a late report
-- can name a record that was swept, freed and reused.
rule "engine takes poison report"
  engine.state = ENG_IDLE & poison_box.valid
==>
begin
  switch poison_box.mtype
  case M_POISON:
    if pool[poison_box.ptr].corrupt & pool[poison_box.ptr].state = REC_LIVE & !sweeping then
      start_poison(poison_box.ptr);
    endif;
  else
    error "engine got an unexpected report";
  endswitch;
  clear_msg(poison_box);
end;

------------------------------------------------------------------------
-- table engine: insert

ruleset p: port_t; r: rec_t do
  rule "insert takes port and record"
    engine.state = ENG_ALLOC & port_free[p]
    & ((r = high_water) | pool[r].state = REC_FREE)
  ==>
  begin
    port_free[p] := false;
    if r = high_water then high_water := high_water + 1; endif;
    pool[r].state := REC_ALLOC;
    pool[r].key := engine.key;
    pool[r].port := p;
    pool[r].corrupt := false;
    engine.port := p;
    engine.rec := r;
    engine.int_moves := 0;
    engine.ext_moves := 0;
    engine.state := ENG_PLACE;
  end;
end;

rule "insert fails without port or record"
  engine.state = ENG_ALLOC
  & ((forall p: port_t do !port_free[p] end)
     | (high_water = NUM_RECORDS & forall r: rec_t do pool[r].state != REC_FREE end))
==>
begin
  respond_lane(M_FAILED);
  engine_done();
end;

-- Moves are taken from any full slot whose other bucket is empty. This covers
-- every victim choice of the LFSR.
ruleset b: bank_t; i: bucket_t do
  rule "insert moves internal slot"
    engine.state = ENG_PLACE & engine.int_moves < MAX_MOVES
    & int_index[b][i].valid
    & !(sweeping & int_index[b][i].ptr = sweep_ptr & MUTANT != 4)
    & !int_index[1-b][int_other(i, int_index[b][i].tag)].valid
  ==>
  begin
    engine.int_moves := engine.int_moves + 1;
    engine.move_ext := false;
    engine.move_bank := b;
    engine.move_bucket := i;
    engine.move_ptr := int_index[b][i].ptr;
    engine.move_tag := int_index[b][i].tag;
    if MUTANT = 2 then
      clear_int(int_index[b][i]);
    else
      int_index[1-b][int_other(i, engine.move_tag)] := int_index[b][i];
    endif;
    engine.state := ENG_MOVE2;
  end;

  rule "insert moves external slot"
    engine.state = ENG_PLACE & engine.ext_moves < MAX_MOVES
    & ext_index[b][i].valid
    & !(sweeping & ext_index[b][i].ptr = sweep_ptr & MUTANT != 4)
    & !ext_index[1-b][ext_bucket(ext_index[b][i].port, 1-b)].valid
  ==>
  begin
    engine.ext_moves := engine.ext_moves + 1;
    engine.move_ext := true;
    engine.move_bank := b;
    engine.move_bucket := i;
    engine.move_ptr := ext_index[b][i].ptr;
    engine.move_port := ext_index[b][i].port;
    if MUTANT = 2 then
      clear_ext(ext_index[b][i]);
    else
      ext_index[1-b][ext_bucket(engine.move_port, 1-b)] := ext_index[b][i];
    endif;
    engine.state := ENG_MOVE2;
  end;

  -- Clear a victim that points to the record being swept instead of moving
  -- it, so the sweep cannot miss it behind its cursor.
  rule "insert clears poisoned internal victim"
    engine.state = ENG_PLACE & engine.int_moves < MAX_MOVES & MUTANT != 4
    & sweeping & int_index[b][i].valid & int_index[b][i].ptr = sweep_ptr
  ==>
  begin
    engine.int_moves := engine.int_moves + 1;
    clear_int(int_index[b][i]);
  end;

  -- Release the port with the slot, because the slot holds the only
  -- readable copy of it.
  rule "insert clears poisoned external victim"
    engine.state = ENG_PLACE & engine.ext_moves < MAX_MOVES & MUTANT != 4
    & sweeping & ext_index[b][i].valid & ext_index[b][i].ptr = sweep_ptr
  ==>
  begin
    engine.ext_moves := engine.ext_moves + 1;
    port_free[ext_index[b][i].port] := true;
    clear_ext(ext_index[b][i]);
  end;
end;

-- Finish a move by clearing the old slot, or under mutant 2 by writing the
-- new one.
rule "insert finishes move"
  engine.state = ENG_MOVE2
==>
var b: bank_t; i: bucket_t;
begin
  b := engine.move_bank;
  i := engine.move_bucket;
  if engine.move_ext then
    if MUTANT = 2 then
      alias s: ext_index[1-b][ext_bucket(engine.move_port, 1-b)] do
        s.valid := true;
        s.port := engine.move_port;
        s.ptr := engine.move_ptr;
      endalias;
    else
      clear_ext(ext_index[b][i]);
    endif;
  else
    if MUTANT = 2 then
      alias s: int_index[1-b][int_other(i, engine.move_tag)] do
        s.valid := true;
        s.tag := engine.move_tag;
        s.ptr := engine.move_ptr;
      endalias;
    else
      clear_int(int_index[b][i]);
    endif;
  endif;
  undefine engine.move_ext;
  undefine engine.move_bank;
  undefine engine.move_bucket;
  undefine engine.move_ptr;
  undefine engine.move_tag;
  undefine engine.move_port;
  engine.state := ENG_PLACE;
end;

-- Commit writes the internal and the external slot in one cycle.
ruleset ib: bank_t; xb: bank_t do
  rule "insert commits"
    engine.state = ENG_PLACE
    & !int_index[ib][int_bucket(engine.key, ib)].valid
    & !ext_index[xb][ext_bucket(engine.port, xb)].valid
  ==>
  begin
    alias s: int_index[ib][int_bucket(engine.key, ib)] do
      s.valid := true;
      s.tag := int_tag(engine.key);
      s.ptr := engine.rec;
    endalias;
    if MUTANT = 1 then
      engine.commit_bank := xb;
      engine.state := ENG_COMMIT2;
    else
      alias s: ext_index[xb][ext_bucket(engine.port, xb)] do
        s.valid := true;
        s.port := engine.port;
        s.ptr := engine.rec;
      endalias;
      pool[engine.rec].state := REC_LIVE;
      bound[engine.key] := engine.port;
      owner[engine.port] := engine.key;
      respond_lane_port(M_NEW, engine.port);
      engine_done();
    endif;
  end;
end;

rule "insert writes external slot late"
  engine.state = ENG_COMMIT2
==>
begin
  if ext_index[engine.commit_bank][ext_bucket(engine.port, engine.commit_bank)].valid then
    error "late commit found its slot taken";
  endif;
  alias s: ext_index[engine.commit_bank][ext_bucket(engine.port, engine.commit_bank)] do
    s.valid := true;
    s.port := engine.port;
    s.ptr := engine.rec;
  endalias;
  pool[engine.rec].state := REC_LIVE;
  bound[engine.key] := engine.port;
  owner[engine.port] := engine.key;
  respond_lane_port(M_NEW, engine.port);
  engine_done();
end;

-- Give up when no candidate pair has room, as after 16 moves per index.
rule "insert fails without slot"
  engine.state = ENG_PLACE
  & !(exists ib: bank_t do !int_index[ib][int_bucket(engine.key, ib)].valid end
      & exists xb: bank_t do !ext_index[xb][ext_bucket(engine.port, xb)].valid end)
==>
begin
  free_record(engine.rec);
  port_free[engine.port] := true;
  respond_lane(M_FAILED);
  engine_done();
end;

------------------------------------------------------------------------
-- table engine: delete, scanner, sweep, free list

ruleset r: rec_t do
  rule "scanner deletes idle record"
    engine.state = ENG_IDLE & r < high_water
    & pool[r].state = REC_LIVE & !pool[r].corrupt
  ==>
  begin
    start_delete(SRC_SCANNER, r);
  end;

  rule "scanner finds uncorrectable record"
    engine.state = ENG_IDLE & r < high_water
    & pool[r].state = REC_LIVE & pool[r].corrupt & !sweeping
  ==>
  begin
    start_poison(r);
  end;

  rule "quarantine ends"
    engine.state = ENG_IDLE & pool[r].state = REC_QUAR
    & forall l: lane_t do !pool[r].hold[l] end
  ==>
  begin
    free_record(r);
  end;
end;

-- Clear both slots in one cycle.
rule "delete clears slots"
  engine.state = ENG_DEL_CLEAR
==>
begin
  for b: bank_t do
    alias s: int_index[b][int_bucket(engine.key, b)] do
      if s.valid & s.ptr = engine.rec then clear_int(s); endif;
    endalias;
    alias s: ext_index[b][ext_bucket(engine.port, b)] do
      if s.valid & s.ptr = engine.rec then clear_ext(s); endif;
    endalias;
  endfor;
  if bound[engine.key] = engine.port then
    bound[engine.key] := NUM_PORTS;
    owner[engine.port] := NUM_KEYS;
  endif;
  quarantine(engine.rec);
  engine.state := ENG_DEL_RELEASE;
end;

rule "delete releases port"
  engine.state = ENG_DEL_RELEASE
==>
begin
  port_free[engine.port] := true;
  engine.state := ENG_DEL_QUAR;
end;

-- The record stays in quarantine from the clear. Its expiry waits for the
-- engine to go idle, so the 64 cycles start after the port release.
rule "delete ends"
  engine.state = ENG_DEL_QUAR
==>
begin
  if engine.source = SRC_HOST then
    send(engine_to_host, M_DELETED);
    host_takes_reply();
  endif;
  engine_done();
end;

-- Sweep one row of both banks between other operations.
rule "sweep row"
  engine.state = ENG_IDLE & sweeping
==>
begin
  if sweep_row < NUM_BUCKETS then
    for b: bank_t do
      alias s: int_index[b][sweep_row] do
        if s.valid & s.ptr = sweep_ptr then clear_int(s); endif;
      endalias;
    endfor;
  else
    for b: bank_t do
      alias s: ext_index[b][sweep_row - NUM_BUCKETS] do
        if s.valid & s.ptr = sweep_ptr then
          port_free[s.port] := true;
          clear_ext(s);
        endif;
      endalias;
    endfor;
  endif;
  sweep_row := sweep_row + 1;

  if sweep_row = 2*NUM_BUCKETS then
    quarantine(sweep_ptr);
    sweeping := false;
    undefine sweep_ptr;
    undefine sweep_row;
  endif;
end;

------------------------------------------------------------------------
-- properties

function int_refs(r: rec_t): 0..4;
var n: 0..4;
begin
  n := 0;
  for b: bank_t do for i: bucket_t do
    if int_index[b][i].valid & int_index[b][i].ptr = r then n := n + 1; endif;
  endfor; endfor;
  return n;
end;

function ext_refs(r: rec_t): 0..4;
var n: 0..4;
begin
  n := 0;
  for b: bank_t do for i: bucket_t do
    if ext_index[b][i].valid & ext_index[b][i].ptr = r then n := n + 1; endif;
  endfor; endfor;
  return n;
end;

function quiescent(): boolean;
begin
  return engine.state = ENG_IDLE & !sweeping
    & (forall r: rec_t do
         (pool[r].state = REC_UNUSED | pool[r].state = REC_FREE | pool[r].state = REC_LIVE)
         & !pool[r].corrupt end)
    & (forall l: lane_t do looks[l].state = LOOK_IDLE & !to_pipe[l].valid end)
    & !to_engine.valid
    & !host_to_engine.valid & !poison_box.valid;
end;

invariant "no lookup sees a binding in only one index"
  forall r: rec_t do
    (pool[r].state = REC_LIVE & !pool[r].corrupt)
      -> (int_refs(r) > 0 & ext_refs(r) > 0)
  end;

invariant "a record outside the table is never reachable"
  forall r: rec_t do
    (pool[r].state = REC_UNUSED | pool[r].state = REC_FREE
     | pool[r].state = REC_ALLOC | pool[r].state = REC_QUAR)
      -> (int_refs(r) = 0 & ext_refs(r) = 0)
  end;

invariant "a freed record is never held by a lookup"
  forall l: lane_t do
    looks[l].state != LOOK_IDLE ->
      forall r: rec_t do
        ((looks[l].matches >= 1 & looks[l].ptr1 = r) | (looks[l].matches = 2 & looks[l].ptr2 = r))
          -> (pool[r].state != REC_FREE & pool[r].state != REC_UNUSED)
      end
  end;

invariant "unused records lie above the high-water count"
  forall r: rec_t do (pool[r].state = REC_UNUSED) = (r >= high_water) end;

invariant "slots agree with their record"
  forall b: bank_t do forall i: bucket_t do
    (int_index[b][i].valid & pool[int_index[b][i].ptr].state = REC_LIVE
     & !pool[int_index[b][i].ptr].corrupt)
      -> (int_index[b][i].tag = int_tag(pool[int_index[b][i].ptr].key)
          & int_bucket(pool[int_index[b][i].ptr].key, b) = i)
  end end
  & forall b: bank_t do forall i: bucket_t do
    (ext_index[b][i].valid & pool[ext_index[b][i].ptr].state = REC_LIVE
     & !pool[ext_index[b][i].ptr].corrupt)
      -> (ext_index[b][i].port = pool[ext_index[b][i].ptr].port
          & ext_bucket(ext_index[b][i].port, b) = i)
  end end;

invariant "no internal key is bound twice"
  forall r1: rec_t do forall r2: rec_t do
    (r1 != r2
     & (pool[r1].state = REC_LIVE | pool[r1].state = REC_ALLOC) & !pool[r1].corrupt
     & (pool[r2].state = REC_LIVE | pool[r2].state = REC_ALLOC) & !pool[r2].corrupt)
      -> pool[r1].key != pool[r2].key
  end end;

invariant "no two external slots hold one key"
  forall b1: bank_t do forall i1: bucket_t do forall b2: bank_t do forall i2: bucket_t do
    (ext_index[b1][i1].valid & ext_index[b2][i2].valid
     & ext_index[b1][i1].port = ext_index[b2][i2].port)
      -> ext_index[b1][i1].ptr = ext_index[b2][i2].ptr
  end end end end;

invariant "a free port is held by no slot or record"
  forall p: port_t do
    port_free[p] ->
      ((forall b: bank_t do forall i: bucket_t do
          !(ext_index[b][i].valid & ext_index[b][i].port = p) end end)
       & (forall r: rec_t do
          !((pool[r].state = REC_LIVE | pool[r].state = REC_ALLOC) & pool[r].port = p) end))
  end;

invariant "map matches the pool"
  forall k: key_t do
    (bound[k] != NUM_PORTS)
      = (exists r: rec_t do pool[r].state = REC_LIVE & !pool[r].corrupt & pool[r].key = k end)
  end
  & forall r: rec_t do
    (pool[r].state = REC_LIVE & !pool[r].corrupt)
      -> (bound[pool[r].key] = pool[r].port & owner[pool[r].port] = pool[r].key)
  end;

invariant "no port leaks when the table is quiet"
  quiescent() ->
    forall p: port_t do
      !port_free[p] -> exists r: rec_t do pool[r].state = REC_LIVE & pool[r].port = p end
    end;

-- progress
-- Every engine state below has an unconditional exit or a pair of exits
-- whose guards complement each other, and lookups never wait. These
-- invariants close the remaining waits.

invariant "quarantine waits only on lookups in flight"
  forall r: rec_t do
    pool[r].state = REC_QUAR ->
      forall l: lane_t do pool[r].hold[l] -> looks[l].state != LOOK_IDLE end
  end;

invariant "a waiting lane has its request in service"
  (forall l: lane_t do lanes[l] = LANE_WAIT -> looks[l].state != LOOK_IDLE end)
  & (inserter.state = LANE_WAIT
      -> (to_engine.valid | (engine.state != ENG_IDLE & engine.source = SRC_LANE)))
  & (host = HOST_WAIT
      -> (host_to_engine.valid | (engine.state != ENG_IDLE & engine.source = SRC_HOST)));

invariant "a poisoned record is being swept"
  forall r: rec_t do
    pool[r].state = REC_POISON -> (sweeping & sweep_ptr = r)
  end;
