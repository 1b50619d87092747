-- Range-tag and wakeup pipeline of the load-store unit
--
-- Left out: the datapath stages from the read port to the lanes' buffer write
-- are one register here, and the load buffer read before the first word is
-- not modelled, so the cycle counts are shorter than the real ones. The store
-- drain goes straight to the write port, which always takes it. Every group is
-- one line and one word per lane, so short groups, bank conflicts and lanes
-- that finish a load group at different times do not occur. A group covers a
-- run of memory cells given by its stream's base and span (cells per group,
-- 0 for stride 0), and every stride is positive. Three stream numbers stand
-- for the four, and stream numbers start in order. The release latency
-- figures, reset, the AHB side and the scoreboard SRAM schedule are not
-- modelled.

const
  STREAMS: 3;
  LANES: 2;
  GROUPS: 7;
  CELLS: 15;
  SPAN_MAX: 2;
  LOAD_SLOTS: 3;
  STORE_SLOTS: 4;
  TAG_ENTRIES: 2;
  MERGE_GROUPS: 2;
  RELEASE_WINDOW: 1;
  LOAD_RESERVE: 1;

  -- store words that a lane holds for one store before it stops taking the load words they come from
  HOLD_WORDS: 2;

  -- keep the reservations for every other stream number, started or not;
  -- false replays the finding with reservations for active streams only
  RESERVE_IDLE_STREAMS: true;

  -- refuse a store start more than this many groups ahead of an older load
  AHEAD_LIMIT: LOAD_RESERVE;

  -- measure that distance from the lanes' place in the load; false replays
  -- the rule that measured it from the load's next unread group
  LOAD_POINT_AT_LANES: true;

  -- refusal clauses of CODE 6 beyond the distance to a load; false replays
  -- the deadlock that each one removes
  REFUSE_STRIDE_ZERO: true;
  REFUSE_WIDER_STORE: true;
  CHECK_OLDER_STORES: true;

  -- planted fault: 0 none, 1 no pending-range check, 2 no load slot
  -- reservation, 3 release without the all-lanes-hold vector
  FAULT: 0;

  WRITES: STORE_SLOTS;
  READS: LOAD_SLOTS;
  VALUES: STREAMS * GROUPS;
  NONE: STREAMS;

type
  stream_t: 0..STREAMS - 1;
  stream_or_none_t: 0..STREAMS;
  lane_t: 0..LANES - 1;
  group_t: 0..GROUPS - 1;
  group_count_t: 0..GROUPS;
  cell_t: 0..CELLS - 1;
  span_t: 0..SPAN_MAX;
  span_index_t: 0..SPAN_MAX - 1;
  value_t: 0..VALUES;
  load_slot_t: 0..LOAD_SLOTS - 1;
  store_slot_t: 0..STORE_SLOTS - 1;
  slot_t: 0..LOAD_SLOTS + STORE_SLOTS - 1;
  entry_t: 0..TAG_ENTRIES - 1;
  entry_or_none_t: 0..TAG_ENTRIES;
  window_t: 0..RELEASE_WINDOW;
  read_index_t: 0..READS - 1;
  read_count_t: 0..READS;
  write_index_t: 0..WRITES - 1;
  write_count_t: 0..WRITES;
  kind_t: enum { LOAD, STORE };

  -- how the lanes consume a load stream or produce a store stream
  use_t: enum { FREE, FEEDS, REDUCED, PAIRED, AFTER };

  scenario_t: enum { IN_PLACE, BELOW, COPY_UP, COPY_FAR, HALF_STRIDE, REDUCTION, TWO_STORES, TWO_LOADS,
                     STORE_THEN_LOAD, LOAD_THEN_STORE, LOADS_REVERSED, STORES_REVERSED,
                     STORE_BEHIND_STORE, STRIDE_ZERO, WIDER_STORE, STORE_AHEAD_OF_STORE };

  -- load: WAIT ALLOC TABLE ARRIVED HELD RELEASED DONE
  -- store: WAIT ALLOC HELD TABLE DRAINED DONE
  group_state_t: enum { G_WAIT, G_ALLOC, G_TABLE, G_ARRIVED, G_HELD, G_RELEASED, G_DRAINED, G_DONE };

  group_r: record
    state: group_state_t;
    slot: slot_t;
    entry: entry_t;
  end;

  stream_r: record
    kind: kind_t;
    base: cell_t;
    span: span_t;
    groups: 1..GROUPS;
    use: use_t;
    partner: stream_or_none_t;
    started: boolean;
    active: boolean;
    refused: boolean;
    older: array[stream_t] of boolean;
    group: array[group_t] of group_r;
    released: window_t;
    expect: array[group_t] of array[span_index_t] of value_t;
  end;

  entry_r: record
    valid: boolean;
    stream: stream_t;
    first: cell_t;
    last: cell_t;
    count: 0..MERGE_GROUPS;
  end;

  event_r: record
    valid: boolean;
    stream: stream_t;
    slot: slot_t;
  end;

  read_r: record
    group: group_t;
  end;

  write_r: record
    stream: stream_t;
    group: group_t;
  end;

  lane_r: record
    release: array[stream_t] of event_r;
    store_slot: array[stream_t] of array[store_slot_t] of slot_t;
    store_count: array[stream_t] of 0..STORE_SLOTS;
    store_ready: array[stream_t] of boolean;
    taken: array[stream_t] of group_count_t;
    given: array[stream_t] of group_count_t;
    load_free: event_r;
    store_done: event_r;
  end;

