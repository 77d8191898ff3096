source $::env(FLOW_DIR)/common/open.tcl
stage_checks clocked timed

# TAPS AND END CAPS
# The rows lose 1 um around each SRAM, matching the macro halo of the outline.
set tap_cell TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.0 -halo_width_y 1.0

# ROW CHECK
# The kit's latch-up rule (ACTIVE.LUP.1) keeps every device within 30 um of a tap in
# its well. Each row piece is held to its own taps alone, so that a row in a channel
# never counts on the rows above and below it.
set tap_reach 30.0
set taps_by_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_cell} continue
  set box [$inst getBBox]
  dict lappend taps_by_y [$box yMin] [list [$box xMin] [$box xMax]]
}
set taps 0
set bare 0
set farthest 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spans {}
  if {[dict exists $taps_by_y [$box yMin]]} {
    foreach span [dict get $taps_by_y [$box yMin]] {
      if {[lindex $span 0] >= [$box xMin] && [lindex $span 1] <= [$box xMax]} {
        lappend spans $span
      }
    }
  }
  if {![llength $spans]} {
    incr bare
    continue
  }
  incr taps [llength $spans]
  set spans [lsort -integer -index 0 $spans]
  set reach [expr {[lindex $spans 0 0] - [$box xMin]}]
  set previous [lindex $spans 0 1]
  foreach span [lrange $spans 1 end] {
    set reach [expr {max($reach, ([lindex $span 0] - $previous) / 2.0)}]
    set previous [lindex $span 1]
  }
  set reach [expr {max($reach, [$box xMax] - $previous)}]
  set farthest [expr {max($farthest, double($reach) / $dbu)}]
}
puts [format "TAPS %d in %d rows, farthest site %.2f um from a tap" $taps [llength [$block getRows]] $farthest]
if {$bare} {
  error "$bare rows have no tap cell"
}
if {$farthest > $tap_reach} {
  error [format "a site lies %.2f um from the nearest tap of its row, beyond %.1f um" $farthest $tap_reach]
}

source $::env(FLOW_DIR)/common/save.tcl
