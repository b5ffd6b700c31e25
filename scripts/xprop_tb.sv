// Holds both resets, releases them with idle inputs and reports any unknown control output.
`timescale 1ps / 1ps

module xprop_tb;

  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 300;
  localparam int SETTLE_CYCLES = 4;

  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;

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
  wire [15:0] scan_out;

  // Function mode, every input idle and legal
  kemi_txbm dut (
    .clk_core(clk_core),
    .clk_fabric(clk_fabric),
    .rst_core_n(rst_core_n),
    .rst_fabric_n(rst_fabric_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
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
    .axi_arready(1'b1),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_rvalid(1'b0),
    .axi_rready(axi_rready),
    .axi_rdata(128'd0),
    .axi_rresp(2'd0),
    .axi_rlast(1'b0)
  );

  // 800 MHz and 1 GHz, with no common edge at the start
  always #625 clk_core = ~clk_core;
  initial begin
    #137;
    forever #500 clk_fabric = ~clk_fabric;
  end

  // Control outputs: every valid, ready and request, and the outputs that are 0 outside a transfer
  wire [70:0] slot_outputs = {slot_rsp_valid, slot_rsp_abort, slot_rsp_sop, slot_rsp_eop, slot_rsp_bytes, slot_rsp_data};
  wire [65:0] queue_outputs = {qm_db_ready, qm_cpl_valid, qm_cpl_data};
  wire [1:0] axi_outputs = {axi_arvalid, axi_rready};

  int core_cycles = 0;
  int fabric_cycles = 0;
  int unknown = 0;
  bit checking = 1'b0;

  task automatic report(string name, string value, string clock, int cycle);
    if (unknown < 10) begin
      $display("unknown: %s = %s in %s cycle %0d", name, value, clock, cycle);
    end
    unknown++;
  endtask

  // Sampled late in each cycle, ahead of the rising edge at which the neighbour takes them
  always @(negedge clk_core) begin
    #300;
    if (checking) begin
      if ($isunknown(slot_rsp_valid)) report("slot_rsp_valid", $sformatf("%b", slot_rsp_valid), "core", core_cycles);
      if ($isunknown(slot_rsp_abort)) report("slot_rsp_abort", $sformatf("%b", slot_rsp_abort), "core", core_cycles);
      if ($isunknown(slot_rsp_sop)) report("slot_rsp_sop", $sformatf("%b", slot_rsp_sop), "core", core_cycles);
      if ($isunknown(slot_rsp_eop)) report("slot_rsp_eop", $sformatf("%b", slot_rsp_eop), "core", core_cycles);
      if ($isunknown(slot_rsp_bytes)) report("slot_rsp_bytes", $sformatf("%b", slot_rsp_bytes), "core", core_cycles);
      if ($isunknown(slot_rsp_data)) report("slot_rsp_data", $sformatf("%h", slot_rsp_data), "core", core_cycles);
      if ($isunknown(qm_db_ready)) report("qm_db_ready", $sformatf("%b", qm_db_ready), "core", core_cycles);
      if ($isunknown(qm_cpl_valid)) report("qm_cpl_valid", $sformatf("%b", qm_cpl_valid), "core", core_cycles);
      if ($isunknown(qm_cpl_data)) report("qm_cpl_data", $sformatf("%h", qm_cpl_data), "core", core_cycles);
      core_cycles++;
    end
  end

  always @(negedge clk_fabric) begin
    #200;
    if (checking) begin
      if ($isunknown(axi_arvalid)) report("axi_arvalid", $sformatf("%b", axi_arvalid), "fabric", fabric_cycles);
      if ($isunknown(axi_rready)) report("axi_rready", $sformatf("%b", axi_rready), "fabric", fabric_cycles);
      fabric_cycles++;
    end
  end

  // Both resets held from the start and released at a falling edge of their own clock
  initial begin
    repeat (SETTLE_CYCLES) @(posedge clk_core);
    checking = 1'b1;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge clk_core);
    @(negedge clk_core) rst_core_n = 1'b1;
    @(negedge clk_fabric) rst_fabric_n = 1'b1;
    repeat (RUN_CYCLES) @(posedge clk_core);
    if (unknown == 0) begin
      $display("PASS check-xprop: %0d control output bits known in %0d core and %0d fabric cycles, from cycle %0d of reset on",
               $bits(slot_outputs) + $bits(queue_outputs) + $bits(axi_outputs), core_cycles, fabric_cycles, SETTLE_CYCLES);
      $finish;
    end else begin
      $display("FAIL check-xprop: %0d samples of control outputs unknown", unknown);
      $fatal(1);
    end
  end

endmodule
