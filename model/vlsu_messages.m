-- Memory and chaining messages of the load-store unit
--
-- Left out: cycle timing, the wakeup select and the release window (see
-- vlsu_pipeline.m), merged range-tag entries, strides other than +W, short
-- groups, the AHB side and the refusal codes. The lanes release and chain a
-- load group in one step. A write takes effect when the memory takes it or
-- when it answers, and a read samples memory when it is answered. At a core
-- reset every chunk gets one marker value, so the data that aborted stores
-- leave behind is not tracked. Two streams of two groups, two chunks per
-- group and two per line, so that a base at an odd chunk gives groups that
-- share a line.

const
  STREAMS: 2;
  GROUPS: 2;
  LINES: 3;
  LOAD_SLOTS: 2;
  STORE_SLOTS: 2;
  TAG_ENTRIES: 2;
  STARTS: 1;
  RESETS: 1;

  -- set to true to replay a finding
  STORE_SLOT_FREE_AT_DRAIN: false;
  STALE_AFTER_RESTART: false;

  -- planted fault: 0 none, 1 no pending-range check, 2 memory breaks the per-stream
  -- read order, 3 a group also waits on younger streams
  FAULT: 0;

  CHUNKS: 2 * LINES;
  STREAM_CHUNKS: 2 * GROUPS;
  VALUES: 4 * GROUPS + 1;
  WRITE_QUEUE: STREAMS * GROUPS * 2;
  READ_QUEUE: GROUPS * 2;
  NO_STREAM: STREAMS;

type
  stream_t: 0..STREAMS - 1;
  stream_or_none_t: 0..STREAMS;
  group_t: 0..GROUPS - 1;
  line_t: 0..LINES - 1;
  chunk_t: 0..CHUNKS - 1;
  base_t: 0..CHUNKS - STREAM_CHUNKS;
  offset_t: 0..STREAM_CHUNKS - 1;
  half_t: 0..1;
  lines_t: 0..2;
  value_t: 0..VALUES;
  load_slot_t: 0..LOAD_SLOTS - 1;
  store_slot_t: 0..STORE_SLOTS - 1;
  slot_t: 0..STORE_SLOTS + LOAD_SLOTS - 1;
  entries_t: 0..TAG_ENTRIES;
  read_index_t: 0..READ_QUEUE - 1;
  read_count_t: 0..READ_QUEUE;
  write_index_t: 0..WRITE_QUEUE - 1;
  write_count_t: 0..WRITE_QUEUE;
  kind_t: enum { LOAD, STORE };

  -- WAIT, ALLOC and HELD are the pending range, TABLE is in the range-tag table
  group_state_t: enum { G_WAIT, G_ALLOC, G_HELD, G_TABLE, G_ARRIVED, G_DONE };

  group_r: record
    state: group_state_t;
    slot: slot_t;
    issued: lines_t;
    finished: lines_t;
  end;

  stream_r: record
    active: boolean;
    kind: kind_t;
    base: base_t;
    epoch: boolean;
    source: stream_or_none_t;
    older: array[stream_t] of boolean;
    group: array[group_t] of group_r;
    expect: array[offset_t] of value_t;
    starts: 0..STARTS + RESETS;
  end;

  owner_r: record
    busy: boolean;
    stream: stream_t;
    group: group_t;
  end;

  read_r: record
    slot: load_slot_t;
    index: half_t;
    line: line_t;
  end;

  read_queue_r: record
    count: read_count_t;
    entry: array[read_index_t] of read_r;
  end;

  write_r: record
    stream: stream_t;
    group: group_t;
    slot: store_slot_t;
    index: half_t;
    performed: boolean;
  end;

  wire_r: record
    valid: boolean;
    read: boolean;
    stream: stream_t;
    slot: slot_t;
    index: half_t;
    data: array[half_t] of value_t;
  end;

var
  memory: array[chunk_t] of value_t;
  reference: array[chunk_t] of value_t;
  stream: array[stream_t] of stream_r;
  load_owner: array[load_slot_t] of owner_r;
  store_owner: array[store_slot_t] of owner_r;
  entries_used: entries_t;
  read_queue: array[stream_t] of read_queue_r;
  write_queue: array[write_index_t] of write_r;
  write_count: write_count_t;
  wire: wire_r;
  stale: boolean;
  resets_left: 0..RESETS;

-- Geometry

