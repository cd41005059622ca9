-- SIZES
const
  WORD_BYTES: 4;
  RATE: 4;                                   -- output bytes a cycle
  BYPASS_BYTES: 8;
  CHUNK_BYTES: 16;
  CHUNK_WORDS: 4;
  BANKS: 3;
  TAGS: 2;
  LIT_MAX: 5;
  MATCH_MAX: 7;

  -- The model-broken target flips these to show that the checks fire.
  BREAK_READ_AFTER_WRITE: false;
  BREAK_BYPASS_SELECT: false;

-- TYPES
type
  pos_t: 0..CHUNK_BYTES;
  byte_t: 0..CHUNK_BYTES-1;
  word_t: 0..CHUNK_WORDS-1;
  words_t: 0..CHUNK_WORDS;
  lane_t: 0..WORD_BYTES-1;
  lanes_t: 0..WORD_BYTES;
  rate_t: 0..RATE;
  out_t: 0..RATE-1;
  bypass_t: 0..BYPASS_BYTES-1;
  bank_t: 0..BANKS-1;
  channel_t: 0..1;
  tag_t: 0..TAGS-1;
  lit_t: 0..LIT_MAX;
  mlen_t: 0..MATCH_MAX;
  offset_t: 1..CHUNK_BYTES-1;
  choice_t: 0..2;                            -- bank arbitration: 0 other requester or idle, 1 write, 2 read

  -- One literal of a chunk may be MARKED and every other literal is PLAIN.
  -- Any byte taken from the wrong position then shows up for some choice.
  value_t: enum { PLAIN, MARKED, STALE };
  data_t: array [lane_t] of value_t;
  rob_state_t: enum { EMPTY, WAITING, READY };

  token_t: record
    valid: boolean;
    literals: lit_t;
    match: mlen_t;
    offset: offset_t;
    final: boolean;
  end;

  op_t: record
    valid: boolean;
    literals: lit_t;                         -- literal bytes left
    match: mlen_t;                           -- match bytes left
    offset: offset_t;
    window: boolean;                         -- offset beyond the bypass
    select: array [out_t] of bypass_t;
    final: boolean;
  end;

  word_request_t: record
    valid: boolean;
    word: word_t;
    data: data_t;
  end;

  read_request_t: record
    valid: boolean;
    word: word_t;
    tag: tag_t;
  end;

  read_data_t: record
    valid: boolean;
    word: word_t;
    tag: tag_t;
    data: data_t;
  end;

  held_t: record
    count: 0..2;
    entry: array [0..1] of read_data_t;
  end;

  rob_entry_t: record
    state: rob_state_t;
    word: word_t;
    data: data_t;
  end;

-- STATE
var
  running: boolean;

  -- reference
  golden: array [byte_t] of value_t;
  marked: boolean;

  -- command stream and decode
  command: token_t;
  fetched: pos_t;                            -- output bytes of the tokens fetched so far
  fetch_done: boolean;
  decode: token_t;
  setup: op_t;

  -- execute
  execute: op_t;
  produced: pos_t;
  execute_done: boolean;
  bypass: array [bypass_t] of value_t;       -- entry 0 is the newest byte

  -- word assembly and write
  assembly: data_t;
  assembly_count: lanes_t;
  write_word: word_request_t;
  sent: words_t;
  write_out: word_request_t;                 -- engine write request register
  write_busy: array [bank_t] of boolean;
  write_grant: array [bank_t] of boolean;

  -- window reads
  stream_active: boolean;
  stream_next: word_t;
  stream_last: word_t;
  issue_tag: tag_t;
  read_out: read_request_t;                  -- engine read request register
  read_busy: array [bank_t] of boolean;
  read_grant: array [bank_t] of boolean;
  rob: array [tag_t] of rob_entry_t;
  consume_tag: tag_t;
  aligner: read_data_t;
  align_next: word_t;                        -- next word the aligner takes

  -- bank ports and return channels
  bank_write: array [bank_t] of word_request_t;
  bank_read: array [bank_t] of read_request_t;
  macro: array [bank_t] of read_data_t;
  held: array [bank_t] of held_t;
  channel_return: array [channel_t] of read_data_t;
  window: array [word_t] of data_t;

  -- earlier chunk of this slot
  prev_words: words_t;
  drain_ptr: words_t;

