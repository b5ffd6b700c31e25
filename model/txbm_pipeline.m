-- SIZES
const
  CHANNELS: 2;          -- both in one segment pair, so their rows share macros
  PAGES: 3;
  DEPTH: 2;             -- largest depth of any channel
  DEPTH_0: 2;           -- depth of channel 0, the channel that STOP takes
  DEPTH_1: 1;           -- depth of channel 1
  FETCH_LEVEL: 1;       -- rows staged or on their way at which a depth-1 channel may fetch
  ROWS: 2;              -- every frame is one page of two rows
  SEQS: 2;
  WAIT_LIMIT: 6;        -- cycles an eligible channel may wait for its pick
  ENGINE_WAIT_LIMIT: 10; -- cycles a landing or SETUP may wait, since it yields to urgent copies
  PLAIN_CREDITS: 2;     -- a plain pick needs fewer taken
  URGENT_CREDITS: 3;    -- an urgent pick needs fewer taken
  QUEUE: 3;             -- copy queue, one entry more than plain picks can fill
  LOSSES: 0;            -- 1 when a landing of channel 1 may lose its second half
  BANK_HOLDS: 0;        -- 1 when the bank phase may hold F1
  STOPS: 0;             -- STOP packets for channel 0 in one run

type
  channel_t: 0..CHANNELS-1;
  page_t: scalarset(PAGES);
  seq_t: 0..SEQS-1;
  row_t: 0..ROWS-1;
  wait_t: 0..WAIT_LIMIT;
  slot_t: 0..1;         -- segment row, which is also the macro within the pair

  tag_t: record
    seq: seq_t;
    row: row_t;
    epoch: boolean;     -- fetched after the channel's STOP
  end;

  status_row_t: record
    valid: boolean;     -- set by the refill, cleared by the reader
    sop: boolean;
    eop: boolean;
    abort: boolean;     -- abort marker
  end;

  status_t: record
    rows: array[slot_t] of status_row_t;
    read: slot_t;       -- reader
    open: boolean;      -- reader
    drop: boolean;      -- set by the reader or an abort marker, cleared by a frame start
  end;

  page_state_t: enum {FREE, PENDING, LANDED, RELEASED};
  page_info_t: record
    state: page_state_t;
    channel: channel_t;
    seq: seq_t;
    epoch: boolean;
    lost: boolean;      -- the second half was lost and carries an abort marker
    copied: 0..ROWS;
    link: page_t;
  end;

  context_t: record     -- one word of the context store
    head: page_t;
    tail: page_t;
  end;

  result_t: enum {DATA, IDLE, ABORT};

  context_op_t: record
    valid: boolean;
    refill: boolean;
    setup: boolean;
    urgent: boolean;    -- refill: urgent grant
    channel: channel_t;
    page: page_t;       -- landing: the new page
    word: context_t;    -- read in C1
    slot: slot_t;       -- refill: segment row, from C1
    stopped: boolean;   -- refill, from C1
    dropping: boolean;  -- refill, from C1
    empty: boolean;     -- refill: segment empty and no other copy in flight, from C1
    allowed: boolean;   -- SETUP: no page, no row staged and no copy in flight, from C1
  end;

  copy_t: record
    valid: boolean;
    channel: channel_t;
    urgent: boolean;
    copy: boolean;      -- false for a page released without a copy
    marker: boolean;    -- abort marker in place of the row
    double: boolean;    -- both rows of the page, the second into the other segment row
    one_row: boolean;   -- holds one segment row, so a second copy may follow
    rows: 0..2;         -- rows it will stage, as the engine counts them
    slot: slot_t;
    tag: tag_t;
    sop: boolean;
    eop: boolean;
    release: boolean;   -- the page returns to the free list when the copy leaves F1
    page: page_t;
    stopped: boolean;   -- sampled in F3
  end;

var
  -- SLOT PIPELINE
  request: record valid: boolean; channel: channel_t; end;          -- captured at n
  staged: record valid: boolean; channel: channel_t; entry: status_t; end;   -- read in n+1
  macro_read: record valid: boolean; channel: channel_t; result: result_t; slot: slot_t; end;  -- n+3
  forward: record valid: boolean; channel: channel_t; slot: slot_t; double: boolean; end;    -- sets committed last cycle

  -- TABLES
  status: array[channel_t] of status_t;
  segment: array[channel_t] of array[slot_t] of tag_t;
  context: array[channel_t] of context_t;
  empty: array[channel_t] of boolean;    -- flops beside the context store
  page: array[page_t] of page_info_t;
  free: record pages: array[0..PAGES-1] of page_t; count: 0..PAGES; end;

  -- REFILL PIPELINE
  pointer: channel_t;
  picked: record valid: boolean; urgent: boolean; channel: channel_t; end;   -- request register
  busy: array[channel_t] of boolean;
  single: array[channel_t] of boolean;
  urgent: array[channel_t] of boolean;
  stopped: array[channel_t] of boolean;
  staging: array[channel_t] of 0..4;     -- rows that copies in flight will stage, for the engine
  c1: context_op_t;
  c2: context_op_t;
  queue: record copies: array[0..QUEUE-1] of copy_t; count: 0..QUEUE; end;   -- age order
  f1: copy_t;
  in_f2: boolean;
  bank_held: boolean;                    -- F1 lost the last cycle to the bank phase
  write_stage: copy_t;                   -- F3
  set_stage: copy_t;                     -- F4

  -- ENGINE
  engine_op: record valid: boolean; setup: boolean; channel: channel_t; page: page_t; end;
  next_seq: array[channel_t] of seq_t;
  held: array[channel_t] of 0..DEPTH;

  -- GHOSTS
  stops: 0..STOPS;
  epoch: array[channel_t] of boolean;
  pick_wait: array[channel_t] of wait_t;
  owed: array[channel_t] of boolean;     -- a word that set urgent was sent with a copy in flight
  engine_wait: 0..ENGINE_WAIT_LIMIT;
  chain: array[channel_t] of record pages: array[0..DEPTH-1] of page_t; count: 0..DEPTH; end;
  staged_rows: array[channel_t] of 0..2;
  framer: array[channel_t] of record
    open: boolean;
    seq: seq_t;
    row: row_t;
    next: seq_t;
    any: boolean;                        -- after a STOP, any frame of the new chain may start
  end;

