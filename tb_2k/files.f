rtl_2k/dfa_pkg.sv
rtl/clock_gate.sv
rtl/sram_256x128.sv
rtl_2k/sram_256x256.sv
rtl/dfa_reset_stage.sv
rtl/dfa_ingress.sv
rtl/dfa_column_tap.sv
rtl/dfa_pass_station.sv
rtl/dfa_credit_forward.sv
rtl/dfa_credit_collector.sv
rtl/dfa_credit_port.sv
rtl_2k/dfa_match_station.sv
rtl_2k/dfa_table_write.sv
rtl_2k/dfa_context_store.sv
rtl/dfa_scheduler.sv
rtl/dfa_range_compare.sv
rtl_2k/dfa_priority_select.sv
rtl_2k/dfa_lookup_loop.sv
rtl/dfa_match_queue.sv
rtl_2k/dfa_engine.sv
rtl_2k/dfa_cluster.sv
tb/models/fakeram_256x128.v
tb/models/ICGx1_ASAP7_75t_R.v
tb_2k/models/fakeram7_256x256.v
model_2k/dfa_model_2k.sv
tb_2k/dfa_cluster_2k_tb.sv