-- MAPS
function bank_of(j: word_t): bank_t;
begin
  return j % BANKS;
end;

function smaller(a: pos_t; b: pos_t): pos_t;
begin
  if a < b then return a; else return b; end;
end;

-- ENGINE VIEW OF THE BANKS
function write_free(b: bank_t): boolean;
begin
  return !write_busy[b] | write_grant[b];
end;

function read_free(b: bank_t): boolean;
begin
  return !read_busy[b] | read_grant[b];
end;

function reuse_allows(j: word_t): boolean;
begin
  return j >= prev_words | j < drain_ptr;
end;

function write_sends(): boolean;
begin
  return write_word.valid
       & write_free(bank_of(write_word.word))
       & reuse_allows(write_word.word);
end;

function write_room(): boolean;
begin
  return !write_word.valid | write_sends();
end;

function read_issues(): boolean;
begin
  return stream_active
       & rob[issue_tag].state = EMPTY
       & stream_next < sent
       & (BREAK_READ_AFTER_WRITE | write_free(bank_of(stream_next)))
       & read_free(bank_of(stream_next));
end;

function read_room(b: bank_t): boolean;
var used: 0..3;
begin
  used := held[b].count;
  if macro[b].valid then used := used + 1; end;
  return used < 2;
end;

-- EXECUTE
function step_bytes(): rate_t;
begin
  if !execute.valid then
    return 0;
  elsif execute.literals > 0 then
    return smaller(RATE, execute.literals);
  else
    return smaller(RATE, execute.match);
  end;
end;

function first_source(): pos_t;
begin
  return produced - execute.offset;
end;

-- A window match reads words in order into the aligner, which holds one
-- word and sees the head of the reorder buffer.
function head_ready(w: word_t): boolean;
begin
  return rob[consume_tag].state = READY & rob[consume_tag].word = w;
end;

function held_word(w: word_t): boolean;
begin
  return aligner.valid & aligner.word = w;
end;

function window_ready(n: rate_t): boolean;
var first: word_t;
    last: word_t;
begin
  first := first_source() / WORD_BYTES;
  last := (first_source() + n - 1) / WORD_BYTES;
  if held_word(first) then
    return last = first | head_ready(last);
  else
    return last = first & head_ready(first);
  end;
end;

function execute_bytes(): rate_t;
var n: rate_t;
begin
  n := step_bytes();
  if n = 0 then
    return 0;
  end;
  if execute.literals = 0 & execute.window then
    if !window_ready(n) then
      return 0;
    end;
  end;
  if assembly_count + n >= WORD_BYTES & !write_room() then
    return 0;
  end;
  return n;
end;

function literal_bytes(): rate_t;
begin
  if execute.valid & execute.literals > 0 then
    return execute_bytes();
  end;
  return 0;
end;

function chunk_complete(): boolean;
begin
  return execute_done
       & assembly_count = 0
       & !write_word.valid
       & !write_out.valid
       & (forall b: bank_t do write_free(b) & !bank_write[b].valid endforall);
end;

function execute_finishes(n: rate_t): boolean;
begin
  if n = 0 then
    return false;
  elsif execute.literals > 0 then
    return execute.literals = n & execute.match = 0;
  else
    return execute.match = n;
  end;
end;

function execute_takes(): boolean;
begin
  return !execute.valid | execute_finishes(execute_bytes());
end;

function setup_takes(): boolean;
begin
  return !setup.valid | execute_takes();
end;

function decode_takes(): boolean;
begin
  return !decode.valid | setup_takes();
end;

-- SETUP
procedure set_up(var op: op_t; t: token_t);
begin
  undefine op;
  op.valid := true;
  op.literals := t.literals;
  op.match := t.match;
  op.final := t.final;
  if t.match > 0 then
    op.offset := t.offset;
    op.window := t.offset > BYPASS_BYTES;
    if !op.window then
      for i: out_t do
        if BREAK_BYPASS_SELECT then
          op.select[i] := t.offset - 1;
        else
          op.select[i] := t.offset - 1 - (i % t.offset);
        end;
      end;
    end;
  else
    op.window := false;
  end;
end;

