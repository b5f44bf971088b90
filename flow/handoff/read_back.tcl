set view $::env(HANDOFF_VIEW)
set view_file $::env(VIEW_FILE)
set kit $::env(KIT_DIR)

proc fact {args} {
  puts "FACT [join $args { }]"
}

proc physical_only {master} {
  regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP.*|PAD_SPACER|COVER.*)$} [$master getType]
}

# the kit's cell, pad and memory views, and the platform's bond pad, which the kit does not have
proc read_kit_views {} {
  global kit
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
  read_lef $::env(BOND_PAD_LEF)
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
  foreach sram $::env(SRAMS) {
    read_lef $kit/sg13g2_sram/lef/$sram.lef
    read_liberty $kit/sg13g2_sram/lib/${sram}_typ_1p20V_25C.lib
  }
}

# the physical-only masters in use, the only ones whose missing Liberty is accepted
proc link_netlist {netlist} {
  read_kit_views
  read_verilog $netlist
  link_design $::env(DESIGN)
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[physical_only [$inst getMaster]]} {
      dict set masters [[$inst getMaster] getName] 1
    }
  }
  fact physical_masters {*}[lsort [dict keys $masters]]
}

proc port_names {} {
  lsort [lmap port [concat [all_inputs] [all_outputs]] {get_full_name $port}]
}

proc read_lef_view {} {
  global kit view_file
  read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $kit/sg13g2_io/lef/sg13g2_io.lef
  read_lef $::env(BOND_PAD_LEF)
  read_lef $view_file
  set db [ord::get_db]
  set tech [$db getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set master [$db findMaster $::env(DESIGN)]
  if {$master eq "NULL"} {
    error "no macro $::env(DESIGN)"
  }
  if {[$master getType] ne "BLOCK"} {
    error "$::env(DESIGN) is of class [$master getType], not BLOCK"
  }
  fact size [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]

  # pins must be bond pads on the top metal
  set bond_pad [$db findMaster bondpad_70x70]
  set top_layer ""
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      set top_layer [$layer getName]
    }
  }
  set faults {}
  set signal_pins {}
  set supply_pins {}
  set pin_boxes {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supply_pins $name
    } else {
      lappend signal_pins $name
    }
    set boxes 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        incr boxes
        set layer [[$box getTechLayer] getName]
        if {$layer ne $top_layer} {
          lappend faults "$name on $layer"
        }
        if {[$box getDX] != [$bond_pad getWidth] || [$box getDY] != [$bond_pad getHeight]} {
          set size [lmap side [list [$box getDX] [$box getDY]] {expr {double($side) / $dbu}}]
          lappend faults "$name is [join $size { x }] um"
        }
        dict lappend pin_boxes $layer [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {$boxes == 0} {
      lappend faults "$name has no shape"
    }
  }
  fact pins {*}[lsort $signal_pins]
  fact supply_pins {*}[lsort $supply_pins]

  # obstructions on every routing layer, none over a pin
  set obstructed {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict incr obstructed $layer
    if {![dict exists $pin_boxes $layer]} {
      continue
    }
    foreach pin [dict get $pin_boxes $layer] {
      lassign $pin name x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        lappend faults "obstruction on $layer over $name"
      }
    }
  }
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && ![dict exists $obstructed [$layer getName]]} {
      lappend faults "no obstruction on [$layer getName]"
    }
  }
  fact obstructions {*}$obstructed
  if {[llength $faults] > 0} {
    error "[llength $faults] faults: [join [lrange $faults 0 9] {; }]"
  }
}

proc read_liberty_view {} {
  global view_file
  read_liberty $view_file
  set cells [get_lib_cells */$::env(DESIGN)]
  if {[llength $cells] != 1} {
    error "[llength $cells] cells named $::env(DESIGN)"
  }
  set names {}
  foreach pin [get_lib_pins */$::env(DESIGN)/*] {
    lappend names [get_name $pin]
  }
  # a bus is listed beside its bits
  set bits {}
  foreach name $names {
    if {[lsearch -glob $names "$name\\\[*"] < 0} {
      lappend bits $name
    }
  }
  fact pins {*}[lsort $bits]
  set arcs [llength [[lindex $cells 0] timing_arc_sets]]
  if {$arcs == 0} {
    error "$::env(DESIGN) has no timing arcs"
  }
  fact arcs $arcs
}

proc read_netlist_view {} {
  global view_file
  link_netlist $view_file
  set total 0
  set physical 0
  set logic_masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    incr total
    set master [$inst getMaster]
    if {[physical_only $master]} {
      incr physical
    } else {
      dict set logic_masters [$master getName] 1
    }
  }
  set without_liberty {}
  foreach name [dict keys $logic_masters] {
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
      lappend without_liberty $name
    }
  }
  if {[llength $without_liberty] > 0} {
    error "no Liberty for [join $without_liberty {, }]"
  }
  fact ports {*}[port_names]
  fact instances $total
  fact physical_instances $physical
}

proc clock_facts {} {
  foreach clock [all_clocks] {
    set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
    fact clock [get_name $clock] [get_property $clock period] {*}[lsort $sources]
  }
}

proc read_sdc_view {} {
  global view_file
  link_netlist $::env(NETLIST)
  read_sdc $view_file
  clock_facts
}

proc read_spef_view {} {
  global view_file
  link_netlist $::env(NETLIST)
  read_spef $view_file

  # drivers without parasitics are accepted only on nets that reach nothing
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n((?: \S+\n)*)} $text -> count listed]} {
    error "unparsed annotation report: [string range $text 0 200]"
  }
  set names [lmap line [split [string trim $listed] \n] {string trim $line}]
  if {[llength $names] != $count && $count > 0} {
    error "$count unannotated drivers reported, [llength $names] listed"
  }
  set loaded {}
  foreach name $names {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "unannotated driver $name not in the netlist"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      continue
    }
    if {[llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] > 0} {
    error "[llength $loaded] driven nets without parasitics: [join [lrange $loaded 0 4] {, }]"
  }
  fact unannotated_drivers $count
  sta::redirect_string_begin
  report_net -digits 6 $::env(PROBE_NET)
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance:\s*([0-9.]+(?:[eE][-+]?[0-9]+)?)} $text -> wire]} {
    error "unparsed net report: $text"
  }
  fact wire_capacitance $::env(PROBE_NET) $wire
}

if {[catch {
  if {![file readable $view_file]} {
    error "cannot read $view_file"
  }
  read_${view}_view
} message]} {
  puts "READBACK FAILED $view: $message"
  exit 1
}
puts "READBACK DONE $view"
