-- SIZES
const
  CHANNELS: 2;
  PAGES: 2;
  DEPTH: 2;             -- pages a channel may hold, staged or in flight
  DEEP_LIMIT: 1;        -- pages beyond each channel's first, summed; with 2 pages a landing can wait
  PAGE_ROWS: 2;
  SEGMENT_ROWS: 2;
  SEQS: 4;              -- frame numbers are kept modulo SEQS
  AR_SLOTS: 2;          -- core-to-fabric request FIFO
  HOST_SLOTS: 6;        -- CHANNELS * (DEPTH + 1)
  FAULTS: 1;            -- fabric resets, core resets and read errors in one run
  LOST_SLOTS: 4;        -- CHANNELS * DEPTH data reads lost in a fabric reset

type
  channel_t: scalarset(CHANNELS);
  page_t: scalarset(PAGES);
  seq_t: 0..SEQS-1;
  record_t: 0..2;       -- a 3-row frame, a 1-row frame, then a stop that the host turns into a link to 0
  row_t: 0..2;
  rows_t: 1..3;

  -- A data read carries what its page will need, because the page is taken when it lands.
  read_t: record
    header: boolean;
    channel: channel_t;
    seq: seq_t;
    first: row_t;
    rows: 1..PAGE_ROWS;
    frame_start: boolean;
    frame_end: boolean;
    stop: boolean;      -- header value sampled by the slave
    epoch: boolean;
    with_header: boolean;   -- the last data read of a frame also reads the next record
  end;

  engine_state_t: enum {STOPPED, HEADER, HEADER_WAIT, DATA, PARKED};
  engine_t: record
    state: engine_state_t;
    rec: record_t;
    seq: seq_t;
    row: row_t;         -- next frame row to request
    held: 0..DEPTH;
    reread: boolean;
  end;

  page_state_t: enum {FREE, LANDED, LOST};
  page_info_t: record
    state: page_state_t;
    channel: channel_t;
    seq: seq_t;
    first: row_t;
    rows: 1..PAGE_ROWS;
    frame_start: boolean;
    frame_end: boolean;
    copied: 0..PAGE_ROWS;
  end;

  chain_t: record
    pages: array[0..DEPTH-1] of page_t;
    count: 0..DEPTH;
  end;

  segment_row_t: record
    marker: boolean;
    seq: seq_t;
    row: row_t;
    eop: boolean;
  end;

  segment_t: record
    rows: array[0..SEGMENT_ROWS-1] of segment_row_t;
    count: 0..SEGMENT_ROWS;
  end;

  framer_t: record
    open: boolean;
    seq: seq_t;
    row: row_t;
    next: seq_t;                          -- next frame expected to start
    skip: array[seq_t] of boolean;        -- frames whose first data was lost
    done_next: seq_t;
    lost: array[seq_t] of boolean;        -- frames that lost a read in a fabric reset
  end;

var
  engine: array[channel_t] of engine_t;
  page: array[page_t] of page_info_t;
  chain: array[channel_t] of chain_t;
  free: record pages: array[0..PAGES-1] of page_t; count: 0..PAGES; end;
  segment: array[channel_t] of segment_t;
  open: array[channel_t] of boolean;      -- reader: inside a frame
  drop: array[channel_t] of boolean;      -- set by the reader, cleared by the refill
  skip: array[channel_t] of boolean;      -- refill: discarding the rest of a frame with lost data
  ar: record reads: array[0..AR_SLOTS-1] of read_t; count: 0..AR_SLOTS; end;
  hold: read_t;
  hold_valid: boolean;
  host: record reads: array[0..HOST_SLOTS-1] of read_t; count: 0..HOST_SLOTS; end;
  drain: 0..HOST_SLOTS;
  lost: record reads: array[0..LOST_SLOTS-1] of read_t; count: 0..LOST_SLOTS; end;
  lost_any: array[channel_t] of boolean;  -- a lost read of the channel has posted its frame
  lost_seq: array[channel_t] of seq_t;
  epoch: boolean;
  appended: array[channel_t] of boolean;
  faults: 0..FAULTS;
  framer: array[channel_t] of framer_t;

-- FUNCTIONS

function frame_rows(r: record_t): rows_t;
begin
  if r = 0 then return 3; else return 1; end;
end;

function next_seq(s: seq_t): seq_t;
begin
  return (s + 1) % SEQS;
end;

procedure free_page(p: page_t);
begin
  assert page[p].state != FREE "page freed twice";
  free.pages[free.count] := p;
  free.count := free.count + 1;
  undefine page[p];
  page[p].state := FREE;
end;

