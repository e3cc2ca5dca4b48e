{
  "top": "lpm36",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/lpm.sv",
    "rtl/lpm_bucket_lane.sv",
    "rtl/lpm_bucket_ram.sv",
    "rtl/lpm_byte_count.sv",
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_clock_mux.sv",
    "rtl/lpm_compare.sv",
    "rtl/lpm_config_queue.sv",
    "rtl/lpm_engine.sv",
    "rtl/lpm_entry_match.sv",
    "rtl/lpm_first_entry.sv",
    "rtl/lpm_free_list.sv",
    "rtl/lpm_free_ram.sv",
    "rtl/lpm_front.sv",
    "rtl/lpm_init.sv",
    "rtl/lpm_nearest_bit.sv",
    "rtl/lpm_node_ram.sv",
    "rtl/lpm_popcount.sv",
    "rtl/lpm_reset.sv",
    "rtl/lpm_respond.sv",
    "rtl/lpm_select.sv",
    "rtl/lpm_trie.sv",
    "rtl/lpm36.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lpm_tb",
    "files": [
      "tb/lpm_ref_pkg.sv",
      "tb/lpm_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=inserts",
      "+test=splits",
      "+test=merges",
      "+test=nodes",
      "+test=race",
      "+test=bad",
      "+test=reset",
      "+test=review",
      "+test=random +seed=1 +seeds=2",
      "+test=sweep",
      "+test=churn"
    ],
    "defines": {
      "LPM_TOP": "lpm36",
      "LPM_PREFIXES": "36"
    }
  },
  "spec": "doc/interface.rst",
  "model": "tb/lpm_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/lpm_func.sdc",
      "constraints/lpm_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookup_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
