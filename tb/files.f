rtl/dfa_pkg.sv
rtl/clock_gate.sv
rtl/sram_256x128.sv
rtl/dfa_reset_stage.sv
rtl/dfa_ingress.sv
rtl/dfa_column_tap.sv
rtl/dfa_pass_station.sv
rtl/dfa_credit_forward.sv
rtl/dfa_credit_collector.sv
rtl/dfa_credit_port.sv
rtl/dfa_match_station.sv
rtl/dfa_table_write.sv
rtl/dfa_context_store.sv
rtl/dfa_scheduler.sv
rtl/dfa_range_compare.sv
rtl/dfa_priority_select.sv
rtl/dfa_lookup_loop.sv
rtl/dfa_match_queue.sv
rtl/dfa_engine.sv
rtl/dfa_cluster.sv
model/dfa_model.sv
tb/models/fakeram_256x128.v
tb/models/ICGx1_ASAP7_75t_R.v
tb/dfa_cluster_tb.sv
