module kemi_txbm_tb;
  import kemi_txbm_tb_pkg::*;

  // CLOCKS AND RESETS
  logic clk_core = 0;
  logic clk_fabric = 0;
  logic rst_core_n = 0;
  logic rst_fabric_n = 0;

  // FRAMER
  logic         slot_req_valid;
  logic [8:0]   slot_req_channel;
  logic         slot_rsp_valid;
  logic [63:0]  slot_rsp_data;
  logic         slot_rsp_sop;
  logic         slot_rsp_eop;
  logic [2:0]   slot_rsp_bytes;
  logic         slot_rsp_abort;

  // QUEUE MANAGER
  logic         qm_db_valid;
  logic [63:0]  qm_db_data;
  logic         qm_db_ready;
  logic         qm_cpl_valid;
  logic [63:0]  qm_cpl_data;
  logic         qm_cpl_ready;

  // AXI
  logic         axi_arvalid;
  logic         axi_arready;
  logic [39:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  // SCAN
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  // A bench for another channel count is built with TB_CHANNELS defined. The default build leaves
  // the parameter alone, since a netlist has none.
`ifdef TB_CHANNELS
  kemi_txbm #(.CHANNELS(`TB_CHANNELS)) dut (
`else
  kemi_txbm dut (
`endif
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .clk_fabric       (clk_fabric),
    .rst_fabric_n     (rst_fabric_n),
    .slot_req_valid   (slot_req_valid),
    .slot_req_channel (slot_req_channel),
    .slot_rsp_valid   (slot_rsp_valid),
    .slot_rsp_data    (slot_rsp_data),
    .slot_rsp_sop     (slot_rsp_sop),
    .slot_rsp_eop     (slot_rsp_eop),
    .slot_rsp_bytes   (slot_rsp_bytes),
    .slot_rsp_abort   (slot_rsp_abort),
    .qm_db_valid      (qm_db_valid),
    .qm_db_data       (qm_db_data),
    .qm_db_ready      (qm_db_ready),
    .qm_cpl_valid     (qm_cpl_valid),
    .qm_cpl_data      (qm_cpl_data),
    .qm_cpl_ready     (qm_cpl_ready),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  kemi_txbm_tb_host host (
    .clk_fabric   (clk_fabric),
    .rst_fabric_n (rst_fabric_n),
    .rst_core_n   (rst_core_n),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_arlen    (axi_arlen),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rlast    (axi_rlast)
  );

  kemi_txbm_tb_framer framer (
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .slot_req_valid   (slot_req_valid),
    .slot_req_channel (slot_req_channel),
    .slot_rsp_valid   (slot_rsp_valid),
    .slot_rsp_data    (slot_rsp_data),
    .slot_rsp_sop     (slot_rsp_sop),
    .slot_rsp_eop     (slot_rsp_eop),
    .slot_rsp_bytes   (slot_rsp_bytes),
    .slot_rsp_abort   (slot_rsp_abort)
  );

  kemi_txbm_tb_queue queue (
    .clk_core     (clk_core),
    .rst_core_n   (rst_core_n),
    .qm_db_valid  (qm_db_valid),
    .qm_db_data   (qm_db_data),
    .qm_db_ready  (qm_db_ready),
    .qm_cpl_valid (qm_cpl_valid),
    .qm_cpl_data  (qm_cpl_data),
    .qm_cpl_ready (qm_cpl_ready)
  );

  int header_offsets [int];        // header returns by cycle from the request for the last word

  string test_name = "workload";
  int seed = 1;
  real watchdog_ns = 60000.0;
  bit finished = 0;

  // The core period comes from the command line, so the clock starts after it is read.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.25;
    #0.1;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  // Fabric edges fall 0.37 ns off the core grid.
  initial begin
    #0.37;
    forever #0.5 clk_fabric = ~clk_fabric;
  end

  // WATCHDOG AND EARLY STOP
  always @(posedge clk_core) begin
    if (!finished && $realtime > watchdog_ns) begin
      fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
      finish_run();
    end
    if (!finished && error_stop > 0 && errors >= error_stop)
      finish_run();
  end

  function automatic void finish_run();
    finished = 1;
    if (lost_bit_missing > 0)
      $display("%0d FRAME_DONE records of frames with a failed data beat had bit 59 at 0", lost_bit_missing);
    if (first_fetches_seen > 0)
      $display("first fetches of depth-1 frames: %0d checked, at most %0d words of earlier frames staged at one", first_fetches_seen,
               first_fetch_most);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL test %s: %0d mismatches", test_name, errors);
    $finish;
  endfunction

  // BASIC STEPS
  task automatic cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  function automatic logic [63:0] noise();
    return {$urandom(), $urandom()};
  endfunction

  function automatic void send(logic [63:0] packet, int note = NOTE_NONE);
    doorbells.push_back(packet);
    doorbell_notes.push_back(note);
  endfunction

  function automatic void kick(int channel);
    logic [63:0] packet = noise();
    packet[63:60] = DB_KICK;
    packet[8:0] = 9'(channel);
    send(packet);
  endfunction

  // Fields outside those of the packet type carry noise, which the block must ignore.
  function automatic void setup(int channel, int class_index, logic [39:0] address, bit start, bit busy, bit restart = 0,
                                bit retry = 0);
    logic [63:0] packet = noise();
    packet[63:60] = DB_SETUP;
    packet[48] = start;
    packet[47:12] = address[39:4];
    packet[11:9] = 3'(class_index);
    packet[8:0] = 9'(channel);
    if (busy) begin
      expect_reject[channel]++;
    end else begin
      channel_active[channel] = 1;
      channel_class[channel] = class_index;
    end
    send(packet, busy ? NOTE_REJECT : (retry ? NOTE_RETRY : (restart ? NOTE_RESTART : NOTE_NONE)));
  endfunction

  function automatic void stop(int channel);
    logic [63:0] packet = noise();
    packet[63:60] = DB_STOP;
    packet[8:0] = 9'(channel);
    send(packet);
  endfunction

  function automatic void reg_write(int address, logic [31:0] value);
    logic [63:0] packet = noise();
    packet[63:60] = DB_WRITE_REG;
    packet[55:48] = 8'(address);
    packet[31:0] = value;
    if (address >= REG_CLASS0 && address < REG_CLASS0 + 8)
      class_register[address - REG_CLASS0] = value;
    send(packet);
  endfunction

  function automatic int reg_post(int address);
    logic [63:0] packet = noise();
    packet[63:60] = DB_READ_REG;
    packet[55:48] = 8'(address);
    send(packet);
    return reg_tickets++;
  endfunction

  task automatic reg_wait(int ticket, output logic [31:0] value);
    real limit = $realtime + 20000.0;
    while (reg_answered <= ticket) begin
      @(posedge clk_core);
      if ($realtime > limit) begin
        fail($sformatf("no REG_DATA for register read %0d after 20 us", ticket));
        finish_run();
      end
    end
    value = reg_value[ticket];
  endtask

  task automatic reg_read(int address, output logic [31:0] value);
    int ticket = reg_post(address);
    reg_wait(ticket, value);
  endtask

  task automatic expect_reg(int address, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("register %02h (%s) reads %h, expected %h", address, what, value, expected));
  endtask

  // RESETS
  task automatic initial_reset();
    rst_core_n = 0;
    rst_fabric_n = 0;
    clear_core_state();
    cycles(20);
    @(posedge clk_fabric);
    rst_fabric_n <= 1;
    @(posedge clk_core);
    rst_core_n <= 1;
    cycles(3);
  endtask

  task automatic read_id();
    logic [31:0] id;
    reg_read(REG_ID, id);
    if (id[31:16] != 16'h5458 || id[15:0] < 16'd384 || id[15:0] > 16'd512) begin
      fail($sformatf("register ID reads %h", id));
      finish_run();
    end
    channels = int'(id[15:0]);
  endtask

  // CALENDARS
  function automatic void calendar_clear(int length);
    calendar_on = 0;
    calendar_length = length;
    calendar_position = 0;
    for (int i = 0; i < CALENDAR_SIZE; i++) begin
      calendar_valid[i] = 0;
      calendar_channel[i] = 0;
    end
  endfunction

  function automatic void calendar_round_robin(int list [$], int spacing);
    calendar_clear(spacing * list.size());
    foreach (list[i]) begin
      calendar_valid[spacing * i] = 1;
      calendar_channel[spacing * i] = list[i];
    end
  endfunction

  // CHAINS
  function automatic logic [39:0] chain_of_bytes(int channel, int total, int minimum, int maximum, int link_percent);
    logic [39:0] head = build_chain(channel, 1, minimum, maximum, link_percent);
    int bytes = frame_length[channel][0];
    int part = 1;
    while (bytes < total || frame_count[channel] < 2) begin
      if ($urandom_range(0, 99) < link_percent) begin
        add_link(channel, far_region(channel, part) + 40'(16 * $urandom_range(0, 255)));
        part++;
      end
      add_frame(channel, $urandom_range(minimum, maximum));
      bytes += frame_length[channel][frame_count[channel] - 1];
    end
    return head;
  endfunction

  // DRAIN AND FINAL CHECKS
  function automatic bit channel_settled(int channel);
    if (stopped_now(channel))
      return channel_outstanding[channel] == 0;
    return !channel_active[channel]
           || (slot_frame[channel] >= frame_count[channel] && !slot_open[channel] && done_next[channel] >= frame_count[channel]);
  endfunction

  function automatic int unsettled_channel();
    for (int c = 0; c < MAX_CHANNELS; c++)
      if (!channel_settled(c))
        return c;
    return -1;
  endfunction

  // Gives up shortly before the watchdog, to name the channel that is stuck.
  task automatic wait_settled();
    real limit = watchdog_ns - 2000.0;
    int channel;
    forever begin
      cycles(16);
      for (int c = 0; c < MAX_CHANNELS; c++)
        accept_tail_skip(c);
      channel = unsettled_channel();
      if (channel < 0 && host_outstanding == 0 && reg_answered >= reg_tickets && doorbells.size() == 0)
        return;
      if ($realtime > limit) begin
        if (channel >= 0)
          fail($sformatf("channel %0d did not finish: slot at frame %0d of %0d (open %0d, word %0d), FRAME_DONE %0d of %0d",
                         channel, slot_frame[channel], frame_count[channel], slot_open[channel], slot_word[channel],
                         done_next[channel], frame_count[channel]));
        else
          fail($sformatf("traffic did not settle: %0d reads outstanding, %0d doorbells waiting", host_outstanding, doorbells.size()));
        finish_run();
      end
    end
  endtask

  task automatic check_channels();
    for (int c = 0; c < MAX_CHANNELS; c++) begin
      if (expect_reject[c] != 0)
        fail($sformatf("channel %0d: %0d SETUP_REJECT records missing", c, expect_reject[c]));
      if (!channel_active[c])
        continue;
      for (int f = 0; f < frame_count[c]; f++) begin
        byte outcome = frame_outcome[c][f];
        bit lost = frame_done[c][f] == 2;
        string where = $sformatf("channel %0d frame %0d (%0d bytes)", c, f, frame_length[c][f]);
        if (frame_error[c][f] || lost) begin
          if (outcome == ABORTED && 8 * frame_abort_word[c][f] > frame_loss_max[c][f])
            fail($sformatf("%s: sent up to word %0d, past its lost data at byte %0d", where, frame_abort_word[c][f], frame_loss_max[c][f]));
          if (outcome == SKIPPED && frame_loss_min[c][f] != 0)
            fail($sformatf("%s: skipped, but its data was lost only from byte %0d", where, frame_loss_min[c][f]));
          if (outcome == SKIPPED && frame_abort_row[c][f] > 0)
            fail($sformatf("%s: skipped, but its failed or lost read starts its row at byte %0d", where, frame_abort_row[c][f]));
          if (outcome == DELIVERED)
            fail($sformatf("%s: delivered whole although %s", where, frame_error[c][f] ? "a read returned an error" : "it is marked lost"));
        end else if (outcome == SKIPPED) begin
          fail($sformatf("%s: skipped, but FRAME_DONE does not mark it lost", where));
        end
      end
      if (abort_last_event[c] >= 0.0 && abort_last_take[c] < abort_last_event[c] - 2.0 * core_period)
        fail($sformatf("abort of channel %0d at %0.3f ns has no ABORT record after it", c, abort_last_event[c]));
      if (read_error_records[c] != error_bursts[c])
        fail($sformatf("channel %0d: %0d READ_ERROR records for %0d bursts with an error", c, read_error_records[c], error_bursts[c]));
      if (stop_time[c] >= 0.0)
        check_stop_records(c);
    end
  endtask

  // Counters, read once the calendar has stopped and the abort scan has had time to finish.
  task automatic check_counters(bit drained);
    logic [31:0] value;
    longint frames_before;
    reg_read(REG_ABORTS, value);
    if (value != slot_abort_total + skipped_total)
      fail($sformatf("ABORTS reads %0d, with %0d abort results and %0d skipped frames seen", value, slot_abort_total, skipped_total));
    // With fetches still landing, a FRAME_DONE and the REG_DATA may pass each other, so FRAMES
    // lies between the records taken before the read and those taken 100 cycles after it.
    frames_before = frames_done_total;
    reg_read(REG_FRAMES, value);
    if (!drained)
      cycles(100);
    if (drained ? value != frames_done_total : value < frames_before || value > frames_done_total)
      fail($sformatf("FRAMES reads %0d, with %0d FRAME_DONE records taken before the read and %0d after it",
                     value, frames_before, frames_done_total));
    reg_read(REG_READ_ERRORS, value);
    if (value != error_bursts_total)
      fail($sformatf("READ_ERRORS reads %0d, with %0d bursts answered with an error", value, error_bursts_total));
    reg_read(REG_RULE_ERRORS, value);
    if (value != rule_errors_expected)
      fail($sformatf("RULE_ERRORS reads %0d, with %0d requests breaking the two-cycle rule", value, rule_errors_expected));
    reg_read(REG_PAGES, value);
    if (value[31:16] != 0 || value[7:0] > PAGE_COUNT || value[15:8] > PAGE_COUNT || value[15:8] < value[7:0])
      fail($sformatf("PAGES reads %h", value));
    if (drained && value[7:0] != 0)
      fail($sformatf("PAGES reads %h with every frame finished: %0d pages still in use", value, value[7:0]));
    reg_read(REG_DEEP_PAGES, value);
    if (value[31:8] != 0 || (drained && value != 0))
      fail($sformatf("DEEP_PAGES reads %h%s", value, drained ? " with every frame finished" : ""));
  endtask

  function automatic bit aborts_reported();
    for (int c = 0; c < MAX_CHANNELS; c++)
      if (abort_last_event[c] >= 0.0 && abort_last_take[c] < abort_last_event[c] - 2.0 * core_period)
        return 0;
    return 1;
  endfunction

  // The abort scan gets up to 3,000 cycles to report the last aborts.
  task automatic finish_drained();
    real limit;
    wait_settled();
    calendar_on = 0;
    cpl_ready_mode = 0;
    limit = $realtime + 3000.0 * core_period;
    cycles(200);
    while (!aborts_reported() && $realtime < limit)
      cycles(16);
    check_channels();
    check_counters(1);
  endtask

  // RUN HELPERS
  function automatic int spread(int index, int count);
    return index * (channels / count);
  endfunction

  task automatic give_up_after(real limit, string what);
    if ($realtime > limit) begin
      fail($sformatf("timed out waiting for %s", what));
      finish_run();
    end
  endtask

  // Host latency of the workload and stalled-channel runs
  function automatic real full_rate_latency();
    int latency;
    if (!$value$plusargs("host_latency_cycles=%d", latency))
      latency = 800;
    return real'(latency) * core_period;
  endfunction

  // SUSTAINED WORKLOAD
  task automatic run_workload();
    int list [$];
    logic [31:0] value;
    int pages_peak;
    int free_empty;
    real limit;

    host_latency = full_rate_latency();
    host_deadline = 1;
    for (int c = 0; c < channels; c++)
      list.push_back(c);
    calendar_round_robin(list, 2);
    calendar_on = 1;
    // Channels start one every 8 cycles, the host's start rule in the class-table derivation
    for (int c = 0; c < channels; c++) begin
      setup(c, 0, chain_of_bytes(c, 600, 64, 1518, 15), 1, 0);
      cycles(8);
    end

    // Warm-up: every channel has sent data
    limit = $realtime + 20000.0 * core_period;
    while (started_channels < channels) begin
      cycles(64);
      give_up_after(limit, $sformatf("every channel to send data (%0d of %0d did)", started_channels, channels));
    end

    // The goal's window: 10,000 cycles, 13 rounds of the calendar and about 5,000 slot words
    window_rounds = 0;
    window_length = 10000;
    window_request = 1;
    while (!window_open)
      cycles(1);
    reg_write(REG_PAGES, 32'd0);
    while (!window_done)
      cycles(1);
    reg_read(REG_PAGES, value);
    pages_peak = int'(value[15:8]);
    reg_read(REG_FREE_EMPTY, value);
    free_empty = int'(value);

    calendar_on = 0;
    cycles(16);
    check_counters(0);
    $display("workload: peak of %0d reads outstanding", host_outstanding_peak);
    $display("FIGURE slot_words %0d", window_data);
    $display("FIGURE window_cycles %0d", window_cycles);
    $display("FIGURE underruns %0d", window_abort);
    $display("FIGURE pages_peak %0d", pages_peak);
    $display("FIGURE idles %0d", window_idle);
    $display("FIGURE free_empty %0d", free_empty);
    $display("workload: slowest read answered after %0.0f cycles", host_delay_worst / core_period);
    check_full_rate("workload");
  endtask

  // WARM-UP AND FULL-RATE WINDOW
  // The warm-up ends once every requested channel has sent data, or after a bound, so that a
  // channel that never starts shows up as idle results in the window.
  task automatic warm_up(int requested, int bound);
    real limit = $realtime + real'(bound) * core_period;
    while (started_channels < requested && $realtime < limit)
      cycles(64);
    if (started_channels < requested)
      $display("warm-up: %0d of %0d channels had sent data", started_channels, requested);
  endtask

  // Whole rounds from any position, so that every calendar slot is counted equally often
  task automatic window_start(int minimum);
    window_rounds = 0;
    window_length = calendar_length * ((minimum + calendar_length - 1) / calendar_length);
    window_request = 1;
    while (!window_open)
      cycles(1);
    reg_write(REG_PAGES, 32'd0);
  endtask

  task automatic window_finish(output int pages_peak);
    logic [31:0] value;
    while (!window_done)
      cycles(1);
    cycles(8);
    reg_read(REG_PAGES, value);
    pages_peak = int'(value[15:8]);
  endtask

  task automatic full_rate_window(int minimum, output int pages_peak);
    window_start(minimum);
    window_finish(pages_peak);
  endtask

  // STOP SEQUENCES
  // One request for the channel in place of the next calendar slot, or alone while the calendar
  // is off, so that the two-cycle rule holds. Returns once its result has been judged.
  task automatic request_once(int channel);
    int position;
    int saved;
    @(posedge clk_core);
    #0.1;
    if (calendar_on) begin
      while (!calendar_valid[calendar_position]) begin
        @(posedge clk_core);
        #0.1;
      end
      position = calendar_position;
      saved = calendar_channel[position];
      calendar_channel[position] = channel;
      @(posedge clk_core);
      #0.1;
      calendar_channel[position] = saved;
    end else begin
      manual_channel = channel;
      @(posedge clk_core);
      #0.1;
    end
    cycles(8);
  endtask

  // The channel's next word is in a burst that landed long ago, so it must be staged.
  function automatic bit word_staged(int channel);
    int line = slot_open[channel] ? slot_word[channel] / 2 : 0;
    foreach (bursts[channel][i])
      if (bursts[channel][i].frame == slot_frame[channel] && bursts[channel][i].first_line <= line && bursts[channel][i].last_line >= line)
        return bursts[channel][i].landed && bursts[channel][i].landed_time < $realtime - 200.0;
    return 0;
  endfunction

  // Two calendar slots go to the channel, two and zero edges before the edge at which the STOP
  // packet is offered to be taken. The first request gets its normal result, the second none of
  // the staged data. Reports whether the block took the STOP at the second request's edge.
  task automatic stop_with_race(int channel, output bit reached);
    int first;
    int second;
    int saved_first;
    int saved_second;
    bit staged;
    int words;
    real race_edge;

    @(posedge clk_core);
    #0.1;
    while (doorbells.size() > 0 || !calendar_valid[calendar_position] || !calendar_valid[(calendar_position + 2) % calendar_length]) begin
      @(posedge clk_core);
      #0.1;
    end
    first = calendar_position;
    second = (first + 2) % calendar_length;
    saved_first = calendar_channel[first];
    saved_second = calendar_channel[second];
    calendar_channel[first] = channel;
    calendar_channel[second] = channel;
    staged = word_staged(channel);
    words = channel_words[channel];
    @(posedge clk_core);
    #0.1;
    calendar_channel[first] = saved_first;
    @(posedge clk_core);
    #0.1;
    stop(channel);
    @(posedge clk_core);
    #0.1;
    calendar_channel[second] = saved_second;
    @(posedge clk_core);
    race_edge = $realtime;
    cycles(8);
    reached = stop_time[channel] == race_edge;
    if (staged && channel_words[channel] != words + 1)
      fail($sformatf("channel %0d: no data for the request two edges before its STOP, although the word was staged", channel));
  endtask

  // Waits until the channel has made exactly this many data reads and they have landed, then
  // checks PAGES and DEEP_PAGES.
  task automatic expect_pages(int channel, int reads, int pages, int deep_pages, string what);
    logic [31:0] value;
    real limit = $realtime + 3000.0;
    while (bursts[channel].size() < reads || channel_outstanding[channel] != 0) begin
      cycles(8);
      give_up_after(limit, $sformatf("%0d reads of channel %0d (%s)", reads, channel, what));
    end
    cycles(40);
    if (bursts[channel].size() != reads)
      fail($sformatf("channel %0d made %0d data reads with %s, expected %0d", channel, bursts[channel].size(), what, reads));
    reg_read(REG_PAGES, value);
    if (value[7:0] != 8'(pages))
      fail($sformatf("PAGES reads %h with %s, expected %0d pages in use", value, what, pages));
    expect_reg(REG_DEEP_PAGES, 32'(deep_pages), what);
  endtask

  // The full-rate rule assumes host reads that return within 800 cycles, so a slower host model
  // would void the check. The host is held to the rule rather than to its own latency, because
  // reads that come faster than R can return them queue past a latency below 800 cycles.
  function automatic void check_full_rate(string what);
    if (host_delay_worst > real'(RULE_LATENCY) * core_period + 0.5)
      fail($sformatf("bench: %s: a read was answered after %0.1f ns, more than the %0d cycles of the full-rate rule",
                     what, host_delay_worst, RULE_LATENCY));
    if (window_idle != window_idle_linked || window_abort != 0)
      fail($sformatf("%s: %0d idle and %0d abort results in a window of %0d cycles, where every request must get data",
                     what, window_idle - window_idle_linked, window_abort, window_cycles));
  endfunction

  // LINK GAPS
  function automatic real link_gap_end(int channel);
    int links = slot_frame[channel] < frame_count[channel] ? frame_links[channel][slot_frame[channel]] : 0;
    return gap_start[channel] + real'(link_gap_cycles * links) * core_period;
  endfunction

  function automatic bit link_gap_waiting();
    for (int c = 0; c < MAX_CHANNELS; c++)
      if (gap_idles[c] > 0 && gap_start[c] >= 0.0 && $realtime < link_gap_end(c) + 16.0 * core_period)
        return 1;
    return 0;
  endfunction

  // The calendar must still be running, because a gap closes only with the next frame's first word.
  task automatic finish_link_gaps();
    while (link_gap_waiting())
      cycles(16);
    for (int c = 0; c < MAX_CHANNELS; c++)
      if (gap_idles[c] > 0)
        fail($sformatf("channel %0d: %0d idle results before frame %0d, which had not started at %0.3f ns",
                       c, gap_idles[c], slot_frame[c], $realtime));
  endtask

  // SHORT FRAMES ON EVERY CHANNEL
  // Each channel supplies 65 / 820 bytes a cycle, 30 bytes a cycle over 384 channels, so the
  // full-rate rule holds with CLASS0 at its reset value.
  task automatic run_short_frames();
    int list [$];
    int pages_peak;

    host_latency = 800.0 * core_period;
    host_deadline = 1;
    for (int c = 0; c < channels; c++)
      list.push_back(c);
    calendar_round_robin(list, 2);
    calendar_on = 1;
    for (int c = 0; c < channels; c++) begin
      setup(c, 0, build_chain(c, 6, 65, 65, 0), 1, 0);
      cycles(8);
    end

    warm_up(channels, 6000);
    full_rate_window(2000, pages_peak);
    $display("FIGURE short_words %0d", window_data);
    $display("FIGURE short_idles %0d", window_idle);
    $display("FIGURE short_underruns %0d", window_abort);
    $display("FIGURE short_pages_peak %0d", pages_peak);
    check_full_rate("short frames");
  endtask

  // SHORT FRAMES TO THE END OF LONGER CHAINS
  // Every channel runs 14 frames of 65 bytes at the reset class, and reads return after a fixed
  // 749 cycles unless +host_latency_cycles gives another. Each channel is judged from one
  // calendar period after the last channel's first word. The window ends before the first chain
  // can end, since the rule's 4 bytes a cycle need 51 channels still backlogged.
  localparam real NOT_YET = 1.0e12;

  task automatic run_short_frames_full();
    int list [$];
    int latency;
    int pages_peak;
    real supply = 0.0;
    real promise = 0.0;
    real limit;

    if (!$value$plusargs("host_latency_cycles=%d", latency))
      latency = 749;
    host_latency = real'(latency) * core_period;
    host_deadline = 1;
    for (int c = 0; c < channels; c++)
      list.push_back(c);
    calendar_round_robin(list, 2);
    calendar_on = 1;
    for (int c = 0; c < channels; c++) begin
      full_rate_from[c] = 0;
      full_rate_settle[c] = NOT_YET;
      setup(c, 0, build_chain(c, 14, 65, 65, 0), 1, 0);
      cycles(8);
    end
    foreach (list[i])
      supply += channel_supply(list[i], 0);
    if (supply < 4.0)
      fail($sformatf("bench: short frames on full chains supply %0.2f bytes a cycle under the full-rate rule, below 4", supply));

    // Promise start
    limit = $realtime + 8000.0 * core_period;
    while (started_channels < channels) begin
      cycles(1);
      give_up_after(limit, $sformatf("every channel to send data (%0d of %0d did)", started_channels, channels));
    end
    foreach (list[i])
      if (full_rate_first[list[i]] > promise)
        promise = full_rate_first[list[i]];
    promise += real'(calendar_length) * core_period;
    foreach (list[i])
      full_rate_settle[list[i]] = promise - full_rate_first[list[i]];
    $display("short frames on full chains: latency %0d cycles, rule supply %0.2f bytes a cycle, every request judged from %0.3f ns",
             latency, supply, promise);
    while ($realtime < promise)
      cycles(1);

    // 13 frames of 9 words at one request in 768 cycles outlast 88,000 cycles
    window_start(88000);
    window_finish(pages_peak);
    foreach (list[i]) begin
      full_rate_from[list[i]] = -1;
      full_rate_started[list[i]] = 0;
      full_rate_first[list[i]] = -1.0;
      full_rate_settle[list[i]] = 0.0;
    end
    $display("short frames on full chains: %0d data, %0d idle and %0d abort results in %0d cycles from %0.3f ns, peak of %0d pages in use",
             window_data, window_idle, window_abort, window_cycles, promise, pages_peak);
    $display("FIGURE short_full_words %0d", window_data);
    $display("FIGURE short_full_idles %0d", window_idle);
    $display("FIGURE short_full_underruns %0d", window_abort);
    check_full_rate("short frames on full chains");
    finish_drained();
  endtask

  // SHORTEST FRAMES ON EVERY CHANNEL
  // Every channel runs 14 frames of 9 to 16 bytes at the reset class, all in one 4 KB page, so
  // every next record rides on its frame's data read. A 9-byte frame then gives 9 / 820 bytes a
  // cycle, above the 8 / 768 of a channel requested once in 768 cycles. Reads return after a fixed
  // 607 cycles unless +host_latency_cycles gives another. Every request from one calendar period
  // after the last channel's first word is judged for 6,144 cycles, or +judged_cycles, which ends
  // long before the first chain can end.
  //
  // On a block of 512 channels the frames run from 7 bytes, since 7 / 820 is above the 8 / 1,024
  // of a channel requested once in 1,024 cycles, and reads return after 760 cycles. Every read
  // of such a frame is a frame start.
  localparam int SHORTEST_JUDGED = 6144;

  task automatic run_shortest_frames(int shortest = 9, int latency_default = 607, int needed = 0);
    int list [$];
    int latency;
    int judged = SHORTEST_JUDGED;
    int pages_peak;
    real promise = 0.0;
    real limit;
    logic [39:0] head;

    if (needed > 0 && channels != needed) begin
      fail($sformatf("bench: the test needs a block of %0d channels, this one has %0d", needed, channels));
      finish_run();
    end
    if (!$value$plusargs("host_latency_cycles=%d", latency))
      latency = latency_default;
    void'($value$plusargs("judged_cycles=%d", judged));
    host_latency = real'(latency) * core_period;
    host_deadline = 1;
    for (int c = 0; c < channels; c++)
      list.push_back(c);
    calendar_round_robin(list, 2);
    calendar_on = 1;
    for (int c = 0; c < channels; c++) begin
      // 14 records of 32 bytes and the stop record fit below line 228
      head = region(c, 0) + 40'(16 * $urandom_range(0, 227));
      start_chain(c, head);
      for (int f = 0; f < 14; f++)
        add_frame(c, $urandom_range(shortest, 16));
      if (channel_supply(c, 0) < 8.0 / real'(calendar_length))
        fail($sformatf("bench: channel %0d supplies %0.4f bytes a cycle under the full-rate rule, below 8 / %0d", c,
                       channel_supply(c, 0), calendar_length));
      full_rate_from[c] = 0;
      full_rate_settle[c] = NOT_YET;
      setup(c, 0, head, 1, 0);
      cycles(8);
    end

    // Promise start
    limit = $realtime + 10000.0 * core_period;
    while (started_channels < channels) begin
      cycles(1);
      give_up_after(limit, $sformatf("every channel to send data (%0d of %0d did)", started_channels, channels));
    end
    foreach (list[i])
      if (full_rate_first[list[i]] > promise)
        promise = full_rate_first[list[i]];
    promise += real'(calendar_length) * core_period;
    foreach (list[i])
      full_rate_settle[list[i]] = promise - full_rate_first[list[i]];
    $display("shortest frames: latency %0d cycles, every request judged from %0.3f ns for %0d cycles", latency, promise, judged);
    while ($realtime < promise)
      cycles(1);

    window_start(judged);
    window_finish(pages_peak);
    calendar_on = 0;
    cycles(16);
    check_counters(0);
    $display("shortest frames: %0d data, %0d idle and %0d abort results in %0d cycles from %0.3f ns, peak of %0d pages in use",
             window_data, window_idle, window_abort, window_cycles, promise, pages_peak);
    check_full_rate("shortest frames");
  endtask

  // FOUR DEEP CHANNELS LEFT OUT OF THE CALENDAR
  // The host restarting a stopped channel gives up after this many SETUP_REJECT records. The
  // interface sets no bound on the time the refill takes to free the channel's pages, so this is
  // the test's own limit.
  localparam int RESTART_RETRIES = 64;

  task automatic run_stalled_channels();
    int deep [$];
    int list [$];
    int pages_peak;
    int running;
    int restarted;
    int reads_seen;
    int races = 0;
    int retries_before;
    int restart_retries;
    bit reached;
    logic [31:0] value;
    real limit;
    real window_from;
    real first_setup;

    host_latency = full_rate_latency();
    host_deadline = 1;
    reg_write(REG_CLASS0 + 1, 32'h0000_0220);   // depth 32, 128-byte chunks
    for (int i = 0; i < 4; i++)
      deep.push_back(spread(i, 4));
    for (int c = 0; c < channels; c++)
      list.push_back(c);
    calendar_round_robin(list, 2);
    calendar_on = 1;
    for (int c = 0; c < channels; c++) begin
      if (c inside {deep})
        setup(c, 1, chain_of_bytes(c, 8000, 64, 1518, 15), 1, 0);
      else
        setup(c, 0, chain_of_bytes(c, 600, 64, 1518, 15), 1, 0);
      cycles(8);
    end
    warm_up(channels, 6000);

    // The new calendar starts where the old one ends a round, so that no running channel is
    // requested again sooner than one round of the new calendar. The full-rate rule rests on the
    // class table, which leaves a depth-1 channel 686 cycles of fetch slack with evenly spaced
    // requests, and a change in mid-round brings the channels just served about 700 cycles forward.
    list.delete();
    for (int c = 0; c < channels; c++)
      if (!(c inside {deep}))
        list.push_back(c);
    @(posedge clk_core);
    #0.1;
    while (calendar_position != 0) begin
      @(posedge clk_core);
      #0.1;
    end
    calendar_round_robin(list, 2);
    calendar_on = 1;

    // Inside the window the host stops the deep channels. Three are requested at and after the
    // STOP, and the last is left with its frame open.
    window_start(2000);
    window_from = $realtime;
    reg_read(REG_DEEP_PAGES, value);
    if (value > DEEP_LIMIT_RESET)
      fail($sformatf("DEEP_PAGES reads %h with DEEP_LIMIT at %h", value, DEEP_LIMIT_RESET));
    $display("stalled channels: DEEP_PAGES %0d when the window opens", value);
    for (int i = 0; i < 3; i++) begin
      stop_with_race(deep[i], reached);
      races += reached;
    end
    if (races == 0)
      fail("no STOP was taken at the edge of a request for its channel");
    stop(deep[3]);
    for (int i = 0; i < 3; i++)
      request_once(deep[i]);

    // The stopped channels' pages come free without any slot request
    limit = $realtime + 4000.0;
    do begin
      cycles(64);
      reg_read(REG_DEEP_PAGES, value);
      give_up_after(limit, $sformatf("DEEP_PAGES to fall to 0 after STOP (%0d)", value));
    end while (value != 0);

    // The last deep channel starts again at its cut frame's record, on three frames of 1,518 bytes,
    // with one request in four. It is requested only once its new data has landed, and must still
    // close the frame that STOP left open. Such a channel supplies 1 byte a cycle, its share of the
    // calendar. It is newly backlogged, so the full-rate promise covers it from one calendar period
    // after its first word, and from then on every request must get data, at frame boundaries too.
    // A fetch decided just before the STOP still reaches AXI, so the host waits for the channel's
    // reads to end before it rewrites the records in place.
    restarted = deep[3];
    limit = $realtime + 3000.0;
    do begin
      reads_seen = stop_reads[restarted];
      while (channel_outstanding[restarted] != 0) begin
        cycles(8);
        give_up_after(limit, $sformatf("the reads of channel %0d to end after STOP", restarted));
      end
      cycles(100);
    end while (stop_reads[restarted] != reads_seen || channel_outstanding[restarted] != 0);

    // The refill frees the stopped channel's pages in its own time, so the SETUP may be rejected
    // and is then sent again.
    first_setup = $realtime;
    retries_before = setup_retries;
    setup(restarted, 1, restart_chain(restarted, 3, 1518), 1, 0, 1, 1);
    limit = $realtime + 4000.0;
    while (bursts[restarted].size() == 0 || bursts[restarted][$].frame != restart_first[restarted]) begin
      cycles(2);
      if (setup_retries - retries_before > RESTART_RETRIES) begin
        fail($sformatf("channel %0d: SETUP after STOP still rejected after %0d retries, %0.0f cycles after the first was sent",
                       restarted, setup_retries - retries_before, ($realtime - first_setup) / core_period));
        finish_run();
      end
      give_up_after(limit, "the restarted channel to fetch data");
    end
    restart_retries = setup_retries - retries_before;
    retry_open[restarted] = 0;
    if (setup_outstanding[restarted] != 0)
      fail($sformatf("channel %0d: SETUP accepted at %0.3f ns with %0d reads of its old chain outstanding", restarted,
                     restart_time[restarted], setup_outstanding[restarted]));
    $display("stalled channels: SETUP of channel %0d accepted %0.0f cycles after the first was sent, after %0d SETUP_REJECT",
             restarted, (restart_time[restarted] - first_setup) / core_period, restart_retries);
    while (!bursts[restarted][$].landed) begin
      cycles(8);
      give_up_after(limit, "data of the restarted channel");
    end
    cycles(50);
    full_rate_from[restarted] = restart_first[restarted];
    full_rate_settle[restarted] = real'(calendar_length) * core_period;
    boost_channel = restarted;

    window_finish(pages_peak);
    $display("FIGURE stalled_words %0d", window_data);
    $display("FIGURE stalled_idles %0d", window_idle);
    $display("stalled channels: %0d abort results, peak of %0d pages in use, %0d STOP races", window_abort, pages_peak, races);
    check_full_rate("stalled channels");

    // STOP while a data read of a running channel waits for ARREADY, then SETUP while it is
    // outstanding. Holding the read delays every read behind it, so this comes after the window.
    held_ar_channel = HOLD_ANY;
    limit = $realtime + 2000.0;
    while (!held_ar_waiting) begin
      cycles(1);
      give_up_after(limit, "a data read waiting for ARREADY");
    end
    running = held_ar_channel;
    stop(running);
    setup(running, 0, region(running, 5), 1, 1);
    while (doorbells.size() > 0)
      cycles(1);
    cycles(20);
    held_ar_channel = -1;
    if (setup_outstanding[running] == 0)
      fail($sformatf("channel %0d had no read outstanding when its SETUP after STOP was taken", running));

    limit = $realtime + 9000.0;
    while (slot_frame[restarted] < frame_count[restarted] || done_next[restarted] < frame_count[restarted]) begin
      cycles(16);
      give_up_after(limit, $sformatf("the restarted channel %0d to send its frames", restarted));
    end
    $display("stalled channels: window of %0d cycles from %0.3f ns, channel %0d set up again at %0.3f ns, first word at %0.3f ns",
             window_length, window_from, restarted, restart_time[restarted], full_rate_first[restarted]);
    boost_channel = -1;
    full_rate_from[restarted] = -1;
    full_rate_started[restarted] = 0;
    full_rate_settle[restarted] = 0.0;
    full_rate_first[restarted] = -1.0;

    // Pages of a dropped frame are freed by the refill without a request, in a time that is not
    // fixed, so DEEP_PAGES gets the same bound as after STOP.
    calendar_on = 0;
    limit = $realtime + 4000.0;
    do begin
      cycles(16);
      reg_read(REG_DEEP_PAGES, value);
    end while (value != 0 && $realtime < limit);
    if (value != 0)
      fail($sformatf("DEEP_PAGES reads %h with the deep channels stopped or parked, 4,000 ns after the calendar stopped", value));
    check_channels();
    check_counters(0);
  endtask

  // FOUR CHANNELS AT THE PER-CHANNEL LIMIT
  // Reads return after the latency given, in cycles, or after a latency drawn for each read
  // between the floor and it.
  // With a longer window each result of the window is judged as it comes, as at the limit.
  // The four channels lie in four refill groups of 32 unless +limit_groups=1 places them in one
  // group (288 to 291) or +limit_groups=2 in two (288, 289, 320, 321). Packing them loads the
  // refill rule of one urgent pick per group every 5 cycles, while the full-rate promise holds for
  // any four channels.
  task automatic run_limit(int latency = 800, int floor = -1, int window = 2000);
    int list [$];
    int groups = 4;
    real limit;

    host_latency = real'(latency) * core_period;
    host_latency_floor = floor < 0 ? -1.0 : real'(floor) * core_period;
    host_deadline = 1;
    link_gaps = 1;
    reg_write(REG_CLASS0 + 1, 32'h0000_0214);

    // Channel placement
    void'($value$plusargs("limit_groups=%d", groups));
    case (groups)
      1: list = '{288, 289, 290, 291};
      2: list = '{288, 289, 320, 321};
      4: list = '{spread(0, 4), spread(1, 4), spread(2, 4), channels - 1};
      default: begin
        fail($sformatf("limit_groups=%0d, expected 1, 2 or 4", groups));
        finish_run();
      end
    endcase
    foreach (list[i])
      if (list[i] >= channels) begin
        fail($sformatf("limit_groups=%0d needs channel %0d of %0d", groups, list[i], channels));
        finish_run();
      end
    $display("limit: channels %0d %0d %0d %0d in %0d refill groups", list[0], list[1], list[2], list[3], groups);

    calendar_round_robin(list, 2);
    calendar_on = 1;
    foreach (list[i])
      setup(list[i], 1, build_chain(list[i], 24, 1518, 1518, 10), 1, 0);

    limit = $realtime + 8000.0 * core_period;
    while (started_channels < list.size()) begin
      cycles(64);
      give_up_after(limit, "the four channels to send data");
    end
    // The first frame boundary, about 1,520 cycles after the start, comes before the channels
    // reach their depth, so the window starts after it.
    cycles(2000);
    window_rounds = window / (2 * list.size());
    window_request = 1;
    if (window > 2000) begin
      while (!window_open)
        cycles(1);
      foreach (list[i])
        full_rate_from[list[i]] = slot_frame[list[i]];
    end
    while (!window_done)
      cycles(16);
    finish_link_gaps();

    calendar_on = 0;
    cycles(16);
    check_counters(0);
    $display("FIGURE limit_words %0d", window_data);
    $display("FIGURE limit_cycles %0d", window_cycles);
    $display("FIGURE limit_underruns %0d", window_abort);
    $display("FIGURE limit_idles %0d", window_idle);
    $display("limit: %0d of %0d idle results between frames with link records between them", window_idle_linked, window_idle);
    $display("limit: host latency %0.0f cycles, slowest read answered after %0.0f cycles", host_latency / core_period,
             host_delay_worst / core_period);
    check_full_rate("limit");
  endtask

  // FOUR GIVEN CHANNELS AT THE LIMIT FROM THEIR FIRST FRAME
  // The four channels run frames of 1,640 to 2,048 bytes with a link record before every tenth
  // frame, set up one every 8 cycles while the framer already requests them in turn. Reads return
  // after the latency given, in cycles, or after one drawn for each read between the floor and
  // it. Every request from one calendar period after the last channel's first word is judged,
  // the channels' first frames included, for a window of the length given.
  //
  // A late channel is set up under load, 2,000 cycles after the other three have sent their first
  // words, and the latencies around its first frame are placed at the ends of their range. Reads
  // take the floor from 400 cycles before its SETUP, so that nothing older holds back its first
  // read. That read returns after the floor and the second after the full latency, as does every
  // read in the 600 cycles after the second, so that the host starts no read early in between.
  // The two reads of the frame thus return about 500 cycles apart, and the late channel is the
  // last to send its first word, so the promise covers its first frame.
  function automatic logic [39:0] chain_linked_every(int channel, int frames, int minimum, int maximum, int spacing);
    // A head at most 239 lines into its 4 KB page keeps the first two reads whole
    logic [39:0] head = region(channel, 0) + 40'(16 * $urandom_range(0, 239));
    start_chain(channel, head);
    for (int f = 0; f < frames; f++) begin
      if (f > 0 && f % spacing == 0)
        add_link(channel, ((f / spacing) % 2 ? far_region(channel, f / spacing) : region(channel, f / spacing))
                          + 40'(16 * $urandom_range(0, 239)));
      add_frame(channel, $urandom_range(minimum, maximum));
    end
    return head;
  endfunction

  // LAST ROWS OF ONE WORD
  // Lengths of 1,665 to 1,672, 1,793 to 1,800 or 1,921 to 1,928 bytes leave a last row of one
  // word. Every such frame takes 16 n + 1 requests, so four channels on the same lengths keep the
  // distance between their frame ends from frame to frame.
  function automatic int one_word_row_length();
    return 128 * $urandom_range(13, 15) + $urandom_range(1, 8);
  endfunction

  // Frame f has the same length on every channel. No link record, since it would move the phase.
  task automatic chains_of_one_word_rows(int list [$], int first, int frames, ref int lengths [$]);
    while (lengths.size() < frames)
      lengths.push_back(one_word_row_length());
    foreach (list[i])
      for (int f = first; f < frames; f++)
        add_frame(list[i], lengths[f]);
  endtask

  // Frame 3 of each channel is shortened by the requests that its first word came after the first
  // channel's, plus 0 to spread requests drawn for the seed, so that from then on the four
  // channels end their frames in the same request or a few apart. The stop record behind frame 2
  // is rewritten by add_frame, so it must not have been read yet.
  task automatic align_one_word_rows(int list [$], int frames, int spread, ref int lengths [$]);
    string shifts = "";
    lengths.push_back(128 * $urandom_range(14, 15) + $urandom_range(1, 8));
    foreach (list[i]) begin
      int shift = int'($floor((full_rate_first[list[i]] - full_rate_first[list[0]]) / (8.0 * core_period)));
      if (i > 0)
        shift += $urandom_range(0, spread);
      if (header_reads.exists(longint'(chain_tail[list[i]][39:4])))
        fail($sformatf("bench: channel %0d had read the stop record behind frame 2 before frame 3 was added", list[i]));
      add_frame(list[i], lengths[3] - 8 * (shift % 16));
      shifts = {shifts, $sformatf(" %0d", shift % 16)};
    end
    chains_of_one_word_rows(list, 4, frames, lengths);
    $display("limit from the first frame: frame 3 shortened by%s requests, frames of one-word last rows on lengths %0d %0d %0d ...",
             shifts, lengths[4], lengths[5], lengths[6]);
  endtask

  function automatic int channels_started(int list [$]);
    int count = 0;
    foreach (list[i])
      count += slot_started[list[i]];
    return count;
  endfunction

  task automatic run_limit_from_start(int list [$], int latency, int floor, int length, int late = -1, bit one_word_rows = 0,
                                      int align_spread = 2, bit figures = 1);
    logic [39:0] heads [$];
    real supply = 0.0;
    real promise = 0.0;
    real late_setup = -1.0;
    real limit;
    int frames = length / 1640 + 8;
    int pages_peak;
    int lengths [$];
    int spread = align_spread;
    longint unsigned first_line;

    host_latency = real'(latency) * core_period;
    host_latency_floor = floor < 0 ? -1.0 : real'(floor) * core_period;
    host_deadline = 1;
    link_gaps = 1;
    reg_write(REG_CLASS0 + 1, 32'h0000_0214);
    reg_write(REG_DEEP_LIMIT, 32'd76);
    foreach (list[i])
      if (list[i] >= channels) begin
        fail($sformatf("bench: channel %0d of a block of %0d channels", list[i], channels));
        finish_run();
      end

    // Chains
    if (one_word_rows) begin
      foreach (list[i]) begin
        heads.push_back(region(list[i], 0) + 40'(16 * $urandom_range(0, 239)));
        start_chain(list[i], heads[i]);
      end
      chains_of_one_word_rows(list, 0, 3, lengths);
    end else begin
      foreach (list[i])
        heads.push_back(chain_linked_every(list[i], frames, 1640, 2048, 10));
    end
    foreach (list[i])
      supply += channel_supply(list[i], 0);
    if (supply < 4.0)
      fail($sformatf("bench: the four chains supply %0.2f bytes a cycle under the full-rate rule, below 4", supply));
    if (late >= 0) begin
      first_line = longint'(frame_address[late][0][39:4]) + 1;
      host_line_latency[first_line] = real'(floor) * core_period;
      host_line_latency[first_line + 8] = real'(latency) * core_period;
      host_line_hold[first_line + 8] = 600.0 * core_period;
    end

    calendar_round_robin(list, 2);
    calendar_on = 1;
    foreach (list[i]) begin
      full_rate_from[list[i]] = 0;
      full_rate_settle[list[i]] = NOT_YET;
      if (list[i] != late) begin
        setup(list[i], 1, heads[i], 1, 0);
        cycles(8);
      end
    end

    // Late channel
    if (late >= 0) begin
      limit = $realtime + 8000.0 * core_period;
      while (channels_started(list) < list.size() - 1) begin
        cycles(1);
        give_up_after(limit, "the three channels to send data");
      end
      cycles(2000);
      host_held_latency = real'(floor) * core_period;
      host_held_until = 1.0e12;
      cycles(400);
      late_setup = $realtime;
      foreach (list[i])
        if (list[i] == late)
          setup(late, 1, heads[i], 1, 0);
    end

    // Promise start
    limit = $realtime + 8000.0 * core_period;
    while (channels_started(list) < list.size()) begin
      cycles(1);
      give_up_after(limit, "the four channels to send data");
    end
    foreach (list[i])
      if (full_rate_first[list[i]] > promise)
        promise = full_rate_first[list[i]];
    promise += real'(calendar_length) * core_period;
    foreach (list[i])
      full_rate_settle[list[i]] = promise - full_rate_first[list[i]];
    if (one_word_rows) begin
      void'($value$plusargs("align_spread=%d", spread));
      align_one_word_rows(list, frames, spread, lengths);
      foreach (list[i])
        if (channel_supply(list[i], 0) < 1.0)
          fail($sformatf("bench: channel %0d supplies %0.2f bytes a cycle under the full-rate rule, below 1", list[i],
                         channel_supply(list[i], 0)));
    end
    $display("limit from the first frame: channels %0d %0d %0d %0d, first words at %0.3f %0.3f %0.3f %0.3f ns, every request judged from %0.3f ns",
             list[0], list[1], list[2], list[3], full_rate_first[list[0]], full_rate_first[list[1]], full_rate_first[list[2]],
             full_rate_first[list[3]], promise);
    if (late >= 0)
      $display("limit from the first frame: channel %0d set up at %0.3f ns, the first read of its first frame (%0d bytes) landed at %0.3f ns, the reads of that frame planned at %0d and %0d cycles",
               late, late_setup, frame_length[late][0], word_landed(late, 0, 0), floor, latency);
    while ($realtime < promise)
      cycles(1);

    window_start(length);
    window_finish(pages_peak);
    finish_link_gaps();
    calendar_on = 0;
    cycles(16);
    check_counters(0);
    host_line_latency.delete();
    host_line_hold.delete();
    host_held_until = -1.0;
    $display("limit from the first frame: %0d data, %0d idle (%0d behind link records) and %0d abort results in %0d cycles, peak of %0d pages in use",
             window_data, window_idle, window_idle_linked, window_abort, window_cycles, pages_peak);
    if (floor < 0)
      $display("limit from the first frame: host latency %0d cycles, slowest read answered after %0.0f cycles", latency,
               host_delay_worst / core_period);
    else
      $display("limit from the first frame: host latency drawn from %0d to %0d cycles, slowest read answered after %0.0f cycles",
               floor, latency, host_delay_worst / core_period);
    if (figures) begin
      $display("FIGURE limit_start_words %0d", window_data);
      $display("FIGURE limit_start_idles %0d", window_idle);
      $display("FIGURE limit_start_underruns %0d", window_abort);
    end
    check_full_rate("limit from the first frame");
  endtask

  // FOUR CHANNELS AT THE LIMIT ON SHORT FRAMES
  // Frames of 297 to 400 bytes end in a row of two words, and reads return after 100 cycles, so
  // each channel reaches a frame end about every 350 cycles. Every copy of these channels is
  // urgent and must meet the loop bound, so no request may find its word missing once that word
  // has landed 160 cycles or more before.
  task automatic limit_short_frames(int previous [$], int list [$]);
    int first [MAX_CHANNELS];
    int pages_peak;
    real limit;

    foreach (previous[i])
      stop(previous[i]);
    calendar_on = 0;
    limit = $realtime + 4000.0;
    while (doorbells.size() > 0 || host_outstanding != 0) begin
      cycles(16);
      give_up_after(limit, "the reads of the stopped channels to end");
    end
    cycles(200);

    host_latency = 100.0 * core_period;
    host_latency_floor = -1.0;
    calendar_round_robin(list, 2);
    calendar_on = 1;
    foreach (list[i]) begin
      first[list[i]] = frame_count[list[i]];
      start_chain(list[i], region(list[i], 14));
      for (int f = 0; f < 12; f++)
        add_frame(list[i], 16 * $urandom_range(18, 24) + $urandom_range(9, 16));
      setup(list[i], 1, frame_address[list[i]][first[list[i]]], 1, 0);
    end
    limit = $realtime + 2000.0 * core_period;
    foreach (list[i])
      while (slot_frame[list[i]] == first[list[i]] && !slot_open[list[i]]) begin
        cycles(16);
        give_up_after(limit, $sformatf("channel %0d at the limit to send data", list[i]));
      end
    cycles(64);

    host_delay_worst = 0.0;
    staged_bound = 160.0 * core_period;
    window_start(3000);
    window_finish(pages_peak);
    staged_bound = -1.0;
    $display("limit on short frames, channels %0d %0d %0d %0d: %0d data, %0d idle and %0d abort results in %0d cycles, frames %0d %0d %0d %0d reached",
             list[0], list[1], list[2], list[3], window_data, window_idle, window_abort, window_cycles,
             slot_frame[list[0]] - first[list[0]], slot_frame[list[1]] - first[list[1]], slot_frame[list[2]] - first[list[2]],
             slot_frame[list[3]] - first[list[3]]);
    if (host_delay_worst > 800.0 * core_period)
      fail($sformatf("bench: limit on short frames: a read was answered after %0.1f ns", host_delay_worst));
    calendar_on = 0;
  endtask

  // A CHANNEL AT THE LIMIT BESIDE DISCARDED PAGES
  // Channel 292 runs alone at the per-channel limit. In each wave one unrequested channel in every
  // group of 32 fetches six pages, and the sixteen are then stopped together. The refill releases
  // their pages with plain operations, more of them than it can pick, so every group has an
  // eligible channel for a while. The copies of channel 292 are urgent and must come first, so no
  // request may find its word missing once that word has landed 160 cycles or more before.
  // Its frames of 332 bytes end in a row of two words, so that frame ends, whose copies have the
  // tightest bound, come every 332 cycles here and beside the once-urgent channels after it.
  localparam int DISCARD_FRAME = 332;

  task automatic limit_beside_discards(int previous [$], int channel, int waves);
    int held [$];
    int first;
    int words;
    int idles;
    int aborts;
    logic [31:0] value;
    real limit;

    foreach (previous[i])
      stop(previous[i]);
    calendar_on = 0;
    limit = $realtime + 4000.0;
    while (doorbells.size() > 0 || host_outstanding != 0) begin
      cycles(16);
      give_up_after(limit, "the reads of the stopped channels to end");
    end
    cycles(200);

    host_latency = 100.0 * core_period;
    host_latency_floor = -1.0;
    reg_write(REG_CLASS0 + 2, 32'h0000_0206);   // depth 6, 128-byte chunks
    reg_write(REG_DEEP_LIMIT, 32'd127);
    setup(channel, 1, restart_chain(channel, 14 + 14 * waves, DISCARD_FRAME), 1, 0, 0, 1);
    first = restart_first[channel];
    calendar_round_robin('{channel}, 8);
    calendar_on = 1;
    limit = $realtime + 2000.0 * core_period;
    while (slot_frame[channel] == first && !slot_open[channel]) begin
      cycles(16);
      give_up_after(limit, $sformatf("channel %0d at the limit to send data", channel));
    end
    cycles(400);

    staged_bound = 160.0 * core_period;
    words = channel_words[channel];
    idles = channel_idles[channel];
    aborts = channel_aborts[channel];
    for (int wave = 0; wave < waves; wave++) begin
      held.delete();
      for (int group = 0; group < channels / 32; group++)
        held.push_back(32 * group + 7 + 18 * wave);
      foreach (held[i]) begin
        start_chain(held[i], region(held[i], 0));
        add_frame(held[i], 2000);
        setup(held[i], 2, frame_address[held[i]][0], 1, 0);
      end
      limit = $realtime + 3000.0 * core_period;
      foreach (held[i])
        while (bursts[held[i]].size() < 6 || channel_outstanding[held[i]] != 0) begin
          cycles(8);
          give_up_after(limit, $sformatf("channel %0d to fetch six pages", held[i]));
        end
      cycles(20);
      foreach (held[i])
        stop(held[i]);
      limit = $realtime + 3000.0 * core_period;
      do begin
        cycles(32);
        reg_read(REG_DEEP_PAGES, value);
        give_up_after(limit, $sformatf("DEEP_PAGES to fall to %0d after STOP (%0d)", depth_of(channel) - 1, value));
      end while (value > 32'(depth_of(channel) - 1));
    end
    staged_bound = -1.0;
    $display("limit beside discarded pages, channel %0d: %0d data, %0d idle and %0d abort results during %0d waves",
             channel, channel_words[channel] - words, channel_idles[channel] - idles, channel_aborts[channel] - aborts, waves);
    reg_write(REG_DEEP_LIMIT, DEEP_LIMIT_RESET);
  endtask

  // A CHANNEL AT THE LIMIT BESIDE ONCE-URGENT CHANNELS OF ITS GROUP
  // The channel keeps running at the limit. The unused channels of its group of 32 are each
  // requested at the limit for five slots, which makes them urgent, and then once in about 75
  // cycles. Their next admission must clear the flag, or an urgent grant of the group loads them
  // beside the channel at the limit and each pick leaves the group out of the urgent summary
  // until it has passed S1. Every request whose word landed 160 cycles or more before must get it.
  task automatic limit_beside_urgent_once(int channel, int rounds);
    int group [$];
    int words;
    int idles;
    int aborts;
    int slot;
    real limit;

    for (int c = 32 * (channel / 32); c < 32 * (channel / 32) + 32; c++)
      if (c != channel && !channel_active[c])
        group.push_back(c);
    reg_write(REG_CLASS0 + 3, 32'h0000_0202);   // depth 2, 128-byte chunks
    foreach (group[i]) begin
      start_chain(group[i], region(group[i], 0));
      add_frame(group[i], 800);
      setup(group[i], 3, frame_address[group[i]][0], 1, 0);
    end
    limit = $realtime + 3000.0 * core_period;
    foreach (group[i])
      while (bursts[group[i]].size() < 2 || channel_outstanding[group[i]] != 0) begin
        cycles(8);
        give_up_after(limit, $sformatf("channel %0d to fetch two pages", group[i]));
      end

    staged_bound = 160.0 * core_period;
    words = channel_words[channel];
    idles = channel_idles[channel];
    aborts = channel_aborts[channel];

    // Five requests eight cycles apart, three channels at a time
    for (int first = 0; first < group.size(); first += 3) begin
      @(posedge clk_core);
      #0.1;
      while (calendar_position != 0) begin
        @(posedge clk_core);
        #0.1;
      end
      calendar_clear(8);
      calendar_valid[0] = 1;
      calendar_channel[0] = channel;
      for (int i = 0; i < 3 && first + i < group.size(); i++) begin
        calendar_valid[2 + 2 * i] = 1;
        calendar_channel[2 + 2 * i] = group[first + i];
      end
      calendar_on = 1;
      cycles(40);
    end

    // The channel in every fourth slot, the others of the group in turn in the slots between
    @(posedge clk_core);
    #0.1;
    while (calendar_position != 0) begin
      @(posedge clk_core);
      #0.1;
    end
    calendar_clear(8 * group.size());
    slot = 0;
    for (int p = 0; p < 8 * group.size(); p += 2) begin
      calendar_valid[p] = 1;
      if (p % 8 == 0) begin
        calendar_channel[p] = channel;
      end else begin
        calendar_channel[p] = group[slot % group.size()];
        slot++;
      end
    end
    calendar_on = 1;
    cycles(rounds * 8 * group.size());

    staged_bound = -1.0;
    $display("limit beside once-urgent channels, channel %0d and %0d others of its group: %0d data, %0d idle and %0d abort results in %0d rounds",
             channel, group.size(), channel_words[channel] - words, channel_idles[channel] - idles, channel_aborts[channel] - aborts,
             rounds);

    foreach (group[i])
      stop(group[i]);
    stop(channel);
    calendar_on = 0;
  endtask

  // FOUR CHANNELS JUST BELOW THE PER-CHANNEL LIMIT
  // Four fresh channels run on the chains, class and host latency of the first limit window and
  // are requested in turn. Each request follows the same channel's previous one by a gap between
  // 8 and 12 cycles, and requests stay at least two cycles apart. Every request is legal, so from
  // each channel's first word in the window every request must get data, except idle results
  // behind link records. The run goes on to the window's end after a failure, and the gaps before
  // requests without data are counted.
  task automatic limit_drawn_gaps(int list [$], int length);
    int recent [$] = '{2, 2, 2};
    int previous [MAX_CHANNELS];
    int gaps_all [13];
    int gaps_missed [13];
    int due [$];
    int due_channel [$];
    int due_gap [$];
    int due_words [$];
    int turn = 0;
    int target = 10;
    int next_request = 0;
    int opened = -1;
    int cycle = 0;
    bit requesting = 1;
    int stop_after = error_stop;
    int step;
    int channel;
    real limit;

    foreach (previous[i])
      previous[i] = -1;
    for (int g = 0; g < 13; g++) begin
      gaps_all[g] = 0;
      gaps_missed[g] = 0;
    end
    limit = $realtime + 4000.0;
    while (doorbells.size() > 0 || host_outstanding != 0) begin
      cycles(16);
      give_up_after(limit, "the reads of the stopped channels to end");
    end
    cycles(200);

    host_latency = real'(RULE_LATENCY) * core_period;
    host_latency_floor = -1.0;
    host_delay_worst = 0.0;
    error_stop = 0;
    reg_write(REG_CLASS0 + 1, 32'h0000_0214);
    foreach (list[i])
      setup(list[i], 1, build_chain(list[i], 24, 1518, 1518, 10), 1, 0);
    calendar_clear(1);
    calendar_on = 1;

    // The framer takes the one calendar entry at the next edge, so each cycle here sets it or
    // clears it. Requests go on past the window while a gap behind link records is still open.
    forever begin
      @(posedge clk_core);
      #0.1;
      calendar_valid[0] = 0;

      // Results of requests made 7 cycles before have been judged
      while (due.size() > 0 && due[0] <= cycle) begin
        void'(due.pop_front());
        channel = due_channel.pop_front();
        step = due_gap.pop_front();
        if (channel_words[channel] == due_words.pop_front() && step >= 0)
          gaps_missed[step]++;
      end

      // Window from 2,000 cycles after all four have sent data, as in the first limit window
      if (opened < 0 && slot_started[list[0]] && slot_started[list[1]] && slot_started[list[2]] && slot_started[list[3]])
        opened = cycle + 2000;
      if (opened < 0 && cycle > 8000) begin
        fail("limit at drawn gaps: the four channels did not all send data within 8,000 cycles");
        finish_run();
      end
      if (cycle == opened) begin
        window_rounds = 0;
        window_length = length;
        window_request = 1;
        foreach (list[i])
          full_rate_from[list[i]] = slot_frame[list[i]];
      end
      if (requesting && opened >= 0 && cycle >= opened + length && !link_gap_waiting())
        requesting = 0;
      if (!requesting && due.size() == 0)
        break;

      if (requesting && cycle == next_request) begin
        channel = list[turn % list.size()];
        calendar_valid[0] = 1;
        calendar_channel[0] = channel;
        step = -1;
        if (opened >= 0 && previous[channel] >= opened) begin
          step = cycle - previous[channel];
          gaps_all[step]++;
        end
        previous[channel] = cycle;
        due.push_back(cycle + 9);
        due_channel.push_back(channel);
        due_gap.push_back(step);
        due_words.push_back(channel_words[channel]);
        turn++;

        // A channel's gap is the sum of the last four steps, so a gap below the one before needs a
        // step above 2 four requests back. A target drawn anew at one request in ten lets the gaps
        // follow it and spreads them about evenly over 8 to 12 cycles.
        if ($urandom_range(0, 9) == 0)
          target = $urandom_range(8, 12);
        step = target - recent[0] - recent[1] - recent[2];
        if (step < 2)
          step = 2;
        void'(recent.pop_front());
        recent.push_back(step);
        next_request = cycle + step;
      end
      cycle++;
    end
    calendar_on = 0;
    error_stop = stop_after;
    finish_link_gaps();
    cycles(16);
    check_counters(0);

    $display("limit at drawn gaps, channels %0d %0d %0d %0d: %0d data, %0d idle (%0d behind link records) and %0d abort results in %0d cycles",
             list[0], list[1], list[2], list[3], window_data, window_idle, window_idle_linked, window_abort, window_cycles);
    $display("limit at drawn gaps: requests by gap from 8 to 12 cycles %0d %0d %0d %0d %0d, of them without data %0d %0d %0d %0d %0d",
             gaps_all[8], gaps_all[9], gaps_all[10], gaps_all[11], gaps_all[12],
             gaps_missed[8], gaps_missed[9], gaps_missed[10], gaps_missed[11], gaps_missed[12]);
    $display("limit at drawn gaps: slowest read answered after %0.0f cycles", host_delay_worst / core_period);
    check_full_rate("limit at drawn gaps");
  endtask

  // A LATE CHANNEL'S FIRST FRAME
  // The case of limit_first_frame with a short window: channel 277 is set up under load, its
  // first read returns early and its second after the full latency, and its first frame must
  // not underrun once its first word has been sent.
  task automatic limit_late_channel(int previous [$]);
    real limit;

    foreach (previous[i])
      stop(previous[i]);
    calendar_on = 0;
    limit = $realtime + 4000.0;
    while (doorbells.size() > 0 || host_outstanding != 0) begin
      cycles(16);
      give_up_after(limit, "the reads of the stopped channels to end");
    end
    cycles(200);
    host_delay_worst = 0.0;
    run_limit_from_start('{6, 277, 82, 152}, 760, 240, 1000, 277);
  endtask

  // FRAME STARTS BEHIND LINK RECORDS
  // Four channels at the per-channel limit run frames of 1,640 to 2,048 bytes with two link records
  // in a row before frame 4 and every tenth frame after it, so that each channel can run dry before
  // such a frame. Every request from one calendar period after the last channel's first word is
  // judged. Idle results before a frame behind the two records are allowed for 1,640 cycles after
  // the last word before it, and from its sop word on every request must get data. The run ends
  // once every channel has finished the last such frame with three frames still behind it, so
  // that no chain runs out while requests are judged.
  //
  // Reads take a latency drawn from the floor to the latency given. Around each frame behind the
  // records the latencies are placed at the ends of that range, unless +drawn_only is given. The
  // reads of the last 16 units of the frame before, the second link record, the frame's own record
  // and its second data read take the full latency, as does every read in the 600 cycles after
  // each of them, and its first data read takes the floor. The channel has then sent the frame
  // before by the time the first read lands, and the second read lands about 500 cycles later.
  localparam int LINK_PAIR_SPACING = 10;
  int link_pair_first = 4;

  function automatic string landed_at(real time_ns);
    if (time_ns < 0.0)
      return "had not landed";
    return $sformatf("landed at %0.3f ns", time_ns);
  endfunction

  function automatic void hold_latency(longint unsigned line, real latency);
    host_line_latency[line] = latency;
    host_line_hold[line] = 600.0 * core_period;
  endfunction

  function automatic logic [39:0] chain_link_pairs(int channel, int frames, int minimum, int maximum, real floor, real latency);
    // Heads at most 239 lines into their 4 KB page keep the first two reads of a frame whole
    logic [39:0] head = region(channel, 0) + 40'(16 * $urandom_range(0, 239));
    logic [39:0] second;
    longint unsigned line;
    int units;
    int part = 1;
    start_chain(channel, head);
    for (int f = 0; f < frames; f++) begin
      if (f >= link_pair_first && (f - link_pair_first) % LINK_PAIR_SPACING == 0) begin
        second = far_region(channel, part) + 40'(16 * $urandom_range(0, 255));
        add_link(channel, second);
        add_link(channel, region(channel, part) + 40'(16 * $urandom_range(0, 239)));
        part++;
        if (floor >= 0.0) begin
          line = longint'(frame_address[channel][f - 1][39:4]) + 1;
          units = (frame_length[channel][f - 1] + 15) / 16;
          for (int l = units - 16; l < units; l++)
            hold_latency(line + longint'(l), latency);
          hold_latency(longint'(second[39:4]), latency);
          line = longint'(chain_tail[channel][39:4]);
          hold_latency(line, latency);
          host_line_latency[line + 1] = floor;
          hold_latency(line + 9, latency);
        end
      end
      add_frame(channel, $urandom_range(minimum, maximum));
    end
    return head;
  endfunction

  task automatic run_link_dry_start(int list [$], int latency, int floor, int frames);
    logic [39:0] heads [$];
    real supply = 0.0;
    real promise = 0.0;
    real limit;
    real steer = $test$plusargs("drawn_only") ? -1.0 : real'(floor) * core_period;
    int last_pair;
    int pairs;
    int behind;
    real first_landed [4][8];
    real second_landed [4][8];

    void'($value$plusargs("first_pair=%d", link_pair_first));
    pairs = (frames - 4 - link_pair_first) / LINK_PAIR_SPACING + 1;
    if (pairs > 8)
      pairs = 8;
    last_pair = link_pair_first + LINK_PAIR_SPACING * (pairs - 1);
    host_latency = real'(latency) * core_period;
    host_latency_floor = real'(floor) * core_period;
    host_deadline = 1;
    link_gaps = 1;
    error_stop = 0;
    reg_write(REG_CLASS0 + 1, 32'h0000_0214);
    reg_write(REG_DEEP_LIMIT, 32'd76);
    foreach (list[i])
      if (list[i] >= channels) begin
        fail($sformatf("bench: channel %0d of a block of %0d channels", list[i], channels));
        finish_run();
      end
    foreach (list[i])
      heads.push_back(chain_link_pairs(list[i], frames, 1640, 2048, steer, host_latency));
    foreach (list[i])
      supply += channel_supply(list[i], 0);
    if (supply < 4.0)
      fail($sformatf("bench: the four chains supply %0.2f bytes a cycle under the full-rate rule, below 4", supply));

    // The framer requests the four before their SETUP
    calendar_round_robin(list, 2);
    calendar_on = 1;
    foreach (list[i]) begin
      full_rate_from[list[i]] = 0;
      full_rate_settle[list[i]] = NOT_YET;
      setup(list[i], 1, heads[i], 1, 0);
      cycles(8);
    end

    // Promise start
    limit = $realtime + 8000.0 * core_period;
    while (channels_started(list) < list.size()) begin
      cycles(1);
      give_up_after(limit, "the four channels to send data");
    end
    foreach (list[i])
      if (full_rate_first[list[i]] > promise)
        promise = full_rate_first[list[i]];
    promise += real'(calendar_length) * core_period;
    foreach (list[i])
      full_rate_settle[list[i]] = promise - full_rate_first[list[i]];
    $display("link dry start: channels %0d %0d %0d %0d, two link records before frames %0d to %0d in steps of %0d, every request judged from %0.3f ns",
             list[0], list[1], list[2], list[3], link_pair_first, last_pair, LINK_PAIR_SPACING, promise);
    while ($realtime < promise)
      cycles(1);

    // Every channel gets past the frame behind the last pair of link records
    window_rounds = 0;
    window_length = 1000000;
    window_request = 1;
    foreach (first_landed[i, p]) begin
      first_landed[i][p] = -1.0;
      second_landed[i][p] = -1.0;
    end
    limit = $realtime + real'(2500 * (frames + 2)) * core_period;
    do begin
      cycles(64);
      behind = 0;
      foreach (list[i]) begin
        if (slot_frame[list[i]] <= last_pair)
          behind++;

        // Landings of the frames behind the records, kept before the frame is retired
        for (int p = 0; p < pairs; p++) begin
          if (first_landed[i][p] < 0.0)
            first_landed[i][p] = word_landed(list[i], link_pair_first + LINK_PAIR_SPACING * p, 0);
          if (second_landed[i][p] < 0.0)
            second_landed[i][p] = word_landed(list[i], link_pair_first + LINK_PAIR_SPACING * p, 16);
        end
      end
      give_up_after(limit, $sformatf("the four channels to finish frame %0d (%0d have not)", last_pair, behind));
    end while (behind > 0);
    finish_link_gaps();
    window_request = 0;
    calendar_on = 0;
    cycles(16);
    window_open = 0;
    check_counters(0);
    host_line_latency.delete();
    host_line_hold.delete();
    host_held_until = -1.0;

    // Frames behind the link records
    foreach (list[i])
      for (int p = 0; p < pairs; p++) begin
        int channel = list[i];
        int f = link_pair_first + LINK_PAIR_SPACING * p;
        int word = frame_abort_word[channel][f];
        string outcome = "not sent";
        if (frame_outcome[channel][f] == DELIVERED)
          outcome = "sent whole";
        else if (frame_outcome[channel][f] == ABORTED)
          outcome = $sformatf("abort at word %0d", word);
        $display("link dry start: channel %0d frame %0d (%0d bytes), %0d link records before it: %s, word 0 %s, word 16 %s",
                 channel, f, frame_length[channel][f], frame_links[channel][f], outcome, landed_at(first_landed[i][p]),
                 landed_at(second_landed[i][p]));
        if (frame_outcome[channel][f] == ABORTED)
          fail($sformatf("channel %0d: abort at word %0d of frame %0d behind two link records, where the full-rate rule of the interface asks for data on every request from the sop word on (word 0 %s, word 16 %s)",
                         channel, word, f, landed_at(first_landed[i][p]), landed_at(second_landed[i][p])));
      end

    $display("link dry start: %0d data, %0d idle (%0d behind link records) and %0d abort results in %0d cycles from %0.3f ns",
             window_data, window_idle, window_idle_linked, window_abort, window_cycles, promise);
    if (steer < 0.0)
      $display("link dry start: host latency drawn from %0d to %0d cycles, slowest read answered after %0.0f cycles", floor,
               latency, host_delay_worst / core_period);
    else
      $display("link dry start: host latency drawn from %0d to %0d cycles and placed at the ends around the frames behind link records, slowest read answered after %0.0f cycles",
               floor, latency, host_delay_worst / core_period);
    check_full_rate("link dry start");
  endtask

  // FRAME STARTS WITH NO READ IN FLIGHT
  // Sixteen channels at CLASS0 0x0000_0210 (depth 16, 128-byte chunks) share a DEEP_LIMIT of 14,
  // so the second read of a frame often waits for a page. Each chain holds 8 frames of 300 to
  // 2,000 bytes with a link record after every frame. The channels are requested in turn every 15
  // cycles, and reads return after a fixed 643 ns. The setting is outside the class table, so no
  // full-rate promise is judged, and underruns may come.
  //
  // A frame start is held only while a later read of its channel is in flight, so a frame whose
  // first read lands with no other read of the channel outstanding must not be held. Once that
  // read has landed and the frame before has been sent, every request of the channel must get
  // data. A read presented up to 100 cycles after the landing counts as in flight, because the
  // engine may have decided it before it took the landing. A frame after an aborted one is not
  // judged. The run ends at 100 us, or +run_ns.
  localparam int START_CHANNELS = 16;
  localparam int START_FRAMES = 8;
  localparam int START_QUIET_CYCLES = 100;
  localparam int START_STAGED_CYCLES = 200;   // from the landing to the sop row in the segment

  task automatic run_start_no_read();
    int list [$];
    logic [39:0] heads [$];
    real first_landed [START_CHANNELS][START_FRAMES];
    bit quiet [START_CHANNELS][START_FRAMES];
    bit named [START_CHANNELS][START_FRAMES];
    int watched [START_CHANNELS];
    int seen [MAX_CHANNELS];
    int quiet_frames = 0;
    int held_frames = 0;
    int aborts_before;
    real run_ns = 100000.0;
    real landed;
    real request_time;
    logic [39:0] head;

    void'($value$plusargs("run_ns=%f", run_ns));
    host_latency = 643.0;
    host_deadline = 1;
    reg_write(REG_CLASS0, 32'h0000_0210);
    reg_write(REG_DEEP_LIMIT, 32'd14);

    // Chains
    for (int i = 0; i < START_CHANNELS; i++) begin
      int channel = spread(i, START_CHANNELS) + 3;
      list.push_back(channel);
      head = region(channel, 0) + 40'(16 * $urandom_range(0, 239));
      heads.push_back(head);
      start_chain(channel, head);
      for (int f = 0; f < START_FRAMES; f++) begin
        add_frame(channel, $urandom_range(300, 2000));
        add_link(channel, (f % 2 ? region(channel, f + 1) : far_region(channel, f + 1)) + 40'(16 * $urandom_range(0, 239)));
      end
      watched[i] = 0;
      for (int f = 0; f < START_FRAMES; f++) begin
        first_landed[i][f] = -1.0;
        quiet[i][f] = 0;
        named[i][f] = 0;
      end
    end

    calendar_round_robin(list, 15);
    calendar_on = 1;
    foreach (list[i]) begin
      setup(list[i], 0, heads[i], 1, 0);
      seen[list[i]] = channel_idles[list[i]];
      cycles(8);
    end
    aborts_before = slot_abort_total;

    while ($realtime < run_ns) begin
      cycles(1);
      foreach (list[i]) begin
        int channel = list[i];
        int frame;

        // First landings, and reads presented soon after them
        if (watched[i] < START_FRAMES) begin
          landed = word_landed(channel, watched[i], 0);
          if (landed >= 0.0) begin
            first_landed[i][watched[i]] = landed;
            quiet[i][watched[i]] = channel_outstanding[channel] == 0;
            watched[i]++;
          end
        end
        frame = watched[i] - 1;
        if (frame >= 0 && quiet[i][frame] && channel_outstanding[channel] > 0
            && $realtime <= first_landed[i][frame] + real'(START_QUIET_CYCLES) * core_period)
          quiet[i][frame] = 0;

        // Idle results before such a frame
        if (channel_idles[channel] == seen[channel])
          continue;
        seen[channel] = channel_idles[channel];
        frame = slot_frame[channel];
        request_time = last_request[channel];
        if (slot_open[channel] || frame >= watched[i] || !quiet[i][frame]
            || request_time < first_landed[i][frame] + real'(START_STAGED_CYCLES) * core_period
            || (frame > 0 && (gap_start[channel] < 0.0 || request_time < gap_start[channel] + 64.0 * core_period)))
          continue;
        if (!named[i][frame])
          held_frames++;
        named[i][frame] = 1;
        fail($sformatf("channel %0d request at %0.3f ns: idle before frame %0d (%0d bytes), whose first read landed at %0.3f ns, %0.0f cycles before, with no later read of the channel in flight, %s",
                       channel, request_time, frame, frame_length[channel][frame], first_landed[i][frame],
                       (request_time - first_landed[i][frame]) / core_period,
                       frame == 0 ? "the channel's first frame" :
                       $sformatf("%0.0f cycles after the last word of frame %0d", (request_time - gap_start[channel]) / core_period, frame - 1)));
      end
    end

    foreach (list[i])
      for (int f = 0; f < watched[i]; f++)
        if (quiet[i][f] && $realtime > first_landed[i][f] + real'(START_QUIET_CYCLES) * core_period)
          quiet_frames++;
    calendar_on = 0;
    cycles(16);
    check_counters(0);
    $display("frame starts with no read in flight: %0d first reads landed with no later read of their channel in flight, %0d of those frames held, %0d abort results",
             quiet_frames, held_frames, slot_abort_total - aborts_before);
    if (quiet_frames == 0)
      fail("bench: no first read of a frame landed with no later read of its channel in flight, so the run judged nothing");
  endtask

  // FRAME ENDS OF ONE GROUP IN THE SAME ROUND
  // Four channels of refill group 7 run frames whose last rows hold one word, aligned with no
  // spread so that their frame ends fall in the same calendar round, at a fixed latency of 250
  // cycles. Every request of the 14,000-cycle window, about six aligned frame ends, must get
  // data. It runs first, on a fresh block, and its figures are left out, so that those of the
  // limit test stay the other phases'. The channels are stopped for the phases after it.
  task automatic limit_one_word_rows();
    int list [$] = '{225, 232, 246, 253};
    real limit;

    run_limit_from_start(list, 250, -1, 14000, -1, 1, 0, 0);
    foreach (list[i])
      stop(list[i]);
    limit = $realtime + 4000.0;
    while (doorbells.size() > 0 || host_outstanding != 0) begin
      cycles(16);
      give_up_after(limit, "the reads of the stopped channels to end");
    end
    cycles(200);
    host_delay_worst = 0.0;

    // The next phase waits for its own channels' first words and may end its window without
    // waiting for it to open, so both marks start again
    started_channels = 0;
    window_done = 0;
  endtask

  // ONE-WORD LAST ROWS AT ONE LATENCY
  // Channels 221, 203, 220 and 216, all of refill group 6, run at the per-channel limit from the
  // start and are requested in that order. Frame f has the same length on the four chains, drawn
  // from 1,649 to 2,040 bytes with a last row of one word, and a link record stands before every
  // tenth frame. Reads return after a latency fixed for the run, drawn from 700 to 770 cycles unless
  // +host_latency_cycles gives it. Every request from one calendar
  // period after the last channel's first word is judged, until the first channel starts its last
  // frame, so that no chain has run out inside the window.
  //
  // +row_jitter=N moves each channel's frame by up to N rows either way, so that the channels'
  // frame ends take a new placement against each other at every frame, and +frames sets the
  // length of the chains.
  localparam int ONE_WORD_FRAMES = 30;
  localparam int ONE_WORD_LATENCY_MIN = 700;
  localparam int ONE_WORD_LATENCY_MAX = 770;
  localparam int ONE_WORD_GROUP [4] = '{221, 203, 220, 216};

  function automatic logic [39:0] chain_one_word_ends(int channel, int part, int frames, int lengths [$], int jitter);
    logic [39:0] head = region(channel, part) + 40'(16 * $urandom_range(0, 239));
    int length;
    int shift;
    start_chain(channel, head);
    for (int f = 0; f < frames; f++) begin
      if (f > 0 && f % 10 == 0)
        add_link(channel, (f % 20 ? far_region(channel, part + f / 10) : region(channel, part + f / 10))
                          + 40'(16 * $urandom_range(0, 239)));
      shift = $urandom_range(0, 2 * jitter);
      length = lengths[f] + 16 * (shift - jitter);
      while (length < 1649)
        length += 16;
      while (length > 2040)
        length -= 16;
      add_frame(channel, length);
    end
    return head;
  endfunction

  // Idle results named with the landing of the frame's first word
  task automatic note_start_idles(int list [$], ref int seen [MAX_CHANNELS]);
    foreach (list[i]) begin
      int channel = list[i];
      int frame = slot_frame[channel];
      if (channel_idles[channel] == seen[channel])
        continue;
      seen[channel] = channel_idles[channel];
      if (!full_rate_started[channel] || slot_open[channel] || frame >= frame_count[channel])
        continue;
      $display("channel %0d: idle at %0.3f ns before frame %0d (%0d bytes), %0.0f cycles after the last word before it; %s",
               channel, last_request[channel], frame, frame_length[channel][frame],
               gap_start[channel] < 0.0 ? -1.0 : (last_request[channel] - gap_start[channel]) / core_period,
               word_landing(channel, frame, 0, last_request[channel]));
    end
  endtask

  task automatic run_one_word_ends();
    int list [$];
    int lengths [$];
    int seen [MAX_CHANNELS];
    int latency;
    int jitter = 0;
    int frames = ONE_WORD_FRAMES;
    int first_ahead;
    logic [39:0] heads [$];
    real supply = 0.0;
    real promise = 0.0;
    real limit;

    foreach (ONE_WORD_GROUP[i])
      list.push_back(ONE_WORD_GROUP[i]);
    foreach (list[i])
      if (list[i] >= channels) begin
        fail($sformatf("bench: channel %0d of a block of %0d channels", list[i], channels));
        finish_run();
      end
    if (!$value$plusargs("host_latency_cycles=%d", latency))
      latency = $urandom_range(ONE_WORD_LATENCY_MIN, ONE_WORD_LATENCY_MAX);
    void'($value$plusargs("row_jitter=%d", jitter));
    void'($value$plusargs("frames=%d", frames));
    host_latency = real'(latency) * core_period;
    host_deadline = 1;
    link_gaps = 1;
    reg_write(REG_CLASS0, 32'h0000_0214);
    reg_write(REG_DEEP_LIMIT, 32'd76);

    // Chains
    for (int f = 0; f < frames; f++)
      lengths.push_back(16 * $urandom_range(103, 127) + $urandom_range(1, 8));
    foreach (list[i]) begin
      heads.push_back(chain_one_word_ends(list[i], 0, frames, lengths, jitter));
      supply += channel_supply(list[i], 0);
      if (channel_supply(list[i], 0) < 1.0)
        fail($sformatf("bench: channel %0d supplies %0.2f bytes a cycle under the full-rate rule, below 1", list[i],
                       channel_supply(list[i], 0)));
    end

    // The framer requests the four before their SETUP
    calendar_round_robin(list, 2);
    calendar_on = 1;
    foreach (list[i]) begin
      full_rate_from[list[i]] = 0;
      full_rate_settle[list[i]] = NOT_YET;
      setup(list[i], 0, heads[i], 1, 0);
      cycles(8);
    end

    // Promise start
    limit = $realtime + 8000.0 * core_period;
    while (channels_started(list) < list.size()) begin
      cycles(1);
      give_up_after(limit, "the four channels to send data");
    end
    foreach (list[i])
      if (full_rate_first[list[i]] > promise)
        promise = full_rate_first[list[i]];
    promise += real'(calendar_length) * core_period;
    foreach (list[i]) begin
      full_rate_settle[list[i]] = promise - full_rate_first[list[i]];
      seen[list[i]] = channel_idles[list[i]];
    end
    $display("one-word frame ends: channels %0d %0d %0d %0d, latency %0d cycles, row jitter %0d, supply %0.2f bytes a cycle, every request judged from %0.3f ns",
             list[0], list[1], list[2], list[3], latency, jitter, supply, promise);
    while ($realtime < promise)
      cycles(1);

    // Judged until the first channel starts its last frame
    window_rounds = 0;
    window_length = 1000000;
    window_request = 1;
    limit = $realtime + real'(2100 * frames) * core_period;
    do begin
      cycles(1);
      note_start_idles(list, seen);
      first_ahead = 0;
      foreach (list[i])
        if (slot_frame[list[i]] >= frames - 1)
          first_ahead = 1;
      give_up_after(limit, $sformatf("a channel to reach frame %0d", frames - 1));
    end while (!first_ahead);
    finish_link_gaps();
    window_request = 0;
    calendar_on = 0;
    cycles(16);
    window_open = 0;
    check_counters(0);
    $display("one-word frame ends: %0d data, %0d idle (%0d behind link records) and %0d abort results in %0d cycles, slowest read answered after %0.0f cycles",
             window_data, window_idle, window_idle_linked, window_abort, window_cycles, host_delay_worst / core_period);
    check_full_rate("one-word frame ends");
  endtask

  // DEEP CHANNELS DROPPED FROM THE CALENDAR
  // Four channels of depth 32 with 1,518-byte frames run beside the others at the reset class,
  // with reads returning after a latency fixed for the run, up to 800 cycles. Once every channel
  // has sent data, the four leave the calendar and keep their pages. From one calendar period
  // later every request of the others must get data.
  task automatic run_deep_dropped();
    int deep [$];
    int list [$];
    int latency;
    int pages_before;
    int pages_peak;
    int pages_ticket;
    int free_ticket;
    logic [31:0] value;
    logic [31:0] free_empty;
    real limit;
    real first_setup;
    real dropped;

    if (!$value$plusargs("host_latency_cycles=%d", latency))
      latency = $urandom_range(0, 800);
    host_latency = real'(latency) * core_period;
    host_deadline = 1;
    reg_write(REG_CLASS0 + 1, 32'h0000_0220);   // depth 32, 128-byte chunks
    for (int i = 0; i < 4; i++)
      deep.push_back(spread(i, 4) + 1);
    for (int c = 0; c < channels; c++)
      list.push_back(c);
    calendar_round_robin(list, 2);
    calendar_on = 1;
    // A link before 11% of frames makes one record in ten a link
    first_setup = $realtime;
    for (int c = 0; c < channels; c++) begin
      if (c inside {deep})
        setup(c, 1, chain_of_bytes(c, 12000, 1518, 1518, 0), 1, 0);
      else
        setup(c, 0, chain_of_bytes(c, 600, 64, 1518, 11), 1, 0);
      cycles(8);
    end

    // Drop at the first edge after the last channel's first word
    limit = $realtime + 12000.0 * core_period;
    while (started_channels < channels) begin
      cycles(1);
      give_up_after(limit, $sformatf("every channel to send data (%0d of %0d did)", started_channels, channels));
    end
    #0.1;
    dropped = $realtime;
    for (int p = 0; p < calendar_length; p++)
      if (calendar_channel[p] inside {deep})
        calendar_valid[p] = 0;

    // The others close up at the end of the round, so that none is requested sooner than one
    // period of the shorter calendar.
    list.delete();
    for (int c = 0; c < channels; c++)
      if (!(c inside {deep}))
        list.push_back(c);
    while (calendar_position != 0) begin
      @(posedge clk_core);
      #0.1;
    end
    calendar_round_robin(list, 2);
    calendar_on = 1;

    // The full-rate rule holds from one period of the old calendar after the drop
    while ($realtime < dropped + real'(2 * channels) * core_period)
      cycles(1);
    pages_ticket = reg_post(REG_PAGES);
    free_ticket = reg_post(REG_FREE_EMPTY);
    window_named = 4;
    window_start(12000);
    reg_wait(pages_ticket, value);
    pages_before = int'(value[15:8]);
    reg_wait(free_ticket, free_empty);
    window_finish(pages_peak);
    window_named = 0;
    reg_read(REG_FREE_EMPTY, value);
    free_empty = value - free_empty;
    reg_read(REG_DEEP_PAGES, value);
    if (value > DEEP_LIMIT_RESET)
      fail($sformatf("DEEP_PAGES reads %h with DEEP_LIMIT at %h", value, DEEP_LIMIT_RESET));
    $display("deep channels dropped: latency %0d cycles, drop %0.0f cycles after the first SETUP, %0d abort results outside the window",
             latency, (dropped - first_setup) / core_period, slot_abort_total - window_abort);
    $display("deep channels dropped: %0d data, %0d idle and %0d abort results in the window, peak of %0d pages in use before it and %0d in it, FREE_EMPTY %0d in it, DEEP_PAGES %0d",
             window_data, window_idle, window_abort, pages_before, pages_peak, free_empty, value);
    calendar_on = 0;
    cycles(16);
    check_counters(0);
    // Reads that queue behind each other on R may pass a short latency, so the host is held to
    // the rule's 800 cycles instead.
    if (host_delay_worst > 800.0 * core_period)
      fail($sformatf("bench: deep channels dropped: a read was answered after %0.1f ns", host_delay_worst));
    if (window_idle != 0 || window_abort != 0)
      fail($sformatf("deep channels dropped: %0d idle and %0d abort results in a window of %0d cycles, where every request must get data",
                     window_idle, window_abort, window_cycles));
  endtask

  // ROWS OF THE CLASS TABLE
  // A number of channels run at the full rate in CLASS0 and DEEP_LIMIT of the table's row for that
  // number, on chains of 40 frames with a link record in one of ten, with reads returning after a
  // latency fixed for the run between 400 and 800 cycles. The shortest frame is given per row so
  // that the full-rate rule covers the load, which the bench confirms from the chains. Every
  // request in the window must get data, except idle results behind link records within their
  // allowance. The run goes on to the window's end after a failure, so that its figures are
  // whole. With boundary_cut the chains are steered to frames whose first read is cut at a 4 KB
  // boundary while the frame before still holds the channel's pages, and the latency is drawn
  // from 560 to 800 cycles. The read after such a cut has been seen to land too late after 558.
  task automatic run_class_row(int count, logic [31:0] class_value, int deep_limit, int shortest, int longest, bit boundary_cut = 0);
    int list [$];
    int pages_peak;
    int latency;
    int cut_frames = 0;
    int cut_here;
    real supply = 0.0;
    logic [31:0] deep_pages;
    logic [31:0] free_empty_before;
    logic [31:0] free_empty_after;

    if (count > channels) begin
      fail($sformatf("bench: the class row for %0d channels needs a block of that many channels, this one has %0d", count, channels));
      return;
    end
    void'($value$plusargs("class0=%h", class_value));
    void'($value$plusargs("deep_limit=%d", deep_limit));
    if (!$value$plusargs("host_latency_cycles=%d", latency))
      latency = $urandom_range(boundary_cut ? 560 : 400, 800);
    host_latency = real'(latency) * core_period;
    host_deadline = 1;
    link_gaps = 1;
    error_stop = 0;
    reg_write(REG_CLASS0, class_value);
    reg_write(REG_DEEP_LIMIT, 32'(deep_limit));
    for (int i = 0; i < count; i++)
      list.push_back(spread(i, count));
    calendar_round_robin(list, 2);
    calendar_on = 1;
    foreach (list[i]) begin
      if (boundary_cut) begin
        setup(list[i], 0, build_boundary_chain(list[i], 40, shortest, longest, 10, cut_here), 1, 0);
        cut_frames += cut_here;
      end else begin
        setup(list[i], 0, build_chain(list[i], 40, shortest, longest, 10), 1, 0);
      end
      cycles(8);
    end
    if (boundary_cut)
      $display("class row for %0d channels: %0d frames start with a read of one unit at a 4 KB boundary", count, cut_frames);

    // Each channel is served 4 / count bytes a cycle, which the rule must cover
    foreach (list[i])
      supply += channel_supply(list[i], 0);
    if (supply < 4.0)
      fail($sformatf("bench: class row for %0d channels: the chains supply %0.2f bytes a cycle under the full-rate rule, below 4",
                     count, supply));

    // The promise holds from one calendar period after every channel has sent data
    warm_up(count, 10000);
    cycles(2 * count);
    window_start(12000);
    foreach (list[i])
      full_rate_from[list[i]] = slot_frame[list[i]];
    reg_read(REG_FREE_EMPTY, free_empty_before);
    window_finish(pages_peak);
    reg_read(REG_FREE_EMPTY, free_empty_after);
    reg_read(REG_DEEP_PAGES, deep_pages);
    finish_link_gaps();

    $display("class row for %0d channels: CLASS0 %h, DEEP_LIMIT %0d, frames of %0d to %0d bytes, rule supply %0.2f bytes a cycle, latency %0d cycles",
             count, class_value, deep_limit, shortest, longest, supply, latency);
    $display("class row for %0d channels: %0d data, %0d idle (%0d behind link records) and %0d abort results in %0d cycles, peak of %0d pages in use, FREE_EMPTY up by %0d, DEEP_PAGES %0d at the end",
             count, window_data, window_idle, window_idle_linked, window_abort, window_cycles, pages_peak,
             free_empty_after - free_empty_before, deep_pages);
    $display("FIGURE row_idles %0d", window_idle);
    $display("FIGURE row_idles_linked %0d", window_idle_linked);
    $display("FIGURE row_aborts %0d", window_abort);
    $display("FIGURE row_pages_peak %0d", pages_peak);
    $display("FIGURE row_free_empty %0d", free_empty_after - free_empty_before);
    $display("FIGURE row_latency %0d", latency);
    calendar_on = 0;
    cycles(16);
    check_counters(0);
    // Reads that queue behind each other on R may pass the drawn latency, so the host is held
    // to the rule's 800 cycles instead.
    if (host_delay_worst > real'(RULE_LATENCY) * core_period + 0.5)
      fail($sformatf("bench: class row for %0d channels: a read was answered after %0.1f ns", count, host_delay_worst));
    if (window_idle != window_idle_linked || window_abort != 0)
      fail($sformatf("class row for %0d channels: %0d idle and %0d abort results in a window of %0d cycles, where every request must get data",
                     count, window_idle - window_idle_linked, window_abort, window_cycles));
  endtask

  // A chain like build_chain, steered so that frames start 16 bytes below a 4 KB boundary. Such
  // a frame starts with a read of one unit, cut at the boundary, while the frame before it still
  // holds the channel's other pages. That frame is 256 bytes or more and is steered to end in a
  // read of one or two units, so that little of it is left to send once its second-last page is
  // freed. Frames between are drawn so that the next such pair fits.
  function automatic logic [39:0] build_boundary_chain(int channel, int frames, int minimum, int maximum, int link_percent,
                                                        output int cut_frames);
    logic [39:0] head = region(channel, 0) + 40'(16 * $urandom_range(0, 255));
    int lowest = 16 * ((minimum + 15) / 16);
    int highest = 16 * ((maximum + 15) / 16);
    int part = 1;
    int gap;
    int padded;
    int length;
    int options [$];
    cut_frames = 0;
    start_chain(channel, head);
    for (int f = 0; f < frames; f++) begin
      if (f > 0 && $urandom_range(0, 99) < link_percent) begin
        add_link(channel, (part % 2 ? far_region(channel, part) : region(channel, part)) + 40'(16 * $urandom_range(0, 255)));
        part++;
      end else if (f > 0 && int'(chain_tail[channel][11:0]) == 4064) begin
        cut_frames++;
      end

      // Bytes from this header to the next header slot 32 bytes below a boundary
      gap = (4064 - int'(chain_tail[channel][11:0]) + 4096) % 4096;
      if (gap < 16 + lowest)
        gap += 4096;

      // The frame that ends at the slot, or one that leaves room for it
      options.delete();
      if (gap - 16 <= highest && (gap - 16) % 128 inside {16, 32})
        options.push_back(gap - 16);
      else
        for (int last = lowest; last <= highest; last += 16)
          if (last % 128 inside {16, 32} && gap - 32 - last >= lowest && gap - 32 - last <= highest)
            options.push_back(gap - 32 - last);
      if (options.size() > 0)
        padded = options[$urandom_range(0, options.size() - 1)];
      else if (gap - 16 <= highest)
        padded = gap - 16;
      else
        padded = 16 * $urandom_range(lowest / 16, (gap - 32 - lowest < highest ? gap - 32 - lowest : highest) / 16);
      length = padded - $urandom_range(0, 15);
      if (length < minimum)
        length = minimum;
      if (length > maximum)
        length = maximum;
      add_frame(channel, length);
    end
    return head;
  endfunction

  function automatic bit abort_between(int channel, real first, real last);
    foreach (abort_events[channel][i])
      if (abort_events[channel][i] >= first && abort_events[channel][i] <= last)
        return 1;
    return 0;
  endfunction

  // 64-CHANNEL ROW OF THE CLASS TABLE
  // The row for 64 channels of the models document (Table for other channel counts). Every test of
  // the row takes its setting from here, so a change of the row is made here alone.
  localparam logic [31:0] ROW_64_CLASS = 32'h0000_3204;
  localparam int ROW_64_DEEP_LIMIT = 96;

  // SHORT PAGES AT A 4 KB BOUNDARY
  // Frame 1 of each chain ends at a 4 KB boundary in pages of one unit, and frame 2 follows it.
  // Frame 1 ends in a full chunk, a read of one unit cut at the boundary and a read of one unit
  // with frame 2's record, so that frame 2's first read waits for a page. In the other layout
  // frame 2's data starts 16 bytes below the boundary, and frame 1 ends in a full chunk and a read
  // of one unit with frame 2's record, so that frame 2's first read is one unit cut there and its
  // second waits for a page. Frame 1's last unit holds one word. Frame 0 is sized so that frame 1
  // ends at the byte of the chain given, by default 500, well after every channel has sent data,
  // and the channels reach their boundaries within a few hundred cycles of each other. The reads
  // are split by the chunk of the class, so the layout holds for any row.
  function automatic logic [39:0] build_short_page_chain(int channel, int chunk_units, bit cut_inside, int lead_min, int lead_max,
                                                        int last_bytes);
    logic [39:0] boundary = region(channel, 0) + 40'd4096;
    logic [39:0] record;
    logic [39:0] head;
    int first_units = chunk_units + 1 + (cut_inside ? 1 : 0);
    int units;
    int length;
    int lead;

    // Frame 1 at least 128 bytes long
    while (16 * (first_units - 1) + 1 < 128)
      first_units += chunk_units;
    units = first_units + chunk_units * $urandom_range(0, 2);
    length = 16 * (units - 1) + $urandom_range(last_bytes > 8 ? 9 : 1, last_bytes);
    if (cut_inside)
      record = boundary - 40'(16 * (units - 1)) - 40'd16;
    else
      record = boundary - 40'd32 - 40'(16 * units) - 40'd16;

    // Frame 0 ahead of it
    lead = $urandom_range(lead_min, lead_max) - length;
    if (lead < 128)
      lead = 128;
    head = record - 40'(16 * ((lead + 15) / 16)) - 40'd16;
    start_chain(channel, head);
    add_frame(channel, lead);
    add_frame(channel, length);
    for (int f = 0; f < 3; f++)
      add_frame(channel, $urandom_range(128, 1518));
    return head;
  endfunction

  // Channels of the row run from the start, requested in turn every 2 cycles, with reads returning
  // after a latency fixed for the run, 800 cycles unless +host_latency_cycles gives another. Every
  // request from one calendar period after the last channel's first word is judged, until every
  // channel has sent the fourth word of frame 2. +cut_layout=1 gives every channel the other
  // layout, and +lead_min and +lead_max draw the byte at which frame 1 ends.
  task automatic run_row_short_pages(int count, logic [31:0] class_value, int deep_limit);
    int list [$];
    int idles_before [MAX_CHANNELS];
    real first_landed [MAX_CHANNELS];
    real third_landed [MAX_CHANNELS];
    int latency;
    int layout = 2;
    int lead_min = 500;
    int lead_max = 500;
    int last_bytes = 8;
    int behind;
    int failing = 0;
    real supply = 0.0;
    real promise = 0.0;
    real limit;
    bit cut_inside;

    if (count > channels) begin
      fail($sformatf("bench: the class row for %0d channels needs a block of that many channels, this one has %0d", count, channels));
      return;
    end
    void'($value$plusargs("class0=%h", class_value));
    void'($value$plusargs("deep_limit=%d", deep_limit));
    void'($value$plusargs("cut_layout=%d", layout));
    void'($value$plusargs("lead_min=%d", lead_min));
    void'($value$plusargs("lead_max=%d", lead_max));
    void'($value$plusargs("last_bytes=%d", last_bytes));
    if (!$value$plusargs("host_latency_cycles=%d", latency))
      latency = RULE_LATENCY;
    host_latency = real'(latency) * core_period;
    host_deadline = 1;
    error_stop = 0;
    reg_write(REG_CLASS0, class_value);
    reg_write(REG_DEEP_LIMIT, 32'(deep_limit));
    for (int i = 0; i < count; i++)
      list.push_back(spread(i, count));

    // Chains
    foreach (list[i]) begin
      cut_inside = layout != 1;
      void'(build_short_page_chain(list[i], chunk_of(list[i]) / 16, cut_inside, lead_min, lead_max, last_bytes));
      supply += channel_supply(list[i], 0);
    end
    if (supply < 4.0)
      fail($sformatf("bench: short pages for %0d channels: the chains supply %0.2f bytes a cycle under the full-rate rule, below 4",
                     count, supply));

    calendar_round_robin(list, 2);
    calendar_on = 1;
    foreach (list[i]) begin
      full_rate_from[list[i]] = 0;
      full_rate_settle[list[i]] = NOT_YET;
      setup(list[i], 0, frame_address[list[i]][0], 1, 0);
      cycles(8);
    end

    // Promise start
    limit = $realtime + 10000.0 * core_period;
    while (channels_started(list) < list.size()) begin
      cycles(1);
      give_up_after(limit, $sformatf("the %0d channels to send data", count));
    end
    foreach (list[i])
      if (full_rate_first[list[i]] > promise)
        promise = full_rate_first[list[i]];
    promise += real'(calendar_length) * core_period;
    foreach (list[i]) begin
      full_rate_settle[list[i]] = promise - full_rate_first[list[i]];
      idles_before[list[i]] = channel_idles[list[i]];
    end
    $display("short pages, class row for %0d channels: CLASS0 %h, DEEP_LIMIT %0d, latency %0d cycles, every request judged from %0.3f ns",
             count, class_value, deep_limit, latency, promise);
    while ($realtime < promise)
      cycles(1);

    // Past the start of frame 2
    window_rounds = 0;
    window_length = 1000000;
    window_request = 1;
    foreach (first_landed[c]) begin
      first_landed[c] = -1.0;
      third_landed[c] = -1.0;
    end
    limit = $realtime + 30000.0 * core_period;
    do begin
      cycles(64);
      behind = 0;
      foreach (list[i]) begin
        if (slot_frame[list[i]] < 2 || (slot_frame[list[i]] == 2 && (!slot_open[list[i]] || slot_word[list[i]] < 4)))
          behind++;
        if (first_landed[list[i]] < 0.0)
          first_landed[list[i]] = word_landed(list[i], 2, 0);
        if (third_landed[list[i]] < 0.0)
          third_landed[list[i]] = word_landed(list[i], 2, 2);
      end
      give_up_after(limit, $sformatf("every channel to send word 4 of frame 2 (%0d have not)", behind));
    end while (behind > 0);
    window_request = 0;
    calendar_on = 0;
    cycles(16);
    window_open = 0;
    check_counters(0);

    // Frame 2 of each channel
    foreach (list[i]) begin
      int channel = list[i];
      int idles = channel_idles[channel] - idles_before[channel];
      string layout_name = "frame 1's second-last read cut at a 4 KB boundary";
      if (frame_address[channel][2][11:0] == 12'hFE0)
        layout_name = "frame 2's first read cut at a 4 KB boundary";
      if (frame_outcome[channel][2] == ABORTED || idles > 0) begin
        string outcome = "no abort";
        if (frame_outcome[channel][2] == ABORTED)
          outcome = $sformatf("abort at word %0d of frame 2", frame_abort_word[channel][2]);
        failing++;
        fail($sformatf("channel %0d (%s): %s and %0d idle results in the judged span, where the full-rate rule of the interface asks for data on every request (word 0 of frame 2 %s, word 2 %s)",
                       channel, layout_name, outcome, idles, landed_at(first_landed[channel]), landed_at(third_landed[channel])));
      end
    end
    $display("short pages, class row for %0d channels: %0d data, %0d idle and %0d abort results in %0d cycles from %0.3f ns, %0d channels failing",
             count, window_data, window_idle, window_abort, window_cycles, promise, failing);
    if (host_delay_worst > real'(RULE_LATENCY) * core_period + 0.5)
      fail($sformatf("bench: short pages: a read was answered after %0.1f ns", host_delay_worst));
  endtask

  // UNDERRUN WITH PAGES IN FLIGHT
  // Reads return in order, so the stalled read also holds back every other channel. Those are
  // requested slowly enough to ride out the stall on their staged pages. A read of another channel
  // that is issued behind the stalled one waits with it, longer than the host latency of the
  // full-rate rule, so that channel may run dry. Its abort is accepted only in place of a word that
  // had not landed.
  task automatic run_underrun();
    int victim = 5;
    int others [$] = '{1, 77, 130, 200, 256, 300, 383};
    logic [39:0] victim_head;

    host_latency = 200.0;
    reg_write(REG_CLASS0 + 1, 32'h0000_0208);
    calendar_clear(8 * others.size());
    foreach (others[g]) begin
      calendar_valid[8 * g] = 1;
      calendar_channel[8 * g] = victim;
      calendar_valid[8 * g + 2] = 1;
      calendar_channel[8 * g + 2] = others[(2 * g) % others.size()];
      calendar_valid[8 * g + 6] = 1;
      calendar_channel[8 * g + 6] = others[(2 * g + 1) % others.size()];
    end
    host_stall_channel = victim;
    host_stall_frame = 1;
    host_stall_offset = 256;
    host_stall_extra = 2000.0;
    calendar_on = 1;
    victim_head = build_chain(victim, 1, 300, 600, 0);
    add_frame(victim, $urandom_range(1200, 1600));
    add_frame(victim, $urandom_range(200, 600));
    add_frame(victim, $urandom_range(100, 300));
    setup(victim, 1, victim_head, 1, 0);
    foreach (others[i]) begin
      underrun_only_when_dry[others[i]] = 1;
      setup(others[i], 1, build_chain(others[i], 2, 300, 600, 20), 1, 0);
    end

    finish_drained();
    if (host_stall_extra != 0.0) begin
      fail("the stalled read was never issued");
      return;
    end
    if (frame_outcome[victim][1] != ABORTED || !abort_between(victim, host_stall_start, host_stall_end))
      fail($sformatf("channel %0d: frame 1 (outcome %0d) was not aborted during the stall from %0.3f to %0.3f ns",
                     victim, frame_outcome[victim][1], host_stall_start, host_stall_end));
    if (abort_records[victim] == 0)
      fail($sformatf("channel %0d: no ABORT record", victim));
    $display("underrun: %0d abort results, %0d of them on channel %0d", slot_abort_total, channel_aborts[victim], victim);
  endtask

  // ROWS LANDING AROUND A REQUEST
  // Host latency steps by 0.37 ns per read over a 15 ns span, so staging moves across
  // every cycle of the 8-cycle request period of each channel.
  task automatic run_landing();
    int list [$];

    host_latency = 60.0;
    host_latency_sweep = 0.37;
    host_latency_span = 15.0;
    reg_write(REG_CLASS0 + 1, 32'h0000_0102);
    list = '{10, 11, 12, 13};
    calendar_round_robin(list, 2);
    calendar_on = 1;
    foreach (list[i])
      setup(list[i], i < 2 ? 0 : 1, build_chain(list[i], 10, 1, 100, 10), 1, 0);
    finish_drained();
    $display("landing: %0d data, %0d idle and %0d abort results", slot_data_total, slot_idle_total, slot_abort_total);
    marker_against_read();
    held_channels();
    header_against_last_word();
  endtask

  // ABORT MARKER AGAINST A SLOT READ
  // Depth-1 channels with trigger 3 fetch their 96-byte frames one 32-byte row at a time, so the
  // second read of a frame goes once word 0 has been sent. That read fails at its first beat, and
  // the refill copies its abort marker into the free segment row while words 1 to 3 are read. The
  // host latency steps by 0.37 ns a read over 55 steps, about two request periods, so the failed
  // beat lands in every cycle of the channel's request period, and the run fails unless it did.
  // The four channels make 12 reads a round, so the step count must share no factor with 12. Each
  // frame must end with one abort, at the marker's row or before it, and no abort may follow
  // outside a frame.
  task automatic marker_against_read();
    int list [$] = '{14, 15, 16, 17};
    int first [$];
    int at_marker = 0;
    int before_marker = 0;
    string phases = "";

    host_latency = 5.0;
    host_latency_sweep = 0.37;
    host_latency_span = 55.0 * 0.37;
    reg_write(REG_CLASS0 + 2, 32'h0000_3001);   // depth 1, 32-byte chunks, trigger 3
    calendar_round_robin(list, 2);
    calendar_on = 1;
    marker_watch = 1;
    foreach (list[i]) begin
      first.push_back(frame_count[list[i]]);
      start_chain(list[i], region(list[i], 1));
      for (int f = 0; f < 16; f++) begin
        add_frame(list[i], 96);
        error_line[frame_address[list[i]][first[i] + f][39:4] + 36'd3] = 2'b10;
      end
      setup(list[i], 2, frame_address[list[i]][first[i]], 1, 0);
    end
    finish_drained();
    marker_watch = 0;

    foreach (list[i]) begin
      int ended = 0;
      for (int f = first[i]; f < frame_count[list[i]]; f++) begin
        if (frame_outcome[list[i]][f] != ABORTED) begin
          fail($sformatf("channel %0d: frame %0d with a failed second read has outcome %0d, expected aborted", list[i], f,
                         frame_outcome[list[i]][f]));
          continue;
        end
        ended++;
        if (frame_abort_row[list[i]][f] >= 0 && 8 * frame_abort_word[list[i]][f] == frame_abort_row[list[i]][f])
          at_marker++;
        else
          before_marker++;
      end
      if (channel_aborts[list[i]] != ended)
        fail($sformatf("channel %0d: %0d abort results for %0d aborted frames", list[i], channel_aborts[list[i]], ended));
    end
    for (int p = 0; p < 8; p++) begin
      phases = {phases, $sformatf(" %0d", marker_phases[p])};
      if (marker_phases[p] == 0)
        fail($sformatf("bench: no failed beat landed in cycle %0d after its channel's request while the frame was open", p));
    end
    $display("marker: failed beats by cycle after the request:%s", phases);
    $display("marker: %0d frames aborted at the marker row, %0d before it", at_marker, before_marker);
  endtask

  // WORKING GROUP BESIDE HELD CHANNELS
  // Each listed channel starts a 96-byte frame in a depth-1 class and is left out of the
  // calendar. Once its first 32 bytes are staged its segment stays above the trigger and it
  // holds no page, so it has nothing to fetch until it is requested.
  task automatic park(int list [$], int part, ref int first [MAX_CHANNELS]);
    real limit = $realtime + 20000.0;
    foreach (list[i]) begin
      first[list[i]] = frame_count[list[i]];
      start_chain(list[i], region(list[i], part));
      add_frame(list[i], 96);
      setup(list[i], 3, frame_address[list[i]][first[list[i]]], 1, 0);
    end
    foreach (list[i])
      while (bursts[list[i]].size() == 0 || bursts[list[i]][$].frame != first[list[i]] || !bursts[list[i]][$].landed) begin
        cycles(16);
        give_up_after(limit, $sformatf("the first read of held channel %0d", list[i]));
      end
    cycles(100);
  endtask

  // One group of 32 channels runs at the full rate while every other channel is held, so
  // the engine must leave the held channels alone and keep up with the group's fetches. The
  // group's frames of 128 to 256 bytes supply at least 5 bytes a cycle. Groups 0 and 1 work
  // in turn, so every channel is held in one of the two rounds.
  task automatic held_channels();
    int first [MAX_CHANNELS];
    int all [$];
    int working [$];
    int pages_peak;
    real limit;

    host_latency = 80.0;
    host_latency_sweep = 0.0;
    reg_write(REG_CLASS0 + 3, 32'h0000_1001);   // depth 1, 32-byte chunks, trigger 1
    for (int c = 0; c < channels; c++)
      all.push_back(c);
    park(all, 12, first);

    for (int group = 0; group < 2; group++) begin
      working.delete();
      for (int c = 32 * group; c < 32 * group + 32; c++) begin
        working.push_back(c);
        for (int f = 0; f < 3; f++)
          add_frame(c, $urandom_range(128, 256));
      end
      calendar_round_robin(working, 2);
      calendar_on = 1;

      // The window opens once every channel of the group is past its parked frame
      limit = $realtime + 4000.0;
      foreach (working[i])
        while (slot_frame[working[i]] <= first[working[i]]) begin
          cycles(16);
          give_up_after(limit, $sformatf("channel %0d of the working group to finish its parked frame", working[i]));
        end
      // The 32 reads of a round return in order and can queue a few ns past the latency, so
      // the host is held to the rule's 800 cycles here instead.
      host_delay_worst = 0.0;
      full_rate_window(1024, pages_peak);
      if (host_delay_worst > real'(RULE_LATENCY) * core_period + 0.5)
        fail($sformatf("bench: group %0d beside held channels: a read was answered after %0.1f ns", group, host_delay_worst));
      if (window_idle != window_idle_linked || window_abort != 0)
        fail($sformatf("group %0d beside held channels: %0d idle and %0d abort results in a window of %0d cycles, where every request must get data",
                       group, window_idle - window_idle_linked, window_abort, window_cycles));
      $display("held channels: group %0d sent %0d words in %0d cycles, %0d idle and %0d abort results", group, window_data,
               window_cycles, window_idle, window_abort);

      calendar_on = 0;
      foreach (working[i])
        stop(working[i]);
      cycles(200);
      if (group == 0)
        park(working, 13, first);
    end
    foreach (all[i])
      if (all[i] < 32 || all[i] >= 64)
        stop(all[i]);
    cycles(400);
  endtask

  // HEADER AGAINST THE LAST WORD
  // A depth-1 channel with trigger 0 gets frames of 113 to 120 bytes, each read as one 8-beat
  // burst, so the stop record behind each frame is read alone and the frame's last row holds a
  // single word. Once word 2 of a frame is sent, the host appends the next frame and sends KICK,
  // and the stop record is read again. Its beat, which now holds the new frame's header, is held
  // back and let go from 13 ns before to 13 ns after the request for the last word, one fabric
  // cycle further each frame, so that it reaches the core in every cycle around that request.
  // The next frame must be fetched once the last word is taken. The 28 frames of 144 bytes and the
  // stop record stay inside one 4 KB page, since a split read would change the pattern.
  task automatic header_against_last_word();
    int channel = 100;
    string seen = "";
    real limit = $realtime + 3000.0;

    host_latency = 30.0;
    host_latency_sweep = 0.0;
    reg_write(REG_CLASS0 + 4, 32'h0000_0201);   // depth 1, 128-byte chunks, trigger 0
    while (channel_outstanding[channel] != 0) begin
      cycles(8);
      give_up_after(limit, $sformatf("the reads of channel %0d to end", channel));
    end
    cycles(50);
    calendar_clear(8);
    calendar_valid[0] = 1;
    calendar_channel[0] = channel;
    cut_chain(channel, frame_count[channel]);
    start_chain(channel, region(channel, 14));
    add_frame(channel, $urandom_range(113, 120));
    setup(channel, 4, frame_address[channel][frame_count[channel] - 1], 1, 0, 1, 1);
    calendar_on = 1;

    for (int target = -13; target <= 13; target++) begin
      int frame = frame_count[channel] - 1;
      int words = (frame_length[channel][frame] + 7) / 8;
      longint unsigned stop_line = longint'(chain_tail[channel][39:4]);
      real release_time;
      real beat_time;
      real last_time;
      real due;
      int offset;

      limit = $realtime + 3000.0;
      while (!(slot_frame[channel] == frame && slot_open[channel] && slot_word[channel] >= 3)) begin
        cycles(1);
        give_up_after(limit, $sformatf("word 2 of frame %0d of channel %0d", frame, channel));
      end
      release_time = last_request[channel] + real'(8 * (words - 3)) * core_period + real'(target);
      if (channel_outstanding[channel] != 0 || !header_reads.exists(stop_line))
        fail($sformatf("bench: the stop record of channel %0d frame %0d had not returned by word 2", channel, frame));
      host_hold_line = stop_line;
      host_hold = 1;
      add_frame(channel, $urandom_range(113, 120));
      kick(channel);
      while ($realtime < release_time)
        #0.25;
      host_hold = 0;

      while (!(header_landed.exists(stop_line) && header_landed[stop_line] >= release_time)) begin
        cycles(1);
        give_up_after(limit, $sformatf("the stop record of channel %0d to be read again after KICK", channel));
      end
      beat_time = header_landed[stop_line];
      while (slot_frame[channel] <= frame) begin
        cycles(1);
        give_up_after(limit, $sformatf("the last word of frame %0d of channel %0d", frame, channel));
      end
      last_time = gap_start[channel];
      offset = int'((beat_time - last_time) / core_period);
      header_offsets[offset] = header_offsets.exists(offset) ? header_offsets[offset] + 1 : 1;

      due = (beat_time > last_time ? beat_time : last_time) + 600.0 * core_period;
      while (frame_fetched[channel][frame + 1] == 0) begin
        cycles(1);
        if ($realtime > due) begin
          fail($sformatf("channel %0d: no read of frame %0d in 600 cycles after the last word of frame %0d, requested at %0.3f ns, with the header returned %0d cycles from that request",
                         channel, frame + 1, frame, last_time, offset));
          finish_run();
        end
      end
    end
    for (int o = -9; o <= 9; o++)
      if (!header_offsets.exists(o))
        fail($sformatf("bench: no header returned %0d cycles from the request for the last word", o));
    foreach (header_offsets[o])
      seen = {seen, $sformatf(" %0d:%0d", o, header_offsets[o])};
    $display("header against last word: returns by cycle from the request%s", seen);
    finish_drained();
    retry_open[channel] = 0;
  endtask

  // CHANNELS ABOVE THEIR LIMIT
  task automatic run_overrate();
    int list [$];

    host_latency = 150.0;
    slot_slack = 3;
    reg_write(REG_CLASS0 + 1, 32'h0000_020C);
    list = '{20, 21};
    calendar_round_robin(list, 2);
    calendar_on = 1;
    foreach (list[i]) begin
      logic [39:0] head = build_chain(list[i], 1, 200, 800, 20);
      if (i == 0)
        add_frame(list[i], 16383);
      add_frame(list[i], $urandom_range(200, 800));
      setup(list[i], 1, head, 1, 0);
    end
    finish_drained();
    $display("overrate: %0d data and %0d abort results", slot_data_total, slot_abort_total);
  endtask

  // CORE RESET ALONE
  task automatic run_core_reset();
    int list [$];
    int all_channels [$];
    int first [MAX_CHANNELS];
    int odd;
    logic [31:0] value;
    int ticket;
    real limit;

    for (int i = 0; i < 16; i++)
      list.push_back(spread(i, 16));
    host_latency = 300.0;
    host_ar_stall = 40;
    host_r_stall = 20;
    cpl_ready_mode = 2;
    reg_write(REG_CLASS0 + 1, 32'h0000_0104);
    reg_write(REG_DEEP_LIMIT, 32'h0000_0020);
    calendar_round_robin(list, 2);
    calendar_on = 1;
    foreach (list[i])
      setup(list[i], 1, build_chain(list[i], 4, 64, 600, 20), 1, 0);
    cycles(1000);

    // Assert the reset while a read address waits for ARREADY
    host_ar_stall = 70;
    limit = $realtime + 2000.0;
    do
      @(posedge clk_fabric);
    while (!(axi_arvalid && !axi_arready) && $realtime < limit);
    if (!(axi_arvalid && !axi_arready))
      $display("core reset: no read address was waiting at the reset");
    #0.2;
    rst_core_n = 0;
    calendar_on = 0;
    epoch++;
    clear_core_state();
    core_reset_time = $realtime;
    cycles(1000);
    if (host_outstanding != 0)
      fail($sformatf("%0d reads issued before the core reset still owe beats after 1,000 cycles of reset", host_outstanding));

    // Doorbell at the first ready, slot requests at release edges 2 and 3
    release_request_channel = list[1];
    release_request_mask = 8'b0000_1100;
    ticket = reg_post(REG_ID);
    @(posedge clk_core);
    rst_core_n <= 1;
    reg_wait(ticket, value);
    release_request_mask = 8'd0;
    if (value != 32'h5458_0000 + 32'(channels))
      fail($sformatf("ID reads %h after the core reset", value));
    expect_reg(REG_ABORTS, 32'd0, "ABORTS after core reset");
    expect_reg(REG_PAGES, 32'd0, "PAGES after core reset");
    expect_reg(REG_FREE_EMPTY, 32'd0, "FREE_EMPTY after core reset");
    expect_reg(REG_RULE_ERRORS, 32'd0, "RULE_ERRORS after core reset");
    expect_reg(REG_READ_ERRORS, 32'd0, "READ_ERRORS after core reset");
    expect_reg(REG_FRAMES, 32'd0, "FRAMES after core reset");
    expect_reg(REG_CLASS0 + 1, CLASS_RESET, "CLASS1 after core reset");
    expect_reg(REG_DEEP_LIMIT, DEEP_LIMIT_RESET, "DEEP_LIMIT after core reset");
    expect_reg(REG_DEEP_PAGES, 32'd0, "DEEP_PAGES after core reset");

    // Set up again on new chains
    host_ar_stall = 20;
    host_r_stall = 10;
    cpl_ready_mode = 0;
    reg_write(REG_CLASS0 + 1, 32'h0000_0104);
    calendar_on = 1;
    host_latency = 800.0;
    foreach (list[i])
      setup(list[i], 1, build_chain(list[i], 3, 64, 400, 20), 1, 0);

    // A reset of 8 cycles, released while beats of the old reads are still owed, so that the
    // new chains are fetched while the fabric side is still dropping them
    limit = $realtime + 3000.0;
    while (host_outstanding < 8 && $realtime < limit)
      cycles(1);
    rst_core_n = 0;
    calendar_on = 0;
    epoch++;
    clear_core_state();
    core_reset_time = $realtime;
    cycles(8);
    if (host_outstanding == 0)
      fail("core reset: no beat was owed when the short reset ended");
    $display("core reset: short reset released with %0d reads still owing beats", host_outstanding);
    ticket = reg_post(REG_ID);
    @(posedge clk_core);
    rst_core_n <= 1;
    reg_wait(ticket, value);
    if (value != 32'h5458_0000 + 32'(channels))
      fail($sformatf("ID reads %h after the short core reset", value));
    host_latency = 300.0;
    reg_write(REG_CLASS0 + 1, 32'h0000_0104);
    calendar_on = 1;
    foreach (list[i])
      setup(list[i], 1, build_chain(list[i], 1, 64, 200, 20), 1, 0);
    finish_drained();

    // EVERY CHANNEL AT AN ODD WORD
    // Every channel sends word 0 of a frame of two segment rows and is then left out of the
    // calendar, so at the core reset each one has its frame open and its next word in the upper
    // half of a row. After the reset each channel's first data must be word 0 of its new frame.
    host_latency = 40.0;
    host_ar_stall = 0;
    host_r_stall = 0;
    for (int c = 0; c < channels; c++) begin
      all_channels.push_back(c);
      first[c] = frame_count[c];
      start_chain(c, region(c, 9));
      add_frame(c, $urandom_range(17, 32));
      setup(c, c % 2, frame_address[c][first[c]], 1, 0);
    end
    calendar_round_robin(all_channels, 2);
    calendar_on = 1;
    limit = $realtime + 8000.0;
    do begin
      cycles(16);
      odd = 0;
      for (int c = 0; c < channels; c++)
        if (slot_open[c] && slot_frame[c] == first[c]) begin
          calendar_valid[2 * c] = 0;
          odd++;
        end
      give_up_after(limit, $sformatf("every channel to send word 0 before the core reset (%0d of %0d did)", odd, channels));
    end while (odd < channels);
    calendar_on = 0;
    cycles(8);
    odd = 0;
    for (int c = 0; c < channels; c++)
      odd += slot_open[c] && slot_frame[c] == first[c] && slot_word[c] == 1;
    if (odd != channels)
      fail($sformatf("bench: %0d of %0d channels had sent exactly word 0 of their frame at the core reset", odd, channels));

    #0.2;
    rst_core_n = 0;
    epoch++;
    clear_core_state();
    core_reset_time = $realtime;
    cycles(8);
    @(posedge clk_core);
    rst_core_n <= 1;

    // One-word frames, requested from the release on. A depth-1 channel fetches only while its
    // segment is nearly empty, so there a stale word position can also stop the fetch.
    reg_write(REG_CLASS0 + 1, 32'h0000_0104);
    for (int c = 0; c < channels; c++) begin
      start_chain(c, region(c, 9));
      add_frame(c, $urandom_range(1, 8));
      setup(c, c % 2, frame_address[c][0], 1, 0);
    end
    calendar_round_robin(all_channels, 2);
    calendar_on = 1;
    limit = $realtime + 8000.0;
    for (int c = 0; c < channels; c++)
      while (frame_outcome[c][0] < DELIVERED) begin
        cycles(16);
        give_up_after(limit, $sformatf("channel %0d to send its first frame after the core reset", c));
      end
    finish_drained();
    for (int c = 0; c < channels; c++)
      if (frame_outcome[c][0] != DELIVERED)
        fail($sformatf("channel %0d: first frame after the core reset has outcome %0d, expected delivered", c, frame_outcome[c][0]));

    // EVERY CHANNEL THROUGH THE COPY LOOP
    // Each parked channel gets a frame of three segment rows and a KICK. Its landing fills the
    // empty segment, so the third row is copied only once the channel's own segment status shows
    // a free row. A copy on a wrong status overwrites a staged row, which the scoreboard sees, or
    // never comes, which leaves the page in use at the drained PAGES check.
    for (int c = 0; c < channels; c++) begin
      add_frame(c, $urandom_range(33, 48));
      kick(c);
    end
    calendar_on = 1;
    finish_drained();
    $display("core reset: %0d channels reset at word 1 of an open frame", channels);
  endtask

  // FABRIC RESET ALONE
  function automatic bit read_outstanding(int channel, int frame, longint unsigned line);
    foreach (host.reads[i])
      if (host.reads[i].channel == channel && host.reads[i].epoch == epoch
          && (frame == NO_FRAME ? host.reads[i].frame == NO_FRAME && host.reads[i].line == line : host.reads[i].frame == frame))
        return 1;
    return 0;
  endfunction

  function automatic bit burst_settled(int channel, int frame, int first_line, real deadline);
    foreach (bursts[channel][i])
      if (bursts[channel][i].frame == frame && bursts[channel][i].first_line == first_line)
        return bursts[channel][i].landed && bursts[channel][i].landed_time < deadline;
    return 0;
  endfunction

  // A read on AR when the reset begins has been presented, so the host model counts it as lost
  task automatic fabric_reset_pulse(int length = 40);
    #0.3;
    ar_waiting_at_reset = axi_arvalid;
    ar_waiting_address = axi_araddr;
    ar_waiting_length = axi_arlen;
    rst_fabric_n = 0;
    repeat (length)
      @(posedge clk_fabric);
    rst_fabric_n <= 1;
  endtask

  task automatic run_fabric_reset();
    int list [$];
    int victim;
    int slow = 7;
    longint unsigned error_at;
    longint unsigned next_header;
    bit next_header_lost;
    bit reached;
    int kicked = 11;
    int stopped = 13;
    int tail_held = 15;
    int failed = 19;
    int first_failed = 21;
    int cut = 23;
    longint unsigned kicked_line;
    real limit;
    int busy [$];
    bit is_busy [MAX_CHANNELS];
    int held_channel [$];
    int held_frame [$];
    int held_word [$];
    int holders [$];
    int high_page_channel = 45;
    int streaming [$];
    longint unsigned waiting_entry;
    logic [31:0] value;

    for (int i = 0; i < 16; i++)
      list.push_back(spread(i, 16) + 3);
    host_latency = 300.0;
    host_r_stall = 10;
    allow_skip = 1;
    reg_write(REG_CLASS0 + 1, 32'h0000_0104);
    list.push_back(kicked);
    calendar_round_robin(list, 2);
    void'(list.pop_back());
    calendar_on = 1;
    foreach (list[i])
      setup(list[i], 1, build_chain(list[i], 2, 100, 300, 20), 1, 0);
    start_chain(kicked, region(kicked, 0));
    kicked_line = longint'(chain_tail[kicked][39:4]);
    setup(kicked, 1, chain_tail[kicked], 1, 0);

    // The first burst of one frame answers its second beat with an error and then stops, so the
    // reset falls inside a burst whose error the core has already seen.
    victim = list[5];
    error_at = frame_address[victim][1][39:4] + 36'd2;
    error_line[error_at] = 2'b10;
    host_hold_line = error_at + 1;
    host_hold = 1;
    limit = $realtime + 6000.0;
    do begin
      @(posedge clk_fabric);
      reached = host_holding && host_error_time > 0.0 && $realtime > host_error_time + 40.0 && host_outstanding >= 3;
    end while (!reached && $realtime < limit);
    if (!reached) begin
      fail($sformatf("fabric reset: burst with an error not held with three reads outstanding (holding %0d, %0d outstanding)",
                     host_holding, host_outstanding));
      finish_run();
    end

    // Two more header reads are lost behind the held burst: the stop record of a parked channel
    // read again after KICK, with a second KICK while it is outstanding, and the first record of
    // a channel stopped while its read is outstanding. The first is issued again, the second not.
    add_frame(kicked, 120);
    kick(kicked);
    start_chain(stopped, region(stopped, 0));
    add_frame(stopped, 80);
    setup(stopped, 1, frame_address[stopped][0], 1, 0);
    limit = $realtime + 2000.0;
    while (header_reads[kicked_line] < 2 || !header_reads.exists(frame_address[stopped][0][39:4])) begin
      cycles(1);
      give_up_after(limit, "the header reads to be lost in the fabric reset");
    end
    kick(kicked);
    stop(stopped);
    while (doorbells.size() > 0)
      cycles(1);
    cycles(8);
    fabric_reset_pulse();
    host_hold = 0;
    finish_drained();
    if (header_reads[kicked_line] < 3 || frame_outcome[kicked][0] != DELIVERED)
      fail($sformatf("fabric reset: channel %0d read its stop record %0d times and has frame outcome %0d after losing the read that KICK caused",
                     kicked, header_reads[kicked_line], frame_outcome[kicked][0]));
    if (header_reads[frame_address[stopped][0][39:4]] != 1)
      fail($sformatf("fabric reset: stopped channel %0d read its first record %0d times", stopped,
                     header_reads[frame_address[stopped][0][39:4]]));
    if (error_bursts[victim] != 1 || frame_done[victim][1] != 2)
      fail($sformatf("channel %0d: %0d bursts with an error and FRAME_DONE %0d for the frame lost with it",
                     victim, error_bursts[victim], frame_done[victim][1]));
    $display("fabric reset: first read at edge %0d after the release, %0d frames skipped, %0d abort results",
             host.first_read_after_reset, skipped_total, slot_abort_total);

    // Slow channel in frame A (768 bytes) when the fabric alone is reset. A's data and B's first
    // data have landed, and the burst with B's last byte is held back by the host, so B must be
    // aborted at byte 256 and C must follow with its own sop.
    host_latency = 200.0;
    host_stall_channel = slow;
    host_stall_frame = 1;
    host_stall_last = 1;
    host_stall_extra = 3000.0;
    reg_write(REG_CLASS0 + 2, 32'h0000_020C);
    start_chain(slow, region(slow, 0));
    add_frame(slow, 768);
    add_frame(slow, 384);
    add_frame(slow, 200);
    add_frame(slow, 77);
    next_header = longint'(frame_address[slow][2][39:4]);
    calendar_clear(8);
    calendar_valid[0] = 1;
    calendar_channel[0] = slow;
    calendar_on = 1;
    setup(slow, 2, frame_address[slow][0], 1, 0);

    limit = $realtime + 4000.0;
    do begin
      @(posedge clk_fabric);
      reached = slot_open[slow] && slot_frame[slow] == 0 && slot_word[slow] > 0
                && frame_landed[slow][0] >= 0.0 && frame_landed[slow][0] < $realtime - 40.0
                && burst_settled(slow, 1, 0, $realtime - 40.0)
                && host_stall_end > $realtime && read_outstanding(slow, 1, 0);
    end while (!reached && frame_outcome[slow][0] <= OPEN && $realtime < limit);
    if (!reached) begin
      fail($sformatf("fabric reset: channel %0d never had frame A open with B staged and B's last burst outstanding (A outcome %0d, word %0d)",
                     slow, frame_outcome[slow][0], slot_word[slow]));
      finish_run();
    end
    next_header_lost = read_outstanding(slow, NO_FRAME, next_header);
    $display("fabric reset: channel %0d reset at word %0d of frame A, header of C %s", slow, slot_word[slow],
             next_header_lost ? "outstanding" : "not outstanding");
    fabric_reset_pulse();
    finish_drained();

    if (frame_outcome[slow][0] != DELIVERED || frame_done[slow][0] != 1)
      fail($sformatf("fabric reset: frame A of channel %0d has outcome %0d and FRAME_DONE %0d, expected delivered and not lost",
                     slow, frame_outcome[slow][0], frame_done[slow][0]));
    if (frame_outcome[slow][1] != ABORTED || frame_abort_word[slow][1] != 32 || frame_done[slow][1] != 2)
      fail($sformatf("fabric reset: frame B of channel %0d has outcome %0d at word %0d and FRAME_DONE %0d, expected abort at word 32 and lost",
                     slow, frame_outcome[slow][1], frame_abort_word[slow][1], frame_done[slow][1]));
    for (int f = 2; f < 4; f++)
      if (frame_outcome[slow][f] != DELIVERED || frame_done[slow][f] != 1)
        fail($sformatf("fabric reset: frame %0d of channel %0d has outcome %0d and FRAME_DONE %0d, expected delivered and not lost",
                       f, slow, frame_outcome[slow][f], frame_done[slow][f]));
    if (next_header_lost && header_reads[next_header] < 2)
      fail($sformatf("fabric reset: header of frame C of channel %0d was lost and read %0d times", slow, header_reads[next_header]));
    if (abort_records[slow] == 0)
      fail($sformatf("fabric reset: no ABORT record for channel %0d", slow));

    // The last data read of a frame has handed over its data beats, and its header beat is held
    // back when the fabric is reset. The read is outstanding, so none of it is used: the frame is
    // aborted at that read's first byte, and the next record is read again.
    host_stall_extra = 0.0;
    host_latency = 150.0;
    start_chain(tail_held, region(tail_held, 0));
    add_frame(tail_held, 200);
    add_frame(tail_held, 90);
    host_hold_line = longint'(frame_address[tail_held][1][39:4]);
    host_hold = 1;
    calendar_clear(8);
    calendar_valid[0] = 1;
    calendar_channel[0] = tail_held;
    calendar_on = 1;
    setup(tail_held, 2, frame_address[tail_held][0], 1, 0);
    limit = $realtime + 3000.0;
    do begin
      @(posedge clk_fabric);
      give_up_after(limit, "the header beat of the last data read to be held");
    end while (!host_holding);
    cycles(20);
    fabric_reset_pulse();
    host_hold = 0;
    finish_drained();
    if (frame_outcome[tail_held][0] == DELIVERED || frame_done[tail_held][0] != 2 || frame_outcome[tail_held][1] != DELIVERED)
      fail($sformatf("fabric reset: channel %0d frames have outcomes %0d and %0d and FRAME_DONE %0d, expected the first cut and lost, the second delivered",
                     tail_held, frame_outcome[tail_held][0], frame_outcome[tail_held][1], frame_done[tail_held][0]));

    // ROWS BEFORE A FAILED OR LOST BEAT
    // Three channels read a 384-byte frame in three bursts of one page each. The second burst of
    // the first channel answers its fourth beat (bytes 176 to 191) with an error, and the fourth
    // beat of the third channel's second burst is held back until the fabric is reset. Both lose
    // the row of bytes 160 to 191, so they send words 0 to 19 and abort at word 20. The second
    // channel's first burst fails at its fourth beat, which lies in the frame's second row, so that
    // frame sends words 0 to 3 and aborts at word 4 instead of being skipped. No channel is
    // requested before its beats have long reached the core side.
    host_latency = 100.0;
    start_chain(failed, region(failed, 0));
    add_frame(failed, 384);
    add_frame(failed, 100);
    error_line[frame_address[failed][0][39:4] + 36'd12] = 2'b10;
    start_chain(first_failed, region(first_failed, 0));
    add_frame(first_failed, 384);
    add_frame(first_failed, 100);
    error_line[frame_address[first_failed][0][39:4] + 36'd4] = 2'b10;
    start_chain(cut, region(cut, 0));
    add_frame(cut, 384);
    add_frame(cut, 100);
    setup(failed, 2, frame_address[failed][0], 1, 0);
    setup(first_failed, 2, frame_address[first_failed][0], 1, 0);
    limit = $realtime + 3000.0;
    while (frame_landed[failed][1] < 0.0 || channel_outstanding[failed] != 0
           || frame_landed[first_failed][1] < 0.0 || channel_outstanding[first_failed] != 0) begin
      cycles(8);
      give_up_after(limit, $sformatf("the frames of channels %0d and %0d to land", failed, first_failed));
    end
    host_hold_line = frame_address[cut][0][39:4] + 36'd12;
    host_hold = 1;
    setup(cut, 2, frame_address[cut][0], 1, 0);
    do begin
      @(posedge clk_fabric);
      give_up_after(limit, $sformatf("the fourth beat of the second burst of channel %0d to be held", cut));
    end while (!host_holding);
    cycles(40);
    fabric_reset_pulse();
    host_hold = 0;
    calendar_clear(12);
    calendar_valid[0] = 1;
    calendar_channel[0] = failed;
    calendar_valid[4] = 1;
    calendar_channel[4] = cut;
    calendar_valid[8] = 1;
    calendar_channel[8] = first_failed;
    calendar_on = 1;
    finish_drained();
    if (frame_outcome[failed][0] != ABORTED || frame_abort_word[failed][0] != 20 || frame_outcome[failed][1] != DELIVERED)
      fail($sformatf("channel %0d: frame with an error at byte 176 has outcome %0d at word %0d, next frame outcome %0d; expected abort at word 20, then delivered",
                     failed, frame_outcome[failed][0], frame_abort_word[failed][0], frame_outcome[failed][1]));
    if (frame_outcome[first_failed][0] != ABORTED || frame_abort_word[first_failed][0] != 4 || frame_outcome[first_failed][1] != DELIVERED)
      fail($sformatf("channel %0d: frame with an error at byte 48 has outcome %0d at word %0d, next frame outcome %0d; expected abort at word 4, then delivered",
                     first_failed, frame_outcome[first_failed][0], frame_abort_word[first_failed][0], frame_outcome[first_failed][1]));
    if (frame_outcome[cut][0] != ABORTED || frame_abort_word[cut][0] != 20 || frame_done[cut][0] != 2
        || frame_outcome[cut][1] != DELIVERED || frame_done[cut][1] != 1)
      fail($sformatf("fabric reset: channel %0d frame cut at byte 176 has outcome %0d at word %0d and FRAME_DONE %0d, next frame outcome %0d and FRAME_DONE %0d; expected abort at word 20 and lost, then delivered",
                     cut, frame_outcome[cut][0], frame_abort_word[cut][0], frame_done[cut][0], frame_outcome[cut][1], frame_done[cut][1]));

    // LOST READS BEHIND A BUSY REFILL
    // Sixteen channels stream 128-byte bursts at the full slot rate, so the refill keeps the
    // context pipeline busy while the engine drains lost reads. Before each of four fabric resets
    // the host holds back the fifth beat of one burst long enough for the first four to reach the
    // engine, so that frame must send two rows of the burst and abort at the third. In the second
    // and fourth round the completion stream is stopped behind five SETUP_REJECT records, one more
    // than the record queue holds, so the lost read also waits for a record entry.
    for (int i = 0; i < 16; i++) begin
      busy.push_back(100 + 9 * i);
      is_busy[100 + 9 * i] = 1;
    end
    host_latency = 100.0;
    calendar_round_robin(busy, 2);
    calendar_on = 1;
    foreach (busy[i])
      setup(busy[i], 2, build_chain(busy[i], 4, 160, 400, 0), 1, 0);
    cycles(200);
    for (int round = 0; round < 4; round++) begin
      bit found;
      limit = $realtime + 3000.0;
      do begin
        @(posedge clk_fabric);
        give_up_after(limit, "a full burst of a streaming channel at the port");
        found = host.reads.size() > 0 && host.reads[0].epoch == epoch && host.reads[0].frame != NO_FRAME
                && host.reads[0].channel >= 0 && is_busy[host.reads[0].channel]
                && host.reads[0].beats == 8 && host.reads[0].data_beats == 8 && host.beat < 2;
      end while (!found);
      held_channel.push_back(host.reads[0].channel);
      held_frame.push_back(host.reads[0].frame);
      held_word.push_back(2 * (host.reads[0].first_line + 4));
      host_hold_line = host.reads[0].line + 4;
      host_hold = 1;
      do begin
        @(posedge clk_fabric);
        give_up_after(limit, "the fifth beat of the burst to be held");
      end while (!host_holding);
      cycles(48);
      if (round % 2 == 1) begin
        cpl_ready_mode = 3;
        repeat (5)
          setup(held_channel[round], 2, region(held_channel[round], 0), 1, 1);
        while (doorbells.size() > 0)
          cycles(1);
        cycles(16);
      end
      fabric_reset_pulse();
      host_hold = 0;
      cycles(40);
      cpl_ready_mode = 0;
      cycles(150);
    end
    finish_drained();
    foreach (held_channel[i])
      if (frame_outcome[held_channel[i]][held_frame[i]] != ABORTED || frame_abort_word[held_channel[i]][held_frame[i]] != held_word[i]
          || frame_done[held_channel[i]][held_frame[i]] != 2)
        fail($sformatf("fabric reset: channel %0d frame %0d held at byte %0d has outcome %0d at word %0d and FRAME_DONE %0d; expected abort at word %0d and lost",
                       held_channel[i], held_frame[i], 8 * held_word[i], frame_outcome[held_channel[i]][held_frame[i]],
                       frame_abort_word[held_channel[i]][held_frame[i]], frame_done[held_channel[i]][held_frame[i]], held_word[i]));
    $display("fabric reset: %0d rounds behind a busy refill, %0d frames skipped, %0d abort results", held_channel.size(),
             skipped_total, slot_abort_total);

    // READ WAITING ON AR
    // Eight streaming channels queue their reads behind a data read that waits for ARREADY when
    // the fabric is reset. That read was presented, so it is lost: its frame aborts at the read's
    // row, or is skipped at its first row, with FRAME_DONE lost, and the read never comes again.
    // Each read decided behind it may be lost the same way or be issued after the reset, and the
    // host model accepts either for every frame in progress.
    for (int i = 0; i < 8; i++)
      streaming.push_back(250 + 2 * i);
    host_latency = 100.0;
    calendar_round_robin(streaming, 2);
    calendar_on = 1;
    foreach (streaming[i])
      setup(streaming[i], 2, build_chain(streaming[i], 2, 200, 500, 0), 1, 0);
    cycles(300);
    held_ar_channel = HOLD_ANY;
    limit = $realtime + 2000.0;
    while (!held_ar_waiting) begin
      cycles(1);
      give_up_after(limit, "a data read waiting for ARREADY");
    end
    waiting_entry = line_info[longint'(axi_araddr[39:4])];
    cycles(250);
    if (!axi_arvalid || line_info[longint'(axi_araddr[39:4])] != waiting_entry)
      fail("bench: the held data read left AR before the fabric reset");
    fabric_reset_pulse();
    held_ar_channel = -1;
    finish_drained();
    begin
      int channel = entry_channel(waiting_entry);
      int frame = entry_frame(waiting_entry);
      int word = 2 * entry_line(waiting_entry);
      int affected = 0;
      int lost = 0;
      // An underrun before the read's row is allowed, since the hold also starves the channel
      if (word == 0 ? frame_outcome[channel][frame] != SKIPPED
                    : frame_outcome[channel][frame] != ABORTED || frame_abort_word[channel][frame] > word)
        fail($sformatf("fabric reset: channel %0d frame %0d, whose read of byte %0d waited on AR, has outcome %0d at word %0d; expected %s",
                       channel, frame, 8 * word, frame_outcome[channel][frame], frame_abort_word[channel][frame],
                       word == 0 ? "skipped" : $sformatf("abort by word %0d", word)));
      if (frame_done[channel][frame] != 2)
        fail($sformatf("fabric reset: channel %0d frame %0d, whose read waited on AR, has FRAME_DONE %0d, expected lost",
                       channel, frame, frame_done[channel][frame]));
      foreach (streaming[i])
        for (int f = 0; f < frame_count[streaming[i]]; f++)
          if (frame_reset_loss[streaming[i]][f] && !(streaming[i] == channel && f == frame)) begin
            affected++;
            lost += frame_done[streaming[i]][f] == 2;
          end
      $display("fabric reset: read of channel %0d frame %0d byte %0d lost on AR; of %0d other frames in progress, %0d lost a read",
               channel, frame, 8 * word, affected, lost);
    end

    // CUT READ IN PAGE 97
    // Pages are taken lowest first, so the data read that follows 97 takes from an empty pool
    // lands in page 97, which the random resets above never reach. Four channels that are never
    // requested hold those pages, one each and 93 more under DEEP_LIMIT. The first burst of a
    // 384-byte frame then lands two rows in page 97 and is held at its fifth beat across the
    // reset, so that frame must abort at word 8 and the next one must follow with its own sop.
    // The spare page was loaded when no more pages than the peak were in use, so a peak of 97 or
    // more would move the read to a lower page.
    reg_read(REG_PAGES, value);
    if (value[7:0] != 8'd0 || value[15:8] >= 8'd97)
      fail($sformatf("bench: PAGES reads %h before the pool fills, so the next read need not land in page 97", value));
    reg_write(REG_CLASS0 + 3, 32'h0000_0120);   // depth 32, 64-byte chunks
    reg_write(REG_DEEP_LIMIT, 32'd93);
    for (int i = 0; i < 4; i++) begin
      holders.push_back(40 + i);
      start_chain(40 + i, region(40 + i, 0));
      add_frame(40 + i, 6000);
      setup(40 + i, 3, frame_address[40 + i][0], 1, 0);
    end
    limit = $realtime + 4000.0;
    do begin
      cycles(64);
      give_up_after(limit, "four unrequested channels to hold 97 pages");
      reg_read(REG_PAGES, value);
    end while (value[7:0] < 8'd97 || host_outstanding != 0);
    cycles(40);
    reg_read(REG_PAGES, value);
    if (value[7:0] != 8'd97)
      fail($sformatf("PAGES reads %h with four unrequested channels of depth 32 and DEEP_LIMIT 93, expected 97 pages in use", value));
    expect_reg(REG_DEEP_PAGES, 32'd93, "four unrequested channels of depth 32 and DEEP_LIMIT 93");

    start_chain(high_page_channel, region(high_page_channel, 0));
    add_frame(high_page_channel, 384);
    add_frame(high_page_channel, 100);
    host_hold_line = frame_address[high_page_channel][0][39:4] + 36'd5;
    host_hold = 1;
    setup(high_page_channel, 2, frame_address[high_page_channel][0], 1, 0);
    do begin
      @(posedge clk_fabric);
      give_up_after(limit, $sformatf("the fifth beat of the first burst of channel %0d to be held", high_page_channel));
    end while (!host_holding);
    cycles(40);
    reg_read(REG_PAGES, value);
    if (value[7:0] != 8'd98)
      fail($sformatf("PAGES reads %h with the first beats of channel %0d landed, expected 98 pages in use", value, high_page_channel));
    fabric_reset_pulse();
    host_hold = 0;
    foreach (holders[i])
      stop(holders[i]);
    calendar_clear(8);
    calendar_valid[0] = 1;
    calendar_channel[0] = high_page_channel;
    calendar_on = 1;

    // Bounded, so that a channel stuck behind page 97 fails here and not at the watchdog
    limit = $realtime + 3000.0;
    while (frame_outcome[high_page_channel][1] != DELIVERED) begin
      cycles(16);
      give_up_after(limit, $sformatf("channel %0d to send the frame after the one cut in page 97", high_page_channel));
    end
    finish_drained();
    if (frame_outcome[high_page_channel][0] != ABORTED || frame_abort_word[high_page_channel][0] != 8 || frame_done[high_page_channel][0] != 2
        || frame_done[high_page_channel][1] != 1)
      fail($sformatf("fabric reset: channel %0d frame cut at byte 64 of page 97 has outcome %0d at word %0d and FRAME_DONE %0d, next frame FRAME_DONE %0d; expected abort at word 8 and lost, then not lost",
                     high_page_channel, frame_outcome[high_page_channel][0], frame_abort_word[high_page_channel][0], frame_done[high_page_channel][0],
                     frame_done[high_page_channel][1]));

    reset_across_fetch();
  endtask

  // RESET ACROSS A FETCH DECISION
  // A depth-2 channel with 32-byte chunks reads a 96-byte frame in three reads. The first returns
  // at once and the second after 600 ns, so the third is decided once the first read's page is
  // freed, while the second is outstanding. The fabric is reset 6 to 25 ns after the first read's
  // last beat, one channel a nanosecond, so that the reset reaches the core in every cycle around
  // that decision. The second read is lost, so the frame must abort at word 4 with FRAME_DONE lost,
  // whatever becomes of the third, and the next frame, whose header the third read carries, must
  // be sent whole.
  task automatic reset_across_fetch();
    int list [$];
    real limit;

    host_latency = 300.0;
    reg_write(REG_CLASS0 + 4, 32'h0000_0002);   // depth 2, 32-byte chunks
    for (int k = 0; k < 20; k++) begin
      int channel = 270 + k;
      longint unsigned line;

      start_chain(channel, region(channel, 0));
      add_frame(channel, 96);
      add_frame(channel, 40);
      line = longint'(frame_address[channel][0][39:4]);
      host_line_latency[line] = 20.0;
      host_line_latency[line + 1] = 20.0;
      host_line_latency[line + 3] = 600.0;
      setup(channel, 4, frame_address[channel][0], 1, 0);
      limit = $realtime + 2000.0;
      while (bursts[channel].size() == 0 || !bursts[channel][0].landed) begin
        @(posedge clk_fabric);
        give_up_after(limit, $sformatf("the first read of channel %0d", channel));
      end
      #(6.0 + real'(k));
      fabric_reset_pulse();
      cycles(60);
      list.push_back(channel);
    end
    calendar_round_robin(list, 2);
    calendar_on = 1;
    finish_drained();
    foreach (list[i])
      if (frame_outcome[list[i]][0] != ABORTED || frame_abort_word[list[i]][0] != 4 || frame_done[list[i]][0] != 2
          || frame_outcome[list[i]][1] != DELIVERED || frame_done[list[i]][1] != 1)
        fail($sformatf("fabric reset: channel %0d reset %0d ns after its first read, frame with its second read lost has outcome %0d at word %0d and FRAME_DONE %0d, next frame outcome %0d and FRAME_DONE %0d; expected abort at word 4 and lost, then delivered",
                       list[i], 6 + i, frame_outcome[list[i]][0], frame_abort_word[list[i]][0], frame_done[list[i]][0],
                       frame_outcome[list[i]][1], frame_done[list[i]][1]));
  endtask

  // TWO LOST READS OF ONE FRAME
  // A channel of depth 4 with 128-byte chunks is not requested while its reads are in flight.
  // Frame A (129 to 256 bytes) lands in two pages, and frame B (257 to 800 bytes) gets its first
  // two reads of 8 beats each. The channel then waits at its depth with the last read of B not
  // issued. Both reads of B are lost in one fabric reset of 2 to 60 cycles, or both return an
  // error response, the first in B's first row. B must be skipped with bit 59 set, and frame C
  // after it, which no loss or error touched, must get bit 59 at 0.
  // One channel requested once in 8 cycles is not covered by the full-rate rule, so the later
  // frames may underrun, but only in place of a word that had not landed.
  function automatic int frame_reads(int channel, int frame);
    int count = 0;
    foreach (host.reads[i])
      if (host.reads[i].channel == channel && host.reads[i].epoch == epoch && host.reads[i].frame == frame)
        count++;
    return count;
  endfunction

  // Both reads of frame 1 wait at the port with no beat taken, and nothing else of it was issued
  function automatic bit two_reads_waiting(int channel);
    int lines [$];
    foreach (host.reads[i])
      if (host.reads[i].channel == channel && host.reads[i].epoch == epoch && host.reads[i].frame == 1) begin
        if (host.reads[i].data_beats != 8 || (i == 0 && host.beat > 0))
          return 0;
        lines.push_back(host.reads[i].first_line);
      end
    return lines.size() == 2 && lines[0] == 0 && lines[1] == 8 && frame_fetched[channel][1] == 256
           && !(axi_arvalid && line_info.exists(longint'(axi_araddr[39:4])) && entry_channel(line_info[longint'(axi_araddr[39:4])]) == channel);
  endfunction

  task automatic run_lost_twice(bit errors, int rounds);
    logic [1:0] responses [2];
    int beats [2];
    real limit;

    allow_skip = 1;
    reg_write(REG_CLASS0 + 1, 32'h0000_0204);   // depth 4, 128-byte chunks
    for (int round = 0; round < rounds; round++) begin
      int channel = 30 + 37 * round;
      int latency = $urandom_range(300, 800);
      int pulse = $urandom_range(2, 60);
      logic [39:0] head;
      longint unsigned data_line;

      // A, B and the first 256 bytes of B lie below one 4 KB boundary
      host_latency = real'(latency) * core_period;
      head = region(channel, 0) + 40'(16 * $urandom_range(0, 256 - 34));
      start_chain(channel, head);
      add_frame(channel, $urandom_range(129, 256));
      add_frame(channel, $urandom_range(257, 800));
      add_frame(channel, $urandom_range(33, 800));
      add_frame(channel, $urandom_range(33, 800));
      data_line = longint'(frame_address[channel][1][39:4]) + 1;
      if (errors) begin
        beats[0] = $urandom_range(0, 1);
        beats[1] = 8 + $urandom_range(0, 7);
        for (int i = 0; i < 2; i++) begin
          responses[i] = $urandom_range(0, 1) ? 2'b10 : 2'b11;
          error_line[data_line + longint'(beats[i])] = responses[i];
        end
      end
      underrun_only_when_dry[channel] = 1;
      setup(channel, 1, head, 1, 0);

      // Frame A landed, both reads of B accepted
      limit = $realtime + 4000.0 * core_period;
      do begin
        @(posedge clk_fabric);
        give_up_after(limit, $sformatf("channel %0d to land frame A and fetch the first two reads of frame B", channel));
      end while (frame_reads(channel, 1) < 2 || frame_landed[channel][0] < 0.0 || $realtime < frame_landed[channel][0] + 40.0);
      if (!two_reads_waiting(channel)) begin
        fail($sformatf("bench: channel %0d does not have exactly its reads of B at bytes 0 and 128 waiting with no beat taken (%0d reads of B, %0d bytes of B fetched)",
                       channel, frame_reads(channel, 1), frame_fetched[channel][1]));
        finish_run();
      end

      if (errors) begin
        while (frame_reads(channel, 1) > 0) begin
          @(posedge clk_fabric);
          give_up_after(limit, $sformatf("the reads of frame B of channel %0d to return", channel));
        end
        $display("lost twice: channel %0d frame B (%0d bytes), reads at bytes 0 and 128 answered with RRESP %0d at beat %0d and RRESP %0d at beat %0d, %0d bytes of B fetched, %0d bursts with an error",
                 channel, frame_length[channel][1], responses[0], beats[0], responses[1], beats[1] - 8, frame_fetched[channel][1],
                 error_bursts[channel]);
        if (error_bursts[channel] != 2)
          fail($sformatf("bench: channel %0d took %0d bursts with an error, expected the two reads of frame B", channel, error_bursts[channel]));
      end else begin
        $display("lost twice: channel %0d frame B (%0d bytes), reads at bytes 0 and 128 outstanding with no beat taken at the fabric reset of %0d cycles at %0.3f ns, %0d bytes of B fetched",
                 channel, frame_length[channel][1], pulse, $realtime, frame_fetched[channel][1]);
        fabric_reset_pulse(pulse);
      end

      calendar_clear(8);
      calendar_valid[0] = 1;
      calendar_channel[0] = channel;
      calendar_on = 1;
      finish_drained();
      if (frame_outcome[channel][1] != SKIPPED || frame_done[channel][1] != 2)
        fail($sformatf("lost twice: channel %0d frame B has outcome %0d and FRAME_DONE %0d, expected skipped and lost",
                       channel, frame_outcome[channel][1], frame_done[channel][1]));
      if (frame_outcome[channel][0] != DELIVERED || frame_done[channel][0] != 1)
        fail($sformatf("lost twice: channel %0d frame A has outcome %0d and FRAME_DONE %0d, expected delivered and bit 59 at 0",
                       channel, frame_outcome[channel][0], frame_done[channel][0]));
      for (int f = 2; f < 4; f++)
        if (!(frame_outcome[channel][f] inside {DELIVERED, ABORTED}) || frame_done[channel][f] != 1)
          fail($sformatf("lost twice: channel %0d frame %0d (%0d bytes) has outcome %0d and FRAME_DONE %0d, expected sent and bit 59 at 0",
                         channel, f, frame_length[channel][f], frame_outcome[channel][f], frame_done[channel][f]));
    end
  endtask

  // COMPLETION BACK-PRESSURE
  task automatic run_backpressure();
    int list [$];
    logic [31:0] value;

    for (int i = 0; i < 16; i++)
      list.push_back(spread(i, 16) + 5);
    host_latency = 300.0;
    cpl_ready_mode = 1;
    reg_write(REG_CLASS0 + 1, 32'h0000_0104);
    calendar_round_robin(list, 2);
    calendar_on = 1;
    foreach (list[i])
      setup(list[i], 1, build_chain(list[i], 2, 64, 300, 20), 1, 0);
    for (int i = 0; i < 3; i++) begin
      cycles(1000);
      reg_read(REG_PAGES, value);
      if (value[31:16] != 0 || value[7:0] > PAGE_COUNT || value[15:8] > PAGE_COUNT || value[15:8] < value[7:0])
        fail($sformatf("PAGES reads %h during traffic", value));
    end
    finish_drained();
    $display("backpressure: %0d data and %0d abort results", slot_data_total, slot_abort_total);
    completion_stopped();
  endtask

  // COMPLETION STREAM STOPPED UNDER LOAD
  // Thirty-two channels in three classes send short frames while reads return after 240 to 720
  // cycles. After 2,000 cycles the queue manager stops taking records for 3,000 cycles. Fetching
  // may stop, but data that has landed must still reach the slot interface, so a request finds
  // no idle or abort result where its data landed more than 800 cycles before.
  task automatic completion_stopped();
    int list [$];
    logic [31:0] value;
    longint data_before;

    for (int i = 0; i < 32; i++)
      list.push_back(12 * i + 7);
    reg_write(REG_CLASS0 + 1, 32'h0000_0104);
    reg_write(REG_CLASS0 + 2, 32'h0000_0002);
    reg_write(REG_CLASS0 + 3, 32'h0000_1001);
    host_latency = 720.0 * core_period;
    host_latency_floor = 240.0 * core_period;
    staged_bound = 800.0 * core_period;
    calendar_round_robin(list, 2);
    calendar_on = 1;
    foreach (list[i])
      setup(list[i], 1 + i % 3, build_chain(list[i], 6, 1, 100, 0), 1, 0);
    cycles(2000);

    cpl_ready_mode = 3;
    data_before = slot_data_total;
    cycles(3000);
    $display("completion stopped: %0d data words sent in 3,000 cycles without a record taken", slot_data_total - data_before);
    cpl_ready_mode = 0;

    finish_drained();
    staged_bound = -1.0;
    host_latency_floor = -1.0;
  endtask

  // After STOP the frames that were never sent are cut, and the next frame sent is first.
  function automatic void cut_chain(int channel, int first);
    if (stopped_now(channel))
      check_stop_records(channel);
    if (slot_open[channel]) begin
      frame_outcome[channel][slot_frame[channel]] = ABORTED;
      abort_owed[channel] = 1;
    end
    for (int f = slot_frame[channel]; f < first; f++)
      if (frame_outcome[channel][f] <= OPEN)
        frame_outcome[channel][f] = CUT;
    slot_frame[channel] = first;
    slot_open[channel] = 0;
    slot_word[channel] = 0;
    done_next[channel] = first;
    restart_first[channel] = first;
  endfunction

  // A channel at rest starts on a new chain of one frame. After STOP the old chain must not be
  // read again.
  function automatic void start_fresh(int channel, int class_index, logic [39:0] head, int length);
    bit restart = stopped_now(channel);
    cut_chain(channel, frame_count[channel]);
    start_chain(channel, head);
    add_frame(channel, length);
    setup(channel, class_index, head, 1, 0, restart);
  endfunction

  // STOP ACROSS A ROW COPY
  // Each channel's frame is staged before the calendar runs. The calendar requests every channel
  // twice, and the second request empties a segment row, so the refill copies the next one. STOP
  // is taken from 0 to 15 cycles after that request. A second round of the calendar must then
  // find abort for the open frame and idle after it, never the copied row.
  // The block may hold qm_db_ready low for a few cycles after a STOP, so the second requests are
  // 6 cycles apart, each channel offers its STOP early by the lag that it last saw, and rounds go
  // on until every delay has been taken. Each delay is taken on two of the channels, alternating
  // with the channel's place in the list.
  task automatic stop_across_copy(int sweep [$]);
    int spacing = 2 * sweep.size();
    int length = spacing + 6 * sweep.size();
    int first [$];
    int target [$];
    int lag [$];
    int delay_seen;
    logic [15:0] delays_seen [$];
    bit pending;
    int last_step;
    real round_edge;
    logic [31:0] value;
    real limit;

    host_latency = 20.0;
    host_ar_stall = 0;
    host_r_stall = 0;
    reg_write(REG_CLASS0 + 5, 32'h0000_0202);   // depth 2, 128-byte chunks
    calendar_clear(length);
    foreach (sweep[i]) begin
      calendar_valid[2 * i] = 1;
      calendar_channel[2 * i] = sweep[i];
      calendar_valid[spacing + 6 * i] = 1;
      calendar_channel[spacing + 6 * i] = sweep[i];
      delays_seen.push_back(i % 2 ? 16'h5555 : 16'hAAAA);
      target.push_back(0);
      lag.push_back(0);
    end

    for (int round = 0; round < 24; round++) begin
      pending = 0;
      last_step = length;
      foreach (sweep[i]) begin
        target[i] = 0;
        while (target[i] < 15 && delays_seen[i][target[i]])
          target[i]++;
        pending |= delays_seen[i] != 16'hFFFF;
        if (spacing + 6 * i + target[i] - lag[i] + 1 > last_step)
          last_step = spacing + 6 * i + target[i] - lag[i] + 1;
      end
      if (!pending)
        break;

      first.delete();
      foreach (sweep[i]) begin
        first.push_back(frame_count[sweep[i]]);
        start_fresh(sweep[i], 5, region(sweep[i], 8) + 40'(4096 * round), 96);
      end

      // Staged: the frame and the stop record behind it have landed
      limit = $realtime + 2000.0;
      foreach (sweep[i])
        while (channel_outstanding[sweep[i]] != 0 || frame_landed[sweep[i]][first[i]] < 0.0 || doorbells.size() > 0) begin
          cycles(2);
          give_up_after(limit, $sformatf("the frame of channel %0d before STOP", sweep[i]));
        end
      cycles(30);

      // First round, with the STOPs
      @(posedge clk_core);
      #0.1;
      calendar_position = 0;
      calendar_on = 1;
      round_edge = $realtime - 0.1 + 2.0 * core_period;
      for (int step = 0; step < last_step; step++) begin
        foreach (sweep[i])
          if (step == spacing + 6 * i + target[i] - lag[i])
            stop(sweep[i]);
        if (step == length - 1)
          calendar_on = 0;
        @(posedge clk_core);
        #0.1;
      end
      calendar_on = 0;
      while (doorbells.size() > 0)
        cycles(1);
      cycles(8);
      foreach (sweep[i]) begin
        delay_seen = int'((stop_time[sweep[i]] - round_edge) / core_period) - spacing - 6 * i;
        if (delay_seen >= 0 && delay_seen < 16)
          delays_seen[i][delay_seen] = 1'b1;
        lag[i] += delay_seen - target[i];
        if (lag[i] < 0)
          lag[i] = 0;
        if (lag[i] > 4)
          lag[i] = 4;
      end

      // Second round, all after the STOPs
      @(posedge clk_core);
      #0.1;
      calendar_position = 0;
      calendar_on = 1;
      cycles(length - 1);
      #0.1;
      calendar_on = 0;
      cycles(10);
      foreach (sweep[i])
        if (frame_outcome[sweep[i]][first[i]] != ABORTED)
          fail($sformatf("channel %0d: frame stopped after a request has outcome %0d, expected aborted",
                         sweep[i], frame_outcome[sweep[i]][first[i]]));

      // The stopped pages come free before the next SETUP
      limit = $realtime + 2000.0;
      do begin
        reg_read(REG_PAGES, value);
        give_up_after(limit, $sformatf("PAGES to fall to 0 after STOP (%h)", value));
      end while (value[7:0] != 0);
    end
    foreach (sweep[i])
      if (delays_seen[i] != 16'hFFFF)
        fail($sformatf("bench: STOP of channel %0d was taken at only some of its delays after a request (%b)", sweep[i], delays_seen[i]));
  endtask

  // SETUP ACROSS A ROW COPY
  // Each channel holds a 40-byte frame in one page, two rows in its segment and the third row still
  // in the page. The nine channels of a group are requested twice in turn, every two cycles, and
  // each second request makes the refill copy the last row of a page. The copies come faster than
  // the refill passes them on, so the copy of the last channel waits behind the others. That channel
  // is stopped 3 to 10 cycles after its second request and set up onto a new chain 0 to 3 cycles
  // after the STOP, again after each SETUP_REJECT. The row that was being copied must never be
  // returned. The other eight channels are stopped.
  // A block of 32 channels is fetched only after the one before, so that its pages are taken in
  // channel order and alternate between the frame-buffer banks, and each copy then takes three
  // cycles.
  task automatic setup_across_copy(int base, int groups);
    int size = 9;                      // eight channels ahead of the one stopped
    int period = 4 * size + 16;
    int length = groups * period;
    int list [$];
    int victims [$];
    int first [$];
    int stop_step [$];
    real round_edge;
    real limit;
    logic [63:0] spacer;               // packet of an ignored type

    host_latency = 20.0;
    host_ar_stall = 0;
    host_r_stall = 0;
    reg_write(REG_CLASS0 + 5, 32'h0000_0202);   // depth 2, 128-byte chunks
    for (int g = 0; g < groups; g++) begin
      int start = base + 32 * (g / 3) + size * (g % 3);
      for (int j = 0; j < size; j++)
        list.push_back(start + j);
      victims.push_back(start + size - 1);
      first.push_back(0);
      stop_step.push_back(period * g + 4 * size + 1 + g);
    end

    // Staged
    limit = $realtime + 4000.0;
    foreach (list[i]) begin
      if (i > 0 && list[i] / 32 != list[i - 1] / 32)
        for (int k = 0; k < i; k++)
          while (frame_fetched[list[k]][frame_count[list[k]] - 1] == 0) begin
            cycles(2);
            give_up_after(limit, $sformatf("the data read of channel %0d", list[k]));
          end
      start_fresh(list[i], 5, region(list[i], 10), 40);
    end
    foreach (list[i])
      while (channel_outstanding[list[i]] != 0 || frame_landed[list[i]][frame_count[list[i]] - 1] < 0.0 || doorbells.size() > 0) begin
        cycles(2);
        give_up_after(limit, $sformatf("the frame of channel %0d to land", list[i]));
      end
    cycles(30);

    // Two requests for each channel of a group, then STOP and SETUP of the last one
    calendar_clear(length);
    for (int g = 0; g < groups; g++)
      for (int j = 0; j < size; j++) begin
        calendar_valid[period * g + 2 * j] = 1;
        calendar_channel[period * g + 2 * j] = list[size * g + j];
        calendar_valid[period * g + 2 * size + 2 * j] = 1;
        calendar_channel[period * g + 2 * size + 2 * j] = list[size * g + j];
      end
    @(posedge clk_core);
    #0.1;
    calendar_position = 0;
    calendar_on = 1;
    round_edge = $realtime - 0.1 + 2.0 * core_period;
    for (int step = 0; step < length + 16; step++) begin
      foreach (victims[g]) begin
        if (step == stop_step[g]) begin
          stop(victims[g]);
          for (int k = 0; k < g % 4; k++) begin
            spacer = noise();
            spacer[63:60] = 4'h0;
            send(spacer);
          end
          first[g] = frame_count[victims[g]];
          start_chain(victims[g], region(victims[g], 11));
          add_frame(victims[g], 24);
          setup(victims[g], 5, frame_address[victims[g]][first[g]], 1, 0, 1, 1);
        end
        // The second request has been judged by now
        if (step == stop_step[g] + 8)
          cut_chain(victims[g], first[g]);
        if (step == period * (g + 1))
          for (int j = 0; j < size - 1; j++)
            stop(list[size * g + j]);
      end
      if (step == length - 1)
        calendar_on = 0;
      @(posedge clk_core);
      #0.1;
    end
    do begin
      while (doorbells.size() > 0)
        cycles(1);
      cycles(24);
    end while (doorbells.size() > 0);
    foreach (victims[g]) begin
      int delay = int'((stop_time[victims[g]] - round_edge) / core_period) - period * g - 4 * size + 2;
      if (delay != 3 + g)
        fail($sformatf("bench: STOP of channel %0d taken %0d cycles after its second request, planned %0d", victims[g], delay, 3 + g));
    end

    // Abort for the open frame, then the new frame
    calendar_round_robin(victims, 2);
    calendar_on = 1;
    limit = $realtime + 3000.0;
    foreach (victims[g])
      while (slot_frame[victims[g]] < frame_count[victims[g]]) begin
        cycles(8);
        give_up_after(limit, $sformatf("channel %0d to send its new frame", victims[g]));
      end
    calendar_on = 0;
    foreach (victims[g])
      retry_open[victims[g]] = 0;
    $display("setup across copy: %0d groups, %0d SETUP sent again after SETUP_REJECT", groups, setup_retries);
  endtask

  // REGISTERS, DOORBELLS AND READ ERRORS
  task automatic run_registers();
    logic [31:0] id = 32'h5458_0000 + 32'(channels);
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] class_values [8] = '{32'h0000_0000, 32'h0000_303F, 32'h0000_2120, 32'h0000_1228,
                                      32'h0000_0301, 32'h0000_200C, 32'h0000_1104, 32'h0000_3202};
    int unlisted [$] = '{8'h09, 8'h0F, 8'h18, 8'h80, 8'hFF};
    int read_only [$] = '{REG_ID, REG_ABORTS, REG_FREE_EMPTY, REG_RULE_ERRORS, REG_READ_ERRORS, REG_FRAMES, REG_DEEP_PAGES};
    int tickets [$];
    int plain [$] = '{30, 31, 32, 33, 34, 35};
    int others [$];
    int header_error = 40;
    int data_error = 41;
    int first_error = 42;
    int kick_race = 43;
    int kick_later = 44;
    int parking = 45;
    int busy = 46;
    int late_start = 47;
    int never = 48;
    int header_beat_error = 49;
    int stopped_header [$] = '{36, 37};   // the second record read ends in an error response
    int unrequested = 59;
    int stop_delay = 6;                 // cycles from a request that empties a row to the STOP
    int pool [$];
    int drained_pool [$];
    logic [31:0] free_empty;
    int reads_before;
    logic [31:0] deep_pages;
    real transit_end;
    logic [39:0] head;
    logic [39:0] late_head;
    longint unsigned line;
    logic [63:0] packet;
    real limit;

    // Every address after reset
    for (int a = 0; a < 256; a++)
      tickets.push_back(reg_post(a));
    for (int a = 0; a < 256; a++) begin
      reg_wait(tickets[a], value);
      expected = a == REG_ID ? id : (a == REG_DEEP_LIMIT ? DEEP_LIMIT_RESET : (a >= REG_CLASS0 && a < REG_CLASS0 + 8 ? CLASS_RESET : 32'd0));
      if (value !== expected)
        fail($sformatf("register %02h reads %h after reset, expected %h", a, value, expected));
    end

    // Class registers read back as written
    for (int k = 0; k < 8; k++)
      reg_write(REG_CLASS0 + k, class_values[k]);
    for (int k = 0; k < 8; k++)
      expect_reg(REG_CLASS0 + k, class_values[k], "CLASS");

    // Writes to unlisted and read-only addresses change nothing
    foreach (unlisted[i])
      reg_write(unlisted[i], 32'hFFFF_FFFF);
    foreach (read_only[i])
      reg_write(read_only[i], 32'hA5A5_5A5A);
    foreach (unlisted[i])
      expect_reg(unlisted[i], 32'd0, "unlisted");
    foreach (read_only[i])
      expect_reg(read_only[i], read_only[i] == REG_ID ? id : 32'd0, "read-only");
    for (int k = 0; k < 8; k++)
      expect_reg(REG_CLASS0 + k, class_values[k], "CLASS after other writes");
    reg_write(REG_DEEP_LIMIT, 32'h0000_0033);
    expect_reg(REG_DEEP_LIMIT, 32'h0000_0033, "DEEP_LIMIT");
    reg_write(REG_DEEP_LIMIT, 32'h0000_00C8);   // acts as 127 for the traffic below
    expect_reg(REG_DEEP_LIMIT, 32'h0000_00C8, "DEEP_LIMIT over 127");

    // Packets of unlisted types are ignored
    for (int t = 0; t < 16; t++)
      if (!(4'(t) inside {DB_KICK, DB_SETUP, DB_WRITE_REG, DB_READ_REG, DB_STOP})) begin
        packet = noise();
        packet[63:60] = 4'(t);
        send(packet);
      end
    cycles(200);
    for (int k = 0; k < 8; k++)
      expect_reg(REG_CLASS0 + k, class_values[k], "CLASS after packets of unlisted types");
    expect_reg(REG_DEEP_LIMIT, 32'h0000_00C8, "DEEP_LIMIT after packets of unlisted types");

    // Class table for the traffic below
    reg_write(REG_CLASS0 + 1, 32'h0000_2100);   // depth 0 acts as 1
    reg_write(REG_CLASS0 + 2, 32'h0000_0328);   // depth 40 acts as 32
    reg_write(REG_CLASS0 + 3, 32'h0000_0003);
    reg_write(REG_CLASS0 + 4, 32'h0000_0206);
    expect_reg(REG_CLASS0 + 1, 32'h0000_2100, "CLASS1");
    expect_reg(REG_CLASS0 + 2, 32'h0000_0328, "CLASS2");
    host_latency = 250.0;
    host_ar_stall = 10;
    host_r_stall = 10;
    allow_skip = 1;

    // Chains
    foreach (plain[i]) begin
      void'(build_chain(plain[i], 2, 1, 300, 30));
      add_frame(plain[i], i == 0 ? 1 : (i == 1 ? 16 : (i == 2 ? 17 : (i == 3 ? 8 : 9))));
      add_frame(plain[i], $urandom_range(1, 200));
    end
    void'(build_chain(header_error, 2, 100, 300, 0));
    error_line[frame_address[header_error][0][39:4]] = 2'b10;
    void'(build_chain(data_error, 3, 400, 400, 0));
    error_line[frame_address[data_error][0][39:4] + 36'd10] = 2'b11;
    error_line[frame_address[data_error][0][39:4] + 36'd11] = 2'b10;
    error_line[frame_address[data_error][1][39:4] + 36'd25] = 2'b10;   // last line of the frame
    void'(build_chain(first_error, 3, 150, 300, 0));
    error_line[frame_address[first_error][1][39:4] + 36'd1] = 2'b10;
    start_chain(kick_race, region(kick_race, 0) + 40'h7F0);
    start_chain(kick_later, region(kick_later, 0));
    void'(build_chain(parking, 1, 100, 100, 0));
    packet = noise();
    add_parking(parking, {2'b11, packet[61:0]});
    void'(build_chain(busy, 1, 1600, 1600, 0));
    late_head = build_chain(late_start, 2, 64, 400, 0);
    start_chain(header_beat_error, region(header_beat_error, 0));
    add_frame(header_beat_error, 40);
    add_frame(header_beat_error, 50);
    error_line[frame_address[header_beat_error][1][39:4]] = 2'b10;

    // The busy channel gets one slot in four, the rest share the others
    others = plain;
    others.push_back(header_error);
    others.push_back(data_error);
    others.push_back(first_error);
    others.push_back(kick_race);
    others.push_back(kick_later);
    others.push_back(parking);
    others.push_back(late_start);
    others.push_back(header_beat_error);
    calendar_clear(8 * others.size());
    for (int g = 0; g < others.size(); g++) begin
      calendar_valid[8 * g] = 1;
      calendar_channel[8 * g] = busy;
      for (int s = 1; s < 4; s++) begin
        calendar_valid[8 * g + 2 * s] = 1;
        calendar_channel[8 * g + 2 * s] = others[(3 * g + s - 1) % others.size()];
      end
    end
    calendar_on = 1;
    foreach (plain[i])
      setup(plain[i], 1 + i % 4, frame_address[plain[i]][0], 1, 0);
    setup(header_error, 4, frame_address[header_error][0], 1, 0);
    setup(data_error, 4, frame_address[data_error][0], 1, 0);
    setup(first_error, 3, frame_address[first_error][0], 1, 0);
    setup(parking, 1, frame_address[parking][0], 1, 0);
    setup(busy, 2, frame_address[busy][0], 1, 0);
    setup(late_start, 1, late_head, 0, 0);
    setup(header_beat_error, 4, frame_address[header_beat_error][0], 1, 0);

    // A busy channel rejects SETUP and ignores KICK
    limit = $realtime + 15000.0;
    while (!(slot_open[busy] && slot_word[busy] > 20 && frame_length[busy][slot_frame[busy]] - 8 * slot_word[busy] > 800)) begin
      cycles(16);
      give_up_after(limit, "the busy channel to be inside its long frame");
    end
    setup(busy, 1, region(busy, 5), 1, 1);
    kick(busy);
    kick(never);

    // KICK while the read of a stop record is in flight, after the host rewrote it
    host_watch_line = longint'(chain_tail[kick_race][39:4]);
    host_watch_hit = 0;
    setup(kick_race, 1, chain_tail[kick_race], 1, 0);
    limit = $realtime + 20000.0;
    while (!host_watch_hit) begin
      cycles(1);
      give_up_after(limit, "the stop record read of the KICK race");
    end
    add_frame(kick_race, 300);
    kick(kick_race);

    // A stop record rewritten without KICK stays parked
    setup(kick_later, 1, chain_tail[kick_later], 1, 0);
    line = longint'(chain_tail[kick_later][39:4]);
    limit = $realtime + 20000.0;
    while (!header_reads.exists(line)) begin
      cycles(16);
      give_up_after(limit, "the stop record read of the parked channel");
    end
    cycles(100);
    add_frame(kick_later, 200);
    cycles(300);
    if (!header_reads.exists(line) || header_reads[line] != 1)
      fail($sformatf("parked channel %0d read its stop record %0d times without KICK", kick_later, header_reads.exists(line) ? header_reads[line] : 0));
    if (frame_outcome[kick_later][0] != PENDING)
      fail($sformatf("parked channel %0d sent a frame without KICK", kick_later));
    kick(kick_later);

    // SETUP without start reads nothing, and the next SETUP may start it
    line = longint'(late_head[39:4]);
    if (header_reads.exists(line))
      fail($sformatf("channel %0d read its record after a SETUP without start", late_start));
    setup(late_start, 1, late_head, 1, 0);

    // A header read with an error parks the channel until KICK
    limit = $realtime + 15000.0;
    while (read_error_records[header_error] == 0) begin
      cycles(16);
      give_up_after(limit, "READ_ERROR of the header read");
    end
    cycles(300);
    line = longint'(frame_address[header_error][0][39:4]);
    if (header_reads[line] != 1)
      fail($sformatf("channel %0d read its header %0d times after the error, without KICK", header_error, header_reads[line]));
    kick(header_error);

    // An error on the header beat of a data read with header parks the channel as a header read
    // error does, and the frame's data in the same burst is sent whole
    line = longint'(frame_address[header_beat_error][1][39:4]);
    limit = $realtime + 15000.0;
    while (read_error_records[header_beat_error] == 0) begin
      cycles(16);
      give_up_after(limit, "READ_ERROR of the header beat");
    end
    cycles(300);
    if (header_reads[line] != 1)
      fail($sformatf("channel %0d read its next record %0d times after the error on its header beat, without KICK",
                     header_beat_error, header_reads[line]));
    kick(header_beat_error);

    // Reserved type, then zero length, both park until KICK
    line = longint'(chain_tail[parking][39:4]);
    limit = $realtime + 20000.0;
    while (frame_outcome[parking][0] < DELIVERED || !header_reads.exists(line)) begin
      cycles(16);
      give_up_after(limit, "the reserved record read");
    end
    cycles(300);
    add_frame(parking, 150);
    add_parking(parking, frame_header(0));
    kick(parking);
    line = longint'(chain_tail[parking][39:4]);
    while (frame_outcome[parking][1] < DELIVERED || !header_reads.exists(line)) begin
      cycles(16);
      give_up_after(limit, "the zero-length record read");
    end
    cycles(300);
    add_frame(parking, 60);
    kick(parking);

    // STOP while the first record read is outstanding. The read completes on AXI, a failed one
    // still posts READ_ERROR, no data read follows, and SETUP is accepted once the read is done.
    foreach (stopped_header[i]) begin
      start_chain(stopped_header[i], region(stopped_header[i], 0));
      add_frame(stopped_header[i], 100);
      setup(stopped_header[i], 1, frame_address[stopped_header[i]][0], 1, 0);
    end
    error_line[frame_address[stopped_header[1]][0][39:4]] = 2'b10;
    limit = $realtime + 3000.0;
    foreach (stopped_header[i])
      while (!header_reads.exists(frame_address[stopped_header[i]][0][39:4])) begin
        cycles(1);
        give_up_after(limit, $sformatf("the record read of channel %0d", stopped_header[i]));
      end
    foreach (stopped_header[i])
      stop(stopped_header[i]);
    while (channel_outstanding[stopped_header[0]] != 0 || channel_outstanding[stopped_header[1]] != 0) begin
      cycles(8);
      give_up_after(limit, "the record reads of the stopped channels to complete");
    end
    cycles(100);
    foreach (stopped_header[i]) begin
      if (bursts[stopped_header[i]].size() != 0)
        fail($sformatf("channel %0d made a data read after its STOP", stopped_header[i]));
      setup(stopped_header[i], 1, region(stopped_header[i], 1), 0, 0);
    end

    // Channel numbers at or above CHANNELS are ignored
    if (channels < MAX_CHANNELS) begin
      head = region(busy, 6);
      packet = noise();
      packet[63:60] = DB_SETUP;
      packet[48] = 1;
      packet[47:12] = head[39:4];
      packet[8:0] = 9'(MAX_CHANNELS - 1);
      send(packet);
      kick(MAX_CHANNELS - 1);
    end

    // Pages in use during traffic
    reg_read(REG_PAGES, value);
    if (value[31:16] != 0 || value[7:0] > PAGE_COUNT || value[15:8] > PAGE_COUNT || value[15:8] < value[7:0] || value[15:8] == 0)
      fail($sformatf("PAGES reads %h during traffic", value));

    // SETUP on a channel parked at its last stop record moves it to a new chain
    line = longint'(chain_tail[late_start][39:4]);
    limit = $realtime + 20000.0;
    while (!channel_settled(late_start) || !header_reads.exists(line)) begin
      cycles(16);
      give_up_after(limit, "the late channel to park");
    end
    cycles(300);
    head = region(late_start, 3);
    start_chain(late_start, head);
    add_frame(late_start, 90);
    setup(late_start, 4, head, 1, 0);
    wait_settled();
    calendar_on = 0;

    // Peak of pages in use clears on a write
    reg_read(REG_PAGES, value);
    if (value[15:8] == 0)
      fail($sformatf("PAGES reads %h after traffic: no peak kept", value));
    reg_write(REG_PAGES, 32'hFFFF_FFFF);
    expect_reg(REG_PAGES, 32'd0, "PAGES after the peak was cleared at rest");

    // Pages held by a channel that is never requested, under DEEP_LIMIT. A 32-byte page whose
    // halves both fit in the empty segment is freed at once, so the first page held is the second
    // one read.
    host_latency = 120.0;
    reg_write(REG_CLASS0 + 7, 32'h0000_000C);   // depth 12, 32-byte chunks
    reg_write(REG_DEEP_LIMIT, 32'd0);
    start_chain(unrequested, region(unrequested, 0));
    add_frame(unrequested, 200);
    add_frame(unrequested, 100);
    setup(unrequested, 7, frame_address[unrequested][0], 1, 0);
    expect_pages(unrequested, 2, 1, 0, "DEEP_LIMIT 0");
    reg_write(REG_DEEP_LIMIT, 32'd2);
    expect_pages(unrequested, 4, 3, 2, "DEEP_LIMIT 2");
    reg_write(REG_DEEP_LIMIT, 32'd0);
    expect_pages(unrequested, 4, 3, 2, "DEEP_LIMIT lowered to 0 below DEEP_PAGES");

    // Reads in transit count in DEEP_PAGES but hold no page
    reg_write(REG_DEEP_LIMIT, 32'd4);
    limit = $realtime + 2000.0;
    transit_end = $realtime + host_latency;
    while (bursts[unrequested].size() < 6) begin
      if (bursts[unrequested].size() < 5)
        transit_end = $realtime + host_latency - 20.0;
      cycles(1);
      give_up_after(limit, "two more reads under DEEP_LIMIT 4");
    end
    reg_read(REG_PAGES, value);
    expect_reg(REG_DEEP_PAGES, 32'd4, "DEEP_PAGES with two reads in transit");
    if (value[7:0] != 8'd3)
      fail($sformatf("PAGES reads %h with two reads in transit, expected 3 pages in use", value));
    if ($realtime > transit_end)
      fail("the reads in transit landed before PAGES and DEEP_PAGES were read");

    // STOP with reads outstanding and a frame open, a few cycles after a request has emptied a
    // segment row, so that the refill is copying the next row. SETUP and KICK follow.
    request_once(unrequested);
    #0.1;
    manual_channel = unrequested;
    cycles(stop_delay);
    #0.1;
    stop(unrequested);
    setup(unrequested, 7, region(unrequested, 4), 1, 1);
    kick(unrequested);
    while (doorbells.size() > 0)
      cycles(1);
    cycles(8);
    if (channel_words[unrequested] != 2)
      fail($sformatf("channel %0d sent %0d words for the 2 requests before its STOP", unrequested, channel_words[unrequested]));
    if (setup_outstanding[unrequested] == 0)
      fail($sformatf("channel %0d had no read outstanding when its SETUP after STOP was taken", unrequested));
    request_once(unrequested);
    request_once(unrequested);
    if (frame_outcome[unrequested][0] != ABORTED)
      fail($sformatf("channel %0d: the first request after STOP did not abort its open frame", unrequested));

    // The discarded pages come free without any slot request
    limit = $realtime + 3000.0;
    do begin
      cycles(32);
      reg_read(REG_PAGES, value);
      reg_read(REG_DEEP_PAGES, deep_pages);
      give_up_after(limit, $sformatf("PAGES and DEEP_PAGES to fall to 0 after STOP (%h, %h)", value, deep_pages));
    end while (value[7:0] != 0 || deep_pages != 0);
    if (stop_reads[unrequested] != 0)
      fail($sformatf("channel %0d made %0d reads after STOP with nothing left to fetch", unrequested, stop_reads[unrequested]));

    // Eight unrequested channels of depth 20 fill the page pool. DEEP_LIMIT over 127 acts as 127,
    // the landings that find no page wait, and STOP frees the pool.
    reg_write(REG_DEEP_LIMIT, 32'h0000_00C8);
    reg_write(REG_CLASS0 + 6, 32'h0000_0014);   // depth 20, 32-byte chunks
    for (int i = 0; i < 8; i++)
      pool.push_back(51 + 46 * i);   // both segment halves
    reg_read(REG_FREE_EMPTY, free_empty);
    foreach (pool[i]) begin
      start_chain(pool[i], region(pool[i], 0));
      add_frame(pool[i], 800);
      setup(pool[i], 6, frame_address[pool[i]][0], 1, 0);
    end
    limit = $realtime + 3000.0;
    do begin
      cycles(32);
      reg_read(REG_PAGES, value);
      give_up_after(limit, $sformatf("the page pool to fill (PAGES %h)", value));
    end while (value[7:0] != PAGE_COUNT);
    cycles(100);
    expect_reg(REG_DEEP_PAGES, 32'd127, "DEEP_PAGES with DEEP_LIMIT at 200 and 152 pages wanted");
    reg_read(REG_FREE_EMPTY, value);
    if (value <= free_empty)
      fail($sformatf("FREE_EMPTY reads %0d with the page pool full and reads waiting, %0d before", value, free_empty));
    foreach (pool[i])
      stop(pool[i]);
    limit = $realtime + 3000.0;
    do begin
      cycles(32);
      reg_read(REG_PAGES, value);
      reg_read(REG_DEEP_PAGES, deep_pages);
      give_up_after(limit, $sformatf("the full pool to come free after STOP (PAGES %h, DEEP_PAGES %h)", value, deep_pages));
    end while (value[7:0] != 0 || deep_pages != 0 || host_outstanding != 0);

    // The pool fills again with frames of one page each, this time to be drained by requests, so
    // that every page is copied as the last page of a frame that is sent. The first read ends in
    // an error response while nearly every page is free, and no page may keep its mark.
    host_latency = 40.0;
    for (int i = 0; i < 8; i++)
      drained_pool.push_back(52 + 46 * i);
    foreach (drained_pool[i]) begin
      start_chain(drained_pool[i], region(drained_pool[i], 0));
      for (int f = 0; f < 18; f++)
        add_frame(drained_pool[i], $urandom_range(1, 32));
    end
    error_line[frame_address[drained_pool[0]][0][39:4] + 36'd1] = 2'b10;
    foreach (drained_pool[i])
      setup(drained_pool[i], 6, frame_address[drained_pool[i]][0], 1, 0);
    limit = $realtime + 3000.0;
    do begin
      cycles(32);
      reg_read(REG_PAGES, value);
      give_up_after(limit, $sformatf("the pool of one-page frames to fill (PAGES %h)", value));
    end while (value[7:0] != PAGE_COUNT);

    // STOP on a stopped, a never started and a parked channel
    stop(unrequested);
    stop(never);
    setup(never, 1, region(never, 0), 0, 0);
    stop(kick_later);
    while (doorbells.size() > 0)
      cycles(1);
    line = longint'(chain_tail[kick_later][39:4]);
    reads_before = header_reads.exists(line) ? header_reads[line] : 0;
    add_frame(kick_later, 120);
    kick(kick_later);
    cycles(150);
    if ((header_reads.exists(line) ? header_reads[line] : 0) != reads_before)
      fail($sformatf("stopped channel %0d read its stop record after KICK", kick_later));

    // Both restart at their first frame without FRAME_DONE
    reg_write(REG_DEEP_LIMIT, DEEP_LIMIT_RESET);
    setup(unrequested, 7, restart_chain(unrequested, 1), 1, 0, 1);
    setup(kick_later, 1, restart_chain(kick_later, 1), 1, 0, 1);
    others = '{unrequested, kick_later};
    foreach (drained_pool[i])
      others.push_back(drained_pool[i]);
    calendar_round_robin(others, 2);
    calendar_on = 1;
    finish_drained();
    if (frame_outcome[header_beat_error][0] != DELIVERED || frame_done[header_beat_error][0] != 1)
      fail($sformatf("channel %0d: frame before the failed header beat has outcome %0d and FRAME_DONE %0d, expected delivered and not lost",
                     header_beat_error, frame_outcome[header_beat_error][0], frame_done[header_beat_error][0]));

    stop_across_copy('{unrequested, 0, 200, channels - 1});
    setup_across_copy(96, 8);
    finish_drained();
    error_before_last_read();
    class_under_hold();
  endtask

  // ERRORS IN EARLIER READS OF A FRAME
  // Frames of 400 bytes are read in four bursts of at most 128 bytes. One data beat of the first,
  // second, third or last burst returns an error response, and FRAME_DONE of every such frame must
  // have bit 59 set. A clean frame follows each one.
  task automatic error_before_last_read();
    int list [$] = '{310, 311, 312, 313};
    int lines [$] = '{3, 12, 17, 24};
    logic [1:0] responses [$] = '{2'b10, 2'b11, 2'b10, 2'b10};

    host_latency = 40.0;
    reg_write(REG_CLASS0 + 1, 32'h0000_0208);   // depth 8, 128-byte chunks
    calendar_round_robin(list, 2);
    calendar_on = 1;
    foreach (list[i]) begin
      start_chain(list[i], region(list[i], 0));
      add_frame(list[i], 400);
      add_frame(list[i], $urandom_range(50, 200));
      error_line[frame_address[list[i]][0][39:4] + 36'(lines[i] + 1)] = responses[i];
      setup(list[i], 1, frame_address[list[i]][0], 1, 0);
    end
    finish_drained();
    foreach (list[i])
      if (frame_done[list[i]][0] != 2)
        fail($sformatf("channel %0d: FRAME_DONE of a frame whose read %0d of 4 returned an error at byte %0d has bit 59 at 0",
                       list[i], lines[i] / 8 + 1, 16 * lines[i]));
  endtask

  // CLASS REWRITTEN UNDER A HELD CHANNEL
  // Each channel lands a frame of 25 to 32 bytes in a depth-1 class, in one read that also brings
  // the header of a frame of 300 bytes. The header is parsed while the short frame's four words
  // are staged, above the first fetch's level, so the channel waits for the framer. The class
  // register is then rewritten to a deeper class, and the framer takes the four words. The long
  // frame's first read must follow under either setting.
  task automatic class_under_hold();
    int list [$] = '{300, 301, 302, 303, 304, 305, 306};
    logic [31:0] old_class [$] = '{32'h0000_0201, 32'h0000_0201, 32'h0000_0201, 32'h0000_1001, 32'h0000_0101, 32'h0000_0001,
                                32'h0000_2001};
    logic [31:0] new_class [$] = '{32'h0000_0104, 32'h0000_0002, 32'h0000_0210, 32'h0000_0104, 32'h0000_0002, 32'h0000_0210,
                               32'h0000_0104};
    real limit = $realtime + 4000.0;
    real due;
    int stuck = 0;

    host_latency = 40.0;
    foreach (list[i]) begin
      reg_write(REG_CLASS0 + 1 + i, old_class[i]);
      start_chain(list[i], region(list[i], 0));
      add_frame(list[i], $urandom_range(25, 32));
      add_frame(list[i], 300);
      setup(list[i], 1 + i, frame_address[list[i]][0], 1, 0);
    end
    foreach (list[i])
      while (channel_outstanding[list[i]] != 0 || frame_landed[list[i]][0] < 0.0) begin
        cycles(8);
        give_up_after(limit, $sformatf("the short frame of channel %0d to land", list[i]));
      end
    cycles(100);
    foreach (list[i])
      if (frame_fetched[list[i]][1] != 0)
        fail($sformatf("bench: channel %0d fetched its long frame before its short frame was sent", list[i]));
    foreach (list[i])
      reg_write(REG_CLASS0 + 1 + i, new_class[i]);
    while (doorbells.size() > 0)
      cycles(1);
    cycles(20);

    calendar_clear(16);
    foreach (list[i]) begin
      calendar_valid[2 * i] = 1;
      calendar_channel[2 * i] = list[i];
    end
    calendar_on = 1;
    foreach (list[i]) begin
      while (slot_frame[list[i]] < 1) begin
        cycles(4);
        give_up_after(limit, $sformatf("the short frame of channel %0d to be sent", list[i]));
      end
      due = gap_start[list[i]] + 600.0 * core_period;
      while (frame_fetched[list[i]][1] == 0 && $realtime <= due)
        cycles(4);
      if (frame_fetched[list[i]][1] == 0) begin
        fail($sformatf("channel %0d: no read of its 300-byte frame in 600 cycles after the last word of the frame before, with CLASS%0d rewritten from %h to %h while the channel waited",
                       list[i], 1 + i, old_class[i], new_class[i]));
        stuck++;
      end
    end
    if (stuck > 0)
      finish_run();
    finish_drained();
  endtask

  // TWO-CYCLE RULE, AND SKIPS ON HALF THE CHANNELS
  // Beside the requested channels, every channel whose number has an odd count of ones gets a
  // one-line frame whose data read ends in an error response, so the frame is skipped without a
  // slot request. Any two channel numbers that differ in one bit fall on opposite sides, and every
  // ABORT record must name a channel that skipped.
  task automatic run_rules();
    int list [$];
    int skipping [$];

    for (int i = 0; i < 8; i++)
      list.push_back(50 + i);
    host_latency = 300.0;
    allow_skip = 1;
    reg_write(REG_CLASS0 + 1, 32'h0000_0104);
    calendar_round_robin(list, 2);
    calendar_length = 64;
    for (int p = 0; p < 64; p++) begin
      calendar_valid[p] = 0;
      if (p % 2 == 0 && $urandom_range(0, 99) >= 10) begin
        calendar_valid[p] = 1;
        calendar_channel[p] = list[(p / 2) % list.size()];
      end
      if (p % 2 == 1 && $urandom_range(0, 99) < 20) begin
        calendar_valid[p] = 1;
        calendar_channel[p] = list[$urandom_range(0, list.size() - 1)];
      end
    end
    calendar_on = 1;
    foreach (list[i])
      setup(list[i], 1, build_chain(list[i], 2, 64, 300, 20), 1, 0);

    for (int c = 0; c < channels; c++)
      if ($countones(c) % 2 == 1 && !(c inside {list}))
        skipping.push_back(c);
    foreach (skipping[i]) begin
      start_chain(skipping[i], region(skipping[i], 12));
      add_frame(skipping[i], 16);
      error_line[frame_address[skipping[i]][0][39:4] + 36'd1] = 2'b10;
      setup(skipping[i], 0, frame_address[skipping[i]][0], 1, 0);
    end

    finish_drained();
    foreach (skipping[i])
      if (frame_outcome[skipping[i]][0] != SKIPPED)
        fail($sformatf("channel %0d: frame whose data read failed has outcome %0d, expected skipped",
                       skipping[i], frame_outcome[skipping[i]][0]));
    $display("rules: %0d requests ignored under the two-cycle rule, %0d frames skipped", rule_errors_expected, skipped_total);
  endtask

  // FETCH WAITS UNDER FULL LOAD
  // Every channel gets a chain of three frames of 1 to 400 bytes in one of eight classes, one SETUP
  // every 8 cycles, and a request every two cycles in turn, with reads returning after up to 760
  // cycles. The first frame of one channel in eight is 200 to 400 bytes long and its first line
  // returns SLVERR, so it is skipped and dropped while the engine fetches the rest. Once every
  // channel has been set up, eight channels in turn are stopped and set up on a new chain. A
  // SETUP, the header of a new chain's first frame, and a dropping channel with no read
  // outstanding each owe a read on AR within FETCH_WAIT_PER_CHANNEL cycles per channel.
  task automatic watch_fetches(int count);
    repeat (count) begin
      cycles(64);
      check_fetch_waits();
    end
  endtask

  // Fetching counts as stopped from each edge until the next one of either clock.
  always @(posedge clk_fabric) begin
    note_fetch_stops();
    fabric_stopped = !axi_rready || (axi_arvalid && !axi_arready);
  end

  always @(posedge clk_core) begin
    note_fetch_stops();
    core_stopped = qm_cpl_valid && !qm_cpl_ready;
  end

  task automatic fetch_waits();
    logic [31:0] classes [8] = '{32'h0000_1001, 32'h0000_2001, 32'h0000_0201, 32'h0000_0002, 32'h0000_0104, 32'h0000_0203,
                                 32'h0000_0210, 32'h0000_3001};
    int list [$];
    int dropping = 0;
    real limit;
    real stopped;

    for (int k = 0; k < 8; k++)
      reg_write(REG_CLASS0 + k, classes[k]);
    host_latency = 760.0 * core_period;
    host_latency_floor = 0.0;
    host_outstanding_peak = 0;
    for (int c = 0; c < channels; c++)
      list.push_back(c);
    calendar_round_robin(list, 2);
    calendar_on = 1;
    for (int c = 0; c < channels; c++) begin
      logic [39:0] head = region(c, 13) + 40'(16 * $urandom_range(0, 255));
      cut_chain(c, frame_count[c]);
      start_chain(c, head);
      if (c % 8 == 3) begin
        add_frame(c, $urandom_range(200, 400));
        error_line[head[39:4] + 36'd1] = 2'b10;
      end else begin
        add_frame(c, $urandom_range(1, 400));
      end
      add_frame(c, $urandom_range(1, 400));
      add_frame(c, $urandom_range(1, 400));
      setup(c, c % 8, head, 1, 0);
      cycles(8);
    end
    cycles(1000);

    fetch_watch = 1;
    for (int c = 0; c < channels; c++)
      if (c % 8 == 3)
        drop_frame[c] = frame_count[c] - 3;
    for (int round = 0; round < 8; round++) begin
      int channel = (40 * round + 5) % channels;
      logic [39:0] head = region(channel, 14) + 40'(16 * $urandom_range(0, 255));
      // Under this load the stopped channel's reads can take thousands of cycles to come back, and
      // the frames whose last read was issued before the STOP still get FRAME_DONE, so the host
      // waits for them. Its SETUP is sent again after each SETUP_REJECT, and only the new chain's
      // header owes a read.
      stop(channel);
      stopped = $realtime;
      watch_fetches(4);
      limit = $realtime + 20000.0;
      while (channel_outstanding[channel] != 0 || done_next[channel] < stop_required[channel]) begin
        watch_fetches(1);
        give_up_after(limit, $sformatf("the reads of channel %0d to end after STOP", channel));
      end
      $display("fetch waits: round %0d, channel %0d had its reads and records %0.0f cycles after STOP, %0d reads outstanding",
               round, channel, ($realtime - stopped) / core_period, host_outstanding);
      cut_chain(channel, frame_count[channel]);
      start_chain(channel, head);
      add_frame(channel, $urandom_range(1, 400));
      add_frame(channel, $urandom_range(1, 400));
      fetch_first[channel] = frame_count[channel] - 2;
      setup(channel, channel % 8, head, 1, 0, 1, 1);
      watch_fetches(12);
    end
    watch_fetches(160);
    for (int c = 0; c < channels; c++)
      if (c % 8 == 3 && frame_error[c][frame_count[c] - 3])
        dropping++;
    $display("fetch waits: %0d owed reads came, the longest after %0.0f cycles, the longest counted %0d of %0d cycles, %0d frames dropped, peak of %0d reads outstanding",
             fetch_waits_seen, fetch_wait_longest / core_period, fetch_counted_longest, fetch_wait_bound * channels, dropping,
             host_outstanding_peak);
    if (dropping == 0)
      fail("bench: no read error came while the channels were watched");

    // Every channel stops, and its reads come back
    fetch_watch = 0;
    for (int c = 0; c < channels; c++)
      retry_open[c] = 0;
    calendar_on = 0;
    for (int c = 0; c < channels; c++)
      stop(c);
    stopped = $realtime;
    limit = $realtime + 20000.0;
    while (doorbells.size() > 0 || host_outstanding != 0) begin
      cycles(16);
      give_up_after(limit, "the reads to end after STOP");
    end
    $display("fetch waits: every channel stopped, the last read ended %0.0f cycles after the first STOP", ($realtime - stopped) / core_period);
    limit = $realtime + 3000.0 * core_period;
    cycles(200);
    while (!aborts_reported() && $realtime < limit)
      cycles(16);
    check_channels();
    host_latency_floor = -1.0;
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    void'($value$plusargs("link_gap_cycles=%d", link_gap_cycles));
    void'($value$plusargs("fetch_wait_per_channel=%d", fetch_wait_bound));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    else
      void'($urandom(1));
    initial_reset();
    read_id();
    case (test_name)
      "workload": watchdog_ns = 80000.0;
      "limit": watchdog_ns = 72000.0;
      "backpressure", "registers", "rules", "deep_dropped": watchdog_ns = 40000.0;
      "fetch_waits": watchdog_ns = 120000.0;   // 29 us of steps and eight STOP waits of up to 7,400 cycles behind 250 reads need 103 us
      "short_frames_full": watchdog_ns = 140000.0;   // 14 frames of 9 words at one request in 768 cycles take 121 us
      "link_dry_start": watchdog_ns = 80000.0;
      "shortest_frames", "shortest_frames_512": watchdog_ns = 40000.0;
      "limit_one_word_ends": watchdog_ns = 400000.0;
      "start_no_read": watchdog_ns = 400000.0;
      "lost_twice_reset", "lost_twice_error", "limit_first_frame": watchdog_ns = 60000.0;
      "limit_one_group": watchdog_ns = 80000.0;
      "fabric_reset": watchdog_ns = 40000.0;
      default: watchdog_ns = test_name.substr(0, 9) == "class_row_" ? 60000.0 : 30000.0;
    endcase
    case (test_name)
      "workload": run_workload();
      "limit": begin
        limit_one_word_rows();
        run_limit();
        limit_short_frames('{spread(0, 4), spread(1, 4), spread(2, 4), channels - 1}, '{20, 150, 292, 380});
        limit_short_frames('{20, 150, 292, 380}, '{60, 200, 314, 350});
        limit_beside_discards('{60, 200, 314, 350}, 292, 1);
        limit_beside_urgent_once(292, 8);
        limit_drawn_gaps('{40, 170, 230, 340}, 4000);
        limit_late_channel('{40, 170, 230, 340});
      end
      "underrun": run_underrun();
      "landing": run_landing();
      "overrate": run_overrate();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "backpressure": run_backpressure();
      "registers": run_registers();
      "rules": run_rules();
      "short_frames": run_short_frames();
      "stalled_channels": run_stalled_channels();
      "fetch_waits": begin
        allow_skip = 1;
        fetch_waits();
      end
      "limit_fixed": run_limit($urandom_range(240, 800), -1, 8000);
      "limit_drawn": run_limit(760, 240, 8000);
      "deep_dropped": run_deep_dropped();
      "short_frames_full": run_short_frames_full();
      "shortest_frames": run_shortest_frames();
      "shortest_frames_512": run_shortest_frames(7, 760, 512);
      "limit_one_word_ends": run_one_word_ends();
      "start_no_read": run_start_no_read();
      "lost_twice_reset": run_lost_twice(0, 4);
      "lost_twice_error": run_lost_twice(1, 4);
      // Channel 277 starts last, and the two reads of its first frame return far apart
      "limit_first_frame": begin : first_frame
        int late = 277;
        void'($value$plusargs("late_channel=%d", late));
        run_limit_from_start('{6, 277, 82, 152}, 760, 240, 8000, late);
      end : first_frame
      // Four channels at the limit with two link records in a row before every tenth frame
      "link_dry_start": begin : dry_start
        int frames = 18;
        void'($value$plusargs("frames=%d", frames));
        run_link_dry_start('{341, 155, 150, 77}, 760, 240, frames);
      end : dry_start
      // Four channels of refill group 7 whose frames end in a row of one word at the same time, read
      // at one latency for the run. +limit_groups=2 or 4 spreads them over two or four groups.
      "limit_one_group": begin : one_group
        int latency;
        int groups = 1;
        int list [$];
        if (!$value$plusargs("host_latency_cycles=%d", latency))
          latency = $urandom_range(240, 800);
        void'($value$plusargs("limit_groups=%d", groups));
        case (groups)
          1: list = '{225, 232, 246, 253};
          2: list = '{225, 246, 264, 285};
          4: list = '{225, 264, 310, 353};
          default: fail($sformatf("limit_groups=%0d, expected 1, 2 or 4", groups));
        endcase
        if (list.size() > 0)
          run_limit_from_start(list, latency, -1, 40000, -1, 1);
      end : one_group
      // A channel's share is 4 / N bytes a cycle at N channels, and its shortest frame must supply
      // that over two round trips (1,640 cycles), because a header may be read alone. Four
      // channels at 1 byte a cycle therefore need frames of 1,640 bytes or more.
      "class_row_512": run_class_row(512, 32'h0000_1001, 76, 64, 1518);
      "class_row_256": run_class_row(256, 32'h0000_2001, 76, 64, 1518);
      "class_row_128": run_class_row(128, 32'h0000_3001, 76, 64, 1518);
      "class_row_64": run_class_row(64, ROW_64_CLASS, ROW_64_DEEP_LIMIT, 128, 1518);
      "class_row_64_depth": run_row_short_pages(64, ROW_64_CLASS, ROW_64_DEEP_LIMIT);
      "class_row_64_cut": run_class_row(64, ROW_64_CLASS, ROW_64_DEEP_LIMIT, 128, 1518, 1);
      "class_row_32": run_class_row(32, 32'h0000_0204, 96, 256, 1518);
      "class_row_32_cut": run_class_row(32, 32'h0000_0204, 96, 256, 1518, 1);
      "class_row_16": run_class_row(16, 32'h0000_0205, 76, 512, 1518);
      "class_row_8": run_class_row(8, 32'h0000_0210, 120, 1024, 1518);
      "class_row_4": run_class_row(4, 32'h0000_0214, 76, 1640, 2048);
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
