-- SIZES
const
  CLIENTS: 2;          -- clients named by the calendars
  TRAFFIC: 1;          -- clients that send blocks, from client 0 up
  WORDS: 2;            -- queue region of each client
  DEPTH: 2;            -- partition FIFO
  SLOTS: 2;            -- calendar slots per table
  FRAME: 2;            -- overhead blocks per overhead frame
  ONE: 2;
  HWM: 0;
  START_LEVEL: 0;
  TABLE_SWITCH: true;  -- software may request a table switch
  PHY_RESET: true;     -- the PHY reset may be asserted

-- BROKEN VARIANTS
  RELEASE_AT_STEP: false;      -- word released at the credit step, not at the macro sample
  TOP_TABLE_REGISTER: false;   -- credit step uses the table last switched to, not the demand's
  CLEAR_AT_ASSERT: false;      -- PHY side clears its read pointer as its reset is asserted
  PHY_RESET_NO_WAIT: false;    -- PHY side leaves reset without the core side's acknowledge
  TWO_PHASE: false;            -- PHY side raises its reset status without waiting for the acknowledge to fall
  RESTART_NO_DRAIN: false;     -- core side restarts before the answers to its open demands

type
  client_t: 0..CLIENTS-1;
  word_t: 0..WORDS-1;
  count_t: 0..WORDS;
  mark_t: 0..2;                -- 1 and 2 mark two blocks of a client, in source order
  table_t: 0..1;
  credit_t: -2*ONE..ONE;
  ptr_t: 0..2*DEPTH-1;
  entry_t: 0..DEPTH-1;
  top_index_t: 0..2*DEPTH-1;
  position_t: 0..SLOTS;
  index_t: 0..FRAME-1;
  kind_t: enum {DATA, START, TERM, IDLE};
  owner_t: enum {FREE, QUEUED, READING};
  result_t: enum {R_BLOCK, R_IDLE, R_ERROR};
  stage_t: enum {DEMANDED, STEPPED};
  slot_kind_t: enum {OVERHEAD, EMPTY, CLIENT};
  packet_t: enum {UNKNOWN, BETWEEN, INSIDE};
  fate_t: enum {OPEN, DELIVERED, LOST};
  part_state_t: enum {RUN, DRAIN};
  phy_state_t: enum {PHY_RUN, PHY_WAIT_LOW, PHY_WAIT_ACK};

  block_t: record
    client: client_t;
    mark: mark_t;
    kind: kind_t;
  end;

  demand_t: record
    client: client_t;
    table: table_t;
    stage: stage_t;
    result: result_t;
    word: word_t;
  end;

  slot_t: record
    kind: slot_kind_t;
    position: position_t;
    table: table_t;
    index: index_t;            -- overhead index
    client: client_t;
    answered: boolean;
    discard: boolean;
    result: result_t;
    data: block_t;
  end;

var
-- INGRESS
  source_mark: array [client_t] of mark_t;
  source_inside: array [client_t] of boolean;
  stage_full: boolean;
  stage: block_t;

-- QUEUES
  word: array [client_t] of array [word_t] of block_t;
  owner: array [client_t] of array [word_t] of owner_t;
  head: array [client_t] of word_t;
  tail: array [client_t] of word_t;
  used: array [client_t] of count_t;
  avail: array [client_t] of count_t;
  between: array [client_t] of boolean;
  credit: array [client_t] of credit_t;

-- TOP DEMANDS IN FLIGHT
  top: array [top_index_t] of demand_t;
  top_count: 0..2*DEPTH;
  top_table: table_t;

-- PARTITION CORE SIDE
  part_state: part_state_t;
  position: position_t;
  oh_index: index_t;
  active: table_t;
  pending: boolean;
  requested: boolean;          -- one request per run
  order: array [entry_t] of slot_t;
  order_count: 0..DEPTH;
  reserve_ptr: ptr_t;
  write_ptr: ptr_t;
  read_ptr_core: ptr_t;
  fifo: array [entry_t] of slot_t;
  status_core: boolean;
  ack: boolean;

