read_db $::env(RESULTS_DIR)/$::env(STAGE_NAME).odb

# every instance placed and legal, macros included
check_placement -verbose

# every supply pin of cells, macros and pads reaches its net's grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# every supply pin of an instance is on a supply net
set unconnected {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $unconnected] > 0} {
  utl::error FLW 732 "[llength $unconnected] supply pins are on no net, such as [lindex $unconnected 0]"
}
utl::info FLW 733 "every supply pin is on a supply net"