function group_lines(s: stream_t): lines_t;
begin
  if stream[s].base % 2 = 0 then
    return 1;
  end;
  return 2;
end;

function first_chunk(s: stream_t; g: group_t): chunk_t;
begin
  return stream[s].base + 2 * g;
end;

function line_of(s: stream_t; g: group_t; index: half_t): line_t;
begin
  return first_chunk(s, g) / 2 + index;
end;

function overlap(s: stream_t; g: group_t; t: stream_t; h: group_t): boolean;
begin
  return first_chunk(s, g) <= first_chunk(t, h) + 1 & first_chunk(t, h) <= first_chunk(s, g) + 1;
end;

function token(s: stream_t; g: group_t): value_t;
var e: 0..1;
begin
  e := 0;
  if stream[s].epoch then
    e := 1;
  end;
  return 1 + (2 * s + e) * GROUPS + g;
end;

-- Ordering

function in_flight(t: stream_t; h: group_t): boolean;
begin
  switch stream[t].group[h].state
  case G_WAIT, G_ALLOC, G_HELD:
    return FAULT != 1;
  case G_TABLE:
    return true;
  else
    return false;
  end;
end;

function blocked(s: stream_t; g: group_t): boolean;
begin
  for t: stream_t do
    if t != s & stream[t].active & (stream[s].older[t] | FAULT = 3) & !(stream[s].kind = LOAD & stream[t].kind = LOAD) then
      for h: group_t do
        if in_flight(t, h) & overlap(s, g, t, h) then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

-- Slot pools

function load_slots_held(t: stream_t): 0..LOAD_SLOTS;
var n: 0..LOAD_SLOTS;
begin
  n := 0;
  for q: load_slot_t do
    if load_owner[q].busy & load_owner[q].stream = t then
      n := n + 1;
    end;
  end;
  return n;
end;

function store_slots_held(t: stream_t): 0..STORE_SLOTS;
var n: 0..STORE_SLOTS;
begin
  n := 0;
  for q: store_slot_t do
    if store_owner[q].busy & store_owner[q].stream = t then
      n := n + 1;
    end;
  end;
  return n;
end;

-- A stream may take a slot while one stays free for each other stream that holds none, unless that stream is active with the other kind
function may_allocate(s: stream_t): boolean;
var free: 0..LOAD_SLOTS + STORE_SLOTS;
var reserve: 0..STREAMS;
begin
  free := 0;
  reserve := 0;
  if stream[s].kind = LOAD then
    for q: load_slot_t do
      if !load_owner[q].busy then
        free := free + 1;
      end;
    end;
    for t: stream_t do
      if t != s & (!stream[t].active | stream[t].kind = LOAD) & load_slots_held(t) = 0 then
        reserve := reserve + 1;
      end;
    end;
  else
    for q: store_slot_t do
      if !store_owner[q].busy then
        free := free + 1;
      end;
    end;
    for t: stream_t do
      if t != s & (!stream[t].active | stream[t].kind = STORE) & store_slots_held(t) = 0 then
        reserve := reserve + 1;
      end;
    end;
  end;
  return free > reserve;
end;

function next_group(s: stream_t; state: group_state_t): 0..GROUPS;
begin
  for g: group_t do
    if stream[s].group[g].state = state then
      return g;
    end;
  end;
  return GROUPS;
end;

function first_not_done(s: stream_t): 0..GROUPS;
begin
  for g: group_t do
    if stream[s].group[g].state != G_DONE then
      return g;
    end;
  end;
  return GROUPS;
end;

-- Reset and end of a stream

procedure clear_stream(s: stream_t);
begin
  stream[s].active := false;
  undefine stream[s].kind;
  undefine stream[s].base;
  undefine stream[s].source;
  undefine stream[s].expect;
  for t: stream_t do
    stream[s].older[t] := false;
    stream[t].older[s] := false;
  end;
  for g: group_t do
    stream[s].group[g].state := G_WAIT;
    undefine stream[s].group[g].slot;
    stream[s].group[g].issued := 0;
    stream[s].group[g].finished := 0;
  end;
end;

procedure finish_stream(s: stream_t);
begin
  for t: stream_t do
    if stream[t].active & !isundefined(stream[t].source) then
      if stream[t].source = s then
        undefine stream[t].source;
      end;
    end;
  end;
  clear_stream(s);
end;

