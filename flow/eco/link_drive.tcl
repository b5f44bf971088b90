read_db $::env(ECO_START_ODB)

# link output pads
# Each lout_* port is drawn as its bond pad, and the net behind it reaches the output cell's pad pin.
set block [ord::get_db_block]
set from_cell $::env(ECO_FROM_CELL)
set to_master [[ord::get_db] findMaster $::env(ECO_TO_CELL)]
if {$to_master eq "NULL"} {
  utl::error FLW 801 "No master $::env(ECO_TO_CELL) in the libraries."
}
set pads {}
foreach bterm [$block getBTerms] {
  if {![string match lout_* [$bterm getName]]} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $from_cell && [[$iterm getMTerm] getName] eq "pad"} {
      lappend pads $inst
    }
  }
}
if {[llength $pads] != $::env(ECO_PAD_COUNT)} {
  utl::error FLW 802 "[llength $pads] link output pads of $from_cell found, $::env(ECO_PAD_COUNT) expected."
}

# swap
# The two cells share their footprint and pin shapes, so no wire or placement changes.
set report [open $::env(REPORTS_DIR)/6_eco_link_drive.txt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pads] {
  lassign [$inst getLocation] x y
  if {![$inst swapMaster $to_master]} {
    utl::error FLW 803 "[$inst getName] did not take $::env(ECO_TO_CELL)."
  }
  lassign [$inst getLocation] new_x new_y
  if {$new_x != $x || $new_y != $y} {
    utl::error FLW 804 "[$inst getName] moved from ($x, $y) to ($new_x, $new_y)."
  }
  puts $report "[$inst getName] $from_cell -> [[$inst getMaster] getName] at ($x, $y) [$inst getOrient]"
}
close $report
utl::info FLW 805 "[llength $pads] link output pads now $::env(ECO_TO_CELL)."

write_db $::env(RESULTS_DIR)/6_1_fill.odb
