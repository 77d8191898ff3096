source $::env(FLOW_DIR)/cluster/setup.tcl
stage_checks clocked timed
load_stage 5_place
set_layout_rules
estimate_parasitics -placement

# GLOBAL ROUTE
set guides $out/6_global_route.guide
tee -file $out/6_global_route.rpt [list global_route -guide_file $guides \
    -congestion_report_file $out/6_congestion.rpt -allow_congestion -verbose]

# WIRES PER CUT
# Count the nets whose guides cross each column's centre and each channel on the spine's
# horizontal layers, against the tracks that the spine offers after the router's derating.
set spine [spine_box]
set spine_low [$spine yMin]
set spine_high [$spine yMax]
set die [$block getDieArea]
set pitch {M2 0.036 M4 0.048 M6 0.064}
set derating 0.25

set engine_boxes [lmap inst [engines] { $inst getBBox }]
set cuts {}
foreach box $engine_boxes {
    if {[$box yMin] >= $spine_high} continue
    lappend cuts [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box xMax] + round(2.0 * $dbu)}]
}
set cuts [lrange [lsort -integer -unique $cuts] 0 end-1]

set file [open $guides]
set crossing {}
set net ""
while {[gets $file line] >= 0} {
    set fields [split [string trim $line]]
    if {[llength $fields] == 1 && $line ni {( )}} {
        set net $line
        continue
    }
    if {[llength $fields] != 5} continue
    lassign $fields x1 y1 x2 y2 layer
    if {![dict exists $pitch $layer] || $y2 <= $spine_low || $y1 >= $spine_high} continue
    foreach cut $cuts {
        if {$x1 < $cut && $x2 > $cut} { dict set crossing $cut $layer $net 1 }
    }
}
close $file

set report [open $out/6_cuts.rpt w]
set height [expr {double($spine_high - $spine_low) / $dbu}]
puts $report [format "spine %.2f um; usable tracks at %.0f%% derating:%s" $height [expr {$derating * 100}] \
    [join [lmap {layer step} $pitch { format " %s %d" $layer [expr {int($height / $step * (1 - $derating))}] }] ""]]
foreach cut $cuts {
    set counts [lmap layer [dict keys $pitch] {
        expr {[dict exists $crossing $cut $layer] ? [dict size [dict get $crossing $cut $layer]] : 0}
    }]
    puts $report [format "cut x %7.2f um: %s, %d wires" [expr {double($cut) / $dbu}] \
        [join [lmap layer [dict keys $pitch] count $counts { list $layer $count }] ", "] \
        [tcl::mathop::+ {*}$counts]]
}
close $report
puts [read [open $out/6_cuts.rpt]]

# CONGESTION MAP
# The viewer's heat map needs the router's own data, so the map of the spine is drawn here from
# the guides: horizontal demand on M2, M4 and M6 over the derated tracks, in 1 um bins, with
# green at 0, yellow at 50% and red at 100% or more.
set bin [expr {round(1.0 * $dbu)}]
set columns [expr {int(ceil(double([$die xMax]) / $bin))}]
set rows [expr {int(ceil(double($spine_high - $spine_low) / $bin))}]
set demand [lrepeat [expr {$columns * $rows}] 0.0]
set file [open $guides]
while {[gets $file line] >= 0} {
    set fields [split [string trim $line]]
    if {[llength $fields] != 5} continue
    lassign $fields x1 y1 x2 y2 layer
    if {![dict exists $pitch $layer] || $y2 <= $spine_low || $y1 >= $spine_high} continue
    set tracks [expr {double($y2 - $y1) / $dbu / [dict get $pitch $layer]}]
    set share [expr {1.0 / $tracks}]
    for {set row [expr {max(0, ($y1 - $spine_low) / $bin)}]} {$row < min($rows, ($y2 - $spine_low + $bin - 1) / $bin)} {incr row} {
        for {set column [expr {$x1 / $bin}]} {$column < min($columns, ($x2 + $bin - 1) / $bin)} {incr column} {
            set index [expr {$row * $columns + $column}]
            lset demand $index [expr {[lindex $demand $index] + $share}]
        }
    }
}
close $file

# Each bin's capacity counts the three layers' tracks at the derating; a guide box adds one wire
# spread over the tracks of its own height.
set capacity [expr {(1 - $derating) * [tcl::mathop::+ {*}[lmap {layer step} $pitch { expr {1.0 / $step} }]]}]
set scale 3
set image ""
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
    set line ""
    for {set column 0} {$column < $columns} {incr column} {
        set use [expr {min(1.0, [lindex $demand [expr {$row * $columns + $column}]] / $capacity)}]
        set red [expr {$use < 0.5 ? int(510 * $use) : 255}]
        set green [expr {$use < 0.5 ? 200 : int(200 * (1 - $use) * 2)}]
        append line [string repeat [binary format ccc $red $green 0] $scale]
    }
    append image [string repeat "\x00$line" $scale]
}
proc chunk {type data} {
    set body $type$data
    return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set png [open $out/6_congestion.png wb]
puts -nonewline $png "\x89PNG\r\n\x1a\n"
puts -nonewline $png [chunk IHDR [binary format IIccccc [expr {$columns * $scale}] [expr {$rows * $scale}] 8 2 0 0 0]]
puts -nonewline $png [chunk IDAT [zlib compress $image]]
puts -nonewline $png [chunk IEND ""]
close $png
set peak [tcl::mathfunc::max {*}$demand]
puts [format "congestion map: peak bin %.0f%% of derated M2, M4 and M6 tracks" [expr {100 * $peak / $capacity}]]

note_spare_clock_checks [ord::get_db_block]
