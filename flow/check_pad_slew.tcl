# The kit's own I/O libraries are read in place of the flow's copies, at the sign-off's corners.
set corner $::env(TIMING_CORNER)
set io_libs {
  slow sg13g2_io_slow_1p08V_3p0V_125C.lib
  typ sg13g2_io_typ_1p2V_3p3V_25C.lib
  fast sg13g2_io_fast_1p32V_3p6V_m40C.lib
}
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  if {![string match sg13g2_io_* [file tail $lib]]} {
    read_liberty $lib
  }
}
read_liberty $::env(IO_LIB_DIR)/[dict get $io_libs $corner]
read_db $::env(RESULTS_DIR)/$::env(STAGE_NAME).odb

set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_DIR)/cru_chip_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/$::env(STAGE_NAME).spef

# Liberty tables
# A small reader for the one arc per pad: the group's body is found by counting braces, and a
# table without its own index takes it from its template.
proc group_body {text pattern} {
  if {![regexp -indices -- $pattern $text match]} {
    return ""
  }
  set open [string first "\{" $text [lindex $match 1]]
  set depth 0
  for {set index $open} {$index < [string length $text]} {incr index} {
    switch -- [string index $text $index] {
      "\{" { incr depth }
      "\}" {
        if {[incr depth -1] == 0} {
          return [string range $text [expr {$open + 1}] [expr {$index - 1}]]
        }
      }
    }
  }
  error "unbalanced group for $pattern"
}

proc numbers {text name} {
  if {![regexp -- "(?:^|\\s)${name}\\s*\\(\\s*\"(\[^)\]*)\"\\s*\\)" $text -> values]} {
    return {}
  }
  set list {}
  foreach value [split [string map {"\"" "" "\\" "" "\n" ""} $values] ,] {
    lappend list [expr {double([string trim $value])}]
  }
  return $list
}

proc unit_scale {library unit_pattern} {
  if {![regexp -- $unit_pattern $library -> number unit]} {
    error "no unit for $unit_pattern"
  }
  set factor [dict get {s 1.0 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 f 1.0 pf 1e-12 ff 1e-15} [string tolower $unit]]
  return [expr {$number * $factor}]
}

proc arc_ranges {lib_file cell_name pin_name related_pin} {
  set channel [open $lib_file]
  set library [string map {"\\\n" ""} [read $channel]]
  close $channel
  set time_scale [unit_scale $library {time_unit\s*:\s*"([0-9.]+)\s*([a-zA-Z]+)"}]
  set cap_scale [unit_scale $library {capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*([a-zA-Z]+)\s*\)}]
  set cell [group_body $library "cell\\s*\\(\\s*\"?$cell_name\"?\\s*\\)"]
  set pin [group_body $cell "pin\\s*\\(\\s*\"?$pin_name\"?\\s*\\)"]
  set timing ""
  set rest $pin
  while {[set body [group_body $rest {timing\s*\(\s*\)}]] ne ""} {
    if {[regexp -- "related_pin\\s*:\\s*\"?$related_pin\"?\\s*;" $body]} {
      set timing $body
      break
    }
    set rest [string range $rest [expr {[string first $body $rest] + [string length $body]}] end]
  }
  if {$timing eq ""} {
    error "no $related_pin to $pin_name arc of $cell_name in $lib_file"
  }

  set ranges {}
  foreach table {cell_rise cell_fall rise_transition fall_transition} {
    if {![regexp -- "$table\\s*\\(\\s*(\\w+)\\s*\\)" $timing -> template]} {
      error "no $table table for $cell_name/$pin_name in $lib_file"
    }
    set body [group_body $timing "$table\\s*\\(\\s*$template\\s*\\)"]
    set shape [group_body $library "lu_table_template\\s*\\(\\s*$template\\s*\\)"]
    foreach axis {1 2} {
      set index($axis) [numbers $body index_$axis]
      if {[llength $index($axis)] == 0} {
        set index($axis) [numbers $shape index_$axis]
      }
      regexp -- "variable_$axis\\s*:\\s*(\\w+)" $shape -> variable($axis)
    }
    if {$variable(1) ne "input_net_transition" || $variable(2) ne "total_output_net_capacitance"} {
      error "$template of $cell_name has the axes $variable(1) and $variable(2)"
    }
    set values [numbers $body values]
    if {[llength $index(1)] == 0 || [llength $index(2)] == 0 || [llength $values] == 0} {
      error "$table of $cell_name/$pin_name has no index or values"
    }
    dict set ranges $table slew [list [expr {[tcl::mathfunc::min {*}$index(1)] * $time_scale}] \
      [expr {[tcl::mathfunc::max {*}$index(1)] * $time_scale}]]
    dict set ranges $table load [list [expr {[tcl::mathfunc::min {*}$index(2)] * $cap_scale}] \
      [expr {[tcl::mathfunc::max {*}$index(2)] * $cap_scale}]]
    dict set ranges $table largest [expr {[tcl::mathfunc::max {*}$values] * $time_scale}]
  }
  return $ranges
}

