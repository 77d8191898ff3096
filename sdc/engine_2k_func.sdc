# CLOCK
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# MODE
# Scan shift is timed in its own mode, so the shift paths are held off here.
set_case_analysis 0 [get_ports scan_en]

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

# CHUNK INTERFACE AND RESET
set chunk_inputs [get_ports {chunk_* rst_n}]
set_input_delay {*}$outside -max 555 $chunk_inputs
set_input_delay {*}$outside -min 0 $chunk_inputs

# MATCH INTERFACE
set_input_delay {*}$outside -max 722 [get_ports match_ready]
set_input_delay {*}$outside -min 0 [get_ports match_ready]
# A station's ready to one engine is decoded from the valids of both engines
# of its column, so valid gets the larger share of the engine-to-engine path.
set_output_delay {*}$outside -max 850 [get_ports match_valid]
set_output_delay {*}$outside -max 555 [get_ports {match_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {match_valid match_data[*]}]

# CREDIT INTERFACE
set_input_delay {*}$outside -max 722 [get_ports credit_ready]
set_input_delay {*}$outside -min 0 [get_ports credit_ready]
set_output_delay {*}$outside -max 850 [get_ports credit_valid]
set_output_delay {*}$outside -max 555 [get_ports {credit_context[*]}]
set_output_delay {*}$outside -min 0 [get_ports {credit_valid credit_context[*]}]

# SCAN CHAIN
set_input_delay {*}$outside -max 555 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
# The chain leaves the cluster on the west edge, up to 300 um away.
set_output_delay {*}$outside -max 780 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
