set_thread_count $::env(THREADS)
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_db $::env(LEVEL_DB)
set block [ord::get_db_block]

# NETLIST
write_verilog $::env(OUT_NETLIST)

# PARASITICS
# A routed database is extracted; a placed one only gets estimates from the placement.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(OUT_SPEF)
  puts "VIEWS $::env(LEVEL_DB): extracted"
} else {
  foreach lib $::env(LIBERTY) {
    read_liberty $lib
  }
  source $platform/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(OUT_SPEF)
  puts "VIEWS $::env(LEVEL_DB): estimated from placement"
}
