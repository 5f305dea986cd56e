-- Mask cache lookup pipeline

const
  -- faults
  NO_FAULT : 0;
  NO_REPLAY : 1;
  INVALID_MATCH_HITS : 2;
  VICTIM_ALWAYS_LRU : 3;
  VICTIM_IGNORES_QUEUE : 4;
  HIT_PASSES_QUEUE : 5;
  NO_HOLD_IN_L : 6;
  ECO_WRITES_ONLY_WHEN_FULL : 7;
  ECO_NO_WAIT_BOUND : 8;
  ECO_READY_IGNORES_ARRIVAL : 9;
  HOLD_VALID_HITS_ONLY : 10;
  BASE_GRANT_IGNORES_ARRIVAL : 11;

  -- revision and fault under test (make model rewrites these two lines)
  ECO : false;
  FAULT : NO_FAULT;

  SETS : 2;
  WAYS : 2;
  TILES : 4;
  SET0_TILES : 3;
  TRACKERS : 3;
  QUEUE_DEPTH : 3;
  STAGING : 2;
  WAIT_LIMIT : 4;
  DRAIN_LIMIT : QUEUE_DEPTH + TRACKERS;

  -- the staging size clears these three to fit its run time
  RESET_TAGS_ANY : true;
  PROVE_LIVENESS : true;
  VICTIM_NAMES_B : true;

type
  tile_t : 0..TILES-1;
  request_t : 0..TILES;
  set_t : 0..SETS-1;
  way_t : 0..WAYS-1;
  row_t : array [way_t] of tile_t;
  older_t : 0..QUEUE_DEPTH+1;
  queue_index_t : 0..QUEUE_DEPTH-1;
  queue_count_t : 0..QUEUE_DEPTH;
  tracker_index_t : 0..TRACKERS-1;
  tracker_count_t : 0..TRACKERS;
  staging_index_t : 0..STAGING-1;
  staging_count_t : 0..STAGING;
  wait_t : 0..WAIT_LIMIT+1;
  drain_t : 0..DRAIN_LIMIT+1;

  -- stage I1: tag SRAM addressed
  i1_t : record
    valid : boolean;
    tile : tile_t;
    older : older_t;
  end;

  -- stage L: compare, and the row kept while L is held
  l_t : record
    valid : boolean;
    tile : tile_t;
    older : older_t;
    held : boolean;
    row : row_t;
  end;

  -- stage B: the line being read
  b_t : record
    valid : boolean;
    tile : tile_t;
    way : way_t;
  end;

  waiter_t : record
    tile : tile_t;
    way : way_t;
    older : older_t;
  end;

  fill_t : record
    tile : tile_t;
    way : way_t;
  end;

  tag_write_t : record
    valid : boolean;
    set : set_t;
    row : row_t;
  end;

  action_t : enum { NOTHING, HOLD, READ, ENQUEUE, MISS };

  state_t : record
    -- tag SRAM, its read port and the line state registers
    tag : array [set_t] of row_t;
    tag_out : row_t;
    tag_write : tag_write_t;
    valid : array [set_t] of array [way_t] of boolean;
    pending : array [set_t] of array [way_t] of boolean;
    lru : array [set_t] of way_t;
    bank : array [set_t] of array [way_t] of tile_t;

    -- pipeline and wait queue
    i1 : i1_t;
    l : l_t;
    b : b_t;
    queue : array [queue_index_t] of waiter_t;
    queue_count : queue_count_t;

    -- fill trackers in request order; the first `staged` are in staging
    tracker : array [tracker_index_t] of fill_t;
    tracker_count : tracker_count_t;
    sent : tracker_count_t;
    staged : tracker_count_t;
    staging_data : array [staging_index_t] of tile_t;
    staging_wait : array [staging_index_t] of wait_t;
    grant : boolean;
    fill_rsp_ready : boolean;

    -- texture L1, which answers in request order
    l1_queue : array [tracker_index_t] of tile_t;
    l1_count : tracker_count_t;

    -- cycles in a row with a ready queue head
    ready_run : drain_t;
  end;

var
  r : state_t;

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

-- Tag that a line holds once any registered tag write is done
function line_tag(s : set_t; w : way_t) : tile_t;
begin
  if r.tag_write.valid & r.tag_write.set = s then
    return r.tag_write.row[w];
  end;
  return r.tag[s][w];
