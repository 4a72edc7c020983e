-- SIZES

const
  WRITES: 2;                  -- posted writes from port 0, one address
  READS: 1;
  BEATS: 2;                   -- payload beats of every write piece
  COMMANDS: 1;                -- write command FIFO
  ENTRIES: 2;                 -- posted write buffer, one piece
  SLOTS: 2;                   -- combining lines per port in each buffer
  FILLING: 0;                 -- buffers by role, see "swap buffers"
  DRAINING: 1;
  LINK_RESETS: 1;
  FABRIC_RESETS: 1;

type
  seq_t: 0..WRITES;           -- 0 is the memory's first contents
  write_t: 1..WRITES;
  beat_t: 0..BEATS-1;
  count_t: 0..WRITES;
  cmd_ptr_t: 0..2*COMMANDS-1;
  buf_ptr_t: 0..2*ENTRIES-1;
  rd_ptr_t: 0..2*READS-1;
  buffer_t: 0..1;
  port_t: 0..1;
  slot_t: 0..SLOTS-1;
  side_t: enum {RUN, FLUSH, HOLD, RELEASE};
  read_t: enum {RD_NONE, RD_QUEUED, RD_FENCE, RD_ISSUED};
  host_read_t: enum {H_IDLE, H_OPEN, H_DONE};
  noc_read_t: enum {N_IDLE, N_ANSWERED};

  line_t: record
    used: boolean;
    closed: boolean;
    last: boolean;            -- holds the last beat of its burst
    has: array[beat_t] of boolean;
    data: array[beat_t] of seq_t;
  end;

var
  -- HOST AND MEMORY
  host_writes: 0..WRITES;
  host_reads: 0..READS;
  host_beats: 0..BEATS;       -- payload beats still to send
  last_accepted: seq_t;
  accepted: array[write_t] of boolean;
  exposed: array[write_t] of boolean;
  applied: array[write_t] of array[beat_t] of boolean;
  host_read: host_read_t;
  must_see: seq_t;
  read_fabric_exposed: boolean;
  memory: array[beat_t] of seq_t;

  -- LINK SIDE
  link_reset: boolean;
  link_resets: 0..LINK_RESETS;
  l_state: side_t;
  l_hold: boolean;
  l_sees_fhold: boolean;
  l_sees_freset: boolean;     -- fabric side seen in its own reset
  l_seen: boolean;
  l_cleared: boolean;
  l_go: boolean;              -- other hold seen low, waiting for the clears to land
  rx_inside: boolean;
  rx_seq: seq_t;
  rx_beats: 0..BEATS;
  cmd_pending: boolean;
  cmd_seq: seq_t;
  wr_issued: count_t;
  wcmd: array[0..COMMANDS-1] of seq_t;
  wcmd_wptr: cmd_ptr_t;
  wbuf: array[0..ENTRIES-1] of seq_t;
  buf_wptr: buf_ptr_t;
  rd_state: read_t;
  rd_recorded: count_t;
  rcmd_wptr: rd_ptr_t;
  id_rptr: rd_ptr_t;
  wcmd_rptr_seen: cmd_ptr_t;
  buf_rptr_seen: buf_ptr_t;
  rcmd_rptr_seen: rd_ptr_t;
  id_wptr_seen: rd_ptr_t;
  wr_done_seen: count_t;

  -- FABRIC SIDE OF PORT 0
  fabric_reset: boolean;
  fabric_resets: 0..FABRIC_RESETS;
  f_state: side_t;
  f_hold: boolean;
  f_sees_lhold: boolean;
  f_sees_lreset: boolean;
  f_seen: boolean;
  f_cleared: boolean;
  f_go: boolean;
  wcmd_rptr: cmd_ptr_t;
  buf_rptr: buf_ptr_t;
  rcmd_rptr: rd_ptr_t;
  id_wptr: rd_ptr_t;
  wr_done: count_t;
  wcmd_wptr_seen: cmd_ptr_t;
  buf_wptr_seen: buf_ptr_t;
  rcmd_wptr_seen: rd_ptr_t;
  id_rptr_seen: rd_ptr_t;
  w_active: boolean;
  w_beats: 0..BEATS;
  b_pending: 0..WRITES;
  ar_pending: boolean;
  rob: array[beat_t] of seq_t;

  -- PORT 1 WRITER
  other_writes: 0..1;
  other_active: boolean;
  other_beats: 0..BEATS;
  other_b_pending: 0..1;

  -- TOP AND NOC
  lines: array[buffer_t] of array[port_t] of array[slot_t] of line_t;
  b_return: array[port_t] of 0..WRITES;
  noc_read: noc_read_t;
  read_data: array[beat_t] of seq_t;

