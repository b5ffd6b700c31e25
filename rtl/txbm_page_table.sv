// Page links and state, free list and frame-buffer ports.
module txbm_page_table (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // BANK PHASE
  output logic              phase,               // bank the writer owns this cycle

  // READ IN S2 OF THE CONTEXT PIPELINE
  input  logic [6:0]        read_page,
  output logic [6:0]        read_next,
  output logic [13:0]       read_length,
  output logic [2:0]        read_beats,          // beats minus one
  output logic              read_first,
  output logic              read_last,
  output logic [3:0]        read_landed,
  output logic [2:0]        read_copied,
  output logic              read_lost,
  output logic [2:0]        read_run,
  output logic [5:0]        read_units,
  output logic              read_mark,

  // SPARE PAGE
  output logic              spare_valid,
  output logic [6:0]        spare_page,
  input  logic              spare_take,

  // CHAIN LINK, S4 OF A LANDING OR A LOST READ
  input  logic              alloc_valid,
  input  logic [6:0]        alloc_page,
  input  logic [13:0]       alloc_length,
  input  logic [2:0]        alloc_beats,
  input  logic              alloc_first,
  input  logic              alloc_last,
  input  logic              alloc_link,          // chain not empty, link the old tail
  input  logic [6:0]        alloc_tail,
  input  logic [2:0]        alloc_run,
  input  logic [5:0]        alloc_units,         // units of its frame landed up to this page, 0 if unknown
  input  logic              alloc_mark,          // a frame's first page whose start may be held

  // COPY PROGRESS AND RELEASE, S4 OF A REFILL
  input  logic              copy_valid,
  input  logic [6:0]        copy_page,
  input  logic [2:0]        copy_count,
  input  logic              release_valid,
  input  logic [6:0]        release_page,
  input  logic              free_valid,          // the released page's last row has been read
  input  logic [6:0]        free_page,

  // LOSS, S4 OF A LOST READ
  input  logic              lose_valid,
  input  logic [6:0]        lose_page,
  input  logic              lose_clear,        // and the halves that it landed are discarded

  // FRAME-BUFFER WRITER
  input  logic              write_valid,
  input  logic              write_lost,          // error beat: mark the page, write nothing
  input  logic              write_pair,          // even beat, kept until the odd beat writes the row
  input  logic [6:0]        write_page,
  input  logic [2:0]        write_half,
  input  logic [127:0]      write_data,
  output logic              write_ready,

  // FRAME-BUFFER READ OF THE REFILL
  input  logic              fetch_valid,         // only in the refill phase
  input  logic [7:0]        fetch_address,

  // FRAME-BUFFER MACROS
  output logic [1:0]        buffer_enable,
  output logic [1:0]        buffer_write,
  output logic [1:0][7:0]   buffer_address,
  output logic [255:0]      buffer_write_data,

  output logic [7:0]        pages_in_use
);

  logic [127:0]        free_q;
  logic [127:0][6:0]   next_q;
  logic [127:0][13:0]  length_q;
  logic [127:0][2:0]   beats_q;
  logic [127:0]        first_q;
  logic [127:0]        last_q;
  logic [127:0][3:0]   landed_q;
  logic [127:0][2:0]   copied_q;
  logic [127:0]        lost_q;
  logic [127:0][2:0]   run_q;               // pages of its frame ahead of it in the chain, up to 7
  logic [127:0][5:0]   units_q;
  logic [127:0]        mark_q;
  logic [127:0]        half_buffer;
  logic                write_bank;
  logic                write_row_ready;     // the beat completes a row
  logic                write_go;
  logic                post_load;
  logic                post_valid;          // a row kept for the writer's next bank phase
  logic                post_clock;
  logic [6:0]          post_page;
  logic [2:0]          post_half;
  logic [127:0]        post_data;           // upper half of the row; the lower half stays in half_buffer
  logic [6:0]          row_page;
  logic [2:0]          row_half;
  logic [1:0]          write_row;
  logic [7:0]          write_address;
  logic [6:0]          free_first;
  logic [5:0]          free_low;
  logic [5:0]          free_high;
  logic                free_in_low;
  logic                candidate_valid;
  logic                free_any;
  logic                spare_load;

  // DECODED PAGE NUMBERS
  logic [127:0] read_select;
  logic [127:0] spare_select;
  logic [127:0] release_select;
  logic [127:0] free_select;
  logic [127:0] alloc_select;
  logic [127:0] tail_select;
  logic [127:0] write_select;
  logic [127:0] row_select;
  logic [127:0] copy_select;
  logic [127:0] lose_select;

  assign read_select = txbm_pkg::page_decode(read_page);
  assign release_select = txbm_pkg::page_decode(release_page);
  assign free_select = txbm_pkg::page_decode(free_page);
  assign alloc_select = txbm_pkg::page_decode(alloc_page);
  assign tail_select = txbm_pkg::page_decode(alloc_tail);
  assign write_select = txbm_pkg::page_decode(write_page);
  assign row_select = txbm_pkg::page_decode(row_page);
  assign copy_select = txbm_pkg::page_decode(copy_page);
  assign lose_select = txbm_pkg::page_decode(lose_page);

  // PHASE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // READ PORTS
  // AND-OR trees on the decoded page number
  always_comb begin
    read_next = '0;
    read_length = '0;
    read_beats = '0;
    read_first = 1'b0;
    read_last = 1'b0;
    read_landed = '0;
    read_copied = '0;
    read_lost = 1'b0;
    read_run = '0;
    read_units = '0;
    read_mark = 1'b0;
    for (int page = 0; page < 128; page++) begin
      if (read_select[page]) begin
        read_next = read_next | next_q[page];
        read_length = read_length | length_q[page];
        read_beats = read_beats | beats_q[page];
        read_first = read_first | first_q[page];
        read_last = read_last | last_q[page];
        read_landed = read_landed | landed_q[page];
        read_copied = read_copied | copied_q[page];
        read_lost = read_lost | lost_q[page];
        read_run = read_run | run_q[page];
        read_units = read_units | units_q[page];
        read_mark = read_mark | mark_q[page];
      end
    end
  end

  // FREE LIST AND SPARE
  // The lowest free page is registered as a candidate, which keeps the encoder off the map's
  // own update. After a take the candidate is stale for one cycle and is not used.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= free_any && !spare_load;
    end
  end

  // Each half of the map is encoded on its own and the halves are joined behind the flops,
  // which keeps the 128-bit zero test out of the encoder's path.
  always_ff @(posedge clk) begin
    free_low <= txbm_pkg::lowest_64(free_q[63:0]);
    free_high <= txbm_pkg::lowest_64(free_q[127:64]);
    free_in_low <= |free_q[63:0];
  end

  assign free_first = free_in_low ? {1'b0, free_low} : {1'b1, free_high};

  assign spare_select = txbm_pkg::page_decode(free_first);

  assign free_any = |free_q;
  assign spare_load = (!spare_valid || spare_take) && candidate_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_q <= '1;
      spare_valid <= 1'b0;
      pages_in_use <= '0;
    end else begin
      for (int page = 0; page < 128; page++) begin
        if (spare_load && spare_select[page]) begin
          free_q[page] <= 1'b0;
        end else if (free_valid && free_select[page]) begin
          free_q[page] <= 1'b1;
        end
      end
      if (spare_load) begin
        spare_valid <= 1'b1;
      end else if (spare_take) begin
        spare_valid <= 1'b0;
      end
      pages_in_use <= pages_in_use + 8'(spare_take) - 8'(free_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_page <= free_first;
    end
  end

  // PAGE STATE
  for (genvar page = 0; page < 128; page++) begin : g_page
    logic alloc_hit;
    logic link_hit;

    assign alloc_hit = alloc_valid && alloc_select[page];
    assign link_hit = alloc_valid && alloc_link && tail_select[page];

    logic [13:0] length;
    logic [2:0]  beats;
    logic        first;
    logic        last;
    logic [6:0]  next;
    logic [3:0]  landed;
    logic [2:0]  copied;
    logic        lost;
    logic [2:0]  run;
    logic [5:0]  units;
    logic        mark;

    always_ff @(posedge clk) begin
      if (alloc_hit) begin
        length <= alloc_length;
        beats <= alloc_beats;
        first <= alloc_first;
        last <= alloc_last;
        run <= alloc_run;
        units <= alloc_units;
        mark <= alloc_mark;
      end
    end

    always_ff @(posedge clk) begin
      if (link_hit) begin
        next <= alloc_page;
      end
    end

    // Progress is cleared when the page is freed, because its beats land before the page is
    // linked. The writer and loss never address a free page.
    always_ff @(posedge clk) begin
      if (!rst_n || (release_valid && release_select[page])) begin
        landed <= '0;
        copied <= '0;
        lost <= 1'b0;
      end else begin
        if (write_go && row_select[page]) begin
          landed <= {1'b0, row_half} + 4'd1;
        end
        if (copy_valid && copy_select[page]) begin
          copied <= copy_count;
        end
        if ((lose_valid && lose_select[page]) || (write_valid && write_lost && write_select[page])) begin
          lost <= 1'b1;
        end
        if (lose_valid && lose_clear && lose_select[page]) begin
          landed <= '0;
        end
      end
    end

    assign length_q[page] = length;
    assign beats_q[page] = beats;
    assign first_q[page] = first;
    assign last_q[page] = last;
    assign next_q[page] = next;
    assign landed_q[page] = landed;
    assign copied_q[page] = copied;
    assign lost_q[page] = lost;
    assign run_q[page] = run;
    assign units_q[page] = units;
    assign mark_q[page] = mark;
  end

  // FRAME-BUFFER WRITER
  // The macro has no write mask, so each write covers a whole row. An even beat followed by an
  // odd one is only kept, and the odd beat writes the row. An even beat that ends its read writes
  // itself into both halves.
  // Consecutive rows alternate banks, so a row that meets the refill's phase is posted and
  // written in the next cycle, when the bank is the writer's. Without the post, the beats of a
  // burst streamed at two in three cycles and the R FIFO backed up behind them.
  assign write_row = write_half[2:1];
  assign write_bank = write_row[0] ^ write_page[0];
  assign write_address = {write_page, write_row[1]};
  assign write_row_ready = write_valid && !write_lost && !write_pair;
  assign write_ready = write_lost || write_pair || !post_valid;
  assign post_load = write_row_ready && !post_valid && write_bank != phase;
  assign write_go = post_valid || (write_row_ready && write_bank == phase);
  assign row_page = post_valid ? post_page : write_page;
  assign row_half = post_valid ? post_half : write_half;

  always_ff @(posedge clk) begin
    if (write_valid && !write_half[0]) begin
      half_buffer <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      post_valid <= 1'b0;
    end else begin
      post_valid <= post_load;
    end
  end

  txbm_clock_gate u_post_gate (
    .clk         (clk),
    .enable      (post_load),
    .test_enable (scan_en),
    .gated_clk   (post_clock)
  );

  always_ff @(posedge post_clock) begin
    post_page <= write_page;
    post_half <= write_half;
    post_data <= write_data;
  end

  // A posted row finds its lower half still in half_buffer, because the next even beat loads it
  // only at the end of the post's write cycle. An even beat that ends its read is in both.
  assign buffer_write_data = post_valid ? {post_data, half_buffer} : {write_data, write_half[0] ? half_buffer : write_data};

  // MACRO PORTS
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (phase == 1'(bank)) begin
        buffer_enable[bank] = write_go;
        buffer_write[bank] = 1'b1;
        buffer_address[bank] = post_valid ? {post_page, post_half[2]} : write_address;
      end else begin
        buffer_enable[bank] = fetch_valid;
        buffer_write[bank] = 1'b0;
        buffer_address[bank] = fetch_address;
      end
    end
  end

endmodule
