{
  "top": "ncal",
  "files": [],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 0.833333, "target_ns": 0.833333},
    {"port": "stg1_fclk", "period_ns": 0.833333, "target_ns": 0.833333},
    {"port": "stg2_fclk", "period_ns": 0.833333, "target_ns": 0.833333},
    {"port": "reg_clk", "period_ns": 4.0, "target_ns": 4.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "stg1_rst_n", "active": "low", "sync": false},
    {"port": "stg2_rst_n", "active": "low", "sync": false},
    {"port": "reg_rst_n", "active": "low", "sync": false}
  ],
  "bench": null,
  "spec": "doc/spec.rst",
  "model": "model/ncal_model/__init__.py",
  "macros": ["fakeregfile_64x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["constraints/func.sdc"]},
  "goal": {"figure": "bench_samples_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
