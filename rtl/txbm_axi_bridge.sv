// AXI4 read master and its clock-domain crossing between core and fabric.
module txbm_axi_bridge (
  input  logic         clk_core,
  input  logic         core_rst_n,         // synchronized core reset
  input  logic         clk_fabric,
  input  logic         fabric_rst_n,       // synchronized fabric reset
  input  logic         scan_en,            // clock-gate test enable

  // CORE SIDE REQUESTS
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [35:0]  req_addr,           // address bits 39:4
  input  logic [2:0]   req_beats_m1,       // beats minus one

  // CORE SIDE BEATS, IN REQUEST ORDER
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [127:0] beat_data,
  output logic         beat_error,         // RRESP was SLVERR or DECERR

  // FABRIC RESET SEEN FROM THE CORE
  output logic         fabric_down,

  // AXI4 READ MASTER
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [39:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [127:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast
);

  localparam int R_DEPTH = 16;

  // core side link
  logic         fabric_up_seen;
  logic         core_clear;            // core halves of both FIFOs held empty
  logic         core_joined;           // a fabric down phase was seen since core reset
  logic         core_link;
  logic         core_link_was_up;
  logic         core_down_held;

  // fabric side link
  logic         core_running_seen;
  logic         core_clear_seen;
  logic         fabric_up;
  logic         fabric_clear;          // fabric halves of both FIFOs held empty
  logic         fabric_active;

  // read address path
  logic         ar_push;
  logic [3:0]   ar_count;
  logic         ar_available;
  logic         ar_pop;
  logic [38:0]  ar_entry;
  logic         next_clock;
  logic         next_full;             // request waiting behind the AR register
  logic [38:0]  next_entry;
  logic         ar_load;
  logic         ar_clock;
  logic         ar_full;
  logic [38:0]  ar_register;           // address bits 39:4 and beats minus one
  logic         ar_accept;
  logic         accept_seen;           // AR handshake in the cycle before
  logic [2:0]   accept_beats_m1;
  logic         ar_idle;
  logic         ar_room;

  // read data path
  logic         beat_in_valid;
  logic [128:0] beat_in;               // error flag and data
  logic         beat_owed;
  logic         r_push;
  logic [4:0]   r_count;
  logic         r_ready;
  logic         r_available;
  logic         r_pop;
  logic [128:0] r_entry;
  logic         beat_clock;
  logic         beat_full;
  logic [128:0] beat_word;             // error flag and data
  logic [11:0]  outstanding;           // beats requested on AR and not yet received

  // CORE SIDE LINK
  // The two halves of the crossing hand over through fabric_up and core_clear.
  // The fabric side raises fabric_up only after it has seen core_clear, and the
  // core side drops core_clear only after it sees fabric_up. Neither side
  // clears its FIFO pointers while the other side may still move or read them.
  // The sync starts at 1 so that a core reset never reads as a fabric reset.
  txbm_sync #(.RESET_VALUE(1'b1)) u_fabric_up_sync (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (fabric_up),
    .q     (fabric_up_seen)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_clear       <= 1'b0;
      core_joined      <= 1'b0;
      core_link_was_up <= 1'b0;
      core_down_held   <= 1'b0;
    end else begin
      core_clear       <= !fabric_up_seen;
      core_joined      <= core_joined | core_clear;
      core_link_was_up <= core_link;
      core_down_held   <= fabric_down;
    end
  end

  assign core_link   = core_rst_n & core_joined & !core_clear & fabric_up_seen;
  assign fabric_down = core_rst_n & !core_link & (core_down_held | core_link_was_up);

  // CORE SIDE REQUESTS
  assign req_ready = core_link & (ar_count != 4'd8);
  assign ar_push   = req_valid & req_ready;

  // CORE SIDE BEAT REGISTER
  // Beats leave from flops, so the FIFO read mux does not add to the core's
  // path behind beat_data, and every FIFO word ends at a flop of clk_core.
  assign r_pop = core_link & r_available & (!beat_full | beat_ready);

  txbm_clock_gate u_beat_gate (
    .clk         (clk_core),
    .enable      (r_pop),
    .test_enable (scan_en),
    .gated_clk   (beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat_word <= r_entry;
  end

  always_ff @(posedge clk_core) begin
    if (!core_link) begin
      beat_full <= 1'b0;
    end else if (r_pop) begin
      beat_full <= 1'b1;
    end else if (beat_ready) begin
      beat_full <= 1'b0;
    end
  end

  // The synchronized core reset is left out, because its large net arrives late and started
  // the longest path through the engine's router. beat_full is cleared by the reset at the next
  // edge, and while the core is in reset nothing behind beat_valid keeps state.
  assign beat_valid = beat_full & core_joined & !core_clear & fabric_up_seen;
  assign beat_data  = beat_word[127:0];
  assign beat_error = beat_word[128];

  // CROSSING FIFOS
  txbm_async_fifo #(.WIDTH(39), .DEPTH_LOG2(3)) u_ar_fifo (
    .scan_en      (scan_en),
    .write_clk    (clk_core),
    .write_rst_n  (!core_clear),
    .write_enable (ar_push),
    .write_data   ({req_addr, req_beats_m1}),
    .write_count  (ar_count),
    .read_clk     (clk_fabric),
    .read_rst_n   (!fabric_clear),
    .read_enable  (ar_pop),
    .read_valid   (ar_available),
    .read_data    (ar_entry)
  );

  txbm_async_fifo #(.WIDTH(129), .DEPTH_LOG2(4)) u_r_fifo (
    .scan_en      (scan_en),
    .write_clk    (clk_fabric),
    .write_rst_n  (!fabric_clear),
    .write_enable (r_push),
    .write_data   (beat_in),
    .write_count  (r_count),
    .read_clk     (clk_core),
    .read_rst_n   (!core_clear),
    .read_enable  (r_pop),
    .read_valid   (r_available),
    .read_data    (r_entry)
  );

  // FABRIC SIDE LINK
  txbm_sync u_core_reset_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_rst_n),
    .d     (core_rst_n),
    .q     (core_running_seen)
  );

  txbm_sync u_core_clear_sync (
    .clk   (clk_fabric),
    .rst_n (fabric_rst_n),
    .d     (core_clear),
    .q     (core_clear_seen)
  );

  // Down, then clear once the core side is clear, then up once drained.
  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n || !core_running_seen) begin
      fabric_up    <= 1'b0;
      fabric_clear <= 1'b0;
    end else if (fabric_clear) begin
      if (core_clear_seen && outstanding == '0 && ar_idle) begin
        fabric_up    <= 1'b1;
        fabric_clear <= 1'b0;
      end
    end else if (!fabric_up) begin
      fabric_clear <= core_clear_seen;
    end
  end

  assign fabric_active = fabric_rst_n & fabric_up & !core_clear_seen;

  // AR CHANNEL
  // The AR register drives the pins, and a skid register behind it takes
  // each pop. Both are loaded through clock gates, so ARREADY reaches two
  // gate enables, the FIFO read pointer and a few flags but no register
  // enable. Bursts still issue back to back at one per cycle.
  assign ar_accept = axi_arvalid & axi_arready;
  assign ar_load   = fabric_active & next_full & (!ar_full | axi_arready);
  assign ar_pop    = fabric_active & ar_available & ar_room & (!next_full | ar_load);
  assign ar_idle   = !ar_full && !next_full && !accept_seen;

  txbm_clock_gate u_next_gate (
    .clk         (clk_fabric),
    .enable      (ar_pop),
    .test_enable (scan_en),
    .gated_clk   (next_clock)
  );

  always_ff @(posedge next_clock) begin
    next_entry <= ar_entry;
  end

  txbm_clock_gate u_ar_gate (
    .clk         (clk_fabric),
    .enable      (ar_load),
    .test_enable (scan_en),
    .gated_clk   (ar_clock)
  );

  always_ff @(posedge ar_clock) begin
    ar_register <= next_entry;
  end

  // A request already on the bus is held to its handshake through a core
  // reset, because AXI does not allow ARVALID to fall before ARREADY. The
  // request in the skid register is dropped.
  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n) begin
      next_full   <= 1'b0;
      ar_full     <= 1'b0;
      accept_seen <= 1'b0;
    end else begin
      if (ar_pop) begin
        next_full <= 1'b1;
      end else if (ar_load || !fabric_active) begin
        next_full <= 1'b0;
      end
      if (ar_load) begin
        ar_full <= 1'b1;
      end else if (axi_arready) begin
        ar_full <= 1'b0;
      end
      accept_seen <= ar_accept;
    end
  end

  assign axi_arvalid = fabric_rst_n & ar_full;
  assign axi_araddr  = {ar_register[38:3], 4'b0000};
  assign axi_arlen   = {5'b00000, ar_register[2:0]};

  // The owed count takes a handshake one cycle late, which is still before
  // the first beat of that burst can be in the R input register. The count
  // must not wrap. A pop can meet four uncounted bursts of up to 8 beats
  // (the one accepted in the cycle before, those in the AR and skid
  // registers, and itself), so issue stops at 4,064.
  always_ff @(posedge clk_fabric) begin
    accept_beats_m1 <= ar_register[2:0];
  end

  assign ar_room = outstanding < 12'd4064;

  // R CHANNEL
  // Beats are registered at the pins and pushed one cycle later. RREADY is
  // registered too, so it falls while three more beats can still land: the one
  // in the input register, one taken this cycle and one taken next cycle.
  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n) begin
      beat_in_valid <= 1'b0;
      r_ready       <= 1'b0;
    end else begin
      beat_in_valid <= axi_rvalid & axi_rready;
      r_ready       <= !fabric_active | (r_count < 5'(R_DEPTH - 2));
    end
  end

  always_ff @(posedge clk_fabric) begin
    beat_in <= {axi_rresp[1], axi_rdata};
  end

  assign axi_rready = r_ready & fabric_rst_n;

  // Beats with nothing owed, and every beat while the link is down, are dropped.
  assign beat_owed = outstanding != '0;
  assign r_push    = fabric_active & beat_in_valid & beat_owed;

  always_ff @(posedge clk_fabric) begin
    if (!fabric_rst_n) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + (accept_seen ? 12'(accept_beats_m1) + 12'd1 : 12'd0) - 12'(beat_in_valid & beat_owed);
    end
  end

endmodule
