// Shifts a random pattern through every scan chain of the netlist and compares it at scan_out.
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int DEPTH = 8192;
  localparam int WINDOW = 64;

  logic clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire axi_arvalid;
  wire axi_rready;
  wire [39:0] axi_araddr;
  wire [7:0] axi_arlen;
  wire qm_cpl_valid;
  wire [63:0] qm_cpl_data;
  wire qm_db_ready;
  wire slot_rsp_valid;
  wire [63:0] slot_rsp_data;
  wire slot_rsp_sop;
  wire slot_rsp_eop;
  wire [2:0] slot_rsp_bytes;
  wire slot_rsp_abort;

  // Shift mode: both clocks at 100 MHz, resets inactive and bypassed
  kemi_txbm dut (
    .clk_core(clock),
    .clk_fabric(clock),
    .rst_core_n(1'b1),
    .rst_fabric_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .slot_req_valid(1'b0),
    .slot_req_channel(9'd0),
    .slot_rsp_valid(slot_rsp_valid),
    .slot_rsp_data(slot_rsp_data),
    .slot_rsp_sop(slot_rsp_sop),
    .slot_rsp_eop(slot_rsp_eop),
    .slot_rsp_bytes(slot_rsp_bytes),
    .slot_rsp_abort(slot_rsp_abort),
    .qm_db_valid(1'b0),
    .qm_db_data(64'd0),
    .qm_db_ready(qm_db_ready),
    .qm_cpl_valid(qm_cpl_valid),
    .qm_cpl_data(qm_cpl_data),
    .qm_cpl_ready(1'b1),
    .axi_arvalid(axi_arvalid),
    .axi_arready(1'b0),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_rvalid(1'b0),
    .axi_rready(axi_rready),
    .axi_rdata(128'd0),
    .axi_rresp(2'd0),
    .axi_rlast(1'b0)
  );

  always #5 clock = ~clock;

  int length [CHAINS];
  logic stimulus [CHAINS][DEPTH];
  logic response [CHAINS][DEPTH];
  logic [31:0] state [CHAINS];
  int cycles;
  int longest;
  int failures;
  int flops;
  int errors;
  int given;

  // Length and polarity at which one chain's output repeats a chain's input over the last cycles
  function automatic string diagnose(int chain);
    for (int source = 0; source < CHAINS; source++) begin
      for (int delay = 1; delay <= cycles - WINDOW; delay++) begin
        for (int invert = 0; invert < 2; invert++) begin
          bit match = 1'b1;
          for (int cycle = cycles - WINDOW; cycle < cycles && match; cycle++) begin
            match = response[chain][cycle] === (stimulus[source][cycle - delay] ^ invert[0]);
          end
          if (match) begin
            return $sformatf("carries chain %0d after %0d flops%s", source, delay, invert ? ", inverted" : "");
          end
        end
      end
    end
    return "repeats no input (broken)";
  endfunction

  initial begin
    longest = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given)) begin
        $display("FAIL check-scan: no length given for chain %0d", chain);
        $fatal(1);
      end
      length[chain] = given;
      longest = length[chain] > longest ? length[chain] : longest;
      flops += length[chain];
      state[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end
    cycles = 2 * longest + 2 * WINDOW;
    if (cycles > DEPTH) begin
      $display("FAIL check-scan: chains of %0d flops need more than %0d cycles", longest, DEPTH);
      $fatal(1);
    end

    // Shift: drive after the falling edge, sample before the rising edge
    #11;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        stimulus[chain][cycle] = state[chain][0];
        scan_in[chain] = state[chain][0];
      end
      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain][cycle] = scan_out[chain];
      end
      #7;
    end

    // Every flop's QN inverts, so a chain of odd length inverts its data
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = 0;
      for (int cycle = length[chain]; cycle < cycles; cycle++) begin
        if (response[chain][cycle] !== (stimulus[chain][cycle - length[chain]] ^ length[chain][0])) begin
          errors++;
        end
      end
      if (errors == 0) begin
        $display("chain %0d: %0d flops, pattern of %0d bits returned", chain, length[chain], cycles - length[chain]);
      end else begin
        $display("chain %0d: %0d flops expected, %0d of %0d bits wrong, output %s", chain, length[chain], errors,
                 cycles - length[chain], diagnose(chain));
        failures++;
      end
    end

    if (failures == 0) begin
      $display("PASS check-scan: %0d chains, %0d flops, %0d shift cycles", CHAINS, flops, cycles);
      $finish;
    end else begin
      $display("FAIL check-scan: %0d of %0d chains wrong", failures, CHAINS);
      $fatal(1);
    end
  end

endmodule
