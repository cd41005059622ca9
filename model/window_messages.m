-- SIZES
const
  ENGINES: 2;
  BANKS: 2;
  SLOT_WORDS: 3;
  TAGS: 1;
  DRAIN_TAGS: 2;
  QUEUE_DEPTH: 3;
  READ_REGS: 2;
  DRAIN_ENTRIES: 2;

  -- The model-broken target flips these to show that the checks fire.
  BREAK_SLOT_REUSE: false;
  BREAK_READ_AFTER_WRITE: false;
  BREAK_DRAIN_END: false;

-- TYPES
type
  engine_t: 0..ENGINES-1;
  bank_t: 0..BANKS-1;
  word_t: 0..SLOT_WORDS-1;
  count_t: 0..SLOT_WORDS;
  length_t: 1..SLOT_WORDS;
  tag_t: 0..TAGS-1;
  drain_tag_t: 0..DRAIN_TAGS-1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  held_index_t: 0..READ_REGS-1;
  held_count_t: 0..READ_REGS;
  entry_index_t: 0..DRAIN_ENTRIES-1;
  entry_count_t: 0..DRAIN_ENTRIES;

  -- window word age against the current chunk of the slot's engine
  age_t: enum { OLD, PREV, CUR };
  phase_t: enum { IDLE, DECODE, FINISHED };
  rob_state_t: enum { EMPTY, WAITING, ARRIVED };

  engine_state_t: record
    phase: phase_t;
    length: length_t;                        -- current chunk, words
    sent: count_t;                           -- writes sent, in word order
    next_length: count_t;                    -- queued chunk, 0 if none
    prev_length: count_t;                    -- previous chunk still draining, 0 if none
    write_busy: array [bank_t] of boolean;
    read_busy: array [bank_t] of boolean;
    tag_busy: array [tag_t] of boolean;
    tag_word: array [tag_t] of word_t;
  end;

  write_request_t: record
    valid: boolean;
    word: word_t;
  end;

  read_request_t: record
    valid: boolean;
    word: word_t;
    tag: tag_t;
  end;

  drain_entry_t: record
    word: word_t;
    tag: drain_tag_t;
  end;

  drain_port_t: record
    count: entry_count_t;
    entry: array [entry_index_t] of drain_entry_t;
  end;

  -- good: the macro returned the data of the chunk that the reader expects
  held_t: record
    drain: boolean;
    engine: engine_t;
    engine_tag: tag_t;
    drain_tag: drain_tag_t;
    word: word_t;
    good: boolean;
  end;

  held_regs_t: record
    count: held_count_t;
    entry: array [held_index_t] of held_t;
  end;

  queue_entry_t: record
    engine: engine_t;
    length: length_t;
    finished: boolean;
  end;

  rob_entry_t: record
    state: rob_state_t;
    word: word_t;
    good: boolean;
  end;

-- STATE
var
  window: array [engine_t] of array [word_t] of age_t;
  undrained: array [engine_t] of array [word_t] of boolean;

  engine: array [engine_t] of engine_state_t;

  write_request: array [bank_t] of array [engine_t] of write_request_t;
  read_request: array [bank_t] of array [engine_t] of read_request_t;
  drain_request: array [bank_t] of drain_port_t;
  held: array [bank_t] of held_regs_t;

  write_grant: array [bank_t] of array [engine_t] of boolean;
  read_grant: array [bank_t] of array [engine_t] of boolean;

  chunk_done: array [engine_t] of boolean;
  drain_start: array [engine_t] of boolean;
  drain_end: array [engine_t] of boolean;

  queue: array [queue_index_t] of queue_entry_t;
  queue_count: queue_count_t;

  drain_active: boolean;
  drain_slot: engine_t;
  drain_length: length_t;
  drain_issue: count_t;
  drain_ptr: count_t;
  drain_behind: boolean;                     -- drained chunk's engine has begun a newer chunk
  drain_entries: array [bank_t] of entry_count_t;
  drain_rob: array [drain_tag_t] of rob_entry_t;

  closing: boolean;                          -- no new chunks or copy reads

-- MAPS
function bank_of(e: engine_t; j: word_t): bank_t;
begin
  return (SLOT_WORDS * e + j) % BANKS;
end;

