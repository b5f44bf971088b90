# worst slack on the paths that pass a pad, with the parasitics given, for comparing extractions
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(PAD_PATHS_ODB)

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/cru_chip_$mode.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(PAD_PATHS_SPEF)

set inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk lin_clk jtag_tck}} {
    lappend inputs $port
  }
}

proc worst {args} {
  set paths [find_timing_paths {*}$args -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    utl::error FLW 781 "No path for $args."
  }
  return [format %.3f [get_property [lindex $paths 0] slack]]
}

puts [format "pad paths %s %s %s: input setup %s hold %s, output setup %s hold %s, scan input hold %s" \
  $::env(PAD_PATHS_TAG) $mode $corner \
  [worst -from $inputs -path_delay max] [worst -from $inputs -path_delay min] \
  [worst -to [all_outputs] -path_delay max] [worst -to [all_outputs] -path_delay min] \
  [worst -from [get_ports lin_data*] -to [get_pins */SCD] -path_delay min]]
