{
  "top": "gironde_smu",
  "files": ["build/g1200/eco3/src/rtl/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.832, "target_ns": 0.832},
    {"port": "cfg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": true},
  "more_resets": [{"port": "cfg_rst_n", "active": "low", "sync": true}],
  "bench": {
    "top": "gironde_smu_tb",
    "files": ["build/g1200/eco3/src/tb/gironde_smu_tb.sv"],
    "inc": ["build/g1200/eco3/src/tb"],
    "data": ["build/g1200/eco3/src/tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload +period_ns=0.832",
      "+test=depth_only +period_ns=0.832",
      "+test=idle +period_ns=0.832",
      "+test=depth_cases +period_ns=0.832",
      "+test=resolve +period_ns=0.832",
      "+test=sampler_cases +period_ns=0.832",
      "+test=no_pair +period_ns=0.832",
      "+test=registers +period_ns=0.832",
      "+test=core_reset +period_ns=0.832",
      "+test=cfg_reset +period_ns=0.832",
      "+test=random +seed=1 +period_ns=0.832",
      "+test=random +seed=2 +period_ns=0.832"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/g1200/eco3/src/model/smu_model.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["grades/1200/constraints/func.sdc"]},
  "goal": {"figure": "bench_fragments_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