-- FUNCTIONS

function depth(c: channel_t): 1..DEPTH;
begin
  if c = 0 then return DEPTH_0; end;
  return DEPTH_1;
end;

function segment_empty(c: channel_t): boolean;
begin
  return !status[c].rows[0].valid & !status[c].rows[1].valid;
end;

function has_work(c: channel_t): boolean;
var h: page_t;
begin
  if chain[c].count = 0 then return false; end;
  h := chain[c].pages[0];
  return page[h].state = LANDED & page[h].copied < ROWS;
end;

-- the request register's channel counts here, as in the refill's eligible bits
function wants_copy(c: channel_t): boolean;
begin
  if !has_work(c) then return false; end;
  if !busy[c] then
    return !(status[c].rows[0].valid & status[c].rows[1].valid);
  end;
  -- second copy
  return single[c] & segment_empty(c) & urgent[c];
end;

function eligible(c: channel_t): boolean;
begin
  return wants_copy(c) & !(picked.valid & picked.channel = c);
end;

function in_context_pipeline(c: channel_t): boolean;
begin
  return (c1.valid & c1.channel = c) | (c2.valid & c2.channel = c);
end;

function queued(c: channel_t): boolean;
begin
  for i := 0 to QUEUE - 1 do
    if i < queue.count then
      if queue.copies[i].channel = c then return true; end;
    end;
  end;
  return false;
end;

function queued_urgent(): boolean;
begin
  for i := 0 to QUEUE - 1 do
    if i < queue.count then
      if queue.copies[i].urgent then return true; end;
    end;
  end;
  return false;
end;

-- in the copy queue, F1 or F3
function past_s3(c: channel_t): boolean;
begin
  return queued(c) | (f1.valid & f1.channel = c) | (write_stage.valid & write_stage.channel = c);
end;

function past_s3_one_row(c: channel_t): boolean;
begin
  for i := 0 to QUEUE - 1 do
    if i < queue.count then
      if queue.copies[i].channel = c then return queue.copies[i].one_row; end;
    end;
  end;
  if f1.valid & f1.channel = c then return f1.one_row; end;
  if write_stage.valid & write_stage.channel = c then return write_stage.one_row; end;
  return false;
end;

function copy_rows(k: copy_t): 0..2;
begin
  if !k.valid | !k.copy then return 0; end;
  if k.double then return 2; end;
  return 1;
end;

-- rows on their way to the segment, counted from the copies themselves
function rows_in_flight(c: channel_t): 0..8;
var n: 0..8;
begin
  n := 0;
  for i := 0 to QUEUE - 1 do
    if i < queue.count then
      if queue.copies[i].channel = c then n := n + copy_rows(queue.copies[i]); end;
    end;
  end;
  if f1.valid & f1.channel = c then n := n + copy_rows(f1); end;
  if write_stage.valid & write_stage.channel = c then n := n + copy_rows(write_stage); end;
  if set_stage.valid & set_stage.channel = c then n := n + copy_rows(set_stage); end;
  return n;
end;

function operations(c: channel_t): 0..9;
var n: 0..9;
begin
  n := 0;
  if c1.valid & c1.refill & c1.channel = c then n := n + 1; end;
  if c2.valid & c2.refill & c2.channel = c then n := n + 1; end;
  for i := 0 to QUEUE - 1 do
    if i < queue.count then
      if queue.copies[i].channel = c then n := n + 1; end;
    end;
  end;
  if f1.valid & f1.channel = c then n := n + 1; end;
  if write_stage.valid & write_stage.channel = c then n := n + 1; end;
  if set_stage.valid & set_stage.channel = c then n := n + 1; end;
  return n;
end;

function fetch_allowed(c: channel_t): boolean;
var level: 0..6;
begin
  if held[c] >= depth(c) then return false; end;
  if depth(c) > 1 then return true; end;
  level := staging[c];
  for s: slot_t do
    if status[c].rows[s].valid then level := level + 1; end;
  end;
  return level <= FETCH_LEVEL;
