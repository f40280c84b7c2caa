{
  "top": "vmu_access",
  "files": [
    "rtl/common/vmu_pkg.sv",
    "rtl/common/vmu_clock_gate.sv",
    "rtl/access/vmu_access.sv",
    "rtl/access/vmu_access_command_queue.sv",
    "rtl/access/vmu_access_control.sv",
    "rtl/access/vmu_access_lane_request.sv",
    "rtl/access/vmu_access_return_buffer.sv",
    "rtl/access/vmu_access_return_queue.sv",
    "rtl/access/vmu_access_splitter.sv",
    "rtl/access/vmu_access_store_buffer.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.176, "target_ns": 1.176}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": null,
  "spec": "doc/interface.rst",
  "model": null,
  "macros": [],
  "platform": "asap7",
  "flow": {"config": null, "sdc": ["constraints/vmu_access.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
