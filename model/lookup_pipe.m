-- Bar lookup and commit pipeline, cycle level

const
  SLOTS: 2;
  STAMPS: 8;
  SETS: 2;
  WAYS: 2;
  VALUES: 3;
  TILE_BARS: 3;
  ENGINES: 2;
  SWEEP_SETS: 1;
  LATENCY_LIMIT: 4;
  WAIT_MAX: LATENCY_LIMIT + 1;

  -- Set FAULT to a number below to break one rule on purpose.
  -- 1 lookups skip the wait for the previous tile's drop, 2 lookups skip the
  -- wait for the previous tile's emission, 3 the sequencer grants in offer
  -- order, 4 registered grant and registered result, 5 reset also holds the
  -- lookups of the tile in progress, 6 lookup ignores age, 7 drop keeps the
  -- cursor, 8 the next operation reads in the write cycle of the one before
  -- and gets the old word, 9 an operation on the set of the one before reuses
  -- that operation's copy instead of reading.
  FAULT: 0;

type
  slot_t: 0..SLOTS-1;
  stamp_t: 0..STAMPS-1;
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  value_t: 0..VALUES-1;
  bar_t: 0..TILE_BARS-1;
  bar_count_t: 0..TILE_BARS;
  engine_id_t: 0..ENGINES-1;
  wait_t: 0..WAIT_MAX;

  -- True age is a checking aid only. It counts the inserts since the entry's
  -- own insert, goes back on a drop, and is negative for an entry whose
  -- insert a drop has undone.
  true_age_t: -TILE_BARS..STAMPS;

  entry_t: record
    valid: boolean;
    stamp: stamp_t;
    tag: value_t;
    true_age: true_age_t;
  end;
  set_data_t: array [way_t] of entry_t;

  kind_t: enum { HIT, MISS };

  -- A hit carries the slot, a miss the stamp that the client must be at.
  -- Both carry the bar value so that the client can check the hit.
  result_t: record
    pending: boolean;
    kind: kind_t;
    value: value_t;
    slot: slot_t;
    stamp: stamp_t;
  end;

  engine_state_t: enum { E_IDLE, E_COMPUTE, E_OFFER, E_WAIT };
  engine_t: record
    state: engine_state_t;
    bar: bar_t;
    value: value_t;
    wait: wait_t;
    contended: boolean;
  end;

  stage_t: enum { P_IDLE, P_GRANT, P_READ, P_COMPARE, P_WRITE, P_RETURN };
  op_t: enum { OP_LOOKUP, OP_SCRUB, OP_SWEEP };

  -- A set is one memory word. The write rebuilds the whole word from the
  -- copy read at P_READ, with at most one way replaced by a new entry and
  -- the other ways kept, their valid bits at most cleared.
  pipe_t: record
    stage: stage_t;
    op: op_t;
    set: set_t;
    engine: engine_id_t;
    copy: set_data_t;
    insert: boolean;
    way: way_t;
    entry: entry_t;
    drop: array [way_t] of boolean;
    result: result_t;
  end;

var
  index: array [set_t] of set_data_t;
  cursor: stamp_t;
  replace: way_t;
  sweep_pointer: set_t;
  pipe: pipe_t;
  engine: array [engine_id_t] of engine_t;
  result_table: array [bar_t] of result_t;

  -- Tile in analysis
  analysis_active: boolean;
  analysis_start: stamp_t;
  analysis_granted: bar_count_t;
  analysis_done: bar_count_t;
  touched: array [set_t] of boolean;

  -- Tile after its decision, settling and emitting
  post_active: boolean;
  post_send: boolean;
  post_start: stamp_t;
  post_scrub: array [set_t] of boolean;
  post_sweeps: 0..SWEEP_SETS;
  post_settled: boolean;
  post_cache_reset: boolean;
  post_emitted: boolean;

  reset_pending: boolean;
  clear_count: 0..SETS;
  flag_next: boolean;

  client_slot: array [slot_t] of value_t;
  client_cursor: stamp_t;

  -- Set that the last cycle's write changed, for a cover
  changed_set: set_t;

  -- Copy kept from the last read, for fault 9 only
  held_set: set_t;
  held_copy: set_data_t;

function age(stamp: stamp_t; now: stamp_t): stamp_t;
begin
  return (now + STAMPS - stamp) % STAMPS;
end;

function can_hit(entry: entry_t; now: stamp_t): boolean;
var a: stamp_t;
begin
  if !entry.valid then
    return false;
  end;
  a := age(entry.stamp, now);
  return a >= 1 & a <= SLOTS;