end;

procedure check_data(c: channel_t; tag: tag_t);
begin
  alias f: framer[c] do
    assert tag.epoch = epoch[c] "row from before the STOP sent after it";
    if tag.row = 0 then
      assert !f.open "frame start while a frame is open";
      assert f.any | tag.seq = f.next "frame started out of order";
      f.any := false;
      f.next := (tag.seq + 1) % SEQS;
    else
      assert f.open & tag.seq = f.seq & tag.row = f.row + 1 "stale or repeated row";
    end;
    f.seq := tag.seq;
    f.row := tag.row;
    f.open := tag.row != ROWS - 1;
    if !f.open then undefine f.seq; undefine f.row; end;
  end;
end;

procedure close_frame(c: channel_t);
begin
  alias f: framer[c] do
    f.open := false;
    f.next := (f.seq + 1) % SEQS;
    undefine f.seq;
    undefine f.row;
  end;
end;

procedure free_page(p: page_t);
begin
  undefine page[p];
  page[p].state := FREE;
  free.pages[free.count] := p;
  free.count := free.count + 1;
end;

startstate
begin
  undefine request; request.valid := false;
  undefine staged; staged.valid := false;
  undefine macro_read; macro_read.valid := false;
  undefine forward; forward.valid := false;
  undefine segment;
  undefine context;
  undefine page;
  undefine free;
  free.count := 0;
  for p: page_t do
    page[p].state := FREE;
    free.pages[free.count] := p;
    free.count := free.count + 1;
  end;
  for c: channel_t do
    undefine status[c];
    for s: slot_t do
      status[c].rows[s].valid := false;
    end;
    status[c].read := 0;
    status[c].open := false;
    status[c].drop := false;
    empty[c] := true;
    busy[c] := false;
    single[c] := false;
    urgent[c] := false;
    stopped[c] := false;
    staging[c] := 0;
    epoch[c] := false;
    next_seq[c] := 0;
    held[c] := 0;
    undefine chain[c];
    chain[c].count := 0;
    staged_rows[c] := 0;
    pick_wait[c] := 0;
    owed[c] := false;
    undefine framer[c];
    framer[c].open := false;
    framer[c].next := 0;
    framer[c].any := false;
  end;
  pointer := CHANNELS - 1;
  engine_wait := 0;
  stops := 0;
  undefine picked; picked.valid := false;
  undefine c1; c1.valid := false;
  undefine c2; c2.valid := false;
  undefine queue; queue.count := 0;
  undefine f1; f1.valid := false;
  in_f2 := false;
  bank_held := false;
  undefine write_stage; write_stage.valid := false;
  undefine set_stage; set_stage.valid := false;
  undefine engine_op; engine_op.valid := false;
end;

-- ONE CORE CYCLE
-- The inputs are a slot request, an engine operation (a fetch for either channel, a page of
-- channel 1 that lost its second half, or SETUP for channel 0), the bank phase, a STOP of
-- channel 0 and whether a data word sets urgent. Values that a stage needs
-- after another stage has written them are taken at the top of the rule, so every stage sees the
-- registers and tables as they were at the start of the cycle.
-- Channel 0 lands nothing after its STOP, which keeps the STOP run within the time limit. The bank
-- phase holds F1 for one cycle only while a copy leaves C2 behind it, the one case in which the
-- hold lets the copy queue fill.

ruleset req: 0..CHANNELS; operation: 0..CHANNELS + STOPS; loss: 0..LOSSES; bank: 0..1; stop_now: 0..STOPS; repeat: 0..1 do
rule "cycle"
  (req = CHANNELS | !request.valid)
  & (repeat = 0 | (staged.valid & (!urgent[staged.channel] | !owed[staged.channel] | (picked.valid & picked.channel = staged.channel))))
  & (operation >= CHANNELS | (!engine_op.valid & free.count > 0 & fetch_allowed(operation) & (operation != 0 | stops = 0)))
  & (operation <= CHANNELS | (!engine_op.valid & stopped[0]))
  & (loss = 0 | operation = CHANNELS - 1)
  & (bank = 0 | (BANK_HOLDS = 1 & f1.valid & !in_f2 & !bank_held & c2.valid & c2.refill))
  & (stop_now = 0 | (stops < STOPS & !stopped[0]))