-- HELPERS

function cmd_count(w: cmd_ptr_t; r: cmd_ptr_t): 0..2*COMMANDS-1;
begin
  return (w + 2*COMMANDS - r) % (2*COMMANDS);
end;

function buf_count(w: buf_ptr_t; r: buf_ptr_t): 0..2*ENTRIES-1;
begin
  return (w + 2*ENTRIES - r) % (2*ENTRIES);
end;

function rd_count(w: rd_ptr_t; r: rd_ptr_t): 0..2*READS-1;
begin
  return (w + 2*READS - r) % (2*READS);
end;

procedure clear_line(b: buffer_t; p: port_t; s: slot_t);
begin
  lines[b][p][s].used := false;
  undefine lines[b][p][s].closed;
  undefine lines[b][p][s].last;
  undefine lines[b][p][s].has;
  undefine lines[b][p][s].data;
end;

procedure expose_pending();
begin
  for s: write_t do
    if accepted[s] & !(applied[s][0] & applied[s][1]) then
      exposed[s] := true;
    end;
  end;
end;

function top_has_room(p: port_t): boolean;
begin
  return (exists s: slot_t do lines[FILLING][p][s].used & !lines[FILLING][p][s].closed end)
         | !lines[FILLING][p][SLOTS-1].used;
end;

-- A burst continues in a fresh line after a swap
procedure top_take_beat(p: port_t; position: beat_t; value: seq_t; last: boolean);
var s: slot_t; found: boolean;
begin
  found := false;
  for t: slot_t do
    if !found & lines[FILLING][p][t].used & !lines[FILLING][p][t].closed then
      s := t;
      found := true;
    end;
  end;
  if !found then
    if !lines[FILLING][p][0].used then
      s := 0;
    else
      s := 1;
    end;
    lines[FILLING][p][s].used := true;
    lines[FILLING][p][s].closed := false;
    lines[FILLING][p][s].last := false;
    for i: beat_t do
      lines[FILLING][p][s].has[i] := false;
      lines[FILLING][p][s].data[i] := 0;
    end;
  end;
  lines[FILLING][p][s].has[position] := true;
  lines[FILLING][p][s].data[position] := value;
  if last then
    lines[FILLING][p][s].closed := true;
    lines[FILLING][p][s].last := true;
  end;
end;

-- Newest write before the read that no reset has touched
function host_floor(): seq_t;
var f: seq_t;
begin
  f := 0;
  for s: write_t do
    if s <= must_see & !exposed[s] then
      f := s;
    end;
  end;
  return f;
end;

-- A fabric reset whose handshake the link side has not yet run
function fabric_round(): boolean;
begin
  return fabric_reset | f_state = HOLD | f_state = FLUSH;
end;

function link_ends_clear(): boolean;
begin
  return wcmd_wptr = 0 & buf_wptr = 0 & rcmd_wptr = 0 & id_rptr = 0 & wr_issued = 0;
end;

function fabric_ends_clear(): boolean;
begin
  return wcmd_rptr = 0 & buf_rptr = 0 & rcmd_rptr = 0 & id_wptr = 0 & wr_done = 0;
end;

-- A hold level is kept until the other side has caught up with it and with every count
-- sent before it, which the RTL does with a minimum hold time
function fabric_sees_link(): boolean;
begin
  return fabric_reset
       | (f_sees_lhold = l_hold & f_sees_lreset = link_reset & wcmd_wptr_seen = wcmd_wptr
          & buf_wptr_seen = buf_wptr & rcmd_wptr_seen = rcmd_wptr & id_rptr_seen = id_rptr);
end;

function link_sees_fabric(): boolean;
begin
  return link_reset
       | (l_sees_fhold = f_hold & l_sees_freset = fabric_reset & wcmd_rptr_seen = wcmd_rptr
          & buf_rptr_seen = buf_rptr & rcmd_rptr_seen = rcmd_rptr & id_wptr_seen = id_wptr
          & wr_done_seen = wr_done);
end;

