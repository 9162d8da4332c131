{
  "top": "gironde_smu",
  "files": ["build/cache128/eco3/src/rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 1.0, "target_ns": 1.0},
    {"port": "cfg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "gironde_smu_tb",
    "files": ["build/lp/eco3/src/tb/gironde_smu_tb.sv"],
    "inc": ["build/lp/eco3/src/tb"],
    "data": ["build/lp/eco3/src/tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=depth_only",
      "+test=idle",
      "+test=depth_cases",
      "+test=resolve",
      "+test=sampler_cases",
      "+test=no_pair",
      "+test=registers",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/cache128/eco3/src/model/smu_model.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_fragments_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