end;

procedure advance_cursor();
begin
  cursor := (cursor + 1) % STAMPS;
  for s: set_t do
    for w: way_t do
      if index[s][w].valid & index[s][w].true_age < STAMPS then
        index[s][w].true_age := index[s][w].true_age + 1;
      end;
    end;
  end;
end;

procedure rewind_cursor(start: stamp_t);
var inserts: stamp_t;
begin
  inserts := age(start, cursor);
  cursor := start;
  for s: set_t do
    for w: way_t do
      if index[s][w].valid then
        if index[s][w].true_age - inserts < -TILE_BARS then
          index[s][w].true_age := -TILE_BARS;
        else
          index[s][w].true_age := index[s][w].true_age - inserts;
        end;
      end;
    end;
  end;
end;

-- The last value has a set of its own, the others share set 0.
function set_of(value: value_t): set_t;
begin
  if value = VALUES - 1 & SETS > 1 then
    return 1;
  end;
  return 0;
end;

function any_scrub(): boolean;
begin
  return exists s: set_t do post_scrub[s] end;
end;

procedure clear_entry(var entry: entry_t);
begin
  entry.valid := false;
  undefine entry.stamp;
  undefine entry.tag;
  undefine entry.true_age;
end;

procedure idle_engine(e: engine_id_t);
begin
  engine[e].state := E_IDLE;
  undefine engine[e].bar;
  undefine engine[e].value;
  undefine engine[e].wait;
  undefine engine[e].contended;
end;

procedure idle_pipe();
begin
  undefine pipe;
  pipe.stage := P_IDLE;
end;

procedure free_result(b: bar_t);
begin
  undefine result_table[b];
  result_table[b].pending := false;
end;

procedure idle_post();
begin
  post_active := false;
  undefine post_send;
  undefine post_start;
  for s: set_t do
    post_scrub[s] := false;
  end;
  post_sweeps := 0;
  post_settled := true;
  undefine post_cache_reset;
  post_emitted := true;
end;

procedure close_post();
begin
  if post_settled & post_emitted then
    idle_post();
  end;
end;

-- Client decodes one bar

procedure decode(result: result_t);
begin
  if result.kind = HIT then
    assert !isundefined(client_slot[result.slot]) "data: hit on an empty slot";
    assert client_slot[result.slot] = result.value "data: hit on a slot holding another bar";
  else
    assert result.stamp = client_cursor "order: miss not at the client's cursor";
    client_slot[client_cursor % SLOTS] := result.value;
    client_cursor := (client_cursor + 1) % STAMPS;
  end;
end;

-- Sequencer

function lookup_gate(): boolean;
var settled: boolean; emitted: boolean;
begin
  settled := !post_active | post_settled | FAULT = 1;
  emitted := !post_active | post_emitted | FAULT = 2;
  return analysis_active & settled & emitted & (FAULT != 5 | !reset_pending);
end;

function offer_ready(e: engine_id_t): boolean;
begin
  return engine[e].state = E_OFFER
         & (engine[e].bar = analysis_granted | FAULT = 3);
end;

procedure grant_lookup(e: engine_id_t);
begin
  idle_pipe();
  pipe.op := OP_LOOKUP;
  pipe.engine := e;
  pipe.set := set_of(engine[e].value);
  engine[e].state := E_WAIT;
  if analysis_granted = 0 then
    analysis_start := cursor;
  end;
  analysis_granted := analysis_granted + 1;
  if FAULT = 4 then
    pipe.stage := P_GRANT;
  else
    pipe.stage := P_READ;
  end;
  if !engine[e].contended then
    cover "lookup granted in its offer cycle" true;
  end;
end;

procedure grant_settle();
var chosen: boolean;
begin
  idle_pipe();
  chosen := false;
  for s: set_t do
    if !chosen & post_scrub[s] then
      chosen := true;
      pipe.op := OP_SCRUB;
      pipe.set := s;
    end;
  end;
  if !chosen then
    pipe.op := OP_SWEEP;
    pipe.set := sweep_pointer;
  end;
  pipe.stage := P_READ;
end;

-- Clear one set a cycle once every accepted tile has been sent
procedure clear_step();
begin
  for w: way_t do
    clear_entry(index[clear_count][w]);
  end;
  clear_count := clear_count + 1;
  if clear_count = SETS then
    clear_count := 0;
    cursor := 0;
    replace := 0;
    flag_next := true;
    reset_pending := false;
  end;
end;

