{
  "top":         "kmap_bank",
  "files":       ["rtl/kmap_sram.v", "rtl/kmap_bank*.v", "rtl/kmap_inflight.v", "rtl/kmap_probe.v",
                  "rtl/kmap_retry.v", "rtl/kmap_sweep.v"],
  "inc":         [],
  "clocks":      [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}],
  "reset":       {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top":      "kmap_tb",
    "instance": "dut.u_bank0",
    "files":    ["rtl/kmap_sync.v", "rtl/kmap_reset_sync.v", "rtl/kmap_clock_gate.v", "rtl/kmap_fifo.v",
                 "rtl/kmap_voxel_in.v", "rtl/kmap_expand.v", "rtl/kmap_hash.v", "rtl/kmap_xbar.v",
                 "rtl/kmap_slot_alloc.v", "rtl/kmap_pair_out.v", "rtl/kmap_coord_out.v", "rtl/kmap_ctrl.v",
                 "rtl/kmap_ring.v", "rtl/kmap_regs.v", "rtl/kmap_cdc.v", "rtl/kmap_counters.v", "rtl/kmap.v",
                 "tb/kmap_tb.sv"],
    "inc":      ["tb"],
    "data":     ["tests/cases"],
    "plusargs": ["+test=workload", "+test=peak", "+test=latency", "+test=stalls", "+test=tilestart",
                 "+test=hazards", "+test=limits", "+test=slots", "+test=apply", "+test=resets", "+test=ring"]
  },
  "spec":        "doc/spec.rst",
  "model":       "model/kmap_model.py",
  "macros":      [{"name": "fakeram_256x64", "model": "tb/fakeram_256x64.v"}],
  "platform":    "asap7",
  "flow":        {"config": "flow/kmap_bank/config.mk", "sdc": ["constraints/kmap_bank.sdc"]},
  "goal":        {"figure": "macro_area_um2", "claimed": null},
  "lineage":     {"kind": "own", "documents": []}
}
