-- Mask cache fill messages

const
  -- faults
  NO_FAULT : 0;
  INVALID_MATCH_HITS : 1;
  VICTIM_ALWAYS_LRU : 2;
  VICTIM_IGNORES_QUEUE : 3;
  HIT_PASSES_QUEUE : 4;
  ECO_WRITES_ONLY_WHEN_FULL : 5;
  ECO_NO_WAIT_BOUND : 6;
  RETURN_TO_NEWEST : 7;

  -- revision and fault under test (make model rewrites these two lines)
  ECO : false;
  FAULT : NO_FAULT;

  SETS : 2;
  WAYS : 2;
  TILES : 5;
  SET0_TILES : 3;
  TRACKERS : 3;
  QUEUE_DEPTH : 3;
  STAGING : 2;
  WAIT_LIMIT : 4;

type
  tile_t : 0..TILES-1;
  set_t : 0..SETS-1;
  way_t : 0..WAYS-1;
  queue_index_t : 0..QUEUE_DEPTH-1;
  queue_count_t : 0..QUEUE_DEPTH;
  tracker_index_t : 0..TRACKERS-1;
  tracker_count_t : 0..TRACKERS;
  staging_index_t : 0..STAGING-1;
  staging_count_t : 0..STAGING;
  wait_t : 0..WAIT_LIMIT+1;

  -- a lookup in the wait queue, and its place among lookups in flight
  waiter_t : record
    tile : tile_t;
    way : way_t;
    older : queue_count_t;
  end;

  -- one fill tracker: the tile asked for and the line it will fill
  fill_t : record
    tile : tile_t;
    way : way_t;
  end;

  decision_t : enum { STALL, READ_NOW, QUEUE_HIT, QUEUE_MISS };

var
  -- tag SRAM and line state
  tag : array [set_t] of array [way_t] of tile_t;
  valid : array [set_t] of array [way_t] of boolean;
  pending : array [set_t] of array [way_t] of boolean;
  lru : array [set_t] of way_t;
  bank : array [set_t] of array [way_t] of tile_t;

  -- wait queue, oldest first
  queue : array [queue_index_t] of waiter_t;
  queue_count : queue_count_t;

  -- fill trackers in request order; the first `returned` are in staging
  tracker : array [tracker_index_t] of fill_t;
  tracker_count : tracker_count_t;
  loaded : tracker_count_t;
  returned : tracker_count_t;

  -- fill request port
  fill_req_valid : boolean;
  fill_req_tile : tile_t;

  -- texture L1, which answers in request order
  l1_queue : array [tracker_index_t] of tile_t;
  l1_count : tracker_count_t;

  -- fill return port
  fill_rsp_valid : boolean;
  fill_rsp_data : tile_t;

  -- fill staging, oldest first
  staging_data : array [staging_index_t] of tile_t;
  staging_wait : array [staging_index_t] of wait_t;

function set_of(t : tile_t) : set_t;
begin
  if t < SET0_TILES then
    return 0;
  end;
  return 1;
end;

function other(w : way_t) : way_t;
begin
  return 1 - w;
end;

function live(s : set_t; w : way_t) : boolean;
begin
  return valid[s][w] | pending[s][w];
end;

function queue_names(s : set_t; w : way_t) : boolean;
begin
  for i : queue_index_t do
    if i < queue_count & set_of(queue[i].tile) = s & queue[i].way = w then
      return true;
    end;
  end;
  return false;
end;

function head_ready() : boolean;
begin
  return queue_count > 0 & valid[set_of(queue[0].tile)][queue[0].way];
end;

-- Bank arbitration seen from a read
function reads_allowed() : boolean;
begin
  if returned = 0 then
    return true;
  end;
  if !ECO then
    return false;
  end;
  if FAULT = ECO_NO_WAIT_BOUND then
    return returned < STAGING;
  end;
  return returned < STAGING & staging_wait[0] < WAIT_LIMIT;
end;

-- Bank arbitration seen from a staged fill
function write_allowed() : boolean;
begin
  if returned = 0 then
    return false;
  end;
  if ECO & FAULT = ECO_WRITES_ONLY_WHEN_FULL then
    return returned = STAGING;
  end;
  return true;
end;

function match_way(t : tile_t; var w : way_t) : boolean;
var s : set_t;
begin
  s := set_of(t);
  for i : way_t do
    if tag[s][i] = t & (live(s, i) | FAULT = INVALID_MATCH_HITS) then
      w := i;
      return true;
    end;
  end;
  return false;
end;

function victim_blocked(s : set_t; w : way_t) : boolean;
begin
  if FAULT = VICTIM_ALWAYS_LRU then
    return false;
  end;
  if FAULT = VICTIM_IGNORES_QUEUE then
    return pending[s][w];
  end;
  return pending[s][w] | queue_names(s, w);
end;