var
  scenario: scenario_t;
  memory: array[cell_t] of value_t;
  reference: array[cell_t] of value_t;
  stream: array[stream_t] of stream_r;
  load_owner: array[load_slot_t] of stream_or_none_t;
  store_owner: array[store_slot_t] of stream_or_none_t;
  store_turn: stream_t;
  read_turn: stream_t;
  entry: array[entry_t] of entry_r;
  youngest: array[stream_t] of entry_or_none_t;

  read_queue: array[stream_t] of array[read_index_t] of read_r;
  read_count: array[stream_t] of read_count_t;
  writes: array[write_index_t] of write_r;
  write_count: write_count_t;

  arrived: event_r;
  load_hold: array[load_slot_t] of boolean;
  written: array[load_slot_t] of boolean;
  release: event_r;
  freed: array[load_slot_t] of array[lane_t] of boolean;
  store_alloc: event_r;
  store_hold: array[store_slot_t] of array[lane_t] of boolean;
  lane: array[lane_t] of lane_r;

-- Scenario set-up

procedure set_stream(s: stream_t; k: kind_t; b: cell_t; p: span_t; n: 1..GROUPS; u: use_t; partner: stream_or_none_t);
begin
  stream[s].kind := k;
  stream[s].base := b;
  stream[s].span := p;
  stream[s].groups := n;
  stream[s].use := u;
  stream[s].partner := partner;
  if u = FREE then
    undefine stream[s].partner;
  end;
  stream[s].started := false;
  stream[s].active := false;
  stream[s].refused := false;
  stream[s].released := 0;
  undefine stream[s].expect;
  for t: stream_t do
    stream[s].older[t] := false;
  end;
  for g: group_t do
    stream[s].group[g].state := G_WAIT;
    undefine stream[s].group[g].slot;
    undefine stream[s].group[g].entry;
  end;
end;

-- A stream number that the scenario leaves idle
procedure set_idle(s: stream_t);
begin
  set_stream(s, LOAD, 0, 1, 1, FREE, NONE);
  undefine stream[s].kind;
  undefine stream[s].base;
  undefine stream[s].span;
  undefine stream[s].groups;
  undefine stream[s].use;
  stream[s].started := true;
  for g: group_t do
    stream[s].group[g].state := G_DONE;
  end;
end;

-- Geometry

function first_cell(s: stream_t; g: group_t): cell_t;
begin
  return stream[s].base + g * stream[s].span;
end;

function last_cell(s: stream_t; g: group_t): cell_t;
begin
  if stream[s].span = 0 then
    return stream[s].base;
  end;
  return stream[s].base + (g + 1) * stream[s].span - 1;
end;

function stream_last(s: stream_t): cell_t;
begin
  return last_cell(s, stream[s].groups - 1);
end;

function crosses(s: stream_t; g: group_t; first: cell_t; last: cell_t): boolean;
begin
  return first_cell(s, g) <= last & first <= last_cell(s, g);
end;

function token(s: stream_t; g: group_t): value_t;
begin
  return 1 + s * GROUPS + g;
end;

function is_group(s: stream_t; g: group_t): boolean;
begin
  return !isundefined(stream[s].groups) & g < stream[s].groups;
end;

function both_loads(s: stream_t; t: stream_t): boolean;
begin
  return stream[s].kind = LOAD & stream[t].kind = LOAD;
end;

-- Ordering: a group waits on every older stream's pending group or table entry that overlaps it

function pending(t: stream_t; h: group_t): boolean;
begin
  if FAULT = 1 | !is_group(t, h) then
    return false;
  end;
  switch stream[t].group[h].state
  case G_WAIT, G_ALLOC:
    return true;
  case G_HELD:
    return stream[t].kind = STORE;
  else
    return false;
  end;
end;

function blocked(s: stream_t; g: group_t): boolean;
var first: cell_t;
var last: cell_t;
begin
  first := first_cell(s, g);
  last := last_cell(s, g);
  for t: stream_t do
    if t != s & stream[t].active & stream[s].older[t] & !both_loads(s, t) then
      for h: group_t do
        if pending(t, h) then
          if crosses(t, h, first, last) then
            return true;
          end;
        end;
      end;
      for e: entry_t do
        if entry[e].valid then
          if entry[e].stream = t & entry[e].first <= last & first <= entry[e].last then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

-- The stream's youngest entry takes the group when it is adjacent and not full
function can_merge(s: stream_t; g: group_t): boolean;
var e: entry_t;
begin
  if youngest[s] = TAG_ENTRIES then
    return false;
  end;
  e := youngest[s];
  return entry[e].last + 1 = first_cell(s, g) & entry[e].count < MERGE_GROUPS;
end;

function free_entry(): entry_or_none_t;
begin
  for e: entry_t do
    if !entry[e].valid then
      return e;
    end;
  end;
  return TAG_ENTRIES;