-- PARTITION PHY SIDE
  phy_state: phy_state_t;
  read_ptr: ptr_t;
  write_ptr_phy: ptr_t;
  status: boolean;
  ack_phy: boolean;

-- SCOREBOARD
  fate: array [client_t] of array [1..2] of fate_t;
  out_packet: array [client_t] of packet_t;
  need_boundary: array [client_t] of boolean;
  out_position: position_t;
  out_index: index_t;
  out_table: table_t;
  out_synced: boolean;
  read_ptr_at_reset: ptr_t;

-- CALENDAR AND INCREMENTS
function calendar(t: table_t; s: 0..SLOTS-1): client_t;
begin
  if t = s then return 0; else return 1; endif;
end;

function increment(c: client_t; t: table_t): 1..ONE;
begin
  if c = t then return ONE; else return 1; endif;
end;

-- BLOCK FLAGS
function boundary(k: kind_t): boolean;
begin
  return k = START | k = IDLE;
end;

function end_flag(k: kind_t): boolean;
begin
  return k = TERM | k = IDLE;
end;

function fill(a: ptr_t; b: ptr_t): 0..2*DEPTH-1;
begin
  if a >= b then return a - b; else return a + 2*DEPTH - b; endif;
end;

function owned(c: client_t; o: owner_t): count_t;
var n: count_t;
begin
  n := 0;
  for w: word_t do
    if owner[c][w] = o then n := n + 1; endif;
  endfor;
  return n;
end;

-- SCOREBOARD
procedure lose(b: block_t);
begin
  if b.mark != 0 then
    assert fate[b.client][b.mark] = OPEN "a block lost twice";
    fate[b.client][b.mark] := LOST;
  endif;
end;

procedure lose_slot(s: slot_t);
begin
  if isundefined(s.kind) then
    return;
  endif;
  if s.kind = CLIENT & s.answered then
    if s.result = R_BLOCK then
      lose(s.data);
    endif;
  endif;
end;

procedure deliver(b: block_t);
begin
  if b.mark != 0 then
    assert fate[b.client][b.mark] = OPEN "a block delivered twice, or after it was dropped";
    fate[b.client][b.mark] := DELIVERED;
  endif;
  if b.mark = 2 then
    assert fate[b.client][1] != OPEN "a block overtaken, or lost without cause";
  endif;

  assert !need_boundary[b.client] | boundary(b.kind) "idle in front of a block without the boundary flag";
  need_boundary[b.client] := false;
  if end_flag(b.kind) then
    out_packet[b.client] := BETWEEN;
  else
    out_packet[b.client] := INSIDE;
  endif;
end;

procedure check_output(e: slot_t);
begin
  if e.kind = OVERHEAD then
    assert out_position = 0 "overhead block out of calendar order";
    assert e.index = out_index "overhead index out of sequence";
    out_index := (e.index + 1) % FRAME;
    out_table := e.table;
    out_synced := true;
  else
    assert out_synced "output resumed without overhead index 0";
    assert e.position = out_position "slot out of calendar order";
    if e.kind = CLIENT then
      assert e.table = out_table "slot used a table that the overhead did not announce";
      switch e.result
      case R_BLOCK:
        assert e.data.client = e.client "block of another client";
        deliver(e.data);
      case R_IDLE:
        assert out_packet[e.client] != INSIDE "idle inside a packet";
        need_boundary[e.client] := true;
      case R_ERROR:
        assert out_packet[e.client] != BETWEEN "error block between packets";
      endswitch;
    endif;
  endif;
  out_position := (e.position + 1) % (SLOTS + 1);
end;

