read_db $::env(CLUSTER_OUT)/final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(BUMP_PITCH) * $dbu)}]
set die [$block getDieArea]

# STRAPS
# The M9 straps of each supply net, as x centre and y span.
proc straps {net_name} {
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} { error "no net $net_name" }
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            lappend found [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
        }
    }
    if {![llength $found]} { error "$net_name has no M9 straps" }
    return [lsort -integer -index 0 $found]
}

# BUMP ROWS
# Each net gets a bump on every one of its straps in rows BUMP_PITCH apart, so that no bump is
# further than the pitch from its neighbours; the VSS rows sit half a pitch above the VDD rows.
# A bump's pad (BUMP_PAD wide) lies on its strap over its whole width, so each bump feeds the
# strap at its centre and 2 um inside either end of the pad.
set margin [expr {round(2.0 * $dbu)}]
set reach [expr {round(($::env(BUMP_PAD) / 2.0 - 2.0) * $dbu)}]
set file [open $::env(BUMP_FILE) w]
puts $file "\[power\]"
foreach net {VDD VSS} offset [list [expr {$pitch / 2}] $pitch] {
    set points {}
    foreach strap [straps $net] {
        lassign $strap x low high
        for {set y [expr {[$die yMin] + $offset}]} {$y <= [$die yMax] - $margin} {incr y $pitch} {
            foreach along [list [expr {$y - $reach}] $y [expr {$y + $reach}]] {
                if {$along < $low + $margin || $along > $high - $margin} continue
                lappend points [format {["M9", %.3f, %.3f]} [expr {double($x) / $dbu}] [expr {double($along) / $dbu}]]
            }
        }
    }
    puts $file "# $net: [llength $points] feed points"
    puts $file "sources.$net = \[\n  [join $points ",\n  "],\n\]"
}
close $file
