-- SIZES
const
  PARTITIONS: 2;
  WORDS: 2;            -- queue region of client 0
  DEPTH: 2;            -- partition FIFO
  SLOTS: 2;            -- calendar slots per overhead block
  SYNC: 2;             -- synchronizer stages of each FIFO pointer
  LATENCY: 10;         -- core cycles from slot start to FIFO write
  ORDER: 8;            -- in-order queue, with room for the slots of the broken variant

-- BROKEN VARIANTS
  RELEASE_AT_STEP: false;      -- word released at the credit step, not at the macro sample
  NO_RESERVATION: false;       -- slot start compares written entries, not reserved ones
  MASK_AFTER_STEP: false;      -- conflict resolved after both credit steps

type
  part_t: 0..PARTITIONS-1;
  phy_t: 0..0;                 -- partitions modelled with their merge and FIFO
  client_t: 0..1;              -- both in bank 0, client 1 has no traffic
  word_t: 0..WORDS-1;
  count_t: 0..WORDS;
  mark_t: 0..2;                -- 1 and 2 mark two blocks of client 0, in source order
  ptr_t: 0..2*DEPTH-1;
  entry_t: 0..ORDER-1;
  position_t: 0..SLOTS;
  age_t: 0..LATENCY;
  result_t: enum {R_BLOCK, R_IDLE};
  owner_t: enum {FREE, QUEUED, READING};
  offer_t: enum {NONE, PLAIN, MARKED};
  other_t: enum {NO_DEMAND, CLIENT_0, CLIENT_1};

  demand_t: record
    valid: boolean;
    client: client_t;
    masked: boolean;
  end;

  read_t: record
    valid: boolean;
    client: client_t;
    result: result_t;
    word: word_t;
  end;

  answer_t: record             -- the block itself is checked as it is read
    valid: boolean;
    client: client_t;
  end;

  slot_t: record
    overhead: boolean;
    client: client_t;
    answered: boolean;
    age: age_t;
  end;

var
-- LANE 0 WRITE STAGE
  stage_valid: boolean;
  stage_mark: mark_t;
  source_mark: mark_t;

-- CLIENT 0 QUEUE AND BANK 0
  word: array [word_t] of mark_t;
  owner: array [word_t] of owner_t;
  head: word_t;
  tail: word_t;
  used: count_t;
  avail: count_t;

-- PIPELINE REGISTERS, BY THE CYCLE THAT LOADS THEM
  demand: array [part_t] of demand_t;     -- 0, partition demand register
  checked: array [part_t] of demand_t;    -- 1, top demand register after the conflict check
  address: array [part_t] of read_t;      -- 2, read address register after the credit step
  sampled: array [part_t] of read_t;      -- 3, macro input register
  data: array [part_t] of answer_t;       -- 4, data register beside the bank
  lane: array [part_t] of answer_t;       -- 5, lane register in the partition's column
  block: array [part_t] of answer_t;      -- 6, partition block input register

-- PARTITION 0
  position: array [phy_t] of position_t;
  order: array [phy_t] of array [entry_t] of slot_t;
  order_count: array [phy_t] of 0..ORDER;
  reserve_ptr: array [phy_t] of ptr_t;
  write_ptr: array [phy_t] of ptr_t;
  read_ptr: array [phy_t] of ptr_t;
  read_sync: array [phy_t] of array [1..SYNC] of ptr_t;
  write_sync: array [phy_t] of array [1..SYNC] of ptr_t;

-- SCOREBOARD
  read_marks: 0..2;            -- marked blocks of client 0 read so far

function in_flight(k: part_t): 0..7;
var n: 0..7;
begin
  n := 0;
  if demand[k].valid then n := n + 1; endif;
  if checked[k].valid then n := n + 1; endif;
  if address[k].valid then n := n + 1; endif;
  if sampled[k].valid then n := n + 1; endif;
  if data[k].valid then n := n + 1; endif;
  if lane[k].valid then n := n + 1; endif;
  if block[k].valid then n := n + 1; endif;
  return n;
end;

function fill(a: ptr_t; b: ptr_t): 0..2*DEPTH-1;
begin
  if a >= b then return a - b; else return a + 2*DEPTH - b; endif;
end;

function owned(o: owner_t): count_t;
var n: count_t;
begin
  n := 0;
  for w: word_t do
    if owner[w] = o then n := n + 1; endif;
  endfor;
  return n;
end;

function reads_in_flight(): count_t;
var n: count_t;
begin
  n := 0;
  for k: part_t do
    if address[k].valid then
      if address[k].result = R_BLOCK then n := n + 1; endif;
    endif;
  endfor;
  return n;
end;

procedure clear_demand(var d: demand_t);
begin
  undefine d;
  d.valid := false;
end;

