-- SIZES
const
  CHANNELS: 2;          -- both in one segment pair, so their rows share macros
  PAGES: 3;
  DEPTH: 2;
  STOP_DEPTH: 2;        -- depth of channel 0, the channel that STOP takes
  ROWS: 2;              -- every frame is one page of two rows
  SEQS: 2;
  WAIT_LIMIT: 4;        -- cycles any request may wait
  QUEUE: 2;             -- copy queue with F1, at most one copy per channel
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
  end;

  status_t: record
    rows: array[slot_t] of status_row_t;
    read: slot_t;       -- reader
    open: boolean;      -- reader
    drop: boolean;      -- set by the reader, cleared by the refill
  end;

  page_state_t: enum {FREE, PENDING, LANDED, RELEASED};
  page_info_t: record
    state: page_state_t;
    channel: channel_t;
    seq: seq_t;
    epoch: boolean;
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
    channel: channel_t;
    page: page_t;       -- landing: the new page
    word: context_t;    -- read in C1
    slot: slot_t;       -- refill: segment row, from C1
    stopped: boolean;   -- refill, from C1
    allowed: boolean;   -- SETUP: no page, no row staged and no copy in flight, from C1
  end;

  copy_t: record
    valid: boolean;
    channel: channel_t;
    copy: boolean;      -- false for a page released without a copy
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
  forward: record valid: boolean; channel: channel_t; slot: slot_t; end;    -- sets committed last cycle

  -- TABLES
  status: array[channel_t] of status_t;
  segment: array[channel_t] of array[slot_t] of tag_t;
  context: array[channel_t] of context_t;
  empty: array[channel_t] of boolean;    -- flops beside the context store
  page: array[page_t] of page_info_t;
  free: record pages: array[0..PAGES-1] of page_t; count: 0..PAGES; end;

  -- REFILL PIPELINE
  pick_phase: boolean;
  pointer: channel_t;
  picked: record valid: boolean; channel: channel_t; end;           -- waiting for C0
  copying: array[channel_t] of boolean;  -- busy, from the pick to F4
  stopped: array[channel_t] of boolean;
  c1: context_op_t;
  c2: context_op_t;
  queue: record copies: array[0..QUEUE-1] of copy_t; count: 0..QUEUE; end;   -- head is F1
  in_f2: boolean;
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
  engine_wait: wait_t;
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
  if c = 0 then return STOP_DEPTH; end;
  return DEPTH;
end;

function eligible(c: channel_t): boolean;
var h: page_t;
begin
  if copying[c] | chain[c].count = 0 then return false; end;
  if status[c].rows[0].valid & status[c].rows[1].valid & !status[c].drop then return false; end;
  h := chain[c].pages[0];
  return page[h].state = LANDED & page[h].copied < ROWS;
end;

function segment_empty(c: channel_t): boolean;
begin
  return !status[c].rows[0].valid & !status[c].rows[1].valid;
end;

function in_context_pipeline(c: channel_t): boolean;
begin
  return (c1.valid & c1.channel = c) | (c2.valid & c2.channel = c);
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
    copying[c] := false;
    stopped[c] := false;
    epoch[c] := false;
    next_seq[c] := 0;
    held[c] := 0;
    undefine chain[c];
    chain[c].count := 0;
    staged_rows[c] := 0;
    pick_wait[c] := 0;
    undefine framer[c];
    framer[c].open := false;
    framer[c].next := 0;
    framer[c].any := false;
  end;
  pick_phase := false;
  pointer := CHANNELS - 1;
  engine_wait := 0;
  stops := 0;
  undefine picked; picked.valid := false;
  undefine c1; c1.valid := false;
  undefine c2; c2.valid := false;
  undefine queue; queue.count := 0;
  in_f2 := false;
  undefine write_stage; write_stage.valid := false;
  undefine set_stage; set_stage.valid := false;
  undefine engine_op; engine_op.valid := false;
end;