==>
var
  fetch: 0..CHANNELS;
  setup: boolean;
  stop: 0..CHANNELS;
  entry: status_t;
  macro_busy: boolean;
  read_now: boolean;
  read_slot: slot_t;
  set_valid: boolean;
  set_channel: channel_t;
  set_slot: slot_t;
  set_marker: boolean;
  drop_now: boolean;
  drop_channel: channel_t;
  rows: array[slot_t] of boolean;
  now: boolean;
  sop: boolean;
  eop: boolean;
  abort: boolean;
  result: result_t;
  slot: slot_t;
  consume: boolean;
  next_staged_valid: boolean;
  next_macro: boolean;
  h: page_t;
  read_word: context_t;
  word_read: boolean;
  c1_slot: slot_t;
  c1_stopped: boolean;
  c1_dropping: boolean;
  c1_empty: boolean;
  c1_allowed: boolean;
  accepted: boolean;
  admitted: boolean;
  admitted_channel: channel_t;
  release: boolean;
  wait: boolean;
  op: copy_t;
  pick: 0..CHANNELS;
  sent: boolean;
  sent_channel: channel_t;
  again: boolean;
  owed_before: array[channel_t] of boolean;
  hurry: array[channel_t] of boolean;
  engine_yield: boolean;
  taken: 0..8;
  any_urgent: boolean;
  oldest: 0..QUEUE;
  dropping: array[channel_t] of boolean;
  ready: array[channel_t] of boolean;
  other_busy: array[channel_t] of boolean;
  other_past_s3: array[channel_t] of boolean;
  other_one_row: array[channel_t] of boolean;
  other_after_s3: array[channel_t] of boolean;
  staged_before: array[channel_t] of array[slot_t] of boolean;
  p: page_t;
