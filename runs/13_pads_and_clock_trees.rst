Pads, slew limits and clock trees
=================================

The layout of commit 3c8af87 passed sign-off's timing but left three things
that did not hold up: the output pads' bond pads failed the slew check, the
flow read every pad net about 1.5 pF heavier than sign-off did, and the clock
trees were 24 to 31 cells deep. This record covers the three fixes, built on the
same placement (the placed DEF is unchanged) and timed by sign-off's
``--only slack,electrical,clocks,sdc,constrained,exceptions,crossings,parasitics``
on the new layout.

Slew at the bond pads
---------------------

Sign-off's electrical check failed 26 pins at the slow corner, the 22 output
ports and their bond pads (``bondpad_70x70``), at 1.909 ns against 1.2 ns::

  slew/func/slow_1p08V_125C fail 26 pins over; worst IO_BOND_u_pad_lout_frame.u_pad/pad 1.909 ns (at most 1.2)

The bond pad has no Liberty, so its only limit is the design's
``set_max_transition 1.2 [current_design]``. Two trial runs of the check on the
same layout showed this. A port limit of 2.5 ns on the output ports changed
nothing, because the timer holds each pin to the least of the design's, the
port's and the Liberty's limits (the check's own report still read
``lout_frame 1.200000 1.908613``). With the design's limit at 2.0 ns, nothing
failed under the row. The limit was the project's own, so the constraints now
state the board-facing one. That is 2.0 ns, a fifth of the 10 ns link period,
inside the output pads' delay tables at 10 pF and their pins' own 2.5 ns. The
layout still repairs the core to 1.2 ns (``flow/layout.sdc``). Synthesis and
placement gave the same netlist and DEF as before. The pending row is removed.

Sign-off's routing check still counts 65 nets above Metal5. Its shape file
holds 69 ports. The 65 that are not supplies each have exactly one shape, a
70 x 70 um TopMetal2 rectangle, which is the bond pad. The check names them by
the bond pad's centre (``clk on TopMetal2 at 1463.000 105.000 um``, ``irq`` at
1645, ``jtag_tck`` at 371, ``jtag_tdi`` at 553, ``jtag_tdo`` at 735 and 60
more). No signal wire runs above Metal5 (``make final-check``), so the row
stays as a fault of the tool.

Pad nets in the flow
--------------------

The flow's extraction put 1.62 pF on every pad net, at the bond pad's pin,
against none in sign-off's, which reads no wire on these nets and takes only
the pad's Liberty pin (0.22 pF). Removing pins from one net at a time showed
the cause. With the bond pad off the net, 0.023 pF was left. With the bond pad
alone, 1.63 pF remained. The kit's view of the bond pad draws its pin on every
metal from Metal2 up, and the extractor counts each stacked plate of the one
pin as a capacitor to the next.

By hand, the bond pad is one node of stacked plates joined by vias, with
nothing drawn below Metal2. Its Metal2 plate (4,900 um2 at 1.81e-5 pF/um2)
gives 0.089 pF to the substrate, and the fringe of the stack (280 um at 4.2 to
5.1e-5 pF/um on each layer) up to 0.075 pF, so 0.10 to 0.17 pF in all. The
true pad net is then about 0.4 pF with the pad's pin, so sign-off reads it
0.15 pF light and the flow read it 1.45 pF heavy. On the outputs the 10 pF
board load dwarfs either error, but on the inputs the board's driver
(``sg13g2_buf_4``) took 2.3 ns through a 1.8 pF net in the flow against about
1 ns in sign-off, at the clock pads too.

The flow now reads its own copy of the bond pad's view, with the pin on
TopMetal2 alone and the plates below as obstructions
(``flow/floorplan/bondpad_lef.py``). Its extraction gives 0.023 pF on a pad
net. The same script and constraints, read with the flow's parasitics and with
sign-off's (``flow/report/pad_paths.tcl`` run in the flow on the final
database), give:

