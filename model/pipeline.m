-- SIZES

const
  ENTRIES: 2;                 -- tracker entries, entry number = ARID
  BEATS: 2;                   -- R beats of every hit piece
  PIECES: 4;                  -- two requests of two pieces each
  QUEUE: 2;                   -- read queue in front of the fence

type
  entry_t: 0..ENTRIES-1;
  beat_t: 0..BEATS-1;
  piece_t: 0..PIECES-1;
  piece_count_t: 0..PIECES;
  ptr_t: 0..2*ENTRIES-1;      -- Gray pointers of the two crossing FIFOs
  queue_t: 0..QUEUE-1;
  arrival_t: enum {NO_PIECE, HIT_PIECE, MISS_PIECE};
  r_choice_t: 0..ENTRIES;     -- ENTRIES means no R beat this cycle
  entry_state_t: enum {FREE, WAITING, LANDED};
  status_t: enum {SC, UR, CA};
  cpl_state_t: enum {IDLE, DATA};

  queued_t: record
    piece: piece_t;
    miss: boolean;
  end;

  tracker_t: record
    state: entry_state_t;
    piece: piece_t;
    status: status_t;
  end;

  landing_t: record
    id: entry_t;
    bad: boolean;                -- RRESP was not OKAY on some beat
  end;

var
  -- LINK SIDE
  arrived: piece_count_t;
  queue: array[queue_t] of queued_t;
  queue_count: 0..QUEUE;
  tracker: array[entry_t] of tracker_t;
  alloc_ptr: entry_t;
  free_ptr: entry_t;
  cpl_state: cpl_state_t;
  cpl_beat: beat_t;
  discarding: boolean;
  rcmd_wptr: ptr_t;            -- both crossing FIFOs hold at most one item per entry, so no full flag
  rcmd_id: array[entry_t] of entry_t;  -- read command FIFO, ARID and piece
  rcmd_piece: array[entry_t] of piece_t;
  id_rptr: ptr_t;
  id_wptr_sync1: ptr_t;
  id_wptr_sync2: ptr_t;

  -- FABRIC SIDE
  rcmd_rptr: ptr_t;
  rcmd_wptr_sync1: ptr_t;
  rcmd_wptr_sync2: ptr_t;
  beats_left: array[entry_t] of 0..BEATS;
  next_beat: array[entry_t] of beat_t;
  ar_piece: array[entry_t] of piece_t;
  r_error: array[entry_t] of boolean;
  rob: array[entry_t] of array[beat_t] of piece_t;  -- each line holds the piece that filled it
  id_fifo: array[entry_t] of landing_t;
  id_wptr: ptr_t;

  -- HOST VIEW
  piece_miss: array[piece_t] of boolean;
  piece_error: array[piece_t] of boolean;
  sent: array[piece_t] of boolean;
  failed: array[0..1] of boolean;      -- per request
  last_sent: 0..PIECES;                 -- PIECES means none yet
  resolved: piece_count_t;

-- PIECES OF THE TWO REQUESTS

function request_of(p: piece_t): 0..1;
begin
  return p / 2;
end;

function last_of_request(p: piece_t): boolean;
begin
  return p % 2 = 1;
end;

function count(w: ptr_t; r: ptr_t): 0..2*ENTRIES-1;
begin
  return (w + 2*ENTRIES - r) % (2*ENTRIES);
end;

function next_ptr(p: ptr_t): ptr_t;
begin
  return (p + 1) % (2*ENTRIES);
end;

-- An AR or a landing for the entry is still on its way
function landing_due(e: entry_t): boolean;
begin
  return (exists k: 0..ENTRIES-1 do
            k < count(id_wptr, id_rptr) & id_fifo[(id_rptr + k) % ENTRIES].id = e end)
       | (exists k: 0..ENTRIES-1 do
            k < count(rcmd_wptr, rcmd_rptr) & rcmd_id[(rcmd_rptr + k) % ENTRIES] = e end);
end;

procedure free_entry(e: entry_t);
begin
  tracker[e].state := FREE;
  undefine tracker[e].piece;
  undefine tracker[e].status;
  undefine rob[e];
  free_ptr := (free_ptr + 1) % ENTRIES;
  resolved := resolved + 1;
