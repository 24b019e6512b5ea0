{
  "top": "arcus_spp",
  "files": ["rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.51, "target_ns": 8.51},
    {"port": "hclk", "period_ns": 20.0, "target_ns": 20.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "hresetn", "active": "low", "sync": false}],
  "bench": {
    "top": "arcus_spp_tb",
    "files": ["tb/ahb_master.sv", "tb/moment_monitor.sv", "tb/arcus_spp_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "plusargs": [
      "+test=workload",
      "+test=regs",
      "+test=apply_min",
      "+test=apply_max",
      "+test=hreset_pending",
      "+test=reset_compute",
      "+test=reset_both",
      "+test=reset_sweep",
      "+test=hreset_apply",
      "+test=short_dwells",
      "+test=malformed",
      "+test=random"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/arcus_spp_model.py",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.tcl", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
