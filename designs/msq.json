{
  "top": "msq",
  "files": [
    "rtl/msq_pkg.sv",
    "rtl/msq_sync.sv",
    "rtl/msq_reset_sync.sv",
    "rtl/msq_clock_gate.sv",
    "rtl/msq_acc_ram.sv",
    "rtl/msq_opreg.sv",
    "rtl/msq_bank.sv",
    "rtl/msq_ring.sv",
    "rtl/msq_ins_if.sv",
    "rtl/msq_decode.sv",
    "rtl/msq_rename.sv",
    "rtl/msq_commit.sv",
    "rtl/msq_issue.sv",
    "rtl/msq_req.sv",
    "rtl/msq_xbar.sv",
    "rtl/msq_wb.sv",
    "rtl/msq_load.sv",
    "rtl/msq_store.sv",
    "rtl/msq.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.067, "target_ns": 1.067},
    {"port": "ring_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "msq_tb",
    "files": ["macros/fakeregfile_64x64.sv", "tb/msq_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": ["+test=kinds", "+test=mix1", "+test=mix2", "+test=mix3", "+test=latency", "+test=backpressure", "+test=interlock", "+test=core_reset", "+test=ring_reset", "+test=ring", "+test=workload", "+test=saturate"]
  },
  "spec": "doc/interface.rst",
  "model": "model/msq_model.py",
  "macros": ["fakeregfile_64x64", "msq_bank"],
  "platform": "asap7",
  "flow": {"config": "flow/msq/config.mk", "sdc": ["constraints/msq_func.sdc"]},
  "goal": {"figure": "bench_rows_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
