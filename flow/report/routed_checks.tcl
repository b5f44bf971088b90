read_db $::env(RESULTS_DIR)/$::env(STAGE_NAME).odb
set prefix $::env(REPORTS_DIR)/$::env(STAGE_NAME)

check_placement -verbose
drt::check_drc -output_file ${prefix}_drc.rpt
set antennas [check_antennas -report_file ${prefix}_antennas.rpt]
if {![design_is_routed]} {
  utl::error FLW 761 "$::env(STAGE_NAME) has unrouted nets."
}
utl::info FLW 762 "$::env(STAGE_NAME): $antennas antenna violations, router checks in ${prefix}_drc.rpt"
