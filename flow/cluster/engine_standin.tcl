# Stand-in abstract and slow-corner view of dfa_engine from its planned outline, for the top's floorplan
# until the engine flow writes its own. Figures timed on these views are estimates.
# Usage: tclsh engine_standin.tcl OUT_DIR

set out [lindex $argv 0]
file mkdir $out

# PLANNED OUTLINE
set width 82.080                 ;# 1520 sites
set height 160.110               ;# 593 rows
set pin_pitch 0.288              ;# six M5 tracks
set pin_depth 0.500

# PORTS, WEST TO EAST
proc bus {name msb direction} {
    set bits {}
    for {set i 0} {$i <= $msb} {incr i} { lappend bits [list "$name\[$i\]" $direction] }
    return $bits
}
set west [concat {{rst_n input} {scan_en input} {scan_in input} {scan_out output}}]
set chunk [concat {{chunk_valid input} {chunk_write input} {chunk_first input}} \
    [bus chunk_context 3 input] [bus chunk_flow 15 input] [bus chunk_offset 15 input] \
    [bus chunk_last 3 input] [bus chunk_data 127 input]]
set middle [expr {[llength $chunk] / 2}]
set chunk [linsert $chunk $middle {clk input}]
set east [concat {{match_valid output} {match_ready input}} [bus match_data 55 output] \
    {{credit_valid output} {credit_ready input}} [bus credit_context 3 output]]
set pins [concat $west $chunk $east]

# LEF
set lef [open $out/dfa_engine.lef w]
puts $lef "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\n"
puts $lef "MACRO dfa_engine\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN dfa_engine 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;\n  SYMMETRY X Y ;" $width $height]
set span [expr {([llength $pins] - 1) * $pin_pitch}]
set x [expr {0.012 + 0.048 * round(($width - $span) / 2 / 0.048)}]
foreach pin $pins {
    lassign $pin name direction
    puts $lef "  PIN $name\n    DIRECTION [string toupper $direction] ;"
    puts $lef "    USE [expr {$name eq {clk} ? {CLOCK} : {SIGNAL}}] ;\n    PORT\n      LAYER M5 ;"
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" [expr {$x - 0.012}] [expr {$height - $pin_depth}] \
        [expr {$x + 0.012}] $height]
    puts $lef "    END\n  END $name"
    set x [expr {$x + $pin_pitch}]
}

# supply straps on M6, VDD and VSS alternating every 5.4 um
foreach {net use offset} {VDD POWER 1.080 VSS GROUND 3.780} {
    puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;"
    for {set y $offset} {$y + 0.288 < $height - 1.0} {set y [expr {$y + 5.4}]} {
        puts $lef [format "        RECT 0.000 %.3f %.3f %.3f ;" $y $width [expr {$y + 0.288}]]
    }
    puts $lef "    END\n  END $net"
}
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M5 M6} {
    puts $lef [format "    LAYER %s ;\n      RECT 0.000 0.000 %.3f %.3f ;" $layer $width \
        [expr {$layer eq {M5} ? $height - $pin_depth - 0.1 : $height}]]
}
puts $lef "  END\nEND dfa_engine\n\nEND LIBRARY"
close $lef

# LIBERTY
# Inputs are taken at the engine's input registers behind a short wire, outputs leave its output registers.
set setup 150.0
set hold 10.0
set clock_to_output 180.0
set lib [open $out/dfa_engine_slow.lib w]
puts $lib "library (dfa_engine_slow) {
  delay_model : table_lookup ;
  time_unit : \"1ps\" ;
  voltage_unit : \"1V\" ;
  current_unit : \"1mA\" ;
  capacitive_load_unit (1, ff) ;
  pulling_resistance_unit : \"1kohm\" ;
  leakage_power_unit : \"1nW\" ;
  nom_process : 1 ;
  nom_voltage : 0.63 ;
  nom_temperature : 100 ;
  operating_conditions (slow) { process : 1 ; voltage : 0.63 ; temperature : 100 ; }
  default_operating_conditions : slow ;
  input_threshold_pct_rise : 50 ;
  input_threshold_pct_fall : 50 ;
  output_threshold_pct_rise : 50 ;
  output_threshold_pct_fall : 50 ;
  slew_lower_threshold_pct_rise : 10 ;
  slew_upper_threshold_pct_rise : 90 ;
  slew_lower_threshold_pct_fall : 10 ;
  slew_upper_threshold_pct_fall : 90 ;
  slew_derate_from_library : 1 ;
  default_max_transition : 320 ;
  cell (dfa_engine) {
    is_macro_cell : true ;
    dont_touch : true ;
    dont_use : true ;
    area : [format %.1f [expr {$width * $height}]] ;"
# One entry per port: a bus keeps the width of its highest bit.
set ports {}
foreach pin $pins {
    lassign $pin name direction
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        dict set ports $base [list $direction [expr {$bit + 1}]]
    } else {
        dict set ports $name [list $direction 0]
    }
}
foreach width [lsort -unique -integer [lmap {name port} $ports { lindex $port 1 }]] {
    if {$width == 0} continue
    puts $lib "    type (bus$width) \{ base_type : array ; data_type : bit ; bit_width : $width ;"
    puts $lib "      bit_from : [expr {$width - 1}] ; bit_to : 0 ; downto : true ; \}"
}
dict for {name port} $ports {
    lassign $port direction width
    if {$width} {
        puts $lib "    bus (\"$name\") \{\n      bus_type : bus$width ;\n      direction : $direction ;"
    } else {
        puts $lib "    pin (\"$name\") \{\n      direction : $direction ;"
    }
    if {$name eq "clk"} {
        puts $lib "      clock : true ;\n      capacitance : 2.0 ;\n    \}"
        continue
    }
    if {$direction eq "input"} {
        puts $lib "      capacitance : 1.0 ;"
        foreach {type value} [list setup_rising $setup hold_rising $hold] {
            puts $lib "      timing () \{\n        related_pin : \"clk\" ;\n        timing_type : $type ;"
            puts $lib "        rise_constraint (scalar) { values (\"$value\") ; }"
            puts $lib "        fall_constraint (scalar) { values (\"$value\") ; }\n      \}"
        }
    } else {
        puts $lib "      max_capacitance : 40.0 ;"
        puts $lib "      timing () \{\n        related_pin : \"clk\" ;\n        timing_type : rising_edge ;"
        foreach table {cell_rise cell_fall} {
            puts $lib "        $table (scalar) { values (\"$clock_to_output\") ; }"
        }
        foreach table {rise_transition fall_transition} {
            puts $lib "        $table (scalar) { values (\"30.0\") ; }"
        }
        puts $lib "      \}"
    }
    puts $lib "    \}"
}
puts $lib "  }\n}"
close $lib