-- PARTITION MERGE
procedure merge();
begin
  while order_count > 0 & (order[0].kind != CLIENT | order[0].answered) do
    assert fill(write_ptr, read_ptr) < DEPTH "FIFO written beyond its depth";
    fifo[write_ptr % DEPTH] := order[0];
    fifo[write_ptr % DEPTH].answered := true;
    undefine fifo[write_ptr % DEPTH].discard;
    write_ptr := (write_ptr + 1) % (2*DEPTH);
    for i: entry_t do
      if i < DEPTH-1 then
        order[i] := order[i+1];
      endif;
    endfor;
    undefine order[DEPTH-1];
    order_count := order_count - 1;
  endwhile;
end;

-- START
startstate
begin
  for c: client_t do
    source_mark[c] := 0;
    source_inside[c] := false;
    head[c] := 0;
    tail[c] := 0;
    used[c] := 0;
    avail[c] := 0;
    between[c] := true;
    credit[c] := 0;
    fate[c][1] := OPEN;
    fate[c][2] := OPEN;
    out_packet[c] := BETWEEN;
    need_boundary[c] := false;
    for w: word_t do
      undefine word[c][w];
      owner[c][w] := FREE;
    endfor;
  endfor;
  stage_full := false;
  undefine stage;
  undefine top;
  top_count := 0;
  top_table := 0;
  part_state := RUN;
  position := 0;
  oh_index := 0;
  active := 0;
  pending := false;
  requested := false;
  undefine order;
  order_count := 0;
  reserve_ptr := 0;
  write_ptr := 0;
  read_ptr_core := 0;
  undefine fifo;
  status_core := false;
  ack := false;
  phy_state := PHY_RUN;
  read_ptr := 0;
  write_ptr_phy := 0;
  status := false;
  ack_phy := false;
  out_position := 0;
  out_index := 0;
  out_table := 0;
  out_synced := false;
  undefine read_ptr_at_reset;
end;

-- INGRESS
ruleset c: client_t; k: kind_t; m: mark_t do
  rule "source offers a block"
    c < TRAFFIC
    & !stage_full
    & (m = 0 | m = source_mark[c] + 1)
    & (source_inside[c] -> (k = DATA | k = TERM))
    & (!source_inside[c] -> (k = START | k = IDLE))
  ==>
  begin
    stage.client := c;
    stage.mark := m;
    stage.kind := k;
    stage_full := true;
    if m != 0 then
      source_mark[c] := m;
    endif;
    source_inside[c] := !end_flag(k);
  end;
endruleset;

rule "write stage deletes or queues"
  stage_full
  & ((avail[stage.client] > HWM & stage.kind = IDLE) | used[stage.client] < WORDS)
==>
var c: client_t;
begin
  c := stage.client;
  if avail[c] > HWM & stage.kind = IDLE then
    lose(stage);
  else
    assert owner[c][tail[c]] = FREE "word written while the reader owns it";
    word[c][tail[c]] := stage;
    owner[c][tail[c]] := QUEUED;
    tail[c] := (tail[c] + 1) % WORDS;
    used[c] := used[c] + 1;
    avail[c] := avail[c] + 1;
    between[c] := end_flag(stage.kind);
  endif;
  stage_full := false;
  undefine stage;
end;

-- PARTITION SLOTS
rule "software requests a table switch"
  TABLE_SWITCH & !requested
==>
begin
  pending := true;
  requested := true;
end;

rule "partition starts a slot"
  part_state = RUN & fill(reserve_ptr, read_ptr_core) < DEPTH
==>
var s: slot_t; c: client_t;
begin
  undefine s;
  s.position := position;
  if position = 0 then
    if oh_index = 0 & pending then
      active := 1 - active;
      pending := false;
      top_table := active;
    endif;
    s.kind := OVERHEAD;
    s.table := active;
    s.index := oh_index;
    oh_index := (oh_index + 1) % FRAME;
  else
    c := calendar(active, position - 1);
    s.kind := CLIENT;
    s.client := c;
    s.table := active;
    s.answered := false;
    s.discard := false;
    assert top_count < 2*DEPTH "top holds more demands than the FIFO has entries";
    top[top_count].client := c;
    top[top_count].table := active;
    top[top_count].stage := DEMANDED;
    top_count := top_count + 1;
  endif;
  position := (position + 1) % (SLOTS + 1);
  reserve_ptr := (reserve_ptr + 1) % (2*DEPTH);
  order[order_count] := s;
  order_count := order_count + 1;
  merge();
