module kemi_txbm_tb_host (
  input  logic         clk_fabric,
  input  logic         rst_fabric_n,
  input  logic         rst_core_n,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [39:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast
);
  import kemi_txbm_tb_pkg::*;

  typedef struct {
    int epoch;
    int channel;
    int frame;                 // NO_FRAME for a header read
    longint unsigned line;
    int beats;
    int first_line;            // line index inside the frame data
    int data_beats;            // beats before the header beat of a data read with header
    logic [63:0] header;       // header as it was when the read was accepted
    int header_frame;
    real ready_time;
    real accept_time;
    longint blocked_at_accept;     // host_blocked when the read was accepted
    bit error;                     // some beat so far had an error response
    bit data_error;                // some data beat so far had an error response
  } read_t;

  read_t reads [$];
  int beat = 0;
  bit judged = 0;
  int reset_edges = 0;
  int release_edges = 0;
  int core_reset_edges = 0;
  bit last_arvalid = 0;
  bit last_arready = 0;
  bit last_rst_fabric_n = 0;
  logic [39:0] last_araddr = '0;
  logic [7:0] last_arlen = '0;
  longint read_number = 0;
  longint edge_number = 0;
  longint host_blocked = 0;              // fabric cycles in which the block refused an offered beat
  longint first_read_after_reset = -1;   // release edge of the first read after a fabric reset
  bit awaiting_first_read = 0;
  real present_time = 0.0;
  real beat_time = -1.0;                 // handshake of the last beat taken
  longint unsigned recent_header_line [$];
  real recent_header_time [$];

  initial begin
    axi_arready = 0;
    axi_rvalid = 0;
    axi_rdata = '0;
    axi_rresp = 2'd0;
    axi_rlast = 0;
  end

  // SECOND PAGE OF A DEPTH-1 CHANNEL
  // With trigger 3, a data read other than the frame's first may take one page more when it reaches
  // the frame's end, would reach it but for a 4 KB cut, or starts at a 4 KB boundary.
  function automatic bit second_page_read(int channel, int first_line, int beats, logic [39:0] address, int frame_bytes);
    int units_left = (frame_bytes + 15) / 16 - first_line;
    bit starts_at_boundary = address[11:0] == 12'd0;
    bit cut = int'(address[11:0]) + 16 * beats == 4096;
    if (depth_of(channel) != 1 || trigger_of(channel) != 3 || first_line == 0)
      return 0;
    return beats >= units_left || (cut && units_left <= chunk_of(channel) / 16) || starts_at_boundary;
  endfunction

  // First line of the channel's latest earlier read of the frame. Such a read may still hold its
  // page when a second page is taken, so only the words before it are sure to be in the segment.
  function automatic int previous_read_line(int channel, int frame, int first_line);
    int line = 0;
    foreach (bursts[channel][i])
      if (bursts[channel][i].frame == frame && bursts[channel][i].first_line < first_line && bursts[channel][i].first_line > line)
        line = bursts[channel][i].first_line;
    return line;
  endfunction

  function automatic int words_before(int first_line, int frame_bytes);
    return ((16 * first_line < frame_bytes ? 16 * first_line : frame_bytes) + 7) / 8;
  endfunction

  // READ ACCEPTANCE
  function automatic void accept_read(logic [39:0] address, logic [7:0] length, real presented);
    read_t r;
    longint unsigned entry;
    int beats = int'(length) + 1;
    int frame_bytes;
    int held;
    int consumed;
    int fetched_words;
    int allowed_words;
    bit second_page;
    string allowance = "";
    longint unsigned tail_line;
    burst_t fresh;
    string what = $sformatf("AXI read at %h, %0d beats", address, beats);

    r.epoch = epoch;
    r.channel = -1;
    r.frame = NO_FRAME;
    r.line = longint'(address[39:4]);
    r.beats = beats;
    r.first_line = 0;
    r.data_beats = beats;
    r.header = 64'd0;
    r.header_frame = NO_FRAME;
    r.error = 0;
    r.data_error = 0;
    r.accept_time = $realtime;
    r.blocked_at_accept = host_blocked;
    // Latency counts to the last beat, one beat per fabric cycle.
    r.ready_time = $realtime + host_latency - real'(beats - 1);
    if (host_latency_sweep > 0.0)
      r.ready_time += host_latency_sweep * real'(read_number % longint'(host_latency_span / host_latency_sweep));
    if (host_latency_floor >= 0.0)
      r.ready_time -= real'($urandom_range(0, int'(1000.0 * (host_latency - host_latency_floor)))) / 1000.0;
    if (host_line_latency.exists(r.line)) begin
      r.ready_time = $realtime + host_line_latency[r.line] - real'(beats - 1);
      if (host_line_hold.exists(r.line)) begin
        host_held_latency = host_line_latency[r.line];
        host_held_until = $realtime + host_line_hold[r.line];
      end
    end else if ($realtime < host_held_until) begin
      r.ready_time = $realtime + host_held_latency - real'(beats - 1);
    end
    read_number++;
    if (trace)
      $display("%0.3f read %h %0d beats", $realtime, address, beats);
    if (reads.size() + 1 > host_outstanding_peak)
      host_outstanding_peak = reads.size() + 1;
    if (reads.size() + 1 > READS_MAX)
      fail($sformatf("%s: %0d reads outstanding, more than %0d", what, reads.size() + 1, READS_MAX));

    if (address[3:0] != 4'd0)
      fail($sformatf("%s: address not 16-byte aligned", what));
    if (length > 8'd7)
      fail($sformatf("%s: more than 8 beats", what));
    if (int'(address[11:0]) + 16 * beats > 4096)
      fail($sformatf("%s: burst crosses a 4 KB boundary", what));

    if (!line_info.exists(r.line)) begin
      fail($sformatf("%s: address outside every record", what));
      reads.push_back(r);
      return;
    end
    entry = line_info[r.line];
    if (entry_epoch(entry) != epoch) begin
      if (presented > core_reset_time + 6.5)
        fail($sformatf("%s: record of a chain from before the core reset", what));
      reads.push_back(r);
      return;
    end
    r.channel = entry_channel(entry);
    if (!channel_active[r.channel])
      fail($sformatf("%s: channel %0d is not set up", what, r.channel));
    channel_outstanding[r.channel]++;

    // A stopped channel issues no further read, and a restarted one reads none of its old chain.
    if (stop_time[r.channel] >= 0.0 && presented > stop_time[r.channel]
        && !(restart_time[r.channel] > stop_time[r.channel] && presented >= restart_time[r.channel])) begin
      stop_reads[r.channel]++;
      if (stop_reads[r.channel] > STOP_READS_MAX)
        fail($sformatf("%s: read %0d of channel %0d since its STOP at %0.3f ns", what, stop_reads[r.channel], r.channel, stop_time[r.channel]));
      if (presented > stop_time[r.channel] + stop_read_window)
        fail($sformatf("%s: channel %0d still reading %0.0f ns after its STOP", what, r.channel, presented - stop_time[r.channel]));
    end
    if (restart_time[r.channel] > stop_time[r.channel] && presented >= restart_time[r.channel]
        && entry_frame(entry) != NO_FRAME && entry_frame(entry) < restart_first[r.channel])
      fail($sformatf("%s: channel %0d reads frame %0d of the chain it had before the restart", what, r.channel, entry_frame(entry)));

    if (entry_kind(entry) == LINE_HEADER) begin
      if (beats != 1)
        fail($sformatf("%s: header read of more than one beat (channel %0d)", what, r.channel));
      r.header = header_word[r.line];
      r.header_frame = entry_frame(entry);
      header_reads[r.line] = header_reads.exists(r.line) ? header_reads[r.line] + 1 : 1;
      if (r.line == host_watch_line)
        host_watch_hit = 1;
    end else begin
      r.frame = entry_frame(entry);
      r.first_line = entry_line(entry);
      frame_bytes = frame_length[r.channel][r.frame];

      // The last data read of a frame carries the next record as one more beat, unless the burst
      // would then pass 8 beats or a 4 KB boundary.
      tail_line = r.line + longint'(beats - 1);
      if (beats > 1 && line_info.exists(tail_line) && entry_kind(line_info[tail_line]) == LINE_HEADER
          && entry_epoch(line_info[tail_line]) == epoch && entry_channel(line_info[tail_line]) == r.channel) begin
        r.data_beats = beats - 1;
        r.header = header_word[tail_line];
        r.header_frame = entry_frame(line_info[tail_line]);
        header_reads[tail_line] = header_reads.exists(tail_line) ? header_reads[tail_line] + 1 : 1;
        if (tail_line == host_watch_line)
          host_watch_hit = 1;
      end else if (16 * (r.first_line + beats) >= frame_bytes && beats < 8 && int'(address[11:0]) + 16 * beats < 4096) begin
        fail($sformatf("%s: last data read of channel %0d frame %0d without the next record", what, r.channel, r.frame));
      end

      for (int b = 0; b < r.data_beats; b++) begin
        longint unsigned line = r.line + longint'(b);
        longint unsigned other;
        if (!line_info.exists(line)) begin
          fail($sformatf("%s: beat %0d past the frame end (channel %0d frame %0d)", what, b, r.channel, r.frame));
          break;
        end
        other = line_info[line];
        if (entry_kind(other) != LINE_DATA || entry_channel(other) != r.channel || entry_frame(other) != r.frame) begin
          fail($sformatf("%s: beat %0d past the frame end (channel %0d frame %0d, %0d bytes)", what, b, r.channel, r.frame, frame_bytes));
          break;
        end
        if (data_fetched.exists(line))
          fail($sformatf("%s: line %0d of channel %0d frame %0d read twice", what, entry_line(other), r.channel, r.frame));
        data_fetched[line] = 1;
      end
      // The header beat counts neither against the chunk nor in the page
      beats = r.data_beats;
      if (16 * beats > chunk_of(r.channel))
        fail($sformatf("%s: longer than the %0d-byte chunk of channel %0d", what, chunk_of(r.channel), r.channel));
      if (fabric_reset_time >= 0.0 && frame_loss_min[r.channel][r.frame] >= 0 && !frame_error[r.channel][r.frame])
        frame_read_after_loss[r.channel][r.frame] = 1;

      // Depth and fetch trigger of the channel's class
      trim_bursts(r.channel);
      held = pages_held(r.channel);
      consumed = (slot_frame[r.channel] == r.frame && slot_open[r.channel]) ? slot_word[r.channel] : 0;
      second_page = second_page_read(r.channel, r.first_line, beats, address, frame_bytes);
      fetched_words = words_before(second_page ? previous_read_line(r.channel, r.frame, r.first_line) : r.first_line, frame_bytes);
      allowed_words = trigger_of(r.channel) + (second_page ? 1 : 0);
      if (second_page)
        allowance = ", one page and one word more allowed for this read";
      if (held + 1 > depth_of(r.channel) + (second_page ? 1 : 0))
        fail($sformatf("%s: channel %0d holds at least %0d pages with depth %0d%s", what, r.channel, held + 1, depth_of(r.channel),
                       allowance));
      if (depth_of(r.channel) == 1 && !stopped_now(r.channel) && slot_frame[r.channel] == r.frame && slot_open[r.channel]
          && fetched_words - consumed - slot_slack > allowed_words)
        fail($sformatf("%s: channel %0d fetched with at least %0d words staged, trigger %0d%s", what, r.channel,
                       fetched_words - consumed - slot_slack, trigger_of(r.channel), allowance));
      fresh.frame = r.frame;
      fresh.first_line = r.first_line;
      fresh.last_line = r.first_line + beats - 1;
      fresh.landed = 0;
      fresh.landed_time = -1.0;
      bursts[r.channel].push_back(fresh);
      if (16 * (r.first_line + beats) > frame_fetched[r.channel][r.frame])
        frame_fetched[r.channel][r.frame] = 16 * (r.first_line + beats);
      if (16 * (r.first_line + beats) >= frame_bytes)
        frame_last_present[r.channel][r.frame] = presented;
      if (r.channel == host_stall_channel && r.frame == host_stall_frame && host_stall_extra > 0.0
          && (host_stall_last ? 16 * (r.first_line + beats) >= frame_bytes : 16 * r.first_line >= host_stall_offset)) begin
        r.ready_time += host_stall_extra;
        host_stall_start = $realtime;
        host_stall_end = r.ready_time;
        host_stall_extra = 0.0;
      end
    end
    reads.push_back(r);
  endfunction

  // READ PRESENTED ON AR
  function automatic void read_presented(logic [39:0] address);
    longint unsigned line = longint'(address[39:4]);
    longint unsigned entry;
    if (!line_info.exists(line))
      return;
    entry = line_info[line];
    if (entry_epoch(entry) == epoch)
      fetch_presented(entry_channel(entry));
    if (entry_epoch(entry) != epoch || entry_kind(entry) != LINE_DATA)
      return;
    if (lost_presented.exists(line) && lost_presented[line] == entry)
      fail($sformatf("AXI read at %h of channel %0d frame %0d was on AR when the fabric reset began, so it is lost, but it is presented again",
                     address, entry_channel(entry), entry_frame(entry)));
    if (entry_line(entry) == 0)
      note_first_fetch(entry_channel(entry), entry_frame(entry), $realtime);
  endfunction

  // A read that waited on AR when the reset began is lost like an accepted one that has no beat
  // handed over. It is put behind the accepted reads.
  function automatic void add_waiting_read();
    read_t r;
    longint unsigned entry;
    r.line = longint'(ar_waiting_address[39:4]);
    if (!line_info.exists(r.line))
      return;
    entry = line_info[r.line];
    if (entry_epoch(entry) != epoch)
      return;
    r.epoch = epoch;
    r.channel = entry_channel(entry);
    r.frame = entry_kind(entry) == LINE_DATA ? entry_frame(entry) : NO_FRAME;
    r.beats = int'(ar_waiting_length) + 1;
    r.first_line = entry_kind(entry) == LINE_DATA ? entry_line(entry) : 0;
    r.data_beats = r.beats;
    r.header = 64'd0;
    r.header_frame = NO_FRAME;
    r.ready_time = $realtime;
    r.accept_time = $realtime;
    r.blocked_at_accept = host_blocked;
    r.error = 0;
    r.data_error = 0;
    if (r.frame != NO_FRAME)
      lost_presented[r.line] = entry;
    channel_outstanding[r.channel]++;
    reads.push_back(r);
  endfunction

  // BEAT CONTENT
  function automatic logic [127:0] beat_data(read_t r, int index);
    longint unsigned entry;
    longint unsigned line = r.line + longint'(index);
    if (r.channel < 0 || r.epoch != epoch)
      return {4{32'hDEAD_BEEF}};
    if (r.frame == NO_FRAME || index == r.data_beats)
      return {pattern(r.channel, 16'hFFF0, int'(line)), pattern(r.channel, 16'hFFF1, int'(line)), r.header};
    if (!line_info.exists(line))
      return {4{32'hBAD0_BAD0}};
    entry = line_info[line];
    return data_line(r.channel, r.frame, entry_line(entry));
  endfunction

  // BEAT BOOKKEEPING
  // An error on the header beat of a data read with header acts as in a header read, an error on
  // a data beat as in a data read, and the burst counts once.
  function automatic void beat_taken(logic [1:0] response);
    read_t r = reads[0];
    bit last = (beat == r.beats - 1);
    bit failed = (response >= 2'd2);
    bit header_beat = r.frame == NO_FRAME || beat == r.data_beats;
    longint unsigned line = r.line + longint'(beat);

    beat_time = $realtime;
    if (last || header_beat)
      ending_beats++;
    if (failed)
      host_error_time = $realtime;
    handed_count++;
    handed_time.push_back($realtime);
    if (handed_time.size() > HANDED_RECENT)
      void'(handed_time.pop_front());
    if (r.channel >= 0 && r.epoch == epoch && r.frame != NO_FRAME) begin
      if (header_beat) begin
        for (int b = 0; b < r.data_beats; b++)
          if (handed.exists(r.line + longint'(b)))
            handed[r.line + longint'(b)].header_order = handed_count;
      end else if (!failed && !r.data_error) begin
        handed[line] = '{order: handed_count, burst_line: r.line, data_beats: r.data_beats,
                         combined: r.data_beats < r.beats, header_order: -1};
      end
    end
    if (r.channel >= 0 && r.epoch == epoch) begin
      if (failed && !r.error) begin
        reads[0].error = 1;
        error_bursts[r.channel]++;
        error_bursts_total++;
        abort_excused[r.channel] = 1;
      end
      if (failed && !header_beat && !r.data_error) begin
        reads[0].data_error = 1;
        frame_error[r.channel][r.frame] = 1;
        note_marker_beat(r.channel, r.frame);
        if (16 * (r.first_line + r.data_beats) >= frame_length[r.channel][r.frame])
          frame_last_error[r.channel][r.frame] = 1;
        note_loss(r.channel, r.frame);
        if (frame_loss_min[r.channel][r.frame] < 0 || loss_row_byte(r.first_line, beat) < frame_loss_min[r.channel][r.frame])
          frame_loss_min[r.channel][r.frame] = loss_row_byte(r.first_line, beat);
        if (frame_loss_max[r.channel][r.frame] < 0 || loss_row_byte(r.first_line, beat) < frame_loss_max[r.channel][r.frame])
          frame_loss_max[r.channel][r.frame] = loss_row_byte(r.first_line, beat);
        expect_abort_row(r.channel, r.frame, loss_row_byte(r.first_line, beat), 1);
        for (int i = bursts[r.channel].size() - 1; i >= 0; i--)
          if (bursts[r.channel][i].frame == r.frame && bursts[r.channel][i].first_line == r.first_line && !bursts[r.channel][i].landed)
            bursts[r.channel].delete(i);
      end

      if (header_beat) begin
        header_landed[line] = $realtime;
        if (!failed && r.header[63:62] == 2'd1 && r.header_frame != NO_FRAME && r.header_frame == fetch_first[r.channel]) begin
          owe_fetch(r.channel, $sformatf("frame %0d, whose header returned", r.header_frame));
          fetch_first[r.channel] = -1;
        end
        if (!failed) begin
          bit parks = r.header[63:62] == 2'd0 || r.header[63:62] == 2'd3 || (r.header[63:62] == 2'd1 && r.header[13:0] == 14'd0);
          if (!parks) begin
            final_header_reads[line] = final_header_reads.exists(line) ? final_header_reads[line] + 1 : 1;
            if (final_header_reads[line] > 1)
              fail($sformatf("header at %h of channel %0d read again after it returned a %s record",
                             {line[35:0], 4'd0}, r.channel, r.header[63:62] == 2'd1 ? "frame" : "link"));
            recent_header_line.push_back(line);
            recent_header_time.push_back($realtime);
            if (recent_header_line.size() > 64) begin
              void'(recent_header_line.pop_front());
              void'(recent_header_time.pop_front());
            end
          end
          if (r.header[63:62] == 2'd1 && r.header_frame != NO_FRAME)
            frame_header_seen[r.channel][r.header_frame] = 1;
        end
      end else if (beat == r.data_beats - 1 && !reads[0].data_error) begin
        if (16 * (r.first_line + r.data_beats) >= frame_length[r.channel][r.frame])
          frame_landed[r.channel][r.frame] = $realtime;
        foreach (bursts[r.channel][i])
          if (bursts[r.channel][i].frame == r.frame && bursts[r.channel][i].first_line == r.first_line) begin
            bursts[r.channel][i].landed = 1;
            bursts[r.channel][i].landed_time = $realtime;
          end
      end
    end

    if (error_line.exists(r.line + longint'(beat)))
      error_line.delete(r.line + longint'(beat));
    if (last) begin
      if (r.channel >= 0 && r.epoch == epoch)
        channel_outstanding[r.channel]--;
      void'(reads.pop_front());
      beat = 0;
    end else begin
      beat++;
    end
  endfunction

  // FABRIC RESET
  function automatic void lose_reads();
    if (ar_waiting_at_reset)
      add_waiting_read();
    ar_waiting_at_reset = 0;
    foreach (reads[i])
      if (reads[i].channel >= 0 && reads[i].epoch == epoch)
        channel_outstanding[reads[i].channel]--;
    foreach (reads[i]) begin
      read_t r = reads[i];
      if (r.channel < 0 || r.epoch != epoch || r.frame == NO_FRAME)
        continue;
      frame_loss_required[r.channel][r.frame] = 1;
    end
    mark_fabric_loss($realtime);
    foreach (reads[i]) begin
      read_t r = reads[i];
      int row_byte;
      if (r.channel < 0 || r.epoch != epoch || r.frame == NO_FRAME)
        continue;
      note_loss(r.channel, r.frame);
      frame_reset_loss[r.channel][r.frame] = 1;
      if (frame_loss_min[r.channel][r.frame] < 0 || 16 * r.first_line < frame_loss_min[r.channel][r.frame])
        frame_loss_min[r.channel][r.frame] = 16 * r.first_line;
      // The read in progress is lost from the row of its first beat not handed over. A read that
      // lost only its header beat is lost from the row of its first data beat.
      row_byte = loss_row_byte(r.first_line, (i == 0 && beat < r.data_beats) ? beat : 0);
      // A burst whose error beat came before the reset may keep its abort at that row. The
      // interface gives both the error rule and the reset rule for it and no order between them.
      if (!r.data_error && (frame_loss_max[r.channel][r.frame] < 0 || row_byte < frame_loss_max[r.channel][r.frame]))
        frame_loss_max[r.channel][r.frame] = row_byte;
      // Beats handed over shortly before the reset may still be in the crossing
      expect_abort_row(r.channel, r.frame, row_byte, !(i == 0 && beat > 0) || beat_time < $realtime - 30.0);
      abort_excused[r.channel] = 1;
    end
    // A header that had just crossed may be read once more.
    foreach (recent_header_line[i])
      if (recent_header_time[i] > $realtime - 30.0 && final_header_reads.exists(recent_header_line[i]))
        final_header_reads[recent_header_line[i]]--;
    // The reset edge is seen up to one fabric cycle late
    settle_beats($realtime - 1.0);
    note_settled_rows();
    reads.delete();
    beat = 0;
    fabric_reset_time = $realtime;
    awaiting_first_read = 1;
  endfunction

  function automatic bit held_address(logic [39:0] address);
    longint unsigned line = longint'(address[39:4]);
    longint unsigned entry;
    if (!line_info.exists(line))
      return 0;
    entry = line_info[line];
    if (entry_epoch(entry) != epoch || entry_kind(entry) != LINE_DATA)
      return 0;
    if (held_ar_channel == HOLD_ANY)
      return !stopped_now(entry_channel(entry)) && entry_channel(entry) != boost_channel;
    return entry_channel(entry) == held_ar_channel;
  endfunction

  // Reads queued behind each other on R would come back later than the host latency. Under
  // host_deadline the front read starts early once a later start would make some read's last
  // beat late. Only reads already taken are counted, so reads that arrive faster than R returns
  // them can still pass the latency.
  function automatic bit read_due();
    int queued = 0;
    if (!host_deadline)
      return 0;
    foreach (reads[i]) begin
      queued += i == 0 ? reads[0].beats - beat : reads[i].beats;
      if ($realtime + real'(queued) >= reads[i].ready_time + real'(reads[i].beats - 1))
        return 1;
    end
    return 0;
  endfunction

  always @(posedge clk_fabric) begin
    bit active;
    bit quiet;
    bit new_request;
    longint unsigned line;

    edge_number++;

    // RESET TRACKING
    if (!rst_fabric_n) begin
      reset_edges++;
      release_edges = 0;
      if (reset_edges >= 3)
        judged = 1;
    end else begin
      reset_edges = 0;
      if (release_edges < 1000)
        release_edges++;
    end
    active = rst_fabric_n && release_edges >= 3;
    quiet = judged && (!rst_fabric_n ? reset_edges >= 2 : release_edges <= 2);
    if (!rst_core_n)
      core_reset_edges++;
    else
      core_reset_edges = 0;

    if (quiet && (axi_arvalid || axi_rready))
      fail($sformatf("ARVALID %0d RREADY %0d during the fabric reset window", axi_arvalid, axi_rready));

    // ADDRESS CHANNEL RULES
    if (judged && last_rst_fabric_n && rst_fabric_n && last_arvalid && !last_arready) begin
      if (!axi_arvalid)
        fail($sformatf("ARVALID withdrawn before ARREADY (address %h)", last_araddr));
      else if (axi_araddr != last_araddr || axi_arlen != last_arlen)
        fail($sformatf("AR changed from %h/%0d to %h/%0d while waiting for ARREADY", last_araddr, last_arlen, axi_araddr, axi_arlen));
    end
    new_request = axi_arvalid && (!last_arvalid || last_arready);
    if (new_request)
      present_time = $realtime;
    if (judged && active && new_request)
      read_presented(axi_araddr);
    if (judged && active && new_request && core_reset_edges > 6)
      fail($sformatf("read at %h issued during the core reset", axi_araddr));

    // HANDSHAKES
    if (active && axi_rvalid && axi_rready)
      beat_taken(axi_rresp);
    if (active && axi_arvalid && axi_arready) begin
      accept_read(axi_araddr, axi_arlen, present_time);
      if (awaiting_first_read) begin
        first_read_after_reset = release_edges;
        awaiting_first_read = 0;
      end
    end

    if (!rst_fabric_n && last_rst_fabric_n && judged)
      lose_reads();

    last_arvalid = axi_arvalid;
    last_arready = axi_arready;
    last_araddr = axi_araddr;
    last_arlen = axi_arlen;
    last_rst_fabric_n = rst_fabric_n;
    host_outstanding = reads.size();

    // DRIVE
    if (!rst_fabric_n) begin
      axi_arready <= 0;
      axi_rvalid <= 0;
      axi_rdata <= '0;
      axi_rresp <= 2'd0;
      axi_rlast <= 0;
    end else begin
      // While a channel's reads are held, ARREADY answers one waiting address at a time.
      if (held_ar_channel >= 0) begin
        held_ar_waiting = axi_arvalid && !axi_arready && held_address(axi_araddr);
        axi_arready <= axi_arvalid && !axi_arready && !held_address(axi_araddr);
        if (held_ar_waiting && held_ar_channel == HOLD_ANY)
          held_ar_channel = entry_channel(line_info[longint'(axi_araddr[39:4])]);
      end else begin
        held_ar_waiting = 0;
        axi_arready <= release_edges < 8 || $urandom_range(0, 99) >= host_ar_stall;
      end
      line = reads.size() > 0 ? reads[0].line + longint'(beat) : 0;
      host_holding = host_hold && reads.size() > 0 && line == host_hold_line;
      if (axi_rvalid && !axi_rready) begin
        host_blocked++;
      end else if (reads.size() > 0 && (reads[0].ready_time <= $realtime || read_due()) && !host_holding
                   && $urandom_range(0, 99) >= host_r_stall) begin
        if (beat == reads[0].beats - 1 && $realtime - reads[0].accept_time - real'(host_blocked - reads[0].blocked_at_accept) > host_delay_worst)
          host_delay_worst = $realtime - reads[0].accept_time - real'(host_blocked - reads[0].blocked_at_accept);
        axi_rvalid <= 1;
        axi_rdata <= beat_data(reads[0], beat);
        axi_rresp <= error_line.exists(line) && reads[0].epoch == epoch ? error_line[line] : 2'd0;
        axi_rlast <= beat == reads[0].beats - 1;
      end else begin
        axi_rvalid <= 0;
        axi_rdata <= '0;
        axi_rresp <= 2'd0;
        axi_rlast <= 0;
      end
    end
  end

endmodule
