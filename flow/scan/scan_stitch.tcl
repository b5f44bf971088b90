set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set buffer_master [$db findMaster sg13g2_buf_1]
set lockup_master [$db findMaster sg13g2_dllrq_1]

set tie_high_master [$db findMaster sg13g2_tiehi]
set tie_masters {sg13g2_tiehi sg13g2_tielo}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc place_near {inst point} {
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}

proc pad_of_port {block port pin} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 761 "No port $port."
  }
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] findITerm $pin]
    }
  }
  utl::error FLW 761 "No pad on port $port."
}

# clock port of each flop, traced through buffers, inverters and clock gates to the pad
proc clock_port {net} {
  set inversions 0
  while {1} {
    set source [driver_of $net]
    if {$source eq "NULL"} {
      return ""
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_IOPadIn* $master]} {
      set port [[lindex [[[$inst findITerm pad] getNet] getBTerms] 0] getName]
      if {$inversions % 2} {
        utl::error FLW 764 "The clock from $port is inverted at [$net getName]."
      }
      return $port
    }
    if {[regexp {^sg13g2_(buf|inv)_} $master]} {
      set input [$inst findITerm A]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      set input [$inst findITerm CLK]
    } else {
      return ""
    }
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    }
    set net [$input getNet]
  }
}

proc hilbert_index {side x y} {
  set index 0
  for {set step [expr {$side / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# driver of a pin through buffers and inverters, with the count of inversions
proc source_of {iterm} {
  set inversions 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set source [driver_of $net]
    if {$source eq "NULL"} {
      break
    }
    set master [[[$source getInst] getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return [list $source $inversions]
    }
    if {[string match sg13g2_inv_* $master]} {
      incr inversions
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  return [list NULL $inversions]
}

# Scan enable: the AND of the test_mode pad and the TAP's scan mode register. Synthesis maps it
# to one of these gates, listed with the inversion at each input.
set scan_enable_forms {sg13g2_and2_ {A 0 B 0} sg13g2_nor2b_ {A 1 B_N 0} sg13g2_nor2_ {A 1 B 1}}
set test_mode_pad [[pad_of_port $block test_mode p2c] getInst]
set scan_en NULL
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach {prefix pins} $scan_enable_forms {
    if {![string match $prefix* $master]} {
      continue
    }
    set sources {}
    foreach {pin inverted} $pins {
      lassign [source_of [$inst findITerm $pin]] source inversions
      if {$source eq "NULL" || ($inversions + $inverted) % 2} {
        continue
      }
      set name [[$source getInst] getName]
      if {[$source getInst] eq $test_mode_pad} {
        lappend sources test_mode
      } elseif {[string match u_core.u_tap.scan_mode_active* $name]} {
        lappend sources scan_mode_active
      }
    }
    if {[lsort $sources] eq {scan_mode_active test_mode}} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getIoType] eq "OUTPUT"} {
          set scan_en [$iterm getNet]
        }
      }
    }
  }
}
if {$scan_en eq "NULL"} {
  utl::error FLW 762 "No AND of test_mode and the scan mode register drives a scan enable."
}

# chain ends: the scan input pads and the scan output buffers, which the flow's buffer removal
# may have taken out after synthesis, leaving a tie cell on the scan side of the lout_z mux
set tie_low_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in_net($chain) [[pad_of_port $block "lin_data\[$chain\]" p2c] getNet]
  set buffer [$block findInst u_core.u_scan_out_$chain]
  if {$buffer eq "NULL"} {
    set select [driver_of [[pad_of_port $block "lout_z\[$chain\]" c2p] getNet]]
    set tied NULL
    if {$select ne "NULL"} {
      foreach iterm [[$select getInst] getITerms] {
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne "NULL"} {
          set source [driver_of $net]
          if {$source ne "NULL" && [[[$source getInst] getMaster] getName] eq "sg13g2_tielo"} {
            set tied $iterm
          }
        }
      }
    }
    if {$tied eq "NULL"} {
      utl::error FLW 763 "No scan output buffer and no tied scan input on the lout_z\[$chain\] mux."
    }
    set tie_net [$tied getNet]
    lappend tie_low_nets $tie_net
    $tied disconnect
    set buffer [odb::dbInst_create $block $buffer_master u_core.u_scan_out_$chain]
    set out_net [odb::dbNet_create $block u_core.scan_out\[$chain\]]
    [$buffer findITerm X] connect $out_net
    $tied connect $out_net
    place_near $buffer [center_of [$tied getInst]]
  } else {
    set tie_net [[$buffer findITerm A] getNet]
    if {$tie_net ne "NULL"} {
      lappend tie_low_nets $tie_net
      [$buffer findITerm A] disconnect
    }
  }
  set scan_out_pin($chain) [$buffer findITerm A]
}

