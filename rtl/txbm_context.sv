// Context store access: one read-modify-write pipeline shared by the engine and the refill.
module txbm_context (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // REQUESTS
  input  logic              engine_valid,
  input  logic [8:0]        engine_channel,
  output logic              engine_ready,
  input  logic              refill_valid,
  input  logic [8:0]        refill_channel,
  output logic              refill_ready,
  input  logic [15:0]       urgent_groups,      // groups with an eligible urgent copy
  input  logic              engine_urgent,      // the engine's channel had one in the cycle before

  // PIPELINE STAGES
  output logic              s1_valid,
  output logic              s1_refill,
  output logic [8:0]        s1_channel,
  output logic              s2_valid,
  output logic              s2_refill,
  output logic [8:0]        s2_channel,
  output logic [63:0]       s2_word,
  output logic              s3_valid,
  output logic              s3_refill,
  output logic [8:0]        s3_channel,
  output logic [63:0]       s3_word,
  output logic              s4_valid,
  output logic              s4_refill,
  output logic [8:0]        s4_channel,

  // WRITE-BACK DECIDED IN S3
  input  logic              engine_write,
  input  logic [63:0]       engine_word,
  input  logic              refill_write,
  input  logic [63:0]       refill_word,

  // PAGE-TABLE READ IN S2
  input  logic [6:0]        engine_page,
  output logic [6:0]        page_address,

  // STORE MACROS (BANK = CHANNEL BIT 0)
  output logic [1:0]        store_enable,
  output logic [1:0]        store_write,
  output logic [1:0][7:0]   store_address,
  output logic [1:0][63:0]  store_write_data,
  input  logic [1:0][63:0]  store_read_data
);

  logic        s4_write;
  logic [63:0] s4_word;
  logic        engine_clear;
  logic        refill_clear;
  logic        grant_refill;
  logic        grant_engine;
  logic [8:0]  grant_channel;
  logic        word_clock;
  logic        s3_word_clock;
  logic [1:0]  bank_write;                // the S4 write of this cycle is for this bank
  logic [1:0]  bank_read;                 // an admission reads this bank
  logic [1:0]  bank_forced;               // the posted write must go now, so the bank takes no read
  logic [1:0]  post_valid;                // a write-back posted behind a read of its bank
  logic [1:0]  post_old;                  // and it has already waited one cycle
  logic        engine_yield;
  logic        engine_waited;             // the engine operation was offered and refused in the cycle before
  logic        refill_forward;            // the refill's channel is writing back in S4 or posted
  logic        s1_forward;                // S1 takes its word from the bank's post register
  logic [1:0][8:0]  post_channel;
  logic [1:0][63:0] post_word;

  // ADMISSION
  // A channel already in flight waits, and an engine operation also waits for a posted write of its
  // channel. A new read yields only to a posted write that must go in this cycle. An engine
  // operation also yields to a waiting refill of its channel, so a run of engine work on one channel
  // cannot hold back that channel's copies. It yields as well to an eligible urgent copy of its
  // channel that is not yet requested, because admitted first it would hold that copy back for
  // four to six cycles. The refill looks the channel up a cycle late, so in its first cycle the
  // operation yields to the copy's whole group.
  assign engine_yield = engine_waited ? engine_urgent : urgent_groups[engine_channel[8:5]];

  // A refill behind a write-back of its own channel is admitted in the same cycle. Its read of the
  // bank posts that write, or keeps it posted, and S1 takes the word from the post register. A copy
  // that waited for the write would lose a cycle that a frame's first row after a last row of one
  // word cannot spare.
  assign refill_forward = (s4_write && s4_channel == refill_channel)
                       || (post_valid[refill_channel[0]] && post_channel[refill_channel[0]] == refill_channel);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_waited <= 1'b0;
    end else begin
      engine_waited <= engine_valid && !grant_engine;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_write[bank] = s4_write && s4_channel[0] == 1'(bank);
      bank_forced[bank] = post_valid[bank] && (bank_write[bank] || post_old[bank]);
    end
    engine_clear = 1'b1;
    refill_clear = 1'b1;
    if (s1_valid && s1_channel == engine_channel) engine_clear = 1'b0;
    if (s2_valid && s2_channel == engine_channel) engine_clear = 1'b0;
    if (s3_valid && s3_channel == engine_channel) engine_clear = 1'b0;
    if (s4_valid && s4_channel == engine_channel) engine_clear = 1'b0;
    if (post_valid[engine_channel[0]] && post_channel[engine_channel[0]] == engine_channel) engine_clear = 1'b0;
    if (bank_forced[engine_channel[0]]) engine_clear = 1'b0;
    if (refill_valid && refill_channel == engine_channel) engine_clear = 1'b0;
    if (engine_yield) engine_clear = 1'b0;
    if (s1_valid && s1_channel == refill_channel) refill_clear = 1'b0;
    if (s2_valid && s2_channel == refill_channel) refill_clear = 1'b0;
    if (s3_valid && s3_channel == refill_channel) refill_clear = 1'b0;
    if (bank_forced[refill_channel[0]]) refill_clear = 1'b0;
  end

  // The refill goes first, because a copy feeds the segment directly and a late copy at a frame
  // start delays the page free that the next first fetch waits for. The refill has at most four
  // operations in flight and passes one into F1 every two cycles, so the engine keeps at least
  // half of the admissions over any stretch.
  assign grant_refill = refill_valid && refill_clear;
  assign grant_engine = engine_valid && engine_clear && !grant_refill;
  assign refill_ready = grant_refill;
  assign engine_ready = grant_engine;
  assign grant_channel = grant_refill ? refill_channel : engine_channel;

  // STORE PORTS
  // A write-back that meets a read of its bank is posted and written in a later cycle in which
  // the bank is not read, at the latest when the next write-back of the bank arrives or after one
  // cycle of waiting. When every read yielded to the write-back of its bank, the admission
  // stood idle in about 15% of the cycles of 65-byte frames while a request waited.
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_read[bank] = (grant_refill || grant_engine) && grant_channel[0] == 1'(bank);
      store_write[bank] = bank_forced[bank] || (!bank_read[bank] && (post_valid[bank] || bank_write[bank]));
      store_enable[bank] = store_write[bank] || bank_read[bank];
      if (!store_write[bank]) begin
        store_address[bank] = grant_channel[8:1];
      end else if (post_valid[bank]) begin
        store_address[bank] = post_channel[bank][8:1];
      end else begin
        store_address[bank] = s4_channel[8:1];
      end
      store_write_data[bank] = post_valid[bank] ? post_word[bank] : s4_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_valid <= '0;
      post_old <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (bank_forced[bank]) begin
          post_valid[bank] <= bank_write[bank];
          post_old[bank] <= 1'b0;
        end else if (post_valid[bank]) begin
          post_valid[bank] <= bank_read[bank];
          post_old[bank] <= bank_read[bank];
        end else begin
          post_valid[bank] <= bank_write[bank] && bank_read[bank];
          post_old[bank] <= 1'b0;
        end
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_post
    logic post_clock;

    txbm_clock_gate u_post_gate (
      .clk         (clk),
      .enable      (bank_write[bank] && (bank_forced[bank] || bank_read[bank])),
      .test_enable (scan_en),
      .gated_clk   (post_clock)
    );

    logic [8:0]  channel;
    logic [63:0] word;

    always_ff @(posedge post_clock) begin
      channel <= s4_channel;
      word <= s4_word;
    end

    assign post_channel[bank] = channel;
    assign post_word[bank] = word;
  end

  // STAGE CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s4_write <= 1'b0;
    end else begin
      s1_valid <= grant_refill || grant_engine;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s4_write <= s3_valid && (s3_refill ? refill_write : engine_write);
    end
  end

  always_ff @(posedge clk) begin
    s1_refill <= grant_refill;
    s1_forward <= grant_refill && refill_forward;
    s1_channel <= grant_channel;
    s2_refill <= s1_refill;
    s2_channel <= s1_channel;
    s3_refill <= s2_refill;
    s3_channel <= s2_channel;
    s4_refill <= s3_refill;
    s4_channel <= s3_channel;
    s4_word <= s3_refill ? refill_word : engine_word;
  end

  // READ DATA
  // The macro output is defined only after a read, so the word register loads only behind one.
  txbm_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  always_ff @(posedge word_clock) begin
    s2_word <= s1_forward ? post_word[s1_channel[0]] : store_read_data[s1_channel[0]];
  end

  txbm_clock_gate u_s3_word_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (scan_en),
    .gated_clk   (s3_word_clock)
  );

  always_ff @(posedge s3_word_clock) begin
    s3_word <= s2_word;
  end

  assign page_address = s2_refill ? s2_word[txbm_pkg::HEAD_LSB +: 7] : engine_page;

endmodule