function victim(s : set_t; var w : way_t) : boolean;
begin
  if !victim_blocked(s, lru[s]) then
    w := lru[s];
    return true;
  end;
  if FAULT != VICTIM_ALWAYS_LRU & !victim_blocked(s, other(lru[s])) then
    w := other(lru[s]);
    return true;
  end;
  return false;
end;

-- What stage L does with a lookup of tile t
function decide(t : tile_t) : decision_t;
var s : set_t;
var w : way_t;
begin
  s := set_of(t);
  if match_way(t, w) then
    if !valid[s][w] then
      if head_ready() then
        return STALL;
      end;
      if queue_count < QUEUE_DEPTH then return QUEUE_HIT; end;
      return STALL;
    end;
    if queue_count = 0 & reads_allowed() then
      return READ_NOW;
    end;
    if FAULT = HIT_PASSES_QUEUE & reads_allowed() then
      return READ_NOW;
    end;
    if queue_count > 0 & head_ready() then
      return STALL;
    end;
    if queue_count < QUEUE_DEPTH then return QUEUE_HIT; end;
    return STALL;
  end;
  if !victim(s, w) | tracker_count = TRACKERS | queue_count = QUEUE_DEPTH then
    return STALL;
  end;
  return QUEUE_MISS;
end;

procedure age_staging();
begin
  for i : staging_index_t do
    if i < returned & staging_wait[i] < WAIT_LIMIT + 1 then
      staging_wait[i] := staging_wait[i] + 1;
    end;
  end;
end;

-- Check what a bank read returns, then pass the staged fills
procedure bank_read(t : tile_t; w : way_t; older : queue_count_t);
var s : set_t;
begin
  s := set_of(t);
  if older != 0 then
    error "order: a lookup reads the banks ahead of an older one";
  end;
  if !valid[s][w] | tag[s][w] != t then
    error "data: a read names a line that does not hold its tile";
  end;
  if isundefined(bank[s][w]) then
    error "data: a read returns a line never written";
  end;
  if bank[s][w] != t then
    error "data: a read returns another tile's masks";
  end;
  age_staging();
end;

procedure enqueue(t : tile_t; w : way_t);
begin
  queue[queue_count].tile := t;
  queue[queue_count].way := w;
  queue[queue_count].older := queue_count;
  queue_count := queue_count + 1;
end;

procedure dequeue();
begin
  for i : queue_index_t do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
      queue[i].older := queue[i].older - 1;
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- Allocate the victim line and a tracker
procedure start_fill(t : tile_t; w : way_t);
var s : set_t;
begin
  s := set_of(t);
  if pending[s][w] then
    error "ownership: a line becomes pending for a second fill";
  end;
  tag[s][w] := t;
  valid[s][w] := false;
  pending[s][w] := true;
  undefine bank[s][w];
  tracker[tracker_count].tile := t;
  tracker[tracker_count].way := w;
  tracker_count := tracker_count + 1;
end;

-- Reset: tag SRAM contents unknown, every line invalid
ruleset t00 : 0..SET0_TILES-1; t01 : 0..SET0_TILES-1;
        t10 : SET0_TILES..TILES-1; t11 : SET0_TILES..TILES-1 do
  startstate "reset"
  begin
    tag[0][0] := t00;
    tag[0][1] := t01;
    tag[1][0] := t10;
    tag[1][1] := t11;
    for s : set_t do
      lru[s] := 0;
      for w : way_t do
        valid[s][w] := false;
        pending[s][w] := false;
        undefine bank[s][w];
      end;
    end;
    undefine queue;
    queue_count := 0;
    undefine tracker;
    tracker_count := 0;
    loaded := 0;
    returned := 0;
    fill_req_valid := false;
    undefine fill_req_tile;
    undefine l1_queue;
    l1_count := 0;
    fill_rsp_valid := false;
    undefine fill_rsp_data;
    undefine staging_data;
    undefine staging_wait;
  end;
end;

-- Lookup in stage L
ruleset t : tile_t do
  rule "lookup"
    decide(t) != STALL
  ==>
  var s : set_t;
  var w : way_t;
  var d : decision_t;
  begin
    s := set_of(t);
    d := decide(t);
    switch d
    case READ_NOW:
      if !match_way(t, w) then error "model: hit without a way"; end;
      bank_read(t, w, queue_count);
    case QUEUE_HIT:
      if !match_way(t, w) then error "model: hit without a way"; end;
      enqueue(t, w);
    case QUEUE_MISS:
      if !victim(s, w) then error "model: miss without a victim"; end;
      start_fill(t, w);
      enqueue(t, w);
    end;
    lru[s] := other(w);
  end;
end;

-- Wait queue reads the banks in order
rule "queue read"
  head_ready() & reads_allowed()
==>
begin
  bank_read(queue[0].tile, queue[0].way, queue[0].older);
  dequeue();
end;

-- Oldest unsent tracker loads the fill request register
rule "fill request load"
  !fill_req_valid & loaded < tracker_count
==>
begin
  fill_req_valid := true;
  fill_req_tile := tracker[loaded].tile;
  loaded := loaded + 1;
end;