end;

function can_enter(s: stream_t; g: group_t): boolean;
begin
  return !blocked(s, g) & (can_merge(s, g) | free_entry() < TAG_ENTRIES);
end;

procedure enter_table(s: stream_t; g: group_t);
var e: entry_t;
begin
  if can_merge(s, g) then
    e := youngest[s];
    entry[e].last := last_cell(s, g);
    entry[e].count := entry[e].count + 1;
  else
    e := free_entry();
    entry[e].valid := true;
    entry[e].stream := s;
    entry[e].first := first_cell(s, g);
    entry[e].last := last_cell(s, g);
    entry[e].count := 1;
    youngest[s] := e;
  end;
  stream[s].group[g].entry := e;
end;

procedure leave_table(s: stream_t; g: group_t);
var e: entry_t;
begin
  e := stream[s].group[g].entry;
  undefine stream[s].group[g].entry;
  entry[e].count := entry[e].count - 1;
  if entry[e].count = 0 then
    entry[e].valid := false;
    undefine entry[e].stream;
    undefine entry[e].first;
    undefine entry[e].last;
    if youngest[s] = e then
      youngest[s] := TAG_ENTRIES;
    end;
  end;
end;

-- Group lookup

function first_in(s: stream_t; state: group_state_t): group_count_t;
begin
  for g: group_t do
    if is_group(s, g) & stream[s].group[g].state = state then
      return g;
    end;
  end;
  return GROUPS;
end;

function all_done(s: stream_t): boolean;
begin
  for g: group_t do
    if is_group(s, g) & stream[s].group[g].state != G_DONE then
      return false;
    end;
  end;
  return true;
end;

-- Slot pools with a reservation for each other stream number that holds too few

function reserves(t: stream_t; k: kind_t): boolean;
begin
  return RESERVE_IDLE_STREAMS | (stream[t].active & stream[t].kind = k);
end;

function load_held(t: stream_t): 0..LOAD_SLOTS;
var n: 0..LOAD_SLOTS;
begin
  n := 0;
  for q: load_slot_t do
    if load_owner[q] = t then
      n := n + 1;
    end;
  end;
  return n;
end;

function store_held(t: stream_t): 0..STORE_SLOTS;
var n: 0..STORE_SLOTS;
begin
  n := 0;
  for q: store_slot_t do
    if store_owner[q] = t then
      n := n + 1;
    end;
  end;
  return n;
end;

function load_slot_for(s: stream_t): 0..LOAD_SLOTS;
var free: 0..LOAD_SLOTS;
var reserve: 0..LOAD_SLOTS * STREAMS;
var first: 0..LOAD_SLOTS;
begin
  free := 0;
  first := LOAD_SLOTS;
  for q: load_slot_t do
    if load_owner[q] = NONE then
      free := free + 1;
      if first = LOAD_SLOTS then
        first := q;
      end;
    end;
  end;
  reserve := 0;
  for t: stream_t do
    if t != s & reserves(t, LOAD) & load_held(t) < LOAD_RESERVE & FAULT != 2 then
      reserve := reserve + LOAD_RESERVE - load_held(t);
    end;
  end;
  if free > reserve then
    return first;
  end;
  return LOAD_SLOTS;
end;

function store_slot_for(s: stream_t): 0..STORE_SLOTS;
var free: 0..STORE_SLOTS;
var reserve: 0..STREAMS;
var first: 0..STORE_SLOTS;
begin
  free := 0;
  first := STORE_SLOTS;
  for q: store_slot_t do
    if store_owner[q] = NONE then
      free := free + 1;
      if first = STORE_SLOTS then
        first := q;
      end;
    end;
  end;
  reserve := 0;
  for t: stream_t do
    if t != s & reserves(t, STORE) & store_held(t) = 0 then
      reserve := reserve + 1;
    end;
  end;
  if free > reserve then
    return first;
  end;
  return STORE_SLOTS;
end;

-- Read issue: the one line of the next allocated group, which enters the table with it

function read_group(s: stream_t): group_count_t;
var g: group_count_t;
begin
  if !stream[s].active | stream[s].kind != LOAD | read_count[s] = READS then
    return GROUPS;
  end;
  g := first_in(s, G_ALLOC);
  if g < GROUPS then
    if can_enter(s, g) then
      return g;
    end;
  end;
  return GROUPS;
end;

-- Lanes: what each lane may do this cycle under its program

function lane_may_take(l: lane_t; s: stream_t): boolean;
var t: stream_t;
var k: group_count_t;
begin
  if !stream[s].active | stream[s].kind != LOAD | !lane[l].release[s].valid then
    return false;
  end;

  -- the lane turns word k into word k of every store fed from this load, started or not
  k := lane[l].taken[s];
  for x: stream_t do
    if is_group(x, 0) & stream[x].kind = STORE & stream[x].use = FEEDS & !stream[x].refused then
      if stream[x].partner = s & k < stream[x].groups & k >= lane[l].given[x] + HOLD_WORDS then
        return false;
      end;
    end;
  end;
  if stream[s].use = FREE then
    return true;
  end;

  -- a refused or finished partner no longer holds the lanes back
  t := stream[s].partner;
  if stream[s].use = AFTER then
    return lane[l].taken[t] = stream[t].groups;
  end;
  if !stream[t].active then
    return stream[t].started;
  end;
  return lane[l].taken[s] <= lane[l].taken[t];
