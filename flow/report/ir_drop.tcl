# The typical corner is used: the limit is a share of the nominal supply, and the power figures come
# from the typical libraries.
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(STAGE_NAME).odb
set ::clock_tree_built 1
set load $::env(IR_LOAD)
if {[info exists ::env(TIMING_MODE)]} {
  set load_mode $::env(TIMING_MODE)
} else {
  set load_mode [expr {$load eq "workload" ? "func" : $load}]
}
read_sdc $::env(CONSTRAINTS_DIR)/cru_chip_$load_mode.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/$::env(STAGE_NAME).spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply_volts $::env(SUPPLY_VOLTAGE)
set limit_pct $::env(IR_DROP_LIMIT_PCT)
set target_watts [expr {$::env(POWER_SCALE) * $::env(WORKLOAD_POWER_MW) * 1e-3}]
set prefix $::env(REPORTS_DIR)/$::env(STAGE_NAME)_ir_drop_$load

# cell powers
# Each cell's power over the load's own window shapes how the power is spread: sign-off's instance
# powers for the workload, and the gate-level run's activity for a test mode. Every core cell and
# memory is then scaled by one factor, so that the core grid carries the whole power times the
# margin, the I/O cells' share included. Most of that share is drawn from IOVDD, but the power report
# does not split an I/O cell's power between its supplies, so the core grid is given all of it.
set rows {}
if {$load eq "workload"} {
  set channel [open $::env(INSTANCE_POWER_FILE)]
  gets $channel header
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    utl::error FLW 770 "Unexpected header in $::env(INSTANCE_POWER_FILE): $header"
  }
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
      utl::error FLW 771 "Unparsed instance power line: $line"
    }
    lappend rows {} [lindex $fields 0] [lindex $fields 5]
  }
  close $channel
} else {
  source [file join [file dirname [info script]] activity.tcl]
  read_window_activity $::env(ACTIVITY_VCD) $::env(ACTIVITY_SCOPE) $::env(ACTIVITY_FROM_NS) $::env(ACTIVITY_TO_NS) \
    $prefix.annotation.rpt
  report_power -instances [get_cells *] -format json -digits 6 > $prefix.power.json
  set channel [open $prefix.power.json]
  set text [read $channel]
  close $channel
  set rows [regexp -all -inline {"name": "((?:[^"\\]|\\.)*)",[^\}]*?"total": ([-+0-9.eE]+)} $text]
  if {[llength $rows] == 0 || [llength $rows] / 3 != [regexp -all {"name":} $text]} {
    utl::error FLW 771 "Cell powers in $prefix.power.json missing or unparsed."
  }
}
set grid_cells {}
set computed_watts 0.0
set pad_watts 0.0
foreach {match name watts} $rows {
  set name [string map {\\\\ \\ \\\" \"} $name]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 772 "Power reported for $name, which is not in the layout."
  }
  if {[regexp {^(CORE|BLOCK)} [[$inst getMaster] getType]]} {
    dict set grid_cells $name $watts
    set computed_watts [expr {$computed_watts + $watts}]
  } else {
    set pad_watts [expr {$pad_watts + $watts}]
    set_pdnsim_inst_power -inst $name -power 0.0
  }
}
if {$computed_watts <= 0.0} {
  utl::error FLW 773 "The core cells have no power."
}

# cells with no power of their own in the report, such as fill, taps and antenna diodes
set unlisted 0
foreach inst [$block getInsts] {
  if {![dict exists $grid_cells [$inst getName]] && [regexp {^(CORE|BLOCK)} [[$inst getMaster] getType]]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
    incr unlisted
  }
}
utl::info FLW 769 "$unlisted core cells have no reported power."
set scale [expr {$target_watts / $computed_watts}]
dict for {name watts} $grid_cells {
  set_pdnsim_inst_power -inst $name -power [expr {$watts * $scale}]
}
puts [format "%s power: %.2f mW on the core grid (%.3f times the core cells' %.2f mW, whose I/O cells' %.2f mW is spread over them)" \
  $load [expr {$target_watts * 1e3}] $scale [expr {$computed_watts * 1e3}] [expr {$pad_watts * 1e3}]]

# pad ring rails
# The core ring's straps end on the pad ring's supply rails, which run through the pad cells and are
# fed by the supply pads alone. The rails' TopMetal1 is therefore added to the net for the analysis. Pin
# shapes that touch no other, such as a supply pad's bond pad side, are left out, and each corner
# cell, whose rail is drawn as two stubs, is bridged by an L of the same width.
proc touching {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc add_pad_rail {net pin_name} {
  set tech_layer [[ord::get_db_tech] findLayer TopMetal1]
  set shapes {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![string match PAD* [[$inst getMaster] getType]] || [[$iterm getMTerm] getName] ne $pin_name} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] eq "TopMetal1"} {
        lappend shapes [$inst getName] [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      }
    }
  }

  set rail {}
  foreach {owner box} $shapes {
    foreach {other other_box} $shapes {
      if {$other ne $owner && [touching $box $other_box]} {
        dict lappend rail $owner $box
        break
      }
    }
  }

  set wire [odb::dbSWire_create $net ROUTED]
  dict for {owner boxes} $rail {
    foreach box $boxes {
      odb::dbSBox_create $wire $tech_layer {*}$box STRIPE
    }
    if {[llength $boxes] != 2} {
      continue
    }
    lassign [lindex $boxes 0] ax0 ay0 ax1 ay1
    lassign [lindex $boxes 1] bx0 by0 bx1 by1
    if {($ax1 - $ax0 < $ay1 - $ay0) == ($bx1 - $bx0 < $by1 - $by0)} {
      continue
    }
    if {$ax1 - $ax0 > $ay1 - $ay0} {
      lassign [list $ax0 $ay0 $ax1 $ay1 $bx0 $by0 $bx1 $by1] bx0 by0 bx1 by1 ax0 ay0 ax1 ay1
    }
    odb::dbSBox_create $wire $tech_layer [expr {min($ax0, $bx0)}] $ay0 [expr {max($ax1, $bx1)}] $ay1 STRIPE
    odb::dbSBox_create $wire $tech_layer $bx0 [expr {min($ay0, $by0)}] $bx1 [expr {max($ay1, $by1)}] STRIPE
  }
  return $rail
}