end;

function live(s : set_t; w : way_t) : boolean;
begin
  return r.valid[s][w] | r.pending[s][w];
end;

function head_ready() : boolean;
begin
  return r.queue_count > 0 & r.valid[set_of(r.queue[0].tile)][r.queue[0].way];
end;

function queue_names(s : set_t; w : way_t) : boolean;
begin
  for i : queue_index_t do
    if i < r.queue_count & set_of(r.queue[i].tile) = s & r.queue[i].way = w then
      return true;
    end;
  end;
  return false;
end;

function victim_blocked(s : set_t; w : way_t) : boolean;
var named : boolean;
begin
  if FAULT = VICTIM_ALWAYS_LRU then
    return false;
  end;
  named := false;
  if VICTIM_NAMES_B & r.b.valid then
    named := set_of(r.b.tile) = s & r.b.way = w;
  end;
  if FAULT != VICTIM_IGNORES_QUEUE then
    named := named | queue_names(s, w);
  end;
  return r.pending[s][w] | named;
end;

function victim(s : set_t; var w : way_t) : boolean;
begin
  if !victim_blocked(s, r.lru[s]) then
    w := r.lru[s];
    return true;
  end;
  if FAULT != VICTIM_ALWAYS_LRU & !victim_blocked(s, other(r.lru[s])) then
    w := other(r.lru[s]);
    return true;
  end;
  return false;
end;

-- Row that stage L compares: fresh from the SRAM, or kept while held
function l_row() : row_t;
begin
  if r.l.held then
    return r.l.row;
  end;
  return r.tag_out;
end;

-- What stage L does this cycle, and with which way
function l_action(var w : way_t) : action_t;
var s : set_t;
var row : row_t;
var room : boolean;
begin
  if !r.l.valid then
    return NOTHING;
  end;
  s := set_of(r.l.tile);
  row := l_row();
  room := r.queue_count < QUEUE_DEPTH;

  for i : way_t do
    if row[i] = r.l.tile & (live(s, i) | FAULT = INVALID_MATCH_HITS) then
      w := i;
      if !r.valid[s][i] then
        if head_ready() & FAULT != NO_HOLD_IN_L & FAULT != HOLD_VALID_HITS_ONLY then
          return HOLD;
        end;
        if room then return ENQUEUE; end;
        return HOLD;
      end;
      if !r.grant & r.queue_count = 0 then
        return READ;
      end;
      if FAULT = HIT_PASSES_QUEUE & !r.grant & !head_ready() then
        return READ;
      end;
      if r.queue_count = 0 then
        return ENQUEUE;
      end;
      if head_ready() & FAULT != NO_HOLD_IN_L then
        return HOLD;
      end;
      if room then return ENQUEUE; end;
      return HOLD;
    end;
  end;

  if !victim(s, w) | r.tracker_count = TRACKERS | !room then
    return HOLD;
  end;
  return MISS;
end;

-- I1 hands its lookup to L at the coming edge
function i1_moves() : boolean;
var w : way_t;
var action : action_t;
begin
  if !r.i1.valid | r.tag_write.valid then
    return false;
  end;
  action := l_action(w);
  if action = HOLD then
    return false;
  end;
  if action = MISS & FAULT != NO_REPLAY then
    return false;
  end;
  return true;
end;

function i1_free() : boolean;
begin
  return !r.i1.valid | i1_moves();
end;

function fills_idle() : boolean;
begin
  return r.tracker_count = 0;
end;

function pipeline_empty() : boolean;
begin
  return !r.i1.valid & !r.l.valid & !r.b.valid & r.queue_count = 0;
end;

-- Check a bank read at the edge that closes stage L or the queue read
procedure check_read(t : tile_t; w : way_t; older : older_t);
var s : set_t;
begin
  s := set_of(t);
  if older != 0 then
    error "order: a lookup reads the banks ahead of an older one";
  end;
  if !r.valid[s][w] | line_tag(s, w) != t then
    error "data: a read names a line that does not hold its tile";
  end;
  if isundefined(r.bank[s][w]) then
    error "data: a read returns a line never written";
  end;
  if r.bank[s][w] != t then
    error "data: a read returns another tile's masks";
  end;
end;

