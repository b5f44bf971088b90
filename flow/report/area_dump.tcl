# One line per instance of a stage's database, for the area table (flow/report/area_table.py):
#   name, master, master type, width and height in um, sequential (1 or 0), and a reference
# instance: for a cell with inputs, the driver of its first signal input; for a cell without
# (tie cells), its first load. A port stands as port:NAME, nothing as '-'. The table follows the
# references of the cells that the layout adds, whose names carry no hierarchy, back to a module.
set stage $::env(AREA_STAGE)
set out $::env(AREA_DUMP)
set db_file $::env(RESULTS_DIR)/$stage.odb
if {![file exists $db_file]} {
  utl::error FLW 781 "No database for stage $stage at $db_file."
}
read_db $db_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    return "port:[$bterm getName]"
  }
  return "-"
}

proc net_load {net self} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $self} {
      return [[$iterm getInst] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    return "port:[$bterm getName]"
  }
  return "-"
}

set channel [open $out.tmp w]
puts $channel "# stage $stage, database $db_file"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set reference "-"
  set output_net NULL
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set reference [net_driver $net]
      break
    }
    if {[$iterm isOutputSignal] && $output_net eq "NULL"} {
      set output_net $net
    }
  }
  if {$reference eq "-" && $output_net ne "NULL"} {
    set reference [net_load $output_net $inst]
  }
  puts $channel [join [list [$inst getName] [$master getName] [$master getType] \
    [format %.4f [expr {double([$master getWidth]) / $dbu}]] \
    [format %.4f [expr {double([$master getHeight]) / $dbu}]] \
    [expr {[$master isSequential] ? 1 : 0}] $reference] "\t"]
  incr count
}
close $channel
if {$count == 0} {
  utl::error FLW 782 "Stage $stage has no instances."
}
file rename -force $out.tmp $out
utl::info FLW 783 "Stage $stage: $count instances written to $out."
