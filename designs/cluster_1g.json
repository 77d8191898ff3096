{
  "top": "dfa_cluster",
  "files": [
    "rtl/dfa_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl_1g/dfa_context_store.sv",
    "rtl/dfa_scheduler.sv",
    "rtl/dfa_range_compare.sv",
    "rtl/dfa_priority_select.sv",
    "rtl_1g/dfa_lookup_loop.sv",
    "rtl/dfa_match_queue.sv",
    "rtl/dfa_credit_port.sv",
    "rtl/dfa_table_write.sv",
    "rtl_1g/dfa_engine.sv",
    "rtl/dfa_reset_stage.sv",
    "rtl/dfa_ingress.sv",
    "rtl/dfa_column_tap.sv",
    "rtl/dfa_pass_station.sv",
    "rtl_1g/dfa_match_station.sv",
    "rtl/dfa_credit_collector.sv",
    "rtl/dfa_credit_forward.sv",
    "rtl_1g/dfa_cluster.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dfa_cluster_tb",
    "files": [
      "model/dfa_model.sv",
      "build/1g/eco/src/tb/dfa_cluster_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=tables",
      "+test=backpressure",
      "+test=errors",
      "+test=reset",
      "+test=latency",
      "+test=accept_all",
      "+test=long_rows",
      "+test=credit_order",
      "+test=sequence"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/dfa_model.sv",
  "macros": [
    "fakeram_256x128",
    "dfa_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/cluster_1g_func.sdc",
      "sdc/cluster_scan_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_throughput_gbps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An efficient sparse matrix format for accelerating regular expression matching on field-programmable gate arrays, section 3"
    ]
  }
}
