# The memories' clock pins are asked to come earlier than the registers by SRAM_CLOCK_EARLY, and
# the tree builds the difference as skew and then drops the request. The read path from the clock
# to the data-out flops binds; the address and write paths into the memories have ns to spare.
set sram_clocks {}
foreach pin [get_pins -hierarchical *.u_macro/*CLK] {
  if {![string match *u_in_fifo_mem.u_macro/A_CLK [get_full_name $pin]]} {
    lappend sram_clocks $pin
  }
}
if {[llength $sram_clocks] != 23} {
  utl::error FLW 771 "Expected the 23 memory clock pins on clk_core, found [llength $sram_clocks]."
}
set_clock_latency -$::env(SRAM_CLOCK_EARLY) $sram_clocks