-- SLOT REUSE
function reuse_allows(e: engine_t; j: word_t): boolean;
begin
  if BREAK_SLOT_REUSE then
    return true;
  end;
  return j >= engine[e].prev_length
       | (drain_active & drain_slot = e & drain_ptr > j);
end;

-- GRANT PULSES
-- A pulse is seen by the engine at its next action. Every engine guard
-- needs free entries, so seeing a pulse later only delays that engine.
function write_free(e: engine_t; b: bank_t): boolean;
begin
  return !engine[e].write_busy[b] | write_grant[b][e];
end;

function read_free(e: engine_t; b: bank_t): boolean;
begin
  return !engine[e].read_busy[b] | read_grant[b][e];
end;

procedure see_grants(e: engine_t);
begin
  for b: bank_t do
    if write_grant[b][e] then
      assert engine[e].write_busy[b] "write grant with no write pending";
      engine[e].write_busy[b] := false;
      write_grant[b][e] := false;
    end;
    if read_grant[b][e] then
      assert engine[e].read_busy[b] "read grant with no read pending";
      engine[e].read_busy[b] := false;
      read_grant[b][e] := false;
    end;
  end;
end;

procedure begin_chunk(e: engine_t; n: length_t);
begin
  for j: word_t do
    if window[e][j] = CUR then
      window[e][j] := PREV;
    elsif window[e][j] = PREV then
      window[e][j] := OLD;
    end;
  end;
  if drain_active & drain_slot = e then
    assert !drain_behind "engine began two chunks during one drain";
    drain_behind := true;
  end;
  engine[e].phase := DECODE;
  engine[e].length := n;
  engine[e].sent := 0;
end;

procedure drop_held(b: bank_t);
begin
  for k: held_index_t do
    if k < READ_REGS - 1 then
      held[b].entry[k] := held[b].entry[k + 1];
    end;
  end;
  undefine held[b].entry[READ_REGS - 1];
  held[b].count := held[b].count - 1;
end;

procedure push_held(b: bank_t; h: held_t);
begin
  assert held[b].count < READ_REGS "read granted with no free read-data register";
  held[b].entry[held[b].count] := h;
  held[b].count := held[b].count + 1;
end;

-- RESET
startstate "reset"
begin
  undefine window;
  undefine undrained;
  for e: engine_t do
    for j: word_t do
      window[e][j] := OLD;
      undrained[e][j] := false;
    end;
  end;

  undefine engine;
  for e: engine_t do
    engine[e].phase := IDLE;
    engine[e].next_length := 0;
    engine[e].prev_length := 0;
    for b: bank_t do
      engine[e].write_busy[b] := false;
      engine[e].read_busy[b] := false;
    end;
    for t: tag_t do
      engine[e].tag_busy[t] := false;
    end;
  end;

  undefine write_request;
  undefine read_request;
  undefine drain_request;
  undefine held;
  for b: bank_t do
    for e: engine_t do
      write_request[b][e].valid := false;
      read_request[b][e].valid := false;
      write_grant[b][e] := false;
      read_grant[b][e] := false;
    end;
    drain_request[b].count := 0;
    held[b].count := 0;
    drain_entries[b] := 0;
  end;

  for e: engine_t do
    chunk_done[e] := false;
    drain_start[e] := false;
    drain_end[e] := false;
  end;

  undefine queue;
  queue_count := 0;
  drain_active := false;
  undefine drain_slot;
  undefine drain_length;
  undefine drain_issue;
  undefine drain_ptr;
  undefine drain_behind;
  undefine drain_rob;
  for t: drain_tag_t do
    drain_rob[t].state := EMPTY;
  end;
  closing := false;
end;

-- INPUT UNIT
ruleset e: engine_t; n: length_t do
  rule "input unit assigns a chunk"
    !closing
    & queue_count < QUEUE_DEPTH
    & (engine[e].phase = IDLE | engine[e].next_length = 0)
  ==>
  begin
    queue[queue_count].engine := e;
    queue[queue_count].length := n;
    queue[queue_count].finished := false;
    queue_count := queue_count + 1;
    if engine[e].phase = IDLE then
      begin_chunk(e, n);
    else
      engine[e].next_length := n;
    end;
  end;
end;

