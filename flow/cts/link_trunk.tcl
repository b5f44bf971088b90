# The top of the clk_link tree, built before the tree builder runs (specification, Two-lane part,
# Link clock tree). The lin_clk pad drives one buffer at the core's edge, and from there:
# - a trunk of buffers at most LINK_TRUNK_SPACING um apart to the transmitter's root, at the middle of
#   the transmitter's registers and the lout_clk pad's pin, which drives those registers and the pad;
# - a chain of as many buffers to the receiver's root, at the middle of the receiver's registers and
#   the input FIFO's write clock, so that both roots come about equally late.
# The groups are found by query (flow/cts/link_groups.tcl). The trunk's cells and nets are kept as
# built (set_dont_touch), so the tree builder builds only below the two roots.
# flow/cts/link_match.tcl evens out the two roots after the trees are built. LINK_TRUNK and the
# cells, spacing and early FIFO clock come from flow/parts.mk.
if {![info exists ::env(LINK_TRUNK)] || $::env(LINK_TRUNK) ne "1"} {
  return
}

namespace eval link_trunk {
  variable block [ord::get_db_block]
  variable dbu [$block getDbUnitsPerMicron]
  variable core [$block getCoreArea]
  variable obstacles {}

  proc um {value} {
    variable dbu
    return [expr {round($value * $dbu)}]
  }

  proc center {iterm} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    if {[[$inst getMaster] getType] eq "BLOCK" || [string match PAD* [[$inst getMaster] getType]]} {
      # a macro or pad: the pin's own shape
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        return [list $x $y]
      }
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc middle {points} {
    set sx 0
    set sy 0
    foreach point $points {
      set sx [expr {$sx + [lindex $point 0]}]
      set sy [expr {$sy + [lindex $point 1]}]
    }
    set count [llength $points]
    return [list [expr {round(double($sx) / $count)}] [expr {round(double($sy) / $count)}]]
  }

