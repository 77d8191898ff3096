set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(IN_DEF)
set tech [ord::get_db_tech]

# VIA RESISTANCE
# The technology LEF gives the cuts no resistance, so each via takes the value that the
# platform's RC settings give it, in kilo-ohms there.
set settings [open $platform/setRC.tcl]
set vias 0
foreach line [split [read $settings] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohms]} {
    [$tech findLayer $via] setResistance [expr {$kohms * 1000.0}]
    incr vias
  }
}
close $settings
if {$vias < 8} {
  error "found $vias via resistances in $platform/setRC.tcl"
}

# PARASITICS
# The kit has one set of extraction rules, which serves every corner.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
