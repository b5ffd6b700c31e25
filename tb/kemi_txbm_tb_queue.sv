module kemi_txbm_tb_queue (
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        qm_db_valid,
  output logic [63:0] qm_db_data,
  input  logic        qm_db_ready,
  input  logic        qm_cpl_valid,
  input  logic [63:0] qm_cpl_data,
  output logic        qm_cpl_ready
);
  import kemi_txbm_tb_pkg::*;

  int reset_edges = 0;
  int release_edges = 0;
  bit judged = 0;
  bit last_valid = 0;
  bit last_taken = 0;
  logic [63:0] last_data = '0;
  real offer_time = 0.0;
  int stretch = 0;
  bit ready_level = 1;

  // ABORT records wait for the slot results that may justify them.
  int check_channel [$];
  real check_offer [$];
  int check_count [$];
  real check_due [$];

  initial begin
    qm_db_valid = 0;
    qm_db_data = '0;
    qm_cpl_ready = 1;
  end

  // RECORDS
  function automatic void frame_done_record(logic [63:0] record, real offer);
    int channel = int'(record[8:0]);
    int length = int'(record[29:16]);
    bit lost = record[59];
    int frame;
    if (channel >= channels || !channel_active[channel]) begin
      fail($sformatf("FRAME_DONE %h for channel %0d, which is not set up", record, channel));
      return;
    end
    frame = done_next[channel];
    if (frame >= frame_count[channel]) begin
      fail($sformatf("FRAME_DONE %h for channel %0d after the last frame of its chain", record, channel));
      return;
    end
    if (length != frame_length[channel][frame])
      fail($sformatf("FRAME_DONE for channel %0d frame %0d has length %0d, expected %0d", channel, frame, length, frame_length[channel][frame]));
    if (lost) begin
      if (frame_loss_min[channel][frame] < 0)
        fail($sformatf("FRAME_DONE for channel %0d frame %0d is marked lost, but none of its reads was lost", channel, frame));
      if (frame_read_after_loss[channel][frame] && !frame_error[channel][frame])
        fail($sformatf("channel %0d frame %0d is marked lost, but its data was still fetched after the fabric reset", channel, frame));
      frame_done[channel][frame] = 2;
    end else begin
      if (frame_loss_required[channel][frame])
        fail($sformatf("FRAME_DONE for channel %0d frame %0d is not marked lost, but its read was lost in the fabric reset", channel, frame));
      // Only the first record is reported, so that the later phases of a run still get judged
      if (frame_error[channel][frame]) begin
        if (lost_bit_missing == 0)
          fail($sformatf("FRAME_DONE for channel %0d frame %0d is not marked lost, but a data beat of its %s returned an error response",
                         channel, frame, frame_last_error[channel][frame] ? "last read" : "reads before the last"));
        lost_bit_missing++;
      end
      if (frame_landed[channel][frame] < 0.0 || frame_landed[channel][frame] > offer)
        fail($sformatf("FRAME_DONE for channel %0d frame %0d posted before its last byte was read", channel, frame));
      frame_done[channel][frame] = 1;
    end
    done_next[channel] = frame + 1;
    frames_done_total++;
  endfunction

  function automatic void abort_record(int channel, real offer);
    if (channel >= channels || !channel_active[channel]) begin
      fail($sformatf("ABORT for channel %0d, which is not set up", channel));
      return;
    end
    abort_records[channel]++;
    check_channel.push_back(channel);
    check_offer.push_back(offer);
    check_count.push_back(abort_records[channel]);
    check_due.push_back($realtime + 8.0 * core_period);
    abort_last_take[channel] = $realtime;
  endfunction

  // Whatever the merging, the n-th ABORT record of a channel needs n aborts of that channel
  // before it was offered, because each record clears the flag that the next one needs.
  function automatic void abort_checks_due();
    while (check_due.size() > 0 && check_due[0] <= $realtime) begin
      int channel = check_channel.pop_front();
      real offer = check_offer.pop_front();
      int count = check_count.pop_front();
      int events = 0;
      void'(check_due.pop_front());
      foreach (abort_events[channel][i])
        if (abort_events[channel][i] <= offer + 2.0 * core_period)
          events++;
      if (events < count && !abort_excused[channel])
        fail($sformatf("ABORT record %0d of channel %0d offered at %0.3f ns, after only %0d aborts", count, channel, offer, events));
    end
  endfunction

  function automatic void record_taken(logic [63:0] record, real offer);
    int channel = int'(record[8:0]);
    if (trace)
      $display("%0.3f record %h", $realtime, record);
    case (record[63:60])
      CPL_FRAME_DONE: begin
        if (record[15:9] != 0 || record[58:30] != 0)
          fail($sformatf("FRAME_DONE %h has bits set outside its fields", record));
        frame_done_record(record, offer);
      end
      CPL_ABORT: begin
        if (record[59:9] != 0)
          fail($sformatf("ABORT %h has bits set outside its fields", record));
        abort_record(channel, offer);
      end
      CPL_REG_DATA: begin
        if (record[59:56] != 0 || record[47:32] != 0)
          fail($sformatf("REG_DATA %h has bits set outside its fields", record));
        if (reg_answered >= reg_taken)
          fail($sformatf("REG_DATA %h with no READ_REG waiting", record));
        else begin
          if (int'(record[55:48]) != reg_address[reg_answered])
            fail($sformatf("REG_DATA %h answers register %02h, expected %02h", record, record[55:48], reg_address[reg_answered]));
          reg_value[reg_answered] = record[31:0];
          reg_answered++;
        end
      end
      CPL_READ_ERROR: begin
        if (record[59:9] != 0)
          fail($sformatf("READ_ERROR %h has bits set outside its fields", record));
        if (channel >= channels || read_error_records[channel] >= error_bursts[channel])
          fail($sformatf("READ_ERROR for channel %0d without an error response", channel));
        else
          read_error_records[channel]++;
      end
      CPL_SETUP_REJECT: begin
        if (record[59:9] != 0)
          fail($sformatf("SETUP_REJECT %h has bits set outside its fields", record));
        // A restarting SETUP that was rejected is sent again, as a host would
        if (channel < channels && expect_reject[channel] == 0 && retry_open[channel]) begin
          retry_open[channel] = 0;
          restart_time[channel] = -1.0;
          doorbells.push_back(retry_packet[channel]);
          doorbell_notes.push_back(NOTE_RETRY);
          setup_retries++;
        end else if (channel >= channels || expect_reject[channel] == 0)
          fail($sformatf("SETUP_REJECT for channel %0d, whose SETUP should have been accepted", channel));
        else
          expect_reject[channel]--;
      end
      default:
        fail($sformatf("completion record %h of unknown type", record));
    endcase
  endfunction

  always @(posedge clk_core) begin
    bit active;
    bit quiet;
    bit grace;
    bit taken;
    logic [63:0] packet;
    int note;
    int channel;

    // RESET TRACKING
    if (!rst_core_n) begin
      reset_edges++;
      release_edges = 0;
      if (reset_edges >= 3)
        judged = 1;
      if (reset_edges == 1) begin
        check_channel.delete();
        check_offer.delete();
        check_count.delete();
        check_due.delete();
      end
    end else begin
      reset_edges = 0;
      if (release_edges < 1000)
        release_edges++;
    end
    active = rst_core_n && release_edges >= 3;
    quiet = judged && (!rst_core_n ? reset_edges >= 2 : release_edges <= 2);
    grace = !rst_core_n && reset_edges == 1;

    // OUTPUT RULES
    if (judged && !grace) begin
      if (quiet && (qm_db_ready || qm_cpl_valid))
        fail($sformatf("qm_db_ready %0d qm_cpl_valid %0d during the core reset window", qm_db_ready, qm_cpl_valid));
      if (!qm_cpl_valid && qm_cpl_data != 64'd0)
        fail($sformatf("qm_cpl_data %h while qm_cpl_valid is 0", qm_cpl_data));
      if (rst_core_n && last_valid && !last_taken) begin
        if (!qm_cpl_valid)
          fail($sformatf("completion record %h withdrawn before it was taken", last_data));
        else if (qm_cpl_data != last_data)
          fail($sformatf("completion record changed from %h to %h before it was taken", last_data, qm_cpl_data));
      end
    end

    // COMPLETIONS
    if (qm_cpl_valid && !(last_valid && !last_taken))
      offer_time = $realtime;
    taken = judged && active && qm_cpl_valid && qm_cpl_ready;
    if (taken)
      record_taken(qm_cpl_data, offer_time);
    last_valid = judged && rst_core_n && qm_cpl_valid;
    last_taken = taken;
    last_data = qm_cpl_data;
    abort_checks_due();

    // DOORBELLS
    if (judged && active && qm_db_valid && qm_db_ready && doorbells.size() > 0) begin
      packet = doorbells.pop_front();
      note = doorbell_notes.pop_front();
      channel = int'(packet[8:0]);
      if (packet[63:60] == DB_READ_REG) begin
        reg_address[reg_taken] = int'(packet[55:48]);
        reg_taken++;
      end
      if (packet[63:60] == DB_STOP)
        stop_taken(channel, $realtime);
      if (packet[63:60] == DB_SETUP && packet[48] && (note == NOTE_NONE || note == NOTE_RESTART))
        owe_fetch(channel, "its SETUP");
      if (packet[63:60] == DB_SETUP && note != NOTE_NONE) begin
        setup_outstanding[channel] = channel_outstanding[channel] + int'(held_ar_waiting && held_ar_channel == channel);
        if (note == NOTE_RESTART || note == NOTE_RETRY)
          restart_time[channel] = $realtime;
        if (note == NOTE_RETRY) begin
          retry_open[channel] = 1;
          retry_packet[channel] = packet;
        end
      end
    end

    // DRIVE
    if (doorbells.size() > 0) begin
      qm_db_valid <= 1;
      qm_db_data <= doorbells[0];
    end else begin
      qm_db_valid <= 0;
      qm_db_data <= {$urandom(), $urandom()};
    end
    case (cpl_ready_mode)
      1: begin
        if (stretch <= 0) begin
          ready_level = !ready_level;
          stretch = ready_level ? $urandom_range(20, 300) : $urandom_range(200, 800);
        end
        stretch--;
        qm_cpl_ready <= ready_level;
      end
      2: qm_cpl_ready <= $urandom_range(0, 1);
      3: qm_cpl_ready <= 0;
      default: qm_cpl_ready <= 1;
    endcase
  end

endmodule