function quiet(): boolean;
begin
  return host_beats = 0 & !link_reset & !fabric_reset & l_state = RUN & f_state = RUN
       & !rx_inside & !cmd_pending & rd_state = RD_NONE
       & !w_active & b_pending = 0 & !ar_pending & noc_read = N_IDLE
       & !other_active & other_b_pending = 0
       & b_return[0] = 0 & b_return[1] = 0
       & (forall b: buffer_t do forall p: port_t do forall s: slot_t do !lines[b][p][s].used end end end)
       & cmd_count(wcmd_wptr, wcmd_rptr) = 0 & buf_count(buf_wptr, buf_rptr) = 0
       & host_read != H_OPEN;
end;

-- Each outcome is checked where the read ends, so an ended read keeps nothing
procedure end_read();
begin
  host_read := H_DONE;
  undefine must_see;
  undefine read_fabric_exposed;
end;

procedure drop_link_control();
begin
  rx_inside := false;
  rx_seq := 0;
  rx_beats := 0;
  cmd_pending := false;
  undefine cmd_seq;
  rd_state := RD_NONE;
  undefine rd_recorded;
end;

procedure drop_fabric_control();
begin
  w_active := false;
  w_beats := 0;
  b_pending := 0;
  ar_pending := false;
end;

-- The payload and commands still in the FIFOs are dropped with the pointers
procedure clear_link_ends();
begin
  wcmd_wptr := 0;
  buf_wptr := 0;
  rcmd_wptr := 0;
  id_rptr := 0;
  wr_issued := 0;
  undefine wcmd;
  undefine wbuf;
end;

procedure clear_fabric_ends();
begin
  wcmd_rptr := 0;
  buf_rptr := 0;
  rcmd_rptr := 0;
  id_wptr := 0;
  wr_done := 0;
  undefine rob;
end;

-- The synchronized copies have caught up, a few cycles after a hold change
function link_settled(): boolean;
begin
  return wcmd_rptr_seen = wcmd_rptr & buf_rptr_seen = buf_rptr & rcmd_rptr_seen = rcmd_rptr
       & id_wptr_seen = id_wptr & wr_done_seen = wr_done
      ;
end;

function fabric_settled(): boolean;
begin
  return wcmd_wptr_seen = wcmd_wptr & buf_wptr_seen = buf_wptr & rcmd_wptr_seen = rcmd_wptr
       & id_rptr_seen = id_rptr;
end;

-- Every crossing FIFO looks empty and no write is counted done
function link_sees_clear(): boolean;
begin
  return wcmd_rptr_seen = wcmd_wptr & buf_rptr_seen = buf_wptr & rcmd_rptr_seen = rcmd_wptr
       & id_wptr_seen = id_rptr & wr_done_seen = 0;
end;

function fabric_sees_clear(): boolean;
begin
  return wcmd_wptr_seen = wcmd_rptr & buf_wptr_seen = buf_rptr & rcmd_wptr_seen = rcmd_rptr
       & id_rptr_seen = id_wptr;
end;

-- Each controller acts on its synchronized view in the cycle after it changes
procedure link_react();
begin
  if !link_reset then
    if l_state = RUN & (l_sees_fhold | l_sees_freset) then
      l_state := FLUSH;
    elsif l_state = HOLD & l_hold & l_sees_fhold then
      l_seen := true;
    elsif l_state = RELEASE & l_sees_freset then
      l_state := HOLD;
      l_seen := false;
      l_cleared := false;
      l_go := false;
    elsif l_state = RELEASE & !l_sees_fhold then
      l_go := true;
    end;
  end;
end;

procedure fabric_react();
begin
  if !fabric_reset then
    if f_state = RUN & (f_sees_lhold | f_sees_lreset) then
      f_state := FLUSH;
    elsif f_state = HOLD & f_hold & f_sees_lhold then
      f_seen := true;
    elsif f_state = HOLD & f_hold & f_seen & !f_sees_lhold then
      f_go := true;
    end;
  end;
end;

-- START

