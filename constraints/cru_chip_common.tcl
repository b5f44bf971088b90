# clocks
create_clock -name clk_core -period $core_period [get_ports clk]
create_clock -name clk_link -period $link_period [get_ports lin_clk]
create_clock -name clk_tck -period $tck_period [get_ports jtag_tck]
create_generated_clock -name clk_link_out -source [get_ports lin_clk] -divide_by 1 [get_ports lout_clk]

set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 10.0 [all_outputs]
set_max_fanout 8 [current_design]

# slew
# The timer holds each pin to the least of the design's limit, its port's and its Liberty's, so a
# port cannot be given more than the design. The design's limit is therefore the board-facing one.
# The output pads drive the 10 pF load with 1.91 ns edges at the slow corner, inside their delay
# tables and their pins' own 2.5 ns. The link outputs need edges within a fifth of the 10 ns link
# period; the host outputs run at 10 MHz at most (SPI, TCK) and need less. The layout repairs the
# core to 1.2 ns on its own.
set_max_transition 2.0 [current_design]

# link input
set link_inputs [get_ports {lin_data* lin_valid lin_frame}]
set_input_delay -clock clk_link -max 4.5 $link_inputs
set_input_delay -clock clk_link -min 1.0 $link_inputs

# link output
set link_outputs [get_ports {lout_z* lout_valid lout_frame}]
set_output_delay -clock clk_link_out -max 5.0 $link_outputs
set_output_delay -clock clk_link_out -min 1.0 $link_outputs


# test access port
set tap_inputs [get_ports {jtag_tms jtag_tdi jtag_trst_n}]
set_input_delay -clock clk_tck -max [expr {0.4 * $tck_period}] $tap_inputs
set_input_delay -clock clk_tck -min 0.0 $tap_inputs
set_output_delay -clock clk_tck -max [expr {0.4 * $tck_period}] [get_ports jtag_tdo]
set_output_delay -clock clk_tck -min 0.0 [get_ports jtag_tdo]

# TAP and core crossings
# the memory test's done flag reaches the TAP through a two-flop synchronizer and its results are static when read behind it, so these paths need only a bound
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_tck] $core_period
# the first stage of the done synchronizer takes any metastability and the results are static when read, so no hold check applies
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_tck]
# the TAP's start request enters the core through a two-flop synchronizer, so its path needs only a bound
set_max_delay -ignore_clock_latency -from [get_clocks clk_tck] -to [get_clocks clk_core] $core_period
# the first stage of the start synchronizer takes any metastability, so no hold check applies
set_false_path -hold -from [get_clocks clk_tck] -to [get_clocks clk_core]

# spi
set spi_inputs [get_ports {spi_sclk spi_cs_n spi_mosi}]
set spi_sync [get_pins {u_core.u_spi.u_sync_*.stage1*/D}]
# the SPI pins are asynchronous to clk and go only to two-flop synchronizers, which need a bound on the wire and no setup check
set_max_delay -ignore_clock_latency -from $spi_inputs -to $spi_sync $core_period
# the first stage of each SPI synchronizer takes any metastability, so no hold check applies
set_false_path -hold -from $spi_inputs -to $spi_sync

# host outputs
set host_outputs [get_ports {irq spi_miso}]
# the host samples irq and spi_miso without reference to clk, so they are only held to 10 ns after the clk edge at its pin
set_max_delay -from [get_clocks clk_core] -to $host_outputs 10.0
