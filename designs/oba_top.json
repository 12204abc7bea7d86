{
  "top": "oba_top",
  "files": [
    "rtl/common/oba_pkg.sv",
    "rtl/common/oba_sram_256x128.sv",
    "rtl/common/oba_sram_256x32.sv",
    "rtl/common/oba_sram_2048x39.sv",
    "rtl/common/oba_clock_gate.sv",
    "rtl/common/oba_sync.sv",
    "rtl/common/oba_reset_sync.sv",
    "rtl/common/oba_fifo.sv",
    "rtl/common/oba_march.sv",
    "rtl/slice/*.sv",
    "rtl/top/*.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.157, "target_ns": 1.157},
    {"port": "apb_pclk", "period_ns": 5.0, "target_ns": 5.0},
    {"port": "tck", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "apb_presetn", "active": "low", "sync": false},
    {"port": "trst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "oba_top_tb",
    "files": ["tb/oba_top_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=frames",
      "+test=bitmap",
      "+test=roots",
      "+test=evict",
      "+test=config",
      "+test=resets",
      "+test=exhaust",
      "+test=bist +ram_fault=fakeram7_2048x39 +ram_fault_word=2046",
      "+test=clear +ram_fault=fakeram_256x128 +ram_fault_word=254 +ram_fault_path=u_slice2",
      "+test=short_frame",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/oba_model.py",
  "macros": ["fakeram_256x128", "fakeram7_256x32", "fakeram7_2048x39", "oba_slice"],
  "platform": "asap7",
  "flow": {"config": "flow/oba_top/config.mk", "sdc": ["constraints/oba_top_func.sdc"]},
  "goal": {"figure": "bench_keys_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