-- ONE CORE CYCLE
-- The inputs are a slot request, an engine operation (a fetch for either channel, or SETUP for
-- channel 0) and a STOP of channel 0. Values that a stage needs after another stage has written
-- them are taken at the top of the rule, so every stage sees the registers and tables as they
-- were at the start of the cycle.
-- Channel 0 lands nothing after its STOP, which keeps the STOP run within the time limit.

ruleset req: 0..CHANNELS; operation: 0..CHANNELS + STOPS; stop_now: 0..STOPS do
rule "cycle"
  (req = CHANNELS | !request.valid)
  & (operation >= CHANNELS | (!engine_op.valid & free.count > 0 & held[operation] < depth(operation) & (operation != 0 | stops = 0)))
  & (operation <= CHANNELS | (!engine_op.valid & stopped[0]))
  & (stop_now = 0 | (stops < STOPS & !stopped[0]))
==>
var
  fetch: 0..CHANNELS;
  setup: boolean;
  stop: 0..CHANNELS;
  entry: status_t;
  read_now: boolean;
  read_slot: slot_t;
  set_valid: boolean;
  set_channel: channel_t;
  set_slot: slot_t;
  drop_now: boolean;
  drop_channel: channel_t;
  rows: array[slot_t] of boolean;
  now: boolean;
  sop: boolean;
  eop: boolean;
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
  c1_allowed: boolean;
  accepted: boolean;
  release: boolean;
  head: copy_t;
  dropping: array[channel_t] of boolean;
  ready: array[channel_t] of boolean;
  staged_before: array[channel_t] of array[slot_t] of boolean;
  p: page_t;
