# Before the tree builder: the clock nets' routing layers, the memories' early clock, then the link
# trunk.
source [file join [file dirname [info script]] clock_layers.tcl]
source [file join [file dirname [info script]] sram_clock.tcl]
source [file join [file dirname [info script]] link_trunk.tcl]
# Where the part gives slack back for area (flow/parts.mk, PART_SPEND_SLACK), setup repair after the
# trees keeps its target and gives the slack beyond it for area and power.
if {$::env(PART_SPEND_SLACK) eq "1"} {
  set_opt_config -spend_slack 1
}