procedure free_load_slot(q: load_slot_t);
begin
  load_owner[q].busy := false;
  undefine load_owner[q].stream;
  undefine load_owner[q].group;
end;

procedure free_store_slot(q: store_slot_t);
begin
  store_owner[q].busy := false;
  undefine store_owner[q].stream;
  undefine store_owner[q].group;
end;

procedure remove_write(i: write_index_t);
begin
  for j: write_index_t do
    if j >= i & j < write_count - 1 then
      write_queue[j] := write_queue[j + 1];
    end;
  end;
  undefine write_queue[write_count - 1];
  write_count := write_count - 1;
end;

procedure pop_read(s: stream_t);
begin
  for j: read_index_t do
    if j < read_queue[s].count - 1 then
      read_queue[s].entry[j] := read_queue[s].entry[j + 1];
    end;
  end;
  undefine read_queue[s].entry[read_queue[s].count - 1];
  read_queue[s].count := read_queue[s].count - 1;
end;

-- Unit side of a read response, after the descriptor at the head of its stream
procedure take_read(s: stream_t; slot: slot_t; index: half_t; data: array[half_t] of value_t);
var q: load_slot_t;
var g: group_t;
var c: chunk_t;
begin
  if read_queue[s].count = 0 then
    stale := true;
    return;
  end;

  q := read_queue[s].entry[0].slot;
  if slot != q | index != read_queue[s].entry[0].index then
    error "read response tag differs from the oldest outstanding read of its stream";
  end;
  if !load_owner[q].busy | load_owner[q].stream != s then
    error "read response for a slot that its stream does not own";
  end;
  g := load_owner[q].group;
  if stream[s].group[g].state != G_TABLE then
    error "read response for a group that is not in the range-tag table";
  end;

  -- check every chunk of the group in this line against program order
  for k: half_t do
    c := first_chunk(s, g) + k;
    if c / 2 = line_of(s, g, index) then
      assert data[c % 2] = stream[s].expect[2 * g + k] "load data differs from program order";
    end;
  end;

  pop_read(s);
  stream[s].group[g].finished := stream[s].group[g].finished + 1;
  if stream[s].group[g].finished = group_lines(s) then
    stream[s].group[g].state := G_ARRIVED;
    entries_used := entries_used - 1;
  end;
end;

function outstanding_writes(s: stream_t): write_count_t;
var n: write_count_t;
begin
  n := 0;
  if stream[s].active & stream[s].kind = STORE then
    for g: group_t do
      if stream[s].group[g].state = G_TABLE then
        n := n + stream[s].group[g].issued - stream[s].group[g].finished;
      end;
    end;
  end;
  return n;
end;

-- Unit side of a write response, found by its tag
procedure take_write(s: stream_t; slot: slot_t; index: half_t);
var g: group_t;
var q: store_slot_t;
begin
  if outstanding_writes(s) = 0 then
    stale := true;
    return;
  end;
  if STORE_SLOT_FREE_AT_DRAIN then
    g := 0;
    for h: group_t do
      if stream[s].active & stream[s].group[h].state = G_TABLE & !isundefined(stream[s].group[h].slot) then
        if stream[s].group[h].slot = slot then
          g := h;
        end;
      end;
    end;
  else
    q := slot;
    if !store_owner[q].busy | store_owner[q].stream != s then
      error "write response for a slot that its stream does not own";
    end;
    g := store_owner[q].group;
  end;
  if !stream[s].active | stream[s].group[g].state != G_TABLE | stream[s].group[g].finished >= stream[s].group[g].issued then
    error "write response that no outstanding write expects";
  end;

  stream[s].group[g].finished := stream[s].group[g].finished + 1;
  if stream[s].group[g].finished = group_lines(s) then
    stream[s].group[g].state := G_DONE;
    entries_used := entries_used - 1;
    if !STORE_SLOT_FREE_AT_DRAIN then
      free_store_slot(slot);
    end;
    undefine stream[s].group[g].slot;
  end;
  if first_not_done(s) = GROUPS then
    finish_stream(s);
  end;
end;