begin
  if operation < CHANNELS then fetch := operation; else fetch := CHANNELS; end;
  setup := operation > CHANNELS;
  if stop_now = 0 then stop := CHANNELS; else stop := 0; end;

  -- engine level check against the copies themselves
  if fetch != CHANNELS & depth(fetch) = 1 then
    assert staged_rows[fetch] + rows_in_flight(fetch) <= FETCH_LEVEL "depth-1 fetch above its level";
  end;

  -- n+1 status read, before this cycle's writes; a STOP in the same cycle wins
  next_staged_valid := request.valid;
  if request.valid then
    entry := status[request.channel];
    if stop = request.channel then
      for s: slot_t do
        undefine entry.rows[s];
        entry.rows[s].valid := false;
      end;
    end;
  end;

  -- register values from the start of the cycle
  for c: channel_t do
    dropping[c] := status[c].drop;
    ready[c] := eligible(c);
    hurry[c] := wants_copy(c) & urgent[c];
    owed_before[c] := owed[c];
    -- another operation of the channel in S1 to S3, the queue or F1 to F3, seen from F4
    other_busy[c] := (c1.valid & c1.refill & c1.channel = c) | (c2.valid & c2.refill & c2.channel = c) | past_s3(c);
    other_past_s3[c] := past_s3(c);
    other_one_row[c] := past_s3_one_row(c);
    other_after_s3[c] := past_s3(c) | (set_stage.valid & set_stage.channel = c);
    for s: slot_t do
      staged_before[c][s] := status[c].rows[s].valid;
    end;
  end;
  taken := queue.count;
  if picked.valid then taken := taken + 1; end;
  if c1.valid & c1.refill then taken := taken + 1; end;
  if c2.valid & c2.refill then taken := taken + 1; end;

  -- C1 context read and the channel's flags, before this cycle's writes
  word_read := c1.valid & !empty[c1.channel];
  if word_read then
    read_word := context[c1.channel];
  end;
  if c1.valid then
    alias c: c1.channel do
      -- write row, and the other row while the first copy of a pair is still on its way
      if status[c].rows[status[c].read].valid then c1_slot := 1 - status[c].read; else c1_slot := status[c].read; end;
      if other_after_s3[c] then c1_slot := 1 - c1_slot; end;
      c1_stopped := stopped[c];
      c1_dropping := status[c].drop;
      c1_empty := segment_empty(c) & !other_after_s3[c];
      -- SETUP also waits for a copy in flight, because its page may already be released
      c1_allowed := held[c] = 0 & segment_empty(c) & !busy[c];
    end;
  end;

  -- n+3 segment macro read, for every result
  macro_busy := macro_read.valid;
  if macro_busy then read_slot := macro_read.slot; end;
  read_now := macro_read.valid & macro_read.result = DATA;
  if read_now then
    check_data(macro_read.channel, segment[macro_read.channel][read_slot]);
    undefine segment[macro_read.channel][read_slot];
  elsif macro_read.valid & macro_read.result = IDLE then
    assert !framer[macro_read.channel].open "idle inside a frame";
  elsif macro_read.valid & macro_read.result = ABORT then
    assert framer[macro_read.channel].open "abort outside a frame";
    close_frame(macro_read.channel);
  end;

  -- row-valid set requested this cycle, none for a stopped channel
  set_valid := false;
  set_marker := false;
  if set_stage.valid then
    set_valid := set_stage.copy & !set_stage.stopped & stop != set_stage.channel;
  end;
  if set_valid then
    set_channel := set_stage.channel;
    set_slot := set_stage.slot;
    set_marker := set_stage.marker & !dropping[set_channel];
  end;

  -- n+2 decision with refill sets from the end of n+1 and n+2 forwarded
  drop_now := false;
  sent := false;
  again := false;
  next_macro := false;
  if staged.valid then
    alias c: staged.channel; e: staged.entry do
      for s: slot_t do
        rows[s] := e.rows[s].valid | (forward.valid & forward.channel = c & (forward.slot = s | forward.double));
      end;
      slot := e.read;
      now := set_valid & set_channel = c & (set_slot = slot | set_stage.double) & (set_stage.sop | !dropping[c]);
      if stop = c then
        rows[0] := false;
        rows[1] := false;
      end;
      if now then
        rows[slot] := true;
        if set_slot = slot then
          sop := set_stage.sop;
          eop := set_stage.eop;
          abort := set_stage.marker;
        else
          sop := false;
          eop := true;
          abort := false;
        end;
      elsif rows[slot] then
        sop := status[c].rows[slot].sop;
        eop := status[c].rows[slot].eop;
        abort := status[c].rows[slot].abort;
      end;
      consume := false;
      if rows[slot] & sop & e.open then
        result := ABORT;
        status[c].open := false;
      elsif rows[slot] & abort then
        -- the marker ends the frame where its data stops
        result := ABORT;
        consume := true;
        status[c].open := false;
        status[c].read := 1 - slot;
      elsif rows[slot] then
        result := DATA;
        consume := true;
        status[c].open := !eop;
        status[c].read := 1 - slot;
        -- The RTL sets urgent for a word 2 to 8 cycles after the channel's previous one. The model's
        -- cycles are not the RTL's, so the window is an input.
        if !dropping[c] & !stopped[c] & stop != c & !(set_marker & set_channel = c) then
          sent := true;
          sent_channel := c;
          again := repeat = 1;
          if again then urgent[c] := true; end;
          if again & operations(c) > 0 then owed[c] := true; end;
        end;
      elsif e.open then
        result := ABORT;
        status[c].open := false;
        status[c].drop := true;
        urgent[c] := false;
        owed[c] := false;
        drop_now := true;
        drop_channel := c;
      else
        result := IDLE;
      end;
      next_macro := true;
      macro_read.channel := c;
      macro_read.result := result;
      macro_read.slot := slot;
    end;
  end;

  -- F4: busy and single, and a frame start ends the drop even when a stop holds back its row
  if set_stage.valid then
    alias c: set_stage.channel do
      busy[c] := other_busy[c];
      single[c] := other_past_s3[c] & other_one_row[c];
      staging[c] := staging[c] - set_stage.rows;
      if set_stage.copy & !set_valid then
        if set_stage.sop then status[c].drop := false; end;
        undefine segment[c][set_stage.slot];
        if set_stage.double then undefine segment[c][1 - set_stage.slot]; end;
      end;
    end;
  end;

  -- F4: row-valid set, discarded while the channel drops, including a drop decided this cycle
  undefine forward;
  forward.valid := false;
  if set_valid then
    if set_stage.sop & dropping[set_channel] then
      assert !(drop_now & drop_channel = set_channel) "drop set and cleared in one cycle";
      status[set_channel].drop := false;
    end;
    if !set_stage.sop & (dropping[set_channel] | (drop_now & drop_channel = set_channel)) then
      undefine segment[set_channel][set_slot];
    else
      assert set_stage.tag.epoch = epoch[set_channel] "row of the stopped chain committed after SETUP";
      assert !status[set_channel].rows[set_slot].valid "row set over a valid row";
      status[set_channel].rows[set_slot].valid := true;
      status[set_channel].rows[set_slot].sop := set_stage.sop;
      status[set_channel].rows[set_slot].eop := set_stage.eop;
      status[set_channel].rows[set_slot].abort := set_stage.marker;
      staged_rows[set_channel] := staged_rows[set_channel] + 1;
      if set_stage.double then
        assert !status[set_channel].rows[1 - set_slot].valid "row set over a valid row";
        status[set_channel].rows[1 - set_slot].valid := true;
        status[set_channel].rows[1 - set_slot].sop := false;
        status[set_channel].rows[1 - set_slot].eop := true;
        status[set_channel].rows[1 - set_slot].abort := false;
        staged_rows[set_channel] := staged_rows[set_channel] + 1;
      end;
      if set_stage.marker then
        status[set_channel].drop := true;
        urgent[set_channel] := false;
        owed[set_channel] := false;
      end;
      forward.valid := true;
      forward.channel := set_channel;
      forward.slot := set_slot;
      forward.double := set_stage.double;
    end;
  end;

  -- reader write-back of its own fields
  if staged.valid & consume then
    status[staged.channel].rows[slot].valid := false;
    undefine status[staged.channel].rows[slot].sop;
    undefine status[staged.channel].rows[slot].eop;
    undefine status[staged.channel].rows[slot].abort;
    staged_rows[staged.channel] := staged_rows[staged.channel] - 1;
  end;

  -- STOP clears the channel's rows after every other write of the cycle
  if stop != CHANNELS then
    for s: slot_t do
      if status[stop].rows[s].valid & !status[stop].rows[s].abort then undefine segment[stop][s]; end;
      undefine status[stop].rows[s];
      status[stop].rows[s].valid := false;
    end;
    staged_rows[stop] := 0;
    stopped[stop] := true;
    urgent[stop] := false;
    owed[stop] := false;
    epoch[stop] := true;
    framer[stop].any := true;
    stops := stops + 1;
  end;

  -- F3: segment write, after the slot read when both want one macro
  undefine set_stage;
  set_stage.valid := false;
  if write_stage.valid then
    alias c: write_stage.channel; k: write_stage do
      wait := k.copy & macro_busy & (read_slot = k.slot | k.double);
      if !wait then
        if k.copy then
          assert !staged_before[c][k.slot] "segment write over a staged row";
          if !k.marker then segment[c][k.slot] := k.tag; end;
          if k.double then
            assert !staged_before[c][1 - k.slot] "segment write over a staged row";
            segment[c][1 - k.slot].seq := k.tag.seq;
            segment[c][1 - k.slot].row := k.tag.row + 1;
            segment[c][1 - k.slot].epoch := k.tag.epoch;
          end;
        end;
        set_stage := write_stage;
        set_stage.stopped := stopped[c];
        undefine write_stage;
        write_stage.valid := false;
      end;
    end;
  end;

  -- F1: frame-buffer read; a copy waits while the one before it is in F2
  bank_held := bank = 1;
  if f1.valid & !in_f2 & !bank_held then
    if f1.release then
      free_page(f1.page);
    end;
    assert !write_stage.valid "segment write stage busy";
    write_stage := f1;
    undefine write_stage.page;
    undefine write_stage.release;
    undefine f1;
    f1.valid := false;
    in_f2 := true;
  else
    in_f2 := false;
  end;

  -- F1 takes the oldest urgent entry, else the oldest
  if !f1.valid & queue.count > 0 then
    oldest := QUEUE;
    for i := QUEUE - 1 to 0 by -1 do
      if i < queue.count then
        if queue.copies[i].urgent then oldest := i; end;
      end;
    end;
    if oldest = QUEUE then oldest := 0; end;
    f1 := queue.copies[oldest];
    for i := 0 to QUEUE - 2 do
      if i >= oldest then
        if i + 1 < queue.count then queue.copies[i] := queue.copies[i + 1]; else undefine queue.copies[i]; end;
      end;
    end;
    undefine queue.copies[QUEUE - 1];
    queue.count := queue.count - 1;
  end;

  -- C2: decide and write back the context word, release the page at its last half
  if c2.valid then
    alias c: c2.channel; word: c2.word do
      if c2.refill then
        if empty[c] then error "copy from an empty chain"; end;
        h := word.head;
        assert page[h].state = LANDED & page[h].channel = c "copy from a page the channel does not own";
        undefine op;
        op.valid := true;
        op.channel := c;
        op.urgent := c2.urgent;
        op.double := false;
        op.marker := false;
        if c2.stopped then
          -- a stopped channel's page is released without a copy
          op.copy := false;
          op.one_row := false;
          op.rows := 0;
          release := true;
        else
          op.copy := true;
          op.slot := c2.slot;
          op.tag.seq := page[h].seq;
          op.tag.row := page[h].copied;
          op.tag.epoch := page[h].epoch;
          op.sop := page[h].copied = 0;
          op.eop := page[h].copied = ROWS - 1;
          op.rows := 1;
          if page[h].lost & page[h].copied = ROWS - 1 then
            op.marker := true;
          elsif c2.empty & page[h].copied = 0 & !page[h].lost then
            op.double := true;
            op.eop := false;
            op.rows := 2;
            page[h].copied := page[h].copied + 1;
          end;
          page[h].copied := page[h].copied + 1;
          op.one_row := !op.double & !op.marker & page[h].copied < ROWS & !c2.dropping & !c2.stopped;
          release := page[h].copied = ROWS;
        end;
        op.release := release;
        if release then op.page := h; end;
        if op.one_row & !other_past_s3[c] then single[c] := true; end;
        staging[c] := staging[c] + op.rows;

        if release then
          if h = word.tail then
            empty[c] := true;
            undefine context[c];
          else
            context[c].head := page[h].link;
            context[c].tail := word.tail;
          end;
          undefine page[h];
          page[h].state := RELEASED;
          held[c] := held[c] - 1;
          for i := 0 to DEPTH - 2 do
            if i + 1 < chain[c].count then chain[c].pages[i] := chain[c].pages[i + 1]; else undefine chain[c].pages[i]; end;
          end;
          undefine chain[c].pages[DEPTH - 1];
          chain[c].count := chain[c].count - 1;
        end;

        -- an urgent copy goes straight into F1 past a plain copy of another channel
        if op.urgent & !queued_urgent() & !queued(c) & (!f1.valid | (!f1.urgent & f1.channel != c)) then
          if f1.valid then
            assert queue.count < QUEUE "copy queue overflow";
            for i := QUEUE - 1 to 1 by -1 do
              if i <= queue.count then queue.copies[i] := queue.copies[i - 1]; end;
            end;
            queue.copies[0] := f1;
            queue.count := queue.count + 1;
          end;
          f1 := op;
        elsif !f1.valid & queue.count = 0 then
          f1 := op;
        else
          assert queue.count < QUEUE "copy queue overflow";
          if op.urgent then
            for i := 0 to QUEUE - 1 do
              if i < queue.count then
                if queue.copies[i].channel = c then queue.copies[i].urgent := true; end;
              end;
            end;
          end;
          queue.copies[queue.count] := op;
          queue.count := queue.count + 1;
        end;
      elsif c2.setup then
        if c2.allowed then
          stopped[c] := false;
        end;
      else
        p := c2.page;
        if empty[c] then
          context[c].head := p;
          context[c].tail := p;
          empty[c] := false;
        else
          page[word.tail].link := p;
          context[c].head := word.head;
          context[c].tail := p;
        end;
        page[p].state := LANDED;
        chain[c].pages[chain[c].count] := p;
        chain[c].count := chain[c].count + 1;
      end;
    end;
  end;

  c2 := c1;
  if word_read then
    c2.word := read_word;
  end;
  if c1.valid & c1.refill then
    c2.slot := c1_slot;
    c2.stopped := c1_stopped;
    c2.dropping := c1_dropping;
    c2.empty := c1_empty;
  elsif c1.valid & c1.setup then
    c2.allowed := c1_allowed;
  end;

  -- C0: accept one request; a channel already in the pipeline waits
  undefine c1;
  c1.valid := false;
  accepted := false;
  admitted := false;
  if picked.valid & !in_context_pipeline(picked.channel) then
    c1.valid := true;
    c1.refill := true;
    c1.setup := false;
    c1.urgent := picked.urgent;
    c1.channel := picked.channel;
    assert picked.urgent | !owed_before[picked.channel] "copy after a word sent in flight requested as plain";
    -- admission wins over an F4 of the channel in the same cycle, and a word sent now may set urgent
    busy[picked.channel] := true;
    single[picked.channel] := false;
    urgent[picked.channel] := sent & sent_channel = picked.channel & again;
    owed[picked.channel] := sent & sent_channel = picked.channel & again;
    undefine picked;
    picked.valid := false;
    accepted := true;
  end;
  -- an engine operation yields to an urgent copy of its group in its first cycle, then of its channel
  if engine_op.valid then
    if engine_wait = 0 then
      engine_yield := exists c: channel_t do hurry[c] end;
    else
      engine_yield := hurry[engine_op.channel];
    end;
  end;
  if !accepted & engine_op.valid then
    if !in_context_pipeline(engine_op.channel) & engine_yield then
      cover "engine operation yields to an urgent copy" true;
    end;
    if !in_context_pipeline(engine_op.channel) & !engine_yield then
      c1.valid := true;
      c1.refill := false;
      c1.setup := engine_op.setup;
      c1.urgent := false;
      c1.channel := engine_op.channel;
      if !engine_op.setup then c1.page := engine_op.page; end;
      undefine engine_op;
      engine_op.valid := false;
    end;
  end;

  -- refill pick into a free request register, urgent channels first; an urgent pick also
  -- replaces a plain request that was not admitted
  pick := CHANNELS;
  if !picked.valid | !picked.urgent then
    any_urgent := false;
    for c: channel_t do
      if ready[c] & urgent[c] then any_urgent := true; end;
    end;
    if any_urgent then
      if taken < URGENT_CREDITS then
        for i := 1 to CHANNELS do
          if pick = CHANNELS & ready[(pointer + i) % CHANNELS] & urgent[(pointer + i) % CHANNELS] then
            pick := (pointer + i) % CHANNELS;
          end;
        end;
      end;
    elsif !picked.valid & taken < PLAIN_CREDITS then
      for i := 1 to CHANNELS do
        if pick = CHANNELS & ready[(pointer + i) % CHANNELS] then
          pick := (pointer + i) % CHANNELS;
        end;
      end;
    end;
  end;
  -- a plain request waits only behind its own channel's landing, which needs a depth above 1
  cover "urgent pick replaces a plain request" DEPTH_0 + DEPTH_1 = 2 | (pick != CHANNELS & picked.valid);
  if pick != CHANNELS then
    picked.valid := true;
    picked.urgent := urgent[pick];
    picked.channel := pick;
    pointer := pick;
  end;

  -- waits
  for c: channel_t do
    if ready[c] & pick != c then
      pick_wait[c] := pick_wait[c] + 1;
    else
      pick_wait[c] := 0;
    end;
  end;
  if engine_op.valid then engine_wait := engine_wait + 1; else engine_wait := 0; end;

  -- engine takes a page before it starts a fetch
  if fetch != CHANNELS then
    p := free.pages[0];
    for i := 0 to PAGES - 2 do
      if i + 1 < free.count then free.pages[i] := free.pages[i + 1]; else undefine free.pages[i]; end;
    end;
    undefine free.pages[PAGES - 1];
    free.count := free.count - 1;
    page[p].state := PENDING;
    page[p].channel := fetch;
    page[p].seq := next_seq[fetch];
    page[p].epoch := epoch[fetch];
    page[p].lost := loss = 1;
    page[p].copied := 0;
    next_seq[fetch] := (next_seq[fetch] + 1) % SEQS;
    held[fetch] := held[fetch] + 1;
    engine_op.valid := true;
    engine_op.setup := false;
    engine_op.channel := fetch;
    engine_op.page := p;
  elsif setup then
    engine_op.valid := true;
    engine_op.setup := true;
    engine_op.channel := 0;
  end;

  -- slot pipeline registers
  macro_read.valid := next_macro;
  if !next_macro then undefine macro_read.channel; undefine macro_read.result; undefine macro_read.slot; end;
  if next_staged_valid then
    staged.valid := true;
    staged.channel := request.channel;
    staged.entry := entry;
  else
    undefine staged;
    staged.valid := false;
  end;
  if req != CHANNELS then
    request.valid := true;
    request.channel := req;
  else
    undefine request;
    request.valid := false;
  end;