-- RESET
procedure clear_all();
begin
  undefine golden;
  undefine command;
  undefine decode;
  undefine setup;
  undefine execute;
  undefine bypass;
  undefine assembly;
  undefine write_word;
  undefine write_out;
  undefine write_busy;
  undefine write_grant;
  undefine stream_next;
  undefine stream_last;
  undefine issue_tag;
  undefine read_out;
  undefine read_busy;
  undefine read_grant;
  undefine rob;
  undefine consume_tag;
  undefine aligner;
  undefine align_next;
  undefine bank_write;
  undefine bank_read;
  undefine macro;
  undefine held;
  undefine channel_return;
  undefine window;
  undefine fetched;
  undefine fetch_done;
  undefine produced;
  undefine execute_done;
  undefine assembly_count;
  undefine sent;
  undefine stream_active;
  undefine marked;
  undefine prev_words;
  undefine drain_ptr;
end;

startstate "reset"
begin
  clear_all();
  running := false;
end;

-- CHUNK START
ruleset p: words_t do
  rule "chunk starts"
    !running
  ==>
  begin
    running := true;
    marked := false;
    command.valid := false;
    fetched := 0;
    fetch_done := false;
    decode.valid := false;
    setup.valid := false;
    execute.valid := false;
    produced := 0;
    execute_done := false;
    assembly_count := 0;
    write_word.valid := false;
    sent := 0;
    write_out.valid := false;
    stream_active := false;
    issue_tag := 0;
    read_out.valid := false;
    consume_tag := 0;
    aligner.valid := false;
    for t: tag_t do
      rob[t].state := EMPTY;
    end;
    for b: bank_t do
      write_busy[b] := false;
      write_grant[b] := false;
      read_busy[b] := false;
      read_grant[b] := false;
      bank_write[b].valid := false;
      bank_read[b].valid := false;
      macro[b].valid := false;
      held[b].count := 0;
    end;
    for c: channel_t do
      channel_return[c].valid := false;
    end;
    for j: word_t do
      for l: lane_t do
        window[j][l] := STALE;
      end;
    end;
    prev_words := p;
    drain_ptr := 0;
  end;
end;

-- COMMAND STREAM
-- Token alphabet: literal runs 0, 1, 2, 3 and 5, matches of 4, 5 and 7,
-- offsets 1 to 4 and 7 to 12. Offsets 9 to 12 are the four source
-- alignments beyond the bypass.
function literal_run(i: 0..4): lit_t;
begin
  if i = 4 then
    return 5;
  end;
  return i;
end;

function match_length(i: 0..3): mlen_t;
begin
  switch i
    case 0: return 0;
    case 1: return 4;
    case 2: return 5;
  else
    return 7;
  end;
end;

function match_offset(i: 0..9): offset_t;
begin
  if i < 4 then
    return i + 1;
  end;
  return i + 3;
end;

ruleset li: 0..4; mi: 0..3; di: 0..9; f: boolean do
  rule "command stream offers a token"
    running & !command.valid & !fetch_done
    & (mi = 0 -> (f & li > 0 & di = 0 & fetched + literal_run(li) <= CHUNK_BYTES))
    & (mi > 0 -> (match_offset(di) <= fetched + literal_run(li)
                  & (f -> fetched + literal_run(li) + match_length(mi) <= CHUNK_BYTES)
                  & (!f -> fetched + literal_run(li) + match_length(mi) < CHUNK_BYTES)))
    & decode_takes()
  ==>
  var l: lit_t;
      m: mlen_t;
  begin
    l := literal_run(li);
    m := match_length(mi);
    command.valid := true;
    command.literals := l;
    command.match := m;
    command.final := f;
    if m > 0 then
      command.offset := match_offset(di);
    end;
    fetched := fetched + l + m;
    fetch_done := f;
  end;
end;

-- EARLIER CHUNK'S DRAIN
-- The drain of the slot's earlier chunk runs on its own, so it retires
-- words between any two cycles of this engine.
rule "earlier chunk's drain retires a word"
  running & prev_words > 0
==>
begin
  drain_ptr := drain_ptr + 1;
  if drain_ptr = prev_words then
    prev_words := 0;
    drain_ptr := 0;
  end;
end;