  # a point moved into the core, 10 um inside its edge
  proc into_core {point} {
    variable core
    set margin [um 10.0]
    lassign $point x y
    set x [expr {min(max($x, [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max($y, [$core yMin] + $margin), [$core yMax] - $margin)}]
    return [list $x $y]
  }

  # macros with their halo, and hard placement blockages (the keep-out)
  proc collect_obstacles {} {
    variable block
    variable obstacles
    set halo [um 12.0]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        lappend obstacles [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
      }
    }
    foreach blockage [$block getBlockages] {
      if {![$blockage isSoft]} {
        set box [$blockage getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  proc blocked {point} {
    variable obstacles
    lassign $point x y
    foreach box $obstacles {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        return $box
      }
    }
    return {}
  }

  # the nearest point inside the core and outside every obstacle, searched on 5 um diamonds
  proc free_point {point} {
    set point [into_core $point]
    lassign $point x y
    set step [um 5.0]
    for {set ring 0} {$ring <= 160} {incr ring} {
      set distance [expr {$ring * $step}]
      for {set dx [expr {-$distance}]} {$dx <= $distance} {incr dx $step} {
        set rest [expr {$distance - abs($dx)}]
        foreach dy [lsort -unique [list $rest [expr {-$rest}]]] {
          set candidate [into_core [list [expr {$x + $dx}] [expr {$y + $dy}]]]
          if {[blocked $candidate] eq ""} {
            return $candidate
          }
        }
      }
    }
    utl::error FLW 781 "No free place within 800 um of [expr {$x / 1000.0}] [expr {$y / 1000.0}] um for the link trunk."
  }

  # count evenly spaced points on an L-shaped way from a to b, first along the axis given
  proc points_on_way {a b count first} {
    lassign $a ax ay
    lassign $b bx by
    set corner [expr {$first eq "x" ? [list $bx $ay] : [list $ax $by]}]
    set leg1 [expr {abs([lindex $corner 0] - $ax) + abs([lindex $corner 1] - $ay)}]
    set length [expr {$leg1 + abs($bx - [lindex $corner 0]) + abs($by - [lindex $corner 1])}]
    set points {}
    for {set index 1} {$index <= $count} {incr index} {
      set along [expr {double($length) * $index / ($count + 1)}]
      if {$along <= $leg1} {
        set share [expr {$leg1 > 0 ? $along / $leg1 : 0.0}]
        set x [expr {round($ax + ([lindex $corner 0] - $ax) * $share)}]
        set y [expr {round($ay + ([lindex $corner 1] - $ay) * $share)}]
      } else {
        set leg2 [expr {$length - $leg1}]
        set share [expr {($along - $leg1) / $leg2}]
        set x [expr {round([lindex $corner 0] + ($bx - [lindex $corner 0]) * $share)}]
        set y [expr {round([lindex $corner 1] + ($by - [lindex $corner 1]) * $share)}]
      }
      lappend points [list $x $y]
    }
    return $points
  }

  # the way whose points need the least moving out of the macros
  proc trunk_points {a b count} {
    set best {}
    foreach first {x y} {
      set moved 0
      set points {}
      foreach point [points_on_way $a $b $count $first] {
        set free [free_point $point]
        set moved [expr {$moved + abs([lindex $free 0] - [lindex $point 0]) + abs([lindex $free 1] - [lindex $point 1])}]
        lappend points $free
      }
      if {$best eq "" || $moved < [lindex $best 0]} {
        set best [list $moved $points]
      }
    }
    return [lindex $best 1]
  }

  proc add_buffer {master name point} {
    variable block
    set inst [odb::dbInst_create $block $master $name]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    lassign $point x y
    $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $inst setPlacementStatus PLACED
    return $inst
  }

  proc new_net {name} {
    variable block
    return [odb::dbNet_create $block $name]
  }
}

set link_block [ord::get_db_block]
set link_db [ord::get_db]
set trunk_master [$link_db findMaster $::env(LINK_TRUNK_CELL)]
set chain_master [$link_db findMaster $::env(LINK_CHAIN_CELL)]
if {$trunk_master eq "NULL" || $chain_master eq "NULL"} {
  utl::error FLW 783 "No cell $::env(LINK_TRUNK_CELL) or $::env(LINK_CHAIN_CELL) for the link trunk."
}

# the pads and the clock's net
proc link_pad_of {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 784 "No port $port."
  }
  foreach iterm [[$bterm getNet] getITerms] {
    # the I/O cell, not the bond pad on the same net
    if {[string match PAD* [[[$iterm getInst] getMaster] getType]] && [[$iterm getMTerm] getName] eq "pad"
        && [llength [[$iterm getInst] getITerms]] > 1 && ![string match IO_BOND_* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 785 "No pad on port $port."
}
set lin_pad [link_pad_of $link_block lin_clk]
set lout_pad [link_pad_of $link_block lout_clk]
set source_net NULL
foreach iterm [$lin_pad getITerms] {
  # the core side: the pad pin is an inout on the port's net
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]] == 0} {
    set source_net [$iterm getNet]
  }
}
if {$source_net eq "NULL"} {
  utl::error FLW 786 "The lin_clk pad drives no net."
}

# the sinks by group
source [file join [file dirname [info script]] link_groups.tcl]
set tx_sinks {}
set rx_sinks {}
foreach iterm [$source_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[link_groups::group_of [$iterm getInst]] eq "transmitter"} {
    lappend tx_sinks $iterm
  } else {
    lappend rx_sinks $iterm
  }
}
if {[llength $tx_sinks] < 2 || [llength $rx_sinks] < 2} {
  utl::error FLW 787 "clk_link has [llength $tx_sinks] transmitter sinks and [llength $rx_sinks] receiver sinks."
}
set tx_middle [link_trunk::middle [lmap iterm $tx_sinks {link_trunk::into_core [link_trunk::center $iterm]}]]
set rx_middle [link_trunk::middle [lmap iterm $rx_sinks {link_trunk::center $iterm}]]

# the input FIFO's write clock is asked early, which the builder builds as skew (-latency_as_skew)
set fifo_clocks {}
foreach iterm $rx_sinks {
  if {[[[$iterm getInst] getMaster] getType] eq "BLOCK"} {
    lappend fifo_clocks [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
if {[llength $fifo_clocks] != 1} {
  utl::error FLW 790 "Expected the input FIFO's write clock alone among the memory pins of clk_link, found [llength $fifo_clocks]."
}
set_clock_latency -$::env(LINK_FIFO_EARLY) $fifo_clocks

# places: the first buffer where the pad's pin meets the core, the roots at their groups' middles
link_trunk::collect_obstacles
set start [link_trunk::free_point [link_trunk::into_core [link_trunk::center \
  [lindex [lmap iterm [$lin_pad getITerms] {expr {[$iterm getNet] eq $source_net ? $iterm : [continue]}}] 0]]]]
set tx_root_point [link_trunk::free_point $tx_middle]
set rx_root_point [link_trunk::free_point $rx_middle]
set spacing [link_trunk::um $::env(LINK_TRUNK_SPACING)]
set length [expr {abs([lindex $tx_root_point 0] - [lindex $start 0]) + abs([lindex $tx_root_point 1] - [lindex $start 1])}]
set trunk_count [expr {max(0, int(ceil(double($length) / $spacing)) - 1)}]
set trunk_points [link_trunk::trunk_points $start $tx_root_point $trunk_count]
set chain_points [link_trunk::points_on_way $start $rx_root_point $trunk_count x]
set chain_points [lmap point $chain_points {link_trunk::free_point $point}]

# cells and nets; a net is named after the cell that drives it with _x, since a netlist may not
# give a cell and a net the same name
proc link_chain {master prefix from_net points} {
  set cells {}
  set nets {}
  set index 0
  foreach point $points {
    incr index
    set inst [link_trunk::add_buffer $master ${prefix}_$index $point]
    [$inst findITerm A] connect $from_net
    set from_net [link_trunk::new_net ${prefix}_${index}_x]
    [$inst findITerm X] connect $from_net
    lappend cells $inst
    lappend nets $from_net
  }
  return [list $from_net $cells $nets]
}

set first [link_trunk::add_buffer $trunk_master clk_link_trunk_0 $start]
set split_net [link_trunk::new_net clk_link_trunk_0_x]
[$first findITerm X] connect $split_net
lassign [link_chain $trunk_master clk_link_trunk $split_net $trunk_points] tx_from tx_cells tx_nets
lassign [link_chain $chain_master clk_link_chain $split_net $chain_points] rx_from rx_cells rx_nets
set tx_root [link_trunk::add_buffer $trunk_master clk_link_tx_root $tx_root_point]
set rx_root [link_trunk::add_buffer $trunk_master clk_link_rx_root $rx_root_point]
[$tx_root findITerm A] connect $tx_from
[$rx_root findITerm A] connect $rx_from
set tx_net [link_trunk::new_net clk_link_tx]
set rx_net [link_trunk::new_net clk_link_rx]
[$tx_root findITerm X] connect $tx_net
[$rx_root findITerm X] connect $rx_net
foreach iterm $tx_sinks {
  $iterm disconnect
  $iterm connect $tx_net
}
foreach iterm $rx_sinks {
  $iterm disconnect
  $iterm connect $rx_net
}
[$first findITerm A] connect $source_net
foreach iterm [$source_net getITerms] {
  if {![$iterm isOutputSignal] && [$iterm getInst] ne $first} {
    utl::error FLW 788 "[$iterm getName] is left on the lin_clk pad's net."
  }
}
global_connect

# the trunk stays as built; the tree builder works below the roots
set kept_cells [concat [list $first $tx_root $rx_root] $tx_cells $rx_cells]
set kept_nets [concat [list $source_net $split_net] $tx_nets $rx_nets]
set_dont_touch [lmap inst $kept_cells {get_cells [$inst getName]}]
set_dont_touch [lmap net $kept_nets {get_nets [$net getName]}]
set ::env(LINK_TRUNK_ROOT_NETS) [list [$tx_net getName] [$rx_net getName]]

set format_point {apply {{point} {format "(%.1f, %.1f)" [expr {[lindex $point 0] / 1000.0}] [expr {[lindex $point 1] / 1000.0}]}}}
utl::info FLW 789 [format "Link trunk: %d buffers from %s to the transmitter's root at %s over %.0f um, %d sinks\
there; %d chain buffers to the receiver's root at %s, %d sinks there." \
  [expr {[llength $tx_cells] + 1}] [{*}$format_point $start] [{*}$format_point $tx_root_point] \
  [expr {$length / 1000.0}] [llength $tx_sinks] [expr {[llength $rx_cells] + 1}] [{*}$format_point $rx_root_point] \
  [llength $rx_sinks]]