end;

function lane_may_give(l: lane_t; s: stream_t): boolean;
var t: stream_t;
begin
  if !stream[s].active | stream[s].kind != STORE | !lane[l].store_ready[s] then
    return false;
  end;
  switch stream[s].use
  case FEEDS:
    t := stream[s].partner;
    return lane[l].taken[t] > lane[l].given[s];
  case REDUCED:
    t := stream[s].partner;
    return lane[l].taken[t] = stream[t].groups;
  case AFTER:
    t := stream[s].partner;
    return lane[l].given[t] = stream[t].groups;
  else
    return true;
  end;
end;

-- Streams that a lane could serve on its load and store ports; a preference only matters with two
function lane_choices(l: lane_t): 0..STREAMS;
var loads: 0..STREAMS;
var stores: 0..STREAMS;
begin
  loads := 0;
  stores := 0;
  for s: stream_t do
    if lane[l].release[s].valid then
      loads := loads + 1;
    end;
    if lane[l].store_ready[s] then
      stores := stores + 1;
    end;
  end;
  if loads > stores then
    return loads;
  end;
  return stores;
end;

-- Start of a stream: ages, the program-order reference, and CODE 6

-- Footprint of an older stream: a load's groups not yet arrived, a store's not yet written
function footprint_start(t: stream_t): group_count_t;
begin
  for h: group_t do
    if is_group(t, h) then
      switch stream[t].group[h].state
      case G_WAIT, G_ALLOC, G_TABLE:
        return h;
      case G_ARRIVED, G_HELD, G_RELEASED, G_DRAINED:
        if stream[t].kind = STORE then
          return h;
        end;
      end;
    end;
  end;
  return GROUPS;
end;

-- The first group of a load that some lane has not yet taken
function lanes_place(t: stream_t): group_count_t;
begin
  for h: group_t do
    if is_group(t, h) & stream[t].group[h].state != G_DONE then
      return h;
    end;
  end;
  return GROUPS;
end;

-- Refusal of a store start against an older load
function refused_by_load(s: stream_t; t: stream_t): boolean;
var next: group_count_t;
var point: group_count_t;
begin
  next := footprint_start(t);
  if next = GROUPS then
    return false;
  end;
  if stream[s].base > stream_last(t) | stream_last(s) < first_cell(t, next) then
    return false;
  end;
  if stream[t].span = 0 then
    return REFUSE_STRIDE_ZERO;
  end;
  if stream[s].span > stream[t].span & REFUSE_WIDER_STORE then
    return true;
  end;

  -- step the point back from the read port to the lanes, which feed the store
  point := next;
  if LOAD_POINT_AT_LANES then
    point := lanes_place(t);
  end;
  return stream[s].base > first_cell(t, point) + AHEAD_LIMIT * stream[t].span;
end;

-- Refusal against an older store's groups that are not yet written
function refused_by_store(s: stream_t; t: stream_t): boolean;
var next: group_count_t;
begin
  next := footprint_start(t);
  if !CHECK_OLDER_STORES | next = GROUPS then
    return false;
  end;
  if stream[s].base > stream_last(t) | stream_last(s) < first_cell(t, next) then
    return false;
  end;
  if stream[s].span > stream[t].span & REFUSE_WIDER_STORE then
    return true;
  end;
  return stream[s].base > first_cell(t, next);
end;

procedure start_stream(s: stream_t);
begin
  stream[s].started := true;
  if stream[s].kind = STORE then
    for t: stream_t do
      if t != s & stream[t].active then
        if stream[t].kind = LOAD then
          if refused_by_load(s, t) then
            stream[s].refused := true;
          end;
        elsif refused_by_store(s, t) then
          stream[s].refused := true;
        end;
      end;
    end;
  end;
  if stream[s].refused then
    return;
  end;

  stream[s].active := true;
  for t: stream_t do
    stream[s].older[t] := t != s & stream[t].active;
    stream[t].older[s] := false;
  end;
  for g: group_t do
    if is_group(s, g) then
      for i: span_index_t do
        if first_cell(s, g) + i <= last_cell(s, g) then
          if stream[s].kind = LOAD then
            stream[s].expect[g][i] := reference[first_cell(s, g) + i];
          else
            reference[first_cell(s, g) + i] := token(s, g);
          end;
        end;
      end;
    end;
  end;
end;

procedure finish_stream(s: stream_t);
begin
  stream[s].active := false;
  undefine stream[s].expect;
  for t: stream_t do
    stream[s].older[t] := false;
    stream[t].older[s] := false;
  end;
  for g: group_t do
    stream[s].group[g].state := G_DONE;
  end;
  youngest[s] := TAG_ENTRIES;
  for l: lane_t do
    undefine lane[l].release[s].stream;
    undefine lane[l].release[s].slot;
    lane[l].release[s].valid := false;
  end;
end;