-- CLOCK
-- One cycle of the engine and of the window around it. The parameters are
-- the arbitration at each bank, the return selection in channel 0 and
-- which literal byte is marked.
ruleset g0: choice_t; g1: choice_t; g2: choice_t; s: 0..1; mk: rate_t do
  rule "cycle"
    running
    & (g0 = 1 -> bank_write[0].valid) & (g0 = 2 -> (bank_read[0].valid & read_room(0)))
    & (g1 = 1 -> bank_write[1].valid) & (g1 = 2 -> (bank_read[1].valid & read_room(1)))
    & (g2 = 1 -> bank_write[2].valid) & (g2 = 2 -> (bank_read[2].valid & read_room(2)))
    & (s = 1 -> (held[0].count > 0 & held[1].count > 0))
    & (mk < RATE -> (!marked & mk < literal_bytes()))
    & (command.valid | fetch_done | !decode_takes())
  ==>
  var choice: array [bank_t] of choice_t;
      n: rate_t;
      nominal: rate_t;
      sends: boolean;
      issues: boolean;
      take_execute: boolean;
      take_setup: boolean;
      take_decode: boolean;
      window_step: boolean;
      first: word_t;
      last: word_t;
      pop: boolean;
      out: array [out_t] of value_t;
      q: pos_t;
      finished_op: boolean;
      start: pos_t;
      pick: bank_t;
      have_pick: boolean;
      new_write_out: word_request_t;
      new_read_out: read_request_t;
      b: bank_t;
  begin
    choice[0] := g0;
    choice[1] := g1;
    choice[2] := g2;

    -- CHUNK END
    if chunk_complete() then
      for k: bank_t do
        assert read_free(k) & !bank_read[k].valid & !macro[k].valid & held[k].count = 0
          "chunk ended with a copy read in flight";
      end;
      for t: tag_t do
        assert rob[t].state = EMPTY "chunk ended with a reorder entry in use";
      end;
      for j: word_t do
        for l: lane_t do
          if j * WORD_BYTES + l < produced then
            assert window[j][l] = golden[j * WORD_BYTES + l] "window word differs from the bytes produced";
          end;
        end;
      end;
      clear_all();
      running := false;
      return;
    end;

    -- DECISIONS FROM THIS CYCLE'S REGISTERS
    n := execute_bytes();
    nominal := step_bytes();
    sends := write_sends();
    issues := read_issues();
    take_execute := execute_takes();
    take_setup := setup_takes();
    take_decode := decode_takes();
    finished_op := execute_finishes(n);

    window_step := execute.valid & execute.literals = 0 & execute.window;
    pop := false;
    if window_step then
      first := first_source() / WORD_BYTES;
      last := (first_source() + nominal - 1) / WORD_BYTES;
      if n > 0 then
        pop := !held_word(first) | last != first;
      else
        pop := !held_word(first) & head_ready(first);
      end;
    end;

    -- ENGINE ENTRIES
    -- A grant pulse frees its entry in the cycle it is seen.
    for k: bank_t do
      if write_grant[k] then
        assert write_busy[k] "write grant with no write pending";
        write_busy[k] := false;
      end;
      if read_grant[k] then
        assert read_busy[k] "read grant with no read pending";
        read_busy[k] := false;
      end;
    end;

    -- RETURN PATH
    for ch: channel_t do
      if channel_return[ch].valid then
        assert rob[channel_return[ch].tag].state = WAITING "return for a tag with no read outstanding";
        assert rob[channel_return[ch].tag].word = channel_return[ch].word "return carries another word than its tag";
        rob[channel_return[ch].tag].state := READY;
        rob[channel_return[ch].tag].data := channel_return[ch].data;
        channel_return[ch].valid := false;
        undefine channel_return[ch].word;
        undefine channel_return[ch].tag;
        undefine channel_return[ch].data;
      end;
    end;

    -- Channel 0 serves banks 0 and 1, channel 1 serves bank 2.
    for ch: channel_t do
      have_pick := false;
      if ch = 0 then
        if held[0].count > 0 & held[1].count > 0 then
          pick := s;
          have_pick := true;
        elsif held[0].count > 0 then
          pick := 0;
          have_pick := true;
        elsif held[1].count > 0 then
          pick := 1;
          have_pick := true;
        end;
      elsif held[2].count > 0 then
        pick := 2;
        have_pick := true;
      end;
      if have_pick then
        channel_return[ch] := held[pick].entry[0];
        held[pick].entry[0] := held[pick].entry[1];
        undefine held[pick].entry[1];
        held[pick].count := held[pick].count - 1;
      end;
    end;

    for k: bank_t do
      if macro[k].valid then
        assert held[k].count < 2 "macro output with no free read-data register";
        held[k].entry[held[k].count] := macro[k];
        held[k].count := held[k].count + 1;
        macro[k].valid := false;
        undefine macro[k].word;
        undefine macro[k].tag;
        undefine macro[k].data;
      end;
    end;

    -- BANK ACCESS
    for k: bank_t do
      write_grant[k] := choice[k] = 1;
      read_grant[k] := choice[k] = 2;
      if choice[k] = 1 then
        window[bank_write[k].word] := bank_write[k].data;
        bank_write[k].valid := false;
        undefine bank_write[k].word;
        undefine bank_write[k].data;
      elsif choice[k] = 2 then
        assert window[bank_read[k].word][0] != STALE "copy read granted before the write of its word";
        macro[k].valid := true;
        macro[k].word := bank_read[k].word;
        macro[k].tag := bank_read[k].tag;
        macro[k].data := window[bank_read[k].word];
        bank_read[k].valid := false;
        undefine bank_read[k].word;
        undefine bank_read[k].tag;
      end;
    end;

    -- REQUESTS REACH THE BANKS
    if write_out.valid then
      b := bank_of(write_out.word);
      assert !bank_write[b].valid "write request register already full";
      bank_write[b] := write_out;
    end;
    if read_out.valid then
      b := bank_of(read_out.word);
      assert !bank_read[b].valid "read request register already full";
      bank_read[b] := read_out;
    end;

    -- WRITE PORT
    undefine new_write_out;
    new_write_out.valid := false;
    if sends then
      assert write_word.word = sent "words written out of order";
      new_write_out := write_word;
      write_busy[bank_of(write_word.word)] := true;
      sent := sent + 1;
      write_word.valid := false;
      undefine write_word.word;
      undefine write_word.data;
    end;
    write_out := new_write_out;

    -- READ STREAM
    undefine new_read_out;
    new_read_out.valid := false;
    if issues then
      new_read_out.valid := true;
      new_read_out.word := stream_next;
      new_read_out.tag := issue_tag;
      read_busy[bank_of(stream_next)] := true;
      rob[issue_tag].state := WAITING;
      rob[issue_tag].word := stream_next;
      issue_tag := (issue_tag + 1) % TAGS;
      if stream_next = stream_last then
        stream_active := false;
        undefine stream_next;
        undefine stream_last;
      else
        stream_next := stream_next + 1;
      end;
    end;
    read_out := new_read_out;

    -- EXECUTE
    undefine out;
    if n > 0 then
      for i: out_t do
        if i < n then
          if execute.literals > 0 then
            if i = mk then
              out[i] := MARKED;
              marked := true;
            else
              out[i] := PLAIN;
            end;
          else
            if execute.window then
              q := first_source() + i;
              if held_word(q / WORD_BYTES) then
                out[i] := aligner.data[q % WORD_BYTES];
              else
                assert head_ready(q / WORD_BYTES) "aligner lacks a source word";
                out[i] := rob[consume_tag].data[q % WORD_BYTES];
              end;
            else
              out[i] := bypass[execute.select[i]];
            end;
            assert out[i] = golden[produced + i - execute.offset] "copy byte differs from the byte at its offset";
          end;
          golden[produced + i] := out[i];
        end;
      end;

      for k: bypass_t do
        if BYPASS_BYTES - 1 - k >= n then
          if isundefined(bypass[BYPASS_BYTES - 1 - k - n]) then
            undefine bypass[BYPASS_BYTES - 1 - k];
          else
            bypass[BYPASS_BYTES - 1 - k] := bypass[BYPASS_BYTES - 1 - k - n];
          end;
        end;
      end;
      for k: out_t do
        if k < n & k < BYPASS_BYTES then
          bypass[k] := out[n - 1 - k];
        end;
      end;

      for i: out_t do
        if i < n then
          assembly[(produced + i) % WORD_BYTES] := out[i];
          if (produced + i) % WORD_BYTES = WORD_BYTES - 1 then
            assert !write_word.valid "completed word with the write register full";
            write_word.valid := true;
            write_word.word := (produced + i) / WORD_BYTES;
            write_word.data := assembly;
            undefine assembly;
          end;
        end;
      end;
      assembly_count := (produced + n) % WORD_BYTES;
      produced := produced + n;

      if execute.literals > 0 then
        execute.literals := execute.literals - n;
      else
        execute.match := execute.match - n;
      end;
    end;

    -- ALIGNER
    if pop then
      assert rob[consume_tag].state = READY & rob[consume_tag].word = align_next "aligner took words out of order";
      aligner.valid := true;
      aligner.word := rob[consume_tag].word;
      aligner.data := rob[consume_tag].data;
      rob[consume_tag].state := EMPTY;
      undefine rob[consume_tag].word;
      undefine rob[consume_tag].data;
      consume_tag := (consume_tag + 1) % TAGS;
      if align_next < CHUNK_WORDS - 1 then
        align_next := align_next + 1;
      else
        undefine align_next;
      end;
    end;

    -- LAST PARTIAL WORD
    if execute_done & n = 0 & assembly_count > 0 & !write_word.valid then
      write_word.valid := true;
      write_word.word := produced / WORD_BYTES;
      for l: lane_t do
        if l >= assembly_count then
          assembly[l] := PLAIN;
        end;
      end;
      write_word.data := assembly;
      undefine assembly;
      assembly_count := 0;
    end;

    -- PIPELINE
    if finished_op then
      if execute.window then
        assert !stream_active "match ended with window reads still to issue";
        assert forall t: tag_t do rob[t].state = EMPTY endforall "match ended with unused window reads";
        aligner.valid := false;
        undefine aligner.word;
        undefine aligner.data;
        undefine align_next;
      end;
      if execute.final then
        execute_done := true;
      end;
    end;

    if take_execute then
      if setup.valid then
        execute := setup;
        if execute.window then
          start := produced + execute.literals - execute.offset;
          stream_active := true;
          stream_next := start / WORD_BYTES;
          stream_last := (start + execute.match - 1) / WORD_BYTES;
          align_next := start / WORD_BYTES;
        end;
      else
        undefine execute;
        execute.valid := false;
      end;
    end;

    if take_setup then
      if decode.valid then
        set_up(setup, decode);
      else
        undefine setup;
        setup.valid := false;
      end;
    end;

    if take_decode then
      if command.valid then
        decode := command;
      else
        undefine decode;
        decode.valid := false;
      end;
      undefine command;
      command.valid := false;
    end;
  end;
