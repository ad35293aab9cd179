-- Internal lookup pipeline against engine port B

const
  NUM_KEYS: 2;
  NUM_PORTS: 2;
  NUM_RECORDS: 2;
  NUM_BUCKETS: 2;
  NUM_TAGS: 2;
  MAX_MOVES: 1;

  -- Enable the aging scanner with the epoch change, and deletes. The
  -- checked runs take one or both.
  SCANNER: 0;
  DELETES: 1;

  -- Quarantine in cycles after the port release. The design uses 64.
  QUARANTINE: 8;

  -- Select a planted fault: 0 none, 1 commit in two cycles, 2 move clears
  -- the old slot first, 3 no read bypass, 4 quarantine 0, 5 activity map
  -- chosen by the epoch at issue.
  MUTANT: 0;

type
  key_t: 0..NUM_KEYS-1;
  port_t: 0..NUM_PORTS-1;
  rec_t: 0..NUM_RECORDS-1;
  bank_t: 0..1;
  bucket_t: 0..NUM_BUCKETS-1;
  tag_t: 0..NUM_TAGS-1;
  epoch_t: 0..1;
  scan_t: 0..NUM_RECORDS;
  quar_t: 0..QUARANTINE;
  move_t: 0..MAX_MOVES;

  -- Slot word: 0 is an empty slot, 1 + tag * NUM_RECORDS + ptr a full one.
  slot_t: 0..NUM_TAGS*NUM_RECORDS;

  -- Record word: 0 is invalid, 1 + key * NUM_PORTS + port a valid record.
  word_t: 0..NUM_KEYS*NUM_PORTS;

  -- NUM_PORTS stands for no binding
  bound_t: 0..NUM_PORTS;

  rec_state_t: enum { REC_FREE, REC_ALLOC, REC_LIVE, REC_QUAR };

  engine_state_t: enum {
    ENG_IDLE, ENG_PLACE, ENG_MOVE2, ENG_COMMIT2, ENG_RELEASE
  };

  phase_t: enum { PHASE_ENGINE, PHASE_INPUT, PHASE_READ };

  -- stage 1: bucket words registered from stage 0
  stage1_t: record
    valid: boolean;
    key: key_t;
    expect: bound_t;
    epoch: epoch_t;
    word0: slot_t;
    word1: slot_t;
  end;

  -- stage 2: tag matches, one pool read per match
  stage2_t: record
    valid: boolean;
    key: key_t;
    expect: bound_t;
    epoch: epoch_t;
    count: 0..2;
    ptr1: rec_t;
    ptr2: rec_t;
    issued: 0..2;
  end;

  -- stage 3: one record word per beat
  stage3_t: record
    valid: boolean;
    key: key_t;
    expect: bound_t;
    epoch: epoch_t;
    has_word: boolean;
    ptr: rec_t;
    word: word_t;
    last: boolean;
  end;

var
  bank: array [bank_t] of array [bucket_t] of slot_t;
  pool: array [rec_t] of word_t;
  activity: array [epoch_t] of array [rec_t] of boolean;
  epoch: epoch_t;

  stage1: stage1_t;
  stage2: stage2_t;
  stage3: stage3_t;
  partial_hit: boolean;
  partial_port: port_t;

  engine: record
    state: engine_state_t;
    key: key_t;
    port: port_t;
    rec: rec_t;
    moves: move_t;
    move_bank: bank_t;
    move_bucket: bucket_t;
    move_word: slot_t;
    commit_bank: bank_t;
  end;
  rec_state: array [rec_t] of rec_state_t;
  quarantine_left: array [rec_t] of quar_t;
  scan_next: scan_t;

  -- port-B writes of the current cycle
  phase: phase_t;
  slot_write: boolean;
  slot_bank: bank_t;
  slot_bucket: bucket_t;
  slot_word: slot_t;
  pool_write: boolean;
  pool_addr: rec_t;
  pool_word: word_t;
  bound_write: boolean;
  bound_key: key_t;
  bound_value: bound_t;

  -- port-A inputs and results of the current cycle
  accept: boolean;
  accept_key: key_t;
  pool_busy: boolean;
  pool_busy_last: boolean;
  read0: slot_t;
  read1: slot_t;
  read_pool: word_t;

  -- abstract map and activity ghost
  bound: array [key_t] of bound_t;
  port_used: array [port_t] of boolean;
  hit_seen: array [epoch_t] of array [rec_t] of boolean;