# one rail at a time, fed only at its own supply pads
set failures {}
set report [open $prefix.rpt w]
puts $report [format "%-4s %9s %8s %8s  %s" net "drop mV" "drop %" "limit %" "worst pin"]
foreach {net_name pin_name pad_master volts} [list VDD vdd sg13g2_IOPadVdd $supply_volts VSS vss sg13g2_IOPadVss 0.0] {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    utl::error FLW 774 "No supply net $net_name."
  }
  set rail [add_pad_rail $net $pin_name]
  if {[dict size $rail] == 0} {
    utl::error FLW 775 "No pad ring rail on $net_name."
  }

  # sources at the middle of each supply pad's stretch of rail
  set sources {}
  dict for {owner boxes} $rail {
    if {[[[$block findInst $owner] getMaster] getName] ne $pad_master} {
      continue
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      lappend sources [format "%.3f, %.3f, %.3f, %s" [expr {($x0 + $x1) / 2.0 / $dbu}] \
        [expr {($y0 + $y1) / 2.0 / $dbu}] [expr {min($x1 - $x0, $y1 - $y0) / double($dbu)}] $volts]
      utl::info FLW 776 "$net_name source at $owner: [lindex $sources end]"
    }
  }
  if {[llength $sources] == 0} {
    utl::error FLW 777 "No $pad_master pads feed $net_name."
  }
  set source_file $prefix.$net_name.vsrc
  set channel [open $source_file w]
  puts $channel [join $sources \n]
  close $channel

  set_pdnsim_net_voltage -net $net_name -voltage $volts
  file delete -force $prefix.$net_name.faults
  analyze_power_grid -net $net_name -vsrc $source_file -voltage_file $prefix.$net_name.csv \
    -error_file $prefix.$net_name.faults
  if {[file exists $prefix.$net_name.faults] && [file size $prefix.$net_name.faults] > 0} {
    utl::error FLW 778 "$net_name grid has unconnected parts: see $prefix.$net_name.faults"
  }

  # worst pin, from the analyzer's voltage of every cell pin on the net
  set channel [open $prefix.$net_name.csv]
  gets $channel header
  if {![string match "Instance,Terminal,Layer,X*,Y*,Voltage" $header]} {
    utl::error FLW 779 "Unexpected voltage file header: $header"
  }
  set worst_drop -1.0
  set pins 0
  while {[gets $channel line] >= 0} {
    if {[llength [set fields [split $line ,]]] != 6 || ![string is double -strict [lindex $fields 5]]} {
      utl::error FLW 780 "Unparsed voltage line: $line"
    }
    lassign $fields inst_name terminal layer x y voltage
    set drop [expr {abs($voltage - $volts)}]
    incr pins
    if {$drop > $worst_drop} {
      set worst_drop $drop
      set worst_pin "$inst_name/$terminal at $x $y um ($layer)"
    }
  }
  close $channel
  if {$pins == 0} {
    utl::error FLW 781 "No pins in the $net_name voltage file."
  }
  set drop_pct [expr {100.0 * $worst_drop / $supply_volts}]
  set line [format "%-4s %9.2f %8.3f %8.3f  %s" $net_name [expr {$worst_drop * 1e3}] $drop_pct $limit_pct $worst_pin]
  puts $report $line
  utl::info FLW 782 "$net_name: worst drop [format %.2f [expr {$worst_drop * 1e3}]] mV, [format %.3f $drop_pct]% of $supply_volts V, at $worst_pin, [llength $sources] sources, $pins pins"
  if {$drop_pct > $limit_pct} {
    lappend failures "$net_name drops [format %.3f $drop_pct]%, above $limit_pct%"
  }
}
close $report

if {[llength $failures] > 0} {
  utl::error FLW 783 "IR drop over the limit: [join $failures {, }]"
}
