# One corner at a time: with both loaded, the forwarded clock's latency mixes the corners.
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(STAGE_NAME).odb

# the mode's own constraints against the built tree
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/cru_chip_$mode.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. cts clock_layers.tcl]
switch $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    read_spef $::env(RESULTS_DIR)/$::env(STAGE_NAME).spef
  }
}

set link_outputs [get_ports {lout_z* lout_valid lout_frame}]
group_path -name link_outputs -to $link_outputs

# the forwarded clock's own port is apart: it has an output delay only to mark it as constrained
proc group_of {endpoint} {
  if {$endpoint eq "lout_clk"} {
    return forwarded
  } elseif {[string match lout_* $endpoint]} {
    return link
  }
  return inner
}

set groups {inner link forwarded}
proc worst_by_group {delay} {
  global groups
  foreach group $groups {
    dict set worst $group 1e9
    dict set failing $group 0
    dict set negative $group 0.0
  }
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9] {
    set group [group_of [get_full_name [get_property $path endpoint]]]
    set slack [get_property $path slack]
    dict set worst $group [expr {min([dict get $worst $group], $slack)}]
    if {$slack < 0} {
      dict incr failing $group
      dict set negative $group [expr {[dict get $negative $group] + $slack}]
    }
  }
  return [list $worst $failing $negative]
}

set report $::env(REPORTS_DIR)/$::env(STAGE_NAME)_timing_${mode}_${corner}.rpt
set channel [open $report w]
puts $channel "mode $mode, corner $corner, $::env(PARASITICS) parasitics, propagated clocks"
puts $channel [format "%-8s %-22s %9s %9s %8s" check endpoints "worst ns" "TNS ns" failing]
set summary {}
foreach {check delay} {setup max hold min} {
  lassign [worst_by_group $delay] worst failing negative
  foreach group $groups label {"all other endpoints" "link outputs" "lout_clk"} {
    puts $channel [format "%-8s %-22s %9.3f %9.3f %8d" $check $label \
      [dict get $worst $group] [dict get $negative $group] [dict get $failing $group]]
  }
  lappend summary [format "%s %.3f (link outputs %.3f)" $check [dict get $worst inner] [dict get $worst link]]
}
puts $channel ""
close $channel
utl::info FLW 741 "$::env(STAGE_NAME) $mode $corner: [join $summary {, }]"

report_checks -path_delay max -group_path_count 2 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 2 -format full_clock_expanded >> $report
report_checks -to [get_ports lout_clk] -format full_clock_expanded >> $report
report_clock_skew >> $report