procedure clear_event(var e: event_r);
begin
  e.valid := false;
  undefine e.stream;
  undefine e.slot;
end;

procedure set_event(var e: event_r; s: stream_t; q: slot_t);
begin
  e.valid := true;
  e.stream := s;
  e.slot := q;
end;

function group_in_slot(s: stream_t; q: slot_t; state: group_state_t): group_count_t;
begin
  for g: group_t do
    if is_group(s, g) & stream[s].group[g].state = state & !isundefined(stream[s].group[g].slot) then
      if stream[s].group[g].slot = q then
        return g;
      end;
    end;
  end;
  return GROUPS;
end;

ruleset sc: scenario_t do
  startstate "scenario"
  begin
    scenario := sc;
    for a: cell_t do
      memory[a] := 0;
      reference[a] := 0;
    end;
    for s: stream_t do
      set_idle(s);
    end;

    -- stream numbers start in order, so a lower number is the older stream
    switch sc
    case IN_PLACE:
      set_stream(0, LOAD, 0, 1, 4, FREE, NONE);
      set_stream(1, STORE, 0, 1, 4, FEEDS, 0);
    case BELOW:
      set_stream(0, LOAD, 1, 1, 4, FREE, NONE);
      set_stream(1, STORE, 0, 1, 4, FEEDS, 0);
    case COPY_UP:
      set_stream(0, LOAD, 0, 1, 4, FREE, NONE);
      set_stream(1, STORE, 1, 1, 4, FEEDS, 0);
    case COPY_FAR:
      set_stream(0, LOAD, 0, 1, 4, FREE, NONE);
      set_stream(1, STORE, 2, 1, 4, FEEDS, 0);
    case HALF_STRIDE:
      set_stream(0, LOAD, 0, 2, 3, FREE, NONE);
      set_stream(1, STORE, 2, 1, 3, FEEDS, 0);
    case REDUCTION:
      set_stream(0, STORE, 4, 1, 1, REDUCED, 1);
      set_stream(1, LOAD, 0, 1, 4, FREE, NONE);
    case TWO_STORES:
      set_stream(0, STORE, 0, 1, 4, FREE, NONE);
      set_stream(1, STORE, 1, 1, 4, FREE, NONE);
    case TWO_LOADS:
      set_stream(0, LOAD, 0, 1, 4, PAIRED, 1);
      set_stream(1, LOAD, 1, 1, 4, PAIRED, 0);
    case STORE_THEN_LOAD:
      set_stream(0, STORE, 0, 1, 4, FREE, NONE);
      set_stream(1, LOAD, 1, 1, 4, FREE, NONE);
    case LOAD_THEN_STORE:
      set_stream(0, LOAD, 1, 1, 4, FREE, NONE);
      set_stream(1, STORE, 0, 1, 4, FREE, NONE);
    case LOADS_REVERSED:
      set_stream(0, LOAD, 0, 1, 4, AFTER, 1);
      set_stream(1, LOAD, 1, 1, 4, FREE, NONE);
    case STORES_REVERSED:
      set_stream(0, STORE, 0, 1, 4, AFTER, 1);
      set_stream(1, STORE, 4, 1, 2, FREE, NONE);
    case STORE_BEHIND_STORE:
      set_stream(0, LOAD, 0, 1, 5, FREE, NONE);
      set_stream(1, STORE, 4, 1, 2, FEEDS, 0);
      set_stream(2, STORE, 4, 1, 4, FEEDS, 0);
    case STRIDE_ZERO:
      set_stream(0, LOAD, 0, 0, 6, FREE, NONE);
      set_stream(1, STORE, 0, 1, 5, FEEDS, 0);
    case WIDER_STORE:
      set_stream(0, LOAD, 0, 1, 7, FREE, NONE);
      set_stream(1, STORE, 3, 2, 6, FEEDS, 0);
    case STORE_AHEAD_OF_STORE:
      set_stream(0, LOAD, 3, 1, 5, FREE, NONE);
      set_stream(1, STORE, 0, 1, 5, FEEDS, 0);
      set_stream(2, STORE, 4, 1, 4, FEEDS, 0);
    end;

    for q: load_slot_t do
      load_owner[q] := NONE;
      load_hold[q] := false;
      written[q] := false;
      for l: lane_t do
        freed[q][l] := false;
      end;
    end;
    for q: store_slot_t do
      store_owner[q] := NONE;
      for l: lane_t do
        store_hold[q][l] := false;
      end;
    end;
    store_turn := 0;
    read_turn := 0;
    for e: entry_t do
      entry[e].valid := false;
      undefine entry[e].stream;
      undefine entry[e].first;
      undefine entry[e].last;
      entry[e].count := 0;
    end;
    for s: stream_t do
      youngest[s] := TAG_ENTRIES;
      read_count[s] := 0;
      undefine read_queue[s];
    end;
    write_count := 0;
    undefine writes;
    clear_event(arrived);
    clear_event(release);
    clear_event(store_alloc);
    for l: lane_t do
      for s: stream_t do
        clear_event(lane[l].release[s]);
        undefine lane[l].store_slot[s];
        lane[l].store_count[s] := 0;
        lane[l].store_ready[s] := false;
        lane[l].taken[s] := 0;
        lane[l].given[s] := 0;
      end;
      clear_event(lane[l].load_free);
      clear_event(lane[l].store_done);
    end;

    -- the first stream starts at once, the others in any later cycles
    start_stream(0);
  end;
