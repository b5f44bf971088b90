# the kit's own I/O libraries in place of the flow's copies, as sign-off reads them
set corner $::env(TIMING_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if {[string match sg13g2_io_* [file tail $lib]]} {
    set lib $::env(IO_LIB_DIR)/[file tail $lib]
  }
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(STAGE_NAME).odb

# The model is written from the func mode as the timer reads it on the final layout, less the
# board's driving cell. A driving cell on the clock ports would be counted into every arc of the
# model, and there is no command that takes one back, so a copy without those lines is read.
set handoff $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)
set channel [open $handoff/sdc/${design}_func.sdc]
set lines [split [string map {"\\\n" " "} [read $channel]] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set model_sdc $::env(HANDOFF_WORK)/${design}_func_model.sdc
set channel [open $model_sdc w]
puts $channel [join $kept \n]
close $channel
read_sdc $model_sdc

set name $::env(CORNER_NAME)
read_spef $handoff/spef/${design}_$name.spef
write_timing_model -library_name ${design}_$name -cell_name $design $handoff/lib/${design}_$name.lib