procedure clear_read(var r: read_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_answer(var a: answer_t);
begin
  undefine a;
  a.valid := false;
end;

-- START
startstate
begin
  stage_valid := false;
  undefine stage_mark;
  source_mark := 0;
  for w: word_t do
    word[w] := 0;
    owner[w] := FREE;
  endfor;
  head := 0;
  tail := 0;
  used := 0;
  avail := 0;
  for k: part_t do
    clear_demand(demand[k]);
    clear_demand(checked[k]);
    clear_read(address[k]);
    clear_read(sampled[k]);
    clear_answer(data[k]);
    clear_answer(lane[k]);
    clear_answer(block[k]);
  endfor;
  for k: phy_t do
    position[k] := 0;
    undefine order[k];
    order_count[k] := 0;
    reserve_ptr[k] := 0;
    write_ptr[k] := 0;
    read_ptr[k] := 0;
    for s: 1..SYNC do
      read_sync[k][s] := 0;
      write_sync[k][s] := 0;
    endfor;
  endfor;
  read_marks := 0;
end;

-- CORE CYCLE
-- Every register is computed from the values at the start of the cycle and loaded at its end.
-- Partition 1 is granted every step, and it makes a demand for either client in any cycle in which it has fewer than DEPTH slots in flight.
ruleset offer: offer_t; grant: boolean; take: boolean; other: other_t do
  rule "core cycle"
    (offer = MARKED -> source_mark < 2)
    & (other != NO_DEMAND -> in_flight(1) < DEPTH)
  ==>
  var
    next_demand: array [part_t] of demand_t;
    next_checked: array [part_t] of demand_t;
    next_address: array [part_t] of read_t;
    next_data: array [part_t] of answer_t;
    write_word: word_t;
    writes: boolean;
    captured: array [word_t] of boolean;
    found: boolean;
    j: entry_t;
    s: slot_t;
    conflict: boolean;
  begin
    -- CYCLE 4: read data of the word that the macro sampled at the last edge
    for w: word_t do
      captured[w] := false;
    endfor;
    for k: part_t do
      clear_answer(next_data[k]);
      if sampled[k].valid then
        next_data[k].valid := true;
        if k = 0 then
          next_data[k].client := sampled[k].client;
        endif;
        if sampled[k].result = R_BLOCK then
          captured[sampled[k].word] := true;
          if word[sampled[k].word] = 1 then
            assert read_marks = 0 "block read twice, or out of order";
            read_marks := 1;
          elsif word[sampled[k].word] = 2 then
            assert read_marks = 1 "block lost, or read out of order";
            read_marks := 2;
          endif;
        endif;
      endif;
    endfor;

    -- LANE WRITE STAGE: the full test counts reads in flight
    writes := stage_valid & used < WORDS;
    if writes then
      write_word := tail;
      assert owner[write_word] = FREE "full queue word rewritten before its read sampled it";
      for k: part_t do
        if address[k].valid then
          if address[k].result = R_BLOCK & address[k].word = write_word then
            error "word read and written in one cycle";
          endif;
        endif;
      endfor;
    endif;

    -- CYCLE 3: macro samples the read address and releases the word
    for k: part_t do
      if address[k].valid then
        if address[k].result = R_BLOCK then
          assert owner[address[k].word] = READING "read sampled a word that it does not own";
          owner[address[k].word] := FREE;
          if !RELEASE_AT_STEP then
            used := used - 1;
          endif;
        endif;
      endif;
    endfor;
    for w: word_t do
      if captured[w] & owner[w] = FREE then
        word[w] := 0;
      endif;
    endfor;

    -- CYCLE 2: credit step, in partition order, before this cycle's write
    for k: part_t do
      clear_read(next_address[k]);
      if checked[k].valid then
        next_address[k].valid := true;
        next_address[k].client := checked[k].client;
        next_address[k].result := R_IDLE;
        if !checked[k].masked & checked[k].client = 0 & avail > 0 & (grant | k = 1) then
          next_address[k].result := R_BLOCK;
          next_address[k].word := head;
          assert owner[head] = QUEUED "credit step took a word that holds no block";
          owner[head] := READING;
          head := (head + 1) % WORDS;
          avail := avail - 1;
          if RELEASE_AT_STEP then
            used := used - 1;
          endif;
        endif;
      endif;
    endfor;
    if MASK_AFTER_STEP then
      if checked[0].valid & checked[1].valid then
        if next_address[1].result = R_BLOCK then
          -- bank 0 serves partition 0 and the lost read leaves its word behind
          next_address[1].result := R_IDLE;
          undefine next_address[1].word;
        endif;
      endif;
    endif;

    if writes then
      word[write_word] := stage_mark;
      owner[write_word] := QUEUED;
      tail := (tail + 1) % WORDS;
      used := used + 1;
      avail := avail + 1;
      stage_valid := false;
      undefine stage_mark;
    endif;

    -- CYCLE 1: conflict check, both clients are in bank 0
    conflict := demand[0].valid & demand[1].valid;
    for k: part_t do
      next_checked[k] := demand[k];
      if demand[k].valid then
        next_checked[k].masked := k = 1 & conflict & !MASK_AFTER_STEP;
      endif;
    endfor;

    -- CYCLE 7: in-order merge and FIFO write
    for k: phy_t do
      if block[k].valid then
        found := false;
        for n: entry_t do
          if !found & n < order_count[k] then
            if !order[k][n].overhead & !order[k][n].answered then
              found := true;
              j := n;
            endif;
          endif;
        endfor;
        assert found "answer with no open slot";
        assert order[k][j].client = block[k].client "answer paired with another client's slot";
        order[k][j].answered := true;
      endif;
      if order_count[k] > 0 then
        if order[k][0].overhead | order[k][0].answered then
          assert fill(write_ptr[k], read_ptr[k]) < DEPTH "FIFO written beyond its depth";
          write_ptr[k] := (write_ptr[k] + 1) % (2*DEPTH);
          for n: entry_t do
            if n < ORDER-1 then
              order[k][n] := order[k][n+1];
            endif;
          endfor;
          undefine order[k][ORDER-1];
          order_count[k] := order_count[k] - 1;
        endif;
      endif;
      for n: entry_t do
        if n < order_count[k] then
          assert order[k][n].age < LATENCY "slot not written into the FIFO within its latency";
          order[k][n].age := order[k][n].age + 1;
        endif;
      endfor;
    endfor;

    -- CYCLE 0: slot start reserves a FIFO entry, partition 1 demands at will
    clear_demand(next_demand[1]);
    if other != NO_DEMAND then
      next_demand[1].valid := true;
      next_demand[1].client := (other = CLIENT_0 ? 0 : 1);
      next_demand[1].masked := false;
    endif;
    for k: phy_t do
      clear_demand(next_demand[k]);
      if NO_RESERVATION then
        found := fill(write_ptr[k], read_sync[k][SYNC]) < DEPTH;
      else
        found := fill(reserve_ptr[k], read_sync[k][SYNC]) < DEPTH;
      endif;
      if found then
        assert order_count[k] < DEPTH | NO_RESERVATION "more slots in flight than FIFO entries";
        undefine s;
        s.age := 0;
        if position[k] = 0 then
          s.overhead := true;
        else
          s.overhead := false;
          s.client := 0;
          s.answered := false;
          next_demand[k].valid := true;
          next_demand[k].client := s.client;
          next_demand[k].masked := false;
        endif;
        if order_count[k] < ORDER then
          order[k][order_count[k]] := s;
          order_count[k] := order_count[k] + 1;
        else
          error "in-order queue overflow";
        endif;
        position[k] := (position[k] + 1) % (SLOTS + 1);
        reserve_ptr[k] := (reserve_ptr[k] + 1) % (2*DEPTH);
      endif;
    endfor;

    -- PHY SIDE AND POINTER SYNCHRONIZERS
    for k: phy_t do
      for s: 1..SYNC do
        if s < SYNC then
          read_sync[k][SYNC-s+1] := read_sync[k][SYNC-s];
          write_sync[k][SYNC-s+1] := write_sync[k][SYNC-s];
        endif;
      endfor;
      if take & read_ptr[k] != write_sync[k][SYNC] then
        read_ptr[k] := (read_ptr[k] + 1) % (2*DEPTH);
      endif;
    endfor;

    -- REGISTER LOADS
    for k: phy_t do
      read_sync[k][1] := read_ptr[k];
      write_sync[k][1] := write_ptr[k];
    endfor;
    for k: part_t do
      block[k] := lane[k];
      lane[k] := data[k];
      data[k] := next_data[k];
      sampled[k] := address[k];
      address[k] := next_address[k];
      checked[k] := next_checked[k];
      demand[k] := next_demand[k];
      if sampled[k].valid then
        if sampled[k].result != R_BLOCK then
          undefine sampled[k].word;
        endif;
      endif;
    endfor;

    -- LANE OFFER
    if !stage_valid & offer != NONE then
      stage_valid := true;
      if offer = MARKED then
        source_mark := source_mark + 1;
        stage_mark := source_mark;
      else
        stage_mark := 0;
      endif;
    endif;
  end;
endruleset;

-- PROPERTIES
invariant "avail counts the queued words"
  owned(QUEUED) = avail;

invariant "FIFO holds no more than its depth"
  forall k: phy_t do fill(write_ptr[k], read_ptr[k]) <= DEPTH endforall;

invariant "a reserved word is sampled at the next edge"
  owned(READING) = reads_in_flight();
