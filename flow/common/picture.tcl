set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
# Cells and macros only; the supply rails would cover the rows.
set hidden {}
foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -resolution 0.12 {*}$hidden $::env(PICTURE)
