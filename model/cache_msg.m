-- Bar cache tracking, message level

const
  SLOTS: 2;
  STAMPS: 8;
  SETS: 2;
  WAYS: 2;
  VALUES: 4;
  TILE_BARS: 2;
  SWEEP_SETS: 1;
  CHANNEL_DEPTH: 1;

  -- Set FAULT to a number below to break one rule on purpose.
  -- 1 drop scrubs only the lowest touched set, 2 drop keeps the cursor,
  -- 3 lookup ignores age, 4 no sweep, 5 reset also stops the tile in progress.
  FAULT: 0;

type
  slot_t: 0..SLOTS-1;
  stamp_t: 0..STAMPS-1;
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  value_t: 0..VALUES-1;
  bar_t: 0..TILE_BARS-1;
  bar_count_t: 0..TILE_BARS;
  depth_t: 0..CHANNEL_DEPTH;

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

  kind_t: enum { HIT, MISS };

  -- A hit carries the slot, a miss the stamp that the client must be at.
  -- Both carry the bar value so that the client can check the hit.
  result_t: record
    kind: kind_t;
    value: value_t;
    slot: slot_t;
    stamp: stamp_t;
  end;

  message_t: record
    cache_reset: boolean;
    bars: bar_count_t;
    bar: array [bar_t] of result_t;
  end;

  phase_t: enum { IDLE, LOOKUP, DECIDE };

var
  index: array [set_t] of array [way_t] of entry_t;
  cursor: stamp_t;
  replace: way_t;
  sweep_pointer: set_t;

  phase: phase_t;
  tile_start: stamp_t;
  tile_next: bar_count_t;
  touched: array [set_t] of boolean;
  results: array [bar_t] of result_t;

  reset_pending: boolean;
  flag_next: boolean;

  channel: array [0..CHANNEL_DEPTH-1] of message_t;
  channel_count: depth_t;

  client_slot: array [slot_t] of value_t;
  client_cursor: stamp_t;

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

procedure invalidate(s: set_t; w: way_t);
begin
  index[s][w].valid := false;
  undefine index[s][w].stamp;
  undefine index[s][w].tag;
  undefine index[s][w].true_age;
end;

procedure clear_index();
begin
  for s: set_t do
    for w: way_t do
      invalidate(s, w);
    end;
  end;
end;

procedure lookup(value: value_t; bar: bar_t);
var
  s: set_t;
  hit_found: boolean;
  hit_way: way_t;
  free_found: boolean;
  free_way: way_t;
  way: way_t;
  searchable: boolean;
begin
  s := set_of(value);
  hit_found := false;
  free_found := false;
  undefine hit_way;
  undefine free_way;

  -- Compare every way that can hit, lowest first
  for w: way_t do
    searchable := can_hit(index[s][w], cursor);
    if FAULT = 3 then
      searchable := index[s][w].valid;
    end;
    if !hit_found & searchable then
      if index[s][w].tag = value then
        hit_found := true;
        hit_way := w;
      end;
    end;
    if !free_found & !can_hit(index[s][w], cursor) then
      free_found := true;
      free_way := w;
    end;
  end;

  undefine results[bar];
  results[bar].value := value;
  if hit_found then
    results[bar].kind := HIT;
    results[bar].slot := index[s][hit_way].stamp % SLOTS;
    cover "hit" true;
    if age(index[s][hit_way].stamp, cursor) <= age(tile_start, cursor) then
      cover "hit on this tile's insert" true;
    end;
    return;
  end;

  -- Insert at the cursor
  if free_found then
    way := free_way;
    if index[s][free_way].valid then
      cover "insert over an expired entry" true;
    end;
  else
    way := replace;
    replace := (replace + 1) % WAYS;
    cover "insert by the replacement counter" true;
  end;
  index[s][way].valid := true;
  index[s][way].stamp := cursor;
  index[s][way].tag := value;
  index[s][way].true_age := 0;
  touched[s] := true;
  results[bar].kind := MISS;
  results[bar].stamp := cursor;
  advance_cursor();
end;

-- Invalidate, in each touched set, the ways whose stamp lies in the tile's range
procedure scrub();
var inserts: stamp_t; scrubbed: boolean;
begin
  inserts := age(tile_start, cursor);
  scrubbed := false;
  cover "drop scrubs every set" forall s: set_t do touched[s] end;
  for s: set_t do
    if touched[s] & !(FAULT = 1 & scrubbed) then
      scrubbed := true;
      for w: way_t do
        if index[s][w].valid then
          if age(tile_start, index[s][w].stamp) < inserts then
            invalidate(s, w);
          end;
        end;
      end;
    end;
  end;
