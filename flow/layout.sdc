source $::env(SDC_FILE)

# the core's edges are held to 1.2 ns in the layout, within the board-facing 2.0 ns that sign-off reads
set_max_transition 1.2 [current_design]

# the scan enable stays free in the layout, so that the shift paths get their hold repair,
# while sign-off holds it by case analysis in each mode
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_pins {u_core.u_tap.scan_mode_active*/Q}]

# scan mode comes from one test access port register that stays static while the chip runs,
# so paths from it are not timed in the layout; sign-off holds it by case analysis in each mode
set_false_path -from [get_cells {u_core.u_tap.scan_mode_active*}]

# In shift the tester drives clk and lin_clk in phase, so a path between the core and link clocks
# must hold as within one clock. The layout takes back the functional modes' hold exceptions on
# those crossings, so that the scan inputs, lockup latches and synchronizer inputs get their hold
# repair; sign-off judges them in the shift mode.
unset_path_exceptions -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
unset_path_exceptions -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