-- hashes
-- The keys alias (same bank-0 bucket and tag), so every lookup can meet two
-- tag matches.

function key_tag(k: key_t): tag_t;
begin
  return 0;
end;

function tag_step(t: tag_t): bucket_t;
begin
  if t = 0 then return 1; endif;
  return 0;
end;

function key_bucket(k: key_t; b: bank_t): bucket_t;
begin
  if b = 0 then return 0; endif;
  return tag_step(key_tag(k));
end;

function other_bucket(i: bucket_t; t: tag_t): bucket_t;
begin
  if tag_step(t) = 1 then return 1 - i; endif;
  return i;
end;

-- words

function slot_of(t: tag_t; r: rec_t): slot_t;
begin
  return 1 + t * NUM_RECORDS + r;
end;

function slot_tag(s: slot_t): tag_t;
begin
  return (s - 1) / NUM_RECORDS;
end;

function slot_ptr(s: slot_t): rec_t;
begin
  return (s - 1) % NUM_RECORDS;
end;

function word_of(k: key_t; p: port_t): word_t;
begin
  return 1 + k * NUM_PORTS + p;
end;

function word_key(w: word_t): key_t;
begin
  return (w - 1) / NUM_PORTS;
end;

function word_port(w: word_t): port_t;
begin
  return (w - 1) % NUM_PORTS;
end;

-- helpers

function bank_collides(b: bank_t; i: bucket_t): boolean;
begin
  return slot_write & slot_bank = b & slot_bucket = i;
end;

function pool_read_addr(): rec_t;
begin
  if stage2.issued = 0 then return stage2.ptr1; endif;
  return stage2.ptr2;
end;

-- The other pipeline holds pool port A for at most one cycle in two.
function pool_wanted(): boolean;
begin
  return stage2.valid & stage2.count > 0 & stage2.issued < stage2.count;
end;

function pool_reading(): boolean;
begin
  return stage2.valid & stage2.issued < stage2.count & !pool_busy;
end;

function pool_collides(): boolean;
begin
  return pool_reading() & pool_write & pool_addr = pool_read_addr();
end;

-- Stage 2 frees in the cycle after its last read, or at once with no match,
-- so that the queue enables of the RTL depend on flops only.
function stage2_frees_when(busy: boolean): boolean;
begin
  return !stage2.valid
    | stage2.count = 0
    | stage2.issued = stage2.count;
end;

function stage2_frees(): boolean;
begin
  return stage2_frees_when(pool_busy);
end;

function stage0_ready_when(busy: boolean): boolean;
begin
  return !stage1.valid | stage2_frees_when(busy);
end;

function record_of_key(k: key_t): rec_t;
var found: rec_t;
begin
  for r: rec_t do
    if rec_state[r] = REC_LIVE & word_key(pool[r]) = k then found := r; endif;
  endfor;
  return found;
end;

procedure clear_cycle();
begin
  slot_write := false;
  undefine slot_bank;
  undefine slot_bucket;
  undefine slot_word;
  pool_write := false;
  undefine pool_addr;
  undefine pool_word;
  bound_write := false;
  undefine bound_key;
  undefine bound_value;
  undefine accept;
  undefine accept_key;
  undefine pool_busy;
  undefine read0;
  undefine read1;
  undefine read_pool;
end;

procedure engine_idle();
begin
  engine.state := ENG_IDLE;
  undefine engine.key;
  undefine engine.port;
  undefine engine.rec;
  undefine engine.moves;
  undefine engine.move_bank;
  undefine engine.move_bucket;
  undefine engine.move_word;
  undefine engine.commit_bank;
end;