startstate "power up"
begin
  host_writes := 0;
  host_reads := 0;
  host_beats := 0;
  last_accepted := 0;
  for s: write_t do
    accepted[s] := false;
    exposed[s] := false;
    for i: beat_t do applied[s][i] := false; end;
  end;
  host_read := H_IDLE;
  undefine must_see;
  undefine read_fabric_exposed;
  for i: beat_t do memory[i] := 0; end;

  link_reset := false;
  link_resets := 0;
  l_state := RUN;
  l_hold := false;
  l_sees_fhold := false;
  l_sees_freset := false;
  l_seen := false;
  l_cleared := false;
  l_go := false;
  drop_link_control();
  wr_issued := 0;
  undefine wcmd;
  wcmd_wptr := 0;
  undefine wbuf;
  buf_wptr := 0;
  rcmd_wptr := 0;
  id_rptr := 0;
  wcmd_rptr_seen := 0;
  buf_rptr_seen := 0;
  rcmd_rptr_seen := 0;
  id_wptr_seen := 0;
  wr_done_seen := 0;

  fabric_reset := false;
  fabric_resets := 0;
  f_state := RUN;
  f_hold := false;
  f_sees_lhold := false;
  f_sees_lreset := false;
  f_seen := false;
  f_cleared := false;
  f_go := false;
  wcmd_rptr := 0;
  buf_rptr := 0;
  rcmd_rptr := 0;
  id_wptr := 0;
  wr_done := 0;
  wcmd_wptr_seen := 0;
  buf_wptr_seen := 0;
  rcmd_wptr_seen := 0;
  id_rptr_seen := 0;
  drop_fabric_control();
  undefine rob;

  other_writes := 0;
  other_active := false;
  other_beats := 0;
  other_b_pending := 0;

  for b: buffer_t do for p: port_t do for s: slot_t do clear_line(b, p, s); end; end; end;
  b_return[0] := 0;
  b_return[1] := 0;
  noc_read := N_IDLE;
  undefine read_data;
end;

-- RECEIVE STREAM

rule "host write header"
  host_beats = 0 & host_writes < WRITES & !link_reset & l_state = RUN & !cmd_pending
==>
begin
  assert !rx_inside "header while a TLP is being received";
  assert !(fabric_reset & l_sees_freset) "transfer accepted while the fabric side is in reset";
  host_writes := host_writes + 1;
  host_beats := BEATS;
  accepted[host_writes] := true;
  exposed[host_writes] := fabric_round();
  if host_reads < READS then
    last_accepted := host_writes;
  end;
  rx_inside := true;
  rx_seq := host_writes;
  rx_beats := 0;
  cmd_pending := true;
  cmd_seq := host_writes;
end;

-- A TLP cut short by a fabric-side flush is taken to its end and dropped
rule "host payload beat"
  host_beats > 0 & !link_reset
  & (l_state = RUN & (!rx_inside | buf_count(buf_wptr, buf_rptr_seen) < ENTRIES)
     | l_state = FLUSH & rx_inside)
==>
begin
  assert rx_inside "payload beat without a header";
  if l_state = RUN then
    assert !(fabric_reset & l_sees_freset) "transfer accepted while the fabric side is in reset";
    wbuf[buf_wptr % ENTRIES] := rx_seq;
    buf_wptr := (buf_wptr + 1) % (2*ENTRIES);
  end;
  rx_beats := rx_beats + 1;
  host_beats := host_beats - 1;
  if rx_beats = BEATS then
    rx_inside := false;
      rx_seq := 0;
    rx_beats := 0;
  end;
end;

rule "host read header"
  host_beats = 0 & host_reads < READS & !link_reset & l_state = RUN & rd_state = RD_NONE
==>
begin
  assert !rx_inside "header while a TLP is being received";
  assert !(fabric_reset & l_sees_freset) "transfer accepted while the fabric side is in reset";
  host_reads := host_reads + 1;
  host_read := H_OPEN;
  must_see := last_accepted;
  read_fabric_exposed := fabric_round();
  if host_reads = READS then
    undefine last_accepted;
  end;
  rd_state := RD_QUEUED;
end;

-- CUTTER AND FENCE

rule "cut write piece"
  cmd_pending & !link_reset & l_state = RUN & cmd_count(wcmd_wptr, wcmd_rptr_seen) < COMMANDS
==>
begin
  wcmd[wcmd_wptr % COMMANDS] := cmd_seq;
  wcmd_wptr := (wcmd_wptr + 1) % (2*COMMANDS);
  wr_issued := wr_issued + 1;
  cmd_pending := false;
  undefine cmd_seq;
end;

-- Strict write priority: a read is cut only when no write piece waits at the cutter
rule "cut read piece"
  rd_state = RD_QUEUED & !cmd_pending & !link_reset & l_state = RUN
==>
begin
  rd_recorded := wr_issued;
  rd_state := RD_FENCE;