ruleset resets: 0..RESETS do startstate "reset released"
begin
  for c: chunk_t do
    memory[c] := 0;
    reference[c] := 0;
  end;
  for s: stream_t do
    stream[s].starts := STARTS;
    stream[s].epoch := false;
    clear_stream(s);
    read_queue[s].count := 0;
    undefine read_queue[s].entry;
  end;
  for q: load_slot_t do
    free_load_slot(q);
  end;
  for q: store_slot_t do
    free_store_slot(q);
  end;
  entries_used := 0;
  write_count := 0;
  undefine write_queue;
  wire.valid := false;
  undefine wire.read;
  undefine wire.stream;
  undefine wire.slot;
  undefine wire.index;
  undefine wire.data;
  stale := false;
  resets_left := resets;
end; end;

-- Start a stream, possibly taking its store data from an older load stream

ruleset s: stream_t; k: kind_t; b: base_t; src: stream_or_none_t do
  rule "start"
    !stream[s].active & stream[s].starts > 0 &
    (src = NO_STREAM | (k = STORE & src != s & stream[src].active & stream[src].kind = LOAD))
  ==>
  begin
    stream[s].active := true;
    stream[s].starts := stream[s].starts - 1;
    stream[s].kind := k;
    stream[s].base := b;
    stream[s].epoch := !stream[s].epoch;
    stream[s].source := src;
    if src = NO_STREAM then
      undefine stream[s].source;
    end;
    for t: stream_t do
      stream[s].older[t] := t != s & stream[t].active;
      stream[t].older[s] := false;
    end;

    -- record the program-order result in the reference memory
    for o: offset_t do
      if k = LOAD then
        stream[s].expect[o] := reference[b + o];
      else
        reference[b + o] := token(s, o / 2);
      end;
    end;
  end;
end;

-- A write takes effect when the memory takes it or when it answers
procedure perform_write(i: write_index_t);
var s: stream_t;
var g: group_t;
var c: chunk_t;
begin
  s := write_queue[i].stream;
  g := write_queue[i].group;
  for k: half_t do
    c := first_chunk(s, g) + k;
    if c / 2 = line_of(s, g, write_queue[i].index) then
      memory[c] := token(s, g);
    end;
  end;
  write_queue[i].performed := true;
end;

-- Next group for each step of a stream, GROUPS when none can move

function read_target(s: stream_t): 0..GROUPS;
var g: 0..GROUPS;
begin
  if !stream[s].active | stream[s].kind != LOAD | read_queue[s].count = READ_QUEUE then
    return GROUPS;
  end;
  for h: group_t do
    if stream[s].group[h].state = G_TABLE & stream[s].group[h].issued < group_lines(s) then
      return h;
    end;
  end;
  g := next_group(s, G_ALLOC);
  if g < GROUPS then
    if blocked(s, g) | entries_used = TAG_ENTRIES then
      return GROUPS;
    end;
  end;
  return g;
end;

function held_target(s: stream_t): 0..GROUPS;
var g: 0..GROUPS;
var f: stream_t;
begin
  if !stream[s].active | stream[s].kind != STORE then
    return GROUPS;
  end;
  g := next_group(s, G_ALLOC);
  if g = GROUPS then
    return GROUPS;
  end;
  if g > 0 then
    if stream[s].group[g - 1].state = G_ALLOC | stream[s].group[g - 1].state = G_WAIT then
      return GROUPS;
    end;
  end;
  if !isundefined(stream[s].source) then
    f := stream[s].source;
    if stream[f].group[g].state != G_DONE then
      return GROUPS;
    end;
  end;
  return g;
end;

function enter_target(s: stream_t): 0..GROUPS;
var g: 0..GROUPS;
begin
  if !stream[s].active | stream[s].kind != STORE | entries_used = TAG_ENTRIES then
    return GROUPS;
  end;
  g := next_group(s, G_HELD);
  if g = GROUPS then
    return GROUPS;
  end;
  if g > 0 then
    if stream[s].group[g - 1].state != G_TABLE & stream[s].group[g - 1].state != G_DONE then
      return GROUPS;
    end;
  end;
  if blocked(s, g) then
    return GROUPS;
  end;
  return g;
end;

function drain_target(s: stream_t): 0..GROUPS;
begin
  if !stream[s].active | stream[s].kind != STORE | write_count = WRITE_QUEUE then
    return GROUPS;
  end;
  for h: group_t do
    if stream[s].group[h].state = G_TABLE & stream[s].group[h].issued < group_lines(s) then
      return h;
    end;
  end;
  return GROUPS;
end;

