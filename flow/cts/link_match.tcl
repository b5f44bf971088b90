# After the trees are built below the two roots of clk_link (flow/cts/link_trunk.tcl), the mean
# insertion delays of the transmitter's and the receiver's registers are compared at the slow
# corner on placement parasitics. Where they differ by more than LINK_MATCH_TOLERANCE ns, buffers of
# the chain cell are added to or taken from the receiver's chain, one chain stage's delay at a
# time, and the figures are measured again; the receiver may be aimed LINK_MATCH_RX_EARLY ns before
# the transmitter. Sourced by flow/cts/repair.tcl, before repair.
if {![info exists ::env(LINK_TRUNK)] || $::env(LINK_TRUNK) ne "1"} {
  return
}
source [file join [file dirname [info script]] link_groups.tcl]

namespace eval link_match {
  proc means {} {
    set block [ord::get_db_block]
    set sums [dict create transmitter 0.0 receiver 0.0]
    set counts [dict create transmitter 0 receiver 0]
    foreach pin [all_registers -clock [get_clocks clk_link] -clock_pins] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {[[$inst getMaster] getType] eq "BLOCK"} {
        continue
      }
      set value [get_property $pin arrival_max_rise]
      if {![string is double -strict $value] || abs($value) > 1e6} {
        utl::error FLW 792 "No arrival of clk_link at [get_full_name $pin]."
      }
      set group [link_groups::group_of $inst]
      dict set sums $group [expr {[dict get $sums $group] + $value}]
      dict incr counts $group
    }
    foreach group {transmitter receiver} {
      if {[dict get $counts $group] == 0} {
        utl::error FLW 793 "No $group registers on clk_link."
      }
    }
    return [list [expr {[dict get $sums transmitter] / [dict get $counts transmitter]}] \
      [expr {[dict get $sums receiver] / [dict get $counts receiver]}]]
  }

  proc chain {} {
    set block [ord::get_db_block]
    set cells {}
    for {set index 1} {[set inst [$block findInst clk_link_chain_$index]] ne "NULL"} {incr index} {
      lappend cells $inst
    }
    return $cells
  }

  proc stage_delay {inst} {
    set name [$inst getName]
    return [expr {[get_property [get_pins $name/X] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
  }
}

set match_block [ord::get_db_block]
set chain_master [[ord::get_db] findMaster $::env(LINK_CHAIN_CELL)]
set tolerance $::env(LINK_MATCH_TOLERANCE)
# The receiver is matched LINK_MATCH_RX_EARLY ns before the transmitter (flow/parts.mk), where the
# routed layout is known to put the transmitter earlier against the receiver than placement
# parasitics foretell.
set rx_early [expr {[info exists ::env(LINK_MATCH_RX_EARLY)] && $::env(LINK_MATCH_RX_EARLY) ne "" ?
  $::env(LINK_MATCH_RX_EARLY) : 0.0}]
# The trunk's cells and nets are kept from the tree builder and repair; here they are freed while
# the chain changes, and kept again at the end.
proc link_match_trunk {} {
  set block [ord::get_db_block]
  set cells {}
  set nets {}
  foreach inst [$block getInsts] {
    if {[regexp {^clk_link_(trunk_[0-9]+|chain_[0-9]+|tx_root|rx_root)$} [$inst getName]]} {
      lappend cells [get_cells [$inst getName]]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend nets [get_nets [[$iterm getNet] getName]]
        }
      }
    }
  }
  return [list $cells $nets]
}
lassign [link_match_trunk] kept_cells kept_nets
unset_dont_touch $kept_cells
unset_dont_touch $kept_nets
estimate_parasitics -placement
for {set round 1} {$round <= 3} {incr round} {
  lassign [link_match::means] tx_mean rx_mean
  set cells [link_match::chain]
  set root [$match_block findInst clk_link_rx_root]
  set stage [expr {[llength $cells] > 0 ? [link_match::stage_delay [lindex $cells end]] : [link_match::stage_delay $root]}]
  set difference [expr {$tx_mean - $rx_mean - $rx_early}]
  utl::info FLW 794 [format "Link match, round %d: transmitter %.3f ns, receiver %.3f ns on the mean (aim: receiver\
    %.3f ns before), %d chain buffers of %.3f ns." $round $tx_mean $rx_mean $rx_early [llength $cells] $stage]
  set change [expr {int(round($difference / $stage))}]
  if {abs($difference) <= $tolerance || $change == 0} {
    break
  }
  if {$change > 0} {
    # more chain stages in front of the receiver's root, beside it
    set from [[[$root findITerm A] getNet] getName]
    set box [$root getBBox]
    for {set added 0} {$added < $change} {incr added} {
      set index [expr {[llength $cells] + 1 + $added}]
      set inst [odb::dbInst_create $match_block $chain_master clk_link_chain_$index]
      $inst setLocation [$box xMin] [$box yMin]
      $inst setPlacementStatus PLACED
      set net [odb::dbNet_create $match_block clk_link_chain_${index}_x]
      set driver_net [$match_block findNet $from]
      [$root findITerm A] disconnect
      [$inst findITerm A] connect $driver_net
      [$inst findITerm X] connect $net
      [$root findITerm A] connect $net
      set from clk_link_chain_${index}_x
    }
  } else {
    # fewer: the last chain stages come out, and the root takes the net in front of them
    set remove [expr {min(-$change, [llength $cells])}]
    if {$remove == 0} {
      utl::warn FLW 795 "The receiver comes later than the transmitter by [format %.3f [expr {-$difference}]] ns\
        and its chain has no stage to take out."
      break
    }
    set keep [expr {[llength $cells] - $remove}]
    set feed [expr {$keep > 0 ? "clk_link_chain_${keep}_x" : "clk_link_trunk_0_x"}]
    [$root findITerm A] disconnect
    foreach inst [lrange $cells $keep end] {
      set name [$inst getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy [$match_block findNet ${name}_x]
    }
    [$root findITerm A] connect [$match_block findNet $feed]
  }
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
lassign [link_match_trunk] kept_cells kept_nets
set_dont_touch $kept_cells
set_dont_touch $kept_nets
