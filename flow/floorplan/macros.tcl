set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set site_width 0.48
set row_height 3.78

proc on_site {x} {
  global core_x0 site_width
  return [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
}

proc row_below {y} {
  global core_y0 row_height
  return [expr {$core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height}]
}

proc row_above {y} {
  global core_y0 row_height
  return [expr {$core_y0 + ceil(($y - $core_y0) / $row_height - 1e-6) * $row_height}]
}

proc microns {value} {
  global dbu
  return [expr {round($value * $dbu)}]
}

# macros by the memory they hold
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {u_grid_bank_([0-7])([./]|$)} $name -> bank]} {
    dict set macros bank$bank $inst
  } elseif {[regexp {u_profile_buf_([01])([./]|$)} $name -> buffer]} {
    dict set macros buffer$buffer $inst
  } elseif {[regexp {u_in_fifo([./]|$)} $name]} {
    dict set macros fifo $inst
  } else {
    utl::error FLW 711 "Macro $name has no place in the floorplan."
  }
}
foreach role {fifo bank0 bank1 bank2 bank3 bank4 bank5 bank6 bank7 buffer0 buffer1} {
  if {![dict exists $macros $role]} {
    utl::error FLW 712 "No macro found for $role."
  }
}

proc place {role x y orient halo} {
  global macros block
  set inst [dict get $macros $role]
  $inst setOrient $orient
  $inst setLocation [microns [on_site $x]] [microns $y]
  $inst setPlacementStatus FIRM
  lassign $halo left bottom right top
  set box [$inst getBBox]

  # the halo is a placement blockage, which may differ by side
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - [microns $left]}] [expr {[$box yMin] - [microns $bottom]}] \
    [expr {[$box xMax] + [microns $right]}] [expr {[$box yMax] + [microns $top]}]
}

proc width_of {role} {
  global macros dbu
  return [expr {double([[[dict get $macros $role] getMaster] getWidth]) / $dbu}]
}

proc height_of {role} {
  global macros dbu
  return [expr {double([[[dict get $macros $role] getMaster] getHeight]) / $dbu}]
}

set bank_width [width_of bank0]
set bank_height [height_of bank0]
set buffer_width [width_of buffer0]
set buffer_height [height_of buffer0]
set fifo_height [height_of fifo]
set channel 90.0
set channel_halo 10.0
set edge_margin 15.0
set link_margin 60.0
set transmitter_margin 80.0
set bottom_margin 40.0
set keepout_side 300.0
set unpack_gap 40.0

# input fifo in the north-west, pins south
place fifo [expr {$core_x0 + $link_margin}] [row_below [expr {$core_y1 - $link_margin - $fifo_height}]] R0 \
  [list $channel_halo $channel_halo $channel_halo $channel_halo]

# grid banks, even column parity west and odd east, row residues 0 and 1 facing across one channel, 2 and 3 across the next
set west_x [expr {$core_x0 + $edge_margin}]
set east_x [expr {$core_x1 - $edge_margin - $bank_width}]
set bank_top [expr {$core_y1 - $keepout_side - $unpack_gap}]
set residue_y [row_below [expr {$bank_top - $bank_height}]]
lappend residue_y [row_below [expr {[lindex $residue_y 0] - $channel - $bank_height}]]
lappend residue_y [row_below [expr {[lindex $residue_y 1] - $bank_height}]]
lappend residue_y [row_below [expr {[lindex $residue_y 2] - $channel - $bank_height}]]
# the two pairs of a column abut back to back, so those edges have no halo
set top_halos [list $channel_halo $channel_halo 0.0 $channel_halo]
set bottom_halos [list $channel_halo 0.0 $channel_halo $channel_halo]
foreach residue {0 1 2 3} orient {R0 MX R0 MX} top_halo $top_halos bottom_halo $bottom_halos {
  set y [lindex $residue_y $residue]
  place bank[expr {2 * $residue}] $west_x $y $orient [list $edge_margin $bottom_halo $channel_halo $top_halo]
  place bank[expr {2 * $residue + 1}] $east_x $y $orient [list $channel_halo $bottom_halo $edge_margin $top_halo]
}

# profile buffers stacked in the south-east, facing across a channel, the lower one pins up
set buffer_x [expr {$core_x1 - $transmitter_margin - $buffer_width}]
set lower_y [row_above [expr {$core_y0 + $bottom_margin}]]
place buffer1 $buffer_x $lower_y MX [list $channel_halo $channel_halo $channel_halo $channel_halo]
place buffer0 $buffer_x [row_above [expr {$lower_y + $buffer_height + $channel}]] R0 \
  [list $channel_halo $channel_halo $channel_halo $channel_halo]

# soft blockages at the mouths of the bank channels
set mouth_depth 40.0
foreach pair {{bank0 bank2} {bank1 bank3} {bank4 bank6} {bank5 bank7}} {
  set upper [[dict get $macros [lindex $pair 0]] getBBox]
  set lower [[dict get $macros [lindex $pair 1]] getBBox]
  set channel_y0 [expr {[$lower yMax] + [microns $channel_halo]}]
  set channel_y1 [expr {[$upper yMin] - [microns $channel_halo]}]
  foreach {x0 x1} [list [$upper xMin] [expr {[$upper xMin] + [microns $mouth_depth]}] \
                        [expr {[$upper xMax] - [microns $mouth_depth]}] [$upper xMax]] {
    set blockage [odb::dbBlockage_create $block $x0 $channel_y0 $x1 $channel_y1]
    $blockage setSoft
  }
}

# keep-out in the north-east corner: no cells, and no metal but the top supply layer
set keepout_x0 [microns [expr {$core_x1 - $keepout_side}]]
set keepout_y0 [microns [expr {$core_y1 - $keepout_side}]]
set keepout_x1 [microns $core_x1]
set keepout_y1 [microns $core_y1]
odb::dbBlockage_create $block $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT} || [$layer getName] eq "TopMetal2"} {
    continue
  }
  odb::dbObstruction_create $block $layer $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1
}

# Rows stop two sites short of the keep-out, since a cell's well and implant reach past its
# outline, and short of the macros by their channel halo.
set keepout_gap_sites 2
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $keepout_y0 || [$box xMax] <= $keepout_x0} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set spacing [$row getSpacing]
  set orient [$row getOrient]
  set sites [expr {($keepout_x0 - [$box xMin]) / $spacing - $keepout_gap_sites}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [$box xMin] [$box yMin] $orient HORIZONTAL $sites $spacing
}
set shortest_row 20.0
cut_rows -halo_width_x $channel_halo -halo_width_y $channel_halo -row_min_width $shortest_row

# legality
set grid [$tech getManufacturingGrid]
set boxes [list [list keep-out $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]]
dict for {role inst} $macros {
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 713 "$role is off the manufacturing grid."
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 714 "$role lies outside the core."
  }
  foreach other $boxes {
    lassign $other other_role x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      utl::error FLW 715 "$role overlaps $other_role."
    }
  }
  lappend boxes [list $role [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
dict for {role inst} $macros {
  set box [$inst getBBox]
  utl::info FLW 716 [format "%s %s at %.2f %.2f %s" $role [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}