function take_page(): page_t;
var p: page_t;
begin
  p := free.pages[0];
  for i := 0 to PAGES - 2 do
    if i + 1 < free.count then free.pages[i] := free.pages[i + 1]; else undefine free.pages[i]; end;
  end;
  undefine free.pages[PAGES - 1];
  free.count := free.count - 1;
  return p;
end;

-- a landed or lost read joins its channel's chain in a page of its own
procedure land(read: read_t; p: page_t; state: page_state_t);
begin
  page[p].state := state;
  page[p].channel := read.channel;
  page[p].seq := read.seq;
  page[p].first := read.first;
  page[p].rows := read.rows;
  page[p].frame_start := read.frame_start;
  page[p].frame_end := read.frame_end;
  page[p].copied := 0;
  chain[read.channel].pages[chain[read.channel].count] := p;
  chain[read.channel].count := chain[read.channel].count + 1;
end;

function deep_pages(): 0..CHANNELS * DEPTH;
var n: 0..CHANNELS * DEPTH;
begin
  n := 0;
  for c: channel_t do
    if engine[c].state != STOPPED & engine[c].held > 1 then n := n + engine[c].held - 1; end;
  end;
  return n;
end;

procedure pop_chain(c: channel_t);
begin
  for i := 0 to DEPTH - 2 do
    if i + 1 < chain[c].count then chain[c].pages[i] := chain[c].pages[i + 1]; else undefine chain[c].pages[i]; end;
  end;
  undefine chain[c].pages[DEPTH - 1];
  chain[c].count := chain[c].count - 1;
  engine[c].held := engine[c].held - 1;
end;

procedure push_segment(c: channel_t; marker: boolean; s: seq_t; r: row_t; eop: boolean);
begin
  alias row: segment[c].rows[segment[c].count] do
    row.marker := marker;
    row.seq := s;
    row.row := r;
    row.eop := eop;
  end;
  segment[c].count := segment[c].count + 1;
end;

procedure pop_segment(c: channel_t);
begin
  for i := 0 to SEGMENT_ROWS - 2 do
    if i + 1 < segment[c].count then segment[c].rows[i] := segment[c].rows[i + 1]; else undefine segment[c].rows[i]; end;
  end;
  undefine segment[c].rows[SEGMENT_ROWS - 1];
  segment[c].count := segment[c].count - 1;
end;

procedure send_read(header: boolean; c: channel_t);
begin
  alias read: ar.reads[ar.count] do
    undefine read;
    read.header := header;
    read.with_header := false;
    read.channel := c;
    read.epoch := epoch;
  end;
  ar.count := ar.count + 1;
end;

procedure post_frame_done(c: channel_t; s: seq_t; lost: boolean);
begin
  assert s = framer[c].done_next "FRAME_DONE out of frame order";
  assert lost = framer[c].lost[s] "FRAME_DONE lost bit wrong";
  framer[c].lost[s] := false;
  framer[c].done_next := next_seq(s);
end;

-- A lost header read is settled at once. A lost data read waits in order for a page, which
-- carries its abort marker.
procedure lose_read(read: read_t);
var c: channel_t;
begin
  c := read.channel;
  if read.header | read.with_header then
    if engine[c].state != HEADER_WAIT then error "lost header read for a channel not waiting"; end;
    engine[c].state := HEADER;
    engine[c].reread := false;
  end;
  if !read.header then
    lost.reads[lost.count] := read;
    lost.count := lost.count + 1;
  end;
end;

procedure parse_header(c: channel_t; stop: boolean);
begin
  if engine[c].state != HEADER_WAIT then error "header for a channel not waiting"; end;
  if engine[c].rec < 2 then
    engine[c].seq := next_seq(engine[c].seq);
    engine[c].row := 0;
    engine[c].state := DATA;
  elsif !stop then
    engine[c].rec := 0;
    engine[c].state := HEADER;
  elsif engine[c].reread then
    engine[c].state := HEADER;
  else
    engine[c].state := PARKED;
  end;
  engine[c].reread := false;
end;

procedure settle_lost(read: read_t; p: page_t);
var c: channel_t;
begin
  c := read.channel;
  land(read, p, LOST);
  if read.frame_start then framer[c].skip[read.seq] := true; end;
  if read.seq = framer[c].done_next then framer[c].lost[read.seq] := true; end;
  if !(lost_any[c] & lost_seq[c] = read.seq) then
    post_frame_done(c, read.seq, true);
    lost_any[c] := true;
    lost_seq[c] := read.seq;
  end;
  -- the rest of the frame is not fetched
  if engine[c].state = DATA & engine[c].seq = read.seq then
    engine[c].state := HEADER;
    engine[c].rec := (engine[c].rec + 1) % 3;
    undefine engine[c].row;
  end;