-- Reset: tag SRAM contents unknown, every line invalid
ruleset t00 : 0..SET0_TILES-1; t01 : 0..SET0_TILES-1;
        t10 : SET0_TILES..TILES-1; t11 : SET0_TILES..TILES-1 do
  startstate "reset"
  begin
    undefine r;
    r.tag[0][0] := t00;
    r.tag[0][1] := t01;
    r.tag[1][0] := t10;
    r.tag[1][1] := t11;
    if !RESET_TAGS_ANY then
      r.tag[0][0] := 0;
      r.tag[0][1] := 0;
      r.tag[1][0] := SET0_TILES;
      r.tag[1][1] := SET0_TILES;
    end;
    r.tag_write.valid := false;
    for s : set_t do
      r.lru[s] := 0;
      for w : way_t do
        r.valid[s][w] := false;
        r.pending[s][w] := false;
      end;
    end;
    r.i1.valid := false;
    r.l.valid := false;
    r.b.valid := false;
    r.queue_count := 0;
    r.tracker_count := 0;
    r.sent := 0;
    r.staged := 0;
    r.grant := false;
    r.fill_rsp_ready := true;
    r.l1_count := 0;
    r.ready_run := 0;
  end;
end;

-- One clock cycle with its inputs: a request into I1, a fill return from
-- the L1, or the invalidation pulse of a configuration packet
procedure clock(request : request_t; fill_rsp_valid : boolean; invalidate : boolean);
  var n : state_t;
  var action : action_t;
  var w : way_t;
  var s : set_t;
  var fill_set : set_t;
  var fill_way : way_t;
  var row : row_t;
  var moves : boolean;
  var reads : 0..1;
  var in_flight : 0..QUEUE_DEPTH+2;
  var remaining : staging_count_t;
  var count_next : staging_count_t;
  var oldest_wait : wait_t;
  var read_needed : boolean;
  var head_ready_next : boolean;
  var drop : 0..1;
  begin
    n := r;
    action := l_action(w);
    moves := i1_moves();
    reads := 0;
    if r.l.valid then
      s := set_of(r.l.tile);
      row := l_row();
    end;

    -- bank port: a granted fill write, else one read
    undefine n.b;
    n.b.valid := false;
    if r.grant then
      if action = READ then
        error "model: a read meets a granted fill write";
      end;
    elsif head_ready() then
      if action = READ then
        error "model: a direct read meets a queue read";
      end;
      check_read(r.queue[0].tile, r.queue[0].way, r.queue[0].older);
      n.b.valid := true;
      if VICTIM_NAMES_B then
        n.b.tile := r.queue[0].tile;
        n.b.way := r.queue[0].way;
      end;
      for i : queue_index_t do
        if i + 1 < r.queue_count then
          n.queue[i] := r.queue[i + 1];
        end;
      end;
      n.queue_count := r.queue_count - 1;
      undefine n.queue[n.queue_count];
      reads := 1;
    end;
    if action = READ then
      check_read(r.l.tile, w, r.l.older);
      n.b.valid := true;
      if VICTIM_NAMES_B then
        n.b.tile := r.l.tile;
        n.b.way := w;
      end;
      reads := 1;
    end;

    -- registered tag write takes the tag port
    if r.tag_write.valid then
      n.tag[r.tag_write.set] := r.tag_write.row;
      undefine n.tag_write;
      n.tag_write.valid := false;
    end;

    -- stage L
    switch action
    case HOLD:
      n.l.held := true;
      n.l.row := row;
    case ENQUEUE, MISS:
      if action = MISS then
        if r.pending[s][w] then
          error "ownership: a line becomes pending for a second fill";
        end;
        n.tag_write.valid := true;
        n.tag_write.set := s;
        n.tag_write.row := row;
        n.tag_write.row[w] := r.l.tile;
        n.valid[s][w] := false;
        n.pending[s][w] := true;
        undefine n.bank[s][w];
        n.tracker[r.tracker_count].tile := r.l.tile;
        n.tracker[r.tracker_count].way := w;
        n.tracker_count := r.tracker_count + 1;
      end;
      n.queue[n.queue_count].tile := r.l.tile;
      n.queue[n.queue_count].way := w;
      n.queue[n.queue_count].older := r.l.older;
      n.queue_count := n.queue_count + 1;
    end;
    if action = READ | action = ENQUEUE | action = MISS then
      n.lru[s] := other(w);
    end;
    if action != HOLD then
      undefine n.l;
      n.l.valid := false;
      if moves then
        n.l.valid := true;
        n.l.tile := r.i1.tile;
        n.l.older := r.i1.older;
        n.l.held := false;
      end;
    end;

    -- stage I1 and the tag SRAM read
    undefine n.tag_out;
    if r.i1.valid & !r.tag_write.valid then
      n.tag_out := r.tag[set_of(r.i1.tile)];
    end;
    if !r.i1.valid | moves then
      undefine n.i1;
      n.i1.valid := false;
      if request != TILES then
        in_flight := r.queue_count;
        if r.i1.valid then in_flight := in_flight + 1; end;
        if r.l.valid then in_flight := in_flight + 1; end;
        n.i1.valid := true;
        n.i1.tile := request;
        n.i1.older := in_flight - reads;
      end;
    end;

    -- every lookup behind a read moves up one place
    if reads = 1 then
      if r.i1.valid & !moves then
        n.i1.older := n.i1.older - 1;
      end;
      if n.l.valid then
        n.l.older := n.l.older - 1;
      end;
      for i : queue_index_t do
        if i < n.queue_count then
          n.queue[i].older := n.queue[i].older - 1;
        end;
      end;
    end;

    -- granted fill write
    drop := 0;
    if r.grant then
      fill_set := set_of(r.tracker[0].tile);
      fill_way := r.tracker[0].way;
      if !r.pending[fill_set][fill_way] | line_tag(fill_set, fill_way) != r.tracker[0].tile then
        error "ownership: a fill writes a line that is not pending for it";
      end;
      n.bank[fill_set][fill_way] := r.staging_data[0];
      n.valid[fill_set][fill_way] := true;
      n.pending[fill_set][fill_way] := false;
      for i : tracker_index_t do
        if i + 1 < n.tracker_count then
          n.tracker[i] := n.tracker[i + 1];
        end;
      end;
      n.tracker_count := n.tracker_count - 1;
      undefine n.tracker[n.tracker_count];
      n.sent := r.sent - 1;
      n.staged := r.staged - 1;
      for i : staging_index_t do
        if i + 1 < r.staged then
          n.staging_data[i] := r.staging_data[i + 1];
          n.staging_wait[i] := r.staging_wait[i + 1];
        end;
      end;
      undefine n.staging_data[n.staged];
      undefine n.staging_wait[n.staged];
      drop := 1;
    end;

    -- lines left in staging wait one more cycle
    for i : staging_index_t do
      if i < n.staged & n.staging_wait[i] < WAIT_LIMIT + 1 then
        n.staging_wait[i] := n.staging_wait[i] + 1;
      end;
    end;

    -- fill request to the L1, one a cycle, oldest first
    if r.sent < r.tracker_count then
      n.l1_queue[n.l1_count] := r.tracker[r.sent].tile;
      n.l1_count := n.l1_count + 1;
      n.sent := n.sent + 1;
    end;

    -- fill return into staging
    if fill_rsp_valid & r.fill_rsp_ready then
      if n.staged >= STAGING then
        error "message: a fill return finds staging full";
      end;
      if r.staged >= r.sent then
        error "message: a fill return with no fill outstanding";
      end;
      n.staging_data[n.staged] := r.l1_queue[0];
      n.staging_wait[n.staged] := 0;
      for i : tracker_index_t do
        if i + 1 < n.l1_count then
          n.l1_queue[i] := n.l1_queue[i + 1];
        end;
      end;
      n.l1_count := n.l1_count - 1;
      undefine n.l1_queue[n.l1_count];
      n.staged := n.staged + 1;
    end;

    -- invalidation from a configuration packet
    if invalidate then
      for s2 : set_t do
        for w2 : way_t do
          n.valid[s2][w2] := false;
          undefine n.bank[s2][w2];
        end;
      end;
    end;

    -- next cycle's write grant
    -- The base revision counts the return registered at this edge, so a
    -- line is written in the cycle after it enters staging. The ECO counts
    -- only the lines that stay after this cycle's write.
    remaining := r.staged - drop;
    head_ready_next := n.queue_count > 0
      & n.valid[set_of(n.queue[0].tile)][n.queue[0].way];
    if !ECO & FAULT = BASE_GRANT_IGNORES_ARRIVAL then
      n.grant := remaining > 0;
    elsif !ECO then
      n.grant := n.staged > 0;
    elsif remaining = 0 then
      n.grant := false;
    else
      oldest_wait := n.staging_wait[0];
      read_needed := head_ready_next | (n.l.valid & n.queue_count = 0);
      if FAULT = ECO_WRITES_ONLY_WHEN_FULL then
        n.grant := remaining = STAGING;
      elsif FAULT = ECO_NO_WAIT_BOUND then
        n.grant := remaining = STAGING | !read_needed;
      else
        n.grant := remaining = STAGING | oldest_wait >= WAIT_LIMIT | !read_needed;
      end;
    end;

    -- fill_rsp_ready falls while staging is full and no write is granted
    -- (ECO); the base revision holds it high
    count_next := n.staged;
    if FAULT = ECO_READY_IGNORES_ARRIVAL then
      count_next := remaining;
    end;
    n.fill_rsp_ready := !ECO | !(count_next = STAGING & !n.grant);

    -- watch how long the queue keeps a ready head while only hits
    -- arrive; a miss starts the count again
    if head_ready_next & action != MISS then
      if r.ready_run < DRAIN_LIMIT + 1 then
        n.ready_run := r.ready_run + 1;
      end;
    else
      n.ready_run := 0;
    end;

    r := n;
  end;

