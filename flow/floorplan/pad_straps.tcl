# Straps from each core supply pad to its ring. The grid generator joins the ring only to the
# pads on the sides where a ring layer runs towards them, and passes over the supply pads there,
# so without these the core draws its current through the pad ring's own rails.
# the flow sources this file inside a procedure, and the procedures below share these settings
global dbu cut cut_pitch cut_margin clearance strap_width
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set top1 [$tech findLayer TopMetal1]
set top2 [$tech findLayer TopMetal2]
set cut [$tech findVia TopVia2EWNS]
set cut_pitch [expr {round(2.0 * $dbu)}]
set cut_margin [expr {round(1.0 * $dbu)}]
set clearance [expr {round(5.5 * $dbu)}]
set strap_width [expr {round(30.0 * $dbu)}]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# ring boxes of a net on one layer
proc ring_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getWireShapeType] eq "RING"} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# Every strap of both supplies on a layer, rings aside. A strap keeps clear of the other supply's
# to avoid a short, and of its own supply's to avoid a notch and doubled cuts, by the 5 um that
# wide TopMetal2 lines need beside each other.
proc grid_boxes {nets layer} {
  set boxes {}
  foreach net $nets {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getWireShapeType] ne "RING"} {
          lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return $boxes
}

proc overlap {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
        && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

# widest run along an axis inside low..high, clear of the blocked spans, centred and limited
proc free_span {low high blocked} {
  set edges [list $low]
  foreach span [lsort -integer -index 0 $blocked] {
    lassign $span start end
    lappend edges [expr {$start - $::clearance}] [expr {$end + $::clearance}]
  }
  lappend edges $high
  set best {}
  foreach {start end} $edges {
    set start [expr {max($start, $low)}]
    set end [expr {min($end, $high)}]
    if {$end - $start > 0 && ($best eq "" || $end - $start > [lindex $best 1] - [lindex $best 0])} {
      set best [list $start $end]
    }
  }
  if {$best eq "" || [lindex $best 1] - [lindex $best 0] < [um 10.0]} {
    return {}
  }
  lassign $best start end
  if {$end - $start > $::strap_width} {
    set middle [expr {($start + $end) / 2}]
    set start [expr {$middle - $::strap_width / 2}]
    set end [expr {$start + $::strap_width}]
  }
  return [list $start $end]
}

proc add_cuts {swire box} {
  lassign $box x0 y0 x1 y1
  set x0 [expr {$x0 + $::cut_margin}]
  set y0 [expr {$y0 + $::cut_margin}]
  set x1 [expr {$x1 - $::cut_margin}]
  set y1 [expr {$y1 - $::cut_margin}]
  set count 0
  for {set x $x0} {$x <= $x1} {incr x $::cut_pitch} {
    for {set y $y0} {$y <= $y1} {incr y $::cut_pitch} {
      odb::dbSBox_create $swire $::cut $x $y STRIPE
      incr count
    }
  }
  return $count
}

proc intersect {a b} {
  list [expr {max([lindex $a 0], [lindex $b 0])}] [expr {max([lindex $a 1], [lindex $b 1])}] \
    [expr {min([lindex $a 2], [lindex $b 2])}] [expr {min([lindex $a 3], [lindex $b 3])}]
}

set vdd [$block findNet VDD]
set vss [$block findNet VSS]
set die [$block getDieArea]
set straps 0
set joined 0
set cuts 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_IOPadVdd"} {
    set net $vdd
    set other $vss
  } elseif {$master eq "sg13g2_IOPadVss"} {
    set net $vss
    set other $vdd
  } else {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set side [expr {$y0 == [$die yMin] + [um 140.0] ? "south" : $y1 == [$die yMax] - [um 140.0] ? "north"
                  : $x0 == [$die xMin] + [um 140.0] ? "west" : "east"}]
  set vertical [expr {$side in {south north}}]

  # the pad's rail of this net lies 140 to 158 um (vdd) or 160 to 178 um (vss) in from its outer edge
  set depth [expr {$net eq $vdd ? [um 140.0] : [um 160.0]}]
  set rail_depth [expr {$net eq $vdd ? [um 158.0] : [um 178.0]}]

  # the ring segment facing the pad: TopMetal2 along the south and north sides, TopMetal1 along the others
  set ring_layer [expr {$vertical ? $top2 : $top1}]
  set facing {}
  foreach ring [ring_boxes $net $ring_layer] {
    lassign $ring rx0 ry0 rx1 ry1
    if {$vertical && $rx0 < $x1 - [um 20.0] && $rx1 > $x0 + [um 20.0]
        || !$vertical && $ry0 < $y1 - [um 20.0] && $ry1 > $y0 + [um 20.0]} {
      set near [expr {$side eq "south" ? $ry0 : $side eq "north" ? -$ry1 : $side eq "west" ? $rx0 : -$rx1}]
      if {$facing eq "" || $near < [lindex $facing 0]} {
        set facing [list $near $ring]
      }
    }
  }
  if {$facing eq ""} {
    utl::error FLW 801 "No ring of [$net getName] faces pad [$inst getName]."
  }
  set ring [lindex $facing 1]

  # The vdd strap stays on TopMetal2 over both rails, since the pad leaves that layer free there.
  # The vss strap on the south and north sides runs on TopMetal1 under the outer (VDD) ring.
  set layer [expr {$net eq $vss && $vertical ? $top1 : $top2}]

  # extent across the pad, clear of the grid's straps on the strap's layer
  switch $side {
    south { set reach [list [expr {$y0 + $depth}] [lindex $ring 3]] }
    north { set reach [list [lindex $ring 1] [expr {$y1 - $depth}]] }
    west  { set reach [list [expr {$x0 + $depth}] [lindex $ring 2]] }
    east  { set reach [list [lindex $ring 0] [expr {$x1 - $depth}]] }
  }
  set blocked {}
  foreach shape [grid_boxes [list $net $other] $layer] {
    if {$vertical} {
      set probe [list $x0 [lindex $reach 0] $x1 [lindex $reach 1]]
      if {[overlap $shape $probe]} {
        lappend blocked [list [lindex $shape 0] [lindex $shape 2]]
      }
    } else {
      set probe [list [lindex $reach 0] $y0 [lindex $reach 1] $y1]
      if {[overlap $shape $probe]} {
        lappend blocked [list [lindex $shape 1] [lindex $shape 3]]
      }
    }
  }
  lassign $ring rx0 ry0 rx1 ry1
  if {$vertical} {
    set across [free_span [expr {max($x0 + [um 7.5], $rx0)}] [expr {min($x1 - [um 7.5], $rx1)}] $blocked]
  } else {
    set across [free_span [expr {max($y0 + [um 7.5], $ry0)}] [expr {min($y1 - [um 7.5], $ry1)}] $blocked]
  }
  if {$across eq ""} {
    # Where the grid's straps leave no room beside it, the grid's own join from this pad's rail to
    # the ring must be there, on the same layer, inside the pad and over the whole reach.
    set join {}
    foreach shape [grid_boxes [list $net] $layer] {
      lassign $shape sx0 sy0 sx1 sy1
      if {$vertical && $sx0 >= $x0 && $sx1 <= $x1 && $sy0 <= [lindex $reach 0] && $sy1 >= [lindex $reach 1]
          || !$vertical && $sy0 >= $y0 && $sy1 <= $y1 && $sx0 <= [lindex $reach 0] && $sx1 >= [lindex $reach 1]} {
        set join $shape
      }
    }
    if {$join eq ""} {
      utl::error FLW 802 "No room for a strap from pad [$inst getName] to its ring, and no join of the grid."
    }
    lassign $join sx0 sy0 sx1 sy1
    set width [expr {double($vertical ? $sx1 - $sx0 : $sy1 - $sy0) / $dbu}]
    set text "Pad %s: no room for a strap beside the grid's straps; the grid joins its rail to the ring"
    utl::info FLW 804 [format "$text with %.1f um of %s." [$inst getName] $width [$layer getName]]
    incr joined
    continue
  }
  if {$vertical} {
    set strap [list [lindex $across 0] [lindex $reach 0] [lindex $across 1] [lindex $reach 1]]
  } else {
    set strap [list [lindex $reach 0] [lindex $across 0] [lindex $reach 1] [lindex $across 1]]
  }

  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $layer {*}$strap STRIPE
  incr straps

  # cuts where the strap changes layer: at the pad's TopMetal1 rail, and at a ring on the other layer
  if {$layer eq $top2} {
    switch $side {
      south { set rail [list $x0 [expr {$y0 + $depth}] $x1 [expr {$y0 + $rail_depth}]] }
      north { set rail [list $x0 [expr {$y1 - $rail_depth}] $x1 [expr {$y1 - $depth}]] }
      west  { set rail [list [expr {$x0 + $depth}] $y0 [expr {$x0 + $rail_depth}] $y1] }
      east  { set rail [list [expr {$x1 - $rail_depth}] $y0 [expr {$x1 - $depth}] $y1] }
    }
    if {$net eq $vss} {
      incr cuts [add_cuts $swire [intersect $strap $rail]]
    }
    if {!$vertical} {
      incr cuts [add_cuts $swire [intersect $strap $ring]]
    }
  } else {
    incr cuts [add_cuts $swire [intersect $strap $ring]]
  }
}
utl::info FLW 803 "Pad straps: $straps straps from the core supply pads to the ring, $cuts cuts; $joined pads joined by the grid alone."