# output pads
# Each output pad's pad pin drives the board load through its bond pad. The load and the slew into
# c2p must lie within the indices of the pad's c2p to pad tables, and the slews at the pad pin and
# at the bond pad within the largest slew that its transition tables give.
proc in_range {value range} {
  lassign $range low high
  expr {[string is double -strict $value] && $value >= $low && $value <= $high}
}

proc slew_of {pin edge} {
  set value [get_property $pin slew_max_$edge]
  if {![string is double -strict $value]} {
    error "no $edge slew at [get_full_name $pin]"
  }
  return [sta::time_ui_sta $value]
}

set block [ord::get_db_block]
set ranges {}
set failures {}
set checked 0
set report [open $::env(REPORTS_DIR)/$::env(STAGE_NAME)_pad_slew_$corner.rpt w]
set header [format "%-22s %9s %13s %8s %13s %15s %15s %14s  %s" pad "load pF" "table pF" \
  "c2p ns" "table ns" "pad r/f ns" "bond r/f ns" "largest r/f" result]
puts $header
puts $report "corner $corner, [dict get $io_libs $corner]"
puts $report $header
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {PAD_OUTPUT PAD_INOUT}} {
    continue
  }
  set name [$inst getName]
  if {[catch {
    set lib_cell [get_property [get_cells $name] liberty_cell]
    set lib_file [get_property [get_property $lib_cell library] filename]
    set key "$lib_file [get_name $lib_cell]"
    if {![dict exists $ranges $key]} {
      dict set ranges $key [arc_ranges $lib_file [get_name $lib_cell] pad c2p]
    }
    set arc [dict get $ranges $key]

    set pad_pin [get_pins $name/pad]
    set input_pin [get_pins $name/c2p]
    set net [get_nets -of_objects $pad_pin]
    set load [$net capacitance [sta::cmd_scene] max]
    set bond_pins {}
    foreach pin [get_pins -of_objects $net] {
      if {[get_full_name $pin] ne [get_full_name $pad_pin]} {
        lappend bond_pins $pin
      }
    }
    if {[llength $bond_pins] != 1} {
      error "[llength $bond_pins] bond pad pins on [get_full_name $net]"
    }
    set bond_pin [lindex $bond_pins 0]

    set input_slew [expr {max([slew_of $input_pin rise], [slew_of $input_pin fall])}]
    set slew_range {-1e30 1e30}
    set load_range {-1e30 1e30}
    foreach table {cell_rise cell_fall rise_transition fall_transition} {
      lassign [dict get $arc $table slew] low high
      set slew_range [list [expr {max([lindex $slew_range 0], $low)}] [expr {min([lindex $slew_range 1], $high)}]]
      lassign [dict get $arc $table load] low high
      set load_range [list [expr {max([lindex $load_range 0], $low)}] [expr {min([lindex $load_range 1], $high)}]]
    }
    set largest_rise [dict get $arc rise_transition largest]
    set largest_fall [dict get $arc fall_transition largest]

    set faults {}
    if {![in_range $load $load_range]} {
      lappend faults load
    }
    if {![in_range $input_slew $slew_range]} {
      lappend faults "c2p slew"
    }
    foreach pin [list $pad_pin $bond_pin] label {pad bond} {
      set slews($label) [list [slew_of $pin rise] [slew_of $pin fall]]
      if {![in_range [lindex $slews($label) 0] [list 0.0 $largest_rise]] ||
          ![in_range [lindex $slews($label) 1] [list 0.0 $largest_fall]]} {
        lappend faults "$label slew"
      }
    }
    set result [expr {[llength $faults] ? "OUTSIDE [join $faults {, }]" : "inside"}]
    set line [format "%-22s %9.3f %6.2f-%-6.2f %8.3f %6.3f-%-6.3f %7.3f/%-7.3f %7.3f/%-7.3f %6.3f/%-7.3f  %s" \
      $name [expr {$load * 1e12}] [expr {[lindex $load_range 0] * 1e12}] [expr {[lindex $load_range 1] * 1e12}] \
      [expr {$input_slew * 1e9}] [expr {[lindex $slew_range 0] * 1e9}] [expr {[lindex $slew_range 1] * 1e9}] \
      [expr {[lindex $slews(pad) 0] * 1e9}] [expr {[lindex $slews(pad) 1] * 1e9}] \
      [expr {[lindex $slews(bond) 0] * 1e9}] [expr {[lindex $slews(bond) 1] * 1e9}] \
      [expr {$largest_rise * 1e9}] [expr {$largest_fall * 1e9}] $result]
    if {[llength $faults]} {
      lappend failures "$name: [join $faults {, }]"
    }
  } message]} {
    set line [format "%-22s unreadable: %s" $name $message]
    lappend failures "$name: $message"
  }
  puts $line
  puts $report $line
  incr checked
}
close $report

if {$checked == 0} {
  utl::error FLW 791 "No output pads found."
}
if {[llength $failures] > 0} {
  utl::error FLW 792 "$corner corner: [llength $failures] of $checked output pads outside their tables or unreadable: [join $failures {; }]"
}
utl::info FLW 793 "$corner corner: all $checked output pads inside their tables."