-- ENGINE REQUESTS
ruleset e: engine_t do
  rule "engine sends write"
    engine[e].phase = DECODE
    & engine[e].sent < engine[e].length
    & write_free(e, bank_of(e, engine[e].sent))
    & reuse_allows(e, engine[e].sent)
  ==>
  var b: bank_t;
  begin
    see_grants(e);
    b := bank_of(e, engine[e].sent);
    assert !write_request[b][e].valid "write request register already full";
    write_request[b][e].valid := true;
    write_request[b][e].word := engine[e].sent;
    engine[e].write_busy[b] := true;
    engine[e].sent := engine[e].sent + 1;
  end;
end;

-- The lowest free tag is taken, which keeps tag numbering out of the state.
ruleset e: engine_t; j: word_t do
  rule "engine sends copy read"
    !closing
    & engine[e].phase = DECODE
    & j < engine[e].sent
    & (exists t: tag_t do !engine[e].tag_busy[t] endexists)
    & (BREAK_READ_AFTER_WRITE | write_free(e, bank_of(e, j)))
    & read_free(e, bank_of(e, j))
  ==>
  var b: bank_t;
      t: tag_t;
      found: boolean;
  begin
    see_grants(e);
    b := bank_of(e, j);
    found := false;
    for k: tag_t do
      if !found & !engine[e].tag_busy[k] then
        t := k;
        found := true;
      end;
    end;
    assert !read_request[b][e].valid "read request register already full";
    read_request[b][e].valid := true;
    read_request[b][e].word := j;
    read_request[b][e].tag := t;
    engine[e].read_busy[b] := true;
    engine[e].tag_busy[t] := true;
    engine[e].tag_word[t] := j;
  end;
end;

ruleset e: engine_t do
  rule "engine reports chunk finished"
    engine[e].phase = DECODE
    & engine[e].sent = engine[e].length
    & (forall b: bank_t do write_free(e, b) endforall)
    & (forall t: tag_t do !engine[e].tag_busy[t] endforall)
  ==>
  begin
    see_grants(e);
    assert !chunk_done[e] "chunk done pulse not yet seen";
    chunk_done[e] := true;
    engine[e].phase := FINISHED;
  end;
end;

-- BANK ARBITRATION
ruleset b: bank_t; e: engine_t do
  rule "bank grants engine write"
    write_request[b][e].valid
  ==>
  var j: word_t;
  begin
    j := write_request[b][e].word;
    assert !undrained[e][j] "write over a word the drain has not read";
    window[e][j] := CUR;
    undrained[e][j] := true;
    assert !write_grant[b][e] "write grant pulse not yet seen";
    write_grant[b][e] := true;
    write_request[b][e].valid := false;
    undefine write_request[b][e].word;
  end;

  rule "bank grants engine read"
    read_request[b][e].valid & held[b].count < READ_REGS
  ==>
  var h: held_t;
  begin
    undefine h;
    h.drain := false;
    h.engine := e;
    h.engine_tag := read_request[b][e].tag;
    h.word := read_request[b][e].word;
    h.good := window[e][h.word] = CUR;
    push_held(b, h);
    assert !read_grant[b][e] "read grant pulse not yet seen";
    read_grant[b][e] := true;
    read_request[b][e].valid := false;
    undefine read_request[b][e].word;
    undefine read_request[b][e].tag;
  end;
end;

ruleset b: bank_t do
  rule "bank grants drain read"
    drain_request[b].count > 0 & held[b].count < READ_REGS
  ==>
  var h: held_t;
  begin
    assert drain_active "drain read with no chunk being drained";
    undefine h;
    h.drain := true;
    h.drain_tag := drain_request[b].entry[0].tag;
    h.word := drain_request[b].entry[0].word;
    assert undrained[drain_slot][h.word] "drain read before the write was granted";
    if drain_behind then
      h.good := window[drain_slot][h.word] = PREV;
    else
      h.good := window[drain_slot][h.word] = CUR;
    end;
    undrained[drain_slot][h.word] := false;
    push_held(b, h);

    for k: entry_index_t do
      if k < DRAIN_ENTRIES - 1 then
        drain_request[b].entry[k] := drain_request[b].entry[k + 1];
      end;
    end;
    undefine drain_request[b].entry[DRAIN_ENTRIES - 1];
    drain_request[b].count := drain_request[b].count - 1;

    assert drain_entries[b] > 0 "drain grant with no drain entry busy";
    drain_entries[b] := drain_entries[b] - 1;
  end;
