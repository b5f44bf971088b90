# SDF of the final layout at one corner, in a run of its own: the corner's Liberty of the standard
# cells, the I/O cells and the memories, and the extraction scaled for that corner (SDF_SPEF).
set corner $::env(TIMING_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(STAGE_NAME).odb
read_spef $::env(SDF_SPEF)

# the board: no mode's case analysis, so that every arc gets its delay
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]

write_sdf -divider / -digits 4 -compute_unused_arcs $::env(SDF_FILE)
utl::info FLW 951 "SDF of $::env(STAGE_NAME) at the $corner corner: $::env(SDF_FILE)"
