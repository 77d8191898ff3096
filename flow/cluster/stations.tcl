# STATION FENCES
# One fence a line: its name, the instances it holds (regular expressions on the netlist's names,
# brackets unescaped), the anchor its x span counts from, the span in um, and its bands of the
# spine. Anchors are the die's west edge, its centre, its east edge, or column N's west edge.
# The column lines are repeated for each of the four columns.
set station_fences {
    west_port      {{^u_ingress\.} {^u_reset_ingress\.}}           west     2.7  18.7  outer
    forward_west   {{^u_credit_forward_west\.}}                     west     8.0  20.0  inner
    tap            {{^g_column\[N\]\.u_tap\.} {^g_column\[N\]\.u_reset\.}} column 22.5 63.5 inner
    match          {{^g_column\[N\]\.u_match\.}}                  column  65.0  80.5  inner
    collector      {{^g_column\[N\]\.u_credit\.}}                 column  81.5  85.5  inner
    forward_middle {{^u_credit_forward_middle\.}}                   centre  -4.5   4.5  outer
    pass1          {{^u_pass1\.}}                                   column3  1.0  20.5  {inner outer}
    pass2          {{^u_pass2\.}}                                   column3 22.5  52.5  outer
    forward_east   {{^u_credit_forward_east\.}}                     column3 54.0  61.0  outer
    egress         {{^u_egress\.}}                                  east   -20.0  -2.0  outer
}

# Bands in rows from the spine's middle row, on both sides of it. The middle nine rows stay free
# for the clock trunk and the column nodes' delay lines, and the rows between the bands and at
# the edges for port, repair, hold and tree buffers, which join no fence.
set station_bands {inner {5 17} outer {22 42}}

# Fences as lists of name, patterns and boxes in database units, placed on the block's die,
# engine columns and spine rows.
proc station_fence_boxes {block} {
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set south {}
    set north {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "dfa_engine"} continue
        set box [$inst getBBox]
        if {[$box yMin] < ([$die yMin] + [$die yMax]) / 2} {
            lappend south [$box xMin] [$box yMax]
        } else {
            lappend north [$box yMin]
        }
    }
    if {[llength $south] != 8 || ![llength $north]} {
        error "stations need the four engines of the south row and a north row"
    }
    set columns [lsort -integer [dict keys $south]]
    set spine_low [tcl::mathfunc::max {*}[dict values $south]]
    set spine_high [tcl::mathfunc::min {*}$north]
    set site [[lindex [$block getRows] 0] getSite]
    set row_height [$site getHeight]
    set site_width [$site getWidth]
    set middle_row [expr {($spine_high - $spine_low) / $row_height / 2}]

    set fences {}
    foreach {name patterns anchor from to bands} $::station_fences {
        set copies [list ""]
        if {$anchor eq "column"} { set copies {0 1 2 3} }
        foreach copy $copies {
            set column $copy
            switch -regexp -matchvar found -- $anchor {
                {^west$} { set origin [$die xMin] }
                {^east$} { set origin [$die xMax] }
                {^centre$} { set origin [expr {([$die xMin] + [$die xMax]) / 2}] }
                {^column(\d?)$} {
                    if {$column eq ""} { set column [lindex $found 1] }
                    set origin [lindex $columns $column]
                }
                default { error "fence $name: anchor $anchor not known" }
            }
            set x0 [expr {$origin + $site_width * round($from * $dbu / $site_width)}]
            set x1 [expr {$origin + $site_width * round($to * $dbu / $site_width)}]
            set boxes {}
            foreach band $bands {
                lassign [dict get $::station_bands $band] near far
                if {$middle_row - $far < 0} { error "fence $name: band $band leaves the spine" }
                foreach {first last} [list [expr {$middle_row + $near}] [expr {$middle_row + $far}] \
                        [expr {$middle_row - $far}] [expr {$middle_row - $near}]] {
                    lappend boxes [list $x0 [expr {$spine_low + $first * $row_height}] \
                        $x1 [expr {$spine_low + ($last + 1) * $row_height}]]
                }
            }
            lappend fences [list $name$copy [string map [list {\[N\]} "\\\[$column\\\]"] $patterns] $boxes]
        }
    }
    return $fences
}

# Fences must lie inside the die and apart, or legalizing has no answer.
proc check_station_fences {block fences} {
    set die [$block getDieArea]
    set placed {}
    foreach fence $fences {
        lassign $fence name - boxes
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            if {$x0 < [$die xMin] || $x1 > [$die xMax]} { error "fence $name leaves the die" }
            foreach other $placed {
                lassign $other other_name other_x0 other_y0 other_x1 other_y1
                if {$x0 < $other_x1 && $other_x0 < $x1 && $y0 < $other_y1 && $other_y0 < $y1} {
                    error "fences $name and $other_name overlap"
                }
            }
            lappend placed [list $name {*}$box]
        }
    }
}

# Instances whose names match one of the patterns, compared without the escapes of odb's names.
proc station_members {block patterns} {
    set found {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[regexp $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}
