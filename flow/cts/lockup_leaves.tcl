# clk_link's registers are held to a skew of 0.20 ns, and each of the two-lane part's groups to
# 0.15 ns. A scan lockup latch holds the data of the register before it in its chain for half a
# cycle and is measured with the registers, but the tree builder gives the latches leaves of their
# own higher in the tree, which came up to 0.19 ns early and set the least insertion delay. A
# clk_link latch that comes more than 0.02 ns before the register that feeds it is clocked from
# that register's own clock net where the net has room under the fanout limit, as the scan stitch
# first connected it, and its own leaf, which then drives nothing, is removed. Otherwise its leaf
# is moved beside that register's leaf, onto the net that drives it, where both leaf cells are of
# one kind so that the clock keeps its sense. Leaves that would take that net over the fanout limit
# go onto a small buffer of their own beside its driver. On the first one-lane layout with the link
# trunk, two receiver latches on leaves of their own came 0.04 and 0.05 ns before their registers
# after routing and set the receiver's skew (run record Design bugs at the pins). Sourced by
# flow/cts/repair.tcl after the lout_clk leaf is placed, before repair.
namespace eval lockup_leaves {
  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return $iterm
      }
    }
    return NULL
  }

  proc input_net {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
    return NULL
  }

  # inverter or buffer, by the kit's cell names
  proc kind {inst} {
    set name [[$inst getMaster] getName]
    if {[string match *_inv_* $name]} {
      return inverter
    }
    if {[string match *_buf_* $name]} {
      return buffer
    }
    return other
  }

  # the register whose data the latch holds, through buffers
  proc source_register {latch} {
    set net [[$latch findITerm D] getNet]
    for {set hops 0} {$hops < 8 && $net ne "NULL"} {incr hops} {
      set iterm [driver $net]
      if {$iterm eq "NULL"} {
        return NULL
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        return $inst
      }
      set net NULL
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set net [$input getNet]
          break
        }
      }
    }
    return NULL
  }

  proc clock_pin {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
    return NULL
  }

  proc clocks_at {inst iterm} {
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin eq ""} {
      return {}
    }
    return [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
  }

  proc arrival {inst iterm} {
    set value [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      utl::error FLW 799 "No clock arrival at [$inst getName]."
    }
    return $value
  }

  set block [ord::get_db_block]
  set latches {}
  foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
      lappend latches $inst
    }
  }
  estimate_parasitics -placement

  set max_fanout 8
  set moves {}
  set direct {}
  foreach latch $latches {
    set gate [$latch findITerm GATE_N]
    if {$gate eq "NULL"} {
      continue
    }
    set leaf_net [$gate getNet]
    if {$leaf_net eq "NULL" || [llength [$leaf_net getITerms]] != 2} {
      continue
    }
    set leaf [driver $leaf_net]
    if {$leaf eq "NULL"} {
      continue
    }
    set leaf_cell [$leaf getInst]
    if {[[$leaf_cell getMaster] getType] ne "CORE" || [[$leaf_cell getMaster] isSequential]} {
      continue
    }
    set register [source_register $latch]
    if {$register eq "NULL"} {
      utl::error FLW 796 "No register feeds the scan lockup latch [$latch getName]."
    }
    set register_clock [clock_pin $register]
    if {$register_clock eq "NULL"} {
      continue
    }
    set clocks [clocks_at $latch $gate]
    if {$clocks ne "clk_link" || $clocks ne [clocks_at $register $register_clock]} {
      continue
    }
    set difference [expr {[arrival $latch $gate] - [arrival $register $register_clock]}]
    if {$difference >= -0.02} {
      continue
    }
    set register_net [$register_clock getNet]
    if {[llength [$register_net getITerms]] - 1 < $max_fanout} {
      lappend direct [list $latch $leaf_cell $register $register_net $difference]
      continue
    }
    set register_leaf [driver [$register_clock getNet]]
    if {$register_leaf eq "NULL"} {
      continue
    }
    set register_leaf_cell [$register_leaf getInst]
    if {$register_leaf_cell eq $leaf_cell || [kind $register_leaf_cell] ne [kind $leaf_cell]} {
      continue
    }
    set parent [input_net $register_leaf_cell]
    if {$parent eq "NULL" || $parent eq [input_net $leaf_cell]} {
      continue
    }
    lappend moves [list $latch $leaf_cell $register $parent $difference]
  }

  # Latches onto their register's clock net, one at a time so that each keeps the fanout limit; the
  # latch's own leaf drove it alone, so it goes with its net.
  set joined 0
  foreach move $direct {
    lassign $move latch leaf_cell register register_net difference
    if {[llength [$register_net getITerms]] - 1 >= $max_fanout} {
      utl::warn FLW 964 "No room for the lockup latch [$latch getName] on [$register_net getName]; its leaf stays."
      continue
    }
    set gate [$latch findITerm GATE_N]
    set old_net [$gate getNet]
    $gate disconnect
    $gate connect $register_net
    if {[llength [$old_net getITerms]] == 1} {
      odb::dbInst_destroy $leaf_cell
      odb::dbNet_destroy $old_net
    }
    utl::info FLW 965 [format "Lockup latch %s, %+.3f ns from %s: clocked from its clock net %s." \
      [$latch getName] $difference [$register getName] [$register_net getName]]
    incr joined
  }

  # Each net of the tree keeps the fanout limit of 8. Leaves that do not fit beside the register's
  # leaf go onto a small buffer fed from the net above that leaf's driver, so that the net above,
  # which a weak cell can drive, gains one small input.
  set copy_master [[ord::get_db] findMaster sg13g2_buf_4]
  set by_parent [dict create]
  foreach move $moves {
    lassign $move latch leaf_cell register parent difference
    dict lappend by_parent [$parent getName] $move
  }
  set copies 0
  set moved 0
  dict for {parent_name group} $by_parent {
    set parent [$block findNet $parent_name]
    set target $parent
    if {[llength [$parent getITerms]] - 1 + [llength $group] > $max_fanout} {
      set parent_cell [[driver $parent] getInst]
      set grandparent [input_net $parent_cell]
      if {$grandparent eq "NULL" || [llength [$grandparent getITerms]] - 1 >= $max_fanout
          || [llength $group] > $max_fanout || [kind $parent_cell] ne "buffer"} {
        utl::warn FLW 800 "No room for [llength $group] lockup latch leaves near $parent_name; they stay where they are."
        continue
      }
      set copy [odb::dbInst_create $block $copy_master "clkbuf_lockup_$copies"]
      lassign [$parent_cell getLocation] x y
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      set target [odb::dbNet_create $block "clknet_lockup_$copies"]
      $target setSigType CLOCK
      foreach iterm [$copy getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect $grandparent
        } elseif {[$iterm isOutputSignal]} {
          $iterm connect $target
        }
      }
      incr copies
    }
    foreach move $group {
      lassign $move latch leaf_cell register parent difference
      foreach iterm [$leaf_cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          $iterm disconnect
          $iterm connect $target
        }
      }
      utl::info FLW 797 [format "Lockup latch %s, %+.3f ns from %s: its leaf %s moved onto %s." \
        [$latch getName] $difference [$register getName] [$leaf_cell getName] [$target getName]]
      incr moved
    }
  }
  utl::info FLW 798 "$joined of [llength $latches] lockup latches clocked from their register's clock net, $moved leaves\
moved beside the leaf of the register before them, $copies buffers added for them."
}
