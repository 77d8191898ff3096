read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_db $::env(IN_DB)
write_verilog $::env(OUT_V)
