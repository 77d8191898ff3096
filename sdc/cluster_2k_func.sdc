# CLOCK
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks clk]
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# MODE
# Functional mode holds scan_en low, so shift paths and the clock gates' test enables are not timed here.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {match_valid match_data[*]}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# west ingress and credit return
set west_inputs [get_ports {west_valid west_data[*] west_tag[*]}]
set_input_delay {*}$outside -max 445 $west_inputs
set_input_delay {*}$outside -min 0 $west_inputs
set_output_delay {*}$outside -max 445 [get_ports {west_credit[*]}]
set_output_delay {*}$outside -min 0 [get_ports {west_credit[*]}]

# east pass-through and credit entry
set east_outputs [get_ports {east_valid east_data[*] east_tag[*]}]
set_output_delay {*}$outside -max 445 $east_outputs
set_output_delay {*}$outside -min 0 $east_outputs
set_input_delay {*}$outside -max 445 [get_ports {east_credit[*]}]
set_input_delay {*}$outside -min 0 [get_ports {east_credit[*]}]

# match stream to the aggregator
set_output_delay {*}$outside -max 555 [get_ports {match_valid match_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {match_valid match_data[*]}]
set_input_delay {*}$outside -max 555 [get_ports match_ready]
set_input_delay {*}$outside -min 0 [get_ports match_ready]

# static and reset inputs
set control_inputs [get_ports {cluster_id[*] rst_n}]
set_input_delay {*}$outside -max 445 $control_inputs
set_input_delay {*}$outside -min 0 $control_inputs

# scan
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 445 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 445 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