end;

-- FRAMER SCOREBOARD

procedure framer_data(c: channel_t; row: segment_row_t);
begin
  alias f: framer[c] do
    if row.row = 0 then
      assert !f.open "frame start while a frame is open";
      while f.next != row.seq & f.skip[f.next] do
        f.skip[f.next] := false;
        f.next := next_seq(f.next);
      end;
      assert row.seq = f.next "frame started out of order";
      f.skip[row.seq] := false;
      f.next := next_seq(row.seq);
      f.open := true;
      f.seq := row.seq;
    else
      assert f.open & row.seq = f.seq & row.row = f.row + 1 "stale or repeated row";
    end;
    assert row.eop = (row.row + 1 = frame_rows(row.seq % 2)) "end of frame at the wrong row";
    f.row := row.row;
    if row.eop then
      f.open := false;
      undefine f.seq;
      undefine f.row;
    end;
  end;
end;

procedure framer_abort(c: channel_t);
begin
  assert framer[c].open "abort outside a frame";
  framer[c].open := false;
  undefine framer[c].seq;
  undefine framer[c].row;
end;

-- RESET STATE

procedure clear_core();
begin
  for p: page_t do
    undefine page[p];
    page[p].state := FREE;
  end;
  undefine free;
  free.count := 0;
  for p: page_t do
    free.pages[free.count] := p;
    free.count := free.count + 1;
  end;
  for c: channel_t do
    undefine engine[c];
    engine[c].state := STOPPED;
    undefine chain[c];
    chain[c].count := 0;
    undefine segment[c];
    segment[c].count := 0;
    open[c] := false;
    drop[c] := false;
    skip[c] := false;
    undefine framer[c];
    framer[c].open := false;
    framer[c].next := 0;
    framer[c].done_next := 0;
    for s: seq_t do
      framer[c].skip[s] := false;
      framer[c].lost[s] := false;
    end;
  end;
  undefine ar;
  ar.count := 0;
  undefine lost;
  lost.count := 0;
  for c: channel_t do
    lost_any[c] := false;
    undefine lost_seq[c];
  end;
end;

startstate
begin
  clear_core();
  undefine hold;
  hold_valid := false;
  undefine host;
  host.count := 0;
  drain := 0;
  epoch := false;
  faults := 0;
  for c: channel_t do appended[c] := false; end;
end;

-- HOST

ruleset c: channel_t do

  rule "setup"
    engine[c].state = STOPPED
  ==>
  begin
    engine[c].state := HEADER;
    engine[c].rec := 0;
    engine[c].seq := SEQS - 1;
    engine[c].held := 0;
    engine[c].reread := false;
  end;

  rule "append and kick"
    !appended[c]
  ==>
  begin
    appended[c] := true;
    if engine[c].state = PARKED then
      engine[c].state := HEADER;
    elsif engine[c].state = HEADER_WAIT then
      engine[c].reread := true;
    end;
  end;

end;

-- ENGINE

ruleset c: channel_t do

  rule "header read"
    engine[c].state = HEADER & ar.count < AR_SLOTS & drain = 0 & lost.count = 0
  ==>
  begin
    send_read(true, c);
    engine[c].state := HEADER_WAIT;
    engine[c].reread := false;
  end;

  -- The fetch takes no page. A page beyond the channel's first is reserved under the deep limit.
  -- The last read of the 3-row frame carries the next header. The 1-row frame stands for a
  -- burst that would be too long, and its header is read alone.
  rule "data fetch"
    engine[c].state = DATA & engine[c].held < DEPTH & ar.count < AR_SLOTS & drain = 0 & lost.count = 0
    & (engine[c].held = 0 | deep_pages() < DEEP_LIMIT)
  ==>
  var left: rows_t;
  begin
    left := frame_rows(engine[c].rec) - engine[c].row;
    send_read(false, c);
    alias read: ar.reads[ar.count - 1] do
      read.seq := engine[c].seq;
      read.first := engine[c].row;
      read.frame_start := engine[c].row = 0;
      if left > PAGE_ROWS then
        read.rows := PAGE_ROWS;
        read.frame_end := false;
        engine[c].row := engine[c].row + PAGE_ROWS;
      else
        read.rows := left;
        read.frame_end := true;
        read.with_header := engine[c].rec = 0;
        if read.with_header then
          engine[c].state := HEADER_WAIT;
          engine[c].reread := false;
        else
          engine[c].state := HEADER;
        end;
        engine[c].rec := (engine[c].rec + 1) % 3;
        undefine engine[c].row;
      end;
    end;
    engine[c].held := engine[c].held + 1;
  end;

