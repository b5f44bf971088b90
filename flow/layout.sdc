source $::env(SDC_FILE)

# Slew in the layout (flow/parts.mk, PART_LAYOUT_SLEW). The two-lane part holds the core's edges to
# 1.2 ns, within the board-facing 2.0 ns that sign-off reads. The one-lane part repairs them to the
# specification's 2.0 ns (constraints/cru_chip_common.tcl) and keeps 10% of each limit in hand for
# the difference between the flow's wire estimates and extraction (SLEW_MARGIN, flow/config.mk).
if {$::env(PART_LAYOUT_SLEW) ne ""} {
  set_max_transition $::env(PART_LAYOUT_SLEW) [current_design]
}

# the scan enable stays free in the layout, so that the shift paths get their hold repair,
# while sign-off holds it by case analysis in each mode
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_pins {u_core.u_tap.scan_mode_active*/Q}]

# The memories' inputs are timed from both their sources, the functional logic and the memory test
# controller, so that the layout repairs the paths of the functional and the memory test modes
# alike; sign-off holds bist_en by case analysis in each mode. Where the part's layout view is
# "full" (flow/parts.mk, PART_LAYOUT_VIEW).
if {$::env(PART_LAYOUT_VIEW) eq "full"} {
  unset_case_analysis [get_pins {u_core.u_bist.bist_en*/Q}]
}

# scan mode comes from one test access port register that stays static while the chip runs,
# so paths from it are not timed in the layout; sign-off holds it by case analysis in each mode
set_false_path -from [get_cells {u_core.u_tap.scan_mode_active*}]

# In shift the tester drives clk and lin_clk in phase, so a path between the core and link clocks
# must hold as within one clock. The layout takes back the functional modes' hold exceptions on
# those crossings, so that the scan inputs, lockup latches and synchronizer inputs get their hold
# repair; sign-off judges them in the shift mode.
unset_path_exceptions -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
unset_path_exceptions -hold -from [get_clocks clk_link] -to [get_clocks clk_core]

# With test_mode free, the scan-out multiplexers put the chains' last flops, most of them on
# clk_core, in front of the link output pads, whose outputs are timed against lout_clk. That makes a
# setup path from clk_core to clk_link_out with 10 ps between their edges (7.142 and 10 ns
# periods), which no layout can meet and which exists only in shift and capture, where sign-off
# times it with the tester's in-phase clocks. Seen from the layout it misses by 7.6 to 8.5 ns, so
# every setup repair sizes the whole design for it and no slack can be given back for area. Where
# the part's layout view is "full", its setup is not timed here; its hold stays.
if {$::env(PART_LAYOUT_VIEW) eq "full"} {
  set_false_path -setup -from [get_clocks clk_core] -to [get_clocks clk_link_out]
}
