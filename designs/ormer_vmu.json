{
  "top": "ormer_vmu",
  "files": [
    "rtl/common/vmu_pkg.sv",
    "rtl/bank/vmu_bank_pkg.sv",
    "rtl/common/vmu_clock_gate.sv",
    "rtl/common/vmu_reset_sync.sv",
    "rtl/common/vmu_sram_data.sv",
    "rtl/common/vmu_sram_tag.sv",
    "rtl/common/vmu_sync.sv",
    "rtl/bank/vmu_bank.sv",
    "rtl/bank/vmu_bank_fill.sv",
    "rtl/bank/vmu_bank_flush.sv",
    "rtl/bank/vmu_bank_mshr.sv",
    "rtl/bank/vmu_bank_pending.sv",
    "rtl/bank/vmu_bank_plru.sv",
    "rtl/bank/vmu_bank_replay.sv",
    "rtl/bank/vmu_bank_response.sv",
    "rtl/bank/vmu_bank_tags.sv",
    "rtl/bank/vmu_bank_writeback.sv",
    "rtl/access/vmu_access.sv",
    "rtl/access/vmu_access_command_queue.sv",
    "rtl/access/vmu_access_control.sv",
    "rtl/access/vmu_access_lane_request.sv",
    "rtl/access/vmu_access_return_buffer.sv",
    "rtl/access/vmu_access_return_queue.sv",
    "rtl/access/vmu_access_splitter.sv",
    "rtl/access/vmu_access_store_buffer.sv",
    "rtl/top/ormer_vmu.sv",
    "rtl/top/vmu_top_apb_port.sv",
    "rtl/top/vmu_top_arbiter.sv",
    "rtl/top/vmu_top_memory_read.sv",
    "rtl/top/vmu_top_memory_write.sv",
    "rtl/top/vmu_top_registers.sv",
    "rtl/top/vmu_top_request_crossbar.sv",
    "rtl/top/vmu_top_response_crossbar.sv",
    "rtl/top/vmu_top_station.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.176, "target_ns": 1.176},
    {"port": "apb_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "apb_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "ormer_vmu_tb",
    "files": [
      "tb/vmu_tb_pkg.sv",
      "tb/vmu_handshake_check.sv",
      "tb/vmu_axi_memory.sv",
      "tb/ormer_vmu_tb.sv"
    ],
    "inc": [],
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2 +pressure=30",
      "+test=stress",
      "+test=ordering",
      "+test=hazards",
      "+test=flush",
      "+test=errors",
      "+test=reset",
      "+test=vector",
      "+test=pipeline"
    ]
  },
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram7_64x21", "fakeram_256x128", "vmu_bank", "vmu_access"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/ormer_vmu.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