-- L1 takes the fill request
rule "fill request transfer"
  fill_req_valid
==>
begin
  l1_queue[l1_count] := fill_req_tile;
  l1_count := l1_count + 1;
  fill_req_valid := false;
  undefine fill_req_tile;
end;

-- L1 drives its oldest line
rule "fill return offer"
  l1_count > 0 & !fill_rsp_valid
==>
begin
  fill_rsp_valid := true;
  fill_rsp_data := l1_queue[0];
  for i : tracker_index_t do
    if i + 1 < l1_count then
      l1_queue[i] := l1_queue[i + 1];
    end;
  end;
  l1_count := l1_count - 1;
  undefine l1_queue[l1_count];
end;

-- Staging takes the line while it has room
-- The base revision writes a staged line at the next edge, and a return at
-- that edge lands behind the write, so its staging never holds two lines.
rule "fill return transfer"
  fill_rsp_valid & (returned = 0 | ECO & returned < STAGING)
==>
var owner : tracker_count_t;
var sent : tracker_count_t;
begin
  sent := loaded;
  if fill_req_valid then
    sent := sent - 1;
  end;
  if returned >= sent then
    error "message: a fill return with no fill outstanding";
  end;
  owner := returned;
  if FAULT = RETURN_TO_NEWEST then
    owner := sent - 1;
  end;
  if tracker[owner].tile != fill_rsp_data then
    error "order: a fill return does not answer the oldest request";
  end;
  staging_data[returned] := fill_rsp_data;
  staging_wait[returned] := 0;
  returned := returned + 1;
  fill_rsp_valid := false;
  undefine fill_rsp_data;
end;

-- Oldest staged line is written into the banks
rule "fill write"
  write_allowed()
==>
var s : set_t;
var w : way_t;
begin
  s := set_of(tracker[0].tile);
  w := tracker[0].way;
  if !pending[s][w] | tag[s][w] != tracker[0].tile then
    error "ownership: a fill writes a line that is not pending for it";
  end;
  bank[s][w] := staging_data[0];
  valid[s][w] := true;
  pending[s][w] := false;

  for i : tracker_index_t do
    if i + 1 < tracker_count then
      tracker[i] := tracker[i + 1];
    end;
  end;
  tracker_count := tracker_count - 1;
  undefine tracker[tracker_count];
  loaded := loaded - 1;

  for i : staging_index_t do
    if i + 1 < returned then
      staging_data[i] := staging_data[i + 1];
      staging_wait[i] := staging_wait[i + 1];
    end;
  end;
  returned := returned - 1;
  undefine staging_data[returned];
  undefine staging_wait[returned];
end;

-- Configuration packet: intake holds it until earlier groups and fills are done
rule "invalidate all"
  tracker_count = 0 & queue_count = 0
  & exists s : set_t do exists w : way_t do valid[s][w] end end
==>
begin
  for s : set_t do
    for w : way_t do
      valid[s][w] := false;
      undefine bank[s][w];
    end;
  end;
end;

-- Ownership
invariant "ownership: a pending line belongs to exactly one tracker"
  forall s : set_t do forall w : way_t do
    pending[s][w] ->
      exists i : tracker_index_t do
        i < tracker_count & set_of(tracker[i].tile) = s & tracker[i].way = w
      end
  end end;

invariant "ownership: a tracker names a pending line of its tile"
  forall i : tracker_index_t do
    i < tracker_count ->
      (pending[set_of(tracker[i].tile)][tracker[i].way]
       & tag[set_of(tracker[i].tile)][tracker[i].way] = tracker[i].tile)
  end;

invariant "ownership: two trackers never name one line"
  forall i : tracker_index_t do forall j : tracker_index_t do
    (i < j & j < tracker_count) ->
      !(set_of(tracker[i].tile) = set_of(tracker[j].tile) & tracker[i].way = tracker[j].way)
  end end;

invariant "ownership: a line is never valid and pending"
  forall s : set_t do forall w : way_t do !(valid[s][w] & pending[s][w]) end end;

invariant "ownership: a tile lives in at most one way"
  forall s : set_t do
    !(live(s, 0) & live(s, 1) & tag[s][0] = tag[s][1])
  end;

-- Data
invariant "data: a valid line holds its tile's masks"
  forall s : set_t do forall w : way_t do
    valid[s][w] -> (!isundefined(bank[s][w]) & bank[s][w] = tag[s][w])
  end end;

-- Fill staging
invariant "staging: a pending line is awaited by the wait queue"
  forall s : set_t do forall w : way_t do
    pending[s][w] -> queue_names(s, w)
  end end;

invariant "staging: a staged fill has a lookup waiting for it"
  returned > 0 -> queue_count > 0;

invariant "bound: a staged fill is passed by at most four reads"
  forall i : staging_index_t do
    i < returned -> staging_wait[i] <= WAIT_LIMIT
  end;

-- Deadlock freedom: every state can drain
liveness "deadlock: the cache can always drain"
  tracker_count = 0 & queue_count = 0;
