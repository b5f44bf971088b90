source $::env(SDC_FILE)

# the scan enable stays free in the layout, so that the shift paths get their hold repair,
# while sign-off holds it by case analysis in each mode
unset_case_analysis [get_ports test_mode]
unset_case_analysis [get_pins {u_core.u_tap.scan_mode_active*/Q}]

# scan mode comes from one test access port register that stays static while the chip runs,
# so paths from it are not timed in the layout; sign-off holds it by case analysis in each mode
set_false_path -from [get_cells {u_core.u_tap.scan_mode_active*}]
