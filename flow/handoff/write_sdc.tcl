# the kit's own I/O libraries in place of the flow's copies, as sign-off reads them
set corner $::env(TIMING_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if {[string match sg13g2_io_* [file tail $lib]]} {
    set lib $::env(IO_LIB_DIR)/[file tail $lib]
  }
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(STAGE_NAME).odb

# the mode's own constraints against the built tree
set mode $::env(TIMING_MODE)
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/cru_chip_$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(HANDOFF_DIR)/sdc/$::env(DESIGN_NAME)_$mode.sdc