procedure write_slot(b: bank_t; i: bucket_t; s: slot_t);
begin
  if slot_write then error "two slot writes in one cycle"; endif;
  slot_write := true;
  slot_bank := b;
  slot_bucket := i;
  slot_word := s;
end;

procedure write_pool(r: rec_t; w: word_t);
begin
  pool_write := true;
  pool_addr := r;
  pool_word := w;
end;

procedure write_bound(k: key_t; v: bound_t);
begin
  bound_write := true;
  bound_key := k;
  bound_value := v;
end;

startstate
begin
  for b: bank_t do for i: bucket_t do bank[b][i] := 0; endfor; endfor;
  for r: rec_t do
    pool[r] := 0;
    rec_state[r] := REC_FREE;
    quarantine_left[r] := 0;
    for e: epoch_t do
      activity[e][r] := false;
      hit_seen[e][r] := false;
    endfor;
  endfor;
  for k: key_t do bound[k] := NUM_PORTS; endfor;
  for p: port_t do port_used[p] := false; endfor;
  epoch := 0;
  scan_next := 0;
  stage1.valid := false;
  undefine stage1.key; undefine stage1.expect; undefine stage1.epoch;
  undefine stage1.word0; undefine stage1.word1;
  stage2.valid := false;
  undefine stage2.key; undefine stage2.expect; undefine stage2.epoch;
  undefine stage2.count; undefine stage2.ptr1; undefine stage2.ptr2; undefine stage2.issued;
  stage3.valid := false;
  undefine stage3.key; undefine stage3.expect; undefine stage3.epoch;
  undefine stage3.has_word; undefine stage3.ptr; undefine stage3.word; undefine stage3.last;
  partial_hit := false;
  undefine partial_port;
  engine_idle();
  phase := PHASE_ENGINE;
  pool_busy_last := false;
  clear_cycle();
end;

------------------------------------------------------------------------
-- engine, one port-B step per cycle

rule "engine idles"
  phase = PHASE_ENGINE & engine.state = ENG_IDLE
==>
begin
  phase := PHASE_INPUT;
end;

ruleset k: key_t; p: port_t; r: rec_t do
  rule "engine writes record for insert"
    phase = PHASE_ENGINE & engine.state = ENG_IDLE
    & bound[k] = NUM_PORTS & !port_used[p] & rec_state[r] = REC_FREE
  ==>
  begin
    port_used[p] := true;
    rec_state[r] := REC_ALLOC;
    write_pool(r, word_of(k, p));
    engine.state := ENG_PLACE;
    engine.key := k;
    engine.port := p;
    engine.rec := r;
    engine.moves := 0;
    phase := PHASE_INPUT;
  end;
end;

ruleset b: bank_t do
  -- Commit writes the internal and the external slot in one cycle. The
  -- external slot is represented by the abstract map.
  rule "engine commits"
    phase = PHASE_ENGINE & engine.state = ENG_PLACE
    & bank[b][key_bucket(engine.key, b)] = 0
  ==>
  begin
    write_slot(b, key_bucket(engine.key, b), slot_of(key_tag(engine.key), engine.rec));
    if MUTANT = 1 then
      engine.state := ENG_COMMIT2;
    else
      write_bound(engine.key, engine.port);
      rec_state[engine.rec] := REC_LIVE;
      engine_idle();
    endif;
    phase := PHASE_INPUT;
  end;
end;

rule "engine writes external slot late"
  phase = PHASE_ENGINE & engine.state = ENG_COMMIT2
==>
begin
  write_bound(engine.key, engine.port);
  rec_state[engine.rec] := REC_LIVE;
  engine_idle();
  phase := PHASE_INPUT;
end;

rule "engine fails insert"
  phase = PHASE_ENGINE & engine.state = ENG_PLACE
  & forall b: bank_t do bank[b][key_bucket(engine.key, b)] != 0 end
==>
begin
  write_pool(engine.rec, 0);
  rec_state[engine.rec] := REC_FREE;
  port_used[engine.port] := false;
  engine_idle();
  phase := PHASE_INPUT;
