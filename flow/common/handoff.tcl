set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_db $::env(IN_DB)

# ABSTRACT
if {[info exists ::env(OUT_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT_LEF)
}

# NETLIST
write_verilog $::env(OUT_DIR)/$::env(DESIGN).v

# PARASITICS
# The kit has one set of extraction rules, which serves every corner.
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_DIR)/$::env(DESIGN).spef
