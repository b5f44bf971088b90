# The two groups of the clk_link tree (specification, Two-lane part, Link clock tree), by query
# on the layout: the transmitter is the registers under u_core.u_link_tx and the lout_clk pad; the
# receiver is every other sink, which holds the receiver, the reset synchronizer and the input
# FIFO's write side. A scan lockup latch holds the data of the register before it in its chain, so
# it joins that register's group. Sourced by the trunk, the matching after the tree and the clock
# tree check.
namespace eval link_groups {
  proc driver_inst {net} {
    if {$net eq "NULL"} {
      return NULL
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return NULL
  }

  # transmitter or receiver for an instance that the clock reaches
  proc group_of {inst} {
    set name [$inst getName]
    if {[string match u_core.u_link_tx.* $name] || [string match u_pad_lout_clk.* $name]} {
      return transmitter
    }
    if {[string match scan_lockup_* $name]} {
      # follow the data back through buffers to the register that feeds the latch
      set net [[$inst findITerm D] getNet]
      for {set hops 0} {$hops < 8} {incr hops} {
        set source [driver_inst $net]
        if {$source eq "NULL"} {
          break
        }
        if {[[$source getMaster] isSequential]} {
          return [group_of $source]
        }
        set net NULL
        foreach iterm [$source getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set net [$iterm getNet]
            break
          }
        }
      }
      utl::error FLW 791 "No register feeds the scan lockup latch $name."
    }
    return receiver
  }
}
