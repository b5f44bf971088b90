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

# The input FIFO's write clock on clk_link is asked LINK_FIFO_EARLY early as well, where the part
# builds no link trunk and sets it (flow/parts.mk); flow/cts/link_trunk.tcl asks it where the part
# builds one.
if {$::env(LINK_TRUNK) ne "1" && [info exists ::env(LINK_FIFO_EARLY)] && $::env(LINK_FIFO_EARLY) ne ""} {
  set fifo_clocks [get_pins -hierarchical *u_in_fifo_mem.u_macro/A_CLK]
  if {[llength $fifo_clocks] != 1} {
    utl::error FLW 772 "Expected the input FIFO's write clock pin alone, found [llength $fifo_clocks]."
  }
  set_clock_latency -$::env(LINK_FIFO_EARLY) $fifo_clocks
}