procedure grant(prefer_lookup: boolean);
var
  settle_ready: boolean;
  clear_ready: boolean;
  lookup_ready: boolean;
  lookup_engine: engine_id_t;
begin
  settle_ready := post_active & !post_settled;
  clear_ready := reset_pending & !analysis_active & !post_active;
  lookup_ready := false;
  undefine lookup_engine;
  if lookup_gate() then
    for e: engine_id_t do
      if !lookup_ready & offer_ready(e) then
        lookup_ready := true;
        lookup_engine := e;
      end;
    end;
  end;

  -- The priority between the commit stage and the engines is left open,
  -- because the lookup gate alone must keep them apart.
  if settle_ready & (!lookup_ready | !prefer_lookup) then
    grant_settle();
  elsif clear_ready then
    clear_step();
  elsif lookup_ready then
    grant_lookup(lookup_engine);
  end;
end;

-- Pipe stages

procedure compare_lookup();
var
  value: value_t;
  hit_found: boolean;
  free_found: boolean;
  hit_way: way_t;
  free_way: way_t;
  searchable: boolean;
begin
  value := engine[pipe.engine].value;
  hit_found := false;
  free_found := false;
  undefine hit_way;
  undefine free_way;
  for w: way_t do
    searchable := can_hit(pipe.copy[w], cursor);
    if FAULT = 6 then
      searchable := pipe.copy[w].valid;
    end;
    if !hit_found & searchable then
      if pipe.copy[w].tag = value then
        hit_found := true;
        hit_way := w;
      end;
    end;
    if !free_found & !can_hit(pipe.copy[w], cursor) then
      free_found := true;
      free_way := w;
    end;
  end;

  undefine pipe.result;
  pipe.result.pending := true;
  pipe.result.value := value;
  if hit_found then
    pipe.result.kind := HIT;
    pipe.result.slot := pipe.copy[hit_way].stamp % SLOTS;
    return;
  end;

  -- Pick the way to replace
  pipe.insert := true;
  if free_found then
    pipe.way := free_way;
  else
    pipe.way := replace;
    replace := (replace + 1) % WAYS;
  end;
  pipe.result.kind := MISS;
  pipe.result.stamp := cursor;
  pipe.entry.valid := true;
  pipe.entry.stamp := cursor;
  pipe.entry.tag := value;
  pipe.entry.true_age := 0;
end;

procedure compare_scrub();
var inserts: stamp_t;
begin
  inserts := age(post_start, cursor);
  for w: way_t do
    if pipe.copy[w].valid then
      if age(post_start, pipe.copy[w].stamp) < inserts then
        pipe.drop[w] := true;
      end;
    end;
  end;
end;

procedure compare_sweep();
begin
  for w: way_t do
    if pipe.copy[w].valid & !can_hit(pipe.copy[w], cursor) then
      pipe.drop[w] := true;
      cover "sweep invalidates" true;
    end;
  end;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  if !a.valid | !b.valid then
    return a.valid = b.valid;
  end;
  return a.stamp = b.stamp & a.tag = b.tag;
end;

-- Fetch the set into the pipe
procedure read_set();
begin
  pipe.copy := index[pipe.set];
  if FAULT = 9 then
    if !isundefined(held_set) then
      if held_set = pipe.set then
        pipe.copy := held_copy;
      end;
    end;
    held_set := pipe.set;
    held_copy := pipe.copy;
  end;
  pipe.insert := false;
  for w: way_t do
    pipe.drop[w] := false;
  end;
end;

-- Write the whole set back
-- Every way of the copy must still be the set's newest content, or the write
-- would undo a write made since the read. True age is a checking aid outside
-- the word, so a kept way takes it from the index.
procedure write_set();
var
  newest: set_data_t;
  word: set_data_t;
  kept_live: boolean;
  dropped: boolean;
begin
  newest := index[pipe.set];
  word := pipe.copy;
  kept_live := false;
  dropped := false;
  for w: way_t do
    if pipe.insert & pipe.way = w then
      assert same_entry(pipe.copy[w], newest[w])
        "lost write: a replaced way was chosen on an old copy of the set";
      word[w] := pipe.entry;
    else
      assert same_entry(pipe.copy[w], newest[w])
        "lost write: a kept way differs from the newest copy of the set";
      if pipe.drop[w] then
        clear_entry(word[w]);
        dropped := true;
      elsif word[w].valid then
        word[w].true_age := newest[w].true_age;
        kept_live := kept_live | can_hit(word[w], cursor);
      end;
    end;
  end;
  index[pipe.set] := word;

  if pipe.insert | dropped then
    changed_set := pipe.set;
  end;
  if pipe.insert & kept_live then
    cover "insert keeps a live way of its set" true;
  end;
  if dropped & kept_live then
    cover "clean keeps a live way beside the one it drops" true;
  end;
