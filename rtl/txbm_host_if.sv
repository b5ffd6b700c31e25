// Doorbell decoder, registers, abort scan and completion merge.
module txbm_host_if #(
  parameter int CHANNELS = 512
) (
  input  logic                clk_core,
  input  logic                core_rst_n,          // synchronized core reset

  // DOORBELL STREAM
  input  logic                qm_db_valid,
  input  logic [63:0]         qm_db_data,
  output logic                qm_db_ready,

  // COMPLETION STREAM
  output logic                qm_cpl_valid,
  output logic [63:0]         qm_cpl_data,
  input  logic                qm_cpl_ready,

  // CHANNEL COMMANDS TO THE ENGINE
  output logic                cmd_valid,
  input  logic                cmd_ready,
  output logic                cmd_setup,           // SETUP
  output logic                cmd_stop,            // STOP, and KICK when neither is set
  output logic [8:0]          cmd_channel,
  output logic [2:0]          cmd_class,
  output logic [35:0]         cmd_pointer,         // record address bits 39:4
  output logic                cmd_start,

  // STOP PULSE TO THE READER AND THE REFILL, TWO EDGES AFTER THE PACKET
  output logic                stop_valid,
  output logic [8:0]          stop_channel,

  // COMPLETIONS FROM THE ENGINE
  input  logic                eng_cpl_valid,
  output logic                eng_cpl_ready,
  input  logic [63:0]         eng_cpl_data,        // FRAME_DONE, READ_ERROR or SETUP_REJECT

  // RATE CLASS TABLE
  output logic [7:0][5:0]     class_depth,         // 1 to 32 after clamping
  output logic [7:0][1:0]     class_chunk,
  output logic [7:0][1:0]     class_trigger,

  // PAGES BEYOND EACH CHANNEL'S FIRST
  output logic [6:0]          deep_limit,          // 127 at most after clamping
  input  logic [7:0]          deep_pages,

  // ABORT FLAGS
  input  logic                abort_set_a,
  input  logic [8:0]          abort_channel_a,
  input  logic                abort_set_b,
  input  logic [8:0]          abort_channel_b,

  // COUNTER EVENTS
  input  logic                event_rule_error,
  input  logic                event_free_empty,
  input  logic                event_read_error,
  input  logic [7:0]          pages_in_use
);

  localparam int GROUPS      = (CHANNELS + 15) / 16;
  localparam int GROUP_BITS  = $clog2(GROUPS);
  localparam logic [31:0] ID = 32'h5458_0000 + 32'(CHANNELS);
  localparam logic [9:0]  CHANNEL_LIMIT = 10'(CHANNELS);

  localparam logic [3:0] PACKET_KICK      = 4'h1;
  localparam logic [3:0] PACKET_SETUP     = 4'h2;
  localparam logic [3:0] PACKET_WRITE_REG = 4'h3;
  localparam logic [3:0] PACKET_READ_REG  = 4'h4;
  localparam logic [3:0] PACKET_STOP      = 4'h5;

  localparam logic [3:0] RECORD_FRAME_DONE = 4'h1;
  localparam logic [3:0] RECORD_ABORT      = 4'h2;
  localparam logic [3:0] RECORD_REG_DATA   = 4'h3;

  // Completion sources, also the round-robin state
  localparam logic [1:0] SOURCE_ENGINE = 2'd0;
  localparam logic [1:0] SOURCE_REG    = 2'd1;
  localparam logic [1:0] SOURCE_ABORT  = 2'd2;

  // doorbell
  logic                   packet_accept;
  logic [3:0]             packet_type;
  logic                   command_pending;
  logic                   write_pending;
  logic                   read_pending;
  logic                   packet_setup;
  logic                   packet_stop;
  logic                   stop_first;
  logic [8:0]             stop_channel_first;
  logic [55:0]            packet;

  // registers
  logic [7:0]             register_address;
  logic [31:0]            register_value;
  logic                   register_write;
  logic [31:0]            aborts;
  logic [31:0]            free_empty;
  logic [31:0]            rule_errors;
  logic [31:0]            read_errors;
  logic [31:0]            frames;
  logic [7:0]             pages_now;
  logic [7:0]             pages_peak;
  logic [7:0]             pages_peak_now;
  logic [7:0]             deep_limit_q;
  logic [7:0]             deep_pages_q;
  logic [7:0][5:0]        depth;
  logic [7:0][1:0]        chunk;
  logic [7:0][1:0]        trigger;
  logic                   rule_error_seen;
  logic                   free_empty_seen;
  logic                   read_error_seen;

  // abort flags and scan
  logic                   abort_a;
  logic [8:0]             abort_channel_first;
  logic                   abort_b;
  logic [8:0]             abort_channel_second;
  logic [GROUPS*16-1:0]   abort_flag;
  logic [GROUPS*16-1:0]   abort_clear;
  logic [15:0]            snapshot;                // flags of one group, taken one at a time
  logic [GROUP_BITS-1:0]  snapshot_group;
  logic [GROUP_BITS-1:0]  load_group;
  logic [15:0]            snapshot_lowest;
  logic [3:0]             snapshot_index;
  logic                   abort_take;
  logic                   abort_pending;
  logic [8:0]             abort_record_channel;

  // completion merge
  logic                   reg_pending;
  logic [7:0]             reg_record_address;
  logic [31:0]            reg_record_value;
  logic                   output_free;
  logic                   grant_engine;
  logic                   grant_reg;
  logic                   grant_abort;
  logic [1:0]             last_source;
  logic                   output_valid;
  logic [63:0]            output_record;

  // DOORBELL DECODE
  // The packet is held until it takes effect, so at most one packet is taken
  // every two cycles and qm_db_ready comes straight from flops.
  assign qm_db_ready   = core_rst_n & !(command_pending | write_pending | read_pending);
  assign packet_accept = qm_db_valid & qm_db_ready;
  assign packet_type   = qm_db_data[63:60];

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      command_pending <= 1'b0;
      write_pending   <= 1'b0;
      read_pending    <= 1'b0;
    end else if (packet_accept) begin
      command_pending <= (packet_type == PACKET_KICK || packet_type == PACKET_SETUP || packet_type == PACKET_STOP)
                      && {1'b0, qm_db_data[8:0]} < CHANNEL_LIMIT;
      write_pending   <= packet_type == PACKET_WRITE_REG;
      read_pending    <= packet_type == PACKET_READ_REG;
    end else begin
      command_pending <= command_pending & !cmd_ready;
      write_pending   <= 1'b0;
      read_pending    <= read_pending & reg_pending;
    end
  end

  always_ff @(posedge clk_core) begin
    if (packet_accept) begin
      packet       <= qm_db_data[55:0];
      packet_setup <= packet_type == PACKET_SETUP;
      packet_stop  <= packet_type == PACKET_STOP;
    end
  end

  // STOP PULSE
  // The pulse reaches the reader two edges after the packet, so that a slot request sampled at
  // the packet's edge is the first to find the channel's rows gone.
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      stop_first <= 1'b0;
      stop_valid <= 1'b0;
    end else begin
      stop_first <= packet_accept && packet_type == PACKET_STOP && {1'b0, qm_db_data[8:0]} < CHANNEL_LIMIT;
      stop_valid <= stop_first;
    end
  end

  always_ff @(posedge clk_core) begin
    stop_channel_first <= qm_db_data[8:0];
    stop_channel       <= stop_channel_first;
  end

  // ENGINE COMMANDS
  assign cmd_valid   = command_pending;
  assign cmd_setup   = packet_setup;
  assign cmd_stop    = packet_stop;
  assign cmd_channel = packet[8:0];
  assign cmd_class   = packet[11:9];
  assign cmd_pointer = packet[47:12];
  assign cmd_start   = packet[48];

  // COUNTER EVENTS
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      rule_error_seen <= 1'b0;
      free_empty_seen <= 1'b0;
      read_error_seen <= 1'b0;
      abort_a         <= 1'b0;
      abort_b         <= 1'b0;
    end else begin
      rule_error_seen <= event_rule_error;
      free_empty_seen <= event_free_empty;
      read_error_seen <= event_read_error;
      abort_a         <= abort_set_a;
      abort_b         <= abort_set_b;
    end
  end

  always_ff @(posedge clk_core) begin
    abort_channel_first  <= abort_channel_a;
    abort_channel_second <= abort_channel_b;
    pages_now            <= pages_in_use;
    deep_pages_q         <= deep_pages;
  end

  // REGISTERS
  assign register_address = packet[55:48];
  assign register_write   = write_pending;
  assign pages_peak_now   = pages_now > pages_peak ? pages_now : pages_peak;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      aborts      <= '0;
      free_empty  <= '0;
      rule_errors <= '0;
      read_errors <= '0;
      frames      <= '0;
      pages_peak  <= '0;
      deep_limit_q <= 8'd76;
    end else begin
      aborts      <= aborts + 32'(abort_a) + 32'(abort_b);
      free_empty  <= free_empty + 32'(free_empty_seen);
      rule_errors <= rule_errors + 32'(rule_error_seen);
      read_errors <= read_errors + 32'(read_error_seen);
      frames      <= frames + 32'(grant_engine && eng_cpl_data[63:60] == RECORD_FRAME_DONE);
      pages_peak  <= register_write && register_address == 8'h02 ? 8'h00 : pages_peak_now;
      if (register_write && register_address == 8'h07) begin
        deep_limit_q <= packet[7:0];
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_class
    always_ff @(posedge clk_core) begin
      if (!core_rst_n) begin
        depth[i]   <= 6'd1;
        chunk[i]   <= 2'd0;
        trigger[i] <= 2'd1;
      end else if (register_write && register_address == 8'(8'h10 + i)) begin
        depth[i]   <= packet[5:0];
        chunk[i]   <= packet[9:8];
        trigger[i] <= packet[13:12];
      end
    end

    // Depth 0 acts as 1 and anything over 32 as 32
    assign class_depth[i]   = depth[i] == 6'd0 ? 6'd1 : depth[i] > 6'd32 ? 6'd32 : depth[i];
    assign class_chunk[i]   = chunk[i];
    assign class_trigger[i] = trigger[i];
  end

  // Values over 127 act as 127
  assign deep_limit = deep_limit_q[7] ? 7'd127 : deep_limit_q[6:0];

  always_comb begin
    register_value = '0;
    case (register_address)
      8'h00:   register_value = ID;
      8'h01:   register_value = aborts;
      8'h02:   register_value = {16'h0000, pages_peak_now, pages_now};
      8'h03:   register_value = free_empty;
      8'h04:   register_value = rule_errors;
      8'h05:   register_value = read_errors;
      8'h06:   register_value = frames;
      8'h07:   register_value = {24'h0, deep_limit_q};
      8'h08:   register_value = {24'h0, deep_pages_q};
      default: begin
        if (register_address[7:3] == 5'b00010) begin
          register_value = {18'h0, trigger[register_address[2:0]], 2'b00, chunk[register_address[2:0]], 2'b00, depth[register_address[2:0]]};
        end
      end
    endcase
  end

  // REG_DATA HOLDING REGISTER
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      reg_pending <= 1'b0;
    end else if (read_pending && !reg_pending) begin
      reg_pending <= 1'b1;
    end else if (grant_reg) begin
      reg_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (read_pending && !reg_pending) begin
      reg_record_address <= register_address;
      reg_record_value   <= register_value;
    end
  end

  // ABORT FLAGS
  // A set in the same cycle as the scan clears that flag wins.
  for (genvar i = 0; i < GROUPS * 16; i++) begin : g_abort
    if (i < CHANNELS) begin : g_flag
      always_ff @(posedge clk_core) begin
        if (!core_rst_n) begin
          abort_flag[i] <= 1'b0;
        end else begin
          abort_flag[i] <= (abort_a && abort_channel_first == 9'(i)) || (abort_b && abort_channel_second == 9'(i)) || (abort_flag[i] && !abort_clear[i]);
        end
      end
    end else begin : g_none
      assign abort_flag[i] = 1'b0;
    end

    assign abort_clear[i] = abort_take && snapshot_group == GROUP_BITS'(i / 16) && snapshot_lowest[i % 16];
  end

  // ABORT SCAN
  // One group of 16 flags is copied into the snapshot, and its set flags are
  // posted lowest first before the next group is copied. A flag set after its
  // group was copied waits for the next pass.
  assign snapshot_lowest = snapshot & (~snapshot + 16'd1);
  assign abort_take      = snapshot != '0 && !abort_pending;

  always_comb begin
    snapshot_index = '0;
    for (int j = 0; j < 16; j++) begin
      if (snapshot_lowest[j]) begin
        snapshot_index = 4'(j);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      snapshot   <= '0;
      load_group <= '0;
    end else if (snapshot == '0) begin
      snapshot   <= abort_flag[load_group * 16 +: 16];
      load_group <= load_group == GROUP_BITS'(GROUPS - 1) ? '0 : load_group + 1'b1;
    end else if (abort_take) begin
      snapshot   <= snapshot & ~snapshot_lowest;
    end
  end

  always_ff @(posedge clk_core) begin
    if (snapshot == '0) begin
      snapshot_group <= load_group;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      abort_pending <= 1'b0;
    end else if (abort_take) begin
      abort_pending <= 1'b1;
    end else if (grant_abort) begin
      abort_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (abort_take) begin
      abort_record_channel <= 9'({snapshot_group, snapshot_index});
    end
  end

  // COMPLETION MERGE
  // Round robin over the engine, REG_DATA and ABORT. The engine's ready does
  // not depend on its valid.
  assign output_free   = core_rst_n & !output_valid;
  assign eng_cpl_ready = output_free
                       & !(reg_pending & last_source == SOURCE_ENGINE)
                       & !(abort_pending & last_source != SOURCE_ABORT);
  assign grant_engine  = eng_cpl_ready & eng_cpl_valid;
  assign grant_reg     = output_free & reg_pending
                       & !(eng_cpl_valid & last_source != SOURCE_ENGINE)
                       & !(abort_pending & last_source == SOURCE_REG);
  assign grant_abort   = output_free & abort_pending
                       & !(eng_cpl_valid & last_source == SOURCE_ABORT)
                       & !(reg_pending & last_source != SOURCE_REG);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      last_source <= SOURCE_ENGINE;
    end else if (grant_engine) begin
      last_source <= SOURCE_ENGINE;
    end else if (grant_reg) begin
      last_source <= SOURCE_REG;
    end else if (grant_abort) begin
      last_source <= SOURCE_ABORT;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= (output_valid & !qm_cpl_ready) | grant_engine | grant_reg | grant_abort;
    end
  end

  always_ff @(posedge clk_core) begin
    if (grant_engine) begin
      output_record <= eng_cpl_data;
    end else if (grant_reg) begin
      output_record <= {RECORD_REG_DATA, 4'h0, reg_record_address, 16'h0000, reg_record_value};
    end else if (grant_abort) begin
      output_record <= {RECORD_ABORT, 51'h0, abort_record_channel};
    end
  end

  // Gated by the reset as well, so that a record still offered when the core
  // reset is asserted is withdrawn before the next edge.
  assign qm_cpl_valid = output_valid & core_rst_n;
  assign qm_cpl_data  = output_record & {64{qm_cpl_valid}};

endmodule
