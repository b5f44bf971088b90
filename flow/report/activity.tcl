# Activity of a window of a gate-level run's dump. The window is given in ns and read in the dump's own
# time steps. Like sign-off's power, the activity must cover 95% of the pins, clock pins included.
proc read_window_activity {vcd scope from_ns to_ns annotation_report} {
  if {![file exists $vcd] || [file size $vcd] == 0} {
    utl::error FLW 851 "No activity dump at $vcd."
  }
  if {![string is double -strict $from_ns] || ![string is double -strict $to_ns] || $to_ns <= $from_ns} {
    utl::error FLW 852 "The window $from_ns to $to_ns ns is not a span of time."
  }

  # time step from the dump's header
  set channel [open $vcd]
  set header ""
  while {[gets $channel line] >= 0 && ![string match {*$enddefinitions*} $line]} {
    append header $line " "
  }
  close $channel
  if {![regexp {\$timescale\s+([0-9]+)\s*(s|ms|us|ns|ps|fs)\s+\$end} $header -> number unit]} {
    utl::error FLW 853 "No time scale in the header of $vcd."
  }
  set step_ns [expr {$number * [dict get {s 1e9 ms 1e6 us 1e3 ns 1.0 ps 1e-3 fs 1e-6} $unit]}]
  set begin_step [expr {wide(round($from_ns / $step_ns))}]
  set end_step [expr {wide(round($to_ns / $step_ns))}]
  read_vcd -scope $scope -begin_time $begin_step -end_time $end_step $vcd

  # share of pins with activity of their own
  report_activity_annotation > $annotation_report
  set channel [open $annotation_report]
  set text [read $channel]
  close $channel
  set annotated 0
  set unannotated ""
  foreach line [split $text \n] {
    if {[string trim $line] eq "" || [regexp {^\[(INFO|WARNING) [A-Z]+-[0-9]+\]} $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> source count]} {
      utl::error FLW 854 "Unparsed line in $annotation_report: $line"
    }
    if {$source eq "unannotated"} {
      set unannotated $count
    } else {
      incr annotated $count
    }
  }
  if {$unannotated eq ""} {
    utl::error FLW 857 "No count of unannotated pins in $annotation_report."
  }
  set total [expr {$annotated + $unannotated}]
  if {$total == 0} {
    utl::error FLW 858 "No pins counted in $annotation_report."
  }
  set share [expr {100.0 * $annotated / $total}]
  utl::info FLW 855 [format "activity of %d of %d pins (%.1f%%) from %s, %.3f to %.3f ns" $annotated $total $share \
    [file tail $vcd] $from_ns $to_ns]
  if {$share < 95.0} {
    utl::error FLW 856 [format "The run gives activity to %.1f%% of the pins, under 95%%." $share]
  }
}
