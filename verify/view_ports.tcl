set_thread_count $::env(THREADS)
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
# A level's routed database, or netlists
if {[info exists ::env(LEVEL_DB)]} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_db $::env(LEVEL_DB)
} else {
  foreach netlist $::env(NETLISTS) {
    read_verilog $netlist
  }
  link_design $::env(TOP)
}

# PARASITICS
# A level's own session reads its wires, the engines' by instance path; a view's wrapper
# has none.
if {$::env(TOP_SPEF) ne ""} {
  read_spef $::env(TOP_SPEF)
}
if {$::env(BLOCK_SPEF) ne ""} {
  set engines [get_cells -filter "ref_name == dfa_engine" *]
  if {[llength $engines] != 8} {
    error "found [llength $engines] dfa_engine instances, not 8"
  }
  foreach engine $engines {
    read_spef -path [get_full_name $engine] $::env(BLOCK_SPEF)
  }
}

# CONSTRAINTS
# The level's clock and port environment, with every data port at 0 ps from the edge at
# clk, so that each port's slack reads as the arc that a chip sees. PERIOD_PS is the grade's.
create_clock -name clk -period $::env(PERIOD_PS) [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [get_clocks clk]
set_case_analysis 0 [get_ports scan_en]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
if {$::env(LEVEL) eq "cluster"} {
  set_load 10 [get_ports {match_valid match_data[*]}]
}
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have only a typical view, so the engine's constraints give them 10%.
if {$::env(SESSION) eq "level"} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
}
set data_inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set data_inputs [lsearch -all -inline -not -exact $data_inputs [get_ports scan_en]]
set_input_delay 0 -clock clk $data_inputs
set_output_delay 0 -clock clk [all_outputs]

# PORT SLACK
set out [open $::env(OUT) w]
puts $out "port\tdirection\tsetup\thold"
set timed 0
foreach port [concat $data_inputs [all_outputs]] {
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  if {$setup ne "" && abs($setup) < 1e6} {
    incr timed
  }
  puts $out [join [list [get_full_name $port] [get_property $port direction] $setup $hold] \t]
}
close $out
if {$timed < 100} {
  error "only $timed ports have paths"
}
puts "VIEW PORTS $::env(SESSION) $::env(LEVEL) $::env(CORNER): $timed ports timed"
