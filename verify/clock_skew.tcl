source $::env(VERIFY_DIR)/load_levels.tcl

set out $::env(REPORT_DIR)
file mkdir $out
set corner $::env(CORNER)
set window [expr {max(0.05 * $period, 30.0)}]
set latencies [register_latencies]
set failures {}
set summary [open $out/summary.txt w]
if {[info exists ::env(INPUTS)]} { puts $summary "inputs: $::env(INPUTS)" }
puts $summary [format "clock %s %s: %d registers, window %.1f ps of the group's reference mean" \
  $::env(TOP) $corner [dict size $latencies] $window]

# Registers at the far side of pins, by instance name.
proc registers_from {pins} {
  set names {}
  foreach pin [get_fanout -from $pins -endpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    lappend names [get_full_name [get_cells -of_objects $pin]]
  }
  return [lsort -unique $names]
}

proc registers_to {pins} {
  set names {}
  foreach pin [get_fanin -to $pins -startpoints_only -flat] {
    if {[get_property $pin is_port]} continue
    lappend names [get_full_name [get_cells -of_objects $pin]]
  }
  return [lsort -unique $names]
}

# One line per group: insertion delay and skew, and, where a reference is given, each
# register's distance from it against the window.
proc report_group {name members {reference ""}} {
  global latencies summary failures window
  set times {}
  set far {0 -}
  foreach member $members {
    if {![dict exists $latencies $member]} continue
    lappend times [dict get $latencies $member]
  }
  if {![llength $times]} {
    lappend failures "$name: no registers"
    puts $summary [format "%-28s no registers" $name]
    return
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set average [mean $times]
  set line [format "%-28s %6d %8.1f %8.1f %8.1f %8.1f" $name [llength $times] $low $average $high \
    [expr {$high - $low}]]
  if {$reference ne ""} {
    set spread [expr {max($high - $reference, $reference - $low)}]
    append line [format " %9.1f %9.1f" $reference $spread]
    if {$spread > $window} {
      append line "  MISS"
      lappend failures [format "%s: a register %.1f ps from the mean %.1f ps" $name $spread $reference]
    }
  }
  puts $summary $line
}

puts $summary [format "\n%-28s %6s %8s %8s %8s %8s %9s %9s" group registers min mean max skew reference \
  "off mean"]
set all [dict keys $latencies]
report_group all $all

# LEVEL'S OWN REGISTERS AND PORTS
# Port registers are held to the mean of the level's own registers, which the port
# budgets count from.
set engines [lsort -dictionary [lmap cell [get_cells -quiet -filter "ref_name == dfa_engine" *] { get_full_name $cell }]]
set own [lmap name $all { if {[regexp {^u_engine\d+/} $name]} continue; set name }]
set own_mean [mean [lmap name $own { dict get $latencies $name }]]
report_group $::env(TOP) $own

foreach {group inputs outputs} $::env(PORT_GROUPS) {
  set members {}
  if {$inputs ne "-"} { lappend members {*}[registers_from [get_ports $inputs]] }
  if {$outputs ne "-"} { lappend members {*}[registers_to [get_ports $outputs]] }
  report_group "$group ports" [lsort -unique $members] $own_mean
}

# ENGINE BOUNDARIES
# Each side of an engine's ports, its own registers and the top's (or another
# engine's), is held to the mean of both.
foreach engine $engines {
  report_group $engine [lmap name $all { if {![string match $engine/* $name]} continue; set name }]
}
foreach engine $engines {
  set inputs [get_pins $engine/* -filter "direction == input"]
  set inputs [lmap pin $inputs { if {[get_property $pin is_clock]} continue; set pin }]
  set outputs [get_pins $engine/* -filter "direction == output"]
  set members [lsort -unique [concat [registers_to $inputs] [registers_from $inputs] \
    [registers_from $outputs] [registers_to $outputs]]]
  set times [lmap name $members { if {![dict exists $latencies $name]} continue; dict get $latencies $name }]
  report_group "$engine boundary" $members [mean $times]
}

puts $summary ""
if {[llength $failures]} {
  foreach failure $failures { puts $summary "MISS $failure" }
  puts $summary "CLOCK FAIL $::env(TOP) $corner: [llength $failures] misses"
} else {
  puts $summary "CLOCK PASS $::env(TOP) $corner"
}
close $summary
puts [read [open $out/summary.txt]]
if {[llength $failures]} { exit 1 }
