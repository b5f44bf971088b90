# What both parts share: memories, pad views, modes, crossings, scan and retimed registers. The
# parts differ only in their design (lane count and part number, by define), build folder and limits.

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# pad cells' timing, beside the standard cells of each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the list replaces the kit's: the I/O cells and bond pads are not in it, and the layout checks read both
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef", "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef", "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# The locked limits have no entry for the forwarded clock, the board driver or the link ports in
# the scan modes; without these the sdc check fails on the SDC's uncertainty on clk_link_out, its
# set_driving_cell and the scan modes' port delays. Each only adds a bar that the SDC meets.
[[timing.clock]]
name = "clk_link_out"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_link_out"
modes = ["capture"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "clk_link_out"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["lin_data*", "lin_valid", "lin_frame"]
modes = ["shift", "capture"]
input_ns = [1.0, 4.5]

[[timing.port]]
name = ["lout_z*", "lout_valid", "lout_frame"]
modes = ["shift", "capture"]
output_ns = [1.0, 5.0]

# output pads
[[timing.macro_pin]]
name = ["u_pad_lout_*.u_pad/pad", "u_pad_spi_miso.u_pad/pad", "u_pad_jtag_tdo.u_pad/pad", "u_pad_irq.u_pad/pad"]
reason = "a board load of 10 pF is above the output pads' Liberty max_capacitance at the slow corner, 2.6 pF for the 30 mA cell and 2.1 pF for the 16 mA cell that the link uses after the drive ECO, but within their delay tables"

# chip reset, constant in shift and capture where the tester holds it high
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "chip reset, asserted at once and released by a two-flop reset synchronizer on each of clk_core, clk_link and clk_tck"

# spi
[[crossing]]
scheme = "synchroniser"
from = ["spi_sclk", "spi_cs_n", "spi_mosi"]
reason = "SPI pins, asynchronous to clk, each taken by a two-flop synchronizer on clk_core"

# input FIFO
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_in_fifo.write_gray", "u_core.u_in_fifo.read_gray"]
reason = "Gray pointers of the input FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_in_fifo.core_hold_request", "u_core.u_in_fifo.link_hold"]
reason = "clear handshake of the input FIFO, levels held until the other side answers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_unpack.take_enable", "u_core.u_link_rx.take_ack", "u_core.u_link_rx.stop_damaged"]
reason = "run handshake of the input link, levels held until the other side answers; the stop's damage flag changes with the acknowledge's fall and is read only behind it"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_rx.drop_toggle"]
reason = "input buffer overflow events, one toggle for each run of dropped beats, at least two link cycles apart, taken by a two-flop synchronizer and an edge detector on clk_core"

# transmitter
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_tx.write_gray", "u_core.u_link_tx.read_gray"]
reason = "Gray pointers of the transmitter's FIFO"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_link_tx.core_active", "u_core.u_link_tx.link_active"]
reason = "restart handshake of the transmitter's FIFO, levels held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_link_tx.slot_data", "u_core.u_link_tx.slot_frame"]
reason = "transmitter FIFO words, written before the Gray write pointer moves and read on clk_link only behind its synchronized copy"

# TAP and memory test
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_tap.bist_start_active"]
reason = "start request from the TAP, a TCK register taken by a two-flop synchronizer on clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_bist.result_done"]
reason = "memory test done flag, taken by a two-flop synchronizer on clk_tck"

[[crossing]]
scheme = "qualified"
from = ["u_core.*.bist_fail", "u_core.*.bist_fail_addr"]
reason = "memory test results, static once done is set, captured by the TAP only behind the synchronized done flag"

# scan
[[inserted]]
hold = { test_mode = 0, "u_core.u_scan_out_*/A" = 0 }
ports = ["lin_data[0]", "lin_data[1]", "lin_data[2]", "lin_data[3]", "lin_data[4]", "lin_data[5]", "lin_data[6]", "lin_data[7]",
         "lin_data[8]", "lin_data[9]", "lin_data[10]", "lin_data[11]", "lin_data[12]", "lin_data[13]", "lin_data[14]", "lin_data[15]"]
stage = "layout"
reason = "scan flops and chains are added in the layout, with test_mode as scan enable, lin_data[15:0] as chain inputs and the chain ends on the scan output buffers that lout_z[15:0] take in scan mode"

# lockup latches between the core and link clocks' stretches of the scan chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "negative-level lockup latches that the scan stitcher places where a chain passes between the clk_core and clk_link trees; transparent only while the clock of the flop before them is low, and idle outside shift"

# In capture, lout_z[15:0] show the last flop of each chain, most of them on clk_core, against the
# forwarded link clock. The tester strobes them only while shifting, with both clocks in phase.
[[crossing]]
scheme = "other"
from = ["u_core.*"]
to = ["lout_z*"]
modes = ["capture"]
reason = "scan chain outputs on lout_z[15:0], which the tester strobes only in shift, where clk and lin_clk run in phase; the capture cycle never samples them"

# synthesis keeps every register but simplifies the order queue's next state with facts that hold
# from reset on, which a register-by-register comparison cannot follow; the sequential equivalence
# check of the placed netlist against the RTL proves them
[[retimed]]
registers = ["u_core.u_resampler.order_end*", "u_core.u_resampler.word_end"]
reason = "synthesis simplifies the resampler's word-order queue with facts that hold from reset on; the sequential equivalence check proves these registers"

# at two lanes the resampler's issue window counts each issue cycle, and synthesis at the two-lane
# part's effort simplifies the count and its history with facts that hold from reset on (the
# count is the history's sum); at one lane the rtl check follows them
[[retimed]]
registers = ["u_core.u_resampler.allow_count*", "u_core.u_resampler.allow_history*"]
reason = "synthesis simplifies the resampler's issue window count and history with facts that hold from reset on; the sequential equivalence check proves these registers"

# power at the sustained stress workload: each part's configuration gives the window of back-to-back
# profiles in its workload run (make stress-window checks it against the run)
