package kemi_txbm_tb_pkg;

  // SIZES
  localparam int MAX_CHANNELS = 512;
  localparam int MAX_FRAMES = 192;
  localparam int PAGE_COUNT = 128;
  localparam int CALENDAR_SIZE = 4096;
  localparam int NO_FRAME = 16'hFFFF;
  localparam int TAIL_IDLES = 16;      // idle results that confirm a skipped last frame
  localparam int LINK_GAP_CYCLES = 820; // longest gap between two frames for each link record
  localparam int ROUND_TRIP_CYCLES = 820; // header read to the next fetch of the channel
  localparam int FETCH_WAIT_PER_CHANNEL = 25; // cycles per channel that a frame start or a dropping channel may wait for its read

  // DOORBELL TYPES
  localparam logic [3:0] DB_KICK = 4'h1;
  localparam logic [3:0] DB_SETUP = 4'h2;
  localparam logic [3:0] DB_WRITE_REG = 4'h3;
  localparam logic [3:0] DB_READ_REG = 4'h4;
  localparam logic [3:0] DB_STOP = 4'h5;

  // COMPLETION TYPES
  localparam logic [3:0] CPL_FRAME_DONE = 4'h1;
  localparam logic [3:0] CPL_ABORT = 4'h2;
  localparam logic [3:0] CPL_REG_DATA = 4'h3;
  localparam logic [3:0] CPL_READ_ERROR = 4'h4;
  localparam logic [3:0] CPL_SETUP_REJECT = 4'h5;

  // REGISTERS
  localparam int REG_ID = 8'h00;
  localparam int REG_ABORTS = 8'h01;
  localparam int REG_PAGES = 8'h02;
  localparam int REG_FREE_EMPTY = 8'h03;
  localparam int REG_RULE_ERRORS = 8'h04;
  localparam int REG_READ_ERRORS = 8'h05;
  localparam int REG_FRAMES = 8'h06;
  localparam int REG_DEEP_LIMIT = 8'h07;
  localparam int REG_DEEP_PAGES = 8'h08;
  localparam logic [31:0] DEEP_LIMIT_RESET = 32'h0000_004C;
  localparam int REG_CLASS0 = 8'h10;
  localparam logic [31:0] CLASS_RESET = 32'h0000_1001;

  // FRAME OUTCOMES ON THE SLOT INTERFACE
  localparam byte PENDING = 0;
  localparam byte OPEN = 1;
  localparam byte DELIVERED = 2;
  localparam byte ABORTED = 3;
  localparam byte SKIPPED = 4;
  localparam byte CUT = 5;           // never sent because the host stopped the channel

  // LINE KINDS
  localparam int LINE_HEADER = 1;
  localparam int LINE_DATA = 2;

  // DOORBELL NOTES
  localparam int NOTE_NONE = 0;
  localparam int NOTE_REJECT = 1;    // a SETUP that must be rejected
  localparam int NOTE_RESTART = 2;   // a SETUP that must restart a stopped channel
  localparam int NOTE_RETRY = 3;     // a restarting SETUP that is sent again after SETUP_REJECT

  // READS OF A STOPPED CHANNEL
  // Only a fetch that was already decided or queued may still reach the port after STOP.
  localparam int STOP_READS_MAX = 10;

  // RUN SETTINGS
  int channels = MAX_CHANNELS;
  real core_period = 1.25;
  int epoch = 0;
  int errors = 0;
  bit trace = 0;                 // print every slot result and read
  bit allow_skip = 0;            // frames may be lost to a fabric reset or a read error
  int slot_slack = 2;            // slot words that requests in flight may have taken
  real core_reset_time = -1.0;
  real fabric_reset_time = -1.0;
  bit link_gaps = 0;             // idle results may fall between frames with link records between them
  int link_gap_cycles = LINK_GAP_CYCLES;   // allowance per link record, +link_gap_cycles overrides it
  int error_stop = 12;           // errors that end the run early, 0 never
  real staged_bound = -1.0;      // ns after which landed data must reach the slot interface, -1 unchecked

  // CLASS TABLE
  logic [31:0] class_register [8];
  int channel_class [MAX_CHANNELS];

  // CHAINS
  bit channel_active [MAX_CHANNELS];
  int frame_count [MAX_CHANNELS];
  logic [39:0] chain_tail [MAX_CHANNELS];
  int frame_length [MAX_CHANNELS][MAX_FRAMES];
  logic [39:0] frame_address [MAX_CHANNELS][MAX_FRAMES];
  int frame_links [MAX_CHANNELS][MAX_FRAMES];        // link records between the frame before and this one
  int links_pending [MAX_CHANNELS];

  // FRAME STATE
  byte frame_outcome [MAX_CHANNELS][MAX_FRAMES];
  int frame_abort_word [MAX_CHANNELS][MAX_FRAMES];
  int frame_fetched [MAX_CHANNELS][MAX_FRAMES];      // data bytes requested on AR
  bit frame_header_seen [MAX_CHANNELS][MAX_FRAMES];
  real frame_landed [MAX_CHANNELS][MAX_FRAMES];      // last byte handed over, or -1
  int frame_loss_min [MAX_CHANNELS][MAX_FRAMES];     // -1 when the frame cannot be lost
  int frame_loss_max [MAX_CHANNELS][MAX_FRAMES];
  int frame_abort_row [MAX_CHANNELS][MAX_FRAMES];    // byte where a failed or lost read must abort, -1 none, -2 not exact
  int frame_abort_floor [MAX_CHANNELS][MAX_FRAMES];  // rows below this byte had reached the engine at a fabric reset
  real frame_loss_time [MAX_CHANNELS][MAX_FRAMES];   // first error beat or fabric reset that touched the frame, or -1
  bit frame_loss_required [MAX_CHANNELS][MAX_FRAMES];
  bit frame_error [MAX_CHANNELS][MAX_FRAMES];
  bit frame_last_error [MAX_CHANNELS][MAX_FRAMES];   // a data beat of the read with the last byte had an error
  bit frame_reset_loss [MAX_CHANNELS][MAX_FRAMES];   // a fabric reset may have cost the frame data
  bit frame_read_after_loss [MAX_CHANNELS][MAX_FRAMES];
  real frame_last_present [MAX_CHANNELS][MAX_FRAMES]; // ARVALID of the read with the last byte, or -1
  byte frame_done [MAX_CHANNELS][MAX_FRAMES];        // 1 FRAME_DONE, 2 FRAME_DONE with lost set

  // SLOT STATE
  int slot_frame [MAX_CHANNELS];
  int slot_word [MAX_CHANNELS];
  bit slot_open [MAX_CHANNELS];
  bit slot_started [MAX_CHANNELS];
  int channel_aborts [MAX_CHANNELS];
  int channel_idles [MAX_CHANNELS];
  int channel_words [MAX_CHANNELS];
  bit abort_owed [MAX_CHANNELS];     // a frame left open by STOP awaits its abort result
  int tail_idles [MAX_CHANNELS];     // idle count when the chain's tail first looked skipped, or -1
  bit underrun_only_when_dry [MAX_CHANNELS];   // an abort must replace a word that had not landed
  real gap_start [MAX_CHANNELS];     // request of the last word of the last frame sent, or -1
  int gap_idles [MAX_CHANNELS];      // idle results in the window since then
  real last_request [MAX_CHANNELS];  // latest request judged, or -1
  int full_rate_from [MAX_CHANNELS]; // frame from which every request must get data, or -1
  bit full_rate_started [MAX_CHANNELS];
  real full_rate_settle [MAX_CHANNELS];   // ns from the first word of full_rate_from to the promise
  real full_rate_first [MAX_CHANNELS];    // request of that first word, or -1
  int started_channels;
  longint slot_data_total;
  longint slot_idle_total;
  longint slot_abort_total;
  longint skipped_total;
  longint rule_errors_expected;

  // FIRST FETCHES OF DEPTH-1 FRAMES
  // Words of earlier frames that had landed before the fetch was presented on AR and were requested
  // after it. A depth-1 channel decides a fetch only while it holds no page and no read, so all of
  // them sat in its segment when the fetch was decided.
  typedef struct {
    int frame;
    real presented;
    int trigger;
    int landed_frame;      // data had landed up to this frame
    int landed_bytes;      // and up to this byte of it
    int unread;
  } first_fetch_t;
  first_fetch_t first_fetches [MAX_CHANNELS][$];
  int first_fetches_seen = 0;
  int first_fetch_most = 0;          // most unread words counted against one fetch

  // FETCH WAITS
  // A read is owed from the time given until the channel presents any read on AR.
  bit fetch_watch = 0;
  real fetch_owed [MAX_CHANNELS];
  longint fetch_owed_beats [MAX_CHANNELS];   // last and header beats taken when the read became owed
  longint ending_beats = 0;          // beats taken that end a read or carry a header
  real fetch_owed_stopped [MAX_CHANNELS];   // stopped time when the read became owed
  real fetch_stopped = 0.0;          // ns in which fetching was stopped
  real fetch_stop_edge = 0.0;        // last clock edge that added to it
  bit fabric_stopped = 0;            // RREADY low or a read waiting on AR, last fabric edge
  bit core_stopped = 0;              // a completion waiting on the queue manager, last core edge
  int fetch_wait_bound = FETCH_WAIT_PER_CHANNEL;
  string fetch_owed_cause [MAX_CHANNELS];
  int fetch_first [MAX_CHANNELS];    // frame whose header starts a read owed, or -1
  int drop_frame [MAX_CHANNELS];     // aborted frame still to be fetched, or -1
  int fetch_waits_seen = 0;
  int lost_bit_missing = 0;          // FRAME_DONE records without bit 59 after an error in an earlier read
  real fetch_wait_longest = 0.0;     // ns
  longint fetch_counted_longest = 0; // cycles, as the bound counts them

  // ABORT MARKERS AROUND A REQUEST
  bit marker_watch = 0;
  int marker_phases [8];             // failed beats by core cycle after the channel's last request

  // READ ON AR AT A FABRIC RESET
  bit ar_waiting_at_reset = 0;
  logic [39:0] ar_waiting_address;
  logic [7:0] ar_waiting_length;
  longint unsigned lost_presented [longint unsigned];   // line entry of a lost read that had been presented

  // COMPLETION STATE
  int done_next [MAX_CHANNELS];
  longint frames_done_total;
  real abort_events [MAX_CHANNELS][$];
  real abort_last_event [MAX_CHANNELS];
  real abort_last_take [MAX_CHANNELS];
  int abort_records [MAX_CHANNELS];
  bit abort_excused [MAX_CHANNELS];
  int error_bursts [MAX_CHANNELS];
  longint error_bursts_total;
  int read_error_records [MAX_CHANNELS];
  int expect_reject [MAX_CHANNELS];

  // STOP STATE
  real stop_time [MAX_CHANNELS];         // edge that took the last STOP, or -1
  real restart_time [MAX_CHANNELS];      // edge that took the SETUP restarting it, or -1
  int stop_required [MAX_CHANNELS];      // frames below this had their last read presented before STOP
  int stop_reads [MAX_CHANNELS];         // reads presented after STOP
  real stop_read_window = 3000.0;        // ns after STOP in which such a read may still appear
  int restart_first [MAX_CHANNELS];      // first frame of the restarted chain
  int setup_outstanding [MAX_CHANNELS];  // reads presented or outstanding when the last noted SETUP was taken
  bit retry_open [MAX_CHANNELS];         // a SETUP under NOTE_RETRY was taken and may still be rejected
  logic [63:0] retry_packet [MAX_CHANNELS];
  int setup_retries = 0;                 // SETUP packets sent again after SETUP_REJECT
  int channel_outstanding [MAX_CHANNELS];   // reads accepted on AR and not yet complete
  localparam int HOLD_ANY = MAX_CHANNELS;   // hold the first data read of any running channel
  int held_ar_channel = -1;              // ARREADY stays low for data reads of this channel
  bit held_ar_waiting = 0;               // such a read is waiting for ARREADY now

  // BEATS HANDED OVER
  // Clean data beats taken at the port, by line, until a fabric reset shows that they may not have
  // reached the engine. The bridge holds at most 18 beats (input register, 16 in the R FIFO and the
  // beat register), so a beat followed by 18 more has left it. A beat crosses in a few core cycles,
  // and one taken 40 ns before the reset is counted as crossed too. That margin holds only while
  // the engine keeps taking beats.
  localparam int BEAT_STORE = 18;
  localparam real BEAT_SETTLE = 40.0;
  localparam int HANDED_RECENT = 64;
  typedef struct {
    longint order;
    longint unsigned burst_line;     // first line of the burst
    int data_beats;
    bit combined;                    // the burst ends with the next header
    longint header_order;            // order of that header beat, or -1
  } handed_t;
  handed_t handed [longint unsigned];
  longint handed_count = 0;          // beats taken at the port, of every kind
  real handed_time [$];              // the most recent of them

  // PAGE TRACKING
  typedef struct {
    int frame;
    int first_line;
    int last_line;
    bit landed;
    real landed_time;
  } burst_t;
  burst_t bursts [MAX_CHANNELS][$];

  // HOST MEMORY
  // A line is 16 bytes, keyed by address bits 39:4. Frame data is computed from its owner.
  longint unsigned line_info [longint unsigned];
  logic [63:0] header_word [longint unsigned];
  bit data_fetched [longint unsigned];
  int final_header_reads [longint unsigned];
  int header_reads [longint unsigned];
  logic [1:0] error_line [longint unsigned];

  // HOST SETTINGS
  real host_latency = 1000.0;
  real host_latency_sweep = 0.0;     // latency grows by this much per read, modulo the span
  real host_latency_span = 1.0;
  real host_latency_floor = -1.0;    // each read's latency is drawn between this and host_latency, -1 fixed
  real host_line_latency [longint unsigned];   // latency of the read at this line, in place of the above
  real host_line_hold [longint unsigned];      // ns after the read at this line in which reads take its latency
  real host_held_latency = 0.0;      // latency of the other reads accepted before host_held_until
  real host_held_until = -1.0;
  int host_ar_stall = 0;             // percent of fabric cycles with ARREADY low
  int host_r_stall = 0;              // percent of fabric cycles that hold back a beat
  int host_stall_channel = -1;
  int host_stall_frame = 0;
  int host_stall_offset = 0;
  bit host_stall_last = 0;           // stall the burst that carries the frame's last byte instead
  real host_stall_extra = 0.0;
  real host_stall_start = -1.0;
  real host_stall_end = -1.0;
  longint unsigned host_watch_line = 0;
  bit host_watch_hit = 0;
  longint unsigned host_hold_line = 0;   // no beat of this line is presented while host_hold is set
  bit host_hold = 0;
  bit host_holding = 0;
  real host_error_time = -1.0;           // handshake of the last beat with an error response
  int host_outstanding = 0;
  int host_outstanding_peak = 0;
  real header_landed [longint unsigned];   // latest header beat taken at the port, by line
  bit host_deadline = 0;             // the front read starts early when a read taken would be late
  real host_delay_worst = 0.0;       // ns from a read's acceptance to its last beat, refused beats left out
  localparam int RULE_LATENCY = 800;   // core cycles, host reads under the full-rate rule
  localparam int READS_MAX = 256;

  // FRAMER CALENDAR
  bit calendar_on = 0;
  int calendar_length = 2;
  bit calendar_valid [CALENDAR_SIZE];
  int calendar_channel [CALENDAR_SIZE];
  int calendar_position = 0;
  int manual_channel = -1;           // one request at the next edge, ahead of the calendar
  int boost_channel = -1;            // takes every fourth calendar request, outside the window
  logic [7:0] release_request_mask = 8'd0;   // requests at these edges after a core reset release
  int release_request_channel = 0;
  bit window_request = 0;
  int window_rounds = 0;              // 0 when the window is closed by window_length instead
  int window_length = 0;              // cycles, 0 when the window is closed by window_rounds
  bit window_open = 0;
  bit window_done = 0;
  longint window_cycles;
  longint window_data;
  longint window_idle;
  longint window_idle_linked;
  longint window_abort;
  int window_named = 0;               // idle and abort results of the window still to be failed one by one

  // QUEUE MANAGER
  logic [63:0] doorbells [$];
  int doorbell_notes [$];
  int cpl_ready_mode = 0;            // 0 always ready, 1 long stalls, 2 random, 3 stopped
  int reg_tickets = 0;
  int reg_taken = 0;
  int reg_answered = 0;
  int reg_address [int];
  logic [31:0] reg_value [int];

  // REPORTING
  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, text);
  endfunction

  // CLASS FIELDS
  function automatic int depth_of(int channel);
    int depth = int'(class_register[channel_class[channel]][5:0]);
    return depth == 0 ? 1 : (depth > 32 ? 32 : depth);
  endfunction

  function automatic int chunk_of(int channel);
    case (class_register[channel_class[channel]][9:8])
      2'd0: return 32;
      2'd1: return 64;
      default: return 128;
    endcase
  endfunction

  function automatic int trigger_of(int channel);
    return int'(class_register[channel_class[channel]][13:12]);
  endfunction

  // FRAME CONTENT
  function automatic logic [31:0] pattern(int channel, int frame, int group);
    logic [31:0] x;
    x = 32'(channel) * 32'h9E37_79B1 + 32'(frame + 4096 * epoch) * 32'h85EB_CA77 + 32'(group) * 32'hC2B2_AE3D + 32'h1656_67B1;
    x = x ^ (x >> 15);
    x = x * 32'h2C1B_3C6D;
    x = x ^ (x >> 12);
    x = x * 32'h297A_2D39;
    x = x ^ (x >> 15);
    return x;
  endfunction

  function automatic logic [63:0] frame_word(int channel, int frame, int word);
    logic [63:0] value = {pattern(channel, frame, 2 * word + 1), pattern(channel, frame, 2 * word)};
    int length = frame_length[channel][frame];
    for (int b = 0; b < 8; b++)
      if (8 * word + b >= length)
        value[8 * b +: 8] = 8'h00;
    return value;
  endfunction

  // Padding past the frame end is never zero, so that the block must clear it.
  function automatic logic [127:0] data_line(int channel, int frame, int line);
    logic [127:0] value;
    int length = frame_length[channel][frame];
    for (int g = 0; g < 4; g++)
      value[32 * g +: 32] = pattern(channel, frame, 4 * line + g);
    for (int b = 0; b < 16; b++)
      if (16 * line + b >= length)
        value[8 * b +: 8] = 8'hC3 ^ 8'(b * 29);
    return value;
  endfunction

  // LINE MAP
  function automatic longint unsigned line_entry(int kind, int channel, int frame, int line);
    return {2'(kind), 6'(epoch), 8'd0, 16'(channel), 16'(frame), 16'(line)};
  endfunction

  function automatic int entry_kind(longint unsigned entry);
    return int'(entry[63:62]);
  endfunction

  function automatic int entry_epoch(longint unsigned entry);
    return int'(entry[61:56]);
  endfunction

  function automatic int entry_channel(longint unsigned entry);
    return int'(entry[47:32]);
  endfunction

  function automatic int entry_frame(longint unsigned entry);
    return int'(entry[31:16]);
  endfunction

  function automatic int entry_line(longint unsigned entry);
    return int'(entry[15:0]);
  endfunction

  function automatic logic [63:0] frame_header(int length);
    return {2'b01, 48'd0, 14'(length)};
  endfunction

  function automatic logic [63:0] link_header(logic [39:0] target);
    return {2'b10, 22'd0, target[39:4], 4'd0};
  endfunction

  function automatic void put_header(logic [39:0] address, logic [63:0] word, int channel, int frame);
    line_info[address[39:4]] = line_entry(LINE_HEADER, channel, frame, 0);
    header_word[address[39:4]] = word;
  endfunction

  // CHAIN BUILDING
  function automatic void clear_frame(int channel, int frame);
    frame_outcome[channel][frame] = PENDING;
    frame_abort_word[channel][frame] = -1;
    frame_fetched[channel][frame] = 0;
    frame_header_seen[channel][frame] = 0;
    frame_landed[channel][frame] = -1.0;
    frame_loss_min[channel][frame] = -1;
    frame_loss_max[channel][frame] = -1;
    frame_abort_row[channel][frame] = -1;
    frame_abort_floor[channel][frame] = 0;
    frame_loss_time[channel][frame] = -1.0;
    frame_loss_required[channel][frame] = 0;
    frame_error[channel][frame] = 0;
    frame_last_error[channel][frame] = 0;
    frame_reset_loss[channel][frame] = 0;
    frame_read_after_loss[channel][frame] = 0;
    frame_last_present[channel][frame] = -1.0;
    frame_done[channel][frame] = 0;
    frame_links[channel][frame] = 0;
  endfunction

  function automatic void clear_channel(int channel);
    channel_active[channel] = 0;
    channel_class[channel] = 0;
    frame_count[channel] = 0;
    chain_tail[channel] = 40'd0;
    links_pending[channel] = 0;
    slot_frame[channel] = 0;
    slot_word[channel] = 0;
    slot_open[channel] = 0;
    slot_started[channel] = 0;
    channel_aborts[channel] = 0;
    channel_idles[channel] = 0;
    channel_words[channel] = 0;
    abort_owed[channel] = 0;
    tail_idles[channel] = -1;
    underrun_only_when_dry[channel] = 0;
    gap_start[channel] = -1.0;
    last_request[channel] = -1.0;
    full_rate_from[channel] = -1;
    full_rate_started[channel] = 0;
    full_rate_settle[channel] = 0.0;
    full_rate_first[channel] = -1.0;
    first_fetches[channel].delete();
    gap_idles[channel] = 0;
    done_next[channel] = 0;
    abort_events[channel].delete();
    abort_last_event[channel] = -1.0;
    abort_last_take[channel] = -1.0;
    abort_records[channel] = 0;
    abort_excused[channel] = 0;
    error_bursts[channel] = 0;
    read_error_records[channel] = 0;
    expect_reject[channel] = 0;
    stop_time[channel] = -1.0;
    restart_time[channel] = -1.0;
    stop_required[channel] = 0;
    stop_reads[channel] = 0;
    restart_first[channel] = 0;
    setup_outstanding[channel] = 0;
    retry_open[channel] = 0;
    channel_outstanding[channel] = 0;
    bursts[channel].delete();
    fetch_owed[channel] = -1.0;
    fetch_first[channel] = -1;
    drop_frame[channel] = -1;
  endfunction

  // Everything that a core reset clears, on both sides of the bench.
  function automatic void clear_core_state();
    for (int c = 0; c < MAX_CHANNELS; c++)
      clear_channel(c);
    for (int k = 0; k < 8; k++)
      class_register[k] = CLASS_RESET;
    started_channels = 0;
    slot_data_total = 0;
    slot_idle_total = 0;
    slot_abort_total = 0;
    skipped_total = 0;
    rule_errors_expected = 0;
    frames_done_total = 0;
    error_bursts_total = 0;
    doorbells.delete();
    doorbell_notes.delete();
    handed.delete();
    held_ar_channel = -1;
    reg_tickets = 0;
    reg_taken = 0;
    reg_answered = 0;
    reg_address.delete();
    reg_value.delete();
  endfunction

  function automatic void start_chain(int channel, logic [39:0] address);
    chain_tail[channel] = address;
    links_pending[channel] = 0;
    put_header(address, 64'd0, channel, NO_FRAME);
  endfunction

  // The host writes the data and a new stop record, then rewrites the old stop header.
  function automatic void add_frame(int channel, int length);
    int frame = frame_count[channel];
    logic [39:0] address = chain_tail[channel];
    int lines = (length + 15) / 16;
    logic [39:0] next = address + 40'd16 + 40'(16 * lines);
    if (frame >= MAX_FRAMES) begin
      fail($sformatf("bench: channel %0d has too many frames", channel));
      return;
    end
    frame_length[channel][frame] = length;
    frame_address[channel][frame] = address;
    clear_frame(channel, frame);
    frame_links[channel][frame] = links_pending[channel];
    links_pending[channel] = 0;
    frame_count[channel] = frame + 1;
    for (int l = 0; l < lines; l++) begin
      line_info[address[39:4] + 36'(l + 1)] = line_entry(LINE_DATA, channel, frame, l);
      handed.delete(longint'(address[39:4]) + longint'(l + 1));
    end
    put_header(next, 64'd0, channel, NO_FRAME);
    put_header(address, frame_header(length), channel, frame);
    chain_tail[channel] = next;
  endfunction

  function automatic void add_link(int channel, logic [39:0] target);
    logic [39:0] address = chain_tail[channel];
    put_header(target, 64'd0, channel, NO_FRAME);
    put_header(address, link_header(target), channel, NO_FRAME);
    chain_tail[channel] = target;
    links_pending[channel]++;
  endfunction

  // A record that parks the channel like a stop record (reserved type or zero length).
  function automatic void add_parking(int channel, logic [63:0] word);
    header_word[chain_tail[channel][39:4]] = word;
  endfunction

  function automatic logic [39:0] region(int channel, int part);
    return 40'h30_0000_0000 + 40'(channel) * 40'h100_0000 + 40'(part) * 40'h10_0000 + 40'(epoch) * 40'h4_0000;
  endfunction

  function automatic logic [39:0] far_region(int channel, int part);
    return 40'hE0_0000_0000 + 40'(channel) * 40'h100_0000 + 40'(part) * 40'h10_0000 + 40'(epoch) * 40'h4_0000;
  endfunction

  // A chain of frames with lengths from minimum to maximum, starting close to a 4 KB boundary
  // and jumping through a link record now and then.
  function automatic logic [39:0] build_chain(int channel, int frames, int minimum, int maximum, int link_percent);
    logic [39:0] head = region(channel, 0) + 40'(16 * $urandom_range(0, 255));
    int part = 1;
    start_chain(channel, head);
    for (int f = 0; f < frames; f++) begin
      if (f > 0 && $urandom_range(0, 99) < link_percent) begin
        add_link(channel, (part % 2 ? far_region(channel, part) : region(channel, part)) + 40'(16 * $urandom_range(0, 255)));
        part++;
      end
      add_frame(channel, $urandom_range(minimum, maximum));
    end
    return head;
  endfunction

  // STOPPED CHANNELS
  // A request or read at time_ns finds the channel stopped: at or after the edge that took STOP,
  // and before the edge that took the SETUP restarting it.
  function automatic bit stopped_at(int channel, real time_ns);
    return stop_time[channel] >= 0.0 && time_ns >= stop_time[channel]
           && !(restart_time[channel] > stop_time[channel] && time_ns >= restart_time[channel]);
  endfunction

  function automatic bit stopped_now(int channel);
    return stopped_at(channel, $realtime);
  endfunction

  // Frames whose last read was presented on AR before the STOP edge must still get FRAME_DONE.
  function automatic void stop_taken(int channel, real now);
    if (channel >= channels)
      return;
    stop_time[channel] = now;
    stop_reads[channel] = 0;
    first_fetches[channel].delete();
    stop_required[channel] = done_next[channel];
    for (int f = done_next[channel]; f < frame_count[channel]; f++)
      if (frame_last_present[channel][f] >= 0.0 && frame_last_present[channel][f] < now)
        stop_required[channel] = f + 1;
  endfunction

  function automatic void check_stop_records(int channel);
    if (done_next[channel] < stop_required[channel])
      fail($sformatf("channel %0d: no FRAME_DONE for frame %0d, whose last read was issued before STOP", channel, done_next[channel]));
  endfunction

  // The host rewrites the records from the first frame without FRAME_DONE in place, with new
  // frame data, and ends the chain after them with a stop record. With a length the new frames
  // follow each other from that record on, with no link between them.
  function automatic logic [39:0] restart_chain(int channel, int frames, int length = 0);
    int from = done_next[channel];
    int first = frame_count[channel];
    logic [39:0] next = frame_address[channel][from];
    longint unsigned stale [$];
    check_stop_records(channel);
    if (slot_open[channel]) begin
      frame_outcome[channel][slot_frame[channel]] = ABORTED;
      abort_owed[channel] = 1;
    end
    for (int f = slot_frame[channel]; f < first; f++)
      if (frame_outcome[channel][f] <= OPEN)
        frame_outcome[channel][f] = CUT;
    foreach (final_header_reads[line])
      if (line_info.exists(line) && entry_channel(line_info[line]) == channel)
        stale.push_back(line);
    foreach (stale[i])
      final_header_reads.delete(stale[i]);
    for (int i = 0; i < frames && (length > 0 || from + i < first); i++) begin
      int index = frame_count[channel];
      int bytes = length > 0 ? length : frame_length[channel][from + i];
      logic [39:0] address = length > 0 ? next : frame_address[channel][from + i];
      int lines = (bytes + 15) / 16;
      frame_length[channel][index] = bytes;
      frame_address[channel][index] = address;
      clear_frame(channel, index);
      frame_count[channel] = index + 1;
      for (int l = 0; l < lines; l++) begin
        line_info[address[39:4] + 36'(l + 1)] = line_entry(LINE_DATA, channel, index, l);
        data_fetched.delete(address[39:4] + 36'(l + 1));
        handed.delete(longint'(address[39:4]) + longint'(l + 1));
      end
      put_header(address, frame_header(bytes), channel, index);
      next = address + 40'd16 + 40'(16 * lines);
    end
    put_header(next, 64'd0, channel, NO_FRAME);
    chain_tail[channel] = next;
    links_pending[channel] = 0;
    slot_frame[channel] = first;
    slot_open[channel] = 0;
    slot_word[channel] = 0;
    gap_start[channel] = -1.0;
    gap_idles[channel] = 0;
    done_next[channel] = first;
    restart_first[channel] = first;
    return frame_address[channel][first];
  endfunction

  // SLOT RESULTS
  function automatic bit frame_may_be_skipped(int channel, int frame);
    return allow_skip && frame_loss_min[channel][frame] == 0 && frame_abort_floor[channel][frame] == 0;
  endfunction

  function automatic void note_abort_event(int channel, real time_ns);
    abort_events[channel].push_back(time_ns);
    if (time_ns > abort_last_event[channel])
      abort_last_event[channel] = time_ns;
  endfunction

  // A skipped frame is an abort without a slot result. Its ABORT record can only follow the loss.
  function automatic void frame_skipped(int channel, int frame);
    frame_outcome[channel][frame] = SKIPPED;
    skipped_total++;
    if (frame_loss_time[channel][frame] >= 0.0)
      note_abort_event(channel, frame_loss_time[channel][frame]);
  endfunction

  function automatic void note_loss(int channel, int frame);
    if (frame_loss_time[channel][frame] < 0.0)
      frame_loss_time[channel][frame] = $realtime;
  endfunction

  // An earlier exact row keeps deciding the abort. A later row that the bench cannot place exactly
  // leaves the frame with the bounds of its loss only.
  function automatic void expect_abort_row(int channel, int frame, int row_byte, bit exact);
    int known = frame_abort_row[channel][frame];
    if (known >= 0 && known <= row_byte)
      return;
    frame_abort_row[channel][frame] = (exact && known != -2) ? row_byte : -2;
  endfunction

  // Idle results before the first word of frame. Frames from to frame - 1 were skipped.
  function automatic void judge_link_gap(int channel, int from, int frame, real request_time);
    int links = 0;
    int gap;
    if (!link_gaps || gap_idles[channel] == 0) begin
      gap_idles[channel] = 0;
      return;
    end
    for (int f = from; f <= frame; f++)
      links += frame_links[channel][f];
    gap = int'((request_time - gap_start[channel]) / core_period);
    if (gap_start[channel] < 0.0)
      fail($sformatf("channel %0d: %0d idle results before frame %0d, with no frame sent whole before them",
                     channel, gap_idles[channel], frame));
    else if (links == 0 || gap > link_gap_cycles * links)
      fail($sformatf("channel %0d: %0d idle results before frame %0d, whose first word came %0d cycles after the last word before it, with %0d link records between (at most %0d cycles)",
                     channel, gap_idles[channel], frame, gap, links, link_gap_cycles * links));
    else begin
      window_idle_linked += gap_idles[channel];
      $display("channel %0d: %0d idle results before frame %0d, %0d cycles after the last word before it, with %0d link records between",
               channel, gap_idles[channel], frame, gap, links);
    end
    gap_idles[channel] = 0;
  endfunction

  // Finds data among the words of the frames before the last restart. It is searched only for a
  // result that is already wrong, to name the stale word.
  function automatic bit old_chain_word(int channel, logic [63:0] data, output int frame, output int word);
    frame = -1;
    word = -1;
    for (int f = 0; f < restart_first[channel]; f++)
      for (int w = 0; 8 * w < frame_length[channel][f]; w++)
        if (frame_word(channel, f, w) == data) begin
          frame = f;
          word = w;
          return 1;
        end
    return 0;
  endfunction

  // FIRST FETCH OF A DEPTH-1 FRAME
  // Reads land in order, so the last burst that had landed when the fetch was presented marks how
  // far the data of earlier frames had landed.
  function automatic void note_first_fetch(int channel, int frame, real presented);
    first_fetch_t check;
    if (depth_of(channel) != 1 || stopped_at(channel, presented) || slot_frame[channel] >= frame)
      return;
    check.frame = frame;
    check.presented = presented;
    check.trigger = trigger_of(channel);
    check.landed_frame = -1;
    check.landed_bytes = 0;
    check.unread = 0;
    for (int i = bursts[channel].size() - 1; i >= 0; i--)
      if (bursts[channel][i].landed && bursts[channel][i].landed_time < presented && bursts[channel][i].frame < frame) begin
        check.landed_frame = bursts[channel][i].frame;
        check.landed_bytes = 16 * (bursts[channel][i].last_line + 1);
        break;
      end
    first_fetches[channel].push_back(check);
    first_fetches_seen++;
  endfunction

  function automatic void count_first_fetch(int channel, int frame, int word, real request_time);
    foreach (first_fetches[channel][i]) begin
      first_fetch_t check = first_fetches[channel][i];
      if (frame >= check.frame || request_time <= check.presented)
        continue;
      if (frame > check.landed_frame || (frame == check.landed_frame && 8 * word >= check.landed_bytes))
        continue;
      first_fetches[channel][i].unread++;
      if (check.unread + 1 > first_fetch_most)
        first_fetch_most = check.unread + 1;
      if (check.unread + 1 == check.trigger + 2)
        fail($sformatf("channel %0d: first fetch of frame %0d presented at %0.3f ns with at least %0d words of earlier frames staged and unread, trigger %0d",
                       channel, check.frame, check.presented, check.trigger + 2, check.trigger));
    end
  endfunction

  function automatic void retire_first_fetches(int channel);
    while (first_fetches[channel].size() > 0 && first_fetches[channel][0].frame <= slot_frame[channel])
      void'(first_fetches[channel].pop_front());
  endfunction

  // FULL RATE AT THE PER-CHANNEL LIMIT
  function automatic string word_landing(int channel, int frame, int word, real request_time);
    foreach (bursts[channel][i])
      if (bursts[channel][i].frame == frame && bursts[channel][i].first_line <= word / 2 && bursts[channel][i].last_line >= word / 2)
        return bursts[channel][i].landed
               ? $sformatf("its data landed at %0.3f ns, %0.0f cycles before the request", bursts[channel][i].landed_time,
                           (request_time - bursts[channel][i].landed_time) / core_period)
               : "its data had not landed";
    return "its data was not fetched yet";
  endfunction

  // An idle result between frames is allowed only behind link records, within their bound, on a
  // channel of any depth
  function automatic bit link_gap_allowed(int channel, int frame, real request_time);
    int links = frame < frame_count[channel] ? frame_links[channel][frame] : 0;
    return links > 0 && gap_start[channel] >= 0.0
           && request_time - gap_start[channel] <= real'(link_gap_cycles * links) * core_period;
  endfunction

  // FULL-RATE RULE
  // Cycles that a frame costs its channel: one round trip when the next header rides on the last
  // data read, two when it is read alone. The reads are split as the engine splits them, in chunks
  // from the first data line, cut at each 4 KB boundary.
  function automatic int frame_cost(int channel, int frame);
    int chunk = chunk_of(channel) / 16;
    int units = (frame_length[channel][frame] + 15) / 16;
    int line = int'(frame_address[channel][frame][11:4]) + 1;
    bit alone = 0;
    while (units > 0) begin
      int boundary = 256 - line % 256;
      int beats = chunk;
      // A depth-1 channel keeps at least two units for the last read, but with trigger 3 a full
      // chunk that ends at a 4 KB boundary is read whole and leaves one unit.
      if (depth_of(channel) == 1 && units == chunk + 1 && !(trigger_of(channel) == 3 && boundary == chunk))
        beats = chunk - 1;
      if (units < beats)
        beats = units;
      if (boundary < beats)
        beats = boundary;
      alone = beats == 8 || beats == boundary;
      units -= beats;
      line += beats;
    end
    return alone ? 2 * ROUND_TRIP_CYCLES : ROUND_TRIP_CYCLES;
  endfunction

  // Bytes a cycle that the rule counts for a backlogged channel. Every frame of the chain is taken,
  // so a longer frame whose header is read alone counts when it gives less than the shortest.
  function automatic real channel_supply(int channel, int from);
    real supply = 1.0;
    for (int f = from; f < frame_count[channel]; f++) begin
      real rate = real'(frame_length[channel][f]) / real'(frame_cost(channel, f));
      if (rate < supply)
        supply = rate;
    end
    return supply;
  endfunction

  // ABORT MARKERS
  function automatic void note_marker_beat(int channel, int frame);
    int phase;
    if (!marker_watch || !slot_open[channel] || slot_frame[channel] != frame || last_request[channel] < 0.0)
      return;
    phase = int'($floor(($realtime - last_request[channel]) / core_period)) % 8;
    marker_phases[phase]++;
  endfunction

  // LANDED DATA
  // Time at which the burst holding the word landed at the port, or -1
  function automatic real word_landed(int channel, int frame, int word);
    foreach (bursts[channel][i])
      if (bursts[channel][i].frame == frame && bursts[channel][i].first_line <= word / 2 && bursts[channel][i].last_line >= word / 2)
        return bursts[channel][i].landed ? bursts[channel][i].landed_time : -1.0;
    return -1.0;
  endfunction

  function automatic void check_staged(string where, string result, int channel, int frame, int word, real request_time);
    real landed;
    if (staged_bound < 0.0 || frame >= frame_count[channel])
      return;
    landed = word_landed(channel, frame, word);
    if (landed >= 0.0 && landed < request_time - staged_bound)
      fail($sformatf("%s: %s %s frame %0d, whose word %0d landed at %0.3f ns, %0.0f cycles before the request",
                     where, result, word == 0 ? "before" : "inside", frame, word, landed, (request_time - landed) / core_period));
  endfunction

  // FETCH WAITS
  function automatic void owe_fetch(int channel, string cause);
    if (!fetch_watch || channel >= channels || fetch_owed[channel] >= 0.0)
      return;
    fetch_owed[channel] = $realtime;
    fetch_owed_beats[channel] = ending_beats;
    fetch_owed_stopped[channel] = fetch_stopped;
    fetch_owed_cause[channel] = cause;
  endfunction

  // The two clock domains are joined in time, so a stretch stopped on both sides is left out once.
  function automatic void note_fetch_stops();
    if (fabric_stopped || core_stopped)
      fetch_stopped += $realtime - fetch_stop_edge;
    fetch_stop_edge = $realtime;
  endfunction

  // Cycles in which the engine takes a last or header beat are not counted. The bench counts
  // them at the port, and allows for the beats that the bridge can still hold.
  function automatic longint counted_wait(int channel);
    real waited = $realtime - fetch_owed[channel];
    // Nor are those in which fetching is stopped: a completion stall, a read queue held full by
    // the AR channel, or axi_rready at 0.
    real stopped = fetch_stopped - fetch_owed_stopped[channel];

    return longint'((waited - stopped) / core_period) - (ending_beats - fetch_owed_beats[channel]) - BEAT_STORE;
  endfunction

  function automatic void fetch_presented(int channel);
    if (fetch_owed[channel] >= 0.0) begin
      longint counted = counted_wait(channel);

      fetch_waits_seen++;
      if ($realtime - fetch_owed[channel] > fetch_wait_longest)
        fetch_wait_longest = $realtime - fetch_owed[channel];
      if (counted > fetch_counted_longest)
        fetch_counted_longest = counted;
    end
    fetch_owed[channel] = -1.0;
  endfunction

  // A dropping channel with nothing outstanding owes the read of the rest of its frame.
  function automatic void check_fetch_waits();
    for (int c = 0; c < channels; c++) begin
      if (drop_frame[c] >= 0) begin
        int frame = drop_frame[c];
        if (stopped_now(c) || frame_fetched[c][frame] >= 16 * ((frame_length[c][frame] + 15) / 16))
          drop_frame[c] = -1;
        else if (channel_outstanding[c] == 0)
          owe_fetch(c, $sformatf("dropping frame %0d with %0d of its %0d bytes fetched and no read outstanding", frame,
                                 frame_fetched[c][frame], frame_length[c][frame]));
      end
      if (fetch_owed[c] >= 0.0 && stopped_now(c))
        fetch_owed[c] = -1.0;
      if (fetch_owed[c] >= 0.0) begin
        longint counted = counted_wait(c);
        if (counted > longint'(fetch_wait_bound * channels)) begin
          fail($sformatf("channel %0d: no read on AR for %0.0f cycles since %0.3f ns (%0d without the last and header beats taken and the %0.0f stopped cycles), when it started %s (%0d reads outstanding at the port)",
                         c, ($realtime - fetch_owed[c]) / core_period, fetch_owed[c], counted,
                         (fetch_stopped - fetch_owed_stopped[c]) / core_period, fetch_owed_cause[c], host_outstanding));
          fetch_owed[c] = -1.0;
          drop_frame[c] = -1;
        end
      end
    end
  endfunction

  // FULL-RATE START
  function automatic bit full_rate_owed(int channel, real request_time);
    if (full_rate_first[channel] >= 0.0 && request_time >= full_rate_first[channel] + full_rate_settle[channel])
      full_rate_started[channel] = 1;
    return full_rate_started[channel];
  endfunction

  // Judges one served request for channel at its response edge.
  function automatic void slot_result(int channel, logic valid, logic abort, logic [63:0] data, logic sop, logic eop,
                                      logic [2:0] bytes, real request_time, bit counted);
    int frame = slot_frame[channel];
    int word = slot_word[channel];
    int length;
    logic [63:0] expected;
    bit found;
    string where = $sformatf("channel %0d request at %0.3f ns", channel, request_time);
    bit stopped = stopped_at(channel, request_time);
    bit restarted;
    int old_frame;
    int old_word;

    // Requests of a stopped channel are left out of the full-rate window.
    if (stopped)
      counted = 0;
    last_request[channel] = request_time;
    retire_first_fetches(channel);

    if (trace)
      $display("%0.3f slot %0d: valid %0d abort %0d sop %0d eop %0d bytes %0d data %h (frame %0d word %0d open %0d)",
               $realtime, channel, valid, abort, sop, eop, bytes, data, frame, word, slot_open[channel]);

    if (abort && (valid || data != 0 || sop || eop || bytes != 0)) begin
      fail($sformatf("%s: abort result with other outputs set (valid %0d data %h sop %0d eop %0d bytes %0d)", where, valid, data, sop, eop, bytes));
      return;
    end
    if (!valid && !abort && (data != 0 || sop || eop || bytes != 0)) begin
      fail($sformatf("%s: idle result with data %h sop %0d eop %0d bytes %0d", where, data, sop, eop, bytes));
      return;
    end

    // Once a SETUP has restarted the channel, no word of its old chain may come back
    restarted = restart_time[channel] > stop_time[channel] && request_time >= restart_time[channel];
    if (valid && restarted && (abort_owed[channel] || data !== frame_word(channel, frame, word))
        && old_chain_word(channel, data, old_frame, old_word)) begin
      fail($sformatf("%s: word %0d of frame %0d of the chain before the SETUP at %0.3f ns (STOP at %0.3f ns)",
                     where, old_word, old_frame, restart_time[channel], stop_time[channel]));
      return;
    end

    // A frame left open by STOP is closed by the first request after it, even when the channel
    // has been set up again and its new data has arrived.
    if (abort_owed[channel]) begin
      abort_owed[channel] = 0;
      if (!abort) begin
        fail($sformatf("%s: %s for the first request after STOP, expected abort for the frame it left open", where, valid ? "data" : "idle"));
        return;
      end
      slot_abort_total++;
      if (counted)
        window_abort++;
      channel_aborts[channel]++;
      gap_start[channel] = -1.0;
      note_abort_event(channel, request_time + 2.0 * core_period);
      return;
    end

    // Idle
    if (!valid && !abort) begin
      slot_idle_total++;
      channel_idles[channel]++;
      if (counted) begin
        window_idle++;
        gap_idles[channel]++;
        if (window_named > 0) begin
          window_named--;
          fail($sformatf("%s: idle %s frame %0d (%0d bytes) in the full-rate window", where, slot_open[channel] ? "inside" : "before",
                         frame, frame < frame_count[channel] ? frame_length[channel][frame] : 0));
        end
      end
      if (!slot_open[channel] && !stopped)
        check_staged(where, "idle", channel, frame, 0, request_time);
      if (slot_open[channel])
        fail($sformatf("%s: idle inside frame %0d at word %0d%s", where, frame, word, stopped ? ", the first request after STOP" : ""));
      else if (full_rate_owed(channel, request_time) && !stopped && frame < frame_count[channel] && gap_start[channel] >= 0.0
               && !link_gap_allowed(channel, frame, request_time))
        fail($sformatf("%s: idle before frame %0d, where every request must get data, %0.0f cycles after the last word before it, with %0d link records between",
                       where, frame, (request_time - gap_start[channel]) / core_period, frame_links[channel][frame]));
      return;
    end

    // Abort
    if (abort) begin
      slot_abort_total++;
      if (counted)
        window_abort++;
      if (counted && window_named > 0 && slot_open[channel]) begin
        window_named--;
        fail($sformatf("%s: abort at word %0d of frame %0d (%0d bytes) in the full-rate window, %s", where, word, frame,
                       frame_length[channel][frame], word_landing(channel, frame, word, request_time)));
      end
      if (!slot_open[channel]) begin
        fail($sformatf("%s: abort outside a frame (next frame %0d)", where, frame));
        return;
      end
      // The full-rate promise holds from one calendar period after the channel's first word
      if (full_rate_owed(channel, request_time) && !stopped)
        fail($sformatf("%s: abort at word %0d of frame %0d, where every request must get data (%s)",
                       where, word, frame, word_landing(channel, frame, word, request_time)));
      else if (underrun_only_when_dry[channel] && !stopped)
        foreach (bursts[channel][i])
          if (bursts[channel][i].frame == frame && bursts[channel][i].first_line <= word / 2 && bursts[channel][i].last_line >= word / 2
              && bursts[channel][i].landed && bursts[channel][i].landed_time < request_time - 200.0)
            fail($sformatf("%s: abort at word %0d of frame %0d, whose data had landed at %0.3f ns", where, word, frame,
                           bursts[channel][i].landed_time));
      if (frame_abort_floor[channel][frame] > 8 * word && frame_loss_time[channel][frame] >= 0.0 && !stopped
          && request_time > frame_loss_time[channel][frame] + 200.0)
        fail($sformatf("%s: abort at word %0d of frame %0d, whose rows below byte %0d had reached the block before the fabric reset",
                       where, word, frame, frame_abort_floor[channel][frame]));
      // Every beat ahead of the failed row was handed over before the loss, so long after it an
      // abort ahead of that row cannot be an underrun.
      if (frame_abort_row[channel][frame] >= 0 && frame_loss_time[channel][frame] >= 0.0 && !stopped
          && (8 * word > frame_abort_row[channel][frame]
              || (request_time > frame_loss_time[channel][frame] + 200.0 && 8 * word < frame_abort_row[channel][frame])))
        fail($sformatf("%s: abort at word %0d of frame %0d, whose failed or lost read starts its row at byte %0d", where, word,
                       frame, frame_abort_row[channel][frame]));
      if (!stopped)
        check_staged(where, "abort", channel, frame, word, request_time);
      if (fetch_watch && !stopped)
        drop_frame[channel] = frame;
      frame_outcome[channel][frame] = ABORTED;
      frame_abort_word[channel][frame] = word;
      channel_aborts[channel]++;
      gap_start[channel] = -1.0;
      slot_open[channel] = 0;
      slot_word[channel] = 0;
      slot_frame[channel] = frame + 1;
      note_abort_event(channel, request_time + 2.0 * core_period);
      retire_first_fetches(channel);
      return;
    end

    // Data
    if (stopped) begin
      fail($sformatf("%s: data %h after STOP at %0.3f ns (frame %0d word %0d)", where, data, stop_time[channel], frame, word));
      return;
    end
    slot_data_total++;
    channel_words[channel]++;
    if (counted)
      window_data++;
    if (!slot_open[channel]) begin
      int kept = -1;
      found = 0;
      for (int f = frame; f < frame_count[channel] && !found; f++) begin
        if (frame_word(channel, f, 0) == data) begin
          found = 1;
          for (int s = frame; s < f; s++) begin
            if (!frame_may_be_skipped(channel, s))
              fail($sformatf("%s: frame %0d was skipped (sop of frame %0d came first)", where, s, f));
            frame_skipped(channel, s);
          end
          frame = f;
        end
        if (!frame_may_be_skipped(channel, f)) begin
          kept = f;
          break;
        end
      end
      if (frame >= frame_count[channel]) begin
        fail($sformatf("%s: data %h with no frame left in the chain", where, data));
        return;
      end
      if (!found && kept >= 0 && frame_abort_floor[channel][kept] > 0)
        for (int f = kept + 1; f < frame_count[channel]; f++)
          if (frame_word(channel, f, 0) == data) begin
            fail($sformatf("%s: frame %0d was skipped (sop of frame %0d came first), but its rows below byte %0d had reached the block before the fabric reset",
                           where, kept, f, frame_abort_floor[channel][kept]));
            return;
          end
      if (!found) begin
        fail($sformatf("%s: first word of frame %0d is %h, expected %h", where, frame, data, frame_word(channel, frame, 0)));
        return;
      end
      judge_link_gap(channel, slot_frame[channel], frame, request_time);
      slot_frame[channel] = frame;
      slot_open[channel] = 1;
      word = 0;
      frame_outcome[channel][frame] = OPEN;
      if (!slot_started[channel]) begin
        slot_started[channel] = 1;
        started_channels++;
      end
    end

    if (full_rate_from[channel] >= 0 && frame >= full_rate_from[channel] && full_rate_first[channel] < 0.0)
      full_rate_first[channel] = request_time;
    void'(full_rate_owed(channel, request_time));
    count_first_fetch(channel, frame, word, request_time);

    length = frame_length[channel][frame];
    expected = frame_word(channel, frame, word);
    if (data !== expected)
      fail($sformatf("%s: frame %0d word %0d is %h, expected %h", where, frame, word, data, expected));
    if (sop !== (word == 0))
      fail($sformatf("%s: frame %0d word %0d has sop %0d", where, frame, word, sop));
    if (eop !== (8 * word + 8 >= length))
      fail($sformatf("%s: frame %0d (%0d bytes) word %0d has eop %0d", where, frame, length, word, eop));
    if (bytes !== (8 * word + 8 >= length ? 3'(length % 8) : 3'd0))
      fail($sformatf("%s: frame %0d (%0d bytes) word %0d has bytes %0d", where, frame, length, word, bytes));
    if (frame_loss_max[channel][frame] >= 0 && frame_done[channel][frame] == 2 && 8 * word + 8 > frame_loss_max[channel][frame])
      fail($sformatf("%s: frame %0d word %0d sent after its data was lost", where, frame, word));

    if (8 * word + 8 >= length) begin
      frame_outcome[channel][frame] = DELIVERED;
      gap_start[channel] = request_time;
      gap_idles[channel] = 0;
      slot_open[channel] = 0;
      slot_word[channel] = 0;
      slot_frame[channel] = frame + 1;
      retire_first_fetches(channel);
    end else begin
      slot_word[channel] = word + 1;
    end
  endfunction

  // A skipped frame at the end of a chain has no later sop to show it. The tail counts as skipped
  // once each of its frames has a FRAME_DONE with the lost bit, the channel has read its final stop
  // record, and the channel has answered TAIL_IDLES requests with idle since then. A frame whose
  // first data was certainly lost needs no such requests, because it can never be sent.
  function automatic void accept_tail_skip(int channel);
    longint unsigned stop_line = longint'(chain_tail[channel][39:4]);
    bit parked = channel_active[channel] && !stopped_now(channel) && !slot_open[channel] && slot_frame[channel] < frame_count[channel]
                 && done_next[channel] >= frame_count[channel] && header_reads.exists(stop_line);
    bit certain = 1;
    for (int f = slot_frame[channel]; f < frame_count[channel] && parked; f++) begin
      if (frame_done[channel][f] != 2 || !frame_may_be_skipped(channel, f))
        parked = 0;
      if (frame_loss_max[channel][f] != 0)
        certain = 0;
    end
    if (!parked) begin
      tail_idles[channel] = -1;
      return;
    end
    if (tail_idles[channel] < 0)
      tail_idles[channel] = channel_idles[channel];
    if (!certain && channel_idles[channel] - tail_idles[channel] < TAIL_IDLES)
      return;
    for (int f = slot_frame[channel]; f < frame_count[channel]; f++)
      frame_skipped(channel, f);
    slot_frame[channel] = frame_count[channel];
    tail_idles[channel] = -1;
  endfunction

  // PAGE TRACKING
  // Lower bound of pages that the channel holds: bursts not yet landed, and landed bursts whose
  // last row cannot have reached the two-row segment yet.
  function automatic int pages_held(int channel);
    int held = 0;
    int consumed_rows;
    if (stopped_now(channel))
      return 0;
    foreach (bursts[channel][i]) begin
      burst_t b = bursts[channel][i];
      if (b.frame < slot_frame[channel] || frame_outcome[channel][b.frame] == ABORTED || frame_outcome[channel][b.frame] == SKIPPED
          || frame_loss_min[channel][b.frame] >= 0)
        continue;
      if (!b.landed) begin
        held++;
        continue;
      end
      consumed_rows = (b.frame == slot_frame[channel] && slot_open[channel]) ? slot_word[channel] / 2 : 0;
      if (b.last_line >= consumed_rows + 3 + slot_slack)
        held++;
    end
    return held;
  endfunction

  function automatic void trim_bursts(int channel);
    while (bursts[channel].size() > 0 && bursts[channel][0].landed && bursts[channel][0].frame < slot_frame[channel])
      void'(bursts[channel].pop_front());
  endfunction

  // First frame byte of the 32-byte frame-buffer row that holds the given beat of a data read. Every
  // read starts a page, so rows pair beats 0 and 1, 2 and 3, and so on. A loss skips the frame only
  // when its row is the frame's first row, even inside the first read.
  function automatic int loss_row_byte(int first_line, int beat);
    return 16 * (first_line + beat - beat % 2);
  endfunction

  // Marks every frame that a fabric reset at this time may cost data. A read outstanding at the
  // port is certainly lost, and the host model sets its row. Beats handed over shortly before may
  // still sit in the crossing, and a read not yet issued at the port may already be in flight
  // inside the block.
  function automatic void mark_fabric_loss(real now);
    real settled = now - 30.0;
    for (int c = 0; c < MAX_CHANNELS; c++) begin
      if (!channel_active[c])
        continue;
      for (int f = slot_frame[c]; f < frame_count[c]; f++) begin
        int earliest;
        int latest;
        bit outstanding;
        bit unsettled;
        int padded = 16 * ((frame_length[c][f] + 15) / 16);
        if (!frame_header_seen[c][f] || frame_outcome[c][f] >= DELIVERED)
          continue;
        outstanding = 0;
        unsettled = 0;
        earliest = frame_fetched[c][f];
        latest = frame_fetched[c][f];
        foreach (bursts[c][i]) begin
          burst_t b = bursts[c][i];
          if (b.frame != f)
            continue;
          if (!b.landed)
            outstanding = 1;
          else if (b.landed_time > settled)
            unsettled = 1;
          if ((!b.landed || b.landed_time > settled) && 16 * b.first_line < earliest)
            earliest = 16 * b.first_line;
        end
        if (earliest >= padded)
          continue;
        // Only a read outstanding at the port, behind data that has settled, gives an exact row
        if (!outstanding || unsettled)
          expect_abort_row(c, f, earliest, 0);
        note_loss(c, f);
        frame_reset_loss[c][f] = 1;
        if (frame_loss_min[c][f] < 0 || earliest < frame_loss_min[c][f])
          frame_loss_min[c][f] = earliest;
        if (frame_loss_max[c][f] < 0 || latest < frame_loss_max[c][f])
          frame_loss_max[c][f] = latest;
        abort_excused[c] = 1;
      end
      // Lost bursts never land, and the block frees their pages itself.
      for (int i = bursts[c].size() - 1; i >= 0; i--)
        if (!bursts[c][i].landed)
          bursts[c].delete(i);
    end
  endfunction

  // SETTLED BEATS AT A FABRIC RESET
  // A data read that ends with the next header is lost as a whole when its header beat is lost, so
  // its data counts only once that beat has settled too.
  function automatic bit beat_settled(longint unsigned line, longint safe_order);
    handed_t h;
    if (!handed.exists(line))
      return 0;
    h = handed[line];
    return h.order <= safe_order && (!h.combined || (h.header_order >= 0 && h.header_order <= safe_order));
  endfunction

  function automatic void settle_beats(real now);
    longint safe_order = handed_count - BEAT_STORE;
    longint unsigned lines [$];
    for (int i = handed_time.size() - 1; i >= 0; i--)
      if (handed_time[i] < now - BEAT_SETTLE) begin
        longint timed = handed_count - longint'(handed_time.size() - 1 - i);
        if (timed > safe_order)
          safe_order = timed;
        break;
      end
    foreach (handed[line])
      if (!beat_settled(line, safe_order))
        lines.push_back(line);
    foreach (lines[i])
      handed.delete(lines[i]);
  endfunction

  // Byte of the frame's first 32-byte row that holds a beat not known to have reached the engine
  function automatic int settled_row_byte(int channel, int frame);
    longint unsigned base = longint'(frame_address[channel][frame][39:4]) + 1;
    int lines = (frame_length[channel][frame] + 15) / 16;
    for (int n = 0; n < lines; n++) begin
      longint unsigned line = base + longint'(n);
      handed_t previous;
      if (handed.exists(line))
        continue;
      if (n == 0)
        return 0;
      // Rows are counted from the first beat of each burst
      previous = handed[line - 1];
      if (line < previous.burst_line + longint'(previous.data_beats) && (line - previous.burst_line) % 2 == 1)
        return 16 * (n - 1);
      return 16 * n;
    end
    return 16 * lines;
  endfunction

  // Every frame that the reset cut must send its settled rows ahead of the abort
  function automatic void note_settled_rows();
    for (int c = 0; c < MAX_CHANNELS; c++) begin
      if (!channel_active[c])
        continue;
      for (int f = slot_frame[c]; f < frame_count[c]; f++) begin
        int settled;
        if (!frame_reset_loss[c][f] || frame_outcome[c][f] >= DELIVERED)
          continue;
        settled = settled_row_byte(c, f);
        if (frame_loss_max[c][f] >= 0 && settled > frame_loss_max[c][f])
          settled = frame_loss_max[c][f];
        if (settled > frame_abort_floor[c][f])
          frame_abort_floor[c][f] = settled;
      end
    end
  endfunction

endpackage
