{
  "top": "dfa_engine",
  "files": [
    "rtl_2k/dfa_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl_2k/sram_256x256.sv",
    "rtl_2k/dfa_context_store.sv",
    "rtl/dfa_scheduler.sv",
    "rtl/dfa_range_compare.sv",
    "rtl_2k/dfa_priority_select.sv",
    "rtl_2k/dfa_lookup_loop.sv",
    "rtl/dfa_match_queue.sv",
    "rtl/dfa_credit_port.sv",
    "rtl_2k/dfa_table_write.sv",
    "rtl_2k/dfa_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dfa_cluster_2k_tb",
    "files": [
      "rtl/dfa_reset_stage.sv",
      "rtl/dfa_ingress.sv",
      "rtl/dfa_column_tap.sv",
      "rtl/dfa_pass_station.sv",
      "rtl_2k/dfa_match_station.sv",
      "rtl/dfa_credit_collector.sv",
      "rtl/dfa_credit_forward.sv",
      "rtl_2k/dfa_cluster.sv",
      "model_2k/dfa_model_2k.sv",
      "tb_2k/dfa_cluster_2k_tb.sv"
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
      "+test=reset,sequence",
      "+test=latency,credit_order",
      "+test=accept_all,long_rows",
      "+test=high_states",
      "+test=pointer_halves",
      "+test=write_while_scan"
    ],
    "instance": "dut.u_engine0"
  },
  "spec": "doc/interface.rst",
  "model": "model_2k/dfa_model_2k.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "sdc/engine_2k_func.sdc",
      "sdc/engine_2k_scan_shift.sdc"
    ]
  },
  "goal": {
    "figure": "logic_cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "An efficient sparse matrix format for accelerating regular expression matching on field-programmable gate arrays, section 3"
    ]
  }
}