end;

-- Choices made at one edge, all from the registers before it

function next_to_start(): stream_or_none_t;
begin
  for s: stream_t do
    if !stream[s].started then
      return s;
    end;
  end;
  return NONE;
end;

function next_unreleased(s: stream_t): group_count_t;
begin
  for h: group_t do
    if is_group(s, h) & stream[s].group[h].state != G_DONE & stream[s].group[h].state != G_RELEASED then
      return h;
    end;
  end;
  return GROUPS;
end;

function select_load(): stream_or_none_t;
var g: group_count_t;
begin
  for s: stream_t do
    if stream[s].active & stream[s].kind = LOAD & stream[s].released < RELEASE_WINDOW then
      g := next_unreleased(s);
      if g < GROUPS then
        if stream[s].group[g].state = G_HELD then
          if load_hold[stream[s].group[g].slot] then
            return s;
          end;
        elsif FAULT = 3 & stream[s].group[g].state != G_WAIT & stream[s].group[g].state != G_ALLOC then
          return s;
        end;
      end;
    end;
  end;
  return NONE;
end;

function store_head(s: stream_t): group_count_t;
var g: group_count_t;
begin
  if !stream[s].active | stream[s].kind != STORE then
    return GROUPS;
  end;
  g := first_in(s, G_HELD);
  if g < GROUPS then
    if g = 0 | stream[s].group[g - 1].state = G_TABLE | stream[s].group[g - 1].state = G_DRAINED | stream[s].group[g - 1].state = G_DONE then
      if can_enter(s, g) then
        return g;
      end;
    end;
  end;
  return GROUPS;
end;

function drain_stream(): stream_or_none_t;
begin
  if write_count = WRITES then
    return NONE;
  end;
  for s: stream_t do
    if stream[s].active & stream[s].kind = STORE & first_in(s, G_TABLE) < GROUPS then
      return s;
    end;
  end;
  return NONE;
end;

-- Load slots go to the oldest stream, store slots turn by turn
function load_alloc_stream(): stream_or_none_t;
begin
  for s: stream_t do
    if stream[s].active & stream[s].kind = LOAD & first_in(s, G_WAIT) < GROUPS then
      if load_slot_for(s) < LOAD_SLOTS then
        return s;
      end;
    end;
  end;
  return NONE;
end;

function store_alloc_stream(): stream_or_none_t;
var s: stream_t;
begin
  for k: stream_t do
    s := (store_turn + k) % STREAMS;
    if stream[s].active & stream[s].kind = STORE & first_in(s, G_WAIT) < GROUPS then
      if store_slot_for(s) < STORE_SLOTS then
        return s;
      end;
    end;
  end;
  return NONE;
end;

-- The read port serves the load streams turn by turn
function read_stream(): stream_or_none_t;
var s: stream_t;
begin
  for k: stream_t do
    s := (read_turn + k) % STREAMS;
    if read_group(s) < GROUPS then
      return s;
    end;
  end;
  return NONE;
end;

-- One clock edge. Inputs: the stream whose read response returns, the write
-- that is acknowledged, each lane's stall (0) or stream preference, and
-- whether the next stream starts. Every choice is made from the registers
-- before the edge, so no update reaches another unit in the same cycle.

