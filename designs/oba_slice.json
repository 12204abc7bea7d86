{
  "top": "oba_slice",
  "files": [
    "rtl/common/oba_pkg.sv",
    "rtl/common/oba_sram_256x128.sv",
    "rtl/common/oba_clock_gate.sv",
    "rtl/common/oba_sync.sv",
    "rtl/common/oba_fifo.sv",
    "rtl/common/oba_march.sv",
    "rtl/slice/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.157, "target_ns": 1.157}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "oba_slice_tb",
    "files": ["tb/oba_slice_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": ["+test=smoke", "+test=hazard", "+test=latency", "+test=evict", "+test=exhaust_nodes", "+test=exhaust_ids", "+test=backpressure", "+test=alloc_root", "+test=resets", "+test=bist +ram_fault=fakeram_256x128", "+test=random", "+test=workload"]
  },
  "spec": "doc/specification.rst",
  "model": "model/oba_model.py",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/oba_slice/config.mk", "sdc": ["constraints/oba_slice_func.sdc"]},
  "goal": {"figure": "bench_descents_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