end;

rule "fence release"
  rd_state = RD_FENCE & !link_reset & l_state = RUN & wr_done_seen >= rd_recorded
  & rd_count(rcmd_wptr, rcmd_rptr_seen) < READS
==>
begin
  rcmd_wptr := (rcmd_wptr + 1) % (2*READS);
  rd_state := RD_ISSUED;
  undefine rd_recorded;
end;

rule "send completion"
  !link_reset & l_state = RUN & id_wptr_seen != id_rptr
==>
begin
  assert rd_state = RD_ISSUED "landing for no outstanding read";
  assert host_read = H_OPEN "completion for no open read";
  for i: beat_t do
    assert rob[i] >= host_floor() "read returned data older than an earlier posted write";
  end;
  end_read();
  id_rptr := (id_rptr + 1) % (2*READS);
  rd_state := RD_NONE;
  undefine rob;
end;

-- FABRIC SIDE, WRITES

rule "issue AW"
  !fabric_reset & f_state = RUN & !w_active & wcmd_wptr_seen != wcmd_rptr
  & buf_count(buf_wptr_seen, buf_rptr) >= BEATS
==>
begin
  assert !isundefined(wcmd[wcmd_rptr % COMMANDS]) "AW for an empty command entry";
  assert !(link_reset & f_sees_lreset) "fabric side issues while the link side is in reset";
  undefine wcmd[wcmd_rptr % COMMANDS];
  wcmd_rptr := (wcmd_rptr + 1) % (2*COMMANDS);
  w_active := true;
  w_beats := 0;
  b_pending := b_pending + 1;
end;

rule "send W beat"
  !fabric_reset & (f_state = RUN | f_state = FLUSH) & w_active & top_has_room(0)
==>
begin
  assert !isundefined(wbuf[buf_rptr % ENTRIES]) "W beat from an empty buffer entry";
  top_take_beat(0, w_beats, wbuf[buf_rptr % ENTRIES], w_beats = BEATS-1);
  undefine wbuf[buf_rptr % ENTRIES];
  buf_rptr := (buf_rptr + 1) % (2*ENTRIES);
  w_beats := w_beats + 1;
  if w_beats = BEATS then
    w_active := false;
    w_beats := 0;
  end;
end;

rule "receive B"
  !fabric_reset & b_return[0] > 0
==>
begin
  assert b_pending > 0 "B with no write outstanding";
  b_return[0] := b_return[0] - 1;
  b_pending := b_pending - 1;
  wr_done := wr_done + 1;
end;

-- FABRIC SIDE, READS

rule "issue AR"
  !fabric_reset & f_state = RUN & !ar_pending & rcmd_wptr_seen != rcmd_rptr
==>
begin
  assert !(link_reset & f_sees_lreset) "fabric side issues while the link side is in reset";
  rcmd_rptr := (rcmd_rptr + 1) % (2*READS);
  ar_pending := true;
  read_data := memory;
  noc_read := N_ANSWERED;
end;

rule "receive R"
  !fabric_reset & noc_read = N_ANSWERED
==>
begin
  assert ar_pending "R with no read outstanding";
  if f_state = RUN then
    assert rd_count(id_wptr, id_rptr_seen) < READS "ID FIFO overflow";
    rob := read_data;
    id_wptr := (id_wptr + 1) % (2*READS);
  end;
  ar_pending := false;
  noc_read := N_IDLE;
  undefine read_data;
end;

-- PORT 1 WRITER

rule "port 1 AW"
  !fabric_reset & other_writes = 0 & !other_active
==>
begin
  other_writes := 1;
  other_active := true;
  other_beats := 0;
  other_b_pending := 1;
end;

rule "port 1 W beat"
  !fabric_reset & other_active & top_has_room(1)
==>
begin
  top_take_beat(1, other_beats, 0, other_beats = BEATS-1);
  other_beats := other_beats + 1;
  if other_beats = BEATS then
    other_active := false;
    other_beats := 0;
  end;
end;

rule "port 1 B"
  !fabric_reset & b_return[1] > 0
==>
begin
  assert other_b_pending > 0 "B with no write outstanding on port 1";
  b_return[1] := b_return[1] - 1;
  other_b_pending := 0;
end;

-- WRITE-COMBINING BUFFERS

-- The two buffers are kept by role. A swap moves the filling buffer's lines into the
-- empty draining one, which is the same as exchanging the buffers and gives each
-- state one form.