end;
end;

-- PROPERTIES

invariant "no row lost"
  forall c: channel_t do
    staged_rows[c] = (status[c].rows[0].valid ? 1 : 0) + (status[c].rows[1].valid ? 1 : 0)
  end;

-- The reader takes its rows in order, so a row staged behind an empty one is a hole.
invariant "staged rows are in order"
  forall c: channel_t do
    status[c].rows[1 - status[c].read].valid -> status[c].rows[status[c].read].valid
  end;

invariant "context matches the chain"
  forall c: channel_t do
    empty[c] = (chain[c].count = 0)
    & (chain[c].count = 0 | (context[c].head = chain[c].pages[0] & context[c].tail = chain[c].pages[chain[c].count - 1]))
    & (chain[c].count < 2 | page[chain[c].pages[0]].link = chain[c].pages[1])
  end;

function owners(p: page_t): 0..8;
var n: 0..8;
begin
  n := 0;
  for i := 0 to PAGES - 1 do
    if i < free.count then
      if free.pages[i] = p then n := n + 1; end;
    end;
  end;
  for c: channel_t do
    for i := 0 to DEPTH - 1 do
      if i < chain[c].count then
        if chain[c].pages[i] = p then n := n + 1; end;
      end;
    end;
  end;
  for i := 0 to QUEUE - 1 do
    if i < queue.count then
      if queue.copies[i].release & queue.copies[i].page = p then n := n + 1; end;
    end;
  end;
  if f1.valid then
    if f1.release & f1.page = p then n := n + 1; end;
  end;
  if page[p].state = PENDING then n := n + 1; end;
  return n;
