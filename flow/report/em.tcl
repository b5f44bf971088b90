# The cell powers and the pad ring rails are those of the IR drop analysis, which is sourced so that
# both see the same grid. It writes its own reports and checks its own limit on the way.
source [file join [file dirname [info script]] ir_drop.tcl]

set em_prefix $::env(REPORTS_DIR)/$::env(STAGE_NAME)_em_$load

# current limits from the technology LEF, mA per um of width or per cut
set channel [open $::env(TECH_LEF)]
set limits {}
set layer_name ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer_name $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer_name} {
    set layer_name ""
  } elseif {$layer_name ne "" && [regexp {^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;} $line -> value]} {
    dict set limits $layer_name $value
  }
}
close $channel
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2 Via1 Via2 Via3 Via4 TopVia1 TopVia2} {
  if {![dict exists $limits $name]} {
    utl::error FLW 811 "No DCCURRENTDENSITY for $name in $::env(TECH_LEF)."
  }
}
set cut_layers {Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5 TopVia1 TopMetal1 TopVia2 TopMetal2}

proc inside {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1}
}

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc touch {a b} {
  expr {[lindex $a 0] <= [lindex $b 2] && [lindex $b 0] <= [lindex $a 2]
        && [lindex $a 1] <= [lindex $b 3] && [lindex $b 1] <= [lindex $a 3]}
}

proc overlap {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
        && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# Metal of a net by layer, binned for lookup: its special wires with the metal of their vias, the
# rails that the IR analysis added, and the supply pins of pads, bond pads and memories, which the
# analyzer meshes as well.
set bin [expr {20 * $dbu}]
proc net_shapes {net} {
  global bin
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend shapes [[$box getTechLayer] getName] [corners $box]
        continue
      }
      foreach shape [$box getViaBoxes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          lappend shapes [$layer getName] [corners $shape]
        }
      }
    }
  }
  foreach iterm [$net getITerms] {
    if {[string match CORE* [[[$iterm getInst] getMaster] getType]]} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getType] eq "ROUTING"} {
        lappend shapes [$layer getName] [corners $rect]
      }
    }
  }
  set bins {}
  foreach {layer box} $shapes {
    lassign $box x0 y0 x1 y1
    for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
      for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
        dict lappend bins $layer,$bx,$by $box
      }
    }
  }
  return [list $shapes $bins]
}

# Width of the metal at a point, across the direction of the piece: the widest shape there, since
# shapes overlap or abut. A slanted piece of a meshed wide shape takes the shape's narrower side.
proc width_at {bins layer x y direction} {
  global bin
  set key $layer,[expr {$x / $bin}],[expr {$y / $bin}]
  if {![dict exists $bins $key]} {
    return 0
  }
  set width 0
  foreach box [dict get $bins $key] {
    if {![inside $x $y $box]} {
      continue
    }
    lassign $box x0 y0 x1 y1
    switch $direction {
      horizontal { set across [expr {$y1 - $y0}] }
      vertical { set across [expr {$x1 - $x0}] }
      default { set across [expr {min($x1 - $x0, $y1 - $y0)}] }
    }
    set width [expr {max($width, $across)}]
  }
  return $width
}

# The kit rates no supply pad, so a pad is held to its supply pin at the bond pad edge on TopMetal2.
set pad_limits {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set pin [expr {[$master getName] eq "sg13g2_IOPadVdd" ? "vdd" : "vss"}]
  set edge 0
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq "TopMetal2" && [$box yMin] == 0} {
        set edge [expr {max($edge, [$box xMax] - [$box xMin])}]
      }
    }
  }
  if {$edge == 0} {
    utl::error FLW 812 "No TopMetal2 $pin pin at the bond pad edge of [$master getName]."
  }
  dict set pad_limits [$inst getName] [expr {$edge / double($dbu) * [dict get $limits TopMetal2]}]
}

