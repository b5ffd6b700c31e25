// Descriptor engine: channel fetch state, service pick, header parser, read issue and beat routing.
module txbm_desc_engine #(
  parameter int CHANNELS = 512
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // COMMANDS FROM THE HOST INTERFACE
  input  logic                      cmd_valid,
  output logic                      cmd_ready,
  input  logic                      cmd_setup,
  input  logic                      cmd_stop,
  input  logic [8:0]                cmd_channel,
  input  logic [2:0]                cmd_class,
  input  logic [35:0]               cmd_pointer,
  input  logic                      cmd_start,

  // COMPLETIONS
  output logic                      eng_cpl_valid,
  input  logic                      eng_cpl_ready,
  output logic [63:0]               eng_cpl_data,

  // RATE CLASS TABLE
  input  logic [7:0][5:0]           class_depth,
  input  logic [7:0][1:0]           class_chunk,
  input  logic [7:0][1:0]           class_trigger,

  // PAGES BEYOND EACH CHANNEL'S FIRST
  input  logic [6:0]                deep_limit,
  output logic [7:0]                deep_pages,

  // COUNTER EVENTS
  output logic                      event_free_empty,
  output logic                      event_read_error,

  // READ REQUESTS AND BEATS
  output logic                      req_valid,
  input  logic                      req_ready,
  output logic [35:0]               req_addr,
  output logic [2:0]                req_beats_m1,
  input  logic                      beat_valid,
  output logic                      beat_ready,
  input  logic [127:0]              beat_data,
  input  logic                      beat_error,
  input  logic                      fabric_down,

  // SEGMENT STATUS
  input  logic [1:0]                s1_rows,             // flags of the channel in S1
  input  logic                      s1_half,
  input  logic                      s1_busy,
  input  logic [1:0]                s1_coming,           // rows that copies in flight will stage
  input  logic [CHANNELS-1:0]       copy_dropping,
  input  logic                      consume_valid,
  input  logic [8:0]                consume_channel,
  input  logic [2:0]                consume_words,
  input  logic                      consume_marked,      // the word was the sop word of a marked row

  // CONTEXT PIPELINE
  output logic                      request_valid,
  output logic [8:0]                request_channel,
  input  logic                      request_ready,
  input  logic                      s1_valid,
  input  logic [8:0]                s1_channel,
  input  logic                      s2_valid,
  input  logic [8:0]                s2_channel,
  input  logic                      s3_valid,
  input  logic [63:0]               s2_word,
  input  logic [8:0]                s3_channel,
  input  logic [63:0]               s3_word,
  input  logic                      s4_valid,
  input  logic                      s4_refill,
  input  logic [8:0]                s4_channel,
  output logic                      context_write,
  output logic [63:0]               context_word,
  output logic [6:0]                page_address,
  input  logic                      refill_release,      // S4 refill operation frees a page
  input  logic                      refill_empties,      // and that page was the last of the chain
  input  logic [1:0]                refill_rows,         // segment rows that an S3 refill operation copies
  output logic                      restart_valid,       // S4 of an accepted SETUP
  output logic [8:0]                restart_channel,

  // PAGE READ IN S2
  input  logic [13:0]               page_length,
  input  logic [2:0]                page_run,
  input  logic [5:0]                page_units,
  input  logic [2:0]                page_beats,          // beats minus one
  input  logic [2:0]                page_copied,         // halves copied

  // PAGE TABLE
  input  logic                      spare_valid,
  input  logic [6:0]                spare_page,
  output logic                      spare_take,
  input  logic                      phase,               // marks every second cycle, one engine slot
  output logic                      alloc_valid,
  output logic [6:0]                alloc_page,
  output logic [13:0]               alloc_length,
  output logic [2:0]                alloc_beats,
  output logic                      alloc_first,
  output logic                      alloc_last,
  output logic                      alloc_link,
  output logic [6:0]                alloc_tail,
  output logic [2:0]                alloc_run,
  output logic [5:0]                alloc_units,
  output logic                      alloc_mark,          // the frame's first page may be held
  output logic                      lose_valid,
  output logic [6:0]                lose_page,
  output logic                      lose_clear,
  output logic                      write_valid,
  output logic                      write_lost,
  output logic                      write_pair,
  output logic [6:0]                write_page,
  output logic [2:0]                write_half,
  output logic [127:0]              write_data,
  input  logic                      write_ready,

  // LANDED OR LOST DATA, TO THE REFILL
  output logic                      land_valid,
  output logic [8:0]                land_channel,

  // LANDING INTO AN EMPTY CHAIN, OFFERED TO THE REFILL IN S2
  output logic                      offer_valid,
  output logic [6:0]                offer_page,
  output logic [2:0]                offer_beats,
  output logic                      offer_first,
  output logic                      offer_last,
  output logic [13:0]               offer_length,
  output logic                      offer_mark,
  input  logic                      merge_valid,         // the landing in S3 also copies its page
  input  logic                      merge_release,       // and that copy frees the page

  // FRAME STARTS HELD, TO THE SLOT READER
  output logic                      start_valid,
  output logic                      start_hold,          // 1 holds the channel's next frame start, 0 lets it go
  output logic [8:0]                start_channel
);

  import txbm_pkg::*;

  localparam int FIFO_DEPTH = 256;        // reads outstanding, 142 on average for 65-byte frames
  localparam int LENGTH_DEPTH = 128;      // first reads outstanding of frames of more than one read
  localparam int START_RESERVE = 30;      // entries kept from frame starts for continuing frames
  localparam int DROP_LIMIT = 160;        // entries that all reads may fill for a dropping channel
  localparam int RECORD_DEPTH = 96;       // completion records waiting for the host interface
  localparam int RECORD_STOP = 4;         // records waiting that stop fetching
  localparam int SWEEP_GAP = 16;          // cycles between two fetches that the sweep promotes
  localparam int SWEEP_RESERVE = 2;       // FIFO entries that only promoted fetches may take
  localparam int CUT_WORDS = 12;          // words staged ahead of a kept-page read cut at 4 KB

  // PER-CHANNEL FETCH STATE
  logic [CHANNELS-1:0][2:0] state_q;
  logic [CHANNELS-1:0][2:0] class_q;
  logic [CHANNELS-1:0][5:0] pages_q;     // pages held, staged or in flight
  logic [CHANNELS-1:0]      hold_q;      // full or below trigger, waits for a free or a slot read
  logic [CHANNELS-1:0]      chain_q;     // landed pages in the chain
  logic [CHANNELS-1:0]      first_page;  // holds nothing, so a fetch needs no reservation
  logic [CHANNELS-1:0]      lost_q;      // a read of the current frame was lost or failed
  logic [CHANNELS-1:0]      owed_q;      // FRAME_DONE of the last frame waits for a record entry
  logic [CHANNELS-1:0]      fresh_q;     // may have run dry, and no first read of a frame landed since
  logic [CHANNELS-1:0]      marked_q;    // the sop row of a marked first page is not sent yet

  // OPERATION REGISTER
  logic        op_valid;
  logic [2:0]  op_kind;
  logic [8:0]  op_channel;
  logic [6:0]  op_page;
  logic        op_posts;
  logic        op_first;                 // landing or loss of a read: its page's flags
  logic        op_last;
  logic        op_lost;
  logic [2:0]  op_beats;
  logic [13:0] op_length;
  logic        op_header;                // a landing that also carries the next header
  logic        op_header_lost;           // and that header was lost in a fabric reset
  logic        op_clear;                 // a lost read whose data beats had all arrived
  logic [42:0] op_argument;              // header or command fields
  logic        cpl_free;                 // a posting operation has a record entry kept for it
  logic        op_free;                  // the register can take an operation this cycle

  // SHADOW STAGES
  logic        e1_valid;
  logic        e2_valid;
  logic        e3_valid;
  logic        e4_valid;
  logic [2:0]  kind1;
  logic [2:0]  kind2;
  logic [2:0]  kind3;
  logic [6:0]  page1;
  logic [6:0]  page2;
  logic [6:0]  page3;
  logic        posts1;
  logic        posts2;
  logic        posts3;
  logic        posts4;
  logic        first1;
  logic        first2;
  logic        first3;
  logic        last1;
  logic        last2;
  logic        last3;
  logic        lost1;
  logic        lost2;
  logic        lost3;
  logic [2:0]  beats1;
  logic [2:0]  beats2;
  logic [2:0]  beats3;
  logic [13:0] length1;
  logic [13:0] length2;
  logic [13:0] length3;
  logic        header1;
  logic        header2;
  logic        header3;
  logic        header_lost1;
  logic        header_lost2;
  logic        header_lost3;
  logic        clear1;
  logic        clear2;
  logic        clear3;
  logic [42:0] argument1;
  logic [42:0] argument2;
  logic [42:0] argument3;
  logic        e_clear;

  // STATE READ IN S1, CARRIED TO S4
  logic [2:0]  x2_state;
  logic [2:0]  x2_class;
  logic [5:0]  x2_pages;
  logic [1:0]  x2_rows;
  logic        x2_half;
  logic        x2_busy;
  logic [1:0]  x2_coming;
  logic [1:0]  x3_coming;
  logic        x2_chain;
  logic        x2_lost;
  logic        x2_owed;
  logic        x2_fresh;
  logic        x2_dropping;
  logic        x2_marked;
  logic [2:0]  x3_state;
  logic [2:0]  x3_class;
  logic [5:0]  x3_pages;
  logic [1:0]  x3_rows;
  logic        x3_half;
  logic        x3_busy;
  logic        x3_chain;
  logic        x3_lost;
  logic        x3_owed;
  logic        x3_fresh;
  logic [2:0]  x4_state;
  logic [2:0]  x4_class;
  logic [5:0]  x4_pages;
  logic        x4_chain;
  logic        x4_lost;
  logic        x4_owed;
  logic        x4_fresh;

  // S2 ARITHMETIC
  logic [13:0] s2_count;
  logic [10:0] s2_units;                 // up to 1,024 units of 16 bytes
  logic [8:0]  s2_boundary;
  logic [3:0]  s2_chunk;
  logic [3:0]  s2_beats;
  logic        s2_spare_class;           // depth 1 with trigger 3
  logic        s2_reserve_class;         // depth 3 or more with trigger 3
  logic        s2_last;                  // the frame's last read, before the 4 KB cut
  logic [2:0]  y3_beats;
  logic        s2_combine;
  logic        y3_spare;                 // a depth-1 read that may take a second page
  logic        y3_boundary;              // the read ends at a 4 KB boundary
  logic        y3_start_boundary;        // the read starts at a 4 KB boundary
  logic        y3_near_end;              // at most one chunk of the frame follows the read
  logic        y3_combine;               // the last data read can carry the next header
  logic [13:0] p3_length;
  logic [2:0]  p3_beats;
  logic [2:0]  p3_copied;

  // S3 DECISION
  logic [35:0] pointer;
  logic [13:0] count;
  logic [13:0] fetch_bytes;
  logic [6:0]  tail;
  logic [5:0]  depth;
  logic [1:0]  trigger;
  logic        full;
  logic        reserve_class;
  logic        plain_read;               // a read that the two kept pages do not serve
  logic [4:0]  words_ahead;              // staged in the segment, coming, and in the one page held
  logic        cut_ready;                // few enough of them for a read that ends at 4 KB
  logic        cut_wait;
  logic        r4_cut_ready;
  logic        fetch_full;
  logic        next_spare;
  logic [2:0]  words;
  logic [2:0]  trigger_words;            // most words staged for a fetch of a depth-1 channel
  logic        triggered;
  logic [3:0]  words_after;
  logic        free_triggered;
  logic [3:0]  words_landed;
  logic        first_held;
  logic [3:0]  words_coming;
  logic        settled;
  logic        data_state;
  logic        woken;
  logic [35:0] pointer_step;
  logic [35:0] pointer_next;
  logic        pointer_from_next;        // sources of the pointer written in S4
  logic        pointer_from_link;
  logic        pointer_from_command;
  logic [13:0] count_next;
  logic [13:0] frame_length;
  logic [13:0] done_length;              // length of the frame whose pages the chain holds
  logic        record_room;              // an entry for every posting operation, this one too
  logic        owed_room;                // and one more, for an owed post that kept none
  logic        setup_accept;
  logic        decide_write;
  logic [2:0]  decide_state;
  logic [2:0]  decide_class;
  logic [5:0]  decide_pages;
  logic        decide_hold;
  logic        decide_alloc;
  logic        decide_push;
  logic        decide_header;
  logic        decide_combine;
  logic        decide_post;
  logic [63:0] decide_record;
  logic        decide_read_error;
  logic        decide_lose;
  logic        decide_chain;
  logic        decide_keep;              // the write leaves the hold flag as it is
  logic        decide_land;
  logic        decide_restart;
  logic        decide_frame_lost;
  logic        decide_owed;
  logic        decide_fresh;
  logic [5:0]  pages_after;               // pages held once a merged copy has freed its page
  logic        full_after;
  logic        deep_block;
  logic        deep_up;
  logic        deep_down;

  logic        e_write;
  logic [2:0]  e_state;
  logic [2:0]  e_class;
  logic [5:0]  e_pages;
  logic        e_hold;
  logic        r4_hold;                  // hold after a refill frees a page
  logic        e_alloc;
  logic        e_push;
  logic        e_header;
  logic        e_combine;
  logic [35:0] e_pointer;
  logic [2:0]  e_beats;
  logic [6:0]  e_page;
  logic [13:0] e_length;
  logic        e_first;
  logic        e_last;
  logic        e_link;
  logic [6:0]  e_tail;
  logic        e_post;
  logic [63:0] e_record;
  logic        e_read_error;
  logic        e_lose;
  logic        e_chain;
  logic        e_keep;
  logic        e_land;
  logic        e_restart;
  logic        e_frame_lost;
  logic        e_owed;
  logic        e_fresh;
  logic        e_deep_up;
  logic        e_deep_down;
  logic [7:0]  deep_q;
  logic        deep_full;

  // PICK
  logic [CHANNELS-1:0] header_ready;
  logic [CHANNELS-1:0] data_ready;
  logic [CHANNELS-1:0] continue_ready;   // frame partly fetched
  logic        continue_first;
  logic [511:0] eligible;
  logic [4:0]  group_pointer;
  logic [15:0][4:0] channel_pointer;     // last grant in each group
  logic [15:0] group_any;
  pick_t       group_pick;
  logic        next_valid;               // group chosen for the next load
  logic [15:0] next_grant;
  logic [3:0]  next_group;
  logic [15:0] next_after;
  logic        group_again;
  logic [3:0]  group_q;
  logic        group_valid;
  logic [31:0] group_request;
  pick_t       channel_pick;
  logic        fetch_allowed;
  logic        pick;
  logic [2:0]  fetch_inflight;
  logic [CHANNELS-1:0] fetch_room;       // a first page, or room under the deep limit
  logic [CHANNELS-1:0] first_state;      // frame parsed, nothing requested yet
  logic        length_full;
  logic        fifo_room;                // the outstanding-read FIFO has room for one more fetch
  logic        promote_room;             // and for a promoted fetch, which may take the reserve
  logic        fetch_open;               // fetching is not stopped
  logic        promote_ready;
  logic        start_full;               // frame starts hold all but the reserve for continuing frames
  logic [8:0]  start_limit;
  logic [8:0]  data_count;               // channels in state data
  logic [9:0]  continue_claim;           // their channels and the continuing reads outstanding
  logic        drop_full;                // all reads together hold DROP_LIMIT entries
  logic [8:0]  start_count;              // header reads and first fetches outstanding
  logic        start_push;
  logic        start_done;
  logic        start_turn;               // every second pick is open to frame starts
  logic        length_block;
  logic [CHANNELS-1:0] start_waiting;    // wants a frame start's read or a drop fetch
  logic [8:0]  sweep_q;                  // channel that the sweep looks at
  logic        sweep_ready;              // it wanted such a fetch in the last cycle
  logic [8:0]  sweep_channel;
  logic [4:0]  sweep_gap;
  logic        promote_valid;
  logic [8:0]  promote_channel;
  logic        promote_busy;
  logic        promote_go;
  logic        promote_still;            // the promoted channel is still held back
  logic        promote_checked;          // and that flag is of the promoted channel

  // READ QUEUE, OUTSTANDING FIFO, ROUTER
  logic [3:0][38:0] queue_q;
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic [FIFO_DEPTH-1:0][14:0] fifo_q;
  logic [7:0]  fifo_write;
  logic [7:0]  fifo_read;
  logic [8:0]  fifo_count;
  logic        fifo_load;
  logic [LENGTH_DEPTH-1:0][13:0] length_q;
  logic [6:0]  length_write;
  logic [6:0]  length_read;
  logic [7:0]  length_count;
  logic        length_push;
  logic        length_pop;
  logic [13:0] length_head;
  logic        behind_valid;             // entry behind the head, loaded ahead
  logic [14:0] behind_entry;
  logic        head_load;
  logic        head_done;
  logic        head_valid;
  logic        head_header;
  logic [8:0]  head_channel;
  logic [2:0]  head_beats;
  logic        head_first;
  logic        head_last;
  logic        head_page_valid;
  logic        head_plain;               // a header read alone
  logic        head_combine;             // a data read followed by a header beat
  logic        head_on_header;           // the data beats of such a read are all taken
  logic        combine_take;
  logic [6:0]  head_page;
  logic        page_take;
  logic        page_wait;                // a first beat waits for a free page
  logic        data_beat;
  logic        last_beat;
  logic [2:0]  beat_index;
  logic        error_seen;
  logic        pend_error;
  logic        drain;
  logic        fabric_down_q;
  logic        beat_take;
  logic        header_take;
  logic        land_take;
  logic        drain_take;

  // OPERATION SOURCES
  logic        cmd_take;
  logic        pick_go;
  logic [8:0]  pend_channel;
  logic        router_post;
  logic [2:0]  posts_inflight;
  logic [6:0]  record_count;
  logic        record_full;              // fetching stops while RECORD_STOP records wait
  logic        setup_room;
  logic        router_op;
  logic        router_claim;             // the router may take the operation register this cycle

  // WAKE
  logic        wake_valid_q;
  logic [8:0]  wake_channel_q;
  logic [2:0]  wake_words_q;
  logic [2:0]  wake_class_q;
  logic        wake_first_q;             // state code ends in 1, as in state first
  logic        wake_clear;

  // S1: STATE READ
  // Per-channel reads are AND-OR trees on a decoded channel number.
  logic [31:0] read_high;
  logic [15:0] read_low;
  logic [31:0] consume_high;
  logic [15:0] consume_low;
  logic [2:0]  read_state;
  logic [2:0]  read_class;
  logic [5:0]  read_pages;
  logic [1:0]  read_rows;
  logic        read_half;
  logic        read_busy;
  logic        read_chain;
  logic        read_lost;
  logic        read_owed;
  logic        read_fresh;
  logic        read_dropping;
  logic        read_marked;
  logic [2:0]  consume_class;
  logic        consume_first;

  always_comb begin
    read_high = '0;
    read_low = '0;
    consume_high = '0;
    consume_low = '0;
    read_high[s1_channel[8:4]] = 1'b1;
    read_low[s1_channel[3:0]] = 1'b1;
    consume_high[consume_channel[8:4]] = 1'b1;
    consume_low[consume_channel[3:0]] = 1'b1;
    read_state = '0;
    read_class = '0;
    read_pages = '0;
    read_rows = s1_rows;
    read_half = s1_half;
    read_busy = s1_busy;
    read_chain = 1'b0;
    read_lost = 1'b0;
    read_owed = 1'b0;
    read_fresh = 1'b0;
    read_dropping = 1'b0;
    read_marked = 1'b0;
    consume_class = '0;
    consume_first = 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (read_high[channel / 16] && read_low[channel % 16]) begin
        read_state = read_state | state_q[channel];
        read_class = read_class | class_q[channel];
        read_pages = read_pages | pages_q[channel];
        read_chain = read_chain | chain_q[channel];
        read_lost = read_lost | lost_q[channel];
        read_owed = read_owed | owed_q[channel];
        read_fresh = read_fresh | fresh_q[channel];
        read_dropping = read_dropping | copy_dropping[channel];
        read_marked = read_marked | marked_q[channel];
      end
      if (consume_high[channel / 16] && consume_low[channel % 16]) begin
        consume_class = consume_class | class_q[channel];
        consume_first = consume_first | first_state[channel];
      end
    end
  end

  always_ff @(posedge clk) begin
    x2_state <= read_state;
    x2_class <= read_class;
    x2_pages <= read_pages;
    x2_rows <= read_rows;
    x2_half <= read_half;
    x2_busy <= read_busy;
    x2_coming <= s1_coming;
    x3_coming <= x2_coming;
    x2_chain <= read_chain;
    x2_lost <= read_lost;
    x2_owed <= read_owed;
    x2_fresh <= read_fresh;
    x2_dropping <= read_dropping;
    x2_marked <= read_marked;
    x3_state <= x2_state;
    x3_class <= x2_class;
    x3_pages <= x2_pages;
    x3_rows <= x2_rows;
    x3_half <= x2_half;
    x3_busy <= x2_busy;
    x3_chain <= x2_chain;
    x3_lost <= x2_lost;
    x3_owed <= x2_owed;
    x3_fresh <= x2_fresh;
    x4_state <= x3_state;
    x4_class <= x3_class;
    x4_pages <= x3_pages;
    x4_chain <= x3_chain;
    x4_lost <= x3_lost;
    x4_owed <= x3_owed;
    x4_fresh <= x3_fresh;
  end

  // SHADOW STAGES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e1_valid <= 1'b0;
      e2_valid <= 1'b0;
      e3_valid <= 1'b0;
      e4_valid <= 1'b0;
    end else begin
      e1_valid <= request_valid && request_ready;
      e2_valid <= e1_valid;
      e3_valid <= e2_valid;
      e4_valid <= e3_valid;
    end
  end

  always_ff @(posedge clk) begin
    kind1 <= op_kind;
    page1 <= op_page;
    posts1 <= op_posts;
    first1 <= op_first;
    last1 <= op_last;
    lost1 <= op_lost;
    beats1 <= op_beats;
    length1 <= op_length;
    header1 <= op_header;
    header_lost1 <= op_header_lost;
    clear1 <= op_clear;
    kind2 <= kind1;
    page2 <= page1;
    posts2 <= posts1;
    first2 <= first1;
    last2 <= last1;
    lost2 <= lost1;
    beats2 <= beats1;
    length2 <= length1;
    header2 <= header1;
    header_lost2 <= header_lost1;
    clear2 <= clear1;
    kind3 <= kind2;
    page3 <= page2;
    posts3 <= posts2;
    first3 <= first2;
    last3 <= last2;
    lost3 <= lost2;
    beats3 <= beats2;
    length3 <= length2;
    header3 <= header2;
    header_lost3 <= header_lost2;
    clear3 <= clear2;
    argument1 <= op_argument;
    argument2 <= argument1;
    argument3 <= argument2;
    posts4 <= posts3 || decide_post;
  end

  // S2: TAIL PAGE AND FETCH SIZE
  // A landing takes its frame length from the tail page when the chain holds one.
  assign page_address = s2_word[TAIL_LSB +: 7];
  assign s2_count = s2_word[COUNT_LSB +: 14];
  assign s2_units = 11'((15'(s2_count) + 15'd15) >> 4);
  assign s2_boundary = 9'd256 - {1'b0, s2_word[POINTER_LSB +: 8]};

  assign s2_spare_class = class_depth[x2_class] == 6'd1 && class_trigger[x2_class] == 2'd3;
  assign s2_reserve_class = class_depth[x2_class] >= 6'd3 && class_trigger[x2_class] == 2'd3;

  always_comb begin
    case (class_chunk[x2_class])
      2'd0: s2_chunk = 4'd2;
      2'd1: s2_chunk = 4'd4;
      default: s2_chunk = 4'd8;
    endcase
    s2_beats = s2_chunk;
    // On a depth-1 channel, a read that would leave a single unit for the frame's last read takes
    // one unit less. The last read then holds at least three words, which outlast the extra round
    // trip of a link record behind it. With a second page, a read that ends at a 4 KB boundary
    // keeps its unit, because the last read after it would be cut in two and need a third page.
    if (class_depth[x2_class] == 6'd1 && s2_units == 11'(s2_chunk) + 11'd1
        && !(s2_spare_class && s2_boundary == 9'(s2_chunk))) begin
      s2_beats = s2_chunk - 4'd1;
    end
    if (s2_units < 11'(s2_beats)) begin
      s2_beats = 4'(s2_units);
    end
    s2_last = s2_units <= 11'(s2_beats);
    if (s2_boundary < 9'(s2_beats)) begin
      s2_beats = 4'(s2_boundary);
    end
  end

  // A landing into an empty chain, with a segment row free and no copy in flight, is offered to
  // the refill, which copies the page in the same operation when it has room in its copy queue.
  assign offer_valid = e2_valid && kind2 == OP_LAND && !lost2 && !x2_chain && !x2_busy
                    && x2_rows != 2'b11 && x2_state != CHANNEL_STOPPED;
  assign offer_page = page2;
  assign offer_beats = beats2;
  assign offer_first = first2;
  assign offer_last = last2;
  assign offer_length = first2 && last2 ? s2_word[COUNT_LSB +: 14] : first2 ? length2 : s2_word[13:0];

  // The pointer step is chosen in S2, so that S3 starts the 36-bit add at once.
  always_ff @(posedge clk) begin
    case (kind2)
      OP_FETCH: pointer_step <= 36'(s2_beats);
      OP_LOST: pointer_step <= 36'(s2_units);
      default: pointer_step <= 36'd1;
    endcase
  end

  // The next header can ride on the last data read when the burst stays within 8 beats and 4 KB.
  assign s2_combine = s2_beats != 4'd8 && s2_boundary > 9'(s2_beats);

  always_ff @(posedge clk) begin
    y3_beats <= 3'(s2_beats - 4'd1);
    y3_combine <= s2_combine;
    y3_spare <= s2_spare_class && x2_state == CHANNEL_DATA && (s2_last || s2_boundary == 9'd256);
    y3_boundary <= (s2_spare_class || s2_reserve_class) && s2_boundary == 9'(s2_beats);
    y3_start_boundary <= s2_boundary == 9'd256;
    y3_near_end <= s2_spare_class && s2_units <= 11'(s2_beats) + 11'(s2_chunk);
    p3_length <= page_length;
    p3_beats <= page_beats;
    p3_copied <= page_copied;
  end

  // S3: DECISION
  assign pointer = s3_word[POINTER_LSB +: 36];
  assign count = s3_word[COUNT_LSB +: 14];
  assign tail = s3_word[TAIL_LSB +: 7];
  assign depth = class_depth[x3_class];
  assign trigger = class_trigger[x3_class];
  assign full = x3_pages >= depth;
  assign pages_after = x3_pages - 6'(merge_release);
  assign full_after = pages_after >= depth;
  assign words = {2'(x3_rows[0]) + 2'(x3_rows[1]), 1'b0} - 3'(x3_half);
  // The first fetch of a frame may go with one word more staged than the trigger allows. It then
  // lands about when the previous frame's last row has been read, so its page is copied and
  // freed at once, and the frame still starts in time.
  assign trigger_words = {1'b0, trigger} + 3'(x3_state == CHANNEL_FIRST || y3_spare);
  assign triggered = depth != 6'd1 || words <= trigger_words;
  // A freed page can still have its last rows in the copy stages, so they count too. A double
  // copy or two copies in flight bring two rows.
  assign words_coming = {1'b0, words} + {1'b0, x3_coming, 1'b0};
  assign settled = depth != 6'd1 || words_coming <= {1'b0, trigger_words};
  // A refill that frees a page counts the rows that it is copying, which the slot reads will
  // consume and so wake the channel. Rows that a later drop discards are covered by the pick,
  // which ignores the hold of a dropping channel without pages.
  assign words_after = {1'b0, words} + {1'b0, refill_rows, 1'b0};
  assign free_triggered = depth != 6'd1 || words_after <= {1'b0, trigger_words};
  // A parsed frame header holds a depth-1 channel while the segment is above the first fetch's
  // level, counting the rows that a merged copy adds.
  assign words_landed = {1'b0, words} + {1'b0, merge_valid ? refill_rows : 2'd0, 1'b0};
  assign first_held = depth == 6'd1 && words_landed > {2'b00, trigger} + 4'd1;
  assign data_state = x3_state == CHANNEL_FIRST || x3_state == CHANNEL_DATA;
  // The slot reader updates its row flags a cycle before the wake, so S1 has already read the
  // level of a wake that arrives in S1 or S2. A wake in S3 makes the level stale, and one in S4
  // clears the hold as it is written.
  assign woken = wake_clear && wake_channel_q == s3_channel;
  assign fetch_bytes = {6'd0, 4'(y3_beats) + 4'd1, 4'd0};
  assign count_next = (count > fetch_bytes) ? count - fetch_bytes : 14'd0;

  // SECOND PAGE OF A DEPTH-1 CHANNEL
  // With trigger 3, the frame's last read, also when a 4 KB cut splits it, and the read after a cut
  // may go out while the page before it is still held. Waiting for that page would leave its words
  // alone to cover the host latency, and a page of one unit lasts only 512 cycles at 128 channels.
  // Smaller triggers serve smaller shares, where the wait costs nothing, and a second page parked
  // behind a full segment ran the pool dry with 65-byte frames on 384 channels.
  assign fetch_full = plain_read ? x3_pages >= depth - 6'd2 : x3_pages >= depth + 6'(y3_spare);
  // The fetch before such a read leaves the channel unheld, so the pick comes back for it at once.
  assign next_spare = y3_boundary || y3_near_end;

  // TWO PAGES KEPT ON A DEEPER CHANNEL
  // With trigger 3 and depth 3 or more, only a read that starts at a 4 KB boundary and a frame's
  // first read behind a tail page of at most four beats may take the last two pages of the depth.
  // A frame's last page and a cut page can hold a word or two each, and a read waiting behind
  // them would go out with too little staged ahead of it. First reads behind a longer page keep
  // to the plain limit, because frames of one full read then took every kept page and ran the
  // pool dry.
  assign reserve_class = depth >= 6'd3 && trigger == 2'd3;
  assign plain_read = reserve_class && (x3_state == CHANNEL_DATA ? !y3_start_boundary : !x3_chain || p3_beats > 3'd3);

  // READ BEFORE A 4 KB BOUNDARY
  // On such a deeper channel, a read inside a frame that ends at a 4 KB boundary is followed at
  // once by the read from the boundary, which takes a kept page, and often by the next frame's
  // first read. It waits until at most CUT_WORDS words are staged ahead of it. Sent as soon as
  // the page before it is freed, it would hold those pages for about 2,900 cycles at 64
  // channels, and channels that reach their cuts together would run DEEP_PAGES to its limit.
  // Only the channel's one staged page can hold words then, and it is the tail page read in S2.
  // Slot reads do not wake a channel that holds a page, so its refill copies do.
  assign words_ahead = 5'(words_coming) + {4'(p3_beats) + 4'd1 - 4'(p3_copied), 1'b0};
  assign cut_ready = x3_pages == 6'd0 || (x3_pages == 6'd1 && x3_chain && words_ahead <= 5'(CUT_WORDS));
  assign cut_wait = reserve_class && x3_state == CHANNEL_DATA && y3_boundary && count_next != 14'd0;

  // A page beyond the channel's first is reserved here. A reservation in S4 this cycle counts.
  assign deep_block = x3_pages != 6'd0 && deep_q + 8'(e_write && e_deep_up) >= {1'b0, deep_limit};
  // The length queue is checked again here, because the pick's view of it is a few cycles old.
  assign length_block = x3_state == CHANNEL_FIRST && count_next != 14'd0
                     && length_count + 8'(length_push) >= 8'(LENGTH_DEPTH);

  assign pointer_next = pointer + pointer_step;

  // The first read of a frame brings its length, later ones find it in the tail page or,
  // when the chain has emptied, in the head and tail fields. A frame of one read finds it in the
  // count field, which its fetch left at the frame length.
  assign done_length = x3_chain ? p3_length : s3_word[13:0];
  assign frame_length = first3 && last3 ? count : first3 ? length3 : done_length;

  // A landing or loss is admitted without a record entry, so that it never holds the operation
  // register. Its post counts in posts_inflight all the same, and it posts only while the queue
  // also has an entry for every other posting operation in flight.
  assign record_room = 8'(record_count) + 8'(posts_inflight) <= 8'(RECORD_DEPTH);
  // An owed post counts from S4 on, so it leaves a spare entry for an admission in its S3 cycle.
  assign owed_room = 8'(record_count) + 8'(posts_inflight) + 8'd2 <= 8'(RECORD_DEPTH);

  // A row of the old chain can still wait in the copy queue after its page is released, and
  // SETUP clears the refill's stopped flag, so SETUP also waits until no copy is in flight.
  assign setup_accept = (x3_state == CHANNEL_NEW
                         || ((x3_state == CHANNEL_PARKED || x3_state == CHANNEL_STOPPED) && x3_pages == 6'd0))
                     && x3_rows == 2'b00 && !x3_busy && !x3_owed;

  always_comb begin
    context_write = 1'b0;
    context_word = s3_word;
    pointer_from_next = 1'b0;
    pointer_from_link = 1'b0;
    pointer_from_command = 1'b0;
    decide_write = 1'b0;
    decide_state = x3_state;
    decide_class = x3_class;
    decide_pages = x3_pages;
    decide_hold = 1'b0;
    decide_alloc = 1'b0;
    decide_push = 1'b0;
    decide_header = 1'b0;
    decide_combine = 1'b0;
    decide_post = 1'b0;
    decide_record = '0;
    decide_record[8:0] = s3_channel;
    decide_read_error = 1'b0;
    decide_lose = 1'b0;
    decide_chain = 1'b0;
    decide_keep = 1'b0;
    decide_land = 1'b0;
    decide_restart = 1'b0;
    decide_frame_lost = x3_lost;
    decide_owed = x3_owed;
    decide_fresh = x3_fresh;
    deep_up = 1'b0;
    deep_down = 1'b0;
    case (kind3)
      OP_FETCH: begin
        // A channel that owes a FRAME_DONE is picked only to post it. Without an entry the
        // fetch only releases its hold, and the channel is picked again.
        if (x3_owed) begin
          decide_write = 1'b1;
          if (owed_room) begin
            decide_post = 1'b1;
            decide_record[63:60] = RECORD_FRAME_DONE;
            decide_record[59] = x3_lost;
            decide_record[29:16] = done_length;
            decide_frame_lost = 1'b0;
            decide_owed = 1'b0;
          end
        end else if (x3_state == CHANNEL_HEADER) begin
          decide_write = 1'b1;
          decide_state = CHANNEL_WAIT;
          decide_push = 1'b1;
          decide_header = 1'b1;
        end else if (data_state && (fetch_full || !triggered || (cut_wait && !cut_ready))) begin
          decide_write = !woken;
          decide_hold = 1'b1;
        end else if (data_state && settled && !deep_block && !length_block) begin
          context_write = 1'b1;
          pointer_from_next = 1'b1;
          // A frame of one read keeps its length in the count field until it lands, and takes no
          // length queue entry. Only the next header writes the field again, and it comes with or
          // after that read.
          context_word[COUNT_LSB +: 14] = x3_state == CHANNEL_FIRST && count_next == 14'd0 ? count : count_next;
          decide_write = 1'b1;
          decide_combine = count_next == 14'd0 && y3_combine;
          if (count_next != 14'd0) begin
            decide_state = CHANNEL_DATA;
          end else if (y3_combine) begin
            decide_state = CHANNEL_WAIT;
          end else begin
            decide_state = CHANNEL_HEADER;
          end
          decide_pages = x3_pages + 6'd1;
          decide_hold = count_next != 14'd0 && x3_pages + 6'd1 >= (reserve_class ? depth - 6'd2 : depth) && !next_spare;
          decide_push = 1'b1;
          deep_up = x3_pages != 6'd0;
        end else begin
          // Release the hold that the pick set, so the channel is picked again.
          decide_write = 1'b1;
        end
      end
      OP_COMMAND: begin
        if (argument3[40]) begin
          if (setup_accept) begin
            context_write = 1'b1;
            pointer_from_command = 1'b1;
            context_word[COUNT_LSB +: 14] = 14'd0;
            decide_write = 1'b1;
            decide_state = argument3[39] ? CHANNEL_HEADER : CHANNEL_PARKED;
            decide_class = argument3[38:36];
            decide_pages = 6'd0;
            decide_restart = 1'b1;
            decide_frame_lost = 1'b0;
            decide_fresh = 1'b1;
          end else begin
            decide_post = 1'b1;
            decide_record[63:60] = RECORD_SETUP_REJECT;
          end
        end else if (argument3[41]) begin
          // An outstanding header read counts as a page until it returns, so SETUP waits for it.
          decide_write = 1'b1;
          decide_state = CHANNEL_STOPPED;
          if (x3_state == CHANNEL_NEW) begin
            decide_pages = 6'd0;
          end else if (x3_state == CHANNEL_WAIT || x3_state == CHANNEL_KICKED) begin
            decide_pages = x3_pages + 6'd1;
            deep_up = x3_pages != 6'd0;
          end
        end else if (x3_state == CHANNEL_PARKED) begin
          decide_write = 1'b1;
          decide_state = CHANNEL_HEADER;
        end else if (x3_state == CHANNEL_WAIT) begin
          decide_write = 1'b1;
          decide_state = CHANNEL_KICKED;
        end
      end
      OP_HEADER: begin
        decide_write = 1'b1;
        if (argument3[42]) begin
          decide_post = 1'b1;
          decide_record[63:60] = RECORD_READ_ERROR;
          decide_read_error = 1'b1;
        end
        if (x3_state == CHANNEL_STOPPED) begin
          decide_pages = x3_pages - 6'd1;
          decide_keep = 1'b1;
          deep_down = x3_pages >= 6'd2;
        end else if (argument3[42]) begin
          decide_state = CHANNEL_PARKED;
        end else if (argument3[41:40] == 2'd1 && argument3[13:0] != 14'd0) begin
          context_write = 1'b1;
          pointer_from_next = 1'b1;
          context_word[COUNT_LSB +: 14] = argument3[13:0];
          decide_state = CHANNEL_FIRST;
          decide_hold = full || (first_held && !woken);
        end else if (argument3[41:40] == 2'd2) begin
          context_write = 1'b1;
          pointer_from_link = 1'b1;
          decide_state = CHANNEL_HEADER;
        end else begin
          decide_state = (x3_state == CHANNEL_KICKED) ? CHANNEL_HEADER : CHANNEL_PARKED;
        end
        decide_fresh = x3_fresh || decide_state != CHANNEL_FIRST;
      end
      OP_LAND, OP_LOST: begin
        context_write = 1'b1;
        context_word[TAIL_LSB +: 7] = page3;
        if (!x3_chain) begin
          context_word[HEAD_LSB +: 7] = page3;
        end
        decide_write = 1'b1;
        decide_keep = 1'b1;
        decide_chain = 1'b1;
        decide_alloc = 1'b1;
        decide_land = 1'b1;
        decide_lose = lost3;
        decide_fresh = (x3_fresh && !first3) || lost3;
        // Only a failed beat marks the frame. A lost read never needs to, because every read
        // of its frame behind it is drained as lost too, and the frame's last read then carries
        // the mark. Reads of a frame already skipped land here in state header.
        decide_frame_lost = x3_lost || (lost3 && kind3 == OP_LAND);
        // With no entry free the record is owed, and the lost flag keeps bit 59 for it.
        if (last3 && record_room) begin
          decide_post = 1'b1;
          decide_record[63:60] = RECORD_FRAME_DONE;
          decide_record[59] = x3_lost || lost3;
          decide_record[29:16] = frame_length;
          decide_frame_lost = 1'b0;
        end else if (last3) begin
          decide_owed = 1'b1;
          decide_frame_lost = x3_lost || lost3;
        end
        // A landing whose copy frees its page leaves the chain empty, as a free by the refill does.
        if (merge_release) begin
          context_word[13:0] = frame_length;
          decide_chain = 1'b0;
          decide_pages = pages_after;
          decide_keep = 1'b0;
          decide_hold = data_state && !free_triggered && !woken;
          deep_down = x3_pages >= 6'd2;
        end
        // A lost read of a frame not yet fully requested: skip what was never requested.
        if (kind3 == OP_LOST && !last3 && x3_state == CHANNEL_DATA) begin
          decide_post = record_room;
          decide_record[63:60] = RECORD_FRAME_DONE;
          decide_record[59] = 1'b1;
          decide_record[29:16] = frame_length;
          decide_frame_lost = !record_room;
          decide_owed = !record_room;
          pointer_from_next = 1'b1;
          context_word[COUNT_LSB +: 14] = 14'd0;
          decide_state = CHANNEL_HEADER;
          decide_keep = 1'b0;
        end
      end
      OP_LOST_HEADER: begin
        if (x3_state == CHANNEL_STOPPED) begin
          decide_write = 1'b1;
          decide_pages = x3_pages - 6'd1;
          deep_down = x3_pages >= 6'd2;
        end else if (x3_state == CHANNEL_WAIT || x3_state == CHANNEL_KICKED) begin
          decide_write = 1'b1;
          decide_state = CHANNEL_HEADER;
          decide_fresh = 1'b1;
        end
      end
      default: begin
      end
    endcase

    // A landing that carries the next header also does the header's work. Its READ_ERROR, if
    // any, comes from the router.
    if ((kind3 == OP_LAND || kind3 == OP_LOST) && header3) begin
      if (x3_state == CHANNEL_STOPPED) begin
        decide_pages = x3_pages - 6'd1;
        deep_down = x3_pages >= 6'd2;
      end else if (header_lost3) begin
        decide_keep = 1'b0;
        if (x3_state == CHANNEL_WAIT || x3_state == CHANNEL_KICKED) begin
          decide_state = CHANNEL_HEADER;
        end
      end else begin
        decide_keep = 1'b0;
        if (argument3[42]) begin
          decide_state = CHANNEL_PARKED;
        end else if (argument3[41:40] == 2'd1 && argument3[13:0] != 14'd0) begin
          pointer_from_next = 1'b1;
          context_word[COUNT_LSB +: 14] = argument3[13:0];
          decide_state = CHANNEL_FIRST;
          decide_hold = full_after || (first_held && !woken);
        end else if (argument3[41:40] == 2'd2) begin
          pointer_from_link = 1'b1;
          decide_state = CHANNEL_HEADER;
        end else begin
          decide_state = (x3_state == CHANNEL_KICKED) ? CHANNEL_HEADER : CHANNEL_PARKED;
        end
      end
      decide_fresh = decide_fresh || decide_state != CHANNEL_FIRST;
    end

    // The sources are one-hot, so the 36-bit add meets a single AND-OR level.
    context_word[POINTER_LSB +: 36] = ({36{pointer_from_next}} & pointer_next)
                                    | ({36{pointer_from_link}} & argument3[39:4])
                                    | ({36{pointer_from_command}} & argument3[35:0])
                                    | ({36{!pointer_from_next && !pointer_from_link && !pointer_from_command}} & pointer);

    if (!e3_valid) begin
      context_write = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    e_write <= e3_valid && decide_write;
    e_state <= decide_state;
    e_class <= decide_class;
    e_pages <= decide_pages;
    e_hold <= decide_hold;
    e_chain <= decide_chain;
    e_keep <= decide_keep;
    r4_hold <= data_state && !free_triggered && !woken;
    r4_cut_ready <= cut_wait && cut_ready;
    e_alloc <= e3_valid && decide_alloc;
    e_land <= e3_valid && decide_land && !merge_valid;
    e_restart <= e3_valid && decide_restart;
    e_frame_lost <= decide_frame_lost;
    e_owed <= decide_owed;
    e_fresh <= decide_fresh;
    e_deep_up <= e3_valid && deep_up;
    e_deep_down <= e3_valid && deep_down;
    e_push <= e3_valid && decide_push;
    e_header <= decide_header || decide_combine;
    e_combine <= decide_combine;
    e_pointer <= pointer;
    e_page <= page3;
    e_post <= e3_valid && decide_post;
    e_record <= decide_record;
    e_read_error <= e3_valid && decide_read_error;
    e_lose <= e3_valid && decide_lose;
    e_clear <= clear3;
    e_link <= x3_chain;
    e_tail <= tail;
    if (kind3 == OP_FETCH) begin
      e_beats <= decide_header ? 3'd0 : y3_beats;
      e_length <= count;
      e_first <= x3_state == CHANNEL_FIRST;
      e_last <= count_next == 14'd0 && !decide_header;
    end else begin
      e_beats <= beats3;
      e_length <= frame_length;
      e_first <= first3;
      e_last <= last3;
    end
  end

  // FRAME START HOLD
  // Reads return in order, but each can take the full host latency. The first page of a frame
  // that may find the channel dry, after SETUP, behind any record that is not a frame header,
  // after a lost read or while the channel drops a frame, is therefore marked in the page table,
  // and the refill carries the mark on its sop row. If the frame's first read is not its last and
  // later reads are in flight, the held bit keeps the marked row from opening until the frame's
  // last read has landed, no read of the channel is in flight, or the frame holds half the depth
  // (at most 8 pages). Rows of a frame still waiting in front carry no mark and are never held.
  // A channel has at most one marked row not yet sent, so a later mark never meets the held bit
  // of an earlier one.
  logic        mark2;
  logic        mark3;
  logic [2:0]  p3_run;
  logic [5:0]  p3_units;
  logic [2:0]  run_next;
  logic [3:0]  chain_pages;
  logic        own_tail;                 // the tail page belongs to the landing frame
  logic        units_known;
  logic [6:0]  units_next;
  logic [13:0] requested;
  logic        later_reads;              // a read of the channel behind this one is in flight
  logic [3:0]  start_pages;
  logic        start_land;
  logic        start_begin;
  logic        start_end;
  logic [2:0]  e_run;
  logic [5:0]  e_units;
  logic        e_mark;
  logic        e_start;
  logic        e_start_hold;

  assign mark2 = kind2 == OP_LAND && first2 && !last2 && !lost2 && (x2_fresh || x2_dropping)
              && x2_state != CHANNEL_STOPPED && !x2_marked;
  assign offer_mark = mark2;

  always_ff @(posedge clk) begin
    mark3 <= mark2;
    p3_run <= page_run;
    p3_units <= page_units;
  end

  // The run restarts at every first page, so only the landing frame's own pages count.
  assign own_tail = x3_chain && !first3;
  assign run_next = !own_tail ? 3'd0 : p3_run == 3'd7 ? 3'd7 : p3_run + 3'd1;
  assign chain_pages = {1'b0, run_next} + 4'd1;
  assign start_pages = depth >= 6'd16 ? 4'd8 : 4'((depth + 6'd1) >> 1);
  assign start_land = kind3 == OP_LAND || kind3 == OP_LOST;

  // READS IN FLIGHT
  // The page count also holds the staged pages of frames in front, so it cannot tell whether a
  // later read is in flight. The units of the frame landed so far, kept in each page, are
  // compared with the bytes that its fetches have requested instead. A later read that lands
  // into an empty chain cannot know the units of the pages already freed and stores 0. No frame
  // is in front once the chain has emptied, so the page count is used in that case.
  assign units_known = first3 || (own_tail && p3_units != 6'd0);
  assign units_next = (own_tail ? {1'b0, p3_units} : 7'd0) + 7'(beats3) + 7'd1;
  assign requested = frame_length - count;
  assign later_reads = units_known ? count == 14'd0 || requested > {3'd0, units_next, 4'd0}
                                   : x3_pages > 6'(chain_pages);
  assign start_end = last3 || lost3 || chain_pages >= start_pages || !later_reads;
  assign start_begin = mark3 && !start_end;

  always_ff @(posedge clk) begin
    e_run <= run_next;
    e_units <= units_known && !units_next[6] ? units_next[5:0] : 6'd0;
    e_mark <= mark3;
    e_start <= e3_valid && start_land && (start_begin || start_end);
    e_start_hold <= start_begin;
  end

  assign alloc_run = e_run;
  assign alloc_units = e_units;
  assign alloc_mark = e_mark;
  assign start_valid = e_start;
  assign start_hold = e_start_hold;
  assign start_channel = s4_channel;

  // S4: STATE WRITE
  logic        state_write;
  logic [2:0]  write_state;
  logic [2:0]  write_class;
  logic [5:0]  write_pages;
  logic        write_hold;
  logic        write_chain;
  logic        write_frame_lost;
  logic        write_owed;
  logic        write_fresh;
  logic        hold_keep;
  logic        refill_free;
  logic        refill_wake;               // a copy releases a read held before a 4 KB boundary
  logic [7:0]  deep_next;
  logic [31:0] state_high;
  logic [15:0] state_low;
  logic [31:0] wake_high;
  logic [15:0] wake_low;
  logic        mark_valid;               // a fetch was picked in the last cycle
  logic [31:0] mark_high;
  logic [15:0] mark_low;

  // A refill that frees a page writes the count back through the same port, and so does a copy
  // that releases a read held before a 4 KB boundary.
  assign refill_free = s4_valid && s4_refill && refill_release;
  assign refill_wake = s4_valid && s4_refill && !refill_release && r4_cut_ready;
  assign state_write = e_write || refill_free || refill_wake;
  assign write_state = e_write ? e_state : x4_state;
  assign write_class = e_write ? e_class : x4_class;
  assign write_pages = e_write ? e_pages : x4_pages - 6'(refill_free);
  assign write_hold = e_write ? e_hold : r4_hold && refill_free;
  assign write_chain = e_write ? x4_chain || e_chain : x4_chain && !(refill_free && refill_empties);
  assign write_frame_lost = e_write ? e_frame_lost : x4_lost;
  assign write_owed = e_write ? e_owed : x4_owed;
  assign write_fresh = e_write ? e_fresh : x4_fresh;
  assign hold_keep = e_write && e_keep;

  // RESERVE FOR CONTINUING FRAMES
  // Frame starts leave START_RESERVE entries of the FIFO to continuing reads only while that many
  // channels in state data and continuing reads outstanding claim them. Only a channel in state
  // data issues continuing reads, and frames of one read each never enter it, so their starts
  // may fill the FIFO. At 512 channels such frames need more than 224 starts outstanding.
  assign continue_claim = 10'(data_count) + 10'(fifo_count) + 10'(head_valid) + 10'(behind_valid) - 10'(start_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_count <= '0;
      start_limit <= 9'(FIFO_DEPTH - SWEEP_RESERVE);
    end else begin
      data_count <= data_count + 9'(state_write && write_state == CHANNEL_DATA && x4_state != CHANNEL_DATA)
                               - 9'(state_write && write_state != CHANNEL_DATA && x4_state == CHANNEL_DATA);
      start_limit <= 9'(FIFO_DEPTH - SWEEP_RESERVE)
                   - (continue_claim < 10'(START_RESERVE) ? 9'(continue_claim) : 9'(START_RESERVE));
    end
  end

  // PAGES BEYOND THE FIRST
  assign deep_next = deep_q + 8'(e_write && e_deep_up)
                   - 8'((e_write && e_deep_down) || (refill_free && x4_pages >= 6'd2));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      deep_q <= '0;
      deep_full <= 1'b0;
    end else begin
      deep_q <= deep_next;
      deep_full <= deep_next >= {1'b0, deep_limit};
    end
  end

  assign deep_pages = deep_q;
  assign restart_valid = e_restart;
  assign restart_channel = s4_channel;

  always_comb begin
    state_high = '0;
    state_low = '0;
    wake_high = '0;
    wake_low = '0;
    state_high[s4_channel[8:4]] = state_write;
    state_low[s4_channel[3:0]] = 1'b1;
    wake_high[wake_channel_q[8:4]] = wake_clear;
    wake_low[wake_channel_q[3:0]] = 1'b1;
    mark_high = '0;
    mark_low = '0;
    mark_high[op_channel[8:4]] = mark_valid;
    mark_low[op_channel[3:0]] = 1'b1;
  end

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic state_hit;
    logic wake_hit;
    logic mark_hit;

    assign state_hit = state_high[channel / 16] && state_low[channel % 16];
    assign wake_hit = wake_high[channel / 16] && wake_low[channel % 16];
    assign mark_hit = mark_high[channel / 16] && mark_low[channel % 16];

    logic [2:0] state;
    logic [2:0] rate_class;
    logic [5:0] pages;
    logic       chain;
    logic       frame_lost;
    logic       owed;
    logic       fresh;

    always_ff @(posedge clk) begin
      if (state_hit || !rst_n) begin
        state <= rst_n ? write_state : CHANNEL_NEW;
        rate_class <= write_class;
        pages <= write_pages;
        chain <= rst_n && write_chain;
        frame_lost <= rst_n && write_frame_lost;
        owed <= rst_n && write_owed;
        fresh <= rst_n && write_fresh;
      end
    end

    assign state_q[channel] = state;
    assign class_q[channel] = rate_class;
    assign pages_q[channel] = pages;
    assign chain_q[channel] = chain;
    assign lost_q[channel] = frame_lost;
    assign owed_q[channel] = owed;
    assign fresh_q[channel] = fresh;

    // SETUP clears the mark, because it is accepted only when the channel holds no rows.
    logic marked;

    always_ff @(posedge clk) begin
      if (!rst_n || (state_hit && e_restart)) begin
        marked <= 1'b0;
      end else if (state_hit && e_write && e_mark) begin
        marked <= 1'b1;
      end else if (consume_marked && consume_high[channel / 16] && consume_low[channel % 16]) begin
        marked <= 1'b0;
      end
    end

    assign marked_q[channel] = marked;
    assign first_page[channel] = pages == 6'd0;

    // A pick holds the channel until its fetch writes the state, so that later picks skip it. A
    // wake clears the hold even when a stale check sets it in the same cycle. It is ignored while
    // the channel still holds its page, because the free that follows checks the trigger.
    always_ff @(posedge clk) begin
      hold_q[channel] <= ((state_hit && !hold_keep ? write_hold : hold_q[channel]) || mark_hit)
                      && !(wake_hit && pages == 6'd0);
    end

    logic held;

    assign held = (hold_q[channel] && !(copy_dropping[channel] && pages == 6'd0)) || owed;
    assign header_ready[channel] = state_q[channel] == CHANNEL_HEADER && !held;
    assign data_ready[channel] = state_q[channel][2] && !state_q[channel][1] && !held;
    assign continue_ready[channel] = data_ready[channel] && !state_q[channel][0] && !copy_dropping[channel];
    assign first_state[channel] = state_q[channel][0];
  end

  // WAKE
  // A slot read that leaves a depth-1 channel at or below its trigger releases its hold. Channels
  // whose state code ends in 1 get one word more, for the first fetch of a frame. Of those states
  // only first is picked for data, and the others write the hold again when they change.
  // Every slot read of a deeper channel wakes it, so a hold set under a depth-1 class is released
  // after a CLASS write has made the class deeper.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_valid_q <= 1'b0;
    end else begin
      wake_valid_q <= consume_valid;
    end
  end

  always_ff @(posedge clk) begin
    wake_channel_q <= consume_channel;
    wake_words_q <= consume_words;
    wake_class_q <= consume_class;
    wake_first_q <= consume_first;
  end

  assign wake_clear = wake_valid_q && (class_depth[wake_class_q] != 6'd1
                   || wake_words_q <= {1'b0, class_trigger[wake_class_q]} + 3'(wake_first_q));

  // PICK
  // A fetch waiting in the operation register counts as well, since the pick does not see it.
  assign fetch_inflight = 3'(op_valid && op_kind == OP_FETCH)
                        + 3'(e1_valid && kind1 == OP_FETCH) + 3'(e2_valid && kind2 == OP_FETCH)
                        + 3'(e3_valid && kind3 == OP_FETCH) + 3'(e4_valid && e_push);
  assign fetch_open = !drain && !fabric_down && !record_full && op_free
                   && queue_count + fetch_inflight < 3'd4;
  assign fetch_allowed = fetch_open && fifo_room;
  // First fetches also need room for their frame length, the others only a first page or room
  // under the deep limit.
  assign fetch_room = (first_page | {CHANNELS{!deep_full}}) & ~(first_state & {CHANNELS{length_full}});

  // Frames already being fetched go first on every second pick, because a channel that runs
  // dry drops its frame and then fetches it away. Frame starts leave up to START_RESERVE entries
  // of the outstanding-read FIFO free, and dropping channels fetch only while all reads together
  // hold fewer than DROP_LIMIT, so the rest of the FIFO stays with frames already being sent.
  always_comb begin
    eligible = '0;
    eligible[CHANNELS-1:0] = (continue_ready & fetch_room) | owed_q;
    if (!continue_first && !start_full) begin
      eligible[CHANNELS-1:0] = eligible[CHANNELS-1:0] | header_ready | (data_ready & first_state & fetch_room);
    end
    if (!continue_first && !drop_full) begin
      eligible[CHANNELS-1:0] = eligible[CHANNELS-1:0] | (data_ready & ~first_state & copy_dropping & fetch_room);
    end
    group_any = '0;
    for (int group = 0; group < 16; group++) begin
      group_any[group] = |eligible[32*group +: 32];
    end
  end

  // The pick has the refill's three stages: the next group is chosen from the registered
  // summary, its bits and pointer are loaded, and a channel is picked from them. A stale bit only
  // costs a fetch operation that finds nothing to do.
  logic        group_advance;
  logic [31:0] group_bits;
  logic [31:0] channel_after;             // mask of the registered group's pointer
  logic [15:0] group_any_q;

  assign group_advance = !group_valid || fetch_allowed;
  assign group_pick = pick_next({16'd0, group_any_q}, {16'd0, next_after});

  always_comb begin
    group_request = '0;
    group_pointer = '0;
    for (int group = 0; group < 16; group++) begin
      if (next_grant[group]) begin
        group_request = group_request | eligible[32*group +: 32];
        group_pointer = group_pointer | channel_pointer[group];
      end
    end
  end

  assign group_again = next_valid && next_group == group_q;
  assign channel_pick = pick_next(group_bits, channel_after);
  assign pick = group_valid && channel_pick.found && fetch_allowed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_after <= '0;
      group_valid <= 1'b0;
      group_q <= '0;
      channel_pointer <= '0;
      event_free_empty <= 1'b0;
      continue_first <= 1'b0;
      start_turn <= 1'b0;
      mark_valid <= 1'b0;
      start_count <= '0;
      fifo_room <= 1'b0;
      promote_room <= 1'b0;
    end else begin
      mark_valid <= pick_go || promote_go;
      start_count <= start_count + 9'(start_push) - 9'(start_done);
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
      if (pick_go) begin
        channel_pointer[group_q] <= channel_pick.index;
      end
      event_free_empty <= phase && page_wait && !spare_valid;
      length_full <= length_count + 8'(fetch_inflight) >= 8'(LENGTH_DEPTH - 1);
      // Registered with one entry to spare for the pick of this cycle, which keeps the 9-bit sum
      // off the pick path.
      fifo_room <= fifo_count + 9'(head_valid) + 9'(behind_valid) + 9'(fetch_inflight) + 9'd1
                   < 9'(FIFO_DEPTH - SWEEP_RESERVE);
      promote_room <= fifo_count + 9'(head_valid) + 9'(behind_valid) + 9'(fetch_inflight) + 9'd1 < 9'(FIFO_DEPTH);
      start_full <= start_count + 9'(fetch_inflight) >= start_limit;
      drop_full <= fifo_count + 9'(head_valid) + 9'(behind_valid) + 9'(fetch_inflight) >= 9'(DROP_LIMIT);
      // Every second pick is open to header reads and first fetches as well, so frame starts
      // are not held back for long behind a steady stream of continuing frames.
      continue_first <= |(continue_ready & fetch_room) && !start_turn;
      if (pick_go) begin
        start_turn <= !start_turn;
      end
    end
  end

  // Channels with an operation in the register or the pipeline are left out until their state
  // is written, because a second pick of one would only wait for the first and then find
  // nothing to do.
  logic [31:0] busy_next;
  logic [31:0] busy_now;

  always_comb begin
    busy_next = '0;
    busy_now = '0;
    if (op_valid && op_channel[8:5] == next_group) busy_next[op_channel[4:0]] = 1'b1;
    if (s1_valid && s1_channel[8:5] == next_group) busy_next[s1_channel[4:0]] = 1'b1;
    if (s2_valid && s2_channel[8:5] == next_group) busy_next[s2_channel[4:0]] = 1'b1;
    if (s3_valid && s3_channel[8:5] == next_group) busy_next[s3_channel[4:0]] = 1'b1;
    if (s4_valid && s4_channel[8:5] == next_group) busy_next[s4_channel[4:0]] = 1'b1;
    if (op_valid && op_channel[8:5] == group_q) busy_now[op_channel[4:0]] = 1'b1;
    if (s1_valid && s1_channel[8:5] == group_q) busy_now[s1_channel[4:0]] = 1'b1;
    if (s2_valid && s2_channel[8:5] == group_q) busy_now[s2_channel[4:0]] = 1'b1;
    if (s3_valid && s3_channel[8:5] == group_q) busy_now[s3_channel[4:0]] = 1'b1;
    if (s4_valid && s4_channel[8:5] == group_q) busy_now[s4_channel[4:0]] = 1'b1;
    if (pick_go && group_again) begin
      busy_next = busy_next | channel_pick.grant;
    end
    if (pick_go) begin
      busy_now = busy_now | channel_pick.grant;
    end
  end

  // The group summary is registered first, which keeps the wide OR off the pick path.
  always_ff @(posedge clk) begin
    group_any_q <= group_any;
    if (group_advance) begin
      next_grant <= group_pick.grant[15:0];
      next_group <= group_pick.index[3:0];
      group_bits <= group_request & ~busy_next;
      if (pick_go && group_again) begin
        channel_after <= channel_pick.after;
      end else begin
        channel_after <= after_index(group_pointer);
      end
    end else begin
      group_bits <= eligible[32*group_q +: 32] & ~busy_now;
    end
  end

  // OPERATION REGISTER
  // Router work comes first, then the drain, commands and the pick.

  // A posting operation is admitted only while the record queue has an entry for it and for every
  // posting operation ahead of it, so it never waits in the pipeline.
  assign posts_inflight = 3'(e1_valid && posts1) + 3'(e2_valid && posts2) + 3'(e3_valid && posts3)
                        + 3'(e4_valid && posts4);
  assign cpl_free = 7'(record_count) + 7'(posts_inflight) < 7'(RECORD_DEPTH);
  assign request_valid = op_valid && (!op_posts || cpl_free || op_kind == OP_LAND || op_kind == OP_LOST);

  // A SETUP is taken only when its SETUP_REJECT would find an entry, so it never waits in the
  // operation register in front of a landing. A READ_ERROR that the router is about to post
  // counts as well.
  assign setup_room = 8'(record_count) + 8'(posts_inflight) + 8'(op_valid && op_posts) + 8'(pend_error)
                    < 8'(RECORD_DEPTH);
  assign op_free = !op_valid || request_ready;
  assign request_channel = op_channel;

  assign header_take = head_valid && head_plain && !drain && beat_valid && op_free && !pend_error;
  assign combine_take = head_valid && head_on_header && !drain && beat_valid && op_free && !pend_error;
  // The router posts READ_ERROR itself, after any waiting operation that posts.
  assign router_post = pend_error && cpl_free && posts_inflight == 3'd0 && !(op_valid && op_posts);
  // A lost data read needs a page for its abort marker.
  assign drain_take = drain && head_valid && op_free && !pend_error
                   && (head_plain || head_page_valid || spare_valid);
  assign router_op = header_take || land_take || drain_take;
  // Commands and picks give way whenever the router is ready to take the register. The claim
  // leaves out the register's own state, so the context admission does not reach the pick's masks.
  assign router_claim = (head_valid && (head_plain || head_on_header) && !drain && beat_valid && !pend_error)
                     || (data_beat && last_beat && !head_combine && (error_seen || write_ready))
                     || (drain && head_valid && !pend_error && (head_plain || head_page_valid || spare_valid));
  assign cmd_ready = op_free && !router_claim && !promote_ready && (!cmd_setup || setup_room);
  assign cmd_take = cmd_valid && cmd_ready;
  assign pick_go = pick && !router_claim && !cmd_take && !promote_go;

  // SWEEP
  // The start and drop limits can hold a channel back for as long as the outstanding-read FIFO
  // stays full of continuing frames, and while the limits come and go within a few cycles the
  // pick can miss a channel as well. A sweep therefore steps over the channels, one a cycle, and
  // stops at every channel that waits for a frame start's read or a drop fetch, whether a limit
  // holds it or not. Its fetch goes ahead of the pick and of doorbell commands, and the sweep
  // then rests for SWEEP_GAP cycles, so that at most one fetch in SWEEP_GAP passes the limits
  // this way. Picks leave the last SWEEP_RESERVE FIFO entries to these fetches, so that under a
  // load that keeps the FIFO full a promoted fetch waits for an entry only when two of them have
  // been issued since a read last returned. The channel is checked again before its fetch.
  assign start_waiting = header_ready | (data_ready & first_state & fetch_room)
                       | (data_ready & ~first_state & copy_dropping & fetch_room);

  always_comb begin
    promote_busy = (op_valid && op_channel == promote_channel) || (s1_valid && s1_channel == promote_channel)
                || (s2_valid && s2_channel == promote_channel) || (s3_valid && s3_channel == promote_channel)
                || (s4_valid && s4_channel == promote_channel);
  end

  assign promote_ready = promote_valid && promote_checked && promote_still && fetch_open && promote_room
                      && !promote_busy && !router_claim;
  assign promote_go = promote_ready;

  always_ff @(posedge clk) begin
    sweep_ready <= 32'(sweep_q) < CHANNELS && start_waiting[sweep_q];
    sweep_channel <= sweep_q;
    promote_still <= start_waiting[promote_channel];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_q <= '0;
      sweep_gap <= '0;
      promote_valid <= 1'b0;
      promote_checked <= 1'b0;
      promote_channel <= '0;
    end else if (promote_valid) begin
      promote_checked <= 1'b1;
      if (promote_go) begin
        promote_valid <= 1'b0;
        promote_checked <= 1'b0;
        sweep_gap <= 5'(SWEEP_GAP);
      end else if (promote_checked && !promote_still && !promote_busy) begin
        promote_valid <= 1'b0;
        promote_checked <= 1'b0;
      end
    end else if (sweep_gap != 5'd0) begin
      sweep_gap <= sweep_gap - 5'd1;
    end else if (sweep_ready) begin
      promote_valid <= 1'b1;
      promote_channel <= sweep_channel;
    end else begin
      sweep_q <= (32'(sweep_q) >= CHANNELS - 1) ? 9'd0 : sweep_q + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else if (op_free) begin
      op_valid <= router_op || (cmd_take && 32'(cmd_channel) < CHANNELS) || pick_go || promote_go;
    end
  end

  always_ff @(posedge clk) begin
    if (op_free) begin
      op_first <= head_first;
      op_last <= head_last;
      op_beats <= head_beats;
      op_length <= length_head;
      // The error of a header beat parks the channel and leaves the data of its read alone.
      op_lost <= drain_take || error_seen || (beat_error && !head_on_header);
      op_header <= head_combine;
      op_header_lost <= drain_take;
      op_clear <= drain_take && head_on_header;
      op_page <= head_page_valid ? head_page : spare_page;
      if (header_take) begin
        op_kind <= OP_HEADER;
        op_channel <= head_channel;
        op_posts <= beat_error;
      end else if (land_take) begin
        op_kind <= OP_LAND;
        op_channel <= head_channel;
        op_posts <= head_last;
      end else if (drain_take) begin
        op_kind <= head_plain ? OP_LOST_HEADER : OP_LOST;
        op_channel <= head_channel;
        op_posts <= !head_plain;
      end else if (cmd_take) begin
        op_kind <= OP_COMMAND;
        op_channel <= cmd_channel;
        op_posts <= cmd_setup;
      end else begin
        op_kind <= OP_FETCH;
        op_channel <= promote_go ? promote_channel : {group_q, channel_pick.index};
        op_posts <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_take || combine_take) begin
      op_argument <= {beat_error, beat_data[63:62], beat_data[39:0]};
    end else if (cmd_take) begin
      op_argument <= {1'b0, cmd_stop, cmd_setup, cmd_start, cmd_class, cmd_pointer};
    end
  end

  // OUTSTANDING READS, IN REQUEST ORDER
  // An entry is written when its request enters the read queue, so a fabric reset finds
  // every read that was queued or issued.
  // The register behind the head is refilled in the cycle after it empties, which keeps the
  // context admission and the router's takes off the FIFO pointers.
  assign fifo_load = fifo_count != 9'd0 && !behind_valid;

  logic [14:0]  fifo_entry;
  logic [FIFO_DEPTH-1:0] fifo_read_select;
  logic [FIFO_DEPTH-1:0] fifo_write_select;

  assign fifo_read_select = entry_decode(fifo_read);
  assign fifo_write_select = entry_decode(fifo_write);

  always_comb begin
    fifo_entry = '0;
    for (int entry = 0; entry < FIFO_DEPTH; entry++) begin
      if (fifo_read_select[entry]) begin
        fifo_entry = fifo_entry | fifo_q[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write <= '0;
      fifo_read <= '0;
      fifo_count <= '0;
    end else begin
      if (e_push) begin
        fifo_write <= fifo_write + 8'd1;
      end
      if (fifo_load) begin
        fifo_read <= fifo_read + 8'd1;
      end
      fifo_count <= fifo_count + 9'(e_push) - 9'(fifo_load);
    end
  end

  for (genvar entry = 0; entry < FIFO_DEPTH; entry++) begin : g_fifo
    logic entry_clock;

    txbm_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (e_push && fifo_write_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [14:0] stored;

    always_ff @(posedge entry_clock) begin
      stored <= {e_header, s4_channel, e_beats, e_first, e_last};
    end

    assign fifo_q[entry] = stored;
  end

  // FRAME LENGTHS OF FIRST READS
  // Only the first read of a frame carries its length, and only when the frame has more reads.
  // Later reads of the frame take it from the chain when they land, because each lands after
  // the one before it.
  logic [LENGTH_DEPTH-1:0] length_read_select;
  logic [LENGTH_DEPTH-1:0] length_write_select;

  assign length_push = e_push && e_first && !e_last;
  assign start_push = e_push && (e_first || (e_header && !e_combine));
  assign start_done = head_done && (head_plain || head_first);
  assign length_pop = (land_take || drain_take) && !head_plain && head_first && !head_last;
  assign length_read_select = page_decode(length_read);
  assign length_write_select = page_decode(length_write);

  always_comb begin
    length_head = '0;
    for (int entry = 0; entry < LENGTH_DEPTH; entry++) begin
      if (length_read_select[entry]) begin
        length_head = length_head | length_q[entry];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      length_write <= '0;
      length_read <= '0;
      length_count <= '0;
    end else begin
      if (length_push) begin
        length_write <= length_write + 7'd1;
      end
      if (length_pop) begin
        length_read <= length_read + 7'd1;
      end
      length_count <= length_count + 8'(length_push) - 8'(length_pop);
    end
  end

  for (genvar entry = 0; entry < LENGTH_DEPTH; entry++) begin : g_length
    logic length_clock;

    txbm_clock_gate u_length_gate (
      .clk         (clk),
      .enable      (length_push && length_write_select[entry]),
      .test_enable (scan_en),
      .gated_clk   (length_clock)
    );

    logic [13:0] stored;

    always_ff @(posedge length_clock) begin
      stored <= e_length;
    end

    assign length_q[entry] = stored;
  end

  // ROUTER
  // The entry behind the head is loaded ahead, so a new read starts in the cycle after the last
  // one ended. A data read takes its page with its first beat, which is kept and not written,
  // so the page is needed only from the second beat on. The last beat is taken only together
  // with the landing operation that links the page.
  // A header entry marked last is a data read that carries the next header as one more beat.
  assign head_plain = head_header && !head_last;
  assign head_combine = head_header && head_last;
  assign head_done = header_take || land_take || drain_take;
  assign head_load = behind_valid && (!head_valid || head_done);
  assign data_beat = head_valid && !head_plain && !head_on_header && !drain && !pend_error && beat_valid
                  && (head_page_valid || spare_valid);
  assign page_wait = head_valid && !head_plain && !head_on_header && !drain && !pend_error && beat_valid
                  && !head_page_valid && !spare_valid;
  assign page_take = data_beat && !head_page_valid;
  assign spare_take = page_take || (drain_take && !head_plain && !head_page_valid);
  assign last_beat = beat_index == head_beats;
  assign write_valid = data_beat && !error_seen;
  assign write_lost = beat_error;
  assign write_pair = !beat_index[0] && !last_beat;
  assign write_page = head_page_valid ? head_page : spare_page;
  assign write_half = beat_index;
  assign write_data = beat_data;
  assign beat_take = data_beat && (error_seen || write_ready) && (!last_beat || head_combine || op_free);
  assign land_take = (beat_take && last_beat && !head_combine) || combine_take;
  assign beat_ready = header_take || beat_take || combine_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      behind_valid <= 1'b0;
      head_valid <= 1'b0;
      head_page_valid <= 1'b0;
      head_on_header <= 1'b0;
      beat_index <= '0;
      error_seen <= 1'b0;
      pend_error <= 1'b0;
      drain <= 1'b0;
      fabric_down_q <= 1'b0;
    end else begin
      fabric_down_q <= fabric_down;
      if (fifo_load) begin
        behind_valid <= 1'b1;
      end else if (head_load) begin
        behind_valid <= 1'b0;
      end
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (head_done) begin
        head_valid <= 1'b0;
      end
      if (head_done) begin
        head_page_valid <= 1'b0;
      end else if (page_take) begin
        head_page_valid <= 1'b1;
      end
      if (head_done) begin
        head_on_header <= 1'b0;
      end else if (beat_take && last_beat && head_combine) begin
        head_on_header <= 1'b1;
      end
      if (head_done) begin
        beat_index <= '0;
      end else if (beat_take) begin
        beat_index <= beat_index + 3'd1;
      end
      if (land_take || (fabric_down && !fabric_down_q)) begin
        error_seen <= 1'b0;
      end else if (beat_take && beat_error) begin
        error_seen <= 1'b1;
      end
      if (land_take) begin
        pend_error <= error_seen || beat_error;
      end else if (fabric_down && !fabric_down_q && error_seen) begin
        pend_error <= 1'b1;
      end else if (router_post) begin
        pend_error <= 1'b0;
      end
      if (fabric_down && !fabric_down_q) begin
        drain <= 1'b1;
      end else if (drain && !head_valid && !behind_valid && fifo_count == 9'd0
                   && !(e1_valid && kind1 == OP_FETCH) && !(e2_valid && kind2 == OP_FETCH)
                   && !(e3_valid && kind3 == OP_FETCH) && !e_push
                   && !(op_valid && op_kind == OP_FETCH)) begin
        drain <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_load) begin
      behind_entry <= fifo_entry;
    end
    if (head_load) begin
      {head_header, head_channel, head_beats, head_first, head_last} <= behind_entry;
    end
    if (page_take) begin
      head_page <= spare_page;
    end
    if (land_take || (fabric_down && !fabric_down_q)) begin
      pend_channel <= head_channel;
    end
  end

  // READ QUEUE
  assign req_valid = queue_count != 3'd0 && !drain;
  assign {req_addr, req_beats_m1} = queue_q[queue_read];

  always_ff @(posedge clk) begin
    if (!rst_n || drain) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
    end else begin
      if (e_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (req_valid && req_ready) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(e_push) - 3'(req_valid && req_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (e_push) begin
      queue_q[queue_write] <= {e_pointer, e_beats + 3'(e_combine)};
    end
  end

  // COMPLETION RECORDS
  // Only the type, the lost bit, the frame length and the channel of a record are kept.
  logic [27:0] record_entry;
  logic [6:0]  record_write;
  logic [6:0]  record_read;
  logic        record_push;
  logic        record_pop;
  logic [RECORD_DEPTH-1:0][27:0] record_q;
  logic [27:0] record_head;

  assign record_push = e_post || router_post;
  assign record_pop = eng_cpl_valid && eng_cpl_ready;
  assign record_entry = e_post ? {e_record[63:59], e_record[29:16], e_record[8:0]}
                               : {RECORD_READ_ERROR, 1'b0, 14'd0, pend_channel};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_write <= '0;
      record_read <= '0;
      record_count <= '0;
      record_full <= 1'b0;
    end else begin
      if (record_push) begin
        record_write <= (record_write == 7'(RECORD_DEPTH - 1)) ? 7'd0 : record_write + 7'd1;
      end
      if (record_pop) begin
        record_read <= (record_read == 7'(RECORD_DEPTH - 1)) ? 7'd0 : record_read + 7'd1;
      end
      record_count <= record_count + 7'(record_push) - 7'(record_pop);
      record_full <= record_count + 7'(record_push) - 7'(record_pop) >= 7'(RECORD_STOP);
    end
  end

  for (genvar entry = 0; entry < RECORD_DEPTH; entry++) begin : g_record
    logic record_clock;

    txbm_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_push && record_write == 7'(entry)),
      .test_enable (scan_en),
      .gated_clk   (record_clock)
    );

    logic [27:0] stored;

    always_ff @(posedge record_clock) begin
      stored <= record_entry;
    end

    assign record_q[entry] = stored;
  end

  always_comb begin
    record_head = '0;
    for (int entry = 0; entry < RECORD_DEPTH; entry++) begin
      if (record_read == 7'(entry)) begin
        record_head = record_head | record_q[entry];
      end
    end
  end

  assign eng_cpl_valid = record_count != 7'd0;
  assign eng_cpl_data = {record_head[27:23], 29'd0, record_head[22:9], 7'd0, record_head[8:0]};

  assign event_read_error = e_read_error || router_post;

  // PAGE TABLE UPDATES
  assign alloc_valid = e_alloc;
  assign alloc_page = e_page;
  assign alloc_length = e_length;
  assign alloc_beats = e_beats;
  assign alloc_first = e_first;
  assign alloc_last = e_last;
  assign alloc_link = e_link;
  assign alloc_tail = e_tail;
  assign lose_valid = e_lose;
  assign lose_page = e_page;
  // A read that carries a header and lost only that beat would otherwise put its abort marker
  // behind the frame's last word, so all its data is discarded.
  assign lose_clear = e_clear;
  // The landing notice comes from S4 registers, together with the chain update it announces.
  assign land_valid = e_land;
  assign land_channel = s4_channel;

endmodule
