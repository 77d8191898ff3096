source $::env(VERIFY_DIR)/load_levels.tcl

set out $::env(REPORT_DIR)
file mkdir $out
set summary [open $out/summary.txt w]
puts $summary "inputs: $::env(INPUTS)"
set failures {}

proc stop {message} {
  global summary
  puts $summary "POWER FAIL $message"
  close $summary
  exit 1
}

# CLOCK
# Clock network pins take the constraints' clock, so it must be the bench's.
set bench_period_ns $::env(PERIOD_NS)
set period_ns [expr {[sta::time_ui_sta $period] * 1e9}]
puts $summary [format "clock %.4f ns in the constraints, %.4f ns in the bench" $period_ns $bench_period_ns]
if {abs($period_ns - $bench_period_ns) > 0.0005 * $period_ns} {
  lappend failures [format "the bench runs clk at %.4f ns, the constraints at %.4f ns" $bench_period_ns $period_ns]
}

# ACTIVITY
# The window is given in ns and read in the dump's own time steps.
set vcd $::env(VCD)
if {![file readable $vcd]} {
  stop "no dump $vcd"
}
set handle [open $vcd]
set header ""
while {[gets $handle line] >= 0} {
  append header " $line"
  if {[string match {*$enddefinitions*} $line]} break
}
close $handle
if {![regexp {\$timescale\s+(1|10|100)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> step unit]} {
  stop "no timescale in the header of $vcd"
}
set unit_ns [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]
set steps_per_ns [expr {1.0 / ($step * $unit_ns)}]
lassign $::env(WINDOW_NS) window_begin window_end
set begin_step [expr {round($window_begin * $steps_per_ns)}]
set end_step [expr {round($window_end * $steps_per_ns)}]
if {$end_step <= $begin_step} {
  stop "empty window $window_begin to $window_end ns"
}
set cycles [expr {($window_end - $window_begin) / $bench_period_ns}]
puts $summary [format "window %.4f to %.4f ns (%.1f cycles), scope %s of %s" $window_begin $window_end $cycles \
  $::env(SCOPE) $vcd]

# Only nets are dumped, so each net's signal is given to every pin on it.
if {[catch {read_vcd -scope $::env(SCOPE) -nets -begin_time $begin_step -end_time $end_step $vcd} message]} {
  stop "the dump was not read under $::env(SCOPE): $message"
}

# DESIGN TOTALS
report_power -digits 6 > $out/design.txt
report_power -digits 6 -format json > $out/design.json

# INSTANCES
# Each leaf cell goes to the part it sits in: the top, or the engine instance above it.
# Groups follow the timer's own: macros, then cells that drive a clock net, registers, the rest.
proc power_group {inst} {
  set lib_cell [get_lib_cells -quiet -of_objects $inst]
  if {$lib_cell eq ""} {
    return physical
  }
  if {[get_property $lib_cell is_memory] || [get_property $lib_cell is_macro]} {
    return macro
  }
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return clock
    }
  }
  if {[get_property $lib_cell is_sequential]} {
    return sequential
  }
  return combinational
}

set part_names {}
set unpowered {}
set scene [sta::cmd_scene]
set unannotated [open $out/unannotated.txt w]
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set part [expr {$::env(TOP) eq "dfa_engine" ? "engine" : "top"}]
  if {[regexp {^([^/]+)/(.*)$} $name -> parent inner] && $parent in $engines} {
    set part $parent
    set name $inner
  }
  if {![info exists table($part)]} {
    lappend part_names $part
    set table($part) [open $out/$part.tsv w]
    puts $table($part) "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach key {pins dump clock none} {
      set count($part,$key) 0
    }
  }
  set group [power_group $inst]
  set power {0.0 0.0 0.0 0.0}
  if {$group ne "physical"} {
    set power [sta::instance_power $inst $scene]
  }
  puts $table($part) [join [list $name [get_property $inst ref_name] {*}$power] \t]
  incr cells($part,$group)
  foreach column {internal switching leakage total} value $power {
    set key $part,$group,$column
    set sum($key) [expr {[info exists sum($key)] ? $sum($key) + $value : $value}]
  }

  # A cell without a Liberty view counts no power, which is right only for fill and taps.
  if {$group eq "physical"} {
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} {
        lappend unpowered $name
        break
      }
    }
    continue
  }

  # Pins with activity from the dump, from the clock, or from neither.
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr count($part,pins)
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "vcd"} {
      incr count($part,dump)
    } elseif {$origin eq "clock"} {
      incr count($part,clock)
    } else {
      incr count($part,none)
      puts $unannotated "[get_full_name $pin] $origin"
    }
  }
}
close $unannotated
foreach part $part_names {
  close $table($part)
}

# TOTALS
set totals [open $out/totals.tsv w]
puts $totals "part\tgroup\tcells\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set all 0.0
foreach part $part_names {
  foreach group {clock sequential combinational macro} {
    set values {}
    foreach column {internal switching leakage total} {
      lappend values [expr {[info exists sum($part,$group,$column)] ? $sum($part,$group,$column) : 0.0}]
    }
    set group_cells [expr {[info exists cells($part,$group)] ? $cells($part,$group) : 0}]
    puts $totals [join [list $part $group $group_cells {*}$values] \t]
    set all [expr {$all + [lindex $values 3]}]
  }
}
close $totals

set design_total [lindex [sta::design_power $scene] 3]
puts $summary [format "total %.6f mW, the parts %.6f mW" [expr {$design_total * 1e3}] [expr {$all * 1e3}]]

if {[llength $unpowered]} {
  lappend failures "[llength $unpowered] connected cells have no Liberty view, such as [lindex $unpowered 0]"
}

# ANNOTATION
set least $::env(MIN_ANNOTATED)
foreach part $part_names {
  set pins $count($part,pins)
  set share [expr {$pins ? double($count($part,dump)) / $pins : 0.0}]
  puts $summary [format "pins %s: %d, %d from the dump (%.2f%%), %d on the clock network, %d without activity" \
    $part $pins $count($part,dump) [expr {100.0 * $share}] $count($part,clock) $count($part,none)]
  if {$share < $least} {
    lappend failures [format "%s: %.2f%% of %d pins from the dump, below %.0f%%" $part [expr {100.0 * $share}] \
      $pins [expr {100.0 * $least}]]
  }
}

foreach failure $failures {
  puts $summary "POWER FAIL $failure"
}
if {[llength $failures]} {
  close $summary
  exit 1
}
puts $summary "POWER PASS"
close $summary