end;

-- FABRIC SIDE AND HOST MEMORY

rule "present request"
  !hold_valid & ar.count > 0 & drain = 0
==>
begin
  hold := ar.reads[0];
  hold_valid := true;
  for i := 0 to AR_SLOTS - 2 do
    if i + 1 < ar.count then ar.reads[i] := ar.reads[i + 1]; else undefine ar.reads[i]; end;
  end;
  undefine ar.reads[AR_SLOTS - 1];
  ar.count := ar.count - 1;
end;

rule "request accepted"
  hold_valid
==>
begin
  host.reads[host.count] := hold;
  if hold.header | hold.with_header then
    host.reads[host.count].stop := !appended[hold.channel];
  end;
  host.count := host.count + 1;
  undefine hold;
  hold_valid := false;
end;

ruleset error_response: boolean do
  rule "response"
    host.count > 0
    & (!error_response | (faults < FAULTS & !host.reads[0].header & drain = 0))
    & (host.reads[0].header | drain > 0 | host.reads[0].epoch != epoch | free.count > 0)
  ==>
  var read: read_t; c: channel_t; p: page_t;
  begin
    read := host.reads[0];
    for i := 0 to HOST_SLOTS - 2 do
      if i + 1 < host.count then host.reads[i] := host.reads[i + 1]; else undefine host.reads[i]; end;
    end;
    undefine host.reads[HOST_SLOTS - 1];
    host.count := host.count - 1;
    c := read.channel;

    if drain > 0 then
      -- beats owed to reads sent before a core reset
      assert read.epoch != epoch "a read of this core epoch was drained";
      drain := drain - 1;
    elsif read.epoch != epoch then
      error "a read from before the core reset landed";
    elsif read.header then
      parse_header(c, read.stop);
    else
      -- the landing takes the page, and waits while none is free
      if engine[c].state = STOPPED | engine[c].held <= chain[c].count then error "data for a read not outstanding"; end;
      p := take_page();
      if error_response then
        faults := faults + 1;
        land(read, p, LOST);
        if read.frame_start then framer[c].skip[read.seq] := true; end;
      else
        land(read, p, LANDED);
      end;
      if read.frame_end then
        post_frame_done(c, read.seq, false);
      end;
      -- an error response comes only on data beats here
      if read.with_header then
        parse_header(c, read.stop);
      end;
    end;
  end;
end;

-- REFILL

function discarding(c: channel_t; p: page_t): boolean;
begin
  -- drop and skip end at the first page of a frame
  return (drop[c] | skip[c]) & !(page[p].frame_start & page[p].copied = 0);
end;

ruleset c: channel_t do

  rule "copy row"
    chain[c].count > 0
    & page[chain[c].pages[0]].state = LANDED
    & (discarding(c, chain[c].pages[0]) | segment[c].count < SEGMENT_ROWS)
  ==>
  var p: page_t; r: row_t;
  begin
    p := chain[c].pages[0];
    if !discarding(c, p) then
      drop[c] := false;
      skip[c] := false;
      r := page[p].first + page[p].copied;
      push_segment(c, false, page[p].seq, r, page[p].frame_end & page[p].copied + 1 = page[p].rows);
    end;
    page[p].copied := page[p].copied + 1;
    if page[p].copied = page[p].rows then
      pop_chain(c);
      free_page(p);
    end;
  end;

  rule "lost page"
    chain[c].count > 0
    & page[chain[c].pages[0]].state = LOST
    & (discarding(c, chain[c].pages[0]) | page[chain[c].pages[0]].frame_start | segment[c].count < SEGMENT_ROWS)
  ==>
  var p: page_t;
  begin
    p := chain[c].pages[0];
    if !discarding(c, p) then
      drop[c] := false;
      if !page[p].frame_start then
        push_segment(c, true, page[p].seq, page[p].first, false);
      end;
      skip[c] := true;
    end;
    pop_chain(c);
    free_page(p);
  end;

end;

-- SLOT READER

ruleset c: channel_t do

  rule "slot request"
    true
  ==>
  var row: segment_row_t;
  begin
    if segment[c].count > 0 then
      row := segment[c].rows[0];
      if row.marker then
        open[c] := false;
        pop_segment(c);
        framer_abort(c);
      elsif row.row = 0 & open[c] then
        -- answered without consuming the row
        open[c] := false;
        framer_abort(c);
      else
        open[c] := !row.eop;
        pop_segment(c);
        framer_data(c, row);
      end;
    elsif open[c] then
      open[c] := false;
      drop[c] := true;
      framer_abort(c);
    end;
  end;

