{
  "top": "vmu_bank",
  "files": [
    "rtl/common/vmu_pkg.sv",
    "rtl/bank/vmu_bank_pkg.sv",
    "rtl/common/vmu_clock_gate.sv",
    "rtl/common/vmu_sram_tag.sv",
    "rtl/common/vmu_sram_data.sv",
    "rtl/bank/vmu_bank.sv",
    "rtl/bank/vmu_bank_fill.sv",
    "rtl/bank/vmu_bank_flush.sv",
    "rtl/bank/vmu_bank_mshr.sv",
    "rtl/bank/vmu_bank_pending.sv",
    "rtl/bank/vmu_bank_plru.sv",
    "rtl/bank/vmu_bank_replay.sv",
    "rtl/bank/vmu_bank_response.sv",
    "rtl/bank/vmu_bank_tags.sv",
    "rtl/bank/vmu_bank_writeback.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/interface.rst",
  "model": null,
  "macros": ["fakeram7_64x21", "fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/vmu_bank.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