end;

procedure return_result(e: engine_id_t);
begin
  assert engine[e].contended | engine[e].wait <= LATENCY_LIMIT
    "latency: uncontended lookup over the limit";
  if engine[e].bar + ENGINES < TILE_BARS then
    engine[e].state := E_COMPUTE;
    engine[e].bar := engine[e].bar + ENGINES;
    undefine engine[e].value;
    undefine engine[e].wait;
    undefine engine[e].contended;
  else
    idle_engine(e);
  end;
end;

procedure write_lookup();
var bar: bar_t;
begin
  bar := engine[pipe.engine].bar;
  assert bar = analysis_done "order: lookup completes out of message order";
  analysis_done := analysis_done + 1;
  if pipe.result.kind = MISS then
    advance_cursor();
    touched[pipe.set] := true;
  end;
  assert !result_table[bar].pending "result table overwritten before emission read it";
  result_table[bar] := pipe.result;
end;

procedure write_scrub();
begin
  post_scrub[pipe.set] := false;
  if !any_scrub() & FAULT != 7 then
    rewind_cursor(post_start);
    cover "drop restores the cursor" true;
  end;
end;

procedure write_sweep();
begin
  sweep_pointer := (sweep_pointer + 1) % SETS;
  post_sweeps := post_sweeps - 1;
  if post_sweeps = 0 then
    post_settled := true;
    close_post();
  end;
end;

procedure step_pipe();
begin
  switch pipe.stage
  case P_IDLE:
  case P_GRANT:
    pipe.stage := P_READ;
  case P_READ:
    read_set();
    pipe.stage := P_COMPARE;
  case P_COMPARE:
    switch pipe.op
    case OP_LOOKUP: compare_lookup();
    case OP_SCRUB: compare_scrub();
    case OP_SWEEP: compare_sweep();
    end;
    pipe.stage := P_WRITE;
  case P_WRITE:
    write_set();
    switch pipe.op
    case OP_LOOKUP: write_lookup();
    case OP_SCRUB: write_scrub();
    case OP_SWEEP: write_sweep();
    end;
    if pipe.op = OP_LOOKUP & FAULT = 4 then
      pipe.stage := P_RETURN;
    else
      if pipe.op = OP_LOOKUP then
        return_result(pipe.engine);
      end;
      idle_pipe();
    end;
  case P_RETURN:
    return_result(pipe.engine);
    idle_pipe();
  end;
end;

startstate "after core reset"
begin
  for s: set_t do
    for w: way_t do
      clear_entry(index[s][w]);
    end;
  end;
  cursor := 0;
  replace := 0;
  sweep_pointer := 0;
  idle_pipe();
  for e: engine_id_t do
    idle_engine(e);
  end;
  for b: bar_t do
    free_result(b);
  end;

  analysis_active := false;
  undefine analysis_start;
  undefine analysis_granted;
  undefine analysis_done;
  for s: set_t do
    touched[s] := false;
  end;

  idle_post();

  reset_pending := false;
  clear_count := 0;
  flag_next := true;
  undefine client_slot;
  client_cursor := 0;
  undefine held_set;
  undefine held_copy;
  undefine changed_set;
end;

-- Clock

ruleset prefer_lookup: boolean do
  rule "clock"
    true
  ==>
  var
    early: boolean;
    last: set_t;
    before: array [set_t] of set_data_t;
  begin
    -- Count cycles since an offer that has met no contention
    for e: engine_id_t do
      if (engine[e].state = E_OFFER | engine[e].state = E_WAIT) & !engine[e].contended then
        if engine[e].wait < WAIT_MAX then
          engine[e].wait := engine[e].wait + 1;
        end;
      end;
    end;

    -- Take the set changed in the last cycle
    undefine last;
    if !isundefined(changed_set) then
      last := changed_set;
      undefine changed_set;
    end;

    -- Fault 8 finishes the write first, so that the port is free for a grant
    -- in the same cycle
    early := FAULT = 8 & pipe.stage = P_WRITE;
    if early then
      before := index;
      step_pipe();
    end;

    if pipe.stage = P_IDLE then
      grant(prefer_lookup);
    end;

    -- Mark offers not taken this cycle
    for e: engine_id_t do
      if engine[e].state = E_OFFER then
        engine[e].contended := true;
        undefine engine[e].wait;
      end;
    end;

    -- Step the operation in the port
    -- Under fault 8 a read in the write cycle returns the old word.
    if !early then
      if pipe.stage = P_READ & !isundefined(last) then
        if last = pipe.set then
          cover "set read in the cycle after a write changed it" true;
        end;
      end;
      step_pipe();
    elsif pipe.stage = P_READ then
      read_set();
      pipe.copy := before[pipe.set];
      pipe.stage := P_COMPARE;
    end;
  end;
