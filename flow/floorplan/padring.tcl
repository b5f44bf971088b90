# the part's die side (flow/parts.mk)
if {![info exists ::env(PART_DIE_SIDE)] || ![string is double -strict $::env(PART_DIE_SIDE)]} {
  utl::error FLW 700 "PART_DIE_SIDE gives no die side."
}
set die_side $::env(PART_DIE_SIDE)
set seal_ring_and_bond_pad 140.0
set bond_pad_size 70.0
set io_cell_height 180.0
set core_ring_depth 35.0

set site_width 0.48
set row_height 3.78

# the core starts on the site and row grid, so that the cells' pins meet the tracks
set core_margin [expr {$seal_ring_and_bond_pad + $io_cell_height + $core_ring_depth}]
set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height) * $row_height}]
set core_x1 [expr {$die_side - $core_x0}]
set core_y1 [expr {$die_side - $core_y0}]

# sourced first before the floorplan to give its outline, then again as the footprint to place the pads
if {![env_var_exists_and_non_empty CORE_AREA]} {
  set ::env(DIE_AREA) "0 0 $die_side $die_side"
  set ::env(CORE_AREA) "$core_x0 $core_y0 $core_x1 $core_y1"
  return
}

# pad sides, west and east bottom to top, north and south west to east
proc bits {port from to} {
  set names {}
  for {set bit $from} {$bit <= $to} {incr bit} {
    lappend names "${port}\[$bit\]"
  }
  return $names
}

set west_pads [concat [bits lin_data 0 3] vdd_0 vss_0 [bits lin_data 4 10] vdd_1 vss_1 [bits lin_data 11 16]]
set north_pads [concat lin_clk lin_valid lin_frame [bits lin_data 17 29] iovdd_0 iovss_0 vdd_2 vss_2]
set east_pads [concat [bits lout_z 0 7] lout_clk [bits lout_z 8 15] lout_valid lout_frame iovdd_1 iovss_1]
set south_pads {
  jtag_tck jtag_tms jtag_tdi jtag_trst_n jtag_tdo vdd_3 vss_3
  spi_sclk spi_cs_n spi_mosi spi_miso rst_n clk test_mode irq
  iovdd_2 iovss_2 vdd_4 vss_4
}

# pad instances by the port they serve
set pad_of {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  if {![regexp {^u_pad_(.+?)([./]u_pad)?$} [$inst getName] -> function]} {
    utl::error FLW 701 "Pad [$inst getName] is not named after its port."
  }
  regsub {^(lin_data|lout_z)_([0-9]+)$} $function {\1[\2]} function
  dict set pad_of $function [$inst getName]
}

set placed {}
foreach side {west north east south} {
  foreach function [set ${side}_pads] {
    if {![dict exists $pad_of $function]} {
      utl::error FLW 702 "No pad for $function on the $side side."
    }
    lappend placed $function
  }
}
foreach function [dict keys $pad_of] {
  if {$function ni $placed} {
    utl::error FLW 703 "Pad for $function has no side."
  }
}

# supply nets of the ring
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# rows
make_fake_io_site -name IOLibSite -width 1 -height $io_cell_height
make_fake_io_site -name IOLibCSite -width $io_cell_height -height $io_cell_height
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
  -offset $seal_ring_and_bond_pad

# pads
foreach {side row} {west IO_WEST north IO_NORTH east IO_EAST south IO_SOUTH} {
  set instances {}
  foreach function [set ${side}_pads] {
    lappend instances [dict get $pad_of $function]
  }
  place_pads -row $row -mode uniform $instances
}

# corners and fillers
place_corners sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

# bond pads, on the outer edge of every pad
place_bondpad -bond bondpad_70x70 -offset [list 5.0 [expr {-$bond_pad_size}]] [dict values $pad_of]

remove_io_rows