# scan flops and their clocks (the TAP keeps plain flops)
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set name [$inst getName]
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port eq ""} {
    utl::error FLW 764 "No clock port found for $name."
  }
  set clock($name) $port
  set first_stage($name) [regexp {[./]stage1(\\?\[[0-9]+\\?\])?(\$.*)?$} $name]
  set location($name) [center_of $inst]
  lappend flops $name
}
set flop_count [llength $flops]
set clock_ports [lsort -unique [lmap name $flops {set clock($name)}]]
utl::info FLW 765 "Scan stitch: $flop_count scan flops on [join $clock_ports {, }]."

# regions: equal runs of a Hilbert order over the core
set core [$block getCoreArea]
set grid 1024
set span [expr {max([$core dx], [$core dy]) / double($grid - 1)}]
set keyed {}
foreach name $flops {
  lassign $location($name) x y
  set gx [expr {int(($x - [$core xMin]) / $span)}]
  set gy [expr {int(($y - [$core yMin]) / $span)}]
  lappend keyed [list [hilbert_index $grid $gx $gy] $name]
}
set ordered [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
set position 0
foreach name $ordered {
  set region_of_flop($name) [expr {$position * $chain_count / $flop_count}]
  incr position
}

# a synchronizer's first stage joins the region of the stage that it feeds
foreach name $flops {
  if {!$first_stage($name)} {
    continue
  }
  foreach iterm [[[[$block findInst $name] findITerm Q] getNet] getITerms] {
    set load [[$iterm getInst] getName]
    if {[[$iterm getMTerm] getName] eq "D" && [info exists clock($load)]} {
      set region_of_flop($name) $region_of_flop($load)
      break
    }
  }
}
foreach name $ordered {
  lappend members($region_of_flop($name)) $name
}

# each chain takes the free region nearest its scan input
set pairs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set pad_point($chain) [center_of [[driver_of $scan_in_net($chain)] getInst]]
  for {set region 0} {$region < $chain_count} {incr region} {
    set nearest inf
    foreach name $members($region) {
      set nearest [expr {min($nearest, [distance $pad_point($chain) $location($name)])}]
    }
    lappend pairs [list $nearest $chain $region]
  }
}
array unset taken
foreach pair [lsort -real -index 0 $pairs] {
  lassign $pair nearest chain region
  if {[info exists region_of($chain)] || [info exists taken($region)]} {
    continue
  }
  set region_of($chain) $region
  set taken($region) 1
}

# Order within a chain by nearest neighbour from the scan input. A step to the other clock costs
# a lockup latch, so it is only taken where no flop of the same clock lies within the penalty.
set clock_change_penalty [expr {100 * [$block getDbUnitsPerMicron]}]