end;

-- Tiles and engines

rule "tile accepted"
  !analysis_active & !reset_pending
==>
begin
  analysis_active := true;
  undefine analysis_start;
  analysis_granted := 0;
  analysis_done := 0;
  for s: set_t do
    touched[s] := false;
  end;
  for e: engine_id_t do
    if e < TILE_BARS then
      engine[e].state := E_COMPUTE;
      engine[e].bar := e;
    end;
  end;
  if post_active then
    cover "tile accepted while the previous one settles or emits" true;
  end;
end;

-- Bank conflicts delay a signature by any number of cycles
ruleset e: engine_id_t; value: value_t do
  rule "engine offers a signature"
    engine[e].state = E_COMPUTE
  ==>
  begin
    engine[e].state := E_OFFER;
    engine[e].value := value;
    engine[e].wait := 0;
    engine[e].contended := false;
    if engine[e].bar != analysis_granted then
      cover "engine offers ahead of message order" true;
    end;
  end;
end;

ruleset send_bands: boolean do
  rule "bands sent or dropped"
    analysis_active & analysis_done = TILE_BARS & !post_active
  ==>
  begin
    post_active := true;
    post_send := send_bands;
    post_start := analysis_start;
    post_cache_reset := flag_next;
    flag_next := false;
    for s: set_t do
      post_scrub[s] := !send_bands & touched[s];
    end;
    if !send_bands then
      for b: bar_t do
        free_result(b);
      end;
      if (forall s: set_t do post_scrub[s] end) then
        cover "drop scrubs every set" true;
      end;
    end;
    post_sweeps := SWEEP_SETS;
    post_settled := false;
    post_emitted := false;

    analysis_active := false;
    undefine analysis_start;
    undefine analysis_granted;
    undefine analysis_done;
    for s: set_t do
      touched[s] := false;
    end;
  end;
end;

-- Emission and client

-- The emission pass reads the whole result table in one step. That is enough
-- for the lookup gate, which waits for the end of the emission.
rule "message emitted"
  post_active & !post_emitted
==>
begin
  if post_cache_reset then
    client_cursor := 0;
    undefine client_slot;
  end;
  if post_send then
    for b: bar_t do
      decode(result_table[b]);
      free_result(b);
    end;
  end;
  if analysis_active then
    if exists e: engine_id_t do engine[e].state = E_OFFER end then
      cover "lookup waits for the previous emission" true;
    end;
  end;
  post_emitted := true;
  close_post();
end;

rule "cache reset requested"
  !reset_pending
==>
begin
  reset_pending := true;
  if analysis_active then
    cover "reset request during a tile" true;
  end;
end;

-- Properties

invariant "ownership: one bar per live slot"
  forall s1: set_t do forall w1: way_t do
  forall s2: set_t do forall w2: way_t do
    (s1 = s2 & w1 = w2)
    | !can_hit(index[s1][w1], cursor)
    | !can_hit(index[s2][w2], cursor)
    | index[s1][w1].stamp % SLOTS != index[s2][w2].stamp % SLOTS
    | index[s1][w1].tag = index[s2][w2].tag
  end end end end;

invariant "no valid entry's age wraps"
  forall s: set_t do forall w: way_t do
    !index[s][w].valid | index[s][w].true_age < STAMPS
  end end;

-- Once the client has decoded every message, it is at the cursor and each
-- live entry names its bar
invariant "order: client at the cursor"
  !(!analysis_active & !post_active & pipe.stage = P_IDLE & !flag_next) | client_cursor = cursor;

invariant "data: live entries match the client"
  !(!analysis_active & !post_active & pipe.stage = P_IDLE & !flag_next)
  | forall s: set_t do forall w: way_t do
      !can_hit(index[s][w], cursor)
      | (!isundefined(client_slot[index[s][w].stamp % SLOTS])
         & client_slot[index[s][w].stamp % SLOTS] = index[s][w].tag)
    end end;
