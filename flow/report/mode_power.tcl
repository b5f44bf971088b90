# Power of a test mode at the typical corner, from the gate-level run's own activity over its window.
# The figures follow sign-off's power: typical libraries, extracted parasitics, the mode's SDC, and
# the activity of 95% of the pins or more.
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(STAGE_NAME).odb
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/cru_chip_$::env(TIMING_MODE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/$::env(STAGE_NAME).spef

set mode $::env(TIMING_MODE)
set name [expr {[info exists ::env(POWER_NAME)] ? $::env(POWER_NAME) : $mode}]
set prefix $::env(REPORTS_DIR)/$::env(STAGE_NAME)_power_$name
source [file join [file dirname [info script]] activity.tcl]
read_window_activity $::env(ACTIVITY_VCD) $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_FROM_NS) $::env(ACTIVITY_TO_NS) \
  $prefix.annotation.rpt

# totals by group
report_power -format json -digits 6 > $prefix.json
report_power -digits 4 > $prefix.groups.rpt
set channel [open $prefix.json]
set text [read $channel]
close $channel
set groups {}
foreach group {Sequential Combinational Clock Macro Pad Total} {
  set start [string first "\"$group\": \{" $text]
  if {$start < 0 || ![regexp -start $start {"total": ([-+0-9.eE]+)} $text -> watts]} {
    utl::error FLW 841 "No $group total in $prefix.json."
  }
  dict set groups $group $watts
}
set total_mw [expr {[dict get $groups Total] * 1e3}]
if {$total_mw <= 0.0} {
  utl::error FLW 842 "The $mode run gives no power."
}

set channel [open $prefix.mw w]
puts $channel [format %.4f $total_mw]
close $channel

# supply currents
# The I/O cells' power is drawn almost wholly from IOVDD: the Liberty puts under 0.13 pJ of an output
# cell's transition on vdd, against 9 to 54 pJ on iovdd, and the board load switches at IOVDD.
set core_mw [expr {$total_mw - [dict get $groups Pad] * 1e3}]
set io_mw [expr {[dict get $groups Pad] * 1e3}]
set window_us [expr {($::env(ACTIVITY_TO_NS) - $::env(ACTIVITY_FROM_NS)) * 1e-3}]
set report [open $prefix.rpt w]
puts $report [format "%s power, typical corner, %.3f us window of %s" $name $window_us [file tail $::env(ACTIVITY_VCD)]]
foreach group {Sequential Combinational Clock Macro Pad} {
  puts $report [format "  %-14s %9.3f mW" [string tolower $group] [expr {[dict get $groups $group] * 1e3}]]
}
puts $report [format "  %-14s %9.3f mW" total $total_mw]
puts $report [format "  VDD current    %9.3f mA, core cells and memories at %.2f V" [expr {$core_mw / $::env(SUPPLY_VOLTAGE)}] \
  $::env(SUPPLY_VOLTAGE)]
puts $report [format "  IOVDD current  %9.3f mA, I/O cells at %.2f V" [expr {$io_mw / $::env(IO_SUPPLY_VOLTAGE)}] \
  $::env(IO_SUPPLY_VOLTAGE)]
close $report
set channel [open $prefix.rpt]
puts [read $channel]
close $channel
