note_spare_clock_checks $block
set stage_file $::env(RESULTS)/$::env(STAGE)
write_def $stage_file.def
write_db $stage_file.odb