begin
  if operation < CHANNELS then fetch := operation; else fetch := CHANNELS; end;
  setup := operation > CHANNELS;
  if stop_now = 0 then stop := CHANNELS; else stop := 0; end;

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
    for s: slot_t do
      staged_before[c][s] := status[c].rows[s].valid;
    end;
  end;

  -- C1 context read and the channel's flags, before this cycle's writes
  word_read := c1.valid & !empty[c1.channel];
  if word_read then
    read_word := context[c1.channel];
  end;
  if c1.valid then
    alias c: c1.channel do
      if status[c].rows[status[c].read].valid then c1_slot := 1 - status[c].read; else c1_slot := status[c].read; end;
      c1_stopped := stopped[c];
      -- SETUP also waits for a copy in flight, because its page may already be released
      c1_allowed := held[c] = 0 & segment_empty(c) & !copying[c];
    end;
  end;

  -- n+3 segment macro read
  read_now := macro_read.valid & macro_read.result = DATA;
  if read_now then
    read_slot := macro_read.slot;
    check_data(macro_read.channel, segment[macro_read.channel][read_slot]);
    undefine segment[macro_read.channel][read_slot];
  elsif macro_read.valid & macro_read.result = IDLE then
    assert !framer[macro_read.channel].open "idle inside a frame";
  elsif macro_read.valid & macro_read.result = ABORT then
    assert framer[macro_read.channel].open "abort outside a frame";
    framer[macro_read.channel].open := false;
    framer[macro_read.channel].next := (framer[macro_read.channel].seq + 1) % SEQS;
    undefine framer[macro_read.channel].seq;
    undefine framer[macro_read.channel].row;
  end;

  -- row-valid set requested this cycle, none for a stopped channel
  set_valid := false;
  if set_stage.valid then
    set_valid := set_stage.copy & !set_stage.stopped & stop != set_stage.channel;
  end;
  if set_valid then
    set_channel := set_stage.channel;
    set_slot := set_stage.slot;
  end;

  -- n+2 decision with refill sets from the end of n+1 and n+2 forwarded
  drop_now := false;
  next_macro := false;
  if staged.valid then
    alias c: staged.channel; e: staged.entry do
      for s: slot_t do
        rows[s] := e.rows[s].valid | (forward.valid & forward.channel = c & forward.slot = s);
      end;
      slot := e.read;
      now := set_valid & set_channel = c & set_slot = slot & (set_stage.sop | !dropping[c]);
      if stop = c then
        rows[0] := false;
        rows[1] := false;
      end;
      if now then
        rows[slot] := true;
        sop := set_stage.sop;
        eop := set_stage.eop;
      elsif rows[slot] then
        sop := status[c].rows[slot].sop;
        eop := status[c].rows[slot].eop;
      end;
      consume := false;
      if rows[slot] & sop & e.open then
        result := ABORT;
        status[c].open := false;
      elsif rows[slot] then
        result := DATA;
        consume := true;
        status[c].open := !eop;
        status[c].read := 1 - slot;
      elsif e.open then
        result := ABORT;
        status[c].open := false;
        status[c].drop := true;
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

  -- F4: busy cleared, and a frame start ends the drop even when a stop holds back its row
  if set_stage.valid then
    alias c: set_stage.channel do
      copying[c] := false;
      if set_stage.copy & !set_valid then
        if set_stage.sop then status[c].drop := false; end;
        undefine segment[c][set_stage.slot];
      end;
    end;
  end;

  -- F4: row-valid set, discarded while the channel drops, including a drop decided this cycle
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
      staged_rows[set_channel] := staged_rows[set_channel] + 1;
      forward.valid := true;
      forward.channel := set_channel;
      forward.slot := set_slot;
    end;
  end;
  if !forward.valid then undefine forward.channel; undefine forward.slot; end;

  -- reader write-back of its own fields
  if staged.valid & consume then
    status[staged.channel].rows[slot].valid := false;
    undefine status[staged.channel].rows[slot].sop;
    undefine status[staged.channel].rows[slot].eop;
    staged_rows[staged.channel] := staged_rows[staged.channel] - 1;
  end;

  -- STOP clears the channel's rows after every other write of the cycle
  if stop != CHANNELS then
    for s: slot_t do
      if status[stop].rows[s].valid then undefine segment[stop][s]; end;
      undefine status[stop].rows[s];
      status[stop].rows[s].valid := false;
    end;
    staged_rows[stop] := 0;
    stopped[stop] := true;
    epoch[stop] := true;
    framer[stop].any := true;
    stops := stops + 1;
  end;

  -- F3: segment write, after the slot read when both want one macro
  undefine set_stage;
  set_stage.valid := false;
  if write_stage.valid then
    alias c: write_stage.channel; k: write_stage do
      if k.copy & read_now & read_slot = k.slot then
        -- waits one cycle
      else
        if k.copy then
          assert !staged_before[c][k.slot] "segment write over a staged row";
          segment[c][k.slot] := k.tag;
        end;
        set_stage := write_stage;
        set_stage.stopped := stopped[c];
        undefine write_stage;
        write_stage.valid := false;
      end;
    end;
  end;

  -- F1: frame-buffer read; a copy waits while the one before it is in F2
  if queue.count > 0 & !in_f2 then
    head := queue.copies[0];
    if head.release then
      free_page(head.page);
    end;
    undefine head.page;
    undefine head.release;
    assert !write_stage.valid "segment write stage busy";
    write_stage := head;
    for i := 0 to QUEUE - 2 do
      if i + 1 < queue.count then queue.copies[i] := queue.copies[i + 1]; else undefine queue.copies[i]; end;
    end;
    undefine queue.copies[QUEUE - 1];
    queue.count := queue.count - 1;
    in_f2 := true;
  else
    in_f2 := false;
  end;

  -- C2: decide and write back the context word, release the page at its last row
  if c2.valid then
    alias c: c2.channel; word: c2.word do
      if c2.refill then
        if empty[c] then error "copy from an empty chain"; end;
        h := word.head;
        assert page[h].state = LANDED & page[h].channel = c "copy from a page the channel does not own";
        assert queue.count < QUEUE "copy queue overflow";
        alias q: queue.copies[queue.count] do
          q.valid := true;
          q.channel := c;
          undefine q.stopped;
          if c2.stopped then
            -- a stopped channel's page is released without a copy
            q.copy := false;
            undefine q.slot;
            undefine q.tag;
            undefine q.sop;
            undefine q.eop;
            release := true;
          else
            q.copy := true;
            q.slot := c2.slot;
            q.tag.seq := page[h].seq;
            q.tag.row := page[h].copied;
            q.tag.epoch := page[h].epoch;
            q.sop := page[h].copied = 0;
            q.eop := page[h].copied = ROWS - 1;
            page[h].copied := page[h].copied + 1;
            release := page[h].copied = ROWS;
          end;
          q.release := release;
          if release then q.page := h; else undefine q.page; end;
        end;
        queue.count := queue.count + 1;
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
  elsif c1.valid & c1.setup then
    c2.allowed := c1_allowed;
  end;

  -- C0: accept one request; a channel already in the pipeline waits
  undefine c1;
  c1.valid := false;
  accepted := false;
  if picked.valid & !in_context_pipeline(picked.channel) then
    c1.valid := true;
    c1.refill := true;
    c1.setup := false;
    c1.channel := picked.channel;
    undefine picked;
    picked.valid := false;
    accepted := true;
  end;
  if !accepted & engine_op.valid then
    if !in_context_pipeline(engine_op.channel) then
      c1.valid := true;
      c1.refill := false;
      c1.setup := engine_op.setup;
      c1.channel := engine_op.channel;
      if !engine_op.setup then c1.page := engine_op.page; end;
      undefine engine_op;
      engine_op.valid := false;
    end;
  end;

  -- refill round-robin pick every second cycle
  if pick_phase & !picked.valid then
    for i := 1 to CHANNELS do
      if !picked.valid & ready[(pointer + i) % CHANNELS] then
        picked.valid := true;
        picked.channel := (pointer + i) % CHANNELS;
      end;
    end;
    if picked.valid then
      pointer := picked.channel;
      copying[picked.channel] := true;
    end;
  end;
  pick_phase := !pick_phase;

  -- waits
  for c: channel_t do
    if ready[c] & !(picked.valid & picked.channel = c) then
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