ruleset request : request_t; fill_rsp_valid : boolean do
  rule "cycle"
    (request = TILES | i1_free()) & (!fill_rsp_valid | r.l1_count > 0)
  ==>
  begin
    clock(request, fill_rsp_valid, false);
  end;
end;

-- Intake sends the pulse only with the cache idle and no fill outstanding
rule "cycle with invalidation"
  pipeline_empty() & fills_idle()
==>
begin
  clock(TILES, false, true);
end;

-- Ownership
invariant "ownership: a pending line belongs to exactly one tracker"
  forall s : set_t do forall w : way_t do
    r.pending[s][w] ->
      exists i : tracker_index_t do
        i < r.tracker_count & set_of(r.tracker[i].tile) = s & r.tracker[i].way = w
      end
  end end;

invariant "ownership: a tracker names a pending line of its tile"
  forall i : tracker_index_t do
    i < r.tracker_count ->
      (r.pending[set_of(r.tracker[i].tile)][r.tracker[i].way]
       & line_tag(set_of(r.tracker[i].tile), r.tracker[i].way) = r.tracker[i].tile)
  end;

invariant "ownership: two trackers never name one line"
  forall i : tracker_index_t do forall j : tracker_index_t do
    (i < j & j < r.tracker_count) ->
      !(set_of(r.tracker[i].tile) = set_of(r.tracker[j].tile)
        & r.tracker[i].way = r.tracker[j].way)
  end end;

