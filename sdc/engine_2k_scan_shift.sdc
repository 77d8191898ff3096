# CLOCK
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Shift holds scan_en high, which also opens every clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have only typical views, so their delays carry twice the margin.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256}]

# PORT ENVIRONMENT
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ALL PORTS
# Every port gets 40% of the shift period, 4000 ps, but for the valids, whose
# path through a station comes back to the next engine's ready, and the chain's
# output, which crosses the cluster to its west edge.
set shift_inputs [get_ports {chunk_* rst_n match_ready credit_ready scan_in}]
set_input_delay {*}$outside -max 4000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set shift_outputs [get_ports {match_valid match_data[*] credit_valid credit_context[*] scan_out}]
set_output_delay {*}$outside -max 4000 [get_ports {match_data[*] credit_context[*]}]
set_output_delay {*}$outside -max 8000 [get_ports {match_valid credit_valid}]
set_output_delay {*}$outside -max 4500 [get_ports scan_out]
set_output_delay {*}$outside -min 0 $shift_outputs