end;

-- HOST CHECKS

procedure host_completion(p: piece_t; status: status_t);
begin
  assert !sent[p] "two completions for one piece";
  assert last_sent = PIECES | p > last_sent "completion out of allocation order";
  assert !failed[request_of(p)] "completion after an unsuccessful one in the same request";
  for q: piece_t do
    if (last_sent = PIECES | q > last_sent) & q < p then
      assert failed[request_of(q)] "piece skipped without an earlier failure";
    end;
  end;
  if piece_miss[p] then
    assert status = UR "miss not completed as unsupported request";
  elsif piece_error[p] then
    assert status = CA "AXI error not completed as completer abort";
  else
    assert status = SC "good piece not completed successfully";
  end;
  sent[p] := true;
  last_sent := p;
  if status != SC then
    failed[request_of(p)] := true;
  end;
end;

-- START

startstate "reset"
begin
  arrived := 0;
  undefine queue;
  queue_count := 0;
  for e: entry_t do
    tracker[e].state := FREE;
    undefine tracker[e].piece;
    undefine tracker[e].status;
  end;
  alloc_ptr := 0;
  free_ptr := 0;
  cpl_state := IDLE;
  undefine cpl_beat;
  discarding := false;
  rcmd_wptr := 0;
  undefine rcmd_id;
  undefine rcmd_piece;
  id_rptr := 0;
  id_wptr_sync1 := 0;
  id_wptr_sync2 := 0;

  rcmd_rptr := 0;
  rcmd_wptr_sync1 := 0;
  rcmd_wptr_sync2 := 0;
  for e: entry_t do
    beats_left[e] := 0;
    undefine next_beat[e];
    undefine ar_piece[e];
    undefine r_error[e];
  end;
  undefine rob;
  undefine id_fifo;
  id_wptr := 0;

  undefine piece_miss;
  undefine piece_error;
  for p: piece_t do sent[p] := false; end;
  failed[0] := false;
  failed[1] := false;
  last_sent := PIECES;
  resolved := 0;
end;

-- LINK CLOCK EDGE
-- Every lclk register takes its next value from the values before the edge.

ruleset arrival: arrival_t; fence_open: boolean; tx_ready: boolean; catch_id: boolean do
  rule "lclk edge"
    (arrival = NO_PIECE | arrived < PIECES & queue_count < QUEUE)
  ==>
  var
    head: queued_t;
    landing: landing_t;
    e: entry_t;
    leave: boolean;
    pop: boolean;
    old_id_wptr: ptr_t;
    alloc_free: boolean;
  begin
    old_id_wptr := id_wptr_sync2;
    alloc_free := tracker[alloc_ptr].state = FREE;

    -- completion sender, on the oldest entry
    e := free_ptr;
    if cpl_state = IDLE & tracker[e].state = LANDED then
      if discarding then
        if last_of_request(tracker[e].piece) then
          discarding := false;
        end;
        free_entry(e);
      elsif tx_ready then
        host_completion(tracker[e].piece, tracker[e].status);
        if tracker[e].status = SC then
          cpl_state := DATA;
          cpl_beat := 0;
        else
          discarding := !last_of_request(tracker[e].piece);
          free_entry(e);
        end;
      end;
    elsif cpl_state = DATA & tx_ready then
      assert !isundefined(rob[e][cpl_beat]) "data beat from an empty reorder line";
      assert rob[e][cpl_beat] = tracker[e].piece "data beat of another read";
      if cpl_beat = BEATS-1 then
        cpl_state := IDLE;
        undefine cpl_beat;
        free_entry(e);
      else
        cpl_beat := cpl_beat + 1;
      end;
    end;

    -- ID FIFO head lands its entry
    pop := old_id_wptr != id_rptr;
    if pop then
      landing := id_fifo[id_rptr % ENTRIES];
      assert tracker[landing.id].state = WAITING "landing for an entry that waits for no data";
      tracker[landing.id].state := LANDED;
      tracker[landing.id].status := landing.bad ? CA : SC;
      id_rptr := next_ptr(id_rptr);
    end;

    -- fence and allocation in queue order; a miss is landed at once
    leave := queue_count > 0 & fence_open & alloc_free;
    if leave then
      head := queue[0];
      e := alloc_ptr;
      assert beats_left[e] = 0 & !landing_due(e) "entry reused while its data may still land";
      tracker[e].piece := head.piece;
      if head.miss then
        tracker[e].state := LANDED;
        tracker[e].status := UR;
      else
        assert count(rcmd_wptr, rcmd_rptr) < ENTRIES "read command FIFO overflow";
        tracker[e].state := WAITING;
        undefine tracker[e].status;
        rcmd_id[rcmd_wptr % ENTRIES] := e;
        rcmd_piece[rcmd_wptr % ENTRIES] := head.piece;
        rcmd_wptr := next_ptr(rcmd_wptr);
      end;
      alloc_ptr := (alloc_ptr + 1) % ENTRIES;
      queue[0] := queue[1];
      undefine queue[QUEUE-1];
      queue_count := queue_count - 1;
    end;

    -- new piece from the cutter
    if arrival != NO_PIECE then
      queue[queue_count].piece := arrived;
      queue[queue_count].miss := arrival = MISS_PIECE;
      piece_miss[arrived] := arrival = MISS_PIECE;
      if arrival = MISS_PIECE then
        piece_error[arrived] := false;
      end;
      queue_count := queue_count + 1;
      arrived := arrived + 1;
    end;

    -- synchronizers; the first stage may resolve a cycle late
    id_wptr_sync2 := id_wptr_sync1;
    if catch_id then
      id_wptr_sync1 := id_wptr;
    end;
  end;
