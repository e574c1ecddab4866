{
  "top": "dir_slice",
  "files": [
    "rtl/dir_pkg.sv",
    "rtl/dir_sync.sv",
    "rtl/dir_clock_gate.sv",
    "rtl/dir_sram_256x128.sv",
    "rtl/dir_rf_128x64.sv",
    "rtl/dir_clk_rst.sv",
    "rtl/dir_csr.sv",
    "rtl/dir_rr_arb.sv",
    "rtl/dir_in_queue.sv",
    "rtl/dir_out_queue.sv",
    "rtl/dir_msg_fifo.sv",
    "rtl/dir_plru.sv",
    "rtl/dir_way_group.sv",
    "rtl/dir_bank.sv",
    "rtl/dir_tracker.sv",
    "rtl/dir_arb.sv",
    "rtl/dir_req_in.sv",
    "rtl/dir_rsp_out.sv",
    "rtl/dir_inv.sv",
    "rtl/dir_mem.sv",
    "rtl/dir_dbk_out.sv",
    "rtl/dir_slice.sv"
  ],
  "inc": [],
  "clocks": [{"port": "clk", "period_ns": 1.111, "target_ns": 1.111}],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [{"port": "rst_ctrl_n", "active": "low", "sync": false}],
  "bench": {
    "top": "dir_slice_tb",
    "files": ["tb/dir_slice_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=same_set",
      "+test=castout",
      "+test=limits",
      "+test=errors",
      "+test=core_reset",
      "+test=ctrl_reset",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/dir_slice_tb.sv",
  "macros": ["fakeram_256x128", "fakeregfile_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_req_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