# The nearest-neighbour order is then shortened by 2-opt: a run of the chain is reversed wherever
# that shortens it, with the same cost for a step (distance, plus the penalty where the clock
# changes), from the scan input, which stays first, until no reversal gains. A nearest-neighbour
# order of the first placement came up to 1.31 times the length of one of the final placement,
# since the repairs move the flops; the shorter order keeps the final chains near such an order.
# The flow sources this script inside a procedure, so the procedures below reach its variables
# through the caller's frame.
proc chain_cost {start order} {
  upvar 1 location location clock clock clock_change_penalty clock_change_penalty
  set total 0
  set point $start
  set current ""
  foreach name $order {
    set total [expr {$total + [distance $point $location($name)]}]
    if {$current ne "" && $clock($name) ne $current} {
      set total [expr {$total + $clock_change_penalty}]
    }
    set point $location($name)
    set current $clock($name)
  }
  return $total
}

proc two_opt {start order} {
  upvar 1 location location clock clock clock_change_penalty clock_change_penalty block block
  set before [chain_cost $start $order]
  set xs [list [lindex $start 0]]
  set ys [list [lindex $start 1]]
  set clocks [list ""]
  foreach name $order {
    lappend xs [lindex $location($name) 0]
    lappend ys [lindex $location($name) 1]
    lappend clocks $clock($name)
  }
  set names [linsert $order 0 ""]
  set last [expr {[llength $names] - 1}]
  set improved 1
  set passes 0
  while {$improved && $passes < 100} {
    set improved 0
    incr passes
    for {set i 0} {$i < $last - 1} {incr i} {
      set ax [lindex $xs $i]; set ay [lindex $ys $i]; set ac [lindex $clocks $i]
      set k [expr {$i + 1}]
      set bx [lindex $xs $k]; set by [lindex $ys $k]; set bc [lindex $clocks $k]
      set ab [expr {abs($ax - $bx) + abs($ay - $by) + (($ac ne "" && $ac ne $bc) ? $clock_change_penalty : 0)}]
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        set cx [lindex $xs $j]; set cy [lindex $ys $j]; set cc [lindex $clocks $j]
        set ac_cost [expr {abs($ax - $cx) + abs($ay - $cy) + (($ac ne "" && $ac ne $cc) ? $clock_change_penalty : 0)}]
        if {$j < $last} {
          set l [expr {$j + 1}]
          set dx [lindex $xs $l]; set dy [lindex $ys $l]; set dc [lindex $clocks $l]
          set cd [expr {abs($cx - $dx) + abs($cy - $dy) + (($cc ne $dc) ? $clock_change_penalty : 0)}]
          set bd [expr {abs($bx - $dx) + abs($by - $dy) + (($bc ne $dc) ? $clock_change_penalty : 0)}]
          set gain [expr {$ab + $cd - $ac_cost - $bd}]
        } else {
          set gain [expr {$ab - $ac_cost}]
        }
        if {$gain > 0} {
          # reverse positions k..j
          set xs [concat [lrange $xs 0 $i] [lreverse [lrange $xs $k $j]] [lrange $xs [expr {$j + 1}] end]]
          set ys [concat [lrange $ys 0 $i] [lreverse [lrange $ys $k $j]] [lrange $ys [expr {$j + 1}] end]]
          set clocks [concat [lrange $clocks 0 $i] [lreverse [lrange $clocks $k $j]] [lrange $clocks [expr {$j + 1}] end]]
          set names [concat [lrange $names 0 $i] [lreverse [lrange $names $k $j]] [lrange $names [expr {$j + 1}] end]]
          set bx [lindex $xs $k]; set by [lindex $ys $k]; set bc [lindex $clocks $k]
          set ab [expr {abs($ax - $bx) + abs($ay - $by) + (($ac ne "" && $ac ne $bc) ? $clock_change_penalty : 0)}]
          set improved 1
        }
      }
    }
  }
  set order [lrange $names 1 end]
  set units [$block getDbUnitsPerMicron]
  utl::info FLW 768 [format "Scan stitch: 2-opt in %d passes, %.0f um to %.0f um with the clock penalty." \
    $passes [expr {$before / double($units)}] [expr {[chain_cost $start $order] / double($units)}]]
  return $order
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set left $members($region_of($chain))
  set point $pad_point($chain)
  set current ""
  set order {}
  while {[llength $left] > 0} {
    set best_cost inf
    set best_index 0
    set index 0
    foreach name $left {
      set cost [distance $point $location($name)]
      if {$current ne "" && $clock($name) ne $current} {
        set cost [expr {$cost + $clock_change_penalty}]
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best_index $index
      }
      incr index
    }
    set name [lindex $left $best_index]
    set left [lreplace $left $best_index $best_index]
    lappend order $name
    set point $location($name)
    set current $clock($name)
  }
  set order [two_opt $pad_point($chain) $order]

  # A synchronizer's first stage must feed its second stage alone, so none ends a chain or
  # stands before a lockup latch: each such flop moves in front of the nearest flop of its clock.
  set length [llength $order]
  set moves 0
  while {1} {
    set bad -1
    for {set position 0} {$position < $length} {incr position} {
      set name [lindex $order $position]
      set next [lindex $order [expr {$position + 1}]]
      if {$first_stage($name) && ($next eq "" || $clock($next) ne $clock($name))} {
        set bad $position
        break
      }
    }
    if {$bad < 0} {
      break
    }
    set target -1
    for {set offset 1} {$offset < $length && $target < 0} {incr offset} {
      foreach position [list [expr {$bad - $offset}] [expr {$bad + $offset}]] {
        set other [lindex $order $position]
        if {$position >= 0 && $other ne "" && $clock($other) eq $clock($name) && !$first_stage($other)} {
          set target $position
          break
        }
      }
    }
    if {$target < 0 || [incr moves] > $length} {
      utl::error FLW 766 "Chain $chain: no place for synchronizer stage $name away from the chain end or a lockup latch."
    }
    set order [lreplace $order $bad $bad]
    if {$target > $bad} {
      incr target -1
    }
    set order [linsert $order $target $name]
  }
  set chain_order($chain) $order
}

