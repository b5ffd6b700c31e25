// Slot pipeline and per-channel status array.
module txbm_slot_reader #(
  parameter int CHANNELS = 512
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,

  // FRAMER
  input  logic                      slot_req_valid,
  input  logic [8:0]                slot_req_channel,
  output logic                      slot_rsp_valid,
  output logic [63:0]               slot_rsp_data,
  output logic                      slot_rsp_sop,
  output logic                      slot_rsp_eop,
  output logic [2:0]                slot_rsp_bytes,
  output logic                      slot_rsp_abort,

  // ROW COMMITS FROM THE REFILL, DRIVEN FROM REGISTERS
  input  logic                      commit_valid,
  input  logic [8:0]                commit_channel,
  input  logic                      commit_row,
  input  logic [5:0]                commit_meta,         // sop, eop, byte count mod 16
  input  logic                      commit_double,       // the other row is set too
  input  logic [5:0]                commit_meta_other,

  // STOP: THE CHANNEL'S ROWS ARE CLEARED, DRIVEN FROM REGISTERS
  input  logic                      stop_valid,
  input  logic [8:0]                stop_channel,

  // FRAME STARTS HELD BY THE ENGINE, DRIVEN FROM REGISTERS
  input  logic                      start_valid,
  input  logic                      start_hold,
  input  logic [8:0]                start_channel,

  // SEGMENT READ
  output logic [3:0]                segment_read,
  output logic [7:0]                segment_address,
  input  logic [3:0][127:0]         segment_data,

  // STATUS SEEN BY THE REFILL AND THE ENGINE
  // The refill's pick reads every channel's free and empty flags. The other flags are read for the
  // channel in S1 of the context pipeline only, so they are selected here and only the index and
  // the selected bits run between the units.
  output logic [CHANNELS-1:0]       segment_free,
  output logic [CHANNELS-1:0]       segment_empty,
  input  logic [8:0]                s1_channel,
  output logic                      s1_write_row,
  output logic                      s1_empty,
  output logic [1:0]                s1_rows,
  output logic                      s1_half,

  // EVENTS
  output logic                      abort_set,
  output logic [8:0]                abort_channel,
  output logic                      drop_set,
  output logic [8:0]                drop_channel,
  output logic                      rule_error,
  output logic                      consume_valid,
  output logic [8:0]                consume_channel,
  output logic [2:0]                consume_words,
  output logic                      consume_marked       // the word opened a marked frame
);

  // STATUS OF THE REQUESTED CHANNEL FROM THE HALVES
  logic [1:0][1:0]   half_valid;
  logic [1:0][5:0]   half_meta0;
  logic [1:0][5:0]   half_meta1;
  logic [1:0]        half_next_row;
  logic [1:0]        half_half;
  logic [1:0]        half_open;
  logic [1:0]        half_held;
  logic [1:0]        half_s1_write_row;
  logic [1:0]        half_s1_empty;
  logic [1:0][1:0]   half_s1_rows;
  logic [1:0]        half_s1_half;
  logic [1:0][127:0] half_row;

  // N: CAPTURE AT THE PINS
  logic        request_valid_q;
  logic [8:0]  request_channel_q;

  // N+1: ENTRY READ
  logic        accept;
  logic        commit_match;
  logic        stop_match;
  logic [1:0]  commit_set;
  logic [1:0][5:0] commit_meta_row;

  // N+2: DECISION
  logic        stage_valid;
  logic [8:0]  stage_channel;
  logic [1:0]  stage_row_valid;
  logic [5:0]  stage_meta0;
  logic [5:0]  stage_meta1;
  logic        stage_next_row;
  logic        stage_half;
  logic        stage_open;
  logic        stage_held;

  logic        forward;
  logic        stop_forward;
  logic        half_live;
  logic [1:0]  row_valid;
  logic [5:0]  row_meta;
  logic        row_present;
  logic        row_sop;
  logic        row_eop;
  logic [3:0]  row_bytes;
  logic        row_marker;
  logic        row_marked;
  logic        row_two_words;
  logic        row_end;
  logic        result_data;
  logic        result_abort;
  logic        underrun;
  logic        consume;
  logic        new_next_row;
  logic        new_half;
  logic        new_open;
  logic        word_sop;
  logic        word_eop;
  logic [1:0]  rows_left;

  // N+3 AND N+4
  logic        read_valid_q;
  logic [1:0]  read_macro_q;
  logic        p3_data;
  logic        p3_abort;
  logic        p3_half;
  logic        p3_sop;
  logic        p3_eop;
  logic [2:0]  p3_bytes;
  logic [127:0] row_q;
  logic        row_clock;
  logic        p4_data;
  logic        p4_abort;
  logic        p4_sop;
  logic        p4_eop;
  logic [2:0]  p4_bytes;
  logic        p4_half;
  logic [63:0] word;
  logic [63:0] byte_mask;

  // N: CAPTURE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= slot_req_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_channel_q <= slot_req_channel;
  end

  // N+1: ENTRY READ
  // A request one edge after an accepted one is dropped and counted.
  assign accept = request_valid_q && !stage_valid && 32'(request_channel_q) < CHANNELS;
  assign commit_match = commit_valid && commit_channel == request_channel_q;
  assign stop_match = stop_valid && stop_channel == request_channel_q;
  assign commit_set[0] = !commit_row || commit_double;
  assign commit_set[1] = commit_row || commit_double;
  assign commit_meta_row[0] = commit_row ? commit_meta_other : commit_meta;
  assign commit_meta_row[1] = commit_row ? commit_meta : commit_meta_other;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      rule_error <= 1'b0;
    end else begin
      stage_valid <= accept;
      rule_error <= request_valid_q && stage_valid;
    end
  end

  logic [1:0] entry_valid;
  logic [5:0] entry_meta0;
  logic [5:0] entry_meta1;
  logic       entry_next_row;
  logic       entry_half;
  logic       entry_open;
  logic       entry_held;

  assign entry_valid = half_valid[0] | half_valid[1];
  assign entry_meta0 = half_meta0[0] | half_meta0[1];
  assign entry_meta1 = half_meta1[0] | half_meta1[1];
  assign entry_next_row = |half_next_row;
  assign entry_half = |half_half;
  assign entry_open = |half_open;
  assign entry_held = |half_held;

  // Refill sets committed at the end of this cycle are merged, because the array read misses them.
  // A stop clear at the same edge is merged too, and wins.
  always_ff @(posedge clk) begin
    stage_channel <= request_channel_q;
    stage_row_valid[0] <= !stop_match && (entry_valid[0] || (commit_match && commit_set[0]));
    stage_row_valid[1] <= !stop_match && (entry_valid[1] || (commit_match && commit_set[1]));
    stage_meta0 <= (commit_match && commit_set[0]) ? commit_meta_row[0] : entry_meta0;
    stage_meta1 <= (commit_match && commit_set[1]) ? commit_meta_row[1] : entry_meta1;
    stage_next_row <= entry_next_row;
    stage_half <= entry_half && !stop_match;
    stage_open <= entry_open;
    stage_held <= entry_held;
  end

  // N+2: DECISION
  // A set committed at the end of this cycle is forwarded. Its segment write is already done.
  // A stop at the end of this cycle is forwarded as well, so the request finds no rows.
  assign forward = commit_valid && commit_channel == stage_channel;
  assign stop_forward = stop_valid && stop_channel == stage_channel;
  assign half_live = stage_half && !stop_forward;

  always_comb begin
    row_valid = stage_row_valid;
    if (forward) begin
      row_valid = row_valid | commit_set;
    end
    if (stop_forward) begin
      row_valid = 2'b00;
    end
    if (forward && commit_set[stage_next_row]) begin
      row_meta = commit_meta_row[stage_next_row];
    end else begin
      row_meta = stage_next_row ? stage_meta1 : stage_meta0;
    end
  end

  assign row_present = row_valid[stage_next_row];
  assign row_sop = row_meta[5];
  assign row_eop = row_meta[4];
  assign row_bytes = row_meta[3:0];
  assign row_marker = !row_sop && !row_eop && row_bytes != 4'd0;
  assign row_marked = row_sop && !row_eop && row_bytes[0];
  assign row_two_words = !row_eop || row_bytes == 4'd0 || row_bytes > 4'd8;
  assign row_end = half_live || !row_two_words;

  always_comb begin
    result_data = 1'b0;
    result_abort = 1'b0;
    underrun = 1'b0;
    consume = 1'b0;
    new_half = half_live;
    new_open = stage_open;
    if (!row_present) begin
      underrun = stage_open;
      result_abort = stage_open;
      new_open = 1'b0;
    end else if (row_marker) begin
      result_abort = 1'b1;
      consume = 1'b1;
      new_open = 1'b0;
    end else if (row_sop && !half_live && stage_open) begin
      // Safety rule: close the open frame and keep the new frame's first row.
      result_abort = 1'b1;
      new_open = 1'b0;
    end else if (row_sop && !half_live && stage_held && row_marked) begin
      // The frame waits, idle, until enough of it has landed. A frame in front has no mark.
    end else if (row_sop || stage_open) begin
      result_data = 1'b1;
      consume = row_end;
      new_half = !row_end;
      new_open = !(row_eop && row_end);
    end else begin
      // A row outside any frame cannot be sent, so it is dropped.
      consume = 1'b1;
    end
    if (consume) begin
      new_half = 1'b0;
    end
  end

  assign new_next_row = stage_next_row ^ consume;
  assign word_sop = row_sop && !half_live;
  assign word_eop = row_eop && row_end;
  assign rows_left = 2'(row_valid[0]) + 2'(row_valid[1]) - 2'(consume);

  // STATUS HALVES
  // Each half holds the entries of the channels whose segments its pair of macros keeps and reads
  // them on its own, so that only the selected bits pass between the halves. CHANNELS is 384 to
  // 512, so both halves exist.
  localparam int COUNT_B = CHANNELS - 256;

  txbm_slot_bank #(
    .FIRST (0),
    .COUNT (256)
  ) u_half_a (
    .clk             (clk),
    .rst_n           (rst_n),
    .request_channel (request_channel_q),
    .entry_valid     (half_valid[0]),
    .entry_meta0     (half_meta0[0]),
    .entry_meta1     (half_meta1[0]),
    .entry_next_row  (half_next_row[0]),
    .entry_half      (half_half[0]),
    .entry_open      (half_open[0]),
    .entry_held      (half_held[0]),
    .stage_valid     (stage_valid),
    .consume         (consume),
    .stage_next_row  (stage_next_row),
    .new_next_row    (new_next_row),
    .new_open        (new_open),
    .new_half        (new_half),
    .commit_valid    (commit_valid),
    .commit_channel  (commit_channel),
    .commit_set      (commit_set),
    .commit_meta_row (commit_meta_row),
    .stop_valid      (stop_valid),
    .stop_channel    (stop_channel),
    .start_valid     (start_valid),
    .start_hold      (start_hold),
    .start_channel   (start_channel),
    .segment_free    (segment_free[255:0]),
    .segment_empty   (segment_empty[255:0]),
    .s1_channel      (s1_channel),
    .s1_write_row    (half_s1_write_row[0]),
    .s1_empty        (half_s1_empty[0]),
    .s1_rows         (half_s1_rows[0]),
    .s1_half         (half_s1_half[0]),
    .row_select      (read_macro_q[0]),
    .segment_data    (segment_data[1:0]),
    .row_data        (half_row[0])
  );

  txbm_slot_bank #(
    .FIRST (256),
    .COUNT (COUNT_B)
  ) u_half_b (
    .clk             (clk),
    .rst_n           (rst_n),
    .request_channel (request_channel_q),
    .entry_valid     (half_valid[1]),
    .entry_meta0     (half_meta0[1]),
    .entry_meta1     (half_meta1[1]),
    .entry_next_row  (half_next_row[1]),
    .entry_half      (half_half[1]),
    .entry_open      (half_open[1]),
    .entry_held      (half_held[1]),
    .stage_valid     (stage_valid),
    .consume         (consume),
    .stage_next_row  (stage_next_row),
    .new_next_row    (new_next_row),
    .new_open        (new_open),
    .new_half        (new_half),
    .commit_valid    (commit_valid),
    .commit_channel  (commit_channel),
    .commit_set      (commit_set),
    .commit_meta_row (commit_meta_row),
    .stop_valid      (stop_valid),
    .stop_channel    (stop_channel),
    .start_valid     (start_valid),
    .start_hold      (start_hold),
    .start_channel   (start_channel),
    .segment_free    (segment_free[CHANNELS-1:256]),
    .segment_empty   (segment_empty[CHANNELS-1:256]),
    .s1_channel      (s1_channel),
    .s1_write_row    (half_s1_write_row[1]),
    .s1_empty        (half_s1_empty[1]),
    .s1_rows         (half_s1_rows[1]),
    .s1_half         (half_s1_half[1]),
    .row_select      (read_macro_q[0]),
    .segment_data    (segment_data[3:2]),
    .row_data        (half_row[1])
  );

  assign s1_write_row = |half_s1_write_row;
  assign s1_empty = |half_s1_empty;
  assign s1_rows = half_s1_rows[0] | half_s1_rows[1];
  assign s1_half = |half_s1_half;

  // SEGMENT READ
  // The current row is read for every accepted request, so the enable needs no decision.
  always_comb begin
    segment_read = '0;
    segment_read[{stage_channel[8], stage_next_row}] = stage_valid;
  end

  assign segment_address = stage_channel[7:0];

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      abort_set <= 1'b0;
      drop_set <= 1'b0;
      consume_valid <= 1'b0;
      consume_marked <= 1'b0;
    end else begin
      abort_set <= stage_valid && result_abort;
      drop_set <= stage_valid && underrun;
      consume_valid <= stage_valid && result_data;
      consume_marked <= stage_valid && result_data && word_sop && row_marked;
    end
  end

  always_ff @(posedge clk) begin
    abort_channel <= stage_channel;
    drop_channel <= stage_channel;
    consume_channel <= stage_channel;
    consume_words <= {rows_left, 1'b0} - 3'(new_half);
  end

  // N+3: RESULT AND SEGMENT ROW
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      p3_data <= 1'b0;
      p3_abort <= 1'b0;
    end else begin
      read_valid_q <= stage_valid;
      p3_data <= stage_valid && result_data;
      p3_abort <= stage_valid && result_abort;
    end
  end

  always_ff @(posedge clk) begin
    read_macro_q <= {stage_channel[8], stage_next_row};
    p3_half <= half_live;
    p3_sop <= word_sop;
    p3_eop <= word_eop;
    p3_bytes <= word_eop ? row_bytes[2:0] : 3'd0;
  end

  txbm_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (read_valid_q),
    .test_enable (scan_en),
    .gated_clk   (row_clock)
  );

  always_ff @(posedge row_clock) begin
    row_q <= half_row[read_macro_q[1]];
  end

  // N+4: WORD SELECT AND MASK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p4_data <= 1'b0;
      p4_abort <= 1'b0;
    end else begin
      p4_data <= p3_data;
      p4_abort <= p3_abort;
    end
  end

  always_ff @(posedge clk) begin
    p4_sop <= p3_data && p3_sop;
    p4_eop <= p3_data && p3_eop;
    p4_bytes <= p3_data ? p3_bytes : 3'd0;
    p4_half <= p3_half;
  end

  assign word = p4_half ? row_q[127:64] : row_q[63:0];

  // Bytes past the frame's end are cleared on the last word.
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      byte_mask[8*i +: 8] = {8{p4_bytes == 3'd0 || 3'(i) < p4_bytes}};
    end
  end

  // OUTPUT REGISTERS, VALID IN N+5
  // Every output is reset, because the stages behind them hold a response across the reset edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_rsp_valid <= 1'b0;
      slot_rsp_abort <= 1'b0;
      slot_rsp_data <= '0;
      slot_rsp_sop <= 1'b0;
      slot_rsp_eop <= 1'b0;
      slot_rsp_bytes <= '0;
    end else begin
      slot_rsp_valid <= p4_data;
      slot_rsp_abort <= p4_abort;
      slot_rsp_data <= p4_data ? (word & byte_mask) : 64'd0;
      slot_rsp_sop <= p4_sop;
      slot_rsp_eop <= p4_eop;
      slot_rsp_bytes <= p4_bytes;
    end
  end

endmodule