end;

invariant "every page has exactly one owner"
  forall p: page_t do owners(p) = 1 end;

invariant "at most two copies of a channel in flight, and busy while any is"
  forall c: channel_t do
    operations(c) <= 2 & (operations(c) > 0 -> busy[c]) & (single[c] -> operations(c) = 1)
  end;

invariant "a request with a copy of its channel in flight is urgent"
  picked.valid -> picked.urgent | operations(picked.channel) = 0;

invariant "a dropping or stopped channel is never urgent"
  forall c: channel_t do
    urgent[c] -> !status[c].drop & !stopped[c]
  end;

invariant "no request waits without bound"
  engine_wait < ENGINE_WAIT_LIMIT & forall c: channel_t do pick_wait[c] < WAIT_LIMIT end;

cover "set from the end of n+1 forwarded"
  staged.valid & forward.valid & forward.channel = staged.channel;
cover "set from the end of n+2 forwarded"
  staged.valid & set_stage.valid & set_stage.channel = staged.channel;
cover "segment write waits for the slot read"
  write_stage.valid & write_stage.copy & !write_stage.marker & macro_read.valid & macro_read.slot = write_stage.slot;
cover "copy waits for its channel in the context pipeline"
  DEPTH_0 + DEPTH_1 = 2 | picked.valid & in_context_pipeline(picked.channel);