ruleset response: stream_or_none_t; ack: 0..WRITES; go0: 0..STREAMS; go1: 0..STREAMS; start: boolean do
  rule "cycle"
    (response = NONE | read_count[response] > 0) &
    (ack = WRITES | ack < write_count) &
    (!start | next_to_start() != NONE) &
    (LANES > 1 | go1 = 0) &
    (go0 <= 1 | lane_choices(0) > 1) &
    (go1 <= 1 | lane_choices(LANES - 1) > 1)
  ==>
  var s: stream_t;
  var g: group_count_t;
  var q: slot_t;
  var go: 0..STREAMS;
  var all: boolean;
  var w: write_r;
  var read_pick: stream_or_none_t;
  var read_target: group_count_t;
  var load_pick: stream_or_none_t;
  var store_pick: stream_or_none_t;
  var drain_pick: stream_or_none_t;
  var entering: array[stream_t] of group_count_t;
  var old_arrived: event_r;
  var old_release: event_r;
  var old_store_alloc: event_r;
  var old_lane: array[lane_t] of lane_r;
  var select: stream_or_none_t;
  begin
    -- decide
    read_pick := read_stream();
    read_target := GROUPS;
    if read_pick != NONE then
      read_target := read_group(read_pick);
    end;
    load_pick := load_alloc_stream();
    store_pick := store_alloc_stream();
    drain_pick := drain_stream();
    select := select_load();
    for r: stream_t do
      entering[r] := store_head(r);
    end;
    old_arrived := arrived;
    old_release := release;
    old_store_alloc := store_alloc;
    old_lane := lane;
    clear_event(arrived);
    clear_event(release);
    clear_event(store_alloc);

    -- store groups enter the table at their stream's head, then the read issue
    for r: stream_t do
      g := entering[r];
      if g < GROUPS then
        if can_enter(r, g) then
          enter_table(r, g);
          stream[r].group[g].state := G_TABLE;
        end;
      end;
    end;
    if read_target < GROUPS then
      s := read_pick;
      g := read_target;
      if can_enter(s, g) then
        enter_table(s, g);
        stream[s].group[g].state := G_TABLE;
        read_queue[s][read_count[s]].group := g;
        read_count[s] := read_count[s] + 1;
        read_turn := (s + 1) % STREAMS;
      end;
    end;

    -- allocate one load slot and one store slot
    if load_pick != NONE then
      s := load_pick;
      g := first_in(s, G_WAIT);
      q := load_slot_for(s);
      load_owner[q] := s;
      stream[s].group[g].slot := q;
      stream[s].group[g].state := G_ALLOC;
    end;
    if store_pick != NONE then
      s := store_pick;
      g := first_in(s, G_WAIT);
      q := store_slot_for(s);
      store_owner[q] := s;
      stream[s].group[g].slot := LOAD_SLOTS + q;
      stream[s].group[g].state := G_ALLOC;
      set_event(store_alloc, s, LOAD_SLOTS + q);
      store_turn := (s + 1) % STREAMS;
    end;

    -- drain one line, oldest stream first; the memory takes it at once
    if drain_pick != NONE then
      s := drain_pick;
      g := first_in(s, G_TABLE);
      stream[s].group[g].state := G_DRAINED;
      writes[write_count].stream := s;
      writes[write_count].group := g;
      write_count := write_count + 1;
    end;

    -- release the oldest held group that is next in its stream, within the release window
    if select != NONE then
      s := select;
      g := next_unreleased(s);
      q := stream[s].group[g].slot;
      set_event(release, s, q);
      load_hold[q] := false;
      stream[s].group[g].state := G_RELEASED;
      stream[s].released := stream[s].released + 1;
    end;

    -- read port: the stream's oldest request returns, read from memory now
    if response != NONE then
      s := response;
      g := read_queue[s][0].group;
      for j: read_index_t do
        if j + 1 < read_count[s] then
          read_queue[s][j] := read_queue[s][j + 1];
        end;
      end;
      undefine read_queue[s][read_count[s] - 1];
      read_count[s] := read_count[s] - 1;
      assert stream[s].group[g].state = G_TABLE | stream[s].group[g].state = G_RELEASED "read response for a group that is not in the table";
      for i: span_index_t do
        if first_cell(s, g) + i <= last_cell(s, g) then
          assert memory[first_cell(s, g) + i] = stream[s].expect[g][i] "load data differs from program order";
        end;
      end;
      if stream[s].group[g].state = G_TABLE then
        stream[s].group[g].state := G_ARRIVED;
      end;
      leave_table(s, g);
      set_event(arrived, s, stream[s].group[g].slot);
    end;

    -- lanes write the line, and the all-lanes-hold vector is set with it
    if old_arrived.valid then
      s := old_arrived.stream;
      q := old_arrived.slot;
      written[q] := true;
      load_hold[q] := true;
      g := group_in_slot(s, q, G_ARRIVED);
      if g < GROUPS then
        stream[s].group[g].state := G_HELD;
      end;
    end;

    -- write response: the memory performs the write now
    if ack < WRITES then
      w := writes[ack];
      for j: write_index_t do
        if j >= ack & j + 1 < write_count then
          writes[j] := writes[j + 1];
        end;
      end;
      undefine writes[write_count - 1];
      write_count := write_count - 1;
      s := w.stream;
      g := w.group;
      assert stream[s].group[g].state = G_DRAINED "write response for a group with no write";
      for i: span_index_t do
        if first_cell(s, g) + i <= last_cell(s, g) then
          memory[first_cell(s, g) + i] := token(s, g);
        end;
      end;
      q := stream[s].group[g].slot;
      stream[s].group[g].state := G_DONE;
      undefine stream[s].group[g].slot;
      leave_table(s, g);
      store_owner[q - LOAD_SLOTS] := NONE;
      for m: lane_t do
        store_hold[q - LOAD_SLOTS][m] := false;
      end;
      if all_done(s) then
        finish_stream(s);
      end;
    end;

    -- lanes store and chain under their program, from last edge's registers
    for l: lane_t do
      clear_event(lane[l].load_free);
      clear_event(lane[l].store_done);
      go := go0;
      if l = 1 then
        go := go1;
      end;
      if go > 0 then
        for i: stream_t do
          s := (go - 1 + i) % STREAMS;
          if !lane[l].store_done.valid & old_lane[l].store_ready[s] & lane_may_give(l, s) then
            set_event(lane[l].store_done, s, lane[l].store_slot[s][0]);
            for j: store_slot_t do
              if j + 1 < lane[l].store_count[s] then
                lane[l].store_slot[s][j] := lane[l].store_slot[s][j + 1];
              end;
            end;
            undefine lane[l].store_slot[s][lane[l].store_count[s] - 1];
            lane[l].store_count[s] := lane[l].store_count[s] - 1;
            lane[l].given[s] := lane[l].given[s] + 1;
          end;
        end;
        for i: stream_t do
          s := (go - 1 + i) % STREAMS;
          if !lane[l].load_free.valid & old_lane[l].release[s].valid & lane_may_take(l, s) then
            set_event(lane[l].load_free, s, old_lane[l].release[s].slot);
            clear_event(lane[l].release[s]);
            lane[l].taken[s] := lane[l].taken[s] + 1;
          end;
        end;
      end;
    end;

    -- the release register and the store allocation reach every lane
    for l: lane_t do
      if old_release.valid then
        assert !lane[l].release[old_release.stream].valid "release queue of a lane overflows";
        assert written[old_release.slot] "release reaches a lane before the group is written";
        set_event(lane[l].release[old_release.stream], old_release.stream, old_release.slot);
      end;
      if old_store_alloc.valid then
        s := old_store_alloc.stream;
        lane[l].store_slot[s][lane[l].store_count[s]] := old_store_alloc.slot;
        lane[l].store_count[s] := lane[l].store_count[s] + 1;
      end;
      for r: stream_t do
        lane[l].store_ready[r] := lane[l].store_count[r] > 0;
      end;
    end;

    -- free a load slot once every lane has chained its word
    for l: lane_t do
      if old_lane[l].load_free.valid then
        q := old_lane[l].load_free.slot;
        freed[q][l] := true;
        all := true;
        for m: lane_t do
          all := all & freed[q][m];
        end;
        if all then
          s := old_lane[l].load_free.stream;
          g := group_in_slot(s, q, G_RELEASED);
          assert g < GROUPS "slot freed that holds no released group";
          stream[s].group[g].state := G_DONE;
          undefine stream[s].group[g].slot;
          stream[s].released := stream[s].released - 1;
          load_owner[q] := NONE;
          written[q] := false;
          for m: lane_t do
            freed[q][m] := false;
          end;
          if all_done(s) then
            finish_stream(s);
          end;
        end;
      end;
    end;

    -- the lanes' store words set the hold bits
    for l: lane_t do
      if old_lane[l].store_done.valid then
        q := old_lane[l].store_done.slot;
        store_hold[q - LOAD_SLOTS][l] := true;
        all := true;
        for m: lane_t do
          all := all & store_hold[q - LOAD_SLOTS][m];
        end;
        if all then
          s := old_lane[l].store_done.stream;
          g := group_in_slot(s, q, G_ALLOC);
          assert g < GROUPS "store words for a slot with no waiting group";
          stream[s].group[g].state := G_HELD;
        end;
      end;
    end;

    if start then
      start_stream(next_to_start());
    end;
  end;
