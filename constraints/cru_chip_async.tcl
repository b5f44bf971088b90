# chip reset
set reset_sync [get_pins {u_core.u_core_rst_sync.stage*/RESET_B u_core.u_link_rst_sync.stage*/RESET_B u_core.u_tap.u_rst_sync.stage*/RESET_B}]
# rst_n is asynchronous and reaches only the three reset synchronizers, which release it on their own clocks
set_max_delay -ignore_clock_latency -from [get_ports rst_n] -to $reset_sync $core_period
# the reset synchronizers assert at once and release through their second stage, so no removal check applies
set_false_path -hold -from [get_ports rst_n] -to $reset_sync

# core and link crossings
# Gray pointers and handshakes reach link synchronizers and the transmitter's words are read only behind its pointer, so these paths need only a bound of one core cycle
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link] $core_period
# the first stage of each synchronizer on clk_link takes any metastability, so no hold check applies
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]
# Gray pointers and handshakes reach core synchronizers, so these paths need only a bound of one core cycle
set_max_delay -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core] $core_period
# the first stage of each synchronizer on clk_core takes any metastability, so no hold check applies
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]

# scan inputs
set scan_inputs [get_pins {u_pad_lin_data_0.u_pad/p2c u_pad_lin_data_1.u_pad/p2c u_pad_lin_data_2.u_pad/p2c u_pad_lin_data_3.u_pad/p2c u_pad_lin_data_4.u_pad/p2c u_pad_lin_data_5.u_pad/p2c u_pad_lin_data_6.u_pad/p2c u_pad_lin_data_7.u_pad/p2c u_pad_lin_data_8.u_pad/p2c u_pad_lin_data_9.u_pad/p2c u_pad_lin_data_10.u_pad/p2c u_pad_lin_data_11.u_pad/p2c u_pad_lin_data_12.u_pad/p2c u_pad_lin_data_13.u_pad/p2c u_pad_lin_data_14.u_pad/p2c u_pad_lin_data_15.u_pad/p2c}]
# lin_data[15:0] also reach the scan data pin of each chain's first flop, which samples it only with its scan enable high; test_mode holds every enable low in this mode, so these paths keep only a bound of one link cycle, and the shift mode times them in full
# The scan flops are swapped in after the floorplan, so synthesis and the floorplan read these constraints without them, and the bound applies wherever the netlist has them.
set scan_data_pins [get_pins -quiet */SCD]
if {[llength $scan_data_pins] > 0} {
  set_max_delay -ignore_clock_latency -through $scan_inputs -to $scan_data_pins $link_period
}
