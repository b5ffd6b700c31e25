// Refill scheduler: round-robin pick, copy from the head page, row commit and drop handling.
module txbm_refill #(
  parameter int CHANNELS = 512
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // SEGMENT STATUS
  input  logic [CHANNELS-1:0]   segment_free,
  input  logic [CHANNELS-1:0]   segment_empty,
  input  logic                  s1_write_row,      // flags of the channel in S1, from the reader
  input  logic                  s1_empty,
  output logic                  s1_busy,           // a copy of the channel in S1 is in flight
  output logic [1:0]            s1_coming,         // rows that its copies in flight will stage
  output logic [CHANNELS-1:0]   copy_dropping,     // rows are discarded, seen by the engine

  // WORDS SENT BY THE READER
  input  logic                  consume_valid,
  input  logic [8:0]            consume_channel,

  // LANDED OR LOST DATA
  input  logic                  land_valid,
  input  logic [8:0]            land_channel,

  // LANDING INTO AN EMPTY CHAIN, IN S2 OF THE ENGINE'S OPERATION
  input  logic                  offer_valid,
  input  logic [6:0]            offer_page,
  input  logic [2:0]            offer_beats,
  input  logic                  offer_first,
  input  logic                  offer_last,
  input  logic [13:0]           offer_length,
  input  logic                  offer_mark,
  output logic                  merge_valid,       // the landing in S3 copies its page
  output logic                  merge_release,     // and frees it

  // UNDERRUN DROPS FROM THE READER
  input  logic                  drop_set,
  input  logic [8:0]            drop_channel,

  // STOP AND RESTART OF A CHANNEL
  input  logic                  stop_valid,
  input  logic [8:0]            stop_channel,
  input  logic                  restart_valid,
  input  logic [8:0]            restart_channel,

  // CONTEXT PIPELINE
  output logic                  request_valid,
  output logic [8:0]            request_channel,
  input  logic                  request_ready,
  output logic [15:0]           urgent_groups,     // registered summary of eligible urgent channels
  input  logic [8:0]            engine_channel,    // channel of the engine's waiting operation
  output logic                  engine_urgent,     // has an eligible urgent copy
  input  logic                  s1_valid,
  input  logic                  s1_refill,
  input  logic [8:0]            s1_channel,
  input  logic                  s2_valid,
  input  logic                  s2_refill,
  input  logic                  s3_valid,
  input  logic                  s3_refill,
  input  logic [8:0]            s3_channel,
  input  logic [63:0]           s3_word,
  input  logic [8:0]            s4_channel,
  output logic                  context_write,
  output logic [63:0]           context_word,

  // HEAD PAGE, READ IN S2
  input  logic [6:0]            page_next,
  input  logic [13:0]           page_length,
  input  logic [2:0]            page_beats,
  input  logic                  page_first,
  input  logic                  page_last,
  input  logic [3:0]            page_landed,
  input  logic [2:0]            page_copied,
  input  logic                  page_lost,
  input  logic                  page_mark,         // the frame's start may be held

  // PAGE UPDATES IN S4
  output logic                  copy_valid,
  output logic [6:0]            copy_page,
  output logic [2:0]            copy_count,
  output logic                  release_valid,
  output logic [6:0]            release_page,
  output logic                  release_empties,   // the released page was the chain's last
  output logic [1:0]            copy_rows,         // segment rows the S3 operation copies

  // FREE LIST RETURN, ONCE THE PAGE'S LAST ROW HAS BEEN READ
  output logic                  free_valid,
  output logic [6:0]            free_page,

  // FRAME BUFFER
  input  logic                  phase,
  output logic                  fetch_valid,
  output logic [7:0]            fetch_address,
  input  logic [1:0][255:0]     buffer_read_data,

  // SEGMENT MACROS, SHARED WITH THE SLOT READ
  input  logic [3:0]            segment_read,
  input  logic [7:0]            segment_read_address,
  output logic [3:0]            segment_enable,
  output logic [3:0]            segment_write,
  output logic [3:0][7:0]       segment_address,
  output logic [1:0][127:0]     segment_write_data,  // by segment row

  // ROW COMMIT TO THE STATUS ARRAY
  output logic                  commit_valid,
  output logic [8:0]            commit_channel,
  output logic                  commit_row,
  output logic [5:0]            commit_meta,
  output logic                  commit_double,       // the other row is set too
  output logic [5:0]            commit_meta_other,

  // SKIPPED FRAMES
  output logic                  abort_set,
  output logic [8:0]            abort_channel
);

  localparam int GROUPS = (CHANNELS + 31) / 32;

  localparam logic [1:0] KIND_NONE   = 2'd0;
  localparam logic [1:0] KIND_COPY   = 2'd1;
  localparam logic [1:0] KIND_MARKER = 2'd2;
  localparam logic [1:0] KIND_SKIP   = 2'd3;

  // PER-CHANNEL FLAGS
  logic [CHANNELS-1:0] ready_q;      // head page has work for the copy loop
  logic [CHANNELS-1:0] busy_q;       // a copy is in flight
  logic [CHANNELS-1:0] single_q;     // one copy is in flight and it holds one row
  logic [CHANNELS-1:0] urgent_q;     // requested faster than its copies complete
  logic [CHANNELS-1:0] dropping_q;   // rows are discarded until a frame starts
  logic [CHANNELS-1:0] stopped_q;    // rows are discarded until the channel is set up again
  logic [511:0]        eligible;
  logic [511:0]        candidate;    // eligible, and urgent when the next grant is urgent
  logic [511:0]        hurry;        // eligible and urgent, not waiting in the request register
  logic [511:0]        request_decoded;
  logic                request_urgent;
  logic [CHANNELS-1:0] request_hit;  // the urgent request, not yet admitted

  // PICK
  logic [15:0][4:0] channel_pointer;     // last grant in each group
  logic [15:0] group_any;
  logic [15:0] group_hurry;
  logic [15:0] group_pair;               // two or more eligible urgent channels
  logic [15:0] summary_any;              // registered group summaries
  logic [15:0] summary_hurry;
  logic [15:0] summary_pair;
  logic        urgent_mode;
  logic        next_urgent;
  logic        group_urgent;             // the loaded group holds urgent channels only
  txbm_pkg::pick_t group_pick;
  logic        next_valid;               // group chosen for the next load
  logic [15:0] next_grant;
  logic [3:0]  next_group;
  logic [15:0] next_after;
  logic [3:0]  group_q;
  logic        group_valid;
  logic [31:0] group_request;
  logic [31:0] group_hurry_request;
  logic [31:0] group_hurry_bits;         // loaded channels that are urgent
  logic [4:0]  group_pointer;
  logic        group_again;
  logic [31:0] waiting;                  // channel in the request register, not yet busy
  logic [31:0] waiting_next;
  txbm_pkg::pick_t channel_pick;
  logic        pick;
  logic [8:0]  pick_channel;
  logic [3:0]  credits_used;
  logic [7:0]  recent_valid;             // words sent 1 to 8 cycles ago
  logic [7:0][8:0] recent_channel;
  logic        consume_again;            // the word of this cycle follows one of its channel's
  logic        recent_again;             // and so did the word of the cycle before

  // SHADOW STAGES OF REFILL OPERATIONS
  logic        r2_row;
  logic        r3_row;
  logic        r2_empty;
  logic        r3_empty;
  logic        r2_dropping;
  logic        r3_dropping;
  logic        r2_stopped;
  logic        r3_stopped;
  logic        r2_busy;
  logic        r3_busy;
  logic [8:0]  r2_channel;
  logic        r1_urgent;
  logic        r2_urgent;
  logic        r3_urgent;
  logic [6:0]  p3_next;
  logic [13:0] p3_length;
  logic [2:0]  p3_beats;
  logic        p3_first;
  logic        p3_last;
  logic        p3_mark;
  logic [3:0]  p3_landed;
  logic [2:0]  p3_copied;
  logic        p3_lost;
  logic        merge_take;
  logic [6:0]  merge_page;

  // S3 DECISION
  logic [6:0]  head;
  logic [6:0]  tail;
  logic        have_row;
  logic        lost_part;
  logic        last_half;
  logic        first_row;
  logic        release_page_now;
  logic        discard_page;
  logic        double;
  logic [2:0]  copied_next;
  logic [5:0]  meta_other;
  logic [1:0]  kind;
  logic [5:0]  meta;
  logic        ready_after;
  logic        hold_one;                 // the operation holds a single segment row

  logic        e_refill;
  logic        e_release;
  logic        e_empties;
  logic        e_copy;
  logic [6:0]  e_page;
  logic [2:0]  e_count;
  logic        e_ready;
  logic        e_merge;
  logic        e_single;

  // COPY QUEUE AND STAGES
  localparam int QUEUE_DEPTH = 5;
  localparam int ENTRY_BITS = 38;

  logic [QUEUE_DEPTH-1:0][ENTRY_BITS-1:0] queue_q;   // oldest first
  logic [QUEUE_DEPTH-1:0] queue_urgent;
  logic [QUEUE_DEPTH-1:0] queue_end;     // urgent frame end, ahead of other urgent operations
  logic [QUEUE_DEPTH-1:0] queue_kept;    // sent back from F1 by a frame end, not sent back again
  logic [QUEUE_DEPTH-1:0] queue_valid;
  logic [2:0]  queue_count;
  logic [ENTRY_BITS-1:0] queue_head;
  logic        queue_head_urgent;
  logic        queue_head_end;
  logic        queue_head_kept;
  logic        f1_valid;
  logic [8:0]  f1_channel;
  logic        f1_row;
  logic [6:0]  f1_page;
  logic [1:0]  f1_buffer_row;   // frame-buffer row within the page
  logic        f1_half;
  logic [1:0]  f1_kind;
  logic [5:0]  f1_meta;
  logic        f1_double;
  logic [5:0]  f1_meta_other;
  logic        f1_first_row;
  logic        f1_release;
  logic        f1_hold;
  logic        f1_urgent;
  logic        f1_end;
  logic        f1_kept;
  logic        f1_bank;
  logic        f1_go;
  logic        f2_valid;
  logic [8:0]  f2_channel;
  logic        f2_row;
  logic        f2_bank;
  logic        f2_half;
  logic [1:0]  f2_kind;
  logic [5:0]  f2_meta;
  logic        f2_double;
  logic [5:0]  f2_meta_other;
  logic        f2_first_row;
  logic        f2_release;
  logic        f2_hold;
  logic [6:0]  f2_page;
  logic        f3_valid;
  logic [8:0]  f3_channel;
  logic        f3_row;
  logic [1:0]  f3_kind;
  logic [5:0]  f3_meta;
  logic        f3_double;
  logic [5:0]  f3_meta_other;
  logic [127:0] f3_other;
  logic        f3_first_row;
  logic        f3_hold;
  logic [127:0] f3_data;
  logic        f3_clock;
  logic [1:0]  f3_macro;
  logic        f3_blocked;
  logic        f3_go;
  logic        f3_discard;
  logic        f3_stopped;
  logic        f4_valid;
  logic [8:0]  f4_channel;
  logic [1:0]  f4_kind;
  logic        f4_first_row;

  // ELIGIBILITY
  // A second copy may start behind a copy that holds one row, once the reader has emptied the
  // segment. The urgent flag is never set while the channel drops or is stopped.
  assign request_decoded = txbm_pkg::channel_decode(request_channel);
  assign request_hit = request_decoded[CHANNELS-1:0] & {CHANNELS{request_valid && request_urgent}};

  always_comb begin
    eligible = '0;
    eligible[CHANNELS-1:0] = ready_q & ((~busy_q & segment_free) | (single_q & segment_empty & urgent_q));
    candidate = '0;
    candidate[CHANNELS-1:0] = eligible[CHANNELS-1:0] & (urgent_q | {CHANNELS{!next_urgent}});
    hurry = '0;
    hurry[CHANNELS-1:0] = eligible[CHANNELS-1:0] & urgent_q & ~request_hit;
  end

  assign copy_dropping = dropping_q;

  // PICK
  // Four stages overlap, so a pick can come every cycle. The group summaries are registered, the
  // next group is chosen from them and registered as a one-hot grant, that grant selects the
  // group's 32 live bits and its pointer on the next advance, and the channel is picked from
  // them in the cycle after. While a summary shows an urgent channel, only urgent groups are
  // granted and only their urgent channels are loaded. A channel is marked busy only when it is
  // admitted, so the bits are loaded without the channel picked in the same cycle and the one
  // waiting for admission.
  logic        pick_room;
  logic        request_open;
  logic        group_advance;
  logic [31:0] group_bits;
  logic [31:0] channel_after;             // mask of the registered group's pointer

  function automatic logic pair_of(input logic [31:0] bits);
    logic [31:0] any_level;
    logic [31:0] pair_level;
    any_level = bits;
    pair_level = '0;
    for (int width = 16; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        pair_level[i] = pair_level[2*i] || pair_level[2*i+1] || (any_level[2*i] && any_level[2*i+1]);
        any_level[i] = any_level[2*i] || any_level[2*i+1];
      end
    end
    pair_of = pair_level[0];
  endfunction

  always_comb begin
    group_any = '0;
    group_hurry = '0;
    group_pair = '0;
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group] = |eligible[32*group +: 32];
      group_hurry[group] = |hurry[32*group +: 32];
      group_pair[group] = pair_of(hurry[32*group +: 32]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summary_any <= '0;
      summary_hurry <= '0;
      summary_pair <= '0;
    end else begin
      summary_any <= group_any;
      summary_hurry <= group_hurry;
      summary_pair <= group_pair;
    end
  end

  // URGENT GRANTS IN FLIGHT
  // The urgent summary drops a channel once it waits in the request register, but it still shows
  // the channel of an urgent grant in the next or group stage and the channel picked in the cycle
  // before. A group is granted again when none of these is on its way, or when one is and the
  // summary shows two channels. Keeping a group out until its copy leaves S1 would give it one
  // urgent pick in 5 cycles, while four channels of one group at the per-channel limit need one
  // in 4.
  logic [15:0] granted_next;
  logic [15:0] granted_group;
  logic [15:0] granted_fresh;
  logic [15:0] granted_none;
  logic [15:0] granted_one;
  logic [15:0] hurry_open;
  logic        request_fresh;            // loaded by the pick of the cycle before

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_fresh <= 1'b0;
    end else begin
      request_fresh <= pick;
    end
  end

  always_comb begin
    granted_next = '0;
    granted_group = '0;
    granted_fresh = '0;
    if (next_valid && next_urgent) begin
      granted_next[next_group] = 1'b1;
    end
    if (group_valid && group_urgent) begin
      granted_group[group_q] = 1'b1;
    end
    if (request_valid && request_urgent && request_fresh) begin
      granted_fresh[request_channel[8:5]] = 1'b1;
    end
    granted_none = ~(granted_next | granted_group | granted_fresh);
    granted_one = (granted_next ^ granted_group ^ granted_fresh) & ~(granted_next & granted_group & granted_fresh);
  end

  // Both picks run in parallel and the urgent one wins when it finds a group. The advance past a
  // plain loaded group uses the mode of the cycle before, which keeps the mode off that path.
  txbm_pkg::pick_t hurry_pick;
  txbm_pkg::pick_t plain_pick;
  logic        mode_q;

  assign hurry_open = summary_hurry & (granted_none | (granted_one & summary_pair));
  assign urgent_groups = summary_hurry;
  assign hurry_pick = txbm_pkg::pick_next({16'd0, hurry_open}, {16'd0, next_after});
  assign plain_pick = txbm_pkg::pick_next({16'd0, summary_any}, {16'd0, next_after});
  assign urgent_mode = hurry_pick.found;
  assign group_pick = urgent_mode ? hurry_pick : plain_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= 1'b0;
    end else begin
      mode_q <= urgent_mode;
    end
  end

  // Credits: the request register, S1 to S3 and the queue. The fifth is left to urgent picks.
  // An urgent pick replaces a plain request that is not admitted in this cycle. The plain channel
  // is not yet busy, so it stays eligible and is picked again later, and an urgent copy never
  // waits behind a plain request that its own channel holds back.
  assign request_open = !request_valid || request_ready || (group_urgent && !request_urgent);
  assign pick_room = request_open && credits_used < (group_urgent ? 4'd5 : 4'd4);
  assign group_advance = !group_valid || pick_room || (mode_q && !group_urgent);

  always_comb begin
    group_request = '0;
    group_hurry_request = '0;
    group_pointer = '0;
    for (int group = 0; group < 16; group++) begin
      if (next_grant[group]) begin
        group_request = group_request | candidate[32*group +: 32];
        group_hurry_request = group_hurry_request | hurry[32*group +: 32];
        group_pointer = group_pointer | channel_pointer[group];
      end
    end
  end

  assign group_again = next_valid && next_group == group_q;

  always_comb begin
    waiting = '0;
    waiting_next = '0;
    if (request_valid && request_channel[8:5] == group_q) begin
      waiting[request_channel[4:0]] = 1'b1;
    end
    if (request_valid && request_channel[8:5] == next_group) begin
      waiting_next[request_channel[4:0]] = 1'b1;
    end
    if (pick && group_again) begin
      waiting_next = waiting_next | channel_pick.grant;
    end
  end

  assign channel_pick = txbm_pkg::pick_next(group_bits, channel_after);
  assign credits_used = 4'(queue_count) + 4'(request_valid)
                      + 4'(s1_valid && s1_refill) + 4'(s2_valid && s2_refill)
                      + 4'(s3_valid && (s3_refill || merge_valid));
  assign pick_channel = {group_q, channel_pick.index};
  assign pick = group_valid && channel_pick.found && pick_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_after <= '0;
      group_valid <= 1'b0;
      group_q <= '0;
      channel_pointer <= '0;
      request_valid <= 1'b0;
    end else begin
      if (group_advance) begin
        next_valid <= group_pick.found;
        group_valid <= next_valid;
      end
      if (group_advance && group_pick.found) begin
        next_after <= group_pick.after[15:0];
      end
      if (group_advance && next_valid) begin
        group_q <= next_group;
      end
      if (pick) begin
        channel_pointer[group_q] <= channel_pick.index;
        request_valid <= 1'b1;
      end else if (request_ready) begin
        request_valid <= 1'b0;
      end
    end
  end

  // A load leaves out the channels sent a word in this cycle or the one before, an urgent load all
  // of them and a plain load those that the word makes urgent. A row freed by such a word came after
  // the summary that granted the group. Loaded with it, the channel could enter the request register
  // a cycle or two early, wait there for its own admission and hold back an older urgent copy of the
  // group. A channel that starts again at the limit after a dry spell is made urgent by the word
  // that frees its first row, and a plain load of that cycle would pick its copy as plain.
  logic [31:0] fresh_bits;

  always_comb begin
    fresh_bits = '0;
    if ((next_urgent || consume_again) && consume_valid && consume_channel[8:5] == next_group) begin
      fresh_bits[consume_channel[4:0]] = 1'b1;
    end
    if ((next_urgent || recent_again) && recent_valid[0] && recent_channel[0][8:5] == next_group) begin
      fresh_bits[recent_channel[0][4:0]] = 1'b1;
    end
  end

  // A stalled group keeps its bits, less those that are no longer eligible.
  always_ff @(posedge clk) begin
    if (group_advance) begin
      next_grant <= group_pick.grant[15:0];
      next_group <= group_pick.index[3:0];
      next_urgent <= urgent_mode;
      group_bits <= group_request & ~waiting_next & ~fresh_bits;
      group_hurry_bits <= group_hurry_request;
      group_urgent <= next_urgent;
      if (pick && group_again) begin
        channel_after <= channel_pick.after;
      end else begin
        channel_after <= txbm_pkg::after_index(group_pointer);
      end
    end else begin
      group_bits <= group_bits & eligible[32*group_q +: 32] & ~waiting;
    end
  end

  // A channel picked from a plain load still carries its own urgency, because the group stage
  // grants a group in plain mode while the urgent summary leaves it out for an earlier copy.
  always_ff @(posedge clk) begin
    if (pick) begin
      request_channel <= pick_channel;
      request_urgent <= |(channel_pick.grant[31:0] & group_hurry_bits);
    end
  end

  // DECODED CHANNELS FOR SINGLE-BIT READS
  logic [CHANNELS-1:0] s1_hit;
  logic [CHANNELS-1:0] f3_hit;

  logic [511:0] s1_decoded;
  logic [511:0] f3_decoded;
  logic [511:0] engine_decoded;

  assign s1_decoded = txbm_pkg::channel_decode(s1_channel);
  assign f3_decoded = txbm_pkg::channel_decode(f3_channel);
  assign engine_decoded = txbm_pkg::channel_decode(engine_channel);
  assign s1_hit = s1_decoded[CHANNELS-1:0];
  assign f3_hit = f3_decoded[CHANNELS-1:0];

  always_ff @(posedge clk) begin
    engine_urgent <= |(eligible[CHANNELS-1:0] & urgent_q & engine_decoded[CHANNELS-1:0]);
  end

  // COPIES IN FLIGHT
  // Copies of one channel are found by comparing its number with the queue entries and the copy
  // stages, which costs far less than a count of rows per channel.
  localparam int FLIGHT = QUEUE_DEPTH + 4;

  logic [FLIGHT-1:0]      flight_valid;     // queue entries, then F1 to F4
  logic [FLIGHT-1:0][8:0] flight_channel;
  logic [FLIGHT-1:0][1:0] flight_rows;      // rows the copy will stage
  logic [FLIGHT-1:0]      flight_hold;      // the copy holds one row
  logic [FLIGHT-1:0]      s1_match;
  logic [FLIGHT-1:0]      s3_match;
  logic [FLIGHT-1:0]      f4_match;
  logic [FLIGHT-1:0]      s1_one;           // a matching copy that stages a row
  logic                   s1_two;           // or two rows in all
  logic                   s3_alone;
  logic                   f4_early;         // another copy of the F4 channel in S1 to S3
  logic                   f4_late;          // or in the queue or F1 to F3
  logic                   f4_late_single;

  function automatic logic [1:0] rows_of(input logic [1:0] entry_kind, input logic entry_double);
    if (entry_kind == KIND_COPY) begin
      rows_of = entry_double ? 2'd2 : 2'd1;
    end else begin
      rows_of = 2'(entry_kind == KIND_MARKER);
    end
  endfunction

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      flight_valid[entry] = queue_valid[entry];
      flight_channel[entry] = queue_q[entry][37:29];
      flight_rows[entry] = rows_of(queue_q[entry][17:16], queue_q[entry][8]);
      flight_hold[entry] = queue_q[entry][0];
    end
    flight_valid[QUEUE_DEPTH] = f1_valid;
    flight_channel[QUEUE_DEPTH] = f1_channel;
    flight_rows[QUEUE_DEPTH] = rows_of(f1_kind, f1_double);
    flight_hold[QUEUE_DEPTH] = f1_hold;
    flight_valid[QUEUE_DEPTH+1] = f2_valid;
    flight_channel[QUEUE_DEPTH+1] = f2_channel;
    flight_rows[QUEUE_DEPTH+1] = rows_of(f2_kind, f2_double);
    flight_hold[QUEUE_DEPTH+1] = f2_hold;
    flight_valid[QUEUE_DEPTH+2] = f3_valid;
    flight_channel[QUEUE_DEPTH+2] = f3_channel;
    flight_rows[QUEUE_DEPTH+2] = rows_of(f3_kind, f3_double);
    flight_hold[QUEUE_DEPTH+2] = f3_hold;
    flight_valid[QUEUE_DEPTH+3] = f4_valid;
    flight_channel[QUEUE_DEPTH+3] = f4_channel;
    flight_rows[QUEUE_DEPTH+3] = commit_valid ? (commit_double ? 2'd2 : 2'd1) : 2'd0;
    flight_hold[QUEUE_DEPTH+3] = 1'b0;
  end

  always_comb begin
    s1_two = 1'b0;
    for (int entry = 0; entry < FLIGHT; entry++) begin
      s1_match[entry] = flight_valid[entry] && flight_channel[entry] == s1_channel;
      s3_match[entry] = flight_valid[entry] && flight_channel[entry] == s3_channel;
      f4_match[entry] = flight_valid[entry] && flight_channel[entry] == f4_channel;
      s1_one[entry] = s1_match[entry] && flight_rows[entry] != 2'd0;
      s1_two = s1_two || (s1_match[entry] && flight_rows[entry][1]);
    end
    for (int first = 0; first < FLIGHT; first++) begin
      for (int second = first + 1; second < FLIGHT; second++) begin
        s1_two = s1_two || (s1_one[first] && s1_one[second]);
      end
    end
  end

  // Copies of the channel in S1 to S3 cannot exist when the engine is in S1, so for the engine
  // every copy of it is found here.
  assign s1_busy = |s1_match;
  assign s1_coming = {s1_two, !s1_two && |s1_one};

  // A copy that leaves F4 in this cycle no longer counts at S4.
  assign s3_alone = !(|s3_match[QUEUE_DEPTH+2:0]);

  assign f4_early = (s1_valid && s1_refill && s1_channel == f4_channel)
                 || (s2_valid && s2_refill && r2_channel == f4_channel)
                 || (s3_valid && (s3_refill || merge_valid) && s3_channel == f4_channel);
  assign f4_late = |f4_match[QUEUE_DEPTH+2:0];
  assign f4_late_single = |(f4_match[QUEUE_DEPTH+2:0] & flight_hold[QUEUE_DEPTH+2:0]);

  // SHADOW STAGES
  // The write row cannot change while the copy is in flight, so it is read once here. A second
  // copy takes the row after the first while the first has not committed.
  always_ff @(posedge clk) begin
    r2_row <= s1_write_row ^ s1_busy;
    r3_row <= r2_row;
    r2_empty <= s1_empty;
    r3_empty <= r2_empty;
    r2_busy <= s1_busy;
    r3_busy <= r2_busy;
    r2_channel <= s1_channel;
    r1_urgent <= request_urgent;
    r2_urgent <= r1_urgent;
    r3_urgent <= r2_urgent;
    r2_dropping <= |(dropping_q & s1_hit);
    r3_dropping <= r2_dropping;
    r2_stopped <= |(stopped_q & s1_hit);
    r3_stopped <= r2_stopped;
    merge_page <= offer_page;
    if (merge_take) begin
      p3_length <= offer_length;
      p3_beats <= offer_beats;
      p3_first <= offer_first;
      p3_mark <= offer_mark;
      p3_last <= offer_last;
      p3_landed <= {1'b0, offer_beats} + 4'd1;
      p3_copied <= '0;
      p3_lost <= 1'b0;
    end else begin
      p3_length <= page_length;
      p3_beats <= page_beats;
      p3_first <= page_first;
      p3_mark <= page_mark;
      p3_last <= page_last;
      p3_landed <= page_landed;
      p3_copied <= page_copied;
      p3_lost <= page_lost;
    end
    p3_next <= page_next;
  end

  // MERGED LANDING
  // A page that lands into an empty chain is copied by its own landing operation when the
  // channel takes its rows. This saves the refill operation that would otherwise follow every
  // landing. The copy needs a credit like a pick, with one left for a pick in the same cycle.
  assign merge_take = offer_valid && !r2_busy && !r2_dropping && !r2_stopped && credits_used < 4'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= merge_take;
    end
  end

  // All halves have landed and none is copied, so the page is freed when a single half is all
  // it holds or when an empty segment takes both of its halves.
  always_ff @(posedge clk) begin
    merge_release <= merge_take && (offer_beats == 3'd0 || (r2_empty && offer_beats == 3'd1));
  end

  // S3 DECISION
  assign head = merge_valid ? merge_page : s3_word[txbm_pkg::HEAD_LSB +: 7];
  assign tail = merge_valid ? merge_page : s3_word[txbm_pkg::TAIL_LSB +: 7];
  assign have_row = p3_landed > {1'b0, p3_copied};
  assign lost_part = !have_row && p3_lost;
  assign first_row = p3_first && p3_copied == 3'd0;

  // An empty segment takes both halves of a frame-buffer row in one copy, so a frame
  // start or a drained channel refills twice as fast.
  assign double = r3_empty && !r3_busy && !p3_copied[0] && p3_copied != p3_beats
               && p3_landed > {1'b0, p3_copied} + 4'd1;
  assign copied_next = p3_copied + (double ? 3'd2 : 3'd1);
  assign last_half = double ? p3_copied + 3'd1 == p3_beats : p3_copied == p3_beats;
  // A page whose rows would all be discarded is released in one operation, without reading
  // the frame buffer. The flags were read in S1 and can only have been set since, in which
  // case the rows are copied and then discarded in F3 as before.
  assign discard_page = have_row ? r3_stopped || (r3_dropping && !first_row && !p3_lost)
                                 : lost_part && r3_stopped;
  assign release_page_now = (have_row && last_half) || lost_part || discard_page;

  always_comb begin
    kind = KIND_NONE;
    // The sop row of a marked page carries the mark in its byte field, which is otherwise 0
    // on a row without eop. The page is never the frame's last, so its first row has no eop.
    meta = {first_row, 4'd0, first_row && p3_mark};
    meta_other = '0;
    if (discard_page) begin
      kind = KIND_NONE;
    end else if (have_row) begin
      kind = KIND_COPY;
      if (p3_last && last_half) begin
        if (double) begin
          meta_other = {2'b01, p3_length[3:0]};
        end else begin
          meta = {first_row, 1'b1, p3_length[3:0]};
        end
      end
    end else if (lost_part) begin
      kind = first_row ? KIND_SKIP : KIND_MARKER;
      meta = txbm_pkg::ROW_ABORT;
    end
  end

  // An emptied chain keeps the frame length in its head and tail fields for the engine.
  always_comb begin
    context_write = release_page_now;
    context_word = s3_word;
    if (head == tail) begin
      context_word[13:0] = p3_length;
    end else begin
      context_word[txbm_pkg::HEAD_LSB +: 7] = p3_next;
    end
  end

  assign hold_one = kind == KIND_COPY && !double && !(p3_last && last_half) && !r3_dropping && !r3_stopped;

  assign ready_after = release_page_now ? head != tail
                                        : p3_landed > {1'b0, copied_next} || p3_lost;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e_refill <= 1'b0;
    end else begin
      e_refill <= s3_valid && (s3_refill || merge_valid);
    end
  end

  always_ff @(posedge clk) begin
    e_release <= release_page_now;
    e_empties <= release_page_now && head == tail;
    e_copy <= have_row && !last_half && !discard_page;
    e_page <= head;
    e_count <= copied_next;
    e_ready <= ready_after;
    e_merge <= merge_valid;
    e_single <= hold_one && (merge_valid || s3_alone);
  end

  assign copy_rows = (kind == KIND_COPY) ? (double ? 2'd2 : 2'd1) : 2'd0;

  assign copy_valid = e_refill && e_copy;
  assign copy_page = e_page;
  assign copy_count = e_count;
  assign release_valid = e_refill && e_release;
  assign release_page = e_page;
  assign release_empties = e_refill && e_empties;

  // PER-CHANNEL FLAGS
  logic [31:0] admit_high;
  logic [15:0] admit_low;
  logic [31:0] land_high;
  logic [15:0] land_low;
  logic [31:0] drop_high;
  logic [15:0] drop_low;
  logic [31:0] e_high;
  logic [15:0] e_low;
  logic [31:0] f4_high;
  logic [15:0] f4_low;
  logic [31:0] stop_high;
  logic [15:0] stop_low;
  logic [31:0] restart_high;
  logic [15:0] restart_low;
  logic [31:0] consume_high;
  logic [15:0] consume_low;
  logic        f4_clear_drop;
  logic        f4_set_drop;

  // RECENT WORDS
  // Only a channel whose previous word was sent at most eight cycles before, one at the per-channel
  // limit, is marked urgent. A copy that waited in the queue used to mark a channel requested once
  // a round as well, and the urgent copies of such channels then held back those at the limit.
  // Two words are at least two cycles apart, so the word of the cycle before is not compared.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recent_valid <= '0;
      recent_again <= 1'b0;
    end else begin
      recent_valid <= {recent_valid[6:0], consume_valid};
      recent_again <= consume_valid && consume_again;
    end
  end

  always_ff @(posedge clk) begin
    recent_channel <= {recent_channel[6:0], consume_channel};
  end

  always_comb begin
    consume_again = 1'b0;
    for (int age = 1; age < 8; age++) begin
      consume_again = consume_again || (recent_valid[age] && recent_channel[age] == consume_channel);
    end
  end

  always_comb begin
    admit_high = '0;
    admit_low = '0;
    land_high = '0;
    land_low = '0;
    drop_high = '0;
    drop_low = '0;
    e_high = '0;
    e_low = '0;
    f4_high = '0;
    f4_low = '0;
    stop_high = '0;
    stop_low = '0;
    restart_high = '0;
    restart_low = '0;
    consume_high = '0;
    consume_low = '0;
    admit_high[request_channel[8:4]] = request_ready;
    admit_low[request_channel[3:0]] = 1'b1;
    land_high[land_channel[8:4]] = land_valid;
    land_low[land_channel[3:0]] = 1'b1;
    drop_high[drop_channel[8:4]] = drop_set;
    drop_low[drop_channel[3:0]] = 1'b1;
    e_high[s4_channel[8:4]] = e_refill;
    e_low[s4_channel[3:0]] = 1'b1;
    f4_high[f4_channel[8:4]] = f4_valid;
    f4_low[f4_channel[3:0]] = 1'b1;
    stop_high[stop_channel[8:4]] = stop_valid;
    stop_low[stop_channel[3:0]] = 1'b1;
    restart_high[restart_channel[8:4]] = restart_valid;
    restart_low[restart_channel[3:0]] = 1'b1;
    consume_high[consume_channel[8:4]] = consume_valid && consume_again;
    consume_low[consume_channel[3:0]] = 1'b1;
  end

  assign f4_clear_drop = f4_kind == KIND_COPY && f4_first_row;
  assign f4_set_drop = f4_kind == KIND_MARKER || f4_kind == KIND_SKIP;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_flags
    logic admit_hit;
    logic land_hit;
    logic drop_hit;
    logic e_hit;
    logic f4_hit;
    logic stop_hit;
    logic restart_hit;
    logic consume_hit;

    assign admit_hit = admit_high[channel / 16] && admit_low[channel % 16];
    assign land_hit = land_high[channel / 16] && land_low[channel % 16];
    assign drop_hit = drop_high[channel / 16] && drop_low[channel % 16];
    assign e_hit = e_high[channel / 16] && e_low[channel % 16];
    assign f4_hit = f4_high[channel / 16] && f4_low[channel % 16];
    assign stop_hit = stop_high[channel / 16] && stop_low[channel % 16];
    assign restart_hit = restart_high[channel / 16] && restart_low[channel % 16];
    assign consume_hit = consume_high[channel / 16] && consume_low[channel % 16];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_q[channel] <= 1'b0;
        busy_q[channel] <= 1'b0;
        single_q[channel] <= 1'b0;
        urgent_q[channel] <= 1'b0;
        dropping_q[channel] <= 1'b0;
        stopped_q[channel] <= 1'b0;
      end else begin
        ready_q[channel] <= (e_hit ? e_ready : ready_q[channel]) || land_hit;
        busy_q[channel] <= admit_hit || (e_hit && e_merge) || (busy_q[channel] && !(f4_hit && !f4_early && !f4_late));
        single_q[channel] <= !admit_hit && ((e_hit && e_single) || (f4_hit && f4_late_single && !f4_early)
                                            || (single_q[channel] && !f4_hit));
        urgent_q[channel] <= !(drop_hit || (f4_hit && f4_set_drop) || stop_hit)
                          && ((urgent_q[channel] && !admit_hit)
                              || (consume_hit && !dropping_q[channel] && !stopped_q[channel]));
        dropping_q[channel] <= (dropping_q[channel] || drop_hit || (f4_hit && f4_set_drop))
                            && !(f4_hit && f4_clear_drop);
        stopped_q[channel] <= (stopped_q[channel] || stop_hit) && !restart_hit;
      end
    end
  end

  // COPY QUEUE
  // The queue keeps its operations in age order, and F1 takes the oldest urgent frame end first,
  // then the oldest urgent one. An operation marks the older queued ones of its channel with its
  // own class, so copies of one channel never pass each other. The credits of the pick keep the
  // queue at five or fewer.
  // Urgent frame ends pass the urgent copies of other channels. After a last row of one word the
  // next frame's first row is needed 31 cycles after the last row became eligible, which leaves
  // no room for waiting behind three other channels twice.
  logic        s3_op;
  logic        s3_urgent;
  logic        s3_end;
  logic [ENTRY_BITS-1:0] s3_entry;
  logic [ENTRY_BITS-1:0] f1_entry;
  logic        f1_free;
  logic        queue_pop;
  logic        queue_push;
  logic        queue_front;              // F1's operation goes back to the head
  logic        s3_direct;
  logic        queue_hurry;
  logic        queue_first;
  logic        queue_same;
  logic [QUEUE_DEPTH-1:0] queue_match;
  logic [QUEUE_DEPTH-1:0] queue_marked;
  logic [QUEUE_DEPTH-1:0] end_marked;
  logic [QUEUE_DEPTH-1:0] pop_select;    // one-hot
  logic [QUEUE_DEPTH-1:0] pop_above;     // at or above the popped entry
  logic [QUEUE_DEPTH-1:0] tail_free;     // first free entry
  logic [QUEUE_DEPTH-1:0] tail_last;     // last valid entry
  logic [QUEUE_DEPTH-1:0] tail_select;   // where a push goes
  logic        same_q;                   // the channel in S3 has a copy queued or in F1

  assign s3_op = s3_valid && (s3_refill || merge_valid);
  assign s3_urgent = s3_valid && s3_refill && r3_urgent;
  // Taken from the page registers alone to keep the S3 decision off the queue's control path, so
  // the half before a last half and an operation that copies nothing can be marked as well.
  assign s3_end = s3_urgent && (first_row || (p3_last && (p3_copied == p3_beats || p3_copied + 3'd1 == p3_beats)));
  assign s3_entry = {s3_channel, r3_row, head, p3_copied, kind, meta, first_row, double, meta_other, release_page_now,
                     hold_one};
  assign f1_entry = {f1_channel, f1_row, f1_page, f1_buffer_row, f1_half, f1_kind, f1_meta, f1_first_row, f1_double,
                     f1_meta_other, f1_release, f1_hold};

  logic [QUEUE_DEPTH-1:0] early_match;

  always_comb begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      queue_match[entry] = queue_valid[entry] && queue_q[entry][37:29] == s3_channel;
      early_match[entry] = queue_valid[entry] && queue_q[entry][37:29] == r2_channel;
    end
    tail_free = queue_valid ^ {queue_valid[QUEUE_DEPTH-2:0], 1'b1};
    tail_last = queue_valid ^ {1'b0, queue_valid[QUEUE_DEPTH-1:1]};
  end

  // The copies of the channel in S2 are looked up a cycle early. A copy that leaves in between only
  // sends the urgent operation through the queue, and F1's copy, which could go back to the queue,
  // is looked up as well.
  always_ff @(posedge clk) begin
    same_q <= |early_match || (f1_valid && f1_channel == r2_channel);
  end

  assign queue_hurry = |(queue_urgent & queue_valid);
  assign queue_first = |(queue_end & queue_valid);
  assign queue_same = same_q;
  assign queue_marked = queue_urgent | (queue_match & {QUEUE_DEPTH{s3_urgent}});
  assign end_marked = queue_end | (queue_match & {QUEUE_DEPTH{s3_end}});

  always_comb begin
    pop_select = '0;
    pop_above = '0;
    if (queue_first) begin
      for (int entry = QUEUE_DEPTH - 1; entry >= 0; entry--) begin
        if (queue_end[entry] && queue_valid[entry]) begin
          pop_select = '0;
          pop_select[entry] = 1'b1;
        end
      end
    end else if (queue_hurry) begin
      for (int entry = QUEUE_DEPTH - 1; entry >= 0; entry--) begin
        if (queue_urgent[entry] && queue_valid[entry]) begin
          pop_select = '0;
          pop_select[entry] = 1'b1;
        end
      end
    end else begin
      pop_select[0] = 1'b1;
    end
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      pop_above[entry] = |(pop_select & QUEUE_DEPTH'((1 << (entry + 1)) - 1));
    end
  end

  always_comb begin
    queue_head = '0;
    queue_head_urgent = 1'b0;
    queue_head_end = 1'b0;
    queue_head_kept = 1'b0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      queue_head = queue_head | ({ENTRY_BITS{pop_select[entry]}} & queue_q[entry]);
      queue_head_urgent = queue_head_urgent | (pop_select[entry] && queue_urgent[entry]);
      queue_head_end = queue_head_end | (pop_select[entry] && queue_end[entry]);
      queue_head_kept = queue_head_kept | (pop_select[entry] && queue_kept[entry]);
    end
  end

  // An urgent operation takes F1 ahead of queued plain ones, and from a plain operation of another
  // channel that cannot start its read in this cycle. That operation goes back to the head. A
  // frame end takes F1 the same way from any operation of another channel but a frame end. An
  // urgent operation is sent back once at most. Frame ends arriving every few cycles would otherwise
  // send it back each time its bank phase came late.
  assign f1_free = !f1_valid || f1_go;
  assign s3_direct = s3_op && (s3_end ? !queue_first && !queue_same
                                        && (f1_free || (!f1_end && !f1_kept && f1_channel != s3_channel))
                             : s3_urgent ? !queue_hurry && !queue_same
                                           && (f1_free || (!f1_urgent && f1_channel != s3_channel))
                                         : f1_free && queue_count == 3'd0);
  assign queue_front = s3_direct && !f1_free;
  assign queue_pop = f1_free && queue_count != 3'd0 && !s3_direct;
  assign queue_push = s3_op && !s3_direct;
  assign tail_select = queue_pop ? tail_last : tail_free;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_valid <= '0;
      queue_urgent <= '0;
      queue_end <= '0;
      queue_kept <= '0;
    end else begin
      queue_count <= queue_count + 3'(queue_push || queue_front) - 3'(queue_pop);
      if ((queue_push || queue_front) && !queue_pop) begin
        queue_valid <= queue_valid | tail_free;
      end else if (queue_pop && !queue_push) begin
        queue_valid <= queue_valid & ~tail_last;
      end
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        if (queue_front) begin
          queue_urgent[entry] <= (entry == 0) ? f1_urgent : queue_marked[entry - 1];
          queue_end[entry] <= (entry == 0) ? 1'b0 : end_marked[entry - 1];
          queue_kept[entry] <= (entry == 0) ? f1_urgent : queue_kept[entry - 1];
        end else if (queue_push && tail_select[entry]) begin
          queue_urgent[entry] <= s3_urgent;
          queue_end[entry] <= s3_end;
          queue_kept[entry] <= 1'b0;
        end else if (queue_pop && pop_above[entry]) begin
          queue_urgent[entry] <= (entry == QUEUE_DEPTH - 1) ? 1'b0 : queue_marked[entry + 1];
          queue_end[entry] <= (entry == QUEUE_DEPTH - 1) ? 1'b0 : end_marked[entry + 1];
          queue_kept[entry] <= (entry == QUEUE_DEPTH - 1) ? 1'b0 : queue_kept[entry + 1];
        end else begin
          queue_urgent[entry] <= queue_marked[entry];
          queue_end[entry] <= end_marked[entry];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      if (queue_front) begin
        queue_q[entry] <= (entry == 0) ? f1_entry : queue_q[entry - 1];
      end else if (queue_push && tail_select[entry]) begin
        queue_q[entry] <= s3_entry;
      end else if (queue_pop && pop_above[entry] && entry != QUEUE_DEPTH - 1) begin
        queue_q[entry] <= queue_q[entry + 1];
      end
    end
  end

  // F1: FRAME-BUFFER READ IN THE REFILL PHASE
  // A read waits while the previous one is still in F2, unless the slot read takes a macro in this
  // cycle. Slot reads are at least two cycles apart, so the previous one writes in the next cycle
  // and F3 is free when this read's data arrives. Back to back, the two reads use both banks.
  // A plain read also waits while the urgent operation in S3 takes F1 from it, so that operation
  // does not find F2 full. An urgent read does not wait for a frame end, because a run of frame
  // ends of the other channels would then hold it back in every cycle.
  logic        f1_yield;

  assign f1_yield = !f1_urgent && f1_channel != s3_channel && !queue_same
                 && (s3_end ? !queue_first : s3_urgent && !queue_hurry);
  assign f1_bank = f1_buffer_row[0] ^ f1_page[0];
  assign f1_go = f1_valid && !f1_yield && (!f2_valid || |segment_read) && (f1_kind != KIND_COPY || f1_bank != phase);
  assign fetch_valid = f1_go && f1_kind == KIND_COPY;
  assign fetch_address = {f1_page, f1_buffer_row[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
    end else if (s3_direct) begin
      f1_valid <= 1'b1;
    end else if (f1_free) begin
      f1_valid <= queue_count != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (s3_direct) begin
      {f1_channel, f1_row, f1_page, f1_buffer_row, f1_half, f1_kind, f1_meta, f1_first_row, f1_double, f1_meta_other,
       f1_release, f1_hold} <= s3_entry;
      f1_urgent <= s3_urgent;
      f1_end <= s3_end;
      f1_kept <= 1'b0;
    end else if (f1_free) begin
      {f1_channel, f1_row, f1_page, f1_buffer_row, f1_half, f1_kind, f1_meta, f1_first_row, f1_double, f1_meta_other,
       f1_release, f1_hold} <= queue_head;
      f1_urgent <= queue_head_urgent;
      f1_end <= queue_head_end;
      f1_kept <= queue_head_kept;
    end
  end

  // F2: ROW CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f2_valid <= 1'b0;
    end else begin
      f2_valid <= f1_go;
    end
  end

  always_ff @(posedge clk) begin
    if (f1_go) begin
      f2_channel <= f1_channel;
      f2_row <= f1_row;
      f2_bank <= f1_bank;
      f2_half <= f1_half;
      f2_kind <= f1_kind;
      f2_meta <= f1_meta;
      f2_double <= f1_double;
      f2_meta_other <= f1_meta_other;
      f2_first_row <= f1_first_row;
      f2_release <= f1_release;
      f2_hold <= f1_hold;
      f2_page <= f1_page;
    end
  end

  // FREE LIST RETURN
  // A released page goes back to the free list only after its last row has been captured, because
  // a landing may take it again within a few cycles and the copy can wait in the queue.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= f2_valid && f2_release;
    end
  end

  always_ff @(posedge clk) begin
    free_page <= f2_page;
  end

  txbm_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (f2_valid && f2_kind == KIND_COPY),
    .test_enable (scan_en),
    .gated_clk   (f3_clock)
  );

  always_ff @(posedge f3_clock) begin
    f3_data <= f2_half ? buffer_read_data[f2_bank][255:128] : buffer_read_data[f2_bank][127:0];
    f3_other <= buffer_read_data[f2_bank][255:128];
  end

  // F3: SEGMENT WRITE
  // The slot read wins the macro, and it comes at most every other cycle, so a write waits one cycle.
  // An abort marker writes no data but waits as well. A request of its channel that reads the
  // macro now decides without the marker, and its underrun reaches the drop check only in the
  // next cycle. Committed, the marker would give a second abort after the frame was closed.
  assign f3_macro = {f3_channel[8], f3_row};
  assign f3_blocked = (f3_kind == KIND_COPY || f3_kind == KIND_MARKER)
                   && (segment_read[f3_macro] || (f3_double && segment_read[f3_macro ^ 2'd1]));
  assign f3_go = f3_valid && !f3_blocked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f3_valid <= 1'b0;
    end else if (f2_valid) begin
      f3_valid <= 1'b1;
    end else if (f3_go) begin
      f3_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (f2_valid) begin
      f3_channel <= f2_channel;
      f3_row <= f2_row;
      f3_kind <= f2_kind;
      f3_meta <= f2_meta;
      f3_double <= f2_double;
      f3_meta_other <= f2_meta_other;
      f3_first_row <= f2_first_row;
      f3_hold <= f2_hold;
    end
  end

  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      segment_write[macro] = f3_go && f3_kind == KIND_COPY
                          && (f3_macro == 2'(macro) || (f3_double && (f3_macro ^ 2'd1) == 2'(macro)));
      segment_enable[macro] = segment_read[macro] || segment_write[macro];
      segment_address[macro] = segment_read[macro] ? segment_read_address : f3_channel[7:0];
    end
  end

  assign segment_write_data[0] = f3_row ? f3_other : f3_data;
  assign segment_write_data[1] = f3_row ? f3_data : f3_other;

  // Drops are sampled one cycle before the commit. A drop in the commit cycle itself cannot
  // hit this channel, because the reader then sees the forwarded row.
  assign f3_discard = |(dropping_q & f3_hit) || (drop_set && drop_channel == f3_channel);
  // A stop in this cycle already covers the commit of the next, which the reader's clear misses.
  assign f3_stopped = |(stopped_q & f3_hit) || (stop_valid && stop_channel == f3_channel);

  // F4: COMMIT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      f4_valid <= 1'b0;
      commit_valid <= 1'b0;
      abort_set <= 1'b0;
    end else begin
      f4_valid <= f3_go;
      commit_valid <= f3_go && !f3_stopped
                   && ((f3_kind == KIND_COPY && (f3_first_row || !f3_discard))
                       || (f3_kind == KIND_MARKER && !f3_discard));
      abort_set <= f3_go && !f3_stopped && f3_kind == KIND_SKIP;
    end
  end

  always_ff @(posedge clk) begin
    f4_channel <= f3_channel;
    f4_kind <= f3_kind;
    f4_first_row <= f3_first_row;
    commit_channel <= f3_channel;
    commit_row <= f3_row;
    commit_meta <= f3_meta;
    commit_double <= f3_double;
    commit_meta_other <= f3_meta_other;
    abort_channel <= f3_channel;
  end

endmodule