# stitch: scan data from the previous element, a lockup latch where the clock changes
set old_nets {}
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous_net $scan_in_net($chain)
  set previous ""
  set index 0
  foreach name $chain_order($chain) {
    set inst [$block findInst $name]
    set scan_data [$inst findITerm SCD]
    set scan_enable [$inst findITerm SCE]
    lappend old_nets [$scan_data getNet] [$scan_enable getNet]
    $scan_data disconnect
    $scan_enable disconnect
    $scan_enable connect $scan_en

    if {$previous ne "" && $clock($previous) ne $clock($name)} {
      set before [$block findInst $previous]
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$index]
      set tie [odb::dbInst_create $block $tie_high_master scan_lockup_${chain}_${index}_tie]
      set tie_net [odb::dbNet_create $block scan_lockup_${chain}_${index}_reset_n]
      set latch_net [odb::dbNet_create $block scan_lockup_${chain}_${index}_q]
      [$tie findITerm L_HI] connect $tie_net
      [$latch findITerm RESET_B] connect $tie_net
      [$latch findITerm GATE_N] connect [[$before findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm Q] connect $latch_net
      set midpoint [lmap a $location($previous) b $location($name) {expr {($a + $b) / 2}}]
      place_near $latch $midpoint
      place_near $tie $midpoint
      set previous_net $latch_net
      incr index
      incr lockups
    }
    $scan_data connect $previous_net
    set previous_net [[$inst findITerm Q] getNet]
    set previous $name
  }
  $scan_out_pin($chain) connect $previous_net
  [$scan_out_pin($chain) getInst] setDoNotTouch 1
}

# tie cells left without loads
foreach net [lsort -unique [concat $old_nets $tie_low_nets]] {
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set source [driver_of $net]
  if {[llength [$net getITerms]] == 1 && $source ne "NULL"
      && [[[$source getInst] getMaster] getName] in $tie_masters} {
    odb::dbInst_destroy [$source getInst]
    odb::dbNet_destroy $net
  }
}

# supplies of the new cells
global_connect

set lengths [lmap chain [lsort -integer [array names chain_order]] {llength $chain_order($chain)}]
utl::info FLW 767 "Scan stitch: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches."