end;

-- Slot bookkeeping for the checks

function groups_in_slots(s: stream_t): 0..GROUPS;
var n: 0..GROUPS;
begin
  n := 0;
  for g: group_t do
    if !isundefined(stream[s].group[g].slot) then
      n := n + 1;
    end;
  end;
  return n;
end;

function holds_slot(s: stream_t; q: slot_t): boolean;
begin
  for g: group_t do
    if !isundefined(stream[s].group[g].slot) then
      if stream[s].group[g].slot = q then
        return true;
      end;
    end;
  end;
  return false;
end;

function slots_in_use(s: stream_t): 0..LOAD_SLOTS + STORE_SLOTS;
var n: 0..LOAD_SLOTS + STORE_SLOTS;
begin
  n := 0;
  for q: load_slot_t do
    if load_owner[q] = s & holds_slot(s, q) then
      n := n + 1;
    end;
  end;
  for q: store_slot_t do
    if store_owner[q] = s & holds_slot(s, LOAD_SLOTS + q) then
      n := n + 1;
    end;
  end;
  return n;
end;

-- Checks

invariant "a group's slot belongs to its stream"
  forall s: stream_t do forall g: group_t do
    !isundefined(stream[s].group[g].slot) ->
      (stream[s].group[g].slot < LOAD_SLOTS & load_owner[stream[s].group[g].slot] = s) |
      (stream[s].group[g].slot >= LOAD_SLOTS & store_owner[stream[s].group[g].slot - LOAD_SLOTS] = s)
  end end;

invariant "every slot that a stream owns holds exactly one of its groups"
  forall s: stream_t do
    groups_in_slots(s) = load_held(s) + store_held(s) & slots_in_use(s) = load_held(s) + store_held(s)
  end;

invariant "entries of two streams overlap only when both load"
  forall e: entry_t do forall f: entry_t do
    (e != f & entry[e].valid & entry[f].valid & entry[e].stream != entry[f].stream &
     !both_loads(entry[e].stream, entry[f].stream)) ->
      (entry[e].last < entry[f].first | entry[f].last < entry[e].first)
  end end;

invariant "release window"
  forall s: stream_t do stream[s].released <= RELEASE_WINDOW end;

invariant "memory holds the program-order result at the end"
  (forall s: stream_t do stream[s].started & !stream[s].active end) ->
    forall a: cell_t do memory[a] = reference[a] end;

liveness "every stream finishes"
  forall s: stream_t do stream[s].started & !stream[s].active end;