end;

-- TOP
ruleset i: top_index_t do
  rule "credit step"
    i < top_count & top[i].stage = DEMANDED & (i = 0 | top[i-1].stage != DEMANDED)
  ==>
  var c: client_t; t: table_t; sum: -2*ONE+1..2*ONE; may_start: boolean; w: word_t; terminate: boolean;
  begin
    c := top[i].client;
    if TOP_TABLE_REGISTER then
      t := top_table;
    else
      t := top[i].table;
    endif;
    assert t = top[i].table "credit step used the increment of another table";
    sum := credit[c] + increment(c, t);

    terminate := false;
    w := head[c];
    for n: 1..WORDS do
      if n <= avail[c] then
        if word[c][w].kind = TERM then terminate := true; endif;
        w := (w + 1) % WORDS;
      endif;
    endfor;
    may_start := avail[c] >= START_LEVEL | terminate;

    if avail[c] = 0 then
      if between[c] then
        top[i].result := R_IDLE;
      else
        top[i].result := R_ERROR;
      endif;
      if sum > ONE then credit[c] := ONE; else credit[c] := sum; endif;
    elsif !boundary(word[c][head[c]].kind) then
      top[i].result := R_BLOCK;
      if sum - ONE < -2*ONE then credit[c] := -2*ONE; else credit[c] := sum - ONE; endif;
    elsif sum >= ONE & may_start then
      top[i].result := R_BLOCK;
      credit[c] := sum - ONE;
    else
      top[i].result := R_IDLE;
      if sum > ONE then credit[c] := ONE; else credit[c] := sum; endif;
    endif;

    if top[i].result = R_BLOCK then
      assert owner[c][head[c]] = QUEUED "credit step took a word that holds no block";
      owner[c][head[c]] := READING;
      top[i].word := head[c];
      head[c] := (head[c] + 1) % WORDS;
      avail[c] := avail[c] - 1;
      if RELEASE_AT_STEP then
        used[c] := used[c] - 1;
      endif;
    endif;
    top[i].stage := STEPPED;
  end;
endruleset;

-- The macro sample and the answer are one step: the first changes only the queue and the second only the partition.
rule "macro samples and the top answers the oldest demand"
  top_count > 0 & top[0].stage = STEPPED
==>
var found: boolean; j: entry_t; c: client_t; w: word_t; b: block_t;
begin
  c := top[0].client;
  undefine b;
  if top[0].result = R_BLOCK then
    w := top[0].word;
    assert owner[c][w] = READING "read sampled a word that it does not own";
    b := word[c][w];
    owner[c][w] := FREE;
    undefine word[c][w];
    if !RELEASE_AT_STEP then
      used[c] := used[c] - 1;
    endif;
  endif;

  found := false;
  for n: entry_t do
    if !found & n < order_count then
      if order[n].kind = CLIENT & !order[n].answered then
        found := true;
        j := n;
      endif;
    endif;
  endfor;
  assert found "answer with no open slot";
  assert order[j].client = c & order[j].table = top[0].table "answer paired with another slot";
  order[j].answered := true;
  order[j].result := top[0].result;
  if top[0].result = R_BLOCK then
    order[j].data := b;
  endif;
  if order[j].discard then
    lose_slot(order[j]);
    for n: entry_t do
      if n >= j & n < DEPTH-1 then
        order[n] := order[n+1];
      endif;
    endfor;
    undefine order[DEPTH-1];
    order_count := order_count - 1;
  elsif part_state = RUN then
    merge();
  endif;

  for n: top_index_t do
    if n < 2*DEPTH-1 then
      top[n] := top[n+1];
    endif;
  endfor;
  undefine top[2*DEPTH-1];
  top_count := top_count - 1;
