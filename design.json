{
  "top": "kemi_txbm",
  "files": [
    "rtl/txbm_pkg.sv",
    "rtl/txbm_sram_256x256.sv",
    "rtl/txbm_sram_256x128.sv",
    "rtl/txbm_sram_256x64.sv",
    "rtl/txbm_clock_gate.sv",
    "rtl/txbm_sync.sv",
    "rtl/txbm_reset_sync.sv",
    "rtl/txbm_async_fifo.sv",
    "rtl/txbm_axi_bridge.sv",
    "rtl/txbm_host_if.sv",
    "rtl/txbm_context.sv",
    "rtl/txbm_page_table.sv",
    "rtl/txbm_refill.sv",
    "rtl/txbm_slot_bank.sv",
    "rtl/txbm_slot_reader.sv",
    "rtl/txbm_desc_engine.sv",
    "rtl/kemi_txbm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "clk_fabric",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "kemi_txbm_tb",
    "files": [
      "tb/kemi_txbm_tb_pkg.sv",
      "tb/kemi_txbm_tb_host.sv",
      "tb/kemi_txbm_tb_framer.sv",
      "tb/kemi_txbm_tb_queue.sv",
      "tb/kemi_txbm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=limit",
      "+test=underrun",
      "+test=landing",
      "+test=overrate",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=backpressure",
      "+test=registers",
      "+test=rules",
      "+test=short_frames",
      "+test=stalled_channels"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/txbm_model.py",
  "macros": [
    "fakeram7_256x256",
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "slot_cycles_per_word",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "A hierarchical memory system for FPGA multiprocessors"
    ]
  }
}