ruleset s: stream_t do

  rule "allocate slot"
    stream[s].active & next_group(s, G_WAIT) < GROUPS & may_allocate(s)
  ==>
  var g: group_t;
  begin
    g := next_group(s, G_WAIT);
    if stream[s].kind = LOAD then
      for q: load_slot_t do
        if isundefined(stream[s].group[g].slot) & !load_owner[q].busy then
          load_owner[q].busy := true;
          load_owner[q].stream := s;
          load_owner[q].group := g;
          stream[s].group[g].slot := q;
        end;
      end;
    else
      for q: store_slot_t do
        if isundefined(stream[s].group[g].slot) & !store_owner[q].busy then
          store_owner[q].busy := true;
          store_owner[q].stream := s;
          store_owner[q].group := g;
          stream[s].group[g].slot := q;
        end;
      end;
    end;
    stream[s].group[g].state := G_ALLOC;
  end;

  -- read one line of the oldest group with lines to request; the first one enters the table
  rule "issue read"
    read_target(s) < GROUPS
  ==>
  var g: group_t;
  var i: half_t;
  var n: read_count_t;
  begin
    g := read_target(s);
    if stream[s].group[g].state = G_ALLOC then
      stream[s].group[g].state := G_TABLE;
      entries_used := entries_used + 1;
    end;

    i := stream[s].group[g].issued;
    n := read_queue[s].count;
    read_queue[s].entry[n].slot := stream[s].group[g].slot;
    read_queue[s].entry[n].index := i;
    read_queue[s].entry[n].line := line_of(s, g, i);
    read_queue[s].count := n + 1;
    stream[s].group[g].issued := i + 1;
  end;

  -- release and chain the oldest arrived group once the older ones are chained
  rule "lanes chain load group"
    stream[s].active & stream[s].kind = LOAD &
    first_not_done(s) < GROUPS & stream[s].group[first_not_done(s)].state = G_ARRIVED
  ==>
  var g: group_t;
  begin
    g := first_not_done(s);
    free_load_slot(stream[s].group[g].slot);
    undefine stream[s].group[g].slot;
    stream[s].group[g].state := G_DONE;
    if first_not_done(s) = GROUPS then
      finish_stream(s);
    end;
  end;

  -- lanes write a store group in order, after the load group it is computed from
  rule "lanes hold store group"
    held_target(s) < GROUPS
  ==>
  begin
    stream[s].group[held_target(s)].state := G_HELD;
  end;

  -- a held group enters the table at its stream's head when nothing older overlaps it
  rule "store group enters"
    enter_target(s) < GROUPS
  ==>
  begin
    stream[s].group[enter_target(s)].state := G_TABLE;
    entries_used := entries_used + 1;
  end;

  ruleset early: boolean do
  rule "drain line"
    drain_target(s) < GROUPS
  ==>
  var g: group_t;
  var i: half_t;
  begin
    g := drain_target(s);
    i := stream[s].group[g].issued;
    for j: write_index_t do
      if j < write_count then
        if write_queue[j].stream = s & write_queue[j].slot = stream[s].group[g].slot & write_queue[j].index = i then
          error "two outstanding writes carry one tag";
        end;
      end;
    end;
    write_queue[write_count].stream := s;
    write_queue[write_count].group := g;
    write_queue[write_count].slot := stream[s].group[g].slot;
    write_queue[write_count].index := i;
    write_queue[write_count].performed := false;
    write_count := write_count + 1;
    if early then
      perform_write(write_count - 1);
    end;
    stream[s].group[g].issued := i + 1;

    -- the store buffer slot is read out once its last line is drained
    if STORE_SLOT_FREE_AT_DRAIN & i + 1 = group_lines(s) then
      free_store_slot(stream[s].group[g].slot);
    end;
  end;
  end;

  -- the memory answers the oldest read of a stream, reading the line now
  rule "memory read response"
    read_queue[s].count > 0
  ==>
  var data: array[half_t] of value_t;
  var r: read_r;
  begin
    r := read_queue[s].entry[0];
    if FAULT = 2 & read_queue[s].count > 1 then
      r := read_queue[s].entry[1];
    end;
    for k: half_t do
      data[k] := memory[2 * r.line + k];
    end;
    take_read(s, r.slot, r.index, data);
  end;
end;

-- The memory answers writes in any order

