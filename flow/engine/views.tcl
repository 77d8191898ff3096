source $::env(FLOW_DIR)/common/open.tcl
stage_checks clocked timed

# ABSTRACT
# The supply pins stay on M6, where the top's M7 straps land on them.
if {[info exists ::env(VIEW_LEF)]} {
  file mkdir [file dirname $::env(VIEW_LEF)]
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# TIMING VIEW
# One corner is loaded in this session, and the constraints leave out the input
# driving cells, which the top supplies. The wires are those of sign-off's extraction.
# The writer derates the setup and hold arcs and leaves the delays nominal, for the
# chip's own derate.
if {[info exists ::env(VIEW_LIB)]} {
  set ::clock_tree_built 1
  read_spef $::env(VIEW_SPEF)
  read_sdc $::env(SDC)
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  file mkdir [file dirname $::env(VIEW_LIB)]
  write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_CORNER) $::env(VIEW_LIB)

  # REGISTER INSERTION
  # The view's earliest clock path ends at an SRAM, which is clocked ahead of the
  # registers, so the registers' own mean insertion is written beside it for the top's
  # tree. The view has no derates, so each register counts with the middle of its early
  # and late arrival.
  set arrivals {}
  foreach pin [get_pins -hierarchical */CLK] {
    set instance [get_property $pin instance]
    if {![regexp {^(SDF|DFF)} [get_property $instance ref_name]]} continue
    if {[string match spare_g* [get_full_name $instance]]} continue
    lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
  }
  if {[llength $arrivals] < 1000} {
    error "only [llength $arrivals] register clock pins found"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set file [open $::env(VIEW_CLOCK) w]
  puts $file [format "register_insertion_ps %.1f" $mean]
  puts $file [format "registers %d" [llength $arrivals]]
  close $file
  puts [format "register insertion %.1f ps over %d registers" $mean [llength $arrivals]]
}

note_spare_clock_checks $block