end;

-- PHY SIDE
rule "PHY side reads the FIFO"
  phy_state = PHY_RUN & read_ptr != write_ptr_phy
==>
begin
  assert !isundefined(fifo[read_ptr % DEPTH].kind) "PHY side read an entry that holds no block";
  check_output(fifo[read_ptr % DEPTH]);
  undefine fifo[read_ptr % DEPTH];
  read_ptr := (read_ptr + 1) % (2*DEPTH);
end;

-- CROSSINGS
rule "read pointer reaches the core side"
  part_state = RUN & !status_core & read_ptr_core != read_ptr
==>
begin
  read_ptr_core := read_ptr;
end;

rule "write pointer reaches the PHY side"
  phy_state = PHY_RUN & write_ptr_phy != write_ptr
==>
begin
  write_ptr_phy := write_ptr;
end;

rule "reset status reaches the core side"
  status_core != status
==>
begin
  status_core := status;
end;

rule "acknowledge reaches the PHY side"
  ack_phy != ack
==>
begin
  ack_phy := ack;
end;

-- PHY RESET
-- The PHY side stays in reset until the handshake ends, however short the pulse on its pin.
rule "PHY reset asserted"
  PHY_RESET & phy_state = PHY_RUN
==>
begin
  phy_state := PHY_WAIT_LOW;
  read_ptr_at_reset := read_ptr;
  if CLEAR_AT_ASSERT then
    read_ptr := 0;
  endif;
  write_ptr_phy := 0;
  for c: client_t do
    out_packet[c] := UNKNOWN;
    need_boundary[c] := false;
  endfor;
  out_position := 0;
  out_index := 0;
  out_synced := false;
end;

rule "PHY side raises its reset status"
  phy_state = PHY_WAIT_LOW & (!ack_phy | TWO_PHASE)
==>
begin
  status := true;
  phy_state := PHY_WAIT_ACK;
end;

rule "PHY side leaves reset"
  phy_state = PHY_WAIT_ACK & (ack_phy | PHY_RESET_NO_WAIT)
==>
begin
  read_ptr := 0;
  phy_state := PHY_RUN;
  status := false;
end;

rule "core side empties the FIFO"
  part_state = RUN & status_core
==>
var p: ptr_t; n: 0..DEPTH;
begin
  p := read_ptr_at_reset;
  n := fill(write_ptr, read_ptr_at_reset);
  for m: 1..DEPTH do
    if m <= n then
      lose_slot(fifo[p % DEPTH]);
      p := (p + 1) % (2*DEPTH);
    endif;
  endfor;
  undefine fifo;
  undefine read_ptr_at_reset;
  write_ptr := 0;
  reserve_ptr := 0;
  read_ptr_core := 0;

  n := 0;
  for m: entry_t do
    if m < order_count then
      if order[m].kind = CLIENT & !order[m].answered then
        order[n] := order[m];
        order[n].discard := true;
        n := n + 1;
      else
        lose_slot(order[m]);
      endif;
    endif;
  endfor;
  for m: entry_t do
    if m >= n then
      undefine order[m];
    endif;
  endfor;
  order_count := n;

  part_state := DRAIN;
  ack := true;
end;

rule "core side restarts"
  part_state = DRAIN & !status_core & (order_count = 0 | RESTART_NO_DRAIN)
==>
begin
  undefine order;
  order_count := 0;
  part_state := RUN;
  ack := false;
  position := 0;
  oh_index := 0;
end;

-- PROPERTIES
invariant "avail counts the queued words"
  forall c: client_t do
    owned(c, QUEUED) = avail[c]
  endforall;

invariant "FIFO entries reserved within its depth"
  fill(reserve_ptr, read_ptr_core) <= DEPTH;

liveness "marked blocks leave the queue"
  fate[0][1] != OPEN & fate[0][2] != OPEN;
