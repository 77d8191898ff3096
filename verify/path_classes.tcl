# PATH CLASSES
# Every setup endpoint of a level, or of both levels flat, at one corner: the worst
# path to each endpoint with its slack, start and end, and the engine pins it crosses.
# verify/path_classes.py sorts them into the classes of the grade's plan.
# Inputs as for flat timing (load_levels.tcl): LIBERTY, NETLISTS, TOP, TOP_SPEF,
# BLOCK_SPEF, SDC; OUT names the list that is written; SLACK_MAX in ps.
source $::env(VERIFY_DIR)/load_levels.tcl

set slack_max $::env(SLACK_MAX)
set out [open $::env(OUT) w]
puts $out [format "# %s, %s, period %.3f ns, endpoints with setup slack under %s ps" \
  $::env(TOP) $::env(SDC) [expr {$period * 1e-3}] $slack_max]
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $slack_max -sort_by_slack]
set count 0
foreach end $ends {
  set slack [get_property $end slack]
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  # The engine pins on the way, from the path's points.
  set crossed {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[regexp {^u_engine\d+/[^/]+$} $name] && ![string match */clk $name]} {
      lappend crossed $name
    }
  }
  puts $out [format "%.1f\t%s\t%s\t%s" $slack $start $finish [join $crossed ,]]
  incr count
}
close $out
puts "PATHS $count endpoints under $slack_max ps in $::env(OUT)"
puts [format "WORST setup %.1f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
