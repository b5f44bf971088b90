source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_NAME).odb

# the functional mode's own constraints, which hold the scan enable that the layout leaves free
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set worst [worst_slack -max -scene slow]
set total [total_negative_slack -max -scene slow]
set summary [format "setup at the slow corner in the functional mode: worst slack %.3f ns, total negative slack %.3f ns" $worst $total]
utl::info FLW 731 $summary

set report $::env(REPORTS_DIR)/$::env(STAGE_NAME)_timing.rpt
set channel [open $report w]
puts $channel $summary
close $channel
report_checks -path_delay max -scenes slow -format summary >> $report
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded >> $report
