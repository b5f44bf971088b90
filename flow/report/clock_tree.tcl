# One corner at a time: with several loaded, the forwarded clock's latency mixes the corners.
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set stage $::env(STAGE_NAME)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$stage.odb

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/cru_chip_$mode.sdc
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. cts clock_layers.tcl]
switch $::env(PARASITICS) {
  placement {
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    read_spef $::env(RESULTS_DIR)/$stage.spef
  }
  default {
    utl::error FLW 761 "Unknown parasitics $::env(PARASITICS)."
  }
}

# The tree is judged on its own spread, so the on-chip variation derates of the constraints are
# taken out and every sink is read at its late arrival.
unset_timing_derate

source $::env(TREE_TARGETS)
source [file join [file dirname [info script]] .. cts link_groups.tcl]
set judge_groups [expr {[info exists ::env(LINK_TRUNK)] && $::env(LINK_TRUNK) eq "1"}]
set target_keys {register_latency register_skew all_latency all_skew sram_window}
dict for {clock corners} $tree_targets {
  dict for {name targets} $corners {
    foreach key [dict keys $targets] {
      if {$key ni $target_keys} {
        utl::error FLW 762 "Unknown target $key for $clock at $name in $::env(TREE_TARGETS)."
      }
    }
  }
}

# liberty classes of the cells met in the tree
proc cell_class {master} {
  global cell_classes
  set name [$master getName]
  if {[info exists cell_classes($name)]} {
    return $cell_classes($name)
  }
  set type [$master getType]
  if {[string match PAD* $type]} {
    set class pad
  } elseif {$type eq "BLOCK"} {
    set class memory
  } elseif {$type ne "CORE"} {
    set class cover
  } else {
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {$cell eq ""} {
      utl::error FLW 763 "No Liberty cell for $name at corner $::env(TIMING_CORNER)."
    }
    if {[get_property $cell is_buffer]} {
      set class buffer
    } elseif {[get_property $cell is_inverter]} {
      set class inverter
    } elseif {[get_property $cell is_clock_gate]} {
      set class gate
    } elseif {[get_property $cell is_sequential]} {
      set class register
    } else {
      set class other
    }
  }
  set cell_classes($name) $class
  return $class
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# the port on the pad's pad side; a forwarded clock's pad net is a clock net once routed
proc pad_port {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      foreach bterm [$net getBTerms] {
        return [$bterm getName]
      }
    }
  }
  return ""
}

# Walk the tree from the clock's port through its input pad, buffers, inverters and clock gates.
# Each sink keeps its level (cells after the pad) and whether an odd number of inverters lies
# before it, in which case its rising edge comes from the clock's falling edge.
proc walk_tree {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  set tree [dict create buffer 0 inverter 0 gate 0 other 0 sinks {} pad_output NULL]
  set front [list [list [$bterm getNet] 0 0]]
  set seen {}
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item net level parity
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set io [[$iterm getMTerm] getIoType]
        set inst [$iterm getInst]
        set class [cell_class [$inst getMaster]]
        if {$io eq "OUTPUT" || $class eq "cover"} {
          continue
        }
        switch $class {
          pad {
            if {[llength [$net getBTerms]] > 0} {
              foreach out [$inst getITerms] {
                if {[[$out getMTerm] getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"
                  && [llength [[$out getNet] getBTerms]] == 0} {
                  dict set tree pad_output $out
                  lappend next [list [$out getNet] $level $parity]
                }
              }
            } else {
              dict lappend tree sinks [list $iterm pad $level $parity]
            }
          }
          buffer - gate {
            dict incr tree $class
            foreach out [output_nets $inst] {
              lappend next [list $out [expr {$level + 1}] $parity]
            }
          }
          inverter {
            dict incr tree inverter
            foreach out [output_nets $inst] {
              lappend next [list $out [expr {$level + 1}] [expr {!$parity}]]
            }
          }
          memory - register {
            set pin [sta::db_to_sta_pin $iterm]
            if {[get_property $pin is_register_clock] || $class eq "memory" \
              && [get_property [get_property $pin liberty_port] is_clock]} {
              dict lappend tree sinks [list $iterm $class $level $parity]
            } else {
              dict incr tree other
            }
          }
          default {
            dict incr tree other
          }
        }
      }
    }
    set front $next
  }
  return $tree
}

proc clock_names {pin} {
  return [lmap clock [get_property $pin clocks] {get_name $clock}]
}

