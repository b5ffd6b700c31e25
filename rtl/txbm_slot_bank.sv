// Status entries of one half of the channels, with their reads and their pair of segment macros.
module txbm_slot_bank #(
  parameter int FIRST = 0,
  parameter int COUNT = 256
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // ENTRY READ IN N+1
  input  logic [8:0]            request_channel,
  output logic [1:0]            entry_valid,
  output logic [5:0]            entry_meta0,
  output logic [5:0]            entry_meta1,
  output logic                  entry_next_row,
  output logic                  entry_half,
  output logic                  entry_open,
  output logic                  entry_held,

  // WRITE-BACK OF THE DECISION IN N+2
  input  logic                  stage_valid,
  input  logic                  consume,
  input  logic                  stage_next_row,
  input  logic                  new_next_row,
  input  logic                  new_open,
  input  logic                  new_half,

  // COMMITS, STOPS AND FRAME STARTS
  input  logic                  commit_valid,
  input  logic [8:0]            commit_channel,
  input  logic [1:0]            commit_set,
  input  logic [1:0][5:0]       commit_meta_row,
  input  logic                  stop_valid,
  input  logic [8:0]            stop_channel,
  input  logic                  start_valid,
  input  logic                  start_hold,
  input  logic [8:0]            start_channel,

  // STATUS
  output logic [COUNT-1:0]      segment_free,
  output logic [COUNT-1:0]      segment_empty,
  input  logic [8:0]            s1_channel,
  output logic                  s1_write_row,
  output logic                  s1_empty,
  output logic [1:0]            s1_rows,
  output logic                  s1_half,

  // SEGMENT ROW
  input  logic                  row_select,
  input  logic [1:0][127:0]     segment_data,
  output logic [127:0]          row_data
);

  // STATUS ARRAY
  logic [COUNT-1:0][1:0] valid_q;
  logic [COUNT-1:0][5:0] meta0_q;
  logic [COUNT-1:0][5:0] meta1_q;
  logic [COUNT-1:0]      next_row_q;   // row the next word comes from
  logic [COUNT-1:0]      half_q;       // word within that row
  logic [COUNT-1:0]      open_q;       // a frame is open on the slot interface
  logic [COUNT-1:0]      held_q;       // the marked frame may not open yet
  logic [COUNT-1:0]      segment_write_row;

  // DECODERS
  logic [31:0] request_high;
  logic [15:0] request_low;
  logic [31:0] stage_high;
  logic [15:0] stage_low;
  logic [31:0] commit_high;
  logic [15:0] commit_low;
  logic [31:0] stop_high;
  logic [15:0] stop_low;
  logic [31:0] start_high;
  logic [15:0] start_low;

  always_comb begin
    request_high = '0;
    request_low = '0;
    request_high[request_channel[8:4]] = 1'b1;
    request_low[request_channel[3:0]] = 1'b1;
    commit_high = '0;
    commit_low = '0;
    commit_high[commit_channel[8:4]] = 1'b1;
    commit_low[commit_channel[3:0]] = 1'b1;
    stop_high = '0;
    stop_low = '0;
    stop_high[stop_channel[8:4]] = stop_valid;
    stop_low[stop_channel[3:0]] = 1'b1;
    start_high = '0;
    start_low = '0;
    start_high[start_channel[8:4]] = start_valid;
    start_low[start_channel[3:0]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    stage_high <= request_high;
    stage_low <= request_low;
  end

  // ENTRY READ
  // An AND-OR tree on the decoded channel, which is shallower and smaller than a tree of
  // multiplexers.
  always_comb begin
    entry_valid = '0;
    entry_meta0 = '0;
    entry_meta1 = '0;
    entry_next_row = 1'b0;
    entry_half = 1'b0;
    entry_open = 1'b0;
    entry_held = 1'b0;
    for (int index = 0; index < COUNT; index++) begin
      if (request_high[(FIRST + index) / 16] && request_low[(FIRST + index) % 16]) begin
        entry_valid = entry_valid | valid_q[index];
        entry_meta0 = entry_meta0 | meta0_q[index];
        entry_meta1 = entry_meta1 | meta1_q[index];
        entry_next_row = entry_next_row | next_row_q[index];
        entry_half = entry_half | half_q[index];
        entry_open = entry_open | open_q[index];
        entry_held = entry_held | held_q[index];
      end
    end
  end

  // ENTRIES
  for (genvar channel = FIRST; channel < FIRST + COUNT; channel++) begin : g_entry
    localparam int INDEX = channel - FIRST;

    logic stop_hit;
    logic writeback_hit;
    logic [1:0] row_clear;
    logic [1:0] row_set;

    assign stop_hit = stop_high[channel / 16] && stop_low[channel % 16];
    assign writeback_hit = stage_valid && stage_high[channel / 16] && stage_low[channel % 16];
    assign row_clear[0] = writeback_hit && consume && !stage_next_row;
    assign row_clear[1] = writeback_hit && consume && stage_next_row;
    assign row_set[0] = commit_valid && commit_high[channel / 16] && commit_low[channel % 16] && commit_set[0];
    assign row_set[1] = commit_valid && commit_high[channel / 16] && commit_low[channel % 16] && commit_set[1];

    // Clear wins: a forwarded row can be consumed in the cycle of its own set.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q[INDEX] <= '0;
      end else begin
        valid_q[INDEX] <= (valid_q[INDEX] | row_set) & ~row_clear & ~{2{stop_hit}};
      end
    end

    logic next_row;
    logic half;
    logic open;
    logic [5:0] meta0;
    logic [5:0] meta1;

    always_ff @(posedge clk) begin
      if (writeback_hit || !rst_n) begin
        next_row <= new_next_row;
        open <= rst_n && new_open;
      end
    end

    // The engine alone writes the held bit, and a stop clears it.
    always_ff @(posedge clk) begin
      if (!rst_n || stop_hit) begin
        held_q[INDEX] <= 1'b0;
      end else if (start_high[channel / 16] && start_low[channel % 16]) begin
        held_q[INDEX] <= start_hold;
      end
    end

    // The half bit has a second writer, the stop, so it sits outside the clock gate.
    always_ff @(posedge clk) begin
      if (!rst_n || stop_hit) begin
        half <= 1'b0;
      end else if (writeback_hit) begin
        half <= new_half;
      end
    end

    assign next_row_q[INDEX] = next_row;
    assign half_q[INDEX] = half;
    assign open_q[INDEX] = open;

    always_ff @(posedge clk) begin
      if (row_set[0]) begin
        meta0 <= commit_meta_row[0];
      end
      if (row_set[1]) begin
        meta1 <= commit_meta_row[1];
      end
    end

    assign meta0_q[INDEX] = meta0;
    assign meta1_q[INDEX] = meta1;

    assign segment_free[INDEX] = !(valid_q[INDEX][0] && valid_q[INDEX][1]);
    assign segment_write_row[INDEX] = next_row_q[INDEX] ^ valid_q[INDEX][next_row_q[INDEX]];
    assign segment_empty[INDEX] = !(valid_q[INDEX][0] || valid_q[INDEX][1]);
  end

  // STATUS OF THE CHANNEL IN S1
  // A channel number at or above CHANNELS selects nothing and reads zero.
  logic [511:0] s1_decoded;

  assign s1_decoded = txbm_pkg::channel_decode(s1_channel);

  always_comb begin
    s1_write_row = 1'b0;
    s1_empty = 1'b0;
    s1_rows = '0;
    s1_half = 1'b0;
    for (int index = 0; index < COUNT; index++) begin
      s1_write_row = s1_write_row | (segment_write_row[index] & s1_decoded[FIRST + index]);
      s1_empty = s1_empty | (segment_empty[index] & s1_decoded[FIRST + index]);
      s1_rows = s1_rows | (valid_q[index] & {2{s1_decoded[FIRST + index]}});
      s1_half = s1_half | (half_q[index] & s1_decoded[FIRST + index]);
    end
  end

  // SEGMENT ROW
  assign row_data = row_select ? segment_data[1] : segment_data[0];

endmodule
