# constraints again, now against the built tree
set ::clock_tree_built 1
set ::env(SDC_FILE) $::env(MODE_SDC_FILE)
source $::env(LAYOUT_SDC_FILE)
set_propagated_clock [all_clocks]

# the two roots of the two-lane part's clk_link tree, matched
source [file join [file dirname [info script]] link_match.tcl]

# The link outputs are timed against lout_clk, so its pad must hang on the branch that clocks the
# transmitter's output flops. Otherwise the two part at the root and their skew eats the window.
set block [ord::get_db_block]

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set branches {}
foreach inst [$block getInsts] {
  if {[regexp {^u_core\.u_link_tx\.lout_} [$inst getName]] && [[$inst getMaster] isSequential]} {
    set leaf [driver [[$inst findITerm CLK] getNet]]
    if {$leaf ne "NULL" && [input_net $leaf] ni $branches} {
      lappend branches [input_net $leaf]
    }
  }
}
if {[llength $branches] == 0} {
  utl::error FLW 751 "No clock tree leaf drives the transmitter's output flops."
}
set pad_leaf [driver [[$block findITerm u_pad_lout_clk.u_pad/c2p] getNet]]
if {$pad_leaf eq "NULL" || [[$pad_leaf getMaster] getType] ne "CORE"} {
  utl::error FLW 752 "The tree has no leaf of its own for the lout_clk pad."
}
if {[string match clk_link_* [$pad_leaf getName]]} {
  # the two-lane part's transmitter root drives the pad itself (flow/cts/link_trunk.tcl)
  utl::info FLW 756 "lout_clk pad hangs on the link trunk's cell [$pad_leaf getName], beside the transmitter's tree."
} elseif {[input_net $pad_leaf] ni $branches} {
  set branch [lindex $branches 0]
  if {[llength [$branch getITerms]] > 8} {
    utl::error FLW 753 "The transmitter's clock branch [$branch getName] has no room for the lout_clk leaf."
  }
  foreach iterm [$pad_leaf getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $branch
    }
  }
  utl::info FLW 754 "lout_clk leaf [$pad_leaf getName] moved onto the transmitter's branch [$branch getName]."
} else {
  utl::info FLW 755 "lout_clk leaf [$pad_leaf getName] shares the branch [[input_net $pad_leaf] getName] with the transmitter."
}

# link lockup latches beside the leaves of their registers
source [file join [file dirname [info script]] lockup_leaves.tcl]
estimate_parasitics -placement

# setup first, then hold with the margin that the memories' inputs need
repair_timing_helper -setup
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement
