set block [ord::get_db_block]
set db [ord::get_db]
lassign $::env(TIELO_CELL_AND_PORT) tie_cell tie_port
set tie_master [$db findMaster $tie_cell]

# every flop but the test access port's; memories count as registers too
set flops {}
set tap_flops 0
foreach cell [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[regexp {^u_core[./]u_tap[./]} [$inst getName]]} {
    incr tap_flops
    continue
  }
  lappend flops [$inst getName]
}

# scan twin of each flop, in name order so that neighbours in a register share a tie cell,
# which the Liberty fanout limit of 8 holds to four flops
set tie_fanout 4
set swapped 0
set tie_net NULL
foreach name [lsort $flops] {
  set inst [$block findInst $name]
  set master_name [[$inst getMaster] getName]
  regsub {^sg13g2_} $master_name sg13g2_s scan_name
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 721 "No scan flop for $name ($master_name)."
  }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }

  if {$swapped % $tie_fanout == 0} {
    # the net's name differs from the cell's, since a netlist reader takes both for one name
    set tie_index [expr {$swapped / $tie_fanout}]
    set tie_net [odb::dbNet_create $block scan_tie_net_$tie_index]
    set tie_inst [odb::dbInst_create $block $tie_master scan_tie_$tie_index]
    [$tie_inst findITerm $tie_port] connect $tie_net
  }
  [$scan_inst findITerm SCE] connect $tie_net
  [$scan_inst findITerm SCD] connect $tie_net
  incr swapped
}

utl::info FLW 722 "Scan swap: $swapped flops replaced by scan flops, $tap_flops flops of the test access port kept."

# the scan flops are new instances, and the constraints on the old flops' pins went with them
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
