source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_NAME).odb

# the mode's own constraints, which hold the scan enable that the layout leaves free
set mode $::env(TIMING_MODE)
read_sdc $::env(CONSTRAINTS_DIR)/cru_chip_$mode.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Before the clock tree the forwarded clock on lout_clk is ideal and leaves out its output pad,
# while the data to lout_* pass through theirs, so those outputs form a group of their own.
group_path -name link_outputs -to [get_ports {lout_z* lout_valid lout_frame}]

set report $::env(REPORTS_DIR)/$::env(STAGE_NAME)_timing_$mode.rpt
set channel [open $report w]
puts $channel "setup at the slow corner in mode $mode, worst slack (ns)"
set worst_inner 1e9
set worst_link 1e9
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {[string match lout_* $endpoint]} {
    set worst_link [expr {min($worst_link, $slack)}]
  } else {
    set worst_inner [expr {min($worst_inner, $slack)}]
  }
}
puts $channel [format "%-24s %8.3f" "link outputs" $worst_link]
puts $channel [format "%-24s %8.3f" "all other endpoints" $worst_inner]
set summary [format "mode %s: worst slack %.3f ns without the link outputs, %.3f ns with them, total negative slack %.3f ns" \
  $mode $worst_inner [worst_slack -max -scene slow] [total_negative_slack -max -scene slow]]
puts $channel $summary
close $channel
utl::info FLW 731 $summary
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded >> $report
