{
  "top": "rdm",
  "files": [
    "rtl/rdm_pkg.sv",
    "rtl/rdm_sync.sv",
    "rtl/rdm_reset_sync.sv",
    "rtl/rdm_clock_gate.sv",
    "rtl/rdm_sram_soft.sv",
    "rtl/rdm_sram_desc.sv",
    "rtl/rdm_passthru.sv",
    "rtl/rdm_addr_ldpc.sv",
    "rtl/rdm_addr_turbo.sv",
    "rtl/rdm_input.sv",
    "rtl/rdm_combiner.sv",
    "rtl/rdm_arbiter.sv",
    "rtl/rdm_tables.sv",
    "rtl/rdm_ldpc_out.sv",
    "rtl/rdm_turbo_out.sv",
    "rtl/rdm_harq.sv",
    "rtl/rdm_cdc.sv",
    "rtl/rdm_ahb.sv",
    "rtl/rdm.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "hclk", "period_ns": 2.5, "target_ns": 2.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "ahb_hresetn", "active": "low", "sync": true}],
  "bench": {
    "top": "rdm_tb",
    "files": ["tb/rdm_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=ldpc_sizes",
      "+test=turbo_sizes",
      "+test=repetition",
      "+test=harq",
      "+test=partition",
      "+test=arming",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=stalls",
      "+test=errors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rdm_model.py",
  "macros": ["fakeram_256x128", "fakeram7_128x64"],
  "platform": "asap7",
  "flow": {"config": "Makefile", "sdc": ["flow/rdm.sdc"]},
  "goal": {"figure": "bench_ldpc_entry_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