end;

-- Move any full slot whose other bucket is empty.
ruleset b: bank_t; i: bucket_t do
  rule "engine starts move"
    phase = PHASE_ENGINE & engine.state = ENG_PLACE & engine.moves < MAX_MOVES
    & bank[b][i] != 0 & bank[1-b][other_bucket(i, slot_tag(bank[b][i]))] = 0
  ==>
  begin
    engine.moves := engine.moves + 1;
    engine.move_bank := b;
    engine.move_bucket := i;
    engine.move_word := bank[b][i];
    if MUTANT = 2 then
      write_slot(b, i, 0);
    else
      write_slot(1-b, other_bucket(i, slot_tag(bank[b][i])), bank[b][i]);
    endif;
    engine.state := ENG_MOVE2;
    phase := PHASE_INPUT;
  end;
end;

rule "engine finishes move"
  phase = PHASE_ENGINE & engine.state = ENG_MOVE2
==>
begin
  if MUTANT = 2 then
    write_slot(1-engine.move_bank,
               other_bucket(engine.move_bucket, slot_tag(engine.move_word)),
               engine.move_word);
  else
    write_slot(engine.move_bank, engine.move_bucket, 0);
  endif;
  undefine engine.move_bank;
  undefine engine.move_bucket;
  undefine engine.move_word;
  engine.state := ENG_PLACE;
  phase := PHASE_INPUT;
end;

-- Delete clears both slots in one cycle, then releases the port.
ruleset k: key_t do
  rule "engine clears slots for delete"
    DELETES = 1 & phase = PHASE_ENGINE & engine.state = ENG_IDLE & bound[k] != NUM_PORTS
  ==>
  var r: rec_t;
  begin
    r := record_of_key(k);
    for b: bank_t do
      if bank[b][key_bucket(k, b)] = slot_of(key_tag(k), r) then
        write_slot(b, key_bucket(k, b), 0);
      endif;
    endfor;
    write_bound(k, NUM_PORTS);
    rec_state[r] := REC_QUAR;
    engine.state := ENG_RELEASE;
    engine.key := k;
    engine.port := bound[k];
    engine.rec := r;
    phase := PHASE_INPUT;
  end;
end;

rule "engine releases port"
  phase = PHASE_ENGINE & engine.state = ENG_RELEASE
==>
begin
  port_used[engine.port] := false;
  if MUTANT = 4 then
    quarantine_left[engine.rec] := 0;
  else
    quarantine_left[engine.rec] := QUARANTINE;
  endif;
  engine_idle();
  phase := PHASE_INPUT;
end;

-- The free-list link write makes the record invalid.
ruleset r: rec_t do
  rule "engine frees record"
    phase = PHASE_ENGINE & engine.state = ENG_IDLE
    & rec_state[r] = REC_QUAR & quarantine_left[r] = 0
  ==>
  begin
    write_pool(r, 0);
    rec_state[r] := REC_FREE;
    phase := PHASE_INPUT;
  end;
end;

-- Scanner reads and clears one bit of the previous epoch's map.
rule "scanner reads activity"
  SCANNER = 1 & phase = PHASE_ENGINE & engine.state = ENG_IDLE & scan_next < NUM_RECORDS
==>
begin
  if hit_seen[1-epoch][scan_next] & !activity[1-epoch][scan_next] then
    error "scanner lost a hit of the previous epoch";
  endif;
  activity[1-epoch][scan_next] := false;
  hit_seen[1-epoch][scan_next] := false;
  scan_next := scan_next + 1;
  phase := PHASE_INPUT;
end;

-- Advance the epoch once the scanner has finished its pass.
rule "epoch advances"
  SCANNER = 1 & phase = PHASE_ENGINE & engine.state = ENG_IDLE & scan_next = NUM_RECORDS
==>
begin
  for r: rec_t do
    if activity[1-epoch][r] then error "stale activity bit enters the new epoch"; endif;
  endfor;
  epoch := 1 - epoch;
  scan_next := 0;
  phase := PHASE_INPUT;