end;

-- RETURN SELECTION
-- A bank offers only its oldest held read. The order in which banks are
-- selected is free, which covers every channel and lane contention.
ruleset b: bank_t do
  rule "engine takes return"
    held[b].count > 0 & !held[b].entry[0].drain
  ==>
  var e: engine_t;
      t: tag_t;
  begin
    e := held[b].entry[0].engine;
    t := held[b].entry[0].engine_tag;
    assert engine[e].tag_busy[t] "return for a tag with no read outstanding";
    assert engine[e].tag_word[t] = held[b].entry[0].word "return carries another word than its tag";
    assert held[b].entry[0].good "copy read returned data older than its write";
    engine[e].tag_busy[t] := false;
    undefine engine[e].tag_word[t];
    drop_held(b);
  end;

  rule "drain takes return"
    held[b].count > 0 & held[b].entry[0].drain
  ==>
  var t: drain_tag_t;
  begin
    t := held[b].entry[0].drain_tag;
    assert drain_rob[t].state = WAITING "drain return for a tag not outstanding";
    assert drain_rob[t].word = held[b].entry[0].word "drain return carries another word than its tag";
    drain_rob[t].state := ARRIVED;
    drain_rob[t].good := held[b].entry[0].good;
    drop_held(b);
  end;
end;

-- PLACEMENT AND DRAIN
ruleset e: engine_t do
  rule "placement sees chunk done"
    chunk_done[e]
  ==>
  var found: boolean;
  begin
    found := false;
    for q: queue_index_t do
      if !found & q < queue_count then
        if queue[q].engine = e & !queue[q].finished then
          queue[q].finished := true;
          found := true;
        end;
      end;
    end;
    assert found "chunk done with no unfinished chunk of that engine queued";
    chunk_done[e] := false;
  end;
end;

-- Pulses to one engine are seen in the order sent, so a start waits until
-- that engine has seen its earlier pulses.
rule "drain starts head chunk"
  !drain_active
  & queue_count > 0
  & queue[0].finished
  & !drain_start[queue[0].engine]
  & !drain_end[queue[0].engine]
==>
begin
  drain_active := true;
  drain_slot := queue[0].engine;
  drain_length := queue[0].length;
  drain_issue := 0;
  drain_ptr := 0;
  drain_behind := false;
  drain_start[drain_slot] := true;
end;

rule "drain sends read"
  drain_active
  & drain_issue < drain_length
  & drain_issue - drain_ptr < DRAIN_TAGS
  & drain_entries[bank_of(drain_slot, drain_issue)] < DRAIN_ENTRIES
==>
var b: bank_t;
    t: drain_tag_t;
begin
  b := bank_of(drain_slot, drain_issue);
  t := drain_issue % DRAIN_TAGS;
  assert drain_request[b].count < DRAIN_ENTRIES "drain request entries overflow";
  drain_request[b].entry[drain_request[b].count].word := drain_issue;
  drain_request[b].entry[drain_request[b].count].tag := t;
  drain_request[b].count := drain_request[b].count + 1;
  drain_entries[b] := drain_entries[b] + 1;
  assert drain_rob[t].state = EMPTY "drain tag reused before retirement";
  drain_rob[t].state := WAITING;
  drain_rob[t].word := drain_issue;
  drain_issue := drain_issue + 1;
end;

-- The last retirement also waits for the start pulse to be seen, because
-- a real chunk takes more than one cycle to drain.
rule "drain retires word"
  drain_active
  & drain_ptr < drain_length
  & drain_rob[drain_ptr % DRAIN_TAGS].state = ARRIVED
  & (drain_ptr + 1 < drain_length | (!drain_start[drain_slot] & !drain_end[drain_slot]))
==>
var t: drain_tag_t;
begin
  t := drain_ptr % DRAIN_TAGS;
  assert drain_rob[t].good "drained word differs from the word the engine wrote";
  assert drain_rob[t].word = drain_ptr "drain retired words out of order";
  drain_rob[t].state := EMPTY;
  undefine drain_rob[t].word;
  undefine drain_rob[t].good;
  drain_ptr := drain_ptr + 1;

  if drain_ptr = drain_length then
    drain_end[drain_slot] := true;
    drain_active := false;
    undefine drain_slot;
    undefine drain_length;
    undefine drain_issue;
    undefine drain_ptr;
    undefine drain_behind;
    for q: queue_index_t do
      if q < QUEUE_DEPTH - 1 then
        queue[q] := queue[q + 1];
      end;
    end;
    undefine queue[QUEUE_DEPTH - 1];
    queue_count := queue_count - 1;
  end;