proc arrival {pin edge} {
  set value [get_property $pin arrival_max_$edge]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return ""
  }
  return $value
}

proc spread {values} {
  if {[llength $values] == 0} {
    return {0 - -}
  }
  set sorted [lsort -real $values]
  return [list [llength $sorted] [lindex $sorted 0] [lindex $sorted end]]
}

proc limit_text {targets latency skew} {
  set parts {}
  foreach {key name} [list $latency latency $skew skew] {
    if {[dict exists $targets $key]} {
      lappend parts "$name [dict get $targets $key]"
    }
  }
  return [join $parts ", "]
}

proc limit_misses {targets latency skew least most} {
  set misses {}
  if {[dict exists $targets $latency] && $most > [dict get $targets $latency]} {
    lappend misses "most insertion delay over [dict get $targets $latency] ns"
  }
  if {[dict exists $targets $skew] && $most - $least > [dict get $targets $skew]} {
    lappend misses "skew over [dict get $targets $skew] ns"
  }
  return $misses
}

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
}

set latch_pins {}
foreach pin [all_registers -level_sensitive -clock_pins] {
  dict set latch_pins [get_full_name $pin] 1
}

# clocks of the mode and the ports of the generated clocks
set roots {}
set forwarded {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $clock is_generated]} {
      dict set forwarded [get_full_name $source] [get_name $clock]
    } else {
      dict set roots [get_name $clock] [get_full_name $source]
    }
  }
}