end;

------------------------------------------------------------------------
-- port-A requests

ruleset busy: boolean do
  rule "pipeline takes no lookup"
    phase = PHASE_INPUT & !(busy & (pool_busy_last | !pool_wanted()))
  ==>
  begin
    pool_busy := busy;
    accept := false;
    phase := PHASE_READ;
  end;

  ruleset k: key_t do
    rule "pipeline takes lookup"
      phase = PHASE_INPUT & !(busy & (pool_busy_last | !pool_wanted()))
      & stage0_ready_when(busy)
    ==>
    begin
      pool_busy := busy;
      accept := true;
      accept_key := k;
      phase := PHASE_READ;
    end;
  end;
end;

------------------------------------------------------------------------
-- read results and clock edge

procedure clock_edge();
var hit: boolean; port: port_t; frees: boolean;
begin
  -- apply port-B writes
  if slot_write then bank[slot_bank][slot_bucket] := slot_word; endif;
  if pool_write then pool[pool_addr] := pool_word; endif;
  if bound_write then bound[bound_key] := bound_value; endif;

  -- check ECC and compare the key in stage 3
  if stage3.valid then
    hit := partial_hit;
    if hit then port := partial_port; endif;
    if stage3.has_word then
      if stage3.word != 0 & word_key(stage3.word) = stage3.key then
        if hit & port != word_port(stage3.word) then
          error "two records hold one internal key";
        endif;
        hit := true;
        port := word_port(stage3.word);

        -- set the activity bit in the same cycle
        if MUTANT = 5 then
          activity[stage3.epoch][stage3.ptr] := true;
          hit_seen[stage3.epoch][stage3.ptr] := true;
        else
          activity[epoch][stage3.ptr] := true;
          hit_seen[epoch][stage3.ptr] := true;
        endif;
      endif;
    endif;
    if stage3.last then
      if hit then
        if stage3.expect != port then
          error "hit on a binding that was not whole at the bucket read";
        endif;
      else
        if stage3.expect != NUM_PORTS then
          error "miss on a binding that was whole at the bucket read";
        endif;
      endif;
      partial_hit := false;
      undefine partial_port;
    else
      partial_hit := hit;
      if hit then partial_port := port; else undefine partial_port; endif;
    endif;
  endif;

  -- load stage 3 from the stage-2 read
  frees := stage2_frees();
  if stage2.valid & (stage2.count = 0 | pool_reading()) then
    stage3.valid := true;
    stage3.key := stage2.key;
    stage3.expect := stage2.expect;
    stage3.epoch := stage2.epoch;
    if stage2.count = 0 then
      stage3.has_word := false;
      undefine stage3.ptr;
      undefine stage3.word;
      stage3.last := true;
    else
      stage3.has_word := true;
      stage3.ptr := pool_read_addr();
      stage3.word := read_pool;
      stage3.last := stage2.issued + 1 = stage2.count;
      stage2.issued := stage2.issued + 1;
    endif;
  else
    stage3.valid := false;
    undefine stage3.key; undefine stage3.expect; undefine stage3.epoch;
    undefine stage3.has_word; undefine stage3.ptr; undefine stage3.word; undefine stage3.last;
  endif;

  -- compare tags in stage 1 and load stage 2
  if frees then
    if stage1.valid then
      stage2.valid := true;
      stage2.key := stage1.key;
      stage2.expect := stage1.expect;
      stage2.epoch := stage1.epoch;
      stage2.count := 0;
      stage2.issued := 0;
      undefine stage2.ptr1;
      undefine stage2.ptr2;
      if stage1.word0 != 0 & slot_tag(stage1.word0) = key_tag(stage1.key) then
        stage2.ptr1 := slot_ptr(stage1.word0);
        stage2.count := 1;
      endif;
      if stage1.word1 != 0 & slot_tag(stage1.word1) = key_tag(stage1.key) then
        if stage2.count = 0 then
          stage2.ptr1 := slot_ptr(stage1.word1);
        else
          stage2.ptr2 := slot_ptr(stage1.word1);
        endif;
        stage2.count := stage2.count + 1;
      endif;
      stage1.valid := false;
      undefine stage1.key; undefine stage1.expect; undefine stage1.epoch;
      undefine stage1.word0; undefine stage1.word1;
    else
      stage2.valid := false;
      undefine stage2.key; undefine stage2.expect; undefine stage2.epoch;
      undefine stage2.count; undefine stage2.ptr1; undefine stage2.ptr2; undefine stage2.issued;
    endif;
  endif;

  -- register the stage-0 bucket reads; the lookup linearizes after this
  -- cycle's writes
  if accept then
    stage1.valid := true;
    stage1.key := accept_key;
    stage1.expect := bound[accept_key];
    stage1.epoch := epoch;
    stage1.word0 := read0;
    stage1.word1 := read1;
  endif;

  -- count down quarantines
  for r: rec_t do
    if rec_state[r] = REC_QUAR & quarantine_left[r] > 0 then
      quarantine_left[r] := quarantine_left[r] - 1;
    endif;
  endfor;

  pool_busy_last := pool_busy;
  phase := PHASE_ENGINE;
  clear_cycle();