ruleset i: write_index_t do
  rule "memory write response"
    i < write_count
  ==>
  var w: write_r;
  begin
    if !write_queue[i].performed then
      perform_write(i);
    end;
    w := write_queue[i];
    remove_write(i);
    take_write(w.stream, w.slot, w.index);
  end;
end;

-- Core reset: the memory drops every request, but one response may already be on its way

ruleset keep: 0..STREAMS; keep_write: write_index_t; read: boolean do
  rule "core reset"
    resets_left > 0 & !wire.valid & exists s: stream_t do stream[s].active end &
    (read -> (keep = NO_STREAM | read_queue[keep].count > 0)) &
    (!read -> (keep = NO_STREAM | (keep_write < write_count & write_queue[keep_write].performed)))
  ==>
  var r: read_r;
  begin
    if keep != NO_STREAM then
      wire.valid := true;
      wire.read := read;
      if read then
        r := read_queue[keep].entry[0];
        wire.stream := keep;
        wire.slot := r.slot;
        wire.index := r.index;
        for k: half_t do
          wire.data[k] := memory[2 * r.line + k];
        end;
      else
        wire.stream := write_queue[keep_write].stream;
        wire.slot := write_queue[keep_write].slot;
        wire.index := write_queue[keep_write].index;
      end;
    end;

    for s: stream_t do
      clear_stream(s);
      stream[s].starts := stream[s].starts + 1;
      read_queue[s].count := 0;
      undefine read_queue[s].entry;
    end;
    for q: load_slot_t do
      free_load_slot(q);
    end;
    for q: store_slot_t do
      free_store_slot(q);
    end;
    entries_used := 0;
    write_count := 0;
    undefine write_queue;
    resets_left := resets_left - 1;

    -- Mark every chunk as written before the reset. Aborted stores leave any
    -- mix of old and new data, and a single marker keeps the state space small
    -- while any response sampled before the reset still differs from it.
    for c: chunk_t do
      memory[c] := VALUES;
      reference[c] := VALUES;
    end;
  end;
end;

-- A response left over from before the reset reaches the unit
rule "stale response arrives"
  wire.valid &
  (STALE_AFTER_RESTART |
   (wire.read & read_queue[wire.stream].count = 0) |
   (!wire.read & outstanding_writes(wire.stream) = 0))
==>
begin
  if wire.read then
    take_read(wire.stream, wire.slot, wire.index, wire.data);
  else
    take_write(wire.stream, wire.slot, wire.index);
  end;
  if STALE_AFTER_RESTART = false then
    assert stale "stale response not flagged";
  end;
  wire.valid := false;
  undefine wire.read;
  undefine wire.stream;
  undefine wire.slot;
  undefine wire.index;
  undefine wire.data;
end;

rule "idle"
  !wire.valid & write_count = 0 &
  forall s: stream_t do !stream[s].active & stream[s].starts = 0 end
==>
begin
end;

-- Checks

invariant "a load slot belongs to one group"
  forall q: load_slot_t do
    load_owner[q].busy ->
      (stream[load_owner[q].stream].active &
       stream[load_owner[q].stream].group[load_owner[q].group].slot = q)
  end;

invariant "a group holds its own slot"
  forall s: stream_t do forall g: group_t do
    (stream[s].active & !isundefined(stream[s].group[g].slot)) ->
      ((stream[s].kind = LOAD & load_owner[stream[s].group[g].slot].busy &
        load_owner[stream[s].group[g].slot].stream = s & load_owner[stream[s].group[g].slot].group = g) |
       (stream[s].kind = STORE &
        (STORE_SLOT_FREE_AT_DRAIN | (store_owner[stream[s].group[g].slot].busy &
         store_owner[stream[s].group[g].slot].stream = s & store_owner[stream[s].group[g].slot].group = g))))
  end end;

invariant "overlapping groups of two streams are never in the table together unless both load"
  forall s: stream_t do forall t: stream_t do forall g: group_t do forall h: group_t do
    (s != t & stream[s].active & stream[t].active &
     stream[s].group[g].state = G_TABLE & stream[t].group[h].state = G_TABLE &
     !(stream[s].kind = LOAD & stream[t].kind = LOAD)) -> !overlap(s, g, t, h)
  end end end end;

invariant "memory holds the program-order result once idle"
  (write_count = 0 & forall s: stream_t do !stream[s].active end) ->
    forall c: chunk_t do memory[c] = reference[c] end;