end;

-- FABRIC CLOCK EDGE

ruleset arready: boolean; r_beat: r_choice_t; rresp_error: boolean; catch_rcmd: boolean do
  rule "fclk edge"
    (r_beat = ENTRIES & !rresp_error | r_beat != ENTRIES & beats_left[r_beat] > 0)
  ==>
  var
    old_rcmd_wptr: ptr_t;
    id: entry_t;
  begin
    old_rcmd_wptr := rcmd_wptr_sync2;

    -- R beat lands at line {ID, beat}; the last beat of an ID enters the ID FIFO
    if r_beat != ENTRIES then
      id := r_beat;
      rob[id][next_beat[id]] := ar_piece[id];
      if rresp_error then
        r_error[id] := true;
        piece_error[ar_piece[id]] := true;
      end;
      beats_left[id] := beats_left[id] - 1;
      if beats_left[id] = 0 then
        assert count(id_wptr, id_rptr) < ENTRIES "ID FIFO overflow";
        id_fifo[id_wptr % ENTRIES].id := id;
        id_fifo[id_wptr % ENTRIES].bad := r_error[id];
        id_wptr := next_ptr(id_wptr);
        undefine next_beat[id];
        undefine ar_piece[id];
        undefine r_error[id];
      else
        next_beat[id] := next_beat[id] + 1;
      end;
    end;

    -- AR from the read command FIFO
    if arready & old_rcmd_wptr != rcmd_rptr then
      id := rcmd_id[rcmd_rptr % ENTRIES];
      assert beats_left[id] = 0 "AR for an ID with R beats still due";
      beats_left[id] := BEATS;
      next_beat[id] := 0;
      ar_piece[id] := rcmd_piece[rcmd_rptr % ENTRIES];
      r_error[id] := false;
      piece_error[ar_piece[id]] := false;
      undefine rcmd_id[rcmd_rptr % ENTRIES];
      undefine rcmd_piece[rcmd_rptr % ENTRIES];
      rcmd_rptr := next_ptr(rcmd_rptr);
    end;

    rcmd_wptr_sync2 := rcmd_wptr_sync1;
    if catch_rcmd then
      rcmd_wptr_sync1 := rcmd_wptr;
    end;
  end;
end;

-- PROPERTIES

invariant "allocated entries run from the oldest without a gap"
  forall j: entry_t do
    tracker[(free_ptr + j) % ENTRIES].state != FREE ->
      forall i: entry_t do i > j | tracker[(free_ptr + i) % ENTRIES].state != FREE end
  end;

invariant "every piece is answered or discarded after a failure"
  resolved = PIECES ->
    forall p: piece_t do sent[p] | failed[request_of(p)] end;

liveness "every read ends"
  resolved = PIECES;
