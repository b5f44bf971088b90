# One corner at a time, since with both loaded the forwarded clock's latency mixes the corners.
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/cru_chip_$mode.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# setup at the slow corner, hold at the fast one
switch $corner {
  slow { set check setup; set delay max }
  fast { set check hold; set delay min }
  default { utl::error FLW 861 "No fill timing check at corner $corner." }
}

# Paths from an input port or to an output port pass a pad, where the flow's timing is known to
# differ from sign-off's, so they are reported apart from the paths between registers and memories.
proc worst_by_kind {delay} {
  foreach kind {register port} {
    dict set worst $kind [list 1e9 ""]
    dict set failing $kind 0
  }
  set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9]
  if {[llength $paths] == 0} {
    utl::error FLW 862 "No timed paths."
  }
  foreach path $paths {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set kind [expr {[get_property $start is_port] || [get_property $end is_port] ? "port" : "register"}]
    set slack [get_property $path slack]
    if {$slack < [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slack [get_full_name $end]]
    }
    if {$slack < 0.0} {
      dict incr failing $kind
    }
  }
  list $worst $failing [llength $paths]
}

set results {}
foreach {parasitics spef} [list bare 6_final.spef fill 6_final_fill.spef] {
  if {![file exists $::env(RESULTS_DIR)/$spef]} {
    utl::error FLW 863 "No parasitics at $::env(RESULTS_DIR)/$spef."
  }
  read_spef $::env(RESULTS_DIR)/$spef
  dict set results $parasitics [worst_by_kind $delay]
}

set report $::env(REPORTS_DIR)/6_final_fill_timing_${mode}_${corner}.rpt
set channel [open $report w]
puts $channel [format "%-8s %-6s %-6s %-9s %10s %10s %8s  %s" mode corner check paths "no fill" "fill" failing \
  "worst endpoint with fill"]
lassign [dict get $results bare] bare_worst bare_failing endpoints
lassign [dict get $results fill] fill_worst fill_failing
set fill_slack 1e9
foreach kind {register port} {
  lassign [dict get $bare_worst $kind] bare_slack
  lassign [dict get $fill_worst $kind] slack endpoint
  set line [format "%-8s %-6s %-6s %-9s %10.3f %10.3f %8d  %s" $mode $corner $check $kind $bare_slack $slack \
    [dict get $fill_failing $kind] $endpoint]
  puts $channel $line
  utl::info FLW 864 $line
  if {$slack < $fill_slack} {
    set fill_slack $slack
    set worst_endpoint $endpoint
  }
}
puts $channel ""
close $channel
report_checks -path_delay $delay -group_path_count 1 -format full_clock_expanded >> $report
utl::info FLW 866 "$endpoints endpoints timed, [expr {[dict get $fill_failing register] + [dict get $fill_failing port]}] failing with fill"

if {$fill_slack < 0.0} {
  utl::error FLW 865 [format "%s %s with fill: worst %s slack %.3f ns at %s" $mode $corner $check $fill_slack \
    $worst_endpoint]
}