cover "fetch waits for its channel in the context pipeline"
  DEPTH_0 + DEPTH_1 = 2 | engine_op.valid & !engine_op.setup & in_context_pipeline(engine_op.channel);
cover "row discarded while dropping"
  set_stage.valid & set_stage.copy & !set_stage.sop & status[set_stage.channel].drop;
cover "frame start ends a drop"
  set_stage.valid & set_stage.copy & set_stage.sop & status[set_stage.channel].drop;
cover "free list empty"
  free.count = 0;
cover "copy waits in F1"
  f1.valid & in_f2;
cover "double copy committed"
  set_stage.valid & set_stage.double;
cover "second copy admitted behind the first"
  exists c: channel_t do c1.valid & c1.refill & c1.channel = c & past_s3(c) end;
cover "urgent pick"
  picked.valid & picked.urgent;
cover "urgent copy sends a plain copy back from F1"
  BANK_HOLDS = 0 | f1.valid & f1.urgent & queue.count > 0 & !queue.copies[0].urgent;
cover "urgent copy queued"
  BANK_HOLDS = 0 | (queue.count > 0 & queue.copies[0].urgent);
cover "abort marker waits for the slot read"
  LOSSES = 0 | (write_stage.valid & write_stage.marker & macro_read.valid & macro_read.slot = write_stage.slot);
cover "abort marker staged"
  LOSSES = 0 | exists c: channel_t do exists s: slot_t do status[c].rows[s].valid & status[c].rows[s].abort end end;
cover "STOP with a copy in flight"
  STOPS = 0 | (stopped[0] & busy[0]);
cover "page of a stopped channel released without a copy"
  STOPS = 0 | (set_stage.valid & !set_stage.copy);
cover "SETUP held back by a copy in flight"
  STOPS = 0 | (c1.valid & c1.setup & stopped[0] & held[0] = 0 & segment_empty(0) & busy[0]);
cover "SETUP accepted after a STOP"
  STOPS = 0 | (stops = STOPS & !stopped[0]);
