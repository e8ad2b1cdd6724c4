{
  "top":         "kmap",
  "files":       ["rtl/*.v"],
  "inc":         [],
  "clocks":      [{"port": "clk",      "period_ns": 1.25, "target_ns": 1.25},
                  {"port": "ring_clk", "period_ns": 20.0, "target_ns": 20.0}],
  "reset":       {"port": "rst_n",      "active": "low", "sync": false},
  "more_resets": [{"port": "ring_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top":      "kmap_tb",
    "files":    ["tb/kmap_tb.sv"],
    "inc":      ["tb"],
    "data":     ["tests/cases"],
    "plusargs": ["+test=workload", "+test=peak", "+test=latency", "+test=stalls", "+test=tilestart",
                 "+test=hazards", "+test=limits", "+test=slots", "+test=apply", "+test=resets", "+test=ring"]
  },
  "spec":        "doc/spec.rst",
  "model":       "model/kmap_model.py",
  "macros":      [{"name": "fakeram_256x64", "model": "tb/fakeram_256x64.v"},
                  {"name": "kmap_bank",      "model": null}],
  "platform":    "asap7",
  "flow":        {"config": "flow/kmap/config.mk", "sdc": ["constraints/kmap.sdc"]},
  "goal":        {"figure": "bench_sustained_cycles_per_voxel", "claimed": null},
  "lineage":     {"kind": "own", "documents": []}
}
