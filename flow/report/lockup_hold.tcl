# Run first on the final layout, which writes each latch's flops and slacks to LOCKUP_TABLE, then on
# the copy of the netlist with every latch bypassed (LOCKUP_NETLIST), which reads that table.
set corner $::env(TIMING_CORNER)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set bypassed [info exists ::env(LOCKUP_NETLIST)]
if {$bypassed} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(LOCKUP_NETLIST)
  link_design $::env(DESIGN_NAME)
} else {
  read_db $::env(RESULTS_DIR)/$::env(STAGE_NAME).odb
}

# shift mode against the built tree, with the extraction scaled for the corner
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/cru_chip_shift.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(LOCKUP_SPEF)

proc owner {pin} {
  set name [get_full_name $pin]
  return [string range $name 0 [expr {[string last / $name] - 1}]]
}

proc clock_of {path} {
  return [get_full_name [get_property $path endpoint_clock]]
}

# with the latches: launch to latch, latch to capture, and the latch taken as a wire of no delay
if {!$bypassed} {
  set channel [open $::env(LOCKUP_TABLE) w]
  set latches {}
  foreach cell [get_cells -filter "ref_name == sg13g2_dllrq_1"] {
    lappend latches [get_full_name $cell]
  }
  foreach latch [lsort $latches] {
    set into [find_timing_paths -path_delay min -to [get_pins $latch/D]]
    set out [find_timing_paths -path_delay min -from [get_cells $latch]]
    set capture [get_property $out endpoint]
    set points [get_property $out points]
    set wire [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    set required [expr {[get_property $out arrival] - [get_property $out slack]}]
    set estimate [expr {[get_property $into arrival] + $wire - $required}]
    puts $channel [join [list $latch [owner [get_property $into startpoint]] [get_full_name $capture] \
      [get_full_name [get_property $into startpoint_clock]] [clock_of $out] \
      [format %.4f [get_property $into slack]] [format %.4f [get_property $out slack]] [format %.4f $estimate]] "\t"]
  }
  close $channel
  utl::info FLW 961 "Lockup latches timed in shift mode at the $corner corner: $::env(LOCKUP_TABLE)"
} else {
  # without them: each launching flop to its capturing pin
  set rows {}
  set channel [open $::env(LOCKUP_TABLE)]
  while {[gets $channel line] >= 0} {
    lassign [split $line "\t"] latch launch capture launch_clock capture_clock into out estimate
    set path [find_timing_paths -path_delay min -from [get_cells $launch] -to [get_pins $capture]]
    if {$path eq ""} {
      utl::error FLW 962 "No path from $launch to $capture in $::env(LOCKUP_NETLIST)."
    }
    lappend rows [list $latch $launch $capture $launch_clock $capture_clock $into $out $estimate \
      [get_property $path slack] [get_property $path arrival] [expr {[get_property $path arrival] - [get_property $path slack]}]]
  }
  close $channel
  set rows [lsort -real -index 8 $rows]

  set channel [open $::env(LOCKUP_REPORT) w]
  puts $channel "shift mode, $corner corner, extraction $::env(LOCKUP_SPEF), propagated clocks"
  puts $channel "hold slack (ns) at each lockup latch: into the latch, out of it to the capturing flop, and from the"
  puts $channel "launching to the capturing flop without it (estimate: latch as a wire of no delay on the latched"
  puts $channel "layout; bypassed: timed on $::env(LOCKUP_NETLIST))"
  puts $channel [format "%-17s %-9s %-9s %8s %8s %9s %9s  %s" latch launch capture into out estimate bypassed "launching flop -> capturing pin"]
  foreach row $rows {
    lassign $row latch launch capture launch_clock capture_clock into out estimate slack
    puts $channel [format "%-17s %-9s %-9s %8.3f %8.3f %9.3f %9.3f  %s -> %s" $latch $launch_clock $capture_clock \
      $into $out $estimate $slack $launch $capture]
  }
  lassign [lindex $rows 0] latch launch capture launch_clock capture_clock into out estimate slack arrival required
  puts $channel ""
  puts $channel [format "least %s %.4f" $latch $slack]
  puts $channel [format "launch %s" $launch]
  puts $channel [format "capture %s" $capture]
  puts $channel [format "arrival %.4f required %.4f" $arrival $required]
  puts $channel ""
  close $channel
  report_checks -path_delay min -from [get_cells $launch] -to [get_pins $capture] -format full_clock_expanded \
    -fields {slew cap} >> $::env(LOCKUP_REPORT)
  utl::info FLW 963 [format "Least shift hold slack at a lockup latch taken as a wire: %s, %.3f ns" $latch $slack]
}