set rows {}
set sizes {}
set notes {}
set reached {}
dict for {clock port} $roots {
  set tree [walk_tree $port]
  set port_pin [get_ports $port]
  set edges [list [arrival $port_pin rise] [arrival $port_pin fall]]

  # insertion delay of each sink from the port's edge that drives its rising edge
  set groups [dict create registers {} falling {} srams {} pads {} all {}]
  set pad_names {}
  set registers {}
  set levels {}
  set missing 0
  set shared 0
  set grouped [dict exists $tree_groups $clock]
  set group_delays [dict create transmitter {} receiver {}]
  set leaf_delays {}
  foreach sink [dict get $tree sinks] {
    lassign $sink iterm class level parity
    set pin [sta::db_to_sta_pin $iterm]
    set value [arrival $pin rise]
    if {$value eq "" || $clock ni [clock_names $pin]} {
      incr missing
      continue
    }
    if {[llength [clock_names $pin]] > 1} {
      incr shared
    }
    set delay [expr {$value - [lindex $edges $parity]}]
    switch $class {
      register {
        dict lappend groups [expr {$parity ? "falling" : "registers"}] $delay
        dict set registers [get_full_name $pin] 1
        if {$grouped} {
          dict lappend group_delays [link_groups::group_of [$iterm getInst]] $delay
        }
      }
      memory {
        dict lappend groups srams $delay
      }
      pad {
        dict lappend groups pads $delay
        set pad [pad_port [$iterm getInst]]
        if {$grouped && [link_groups::group_of [$iterm getInst]] eq "transmitter"} {
          lappend leaf_delays $delay
        }
        dict set reached $pad $clock
        lappend pad_names $pad
      }
    }
    dict lappend groups all $delay
    lappend levels $level
  }
  if {$missing > 0} {
    fail "$clock: $missing sinks have no arrival of $clock"
  }
  if {$shared > 0} {
    fail "$clock: $shared sinks are reached by another clock as well"
  }

  # the timer's registers of the clock and the walk's must be the same
  set expected 0
  set unreached 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_property $cell is_memory] || $clock ni [clock_names $pin]} {
      continue
    }
    incr expected
    if {![dict exists $registers [get_full_name $pin]]} {
      incr unreached
    }
  }
  if {$unreached > 0 || $expected != [dict size $registers]} {
    fail "$clock: the timer finds $expected registers on the clock and the tree reaches\
      [dict size $registers], $unreached of the former not among them"
  }

  set latches 0
  foreach name [dict keys $registers] {
    if {[dict exists $latch_pins $name]} {
      incr latches
    }
  }
  if {$latches > 0} {
    lappend notes "$clock: the registers include $latches negative-level lockup latches, measured at the\
      rising edge of GATE_N, which closes them."
  }
  if {[llength [dict get $groups falling]] > 0} {
    lappend notes "$clock: the falling-edge registers sit behind an odd number of inverters, so the rising\
      edge at their clock pin comes from the clock's falling edge, and they are measured from that edge."
  }
  if {[dict get $tree other] > 0} {
    lappend notes "$clock: [dict get $tree other] loads of the tree are neither tree cells nor clock pins\
      and are not measured."
  }

  # judge against the targets
  set targets {}
  if {[dict exists $tree_targets $clock $corner]} {
    set targets [dict get $tree_targets $clock $corner]
  } else {
    fail "$clock: no targets at corner $corner"
  }
  lassign [spread [dict get $groups registers]] count register_least
  foreach group {registers falling srams pads all} {
    lassign [spread [dict get $groups $group]] count least most
    set text -
    set misses {}
    set judged 1
    switch $group {
      registers - falling {
        if {$group eq "falling" && $count == 0} {
          continue
        }
        set label [expr {$group eq "registers" ? "registers" : "falling-edge registers"}]
        set text [limit_text $targets register_latency register_skew]
        if {$count == 0} {
          lappend misses "no register sinks"
        } else {
          set misses [limit_misses $targets register_latency register_skew $least $most]
        }
        foreach key {register_latency register_skew} {
          if {[dict size $targets] > 0 && ![dict exists $targets $key]} {
            lappend misses "no $key"
          }
        }
      }
      srams {
        set label "SRAM clock pins"
        if {[dict exists $targets sram_window]} {
          lassign [dict get $targets sram_window] early late
          set text [format "%+.2f to %+.2f" $early $late]
          if {$count == 0} {
            lappend misses "no SRAM clock pins"
          } elseif {$register_least eq "-"} {
            lappend misses "no registers to refer the SRAM window to"
          } elseif {$least - $register_least < $early || $most - $register_least > $late} {
            lappend misses "outside the window"
          }
        } else {
          set judged 0
          if {$count > 0} {
            lappend notes "$clock: the SRAM clock pins have no window of their own and are judged among all sinks."
          }
        }
      }
      pads {
        if {$count == 0} {
          continue
        }
        set label [expr {$count == 1 ? "[lindex $pad_names 0] pad" : "output pads"}]
        set judged 0
        if {$grouped && $judge_groups} {
          lappend notes "$clock: the $label is judged as the transmitter's leaf and among all sinks."
        } else {
          lappend notes "$clock: the $label has no target of its own and is judged among all sinks."
        }
      }
      all {
        set label "all sinks"
        set text [limit_text $targets all_latency all_skew]
        set judged [expr {$text ne ""}]
        set misses [limit_misses $targets all_latency all_skew $least $most]
      }
    }
    if {$text eq ""} {
      set text none
    }
    if {$judged && [dict size $targets] == 0} {
      lappend misses "no targets"
    }
    foreach miss $misses {
      fail "$clock $label: $miss"
    }
    set verdict [expr {!$judged ? "-" : [llength $misses] ? "FAIL" : "pass"}]
    if {$count == 0} {
      lappend rows [list $clock $label 0 - - - $text $verdict]
    } else {
      lappend rows [list $clock $label $count [format %.3f $least] [format %.3f $most] \
        [format %.3f [expr {$most - $least}]] $text $verdict]
    }
  }

  # the groups of the clock, their skew between them and the forwarded clock's leaf
  if {$grouped && !$judge_groups} {
    lappend notes "$clock: this part builds no link trunk, so its groups are reported without a verdict."
  }
  if {$grouped} {
    set group_targets {}
    if {[dict exists $tree_groups $clock $corner]} {
      set group_targets [dict get $tree_groups $clock $corner]
    } elseif {$judge_groups} {
      fail "$clock: no group targets at corner $corner"
    }
    set judged $judge_groups
    foreach group {transmitter receiver} {
      lassign [spread [dict get $group_delays $group]] count least most
      set text [limit_text $group_targets group_latency group_skew]
      set misses {}
      if {$count == 0} {
        lappend misses "no registers"
        lappend rows [list $clock "$group registers" 0 - - - $text [expr {$judged ? "FAIL" : "-"}]]
      } else {
        set misses [limit_misses $group_targets group_latency group_skew $least $most]
        lappend rows [list $clock "$group registers" $count [format %.3f $least] [format %.3f $most] \
          [format %.3f [expr {$most - $least}]] $text [expr {!$judged ? "-" : [llength $misses] ? "FAIL" : "pass"}]]
      }
      if {$judged} {
        foreach miss $misses {
          fail "$clock $group registers: $miss"
        }
      }
      set group_spread($group) [list $count $least $most]
    }
    lassign $group_spread(transmitter) tx_count tx_least tx_most
    lassign $group_spread(receiver) rx_count rx_least rx_most
    if {$tx_count > 0 && $rx_count > 0} {
      set between [expr {max($tx_most - $rx_least, $rx_most - $tx_least)}]
      set text [expr {[dict exists $group_targets between_skew] ? "skew [dict get $group_targets between_skew]" : "none"}]
      set miss [expr {[dict exists $group_targets between_skew] && $between > [dict get $group_targets between_skew]}]
      lappend rows [list $clock "between the groups" [expr {$tx_count + $rx_count}] \
        [format %.3f [expr {min($tx_least, $rx_least)}]] [format %.3f [expr {max($tx_most, $rx_most)}]] \
        [format %.3f $between] $text [expr {!$judged ? "-" : $miss ? "FAIL" : "pass"}]]
      if {$judged && $miss} {
        fail "$clock between the groups: skew over [dict get $group_targets between_skew] ns"
      }
      if {[llength $leaf_delays] == 1 && [dict exists $group_targets leaf_window]} {
        lassign [dict get $group_targets leaf_window] early late
        set offset [expr {[lindex $leaf_delays 0] - $tx_least}]
        set miss [expr {$offset < $early || $offset > $late}]
        lappend rows [list $clock "lout_clk leaf" 1 [format %.3f [lindex $leaf_delays 0]] \
          [format %.3f [lindex $leaf_delays 0]] [format %+.3f $offset] [format "%+.2f to %+.2f" $early $late] \
          [expr {!$judged ? "-" : $miss ? "FAIL" : "pass"}]]
        if {$judged && $miss} {
          fail "$clock lout_clk leaf: [format %+.3f $offset] ns against the transmitter's earliest register"
        }
      } elseif {$judged} {
        fail "$clock: [llength $leaf_delays] forwarded clock leaves in the transmitter's group, or no leaf window"
      }
    } elseif {$judged} {
      fail "$clock: a group has no registers"
    }
  }

  set pad_delay -
  if {[dict get $tree pad_output] ne "NULL"} {
    set value [arrival [sta::db_to_sta_pin [dict get $tree pad_output]] rise]
    if {$value ne ""} {
      set pad_delay [format %.3f [expr {$value - [lindex $edges 0]}]]
    }
  }
  lassign [spread $levels] count shallow deep
  lappend sizes [list $clock $pad_delay [dict get $tree buffer] [dict get $tree inverter] [dict get $tree gate] \
    $shallow $deep]
}