end;

ruleset e: engine_t do
  rule "engine sees drain start"
    drain_start[e]
  ==>
  begin
    assert engine[e].phase = FINISHED "drain start for an engine still decoding";
    assert BREAK_DRAIN_END | engine[e].prev_length = 0 "drain start before the previous chunk's drain end";
    engine[e].prev_length := engine[e].length;
    drain_start[e] := false;
    if engine[e].next_length > 0 then
      begin_chunk(e, engine[e].next_length);
      engine[e].next_length := 0;
    else
      engine[e].phase := IDLE;
      undefine engine[e].length;
      undefine engine[e].sent;
    end;
  end;

  rule "engine sees drain end"
    drain_end[e]
  ==>
  begin
    assert engine[e].prev_length > 0 "drain end with no chunk of this engine draining";
    if !BREAK_DRAIN_END then
      engine[e].prev_length := 0;
    end;
    drain_end[e] := false;
  end;
end;

-- INVARIANTS
invariant "an undrained word holds the current or previous chunk"
  forall e: engine_t do forall j: word_t do
    undrained[e][j] -> window[e][j] != OLD
  endforall endforall;

invariant "a pending write has exactly one request in flight"
  forall e: engine_t do forall b: bank_t do
    write_request[b][e].valid -> (engine[e].write_busy[b] & !write_grant[b][e])
  endforall endforall;

invariant "a request register holds the word of its own bank"
  forall e: engine_t do forall b: bank_t do
    (write_request[b][e].valid -> bank_of(e, write_request[b][e].word) = b)
    & (read_request[b][e].valid -> bank_of(e, read_request[b][e].word) = b)
  endforall endforall;

-- PROGRESS
-- Once the input stops, every rule consumes a message or advances a
-- pointer, so every path ends. A path that ends anywhere but in the empty
-- state is a deadlock, and the stuck check reports it.
function quiet(): boolean;
begin
  return queue_count = 0
       & (forall e: engine_t do
            engine[e].phase = IDLE
            & !chunk_done[e] & !drain_start[e] & !drain_end[e]
          endforall);
end;

rule "input stops"
  !closing
==>
begin
  closing := true;
end;

rule "input resumes"
  closing & quiet()
==>
begin
  closing := false;
end;

-- REACHED CASES
-- Each of these must be hit, or the run fails.
cover "a write waits for the drain pointer"
  exists e: engine_t do
    engine[e].phase = DECODE & engine[e].sent < engine[e].length
    & write_free(e, bank_of(e, engine[e].sent)) & !reuse_allows(e, engine[e].sent)
  endexists;

cover "a chunk finishes while the earlier chunk of its engine drains"
  exists e: engine_t do
    engine[e].phase = FINISHED & engine[e].prev_length > 0
  endexists;

cover "a copy read waits behind its own engine's write"
  exists e: engine_t do exists j: word_t do
    engine[e].phase = DECODE & j < engine[e].sent
    & !write_free(e, bank_of(e, j)) & read_free(e, bank_of(e, j))
  endexists endexists;

cover "engine and drain reads share the read-data registers of a bank"
  exists b: bank_t do
    held[b].count = 2 & held[b].entry[0].drain != held[b].entry[1].drain
  endexists;

-- This case needs a drain reorder buffer of three entries.
cover "both drain entries of a bank are busy"
  DRAIN_TAGS < 3
  | exists b: bank_t do drain_request[b].count = 2 endexists;

cover "the drain reads a chunk whose engine has begun the next"
  drain_active & drain_behind;

-- This case needs a queue of three entries.
cover "three chunks of one engine are queued"
  QUEUE_DEPTH < 3
  | exists e: engine_t do
      forall q: queue_index_t do queue_count = QUEUE_DEPTH & queue[q].engine = e endforall
    endexists;

cover "a later drain read returns first"
  drain_active
  & drain_rob[drain_ptr % DRAIN_TAGS].state = WAITING
  & exists t: drain_tag_t do drain_rob[t].state = ARRIVED endexists;
