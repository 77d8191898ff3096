# FILLER CELLS
filler_placement $fill_cells
global_connect

# ROW CHECK
# Every site of every row must be covered, taps and fillers included.
set row_gaps 0
set rows_at {}
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
set covered {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  if {![dict exists $rows_at [$box yMin]]} continue
  dict incr covered [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
dict for {y rows} $rows_at {
  set length 0
  foreach row $rows {
    set row_box [$row getBBox]
    incr length [expr {[$row_box xMax] - [$row_box xMin]}]
  }
  set filled [expr {[dict exists $covered $y] ? [dict get $covered $y] : 0}]
  if {$filled != $length} {
    incr row_gaps
  }
}
if {$row_gaps} {
  error "$row_gaps rows are not filled from end to end"
}
puts "FILL [llength [dict keys $rows_at]] row lines filled"
