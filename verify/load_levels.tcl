set_thread_count $::env(THREADS)
foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design $::env(TOP)

# PARASITICS
# The top's file first, then the engine's once for each instance.
read_spef $::env(TOP_SPEF)
set engines {}
if {[info exists ::env(BLOCK_SPEF)] && $::env(BLOCK_SPEF) ne ""} {
  foreach inst [get_cells -filter "ref_name == dfa_engine" *] {
    lappend engines [get_full_name $inst]
  }
  if {[llength $engines] != 8} {
    error "found [llength $engines] dfa_engine instances, not 8"
  }
  foreach engine [lsort -dictionary $engines] {
    read_spef -path $engine $::env(BLOCK_SPEF)
  }
}
set engines [lsort -dictionary $engines]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(SDC)
# The SRAMs sit inside the engines, so the top's constraints do not derate them. They
# get the engine's 10% here, because they have only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

set period [get_property [get_clocks clk] period]

# REGISTER CLOCK ARRIVAL
# Latency of each edge-triggered register's rising clock, midway between early and late,
# keyed by instance name. Macros and clock gates are not sinks of the tree.
# A spare flop's clock pin is tied, so its arrivals are infinite and it is skipped.
proc register_latencies {} {
  set found {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} continue
    if {!(abs($early) < 1e20 && abs($late) < 1e20)} continue
    dict set found [get_full_name $cell] [expr {($early + $late) / 2.0}]
  }
  return $found
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