end;

-- A port-A read that meets a port-B write to the same address takes the
-- written word. Without the bypass the EBR returns any word.
ruleset g0: slot_t; g1: slot_t; gp: word_t do
  rule "port-A reads and clock edge"
    phase = PHASE_READ
    & ((MUTANT = 3 & accept & bank_collides(0, key_bucket(accept_key, 0))) | g0 = 0)
    & ((MUTANT = 3 & accept & bank_collides(1, key_bucket(accept_key, 1))) | g1 = 0)
    & ((MUTANT = 3 & pool_collides()) | gp = 0)
  ==>
  begin
    if accept then
      if bank_collides(0, key_bucket(accept_key, 0)) then
        if MUTANT = 3 then read0 := g0; else read0 := slot_word; endif;
      else
        read0 := bank[0][key_bucket(accept_key, 0)];
      endif;
      if bank_collides(1, key_bucket(accept_key, 1)) then
        if MUTANT = 3 then read1 := g1; else read1 := slot_word; endif;
      else
        read1 := bank[1][key_bucket(accept_key, 1)];
      endif;
    endif;
    if pool_reading() then
      if pool_collides() then
        if MUTANT = 3 then read_pool := gp; else read_pool := pool_word; endif;
      else
        read_pool := pool[pool_read_addr()];
      endif;
    endif;
    clock_edge();
  end;
end;

------------------------------------------------------------------------
-- properties

invariant "a freed record is never reachable"
  phase = PHASE_ENGINE ->
  forall b: bank_t do forall i: bucket_t do
    bank[b][i] != 0 -> rec_state[slot_ptr(bank[b][i])] = REC_LIVE
  end end
  & (stage2.valid -> forall n: 1..2 do
       (n > stage2.issued & n <= stage2.count)
         -> rec_state[(n = 1 ? stage2.ptr1 : stage2.ptr2)] != REC_FREE
     end);

invariant "a live binding sits in one of its buckets"
  phase = PHASE_ENGINE ->
  forall k: key_t do
    bound[k] != NUM_PORTS ->
      exists b: bank_t do
        bank[b][key_bucket(k, b)] != 0
        & rec_state[slot_ptr(bank[b][key_bucket(k, b)])] = REC_LIVE
        & word_key(pool[slot_ptr(bank[b][key_bucket(k, b)])]) = k
        & word_port(pool[slot_ptr(bank[b][key_bucket(k, b)])]) = bound[k]
      end
  end;

invariant "no internal key is bound twice"
  phase = PHASE_ENGINE ->
  forall r1: rec_t do forall r2: rec_t do
    (r1 != r2 & rec_state[r1] != REC_FREE & rec_state[r2] != REC_FREE
     & rec_state[r1] != REC_QUAR & rec_state[r2] != REC_QUAR)
      -> word_key(pool[r1]) != word_key(pool[r2])
  end end;
