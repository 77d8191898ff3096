source $::env(FLOW_DIR)/common/open.tcl
stage_checks clocked timed

# PIN GROUPS
# One order for all eight instances, west to east along the north edge. The
# chunk bus fills the middle with the clock at its centre.
proc ports_matching {patterns} {
  set found {}
  foreach pattern $patterns {
    set names [lsort -dictionary [lmap bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      set name
    }]]
    if {![llength $names]} {
      error "no port matches $pattern"
    }
    lappend found {*}$names
  }
  return $found
}
set west_pins [ports_matching {rst_n scan_en scan_in scan_out}]
set chunk_pins [ports_matching {chunk_valid chunk_write chunk_first chunk_context* chunk_flow* chunk_offset* chunk_last* chunk_data*}]
set east_pins [ports_matching {match_valid match_ready match_data* credit_valid credit_ready credit_context*}]
set half [expr {[llength $chunk_pins] / 2}]
set middle_pins [concat [lrange $chunk_pins 0 [expr {$half - 1}]] clk [lrange $chunk_pins $half end]]

set placed [concat $west_pins $middle_pins $east_pins]
set signal_ports [lmap bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  $bterm getName
}]
if {[llength [lsort -unique $placed]] != [llength $signal_ports]} {
  error "pin groups cover [llength [lsort -unique $placed]] of [llength $signal_ports] ports"
}

# POSITIONS
# Signal pins stand on every fifth M5 track, 0.24 um apart.
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]
set track_offset 0.012
set pin_pitch 0.240
set pin_width 0.024
set pin_depth 0.240
set edge_gap 1.5

proc place_group {names first_x} {
  set x $first_x
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$::die_top - $::pin_depth / 2}]] \
      -pin_size [list $::pin_width $::pin_depth]
    set x [expr {$x + $::pin_pitch}]
  }
  return [expr {$x - $::pin_pitch}]
}
proc on_track {x} {
  expr {round(($x - $::track_offset) / 0.048) * 0.048 + $::track_offset}
}

set west_end [place_group $west_pins [on_track $edge_gap]]
set middle_start [on_track [expr {$die_width / 2 - $half * $pin_pitch}]]
set middle_end [place_group $middle_pins $middle_start]
set east_start [on_track [expr {$die_width - $edge_gap - ([llength $east_pins] - 1) * $pin_pitch}]]
if {$middle_start <= $west_end || $east_start <= $middle_end} {
  error "pin groups overlap on the north edge"
}
place_group $east_pins $east_start
puts [format "PINS west %.3f, chunk %.3f to %.3f, clk %.3f, east from %.3f" \
        $west_end $middle_start $middle_end [expr {$middle_start + $half * $pin_pitch}] $east_start]

source $::env(FLOW_DIR)/common/save.tcl