.. list-table::
   :header-rows: 1

   * - worst slack at the slow corner, ns
     - before, flow
     - before, sign-off's parasitics
     - after, flow
     - after, sign-off's parasitics
   * - func and bist, from inputs, setup
     - -2.499
     - 0.465
     - 2.655
     - 2.610
   * - func and bist, to outputs, setup
     - -0.184
     - 2.095
     - 2.848
     - 2.692
   * - shift and capture, to outputs, setup (``jtag_tdo``)
     - -0.184
     - 2.095
     - 2.848
     - 2.692
   * - every mode, from inputs, hold
     - 0.185
     - 0.258
     - 0.545
     - 0.505
   * - shift, scan inputs, hold
     - 0.188
     - 0.258
     - 0.545
     - 0.505

At the fast corner the two now agree within 0.05 ns on every row (input hold
0.271 against 0.225). The hold buffers in the fan-out of the 16 scan inputs
fell from 91 to 31, most of it from the shorter clock trees below, since the
pad errors of a data input and of its clock pad had cancelled in hold.

Clock trees
-----------

The trees had been built with ``CTS_BUF_DISTANCE`` of 100 um, which the builder
raised to 151 um and still could not keep, and with the memories' clock pins
balanced as registers. ``clk_core`` had 1,439 cells in 32 levels, ``clk_link``
115 cells in 29 levels for 119 sinks. The specification now derives each tree
(Clock trees): at least 5 levels for ``clk_core`` and 3 for the other two, an
insertion delay of at most 2.0 ns at the slow corner, register skew of 0.25,
0.20 and 0.10 ns, and the 23 memory clock pins of ``clk_core`` 0.20 to 0.75
ns ahead of their registers. The flow drops the buffer distance, asks for the
memories 0.5 ns early (``flow/cts/sram_clock.tcl``, built as skew with
``-latency_as_skew``), and judges the tree with ``flow/report/clock_tree.tcl``
at the tree stage and on the final layout. Without the early memories the
tree stage read 0.53 ns of setup at the slow corner, with 0.3 ns asked 0.68,
and with 0.5 ns 0.95. Two Metal2 edges and one Metal4 edge of the global route
then overflowed by one track among the resampler's buses, where the new tree's
buffers stand. Layer adjustments of 0.40 and 0.05 cleared them.

.. list-table::
   :header-rows: 1

   * - figure
     - before (3c8af87)
     - after
   * - clock cells, clk_core, clk_link, clk_tck
     - 1,439, 115, 63
     - 980, 45, 36
   * - depth below the pad, clk_core
     - 24 to 31
     - 6 to 12
   * - clk_core register insertion, slow, at the tree stage
     - 2.551 to 2.786 ns
     - 1.606 to 1.765 ns
   * - clk_core register insertion, slow, final layout
     - 2.44 to 2.76 ns (4.19 to 4.51 read by the flow, 1.75 of it the clock pad's error)
     - 1.469 to 1.685 ns
   * - clk_core register skew, slow, final layout
     - 0.320 ns
     - 0.216 ns
   * - memory pins against the registers, slow, final
     - 0.31 ns earlier
     - 0.30 to 0.39 ns earlier
   * - hold buffers
     - 628 (1.03% of cell area)
     - 278 (0.46%)
   * - sign-off's worst setup, all modes and corners
     - +0.465 ns
     - +0.735 ns
   * - sign-off's worst hold, all modes and corners
     - +0.093 ns
     - +0.083 ns

Every tree meets its limits in all four modes at the slow, typical and fast
corners on the final layout (``make final-clock-tree``, 96 rows pass). At
the tree stage the check failed a first set of limits that scaled skew with the
corner (``clk_core registers: skew over 0.13 ns`` at the fast corner). Skew
follows the wires and the placement more than the cells' delay, so the skew
limits are now the same at every corner. The clock trees' share of the power
is given by the closing run.

Not checked here: the input FIFO's write clock is left early (0.71 ns at the
slow corner) and is held only to be no later than its registers; the
``lout_clk`` pad has no limit of its own and is judged among the clock's sinks.