end;

procedure sweep();
var passes: 0..SETS;
begin
  passes := SWEEP_SETS;
  if FAULT = 4 then
    passes := 0;
  end;
  for k: 1..SETS do
    if k <= passes then
      for w: way_t do
        if index[sweep_pointer][w].valid & !can_hit(index[sweep_pointer][w], cursor) then
          invalidate(sweep_pointer, w);
          cover "sweep invalidates" true;
        end;
      end;
      sweep_pointer := (sweep_pointer + 1) % SETS;
    end;
  end;
end;

procedure clear_tile();
begin
  for s: set_t do
    touched[s] := false;
  end;
  for b: bar_t do
    undefine results[b];
  end;
  undefine tile_start;
  tile_next := 0;
end;

startstate "after core reset"
begin
  clear_index();
  cursor := 0;
  replace := 0;
  sweep_pointer := 0;
  phase := IDLE;
  clear_tile();
  reset_pending := false;
  flag_next := true;
  undefine channel;
  channel_count := 0;
  undefine client_slot;
  client_cursor := 0;
end;

-- Encoder

rule "tile starts"
  phase = IDLE & !reset_pending
==>
begin
  phase := LOOKUP;
  tile_start := cursor;
  tile_next := 0;
end;

ruleset value: value_t do
  rule "bar lookup"
    phase = LOOKUP & (FAULT != 5 | !reset_pending)
  ==>
  begin
    lookup(value, tile_next);
    tile_next := tile_next + 1;
    if tile_next = TILE_BARS then
      phase := DECIDE;
    end;
  end;
end;

ruleset send_bands: boolean do
  rule "bands sent or dropped"
    phase = DECIDE & channel_count < CHANNEL_DEPTH
  ==>
  var message: message_t;
  begin
    undefine message;
    message.cache_reset := flag_next;
    flag_next := false;
    if send_bands then
      message.bars := TILE_BARS;
      for b: bar_t do
        message.bar[b] := results[b];
      end;
    else
      message.bars := 0;
      cover "drop after inserts" tile_start != cursor;
      scrub();
      if FAULT != 2 then
        rewind_cursor(tile_start);
      end;
    end;
    sweep();
    channel[channel_count] := message;
    channel_count := channel_count + 1;
    clear_tile();
    phase := IDLE;
    if reset_pending then
      cover "reset request during a tile" true;
    end;
  end;
end;

rule "cache reset requested"
  !reset_pending
==>
begin
  reset_pending := true;
end;

-- Every accepted tile has been sent once the encoder is idle
rule "indexes cleared"
  reset_pending & phase = IDLE
==>
begin
  clear_index();
  cursor := 0;
  replace := 0;
  flag_next := true;
  reset_pending := false;
  cover "clear with a message in flight" channel_count > 0;
end;

-- Client

rule "client decodes a message"
  channel_count > 0
==>
var message: message_t;
begin
  message := channel[0];
  for i: 0..CHANNEL_DEPTH-1 do
    if i + 1 < CHANNEL_DEPTH then
      channel[i] := channel[i + 1];
    end;
  end;
  undefine channel[CHANNEL_DEPTH - 1];
  channel_count := channel_count - 1;

  -- The real client keeps its slots across a reset. Forget them here, so that
  -- a hit on a slot not filled since the reset is caught.
  if message.cache_reset then
    client_cursor := 0;
    undefine client_slot;
  end;

  for b: bar_t do
    if b < message.bars then
      alias bar: message.bar[b] do
        if bar.kind = HIT then
          assert !isundefined(client_slot[bar.slot]) "data: hit on an empty slot";
          assert client_slot[bar.slot] = bar.value "data: hit on a slot holding another bar";
        else
          assert bar.stamp = client_cursor "order: miss not at the client's cursor";
          client_slot[client_cursor % SLOTS] := bar.value;
          client_cursor := (client_cursor + 1) % STAMPS;
        end;
      end;
    end;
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
  !(phase = IDLE & channel_count = 0 & !flag_next) | client_cursor = cursor;

invariant "data: live entries match the client"
  !(phase = IDLE & channel_count = 0 & !flag_next)
  | forall s: set_t do forall w: way_t do
      !can_hit(index[s][w], cursor)
      | (!isundefined(client_slot[index[s][w].stamp % SLOTS])
         & client_slot[index[s][w].stamp % SLOTS] = index[s][w].tag)
    end end;