invariant "ownership: a line is never valid and pending"
  forall s : set_t do forall w : way_t do !(r.valid[s][w] & r.pending[s][w]) end end;

invariant "ownership: a tile lives in at most one way"
  forall s : set_t do
    !(live(s, 0) & live(s, 1) & line_tag(s, 0) = line_tag(s, 1))
  end;

-- Data
invariant "data: a valid line holds its tile's masks"
  forall s : set_t do forall w : way_t do
    r.valid[s][w] -> (!isundefined(r.bank[s][w]) & r.bank[s][w] = line_tag(s, w))
  end end;

-- Fill staging
invariant "staging: a pending line is awaited by the wait queue"
  forall s : set_t do forall w : way_t do
    r.pending[s][w] -> queue_names(s, w)
  end end;

invariant "staging: a staged fill has a lookup waiting for it"
  r.staged > 0 -> r.queue_count > 0;

invariant "staging: the base revision holds at most one line in staging"
  ECO | r.staged <= 1;

invariant "bound: a staged fill waits at most four cycles"
  forall i : staging_index_t do
    i < r.staged -> r.staging_wait[i] <= WAIT_LIMIT
  end;

-- Wait queue drains once its head is ready
invariant "drain: with only hits arriving, the queue keeps a ready head for a bounded time"
  r.ready_run <= DRAIN_LIMIT;

-- Deadlock freedom
liveness "deadlock: the cache can always drain"
  !PROVE_LIVENESS
  | !r.i1.valid & !r.l.valid & r.queue_count = 0 & r.tracker_count = 0;
