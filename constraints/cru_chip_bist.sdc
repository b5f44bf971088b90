set core_period 7.142
set link_period 10.0
set tck_period 100.0
source [file join [file dirname [info script]] cru_chip_common.tcl]

# mode
# the memory test runs with the TAP out of the scan mode instruction, which holds scan mode off
set_case_analysis 0 [get_pins {u_core.u_tap.scan_mode_active*/Q}]
# the memories take the test controller's inputs while the test runs
set_case_analysis 1 [get_pins {u_core.u_bist.bist_en*/Q}]
# test_mode acts only in scan mode and the board holds it low otherwise
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] cru_chip_async.tcl]