rule "swap buffers"
  !fabric_reset
  & (forall p: port_t do forall s: slot_t do !lines[DRAINING][p][s].used end end)
  & (exists p: port_t do exists s: slot_t do lines[FILLING][p][s].used end end)
==>
begin
  for p: port_t do
    for s: slot_t do
      if lines[FILLING][p][s].used then
        lines[FILLING][p][s].closed := true;
      end;
      lines[DRAINING][p][s] := lines[FILLING][p][s];
      clear_line(FILLING, p, s);
    end;
  end;
end;

ruleset p: port_t do
  rule "drain line"
    !fabric_reset & lines[DRAINING][p][0].used
  ==>
  var d: buffer_t;
  begin
    d := DRAINING;
    assert lines[d][p][0].closed "open line in the draining buffer";
    if p = 0 then
      for i: beat_t do
        if lines[d][p][0].has[i] then
          assert lines[d][p][0].data[i] > memory[i] "write applied out of order";
          assert !applied[lines[d][p][0].data[i]][i] "write applied twice";
          applied[lines[d][p][0].data[i]][i] := true;
          memory[i] := lines[d][p][0].data[i];
        end;
      end;
    end;
    if lines[d][p][0].last then
      b_return[p] := b_return[p] + 1;
    end;
    lines[d][p][0] := lines[d][p][1];
    clear_line(d, p, 1);
  end;
end;

-- SYNCHRONIZERS

rule "sync f_hold into lclk"
  !link_reset & l_sees_fhold != f_hold
==>
begin
  l_sees_fhold := f_hold;
  link_react();
end;

rule "sync l_hold into fclk"
  !fabric_reset & f_sees_lhold != l_hold
==>
begin
  f_sees_lhold := l_hold;
  fabric_react();
end;

-- Each side's reset state crosses as a level of its own, because its hold is low in reset

rule "sync fabric reset into lclk"
  !link_reset & l_sees_freset != fabric_reset
==>
begin
  l_sees_freset := fabric_reset;
  link_react();
end;

rule "sync link reset into fclk"
  !fabric_reset & f_sees_lreset != link_reset
==>
begin
  f_sees_lreset := link_reset;
  fabric_react();
end;

-- Pointers and counts of one direction are sampled together. Each hold has its own
-- synchronizer, so it can arrive before or after them.

rule "sync link counts into fclk"
  !fabric_reset & !fabric_settled()
==>
begin
  wcmd_wptr_seen := wcmd_wptr;
  buf_wptr_seen := buf_wptr;
  rcmd_wptr_seen := rcmd_wptr;
  id_rptr_seen := id_rptr;
end;

rule "sync fabric counts into lclk"
  !link_reset & !link_settled()
==>
begin
  wcmd_rptr_seen := wcmd_rptr;
  buf_rptr_seen := buf_rptr;
  rcmd_rptr_seen := rcmd_rptr;
  id_wptr_seen := id_wptr;
  wr_done_seen := wr_done;
end;

-- RESETS

-- A domain reset drops the controller and its traffic state but leaves the crossing
-- ends alone, because the other side may still be sampling them. Its hold stays low.
rule "link reset"
  !link_reset & link_resets < LINK_RESETS
==>
begin
  link_resets := link_resets + 1;
  link_reset := true;
  expose_pending();
  if host_read = H_OPEN then
    end_read();
  end;
  host_beats := 0;
  drop_link_control();
  wr_issued := 0;
  l_state := HOLD;
  l_hold := false;
  l_seen := false;
  l_cleared := false;
  l_go := false;
  l_sees_fhold := false;
  l_sees_freset := false;
  wcmd_rptr_seen := 0;
  buf_rptr_seen := 0;
  rcmd_rptr_seen := 0;
  id_wptr_seen := 0;
  wr_done_seen := 0;
end;

-- A reset lasts long enough for the other side to see it, unless that side is in
-- reset itself
rule "link reset release"
  link_reset & (f_sees_lreset | fabric_reset)
==>
begin
  link_reset := false;
end;

rule "fabric reset"
  !fabric_reset & fabric_resets < FABRIC_RESETS
