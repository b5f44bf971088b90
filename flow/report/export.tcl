source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_NAME).odb $::env(STAGE_NAME).sdc
write_def $::env(RESULTS_DIR)/$::env(STAGE_NAME).def
