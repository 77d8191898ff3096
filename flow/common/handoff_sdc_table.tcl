set folder [lindex $argv 0]
set rows [lrange $argv 1 end]
set limit 0.05    ;# ps, largest difference allowed between the two SDCs
set failures {}

proc read_result {file} {
  if {![file exists $file]} {
    return [list error "no result"]
  }
  set channel [open $file r]
  set text [string trim [read $channel]]
  close $channel
  if {[regexp {^setup (-?[\d.]+) hold (-?[\d.]+)$} $text -> setup hold]} {
    return [list ok $setup $hold]
  }
  if {$text eq ""} {
    set text "error empty result"
  }
  return [list error [regsub {^error } $text {}]]
}

puts [format "%-8s %-11s %-8s %14s %14s %8s %14s %14s %8s" level mode corner \
  "setup signoff" "setup handoff" diff "hold signoff" "hold handoff" diff]
foreach row $rows {
  if {![regexp {^(engine|cluster|eco)_(func|scan_shift)_(slow|typical|fast)$} $row -> level mode corner]} {
    error "unknown row $row"
  }
  set signoff [read_result $folder/${row}_signoff.txt]
  set handoff [read_result $folder/${row}_handoff.txt]
  set line [format "%-8s %-11s %-8s" $level $mode $corner]
  if {[lindex $signoff 0] ne "ok" || [lindex $handoff 0] ne "ok"} {
    foreach {kind result} [list signoff $signoff handoff $handoff] {
      if {[lindex $result 0] ne "ok"} {
        lappend failures "$row $kind session: [lindex $result 1]"
      }
    }
    puts "$line  session failed"
    continue
  }
  lassign $signoff - setup_signoff hold_signoff
  lassign $handoff - setup_handoff hold_handoff
  set setup_diff [expr {$setup_handoff - $setup_signoff}]
  set hold_diff [expr {$hold_handoff - $hold_signoff}]
  puts [format "%s %14.3f %14.3f %8.3f %14.3f %14.3f %8.3f" $line $setup_signoff $setup_handoff $setup_diff \
    $hold_signoff $hold_handoff $hold_diff]
  if {abs($setup_diff) > $limit || abs($hold_diff) > $limit} {
    lappend failures [format "%s differs by %.3f ps in setup and %.3f ps in hold" $row $setup_diff $hold_diff]
  }
}

puts ""
if {[llength $failures]} {
  foreach failure $failures {
    puts "MISS $failure"
  }
  puts "HANDOFF SDC FAIL: [llength $failures] of [llength $rows] rows"
  exit 1
}
puts "HANDOFF SDC PASS: [llength $rows] rows within $limit ps"