==>
begin
  fabric_resets := fabric_resets + 1;
  fabric_reset := true;
  expose_pending();
  if host_read = H_OPEN then
    read_fabric_exposed := true;
  end;
  f_state := HOLD;
  f_hold := false;
  f_seen := false;
  f_cleared := false;
  f_go := false;
  f_sees_lhold := false;
  f_sees_lreset := false;
  wcmd_wptr_seen := 0;
  buf_wptr_seen := 0;
  rcmd_wptr_seen := 0;
  id_rptr_seen := 0;
  drop_fabric_control();
  other_active := false;
  other_beats := 0;
  other_b_pending := 0;
  for b: buffer_t do for p: port_t do for s: slot_t do clear_line(b, p, s); end; end; end;
  b_return[0] := 0;
  b_return[1] := 0;
  noc_read := N_IDLE;
  undefine read_data;
end;

rule "fabric reset release"
  fabric_reset & (l_sees_freset | link_reset)
==>
begin
  fabric_reset := false;
end;

-- LINK CONTROLLER

rule "link flushes read"
  !link_reset & l_state = FLUSH & rd_state != RD_NONE
==>
begin
  if rd_state = RD_ISSUED & id_wptr_seen != id_rptr then
    for i: beat_t do
      assert rob[i] >= host_floor() "read returned data older than an earlier posted write";
    end;
    end_read();
    id_rptr := (id_rptr + 1) % (2*READS);
    undefine rob;
  else
    assert read_fabric_exposed "completer abort without a fabric reset";
    end_read();
  end;
  rd_state := RD_NONE;
  undefine rd_recorded;
end;

rule "link flush done"
  !link_reset & l_state = FLUSH & rd_state = RD_NONE & !rx_inside
==>
begin
  drop_link_control();
  l_state := HOLD;
  l_seen := false;
  l_cleared := false;
end;

rule "link raises hold"
  !link_reset & l_state = HOLD & !l_hold & fabric_sees_link()
==>
begin
  l_hold := true;
  link_react();
end;

rule "link clears its ends"
  !link_reset & l_state = HOLD & l_hold & l_seen & !l_cleared
==>
begin
  clear_link_ends();
  l_cleared := true;
end;

rule "link lowers hold"
  !link_reset & l_state = HOLD & l_hold & l_cleared & fabric_sees_link()
==>
begin
  l_state := RELEASE;
  l_hold := false;
  link_react();
end;

-- A fabric hold that fell while the fabric ends were not clear means a fabric reset,
-- so the handshake starts again
rule "link runs"
  !link_reset & l_state = RELEASE & l_go & link_settled()
==>
begin
  l_go := false;
  if link_sees_clear() then
    l_state := RUN;
    l_seen := false;
    l_cleared := false;
    assert link_ends_clear() "link ends not clear after the handshake";
    assert fabric_ends_clear() | f_state != RUN "fabric ends not clear after the handshake";
  else
    l_state := HOLD;
    l_seen := false;
    l_cleared := false;
  end;
  link_react();
end;

-- FABRIC CONTROLLER

rule "fabric flush done"
  !fabric_reset & f_state = FLUSH & !w_active & b_pending = 0 & !ar_pending
==>
begin
  f_state := HOLD;
  f_seen := false;
  f_cleared := false;
  f_go := false;
end;

rule "fabric raises hold"
  !fabric_reset & f_state = HOLD & !f_hold & link_sees_fabric()
==>
begin
  f_hold := true;
  fabric_react();
end;

rule "fabric clears its ends"
  !fabric_reset & f_state = HOLD & f_hold & f_seen & !f_cleared
==>
begin
  clear_fabric_ends();
  f_cleared := true;
end;

-- The fabric side lowers its hold last, as it enters RUN
rule "fabric runs"
  !fabric_reset & f_state = HOLD & f_hold & f_cleared & f_go & fabric_settled()
==>
begin
  f_go := false;
  if fabric_sees_clear() & !f_sees_lreset then
    f_state := RUN;
    f_hold := false;
    f_seen := false;
    f_cleared := false;
    assert fabric_ends_clear() "fabric ends not clear after the handshake";
  else
    f_seen := false;
  end;
  fabric_react();
end;

rule "idle"
  quiet()
==>
begin
end;

-- PROPERTIES

invariant "every write applied once or dropped by a reset"
  quiet() -> forall s: write_t do !accepted[s] | exposed[s] | (applied[s][0] & applied[s][1]) end;

invariant "no completion is owed when quiet"
  quiet() -> host_read != H_OPEN;

liveness "every request ends"
  quiet();
