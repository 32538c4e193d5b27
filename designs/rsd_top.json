{
  "top": "rsd_top",
  "files": [
    "rtl/rsd_gf_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/rsd_bank.sv",
    "rtl/rsd_tile_input.sv",
    "rtl/rsd_syndrome.sv",
    "rtl/rsd_scorer.sv",
    "rtl/rsd_rank.sv",
    "rtl/rsd_candidates.sv",
    "rtl/rsd_trial.sv",
    "rtl/rsd_select.sv",
    "rtl/rsd_record.sv",
    "rtl/rsd_tile.sv",
    "rtl/sram_64x256.sv",
    "rtl/rsd_history.sv",
    "rtl/rsd_ring_stage.sv",
    "rtl/rsd_regs.sv",
    "rtl/rsd_axi_slave.sv",
    "rtl/rsd_top.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.889, "target_ns": 0.889},
    {"port": "axi_clk", "period_ns": 1.778, "target_ns": 1.778}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "axi_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "rsd_top_tb",
    "files": ["model/rsd_model_pkg.sv", "tb/rsd_top_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=classes",
      "+test=history",
      "+test=forwarding",
      "+test=hist_access",
      "+test=reset_core",
      "+test=reset_axi",
      "+test=malformed",
      "+test=ring",
      "+test=registers",
      "+test=leak_change"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rsd_model_pkg.sv",
  "macros": ["rsd_tile", "fakeram7_64x256"],
  "platform": "asap7",
  "flow": {"config": "flow/rsd_top/setup.tcl", "sdc": ["constraints/rsd_top.func.sdc"]},
  "goal": {"figure": "bench_codewords_per_kcycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
