# Before the tree builder: the memories' early clock, then the two-lane part's link trunk.
source [file join [file dirname [info script]] sram_clock.tcl]
source [file join [file dirname [info script]] link_trunk.tcl]