end;

-- INVARIANTS
invariant "a pending write has one request in flight"
  forall k: bank_t do
    running -> (bank_write[k].valid -> (write_busy[k] & !write_grant[k]))
  endforall;

invariant "a write request holds the word of its own bank"
  forall k: bank_t do
    running -> (bank_write[k].valid -> bank_of(bank_write[k].word) = k)
  endforall;

-- REACHED CASES
-- Each of these must be hit, or the run fails.
cover "a window read waits for the write of its word"
  running & stream_active & stream_next < sent & !write_free(bank_of(stream_next));

cover "a window read waits for its word to be sent"
  running & stream_active & stream_next >= sent;

cover "execute waits for window data"
  running & execute.valid & execute.literals = 0 & execute.window & !window_ready(step_bytes());

cover "execute waits for the write register"
  running & execute.valid & assembly_count + step_bytes() >= WORD_BYTES & !write_room();

cover "a write waits for the earlier chunk's drain"
  running & write_word.valid & write_free(bank_of(write_word.word)) & !reuse_allows(write_word.word);

cover "two returns meet in one channel"
  running & held[0].count > 0 & held[1].count > 0;

cover "a later read returns first"
  running & exists t: tag_t do
    rob[t].state = READY & rob[(t + 1) % TAGS].state = WAITING & consume_tag = (t + 1) % TAGS
  endexists;

cover "a copy repeats bytes of its own cycle"
  running & execute.valid & execute.literals = 0 & !execute.window
  & execute.offset < RATE & execute_bytes() > 0;

cover "a chunk ends on a partial word"
  running & execute_done & assembly_count > 0;
