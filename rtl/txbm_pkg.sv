// Shared field layouts, codes and functions of the core-clock units.
package txbm_pkg;

  // CONTEXT WORD
  localparam int POINTER_LSB = 28;        // record pointer, address bits 39:4
  localparam int COUNT_LSB   = 14;        // frame bytes not yet requested
  localparam int HEAD_LSB    = 7;         // oldest page, or length bits 13:7 of an empty chain
  localparam int TAIL_LSB    = 0;         // newest page, or length bits 6:0 of an empty chain

  // CHANNEL FETCH STATES
  // Bit 2 marks a state that wants a read and bit 1 a header read, so the pick needs little
  // decoding. The stopped state is the one code with all three bits set and is never picked.
  localparam logic [2:0] CHANNEL_NEW     = 3'b000;  // never set up since reset
  localparam logic [2:0] CHANNEL_PARKED  = 3'b001;  // at a stop record
  localparam logic [2:0] CHANNEL_WAIT    = 3'b010;  // header read outstanding
  localparam logic [2:0] CHANNEL_KICKED  = 3'b011;  // header read outstanding, KICK seen
  localparam logic [2:0] CHANNEL_DATA    = 3'b100;  // frame partly requested
  localparam logic [2:0] CHANNEL_FIRST   = 3'b101;  // frame parsed, no data requested yet
  localparam logic [2:0] CHANNEL_HEADER  = 3'b110;  // next header to be read
  localparam logic [2:0] CHANNEL_STOPPED = 3'b111;  // taken out of service by STOP

  // ENGINE OPERATIONS IN THE CONTEXT PIPELINE
  localparam logic [2:0] OP_FETCH        = 3'd0;  // header read or data fetch for a picked channel
  localparam logic [2:0] OP_COMMAND      = 3'd1;  // SETUP, KICK or STOP
  localparam logic [2:0] OP_HEADER       = 3'd2;  // parse a landed header
  localparam logic [2:0] OP_LAND         = 3'd3;  // link a landed data read's page into its chain
  localparam logic [2:0] OP_LOST         = 3'd5;  // data read lost in a fabric reset
  localparam logic [2:0] OP_LOST_HEADER  = 3'd6;  // header read lost in a fabric reset

  // ROW METADATA IN THE STATUS ARRAY
  localparam logic [5:0] ROW_ABORT       = 6'b000001;  // no sop, no eop, nonzero byte field

  // COMPLETION RECORDS
  localparam logic [3:0] RECORD_FRAME_DONE   = 4'h1;
  localparam logic [3:0] RECORD_READ_ERROR   = 4'h4;
  localparam logic [3:0] RECORD_SETUP_REJECT = 4'h5;

  // Index of the lowest set bit, found by halving, so the depth grows with the log of the width.
  function automatic logic [5:0] lowest_64(input logic [63:0] request);
    logic [31:0] part32;
    logic [15:0] part16;
    logic [7:0]  part8;
    logic [2:0]  part4;
    lowest_64[5] = request[31:0] == '0;
    part32 = lowest_64[5] ? request[63:32] : request[31:0];
    lowest_64[4] = part32[15:0] == '0;
    part16 = lowest_64[4] ? part32[31:16] : part32[15:0];
    lowest_64[3] = part16[7:0] == '0;
    part8 = lowest_64[3] ? part16[15:8] : part16[7:0];
    lowest_64[2] = part8[3:0] == '0;
    part4 = lowest_64[2] ? part8[6:4] : part8[2:0];
    lowest_64[1] = part4[1:0] == '0;
    lowest_64[0] = lowest_64[1] ? !part4[2] : !part4[0];
  endfunction

  // ROUND-ROBIN PICK
  // The lowest request after the last grant wins, else the lowest request. The requests after the
  // grant are placed below the others in one 64-bit vector, so a single prefix OR finds the winner
  // in six levels without a zero test, and the same prefix is the mask of the next pick.
  typedef struct packed {
    logic        found;
    logic [4:0]  index;
    logic [31:0] grant;    // one-hot
    logic [31:0] after;    // positions after the grant
  } pick_t;

  function automatic pick_t pick_next(input logic [31:0] request, input logic [31:0] after);
    logic [63:0] ordered;
    logic [63:0] passed;
    logic [63:0] winner;
    ordered = {request, request & after};
    passed = {ordered[62:0], 1'b0};
    passed = passed | {passed[62:0], 1'b0};
    passed = passed | {passed[61:0], 2'b0};
    passed = passed | {passed[59:0], 4'b0};
    passed = passed | {passed[55:0], 8'b0};
    passed = passed | {passed[47:0], 16'b0};
    passed = passed | {passed[31:0], 32'b0};
    winner = ordered & ~passed;
    pick_next.found = request != '0;
    pick_next.grant = winner[31:0] | winner[63:32];
    pick_next.after = passed[31:0] | (passed[63:32] & ~{32{passed[32]}});
    for (int b = 0; b < 5; b++) begin
      pick_next.index[b] = 1'b0;
      for (int i = 0; i < 32; i++) begin
        if (((i >> b) & 1) == 1) begin
          pick_next.index[b] = pick_next.index[b] | pick_next.grant[i];
        end
      end
    end
  endfunction

  // Positions after a given index, the mask of a pick that resumes behind it
  function automatic logic [31:0] after_index(input logic [4:0] index);
    for (int i = 0; i < 32; i++) begin
      after_index[i] = 5'(i) > index;
    end
  endfunction

  // One-hot decoders built from two predecoded halves
  function automatic logic [127:0] page_decode(input logic [6:0] page);
    logic [7:0]  high;
    logic [15:0] low;
    high = 8'd1 << page[6:4];
    low = 16'd1 << page[3:0];
    for (int i = 0; i < 128; i++) begin
      page_decode[i] = high[i / 16] && low[i % 16];
    end
  endfunction

  function automatic logic [255:0] entry_decode(input logic [7:0] entry);
    logic [15:0] high;
    logic [15:0] low;
    high = 16'd1 << entry[7:4];
    low = 16'd1 << entry[3:0];
    for (int i = 0; i < 256; i++) begin
      entry_decode[i] = high[i / 16] && low[i % 16];
    end
  endfunction

  function automatic logic [511:0] channel_decode(input logic [8:0] channel);
    logic [31:0] high;
    logic [15:0] low;
    high = 32'd1 << channel[8:4];
    low = 16'd1 << channel[3:0];
    for (int i = 0; i < 512; i++) begin
      channel_decode[i] = high[i / 16] && low[i % 16];
    end
  endfunction

endpackage
