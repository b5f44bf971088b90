read_db $::env(RESULTS_DIR)/$::env(STAGE_NAME).odb
set block [ord::get_db_block]
set handoff $::env(HANDOFF_DIR)
# the views are named after the part
set design $::env(DESIGN_NAME)

# netlists
# Both are written without supply connections, because the kit's Liberty has no supply pins and
# the timer would refuse every VDD and VSS connection. The bond pads of the supply pads are then
# tied to constants in the physical netlist.
set physical_types {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP.*|PAD_SPACER|COVER.*)$}
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp $physical_types [$master getType]]} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog $handoff/netlist/${design}_physical.v
write_verilog -remove_cells $physical_masters $handoff/netlist/$design.v

set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $physical_masters} {
    incr removed
  }
}
utl::info FLW 891 "Netlists: [llength [$block getInsts]] instances, $removed of them physical only."

# abstract
write_abstract_lef -bloat_occupied_layers $handoff/lef/$design.lef

# The abstract blocks each layer over the whole die, the bond pads' TopMetal2 included, which
# would leave no pin reachable. The pins are cut out of the obstruction on their own layer.
proc subtract {rects hole} {
  lassign $hole hole_x0 hole_y0 hole_x1 hole_y1
  set pieces {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    if {$hole_x0 >= $x1 || $hole_x1 <= $x0 || $hole_y0 >= $y1 || $hole_y1 <= $y0} {
      lappend pieces $rect
      continue
    }
    set cut_x0 [expr {max($x0, $hole_x0)}]
    set cut_x1 [expr {min($x1, $hole_x1)}]
    if {$cut_x0 > $x0} {
      lappend pieces [list $x0 $y0 $cut_x0 $y1]
    }
    if {$cut_x1 < $x1} {
      lappend pieces [list $cut_x1 $y0 $x1 $y1]
    }
    if {$hole_y0 > $y0} {
      lappend pieces [list $cut_x0 $y0 $cut_x1 $hole_y0]
    }
    if {$hole_y1 < $y1} {
      lappend pieces [list $cut_x0 $hole_y1 $cut_x1 $y1]
    }
  }
  return $pieces
}

set dbu [$block getDbUnitsPerMicron]
set pins {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend pins [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set channel [open $handoff/lef/$design.lef]
set text [read $channel]
close $channel
set obstruction_start [string first "\n  OBS\n" $text]
if {$obstruction_start < 0} {
  utl::error FLW 892 "The abstract has no obstructions."
}
set head [string range $text 0 $obstruction_start]
set tail [string range $text [expr {$obstruction_start + 1}] end]
dict for {layer holes} $pins {
  set pattern "(\n    LAYER $layer ;\n)((?:\\s+RECT\[^;\]*;\n)+)"
  if {![regexp -indices -- $pattern $tail -> layer_line rect_lines]} {
    continue
  }
  set rects {}
  foreach {-> x0 y0 x1 y1} [regexp -all -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} \
      [string range $tail {*}$rect_lines]] {
    lappend rects [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  }
  foreach hole $holes {
    set rects [subtract $rects $hole]
  }
  if {[llength $rects] == 0} {
    set tail [string replace $tail [lindex $layer_line 0] [lindex $rect_lines 1] "\n"]
  } else {
    set lines ""
    foreach rect $rects {
      append lines "     RECT  [join [lmap value $rect {expr {double($value) / $dbu}}] { }] ;\n"
    }
    set tail [string replace $tail {*}$rect_lines $lines]
  }
  utl::info FLW 893 "$layer obstruction: [llength $holes] pins cut out, [llength $rects] rectangles left."
}
set channel [open $handoff/lef/$design.lef w]
puts -nonewline $channel $head$tail
close $channel
