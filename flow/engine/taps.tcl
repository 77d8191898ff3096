source $::env(FLOW_DIR)/common/open.tcl
stage_checks clocked timed

# TAPS AND END CAPS
# The rows lose 1 um around each SRAM, matching the macro halo of the outline.
set tap_cell TAPCELL_ASAP7_75t_R
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x 1.0 -halo_width_y 1.0

# ROW CHECK
# A row without a tap would leave its cells too far from one.
set tapped {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tap_cell} continue
  lassign [$inst getLocation] x y
  dict incr tapped $y
}
set bare 0
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {![dict exists $tapped $y]} {
    incr bare
  }
}
if {$bare} {
  error "$bare rows have no tap cell"
}
puts "TAPS [tcl::mathop::+ {*}[dict values $tapped]] in [llength [$block getRows]] rows"

source $::env(FLOW_DIR)/common/save.tcl
