# the tester pulses only one of clk and lin_clk in each capture cycle, so the two domains meet only
# through their synchronizers, as in the functional modes
set core_period 20.0
set link_period 20.0
set tck_period 100.0
source [file join [file dirname [info script]] cru_chip_common.tcl]

# mode
# scan mode needs the scan mode instruction in the TAP
set_case_analysis 1 [get_pins {u_core.u_tap.scan_mode_active*/Q}]
# the tester holds test_mode low for the capture cycle
set_case_analysis 0 [get_ports test_mode]
# the tester holds rst_n high throughout scan
set_case_analysis 1 [get_ports rst_n]

# core and link crossings
# with one clock pulsed per capture, Gray pointers and handshakes reach the other domain's synchronizers, so these paths need only a bound of one core cycle
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link] $core_period
# no capture pulses both clocks, so a path between them never launches and captures in one cycle and no hold check applies
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
# with one clock pulsed per capture, Gray pointers and handshakes reach the other domain's synchronizers, so these paths need only a bound of one core cycle
set_max_delay -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core] $core_period
# no capture pulses both clocks, so a path between them never launches and captures in one cycle and no hold check applies
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]