set failures {}
set rows {}
set feeds {}
foreach {net_name volts} [list VDD $supply_volts VSS 0.0] {
  set net [$block findNet $net_name]
  set em_file $em_prefix.$net_name.csv
  file delete -force $em_file

  # The analyzer ties a source of a file to the net's top layer, which the VSS pads on the south and
  # north sides lack, so those would feed the core ring directly. The net is fed at its ports, the
  # supply pads' bond pads, instead. A pad's current is what leaves its cell and bond pad.
  set master [expr {$net_name eq "VDD" ? "sg13g2_IOPadVdd" : "sg13g2_IOPadVss"}]
  set pads {}
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      foreach box [$pin getBoxes] {
        set bond [corners $box]
        set owner ""
        foreach inst [$block getInsts] {
          set cell [corners [$inst getBBox]]
          if {[[$inst getMaster] getName] eq $master && [touch $bond $cell]} {
            set owner [$inst getName]
            break
          }
        }
        if {$owner eq ""} {
          utl::error FLW 814 "$net_name port at $bond is the bond pad of no $master."
        }
        dict set pads $owner [list [expr {min([lindex $bond 0], [lindex $cell 0])}] \
          [expr {min([lindex $bond 1], [lindex $cell 1])}] [expr {max([lindex $bond 2], [lindex $cell 2])}] \
          [expr {max([lindex $bond 3], [lindex $cell 3])}]]
        dict set pad_current $net_name $owner 0.0
      }
    }
  }
  if {[dict size $pads] != 5} {
    utl::error FLW 825 "$net_name is fed at [dict size $pads] supply pads, not 5."
  }
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -enable_em -em_outfile $em_file
  if {![file exists $em_file]} {
    utl::error FLW 813 "The analyzer wrote no currents for $net_name."
  }
  lassign [net_shapes $net] shapes bins

  # straps and joins from pad cells to the ring, measured across their middle
  set connections {}
  foreach inst [$block getInsts] {
    if {![string match PAD* [[$inst getMaster] getType]]} {
      continue
    }
    set cell [corners [$inst getBBox]]
    set along_y [expr {[lindex $cell 3] - [lindex $cell 1] > [lindex $cell 2] - [lindex $cell 0]}]
    foreach {layer box} $shapes {
      if {$layer ni {TopMetal1 TopMetal2} || ![overlap $box $cell]} {
        continue
      }
      lassign $box x0 y0 x1 y1
      if {$x0 >= [lindex $cell 0] && $x1 <= [lindex $cell 2] && $y0 >= [lindex $cell 1] && $y1 <= [lindex $cell 3]} {
        continue
      }
      set middle [expr {$along_y ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
      set width [expr {$along_y ? $x1 - $x0 : $y1 - $y0}]
      lappend connections [list [$inst getName] $layer $box $along_y $middle $width]
      dict set connection_current [llength $connections] 0.0
    }
  }

  # every piece of the grid against its limit
  set channel [open $em_file]
  gets $channel header
  set columns "Node0 Layer,Node0 X location,Node0 Y location,Node1 Layer,Node1 X location,Node1 Y location,Current"
  if {$header ne $columns} {
    utl::error FLW 815 "Unexpected current file header: $header"
  }
  set pieces 0
  set worst {}
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 7 || ![string is double -strict [lindex $fields 6]]} {
      utl::error FLW 816 "Unparsed current line: $line"
    }
    lassign $fields layer0 x0 y0 layer1 x1 y1 amperes
    set x0 [expr {round($x0 * $dbu)}]
    set y0 [expr {round($y0 * $dbu)}]
    set x1 [expr {round($x1 * $dbu)}]
    set y1 [expr {round($y1 * $dbu)}]
    set milliamperes [expr {abs($amperes) * 1e3}]
    incr pieces

    if {$layer0 eq $layer1} {
      set direction [expr {$y0 == $y1 ? "horizontal" : $x0 == $x1 ? "vertical" : "slanted"}]
      set width [expr {min([width_at $bins $layer0 $x0 $y0 $direction], [width_at $bins $layer0 $x1 $y1 $direction])}]
      if {$width == 0} {
        utl::error FLW 818 "No $net_name shape holds the wire piece $line"
      }
      set kind "$layer0 wire"
      set limit [expr {[dict get $limits $layer0] * $width / double($dbu)}]
      set place [format "%.2f um wide at (%.2f, %.2f)" [expr {$width / double($dbu)}] \
        [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
    } else {
      # The analyzer does not say how many cuts a via piece stands for, so it is taken as one cut.
      set below [lsearch $cut_layers $layer0]
      set above [lsearch $cut_layers $layer1]
      if {$below < 0 || $above < 0 || abs($above - $below) != 2} {
        utl::error FLW 819 "Via piece between unknown or distant layers: $line"
      }
      set cut [lindex $cut_layers [expr {($below + $above) / 2}]]
      set kind "$cut cut"
      set limit [dict get $limits $cut]
      set place [format "at (%.2f, %.2f)" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
    }
    set ratio [expr {$milliamperes / $limit}]
    if {![dict exists $worst $kind] || $ratio > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $ratio $milliamperes $limit $place]
    }

    # pads and straps
    dict for {owner box} $pads {
      if {[inside $x0 $y0 $box] != [inside $x1 $y1 $box]} {
        dict set pad_current $net_name $owner [expr {[dict get $pad_current $net_name $owner] + $milliamperes}]
      }
    }
    if {$layer0 eq $layer1} {
      set index 0
      foreach connection $connections {
        incr index
        lassign $connection owner layer box along_y middle
        if {$layer ne $layer0 || ![inside $x0 $y0 $box] || ![inside $x1 $y1 $box]} {
          continue
        }
        set low [expr {$along_y ? min($y0, $y1) : min($x0, $x1)}]
        set high [expr {$along_y ? max($y0, $y1) : max($x0, $x1)}]
        if {$low < $middle && $middle <= $high} {
          dict set connection_current $index [expr {[dict get $connection_current $index] + $milliamperes}]
        }
      }
    }
  }
  close $channel
  if {$pieces == 0} {
    utl::error FLW 820 "No pieces in the $net_name current file."
  }

  # the pads must carry the whole load, or the pads' currents were not read as intended
  set load [expr {$target_watts / $supply_volts * 1e3}]
  set fed 0.0
  dict for {owner milliamperes} [dict get $pad_current $net_name] {
    set fed [expr {$fed + $milliamperes}]
    set limit [dict get $pad_limits $owner]
    lappend rows [list $net_name "pad $owner" $milliamperes $limit "supply pin at the bond pad"]
  }
  if {abs($fed - $load) > 0.02 * $load} {
    utl::error FLW 821 [format "%s pads feed %.2f mA, the load draws %.2f mA." $net_name $fed $load]
  }
  lappend feeds [format "%s: %d pieces, pads feed %.2f mA, the load draws %.2f mA" $net_name $pieces $fed $load]
  utl::info FLW 822 [lindex $feeds end]

  # the supply pads' own straps, and the worst of the grid's joins to the other pad cells
  set index 0
  set other {}
  foreach connection $connections {
    incr index
    lassign $connection owner layer box along_y middle width
    set milliamperes [dict get $connection_current $index]
    set limit [expr {[dict get $limits $layer] * $width / double($dbu)}]
    set where [format "%.2f um wide" [expr {$width / double($dbu)}]]
    if {[dict exists $pads $owner]} {
      if {$milliamperes == 0.0} {
        utl::error FLW 826 "No current measured across the $layer strap at $owner."
      }
      lappend rows [list $net_name "$layer strap at $owner" $milliamperes $limit $where]
    } elseif {$other eq "" || $milliamperes / $limit > [lindex $other 2] / [lindex $other 3]} {
      set other [list $net_name "worst $layer join at $owner" $milliamperes $limit $where]
    }
  }
  if {$other ne ""} {
    lappend rows $other
  }
  dict for {kind figures} $worst {
    lassign $figures ratio milliamperes limit place
    lappend rows [list $net_name "worst $kind" $milliamperes $limit $place]
  }
}

set report [open $em_prefix.rpt w]
puts $report [format "power %.2f mW at %.2f V on each rail" [expr {$target_watts * 1e3}] $supply_volts]
puts $report [join $feeds \n]
puts $report ""
puts $report [format "%-4s %-38s %10s %10s %7s  %s" net item "mA" "limit mA" "share" where]
foreach row $rows {
  lassign $row net_name item milliamperes limit where
  set share [expr {$milliamperes / $limit}]
  puts $report [format "%-4s %-38s %10.4f %10.3f %6.1f%%  %s" $net_name $item $milliamperes $limit \
    [expr {100.0 * $share}] $where]
  if {$share > 1.0} {
    lappend failures [format "%s %s %.3f mA over %.3f mA" $net_name $item $milliamperes $limit]
  }
}
close $report
utl::info FLW 823 "Currents against their limits in $em_prefix.rpt"

if {[llength $failures] > 0} {
  utl::error FLW 824 "Current over the limit: [join $failures {, }]"
}
