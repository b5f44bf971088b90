# the tester drives clk and lin_clk in phase, so clk_core and clk_link are timed together
set core_period 40.0
set link_period 40.0
set tck_period 100.0
source [file join [file dirname [info script]] cru_chip_common.tcl]

# mode
# scan mode needs the scan mode instruction in the TAP
set_case_analysis 1 [get_pins {u_core.u_tap.scan_mode_active*/Q}]
# the tester holds test_mode high to shift the chains
set_case_analysis 1 [get_ports test_mode]
# the tester holds rst_n high throughout scan
set_case_analysis 1 [get_ports rst_n]