dict for {port clock} $forwarded {
  if {![dict exists $reached $port]} {
    fail "$clock: no clock tree reaches the pad of its port $port"
  }
}
foreach clock [dict keys $tree_targets] {
  if {![dict exists $roots $clock]} {
    lappend notes "$clock has targets but is not a clock of mode $mode."
  }
}

set report $::env(REPORTS_DIR)/${stage}_clock_tree_${mode}_${corner}.rpt
set channel [open $report w]
puts $channel "mode $mode, corner $corner, $::env(PARASITICS) parasitics, propagated clocks without derates"
puts $channel "insertion delay in ns from the clock port to the rising edge at each sink pin, late arrivals"
puts $channel "the SRAM window is taken from the least insertion delay of the registers"
puts $channel "the lout_clk leaf's skew column is its insertion delay less the transmitter's least"
puts $channel ""
set layout "%-10s %-22s %6s %9s %9s %8s  %-24s %s"
puts $channel [format $layout clock "sink group" sinks "least ns" "most ns" "skew ns" target verdict]
foreach row $rows {
  puts $channel [format $layout {*}$row]
}
puts $channel ""
set layout "%-10s %8s %8s %10s %12s %12s %11s"
puts $channel [format $layout clock "pad ns" buffers inverters "clock gates" "depth least" "depth most"]
foreach size $sizes {
  puts $channel [format $layout {*}$size]
}
puts $channel ""
puts $channel "The pad delay runs from the port to the input pad's core side, and is part of every insertion delay.\
  Depth counts the buffers, inverters and clock gates between the input pad and the sink."
foreach note $notes {
  puts $channel $note
}
foreach failure $failures {
  puts $channel "FAIL $failure"
}
close $channel

if {[llength $failures] > 0} {
  utl::error FLW 764 "$stage $mode $corner: [llength $failures] clock tree figures miss their targets or cannot\
    be judged, the first: [lindex $failures 0]. See $report."
}
utl::info FLW 765 "$stage $mode $corner: every clock tree meets its targets."