function owners(p: page_t): 0..6;
var n: 0..6;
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
  if page[p].state = PENDING then n := n + 1; end;
  return n;
end;

invariant "every page has exactly one owner"
  forall p: page_t do owners(p) = 1 end;

invariant "no request waits without bound"
  engine_wait < WAIT_LIMIT & forall c: channel_t do pick_wait[c] < WAIT_LIMIT end;

cover "set from the end of n+1 forwarded"
  staged.valid & forward.valid & forward.channel = staged.channel;
cover "set from the end of n+2 forwarded"
  staged.valid & set_stage.valid & set_stage.channel = staged.channel;
cover "segment write waits for the slot read"
  write_stage.valid & write_stage.copy & macro_read.valid & macro_read.result = DATA & macro_read.slot = write_stage.slot;
cover "copy waits for its channel in the context pipeline"
  picked.valid & in_context_pipeline(picked.channel);
cover "fetch waits for its channel in the context pipeline"
  engine_op.valid & !engine_op.setup & in_context_pipeline(engine_op.channel);
cover "row discarded while dropping"
  set_stage.valid & set_stage.copy & !set_stage.sop & status[set_stage.channel].drop;
cover "frame start ends a drop"
  set_stage.valid & set_stage.copy & set_stage.sop & status[set_stage.channel].drop;
cover "free list empty"
  free.count = 0;
cover "copy waits in F1"
  queue.count > 0 & in_f2;
cover "STOP with a copy in flight"
  STOPS = 0 | (stopped[0] & copying[0]);
cover "page of a stopped channel released without a copy"
  STOPS = 0 | (set_stage.valid & !set_stage.copy);
cover "SETUP held back by a copy in flight"
  STOPS = 0 | (c1.valid & c1.setup & stopped[0] & held[0] = 0 & segment_empty(0) & copying[0]);
cover "SETUP accepted after a STOP"
  STOPS = 0 | (stops = STOPS & !stopped[0]);