end;

-- RESETS

rule "fabric reset"
  faults < FAULTS
==>
begin
  faults := faults + 1;
  for i := 0 to HOST_SLOTS - 1 do
    if i < host.count then
      if host.reads[i].epoch = epoch then
        lose_read(host.reads[i]);
      end;
    end;
  end;
  if hold_valid & hold.epoch = epoch then
    lose_read(hold);
  end;
  for i := 0 to AR_SLOTS - 1 do
    if i < ar.count then
      lose_read(ar.reads[i]);
    end;
  end;
  undefine host;
  host.count := 0;
  undefine hold;
  hold_valid := false;
  undefine ar;
  ar.count := 0;
  drain := 0;
end;

-- The drain after a fabric reset gives each lost data read a page, in read order.
rule "lost read"
  lost.count > 0 & free.count > 0
==>
var read: read_t;
begin
  read := lost.reads[0];
  for i := 0 to LOST_SLOTS - 2 do
    if i + 1 < lost.count then lost.reads[i] := lost.reads[i + 1]; else undefine lost.reads[i]; end;
  end;
  undefine lost.reads[LOST_SLOTS - 1];
  lost.count := lost.count - 1;
  settle_lost(read, take_page());
  if lost.count = 0 then
    for c: channel_t do
      lost_any[c] := false;
      undefine lost_seq[c];
    end;
  end;
end;

rule "core reset"
  faults < FAULTS
==>
begin
  faults := faults + 1;
  epoch := !epoch;
  clear_core();
  drain := host.count;
  if hold_valid then drain := drain + 1; end;
end;

-- PROPERTIES

function owners(p: page_t): 0..7;
var n: 0..7;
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
  return n;
end;

function in_free_list(p: page_t): boolean;
begin
  for i := 0 to PAGES - 1 do
    if i < free.count then
      if free.pages[i] = p then return true; end;
    end;
  end;
  return false;
end;

function reads_of(c: channel_t): 0..15;
var n: 0..15;
begin
  n := 0;
  for i := 0 to HOST_SLOTS - 1 do
    if i < host.count then
      if !host.reads[i].header & host.reads[i].epoch = epoch & host.reads[i].channel = c then n := n + 1; end;
    end;
  end;
  if hold_valid then
    if !hold.header & hold.epoch = epoch & hold.channel = c then n := n + 1; end;
  end;
  for i := 0 to AR_SLOTS - 1 do
    if i < ar.count then
      if !ar.reads[i].header & ar.reads[i].channel = c then n := n + 1; end;
    end;
  end;
  for i := 0 to LOST_SLOTS - 1 do
    if i < lost.count then
      if lost.reads[i].channel = c then n := n + 1; end;
    end;
  end;
  return n;
end;

invariant "every page has exactly one owner"
  forall p: page_t do owners(p) = 1 & (page[p].state = FREE) = in_free_list(p) end;

invariant "pages held match the chain and the reads in flight"
  forall c: channel_t do engine[c].state = STOPPED | engine[c].held = chain[c].count + reads_of(c) end;

invariant "pages beyond the first stay within the deep limit"
  deep_pages() <= DEEP_LIMIT;

cover "underrun" exists c: channel_t do drop[c] end;
cover "abort marker staged" exists c: channel_t do segment[c].count > 0 & segment[c].rows[0].marker end;
cover "first data lost" exists p: page_t do page[p].state = LOST & page[p].frame_start end;
cover "kick during a header read" exists c: channel_t do engine[c].state = HEADER_WAIT & engine[c].reread end;
cover "reads drained after a core reset" drain > 0;
cover "free list empty" free.count = 0;
cover "a landing waits for a page"
  host.count > 0 & !host.reads[0].header & host.reads[0].epoch = epoch & drain = 0 & free.count = 0;
cover "a lost read waits for a page" lost.count > 0 & free.count = 0;
cover "a data read carries the next header" host.count > 0 & host.reads[0].with_header;
cover "a carried header is lost" exists c: channel_t do engine[c].state = HEADER & lost.count > 0 end;

-- The reader's rule for a frame-start row in an open frame is kept as a guard, and the model never needs it.
invariant "a frame-start row never meets an open frame"
  forall c: channel_t do !(open[c] & segment[c].count > 0 & !segment[c].rows[0].marker & segment[c].rows[0].row = 0) end;

ruleset c: channel_t do
  liveness "every channel starts frames again" framer[c].open;
end;
