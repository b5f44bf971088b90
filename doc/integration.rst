Integration Notes
=================

``cru_chip`` is a single die of 2,390 x 2,390 um in IHP SG13G2. A ring of the
kit's I/O cells holds its 81 pads, 65 for signals and 16 for supplies. Each
pad has a 70 x 70 um bond pad (the kit's ``bondpad_70x70``) on its outer edge,
and the kit's seal ring surrounds the whole. The core runs from a 1.2 V supply
and the I/O cells from 3.3 V. The behaviour at the pins is given in the
Interface manual, and the internal organisation in the Specification. These
notes give what a board and a package need from the die. The two-lane part
``cru_chip_dual`` (release 1.1) has a die of its own, and the section Two-lane
part gives where it differs.

Figures measured on the layout change with every sign-off run, so each one
below names its run. Most come from ``make signoff`` on a clean checkout of
commit 2cd8722, the build of release 1.0, which is called the release run
below. Since release 1.6 the released layout of each part is an ECO of its
routed layout that changes the link outputs' cell and nothing else
(Simultaneous switching on the output link); the figures of the link's
outputs name release 1.6's runs, and the input pads' simulation under the
link's bounce names release 1.7's. Release 1.9 is a new layout of each part,
of the RTL mended for the faults at the pins, under the same outline, pad
ring, power grid and ECO: its pinout is release 1.8's (``make final-pinout``),
and so are the pads' simulations, which depend on the pinout and the pad cells
alone (``make final-ssn``). Figures of timing, clock trees, power and the scan
patterns below that name an earlier run are superseded by the README's targets
table, which gives release 1.9's.

Die and pad ring
----------------

Coordinates are in um from the south-west corner of the die.

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - item
     - extent
     - source
   * - die
     - (0, 0) to (2390, 2390)
     - Specification, Floorplan
   * - seal ring
     - 25 to 36.4 um in from each die edge
     - seal ring GDS of the release run
   * - bond pads
     - 70 to 140 um in from the edge, centres 105 um in, each centred on its
       I/O cell
     - final DEF of the release run
   * - I/O cells and corner cells
     - 140 to 320 um in from the edge
     - Specification, Floorplan
   * - core supply ring
     - 320 to 355 um in from the edge
     - Specification, Floorplan
   * - core
     - (355.20, 355.32) to (2034.80, 2034.68)
     - Specification, Floorplan
   * - keep-out
     - (1734.72, 1733.64) to (2034.72, 2033.64)
     - final DEF of the release run

The keep-out holds no cell, signal wire, fill or TopMetal1 shape. Only the
TopMetal2 supply straps cross it (Specification, Macro placement).

The pads of a side are spread evenly over the 1,750 um between its two corner
cells, so the pitch follows the number of pads on the side. The order of the
pads, the centre of every bond pad and each pad's cell are listed in the
Pinout, ``doc/pinout_eco.txt`` for the released layout (the output link drive
ECO of release 1.6). ``doc/pinout.txt`` is release 1.5's layout, whose link
outputs used the 30 mA cell, and differs from it in that column alone.

.. list-table::
   :header-rows: 1
   :widths: 10 8 42 28 12

   * - side
     - pads
     - signal pads
     - supply pads
     - pitch
   * - west
     - 21
     - ``lin_data[16:0]``
     - 2 VDD, 2 VSS
     - 83 um
   * - north
     - 20
     - ``lin_clk``, ``lin_valid``, ``lin_frame``, ``lin_data[29:17]``
     - VDD, VSS, IOVDD, IOVSS
     - 87 um
   * - east
     - 21
     - ``lout_z[15:0]``, ``lout_clk``, ``lout_valid``, ``lout_frame``
     - IOVDD, IOVSS
     - 83 um
   * - south
     - 19
     - JTAG, SPI, ``rst_n``, ``clk``, ``test_mode``, ``irq``
     - 2 VDD, 2 VSS, IOVDD, IOVSS
     - 91 um

Pitches are read from the final DEF of the release run.

Supplies
--------

.. list-table::
   :header-rows: 1
   :widths: 10 10 10 25 45

   * - net
     - nominal
     - pads
     - sides
     - carries
   * - VDD
     - 1.2 V
     - 5
     - west 2, north 1, south 2
     - standard cells, the 11 SRAMs (``VDD!`` and ``VDDARRAY!``) and the core
       side of every I/O cell
   * - VSS
     - 0 V
     - 5
     - west 2, north 1, south 2
     - return of VDD
   * - IOVDD
     - 3.3 V
     - 3
     - north, east, south
     - the I/O cells' drivers and receivers
   * - IOVSS
     - 0 V
     - 3
     - north, east, south
     - return of IOVDD

Every VDD and VSS pad has its own strap, up to 30 um wide, from its rail to
the core ring of its net, ten straps in all. The VDD straps run on TopMetal2.
The VSS straps run on TopMetal2 on the west side and on TopMetal1 on the north
and south sides, where they pass under the outer VDD ring. IOVDD and IOVSS
feed only the pad ring's I/O rails, which the abutting I/O cells, fillers and
corners carry round the die. The east side has an I/O pair and no core pair,
because its 19 output drivers switch together (Specification, Pads by side).

All 16 supply pads must be bonded. The IR drop figures below assume that the
five VDD and five VSS pads all feed the grid.

Sign-off times the chip at three corners, and the board must keep the
supplies and the temperature inside them:

.. list-table::
   :header-rows: 1

   * - corner
     - VDD
     - IOVDD
     - temperature
   * - slow
     - 1.08 V
     - 3.0 V
     - 125 °C
   * - typical
     - 1.20 V
     - 3.3 V
     - 25 °C
   * - fast
     - 1.32 V
     - 3.6 V
     - -40 °C

Board requirements
------------------

Loads and inputs
~~~~~~~~~~~~~~~~

The 19 outputs of the output link, ``lout_clk`` included, use the kit's
16 mA output cell since release 1.6, and ``jtag_tdo``, ``spi_miso`` and
``irq`` the 30 mA cell (Simultaneous switching on the output link, below;
the Pinout names each pad's cell). Every output is timed into 10 pF. That
load is above the cells' Liberty limits of 2.1 pF (16 mA) and 2.6 pF (30 mA)
but inside their delay tables (Specification, Timing), and a larger board load
was not timed. Into 10 pF the link's edge at the bond pad takes 2.812 ns at
the slow corner and the 30 mA cells' 1.909 ns (release 1.6 runs), within the
board-facing slew limit of 3.0 ns that the constraints set, which lets an edge
of the link end within half the link period with a fifth in hand. The timer
measures that edge between 20% and 80% of the swing, the standard cells'
thresholds. Between 10% and 90%, as the I/O cells' own tables give it, the
link's edge takes 3.55 ns (falling) and 3.75 ns (rising) at the slow corner
and 1.62 ns and 1.73 ns at the fast corner; the circuit simulation gives
3.38 to 3.66 ns and 1.49 to 1.57 ns (Simultaneous switching on the output
link, below).

Inputs are timed as driven by the kit's ``sg13g2_buf_4`` at each pin, so a
slow board edge adds delay that was not analysed. The input cells have no pull
resistors, and every input must be driven or tied. ``test_mode`` must be held
low except on a tester, since the functional and BIST modes are timed with it
low. ``jtag_trst_n`` needs a pull-down, as described under Resets and
power-up.

A tied input must be tied through at most 22 kohm, to board ground or to the
board's IOVDD, and a driven input needs a driver of 50 ohm or less, which is
what was simulated. The I/O rails bounce while the link switches, and the
input cells' protection diodes then lift a tied-low input's pad: at the fast
corner with 2.5 nH per I/O supply pad and the data falling with the south
outputs, a 10 kohm tie lets the pad rise to 0.439 V, and the level shifter's
input comes within 0.177 V of the input's 0.614 V threshold, where the
specification asks for 0.132 V (10% of VDD; Specification, Inputs under the
link's bounce). With 22 kohm the margin is 0.138 V, with 47 kohm 0.117 V and
with 100 kohm 0.108 V. A tied-high input keeps over 2.3 V above the threshold
at any of these values, and a driven input moves by 17 mV at most. The core
side of a quiet input (``p2c``) moves by 0.04% of VDD at most
(``doc/ssn_inputs.txt``, ``make ssn-inputs``; Simultaneous switching on the
output link, below).

Clocks
~~~~~~

All inputs are sampled on the rising edge of their clock. The three input
clocks are asynchronous to each other in operation.

.. list-table::
   :header-rows: 1
   :widths: 14 14 22 50

   * - pin
     - clock
     - frequency
     - use
   * - ``clk``
     - ``clk_core``
     - 140 MHz (7.142 ns)
     - core pipeline, SPI oversampling, registers, BIST and the SRAMs' core
       ports
   * - ``lin_clk``
     - ``clk_link``
     - 100 MHz (10 ns)
     - link receiver, the input FIFO's write port and the link output flops
   * - ``lout_clk``
     - ``clk_link_out``
     - 100 MHz
     - output, ``lin_clk`` forwarded from the link transmitter's branch of
       the clock tree
   * - ``jtag_tck``
     - ``clk_tck``
     - at most 10 MHz (100 ns)
     - TAP only, ``jtag_tdo`` changes on the falling edge
   * - ``clk`` and ``lin_clk``, scan shift
     - both
     - 25 MHz (40 ns)
     - driven in phase by the tester
   * - ``clk`` or ``lin_clk``, scan capture
     - one of the two
     - 50 MHz (20 ns)
     - only one clock is pulsed in each capture cycle (Scan Hand-off, Capture)

The constraints carry 0.2 ns of setup and 0.05 ns of hold uncertainty on every
clock. The board's clock sources may have up to 0.1 ns of cycle-to-cycle
jitter, and the rest is held for the chip. The link's switching moves an edge
of ``clk``, ``lin_clk`` or ``jtag_tck`` at the input cell's core side by at
most 6 ps later or 4 ps earlier, and shortens a cycle by at most 8 ps, at the
fast corner with 2.5 nH per I/O supply pad (9 ps at 3 nH), and every edge
crosses the input's threshold once (Simultaneous switching on the output
link, below). ``lin_clk``'s high and low times must each be 40% to 60%
of its period. ``lin_clk`` may stop while no beat is in flight and the output
link is idle. A stop or start by RUN, PIPE_RESET and the memory test then
complete only once it runs again.

Timing at the pins
~~~~~~~~~~~~~~~~~~

The constraints time every interface at the chip's pins against the clock at
its own pin. Board skew between a clock and its data must fit inside these
windows.

.. list-table::
   :header-rows: 1
   :widths: 25 30 45

   * - pins
     - constraint
     - requirement at the pins
   * - ``lin_data``, ``lin_valid``, ``lin_frame``
     - input delay 1.0 ns min, 4.5 ns max, against rising ``lin_clk``
     - the sender changes them no earlier than 1.0 ns and settles them no
       later than 4.5 ns after each rising edge of ``lin_clk``, which gives
       the chip 5.5 ns of setup and 1.0 ns of hold
   * - ``lout_z``, ``lout_valid``, ``lout_frame``
     - output delay 5.0 ns max, 1.0 ns min, against rising ``lout_clk``
     - the chip settles each output at least 5.0 ns before the next rising
       edge of ``lout_clk``, and changes it no earlier than 1.0 ns before the
       rising edge of its own cycle
   * - ``jtag_tms``, ``jtag_tdi``, ``jtag_trst_n``
     - input delay 0 to 40 ns against rising ``jtag_tck``
     - the board changes them no earlier than a rising edge of ``jtag_tck``
       and settles them within 40 ns after it
   * - ``jtag_tdo``
     - output delay 40 ns max, 0 min, against rising ``jtag_tck``
     - valid at least 40 ns before the rising edge that samples it
   * - ``irq``, ``spi_miso``
     - at most 10 ns after rising ``clk``
     - the host samples them without reference to ``clk``
   * - ``rst_n``, ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - asynchronous, through two-flop synchronizers
     - as in the Interface manual, sections Resets and SPI

The output window of the link therefore runs from 5.0 ns to 1.0 ns before each
rising edge of ``lout_clk`` at the pins. A host register clocked directly by
that edge has no hold guaranteed. The board or the host's input path must
delay the link outputs against ``lout_clk`` by at least 1.0 ns plus the host's
hold time, and by at most 5.0 ns less its setup time, trace skew included. In
release 1.6's run of ``cru_chip`` the link outputs changed up to about 0.24 ns
before the rising edge of ``lout_clk`` at the pins (output hold slack
+0.757 ns against the 1.0 ns bound, fast corner) and settled with 2.693 ns to
spare against the 5.0 ns bound at the slow corner, against +0.728 ns and
2.708 ns with release 1.5's 30 mA cells. Data and ``lout_clk`` pass through the
same cell, so the change of cell moved the window by 0.03 ns at most.
``lout_clk`` follows ``lin_clk`` at the pins by the clock tree and the output
pad's delay into 10 pF, 4.061 ns of it at the slow corner. The
host must therefore clock the link outputs with ``lout_clk``, not with
``lin_clk``.

Simultaneous switching on the output link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 16 ``lout_z`` outputs, ``lout_valid`` and ``lout_frame`` change together
after a rising edge of the link clock, at most once every 10 ns, while
``lout_clk`` rises. In the worst case all 18 switch the same way at once. Each
drives 10 pF through the kit's 16 mA output cell on the east side (the 30 mA
cell up to release 1.5), and their current returns through the I/O supply
pads. The east side has one pair, IOVDD and IOVSS at its north end (pads 39
and 40, Pinout). The I/O rails run unbroken round the pad ring, so the other
two pairs serve the east side as well: the north pair (pads 44 and 43) lies
next to the north-east corner and the south pair (pads 16 and 17) about 560 um
in from the die's east edge. The east side's 19 outputs sit between them.

``make ssn-sim`` simulates the link at transistor level with the kit's I/O
netlist and device models at the three corners of the I/O Liberty
(``flow/report/ssn_sim.py``; the reports are committed as
``doc/ssn_sim.txt`` and ``doc/ssn_sim_dual.txt``, ``make ci`` compares them
with a new run, and ``make signoff`` runs the part's again). The decks hold
the 19 link output cells and the six I/O supply pad cells on the pad ring's
rails, each supply pad behind a package inductance and 0.1 ohm, and 10 pF on
every output. In each case 17 data outputs switch together with ``lout_clk``
rising while the 18th stays low or high. The budget is 0.4 V on the quiet
output, half of the 0.8 V input low level of a 3.3 V host. The decks and what
they leave out are described in the run record Output switching noise.

.. list-table:: Largest quiet-output peak at 3 nH per supply pad (release 1.6)
   :header-rows: 1

   * - corner
     - 16 mA cell
     - 30 mA cell
     - first-order bound, 30 mA
   * - slow, 3.0 V
     - 0.097 V
     - 0.178 V
     - 0.23 V
   * - typical, 3.3 V
     - 0.230 V
     - 0.415 V
     - 0.58 V
   * - fast, 3.6 V
     - 0.411 V
     - 0.737 V
     - 1.19 V

The worst case is the fast corner with the data falling and the quiet output
held low. ``lout_clk`` crosses the host's 0.8 V and 2.0 V exactly once on
each edge in every case. The 16 mA cell's 10-90% edge into 10 pF is 3.6 ns
at the slow corner and 1.5 to 1.6 ns at the fast corner, and switching
together delays the outputs by up to 0.16 ns against one output alone.

The package and board need:

* all three IOVDD and all three IOVSS pads bonded, with at most 2.5 nH of
  bond wire and package per pad, at which the fast corner gives 0.367 V. At
  3 nH the fast corner gives 0.411 V, 11 mV over the budget. The 30 mA cell
  would need 1.0 nH;
* low-inductance decoupling between IOVDD and IOVSS at each pair's package
  pins, and unbroken IOVDD and IOVSS planes under the east side of the
  package;
* a host input on ``lout_clk`` with hysteresis, and a host sampling point
  well away from the data edge, as the output window above already asks.

The on-die IOVSS rail swings by up to 1.16 V at the fast corner with
2.5 nH when the data fall together with the south outputs (``jtag_tdo``,
``spi_miso``, ``irq``). The input pads share the rails. ``make ssn-inputs``
adds every input cell of the ring and the three south outputs to the decks,
each input behind its own bond wire, and simulates quiet inputs held low and
high by a 50 ohm driver or a 10 kohm tie, and edges of ``clk``, ``lin_clk``
and ``jtag_tck`` at every 0.25 ns across the bounce, at 3 nH and 2.5 nH per
I/O supply pad and the three corners (``flow/report/ssn_inputs.py``; reports
``doc/ssn_inputs.txt`` and ``doc/ssn_inputs_dual.txt``, written by ``make
ssn-inputs`` at commit a4f5c35 and repeated by release 1.7's ``make
final-ssn`` on both parts' built layouts; run record Input pads under the
link's bounce). At 2.5 nH every input meets the specification's
bars (Specification, Inputs under the link's bounce): no quiet input's core
side moves by more than 0.04% of VDD, the nearest comes within 0.177 V of its
threshold against the 0.132 V asked for, and no clock edge crosses twice or
moves by more than 6 ps. At 3 nH the tied-low inputs come within 0.130 V, 2 mV
short of the margin. The board needs, besides the items above and under
Loads and inputs and Clocks:

* ties of at most 22 kohm and drivers of 50 ohm or less on every input;
* at most 0.1 ns of cycle-to-cycle jitter on each clock source and
  ``lin_clk`` high and low for 40% to 60% of its period.

``make ssn-estimate`` writes a first-order estimate from the kit's I/O Liberty
at the three corners and the Pinout, for the 30 mA cell that the link used up to
release 1.5 (``flow/report/ssn_estimate.py``; the
generated report is committed as ``doc/ssn_estimate.txt`` and ``make ci``
compares it with a new run). The model is a first-order one:

* the output edge is the cell's 10-90% transition at 10 pF, the fastest over
  the tables' input slews;
* the output swings 80% of IOVDD in that time, so the full swing takes
  t_s = t_10-90 / 0.8, and the load current is a triangle of width t_s that
  carries C x IOVDD: peak current 2 C IOVDD / t_s, current edge
  dI/dt = 4 C IOVDD / t_s^2;
* the bounce is N x (L / n) x dI/dt for N outputs and n supply pads of the net
  in parallel, with no mutual inductance, no resistance of the ring rails and
  no slowing of the edges by the bounce itself. It is an upper bound, and
  figures far above the budget mean only that the bounce is too large.

The inductance of a supply pad's bond wire and package lead is an assumption,
3 nH, about a 2 mm bond wire and a short lead. Every figure scales with it.
The budget is 0.4 V, half of the 0.8 V input low level of a 3.3 V host.

.. list-table:: Estimate for 18 outputs switching together, 3 nH per supply pad
   :header-rows: 1

   * - corner
     - edge
     - 10-90% edge
     - peak current per output
     - dI/dt per output
     - bounce, east pair alone
     - bounce, three pairs
     - largest inductance per pad within 0.4 V, three pairs
   * - slow, 3.0 V
     - falling (IOVSS)
     - 2.54 ns
     - 18.9 mA
     - 11.9 mA/ns
     - 0.64 V
     - 0.21 V
     - 5.6 nH
   * - slow, 3.0 V
     - rising (IOVDD)
     - 2.44 ns
     - 19.7 mA
     - 12.9 mA/ns
     - 0.70 V
     - 0.23 V
     - 5.2 nH
   * - typical, 3.3 V
     - falling (IOVSS)
     - 1.67 ns
     - 31.6 mA
     - 30.3 mA/ns
     - 1.64 V
     - 0.55 V
     - 2.2 nH
   * - typical, 3.3 V
     - rising (IOVDD)
     - 1.62 ns
     - 32.5 mA
     - 32.1 mA/ns
     - 1.73 V
     - 0.58 V
     - 2.1 nH
   * - fast, 3.6 V
     - falling (IOVSS)
     - 1.22 ns
     - 47.3 mA
     - 62.1 mA/ns
     - 3.35 V
     - 1.12 V
     - 1.07 nH
   * - fast, 3.6 V
     - rising (IOVDD)
     - 1.18 ns
     - 48.8 mA
     - 66.1 mA/ns
     - 3.57 V
     - 1.19 V
     - 1.01 nH

The estimate is an upper bound on the simulation in every case, since the
bounce slows the edges and the 10 pF load filters the quiet output. A smaller
board load does not help much: the edges get faster as the load falls, and
``ssn_estimate.py --load-pf 5`` gives 0.99 V falling and 1.41 V rising at the
fast corner with three pairs at 3 nH. Both parts have the same pad order, so
more I/O supply pads on the east side would need a new pinout. The two-lane
part drives the bus through the same pads and logic at the same link rate:
each transfer switches the same outputs in the same way, so the figures above
hold for it (Two-lane part, below).

Pacing of the sender
~~~~~~~~~~~~~~~~~~~~

The chip is built with one lane, so the core spends two cycles on every beat
and drains 70 M beats a second against 100 M link cycles a second. The sender must keep
``lin_valid`` high for at most 70% of a profile's cycles and spread the beats
evenly, as the stress workload does with 7 beats in every 10 cycles. The
256-beat input FIFO absorbs only short bunching. While ``lin_valid`` stays
high the backlog grows by 0.3 beat a cycle, so at best about 850 back-to-back
beats fill the FIFO from empty, and a beat that finds it full is dropped
(Interface manual, Input link). The sustained profile rate is given in the
Interface manual, Throughput. ``FIFO_PEAK`` and ``OVERFLOW_COUNT`` show the
margin that a board actually has.

Resets and power-up
~~~~~~~~~~~~~~~~~~~

The TAP is reset only by ``jtag_trst_n`` and by its own Test-Logic-Reset
state, and ``rst_n`` does not reach its controller. The board must therefore
assert TRST at power-up. The order is:

#. Hold ``jtag_trst_n`` low from power-up through a pull-down resistor, until
   ``jtag_tck`` runs and a JTAG master drives the pin. A board that never uses
   JTAG keeps it low.
#. Hold ``rst_n`` low while the supplies rise, and keep it low for at least
   its minimum length (Interface manual, Resets) with ``clk`` and ``lin_clk``
   running, as the gate-level power-up run does. Each domain leaves reset on
   its own clock, through its reset synchronizer.
#. Hold ``test_mode`` low.
#. After ``rst_n`` rises, wait for BUFFERS_READY, then clear or load the grid
   before setting RUN (Interface manual, Control).

A board that resets the TAP with ``jtag_tms`` high instead of TRST must assert
``rst_n`` after that reset (Interface manual, Resets). The order of VDD and
IOVDD at power-up was not analysed.

Power
-----

Power is reported at the typical corner for three loads: the stress
workload, the steady stream of profiles in the bench's workload run
(Specification, Power), in the ``func`` mode; BIST through the TAP with
``clk`` at 140 MHz; and scan shift at 25 MHz with random data on all 16
chains. The core cells and memories draw from VDD, and the I/O cells' power,
almost all of it the output link's switching into the board load, from
IOVDD. The figures come from the release 1.6 run of commit d6c61e1, on the
output link drive ECO (run record Releases). The 16 mA cells draw less
internal power than release 1.4's 30 mA cells (0.14 mW against 0.47 mW a
link pad at the stress workload) for the same power into the board load, so
the I/O cells' share fell from 29.2 mW to 22.8 mW and the core's is
unchanged.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - stress workload
     - BIST
     - scan shift
     - run
   * - total power
     - 73.4 mW
     - 94.9 mW
     - 24.9 mW
     - sign-off power check; ``make final-test-power``
   * - memories
     - 6.3 mW
     - 53.5 mW
     - 1.3 mW
     - the same
   * - I/O cells
     - 22.8 mW
     - 12.4 mW
     - 11.9 mW
     - the same
   * - VDD current at 1.2 V
     - 42.1 mA
     - 68.7 mA
     - 10.9 mA
     - the same
   * - IOVDD current at 3.3 V
     - 6.9 mA
     - 3.8 mA
     - 3.6 mA
     - the same
   * - static IR drop at 1.25 times, limit 2%
     - VDD 0.639%, VSS 0.642%
     - VDD 0.760%, VSS 0.611%
     - VDD 0.213%, VSS 0.201%
     - ``make final-ir``; ``make final-test-power``
   * - current on the supply at 1.25 times, worst share of a limit
     - 35.2%
     - 49.5%
     - 11.8%
     - ``make final-em``; ``make final-test-power``

Sign-off's IR check reads 0.280% (3.35 mV) at 1.0 times the stress
workload's power against its limit of 1.6%, since it leaves the pads' own
current out. BIST draws the most from VDD.
The 1.25 times analyses put the I/O cells' power on the core grid as well, as
a bound. Neither IR analysis looks at IOVDD and IOVSS, and no dynamic drop was
analysed. The figures of release 1.0 (55.2 mW, IR drop 0.447% and 0.410% at
1.25 times) took the activity of the whole workload run, most of which is the
grid load over SPI, and are superseded, as are release 1.2's and 1.3's
(80.5 mW; IR drop 0.715% and 0.721%), whose layout release 1.4 replaced,
and release 1.4's and 1.5's with the 30 mA link cells (79.7 mW, BIST 98.3 mW,
scan shift 27.8 mW; IR drop 0.695% and 0.698% at the workload).

Hand-off views
--------------

``make handoff`` builds the views for the package and the board into the
build folder (``BUILD``), from the final layout. ``make handoff-check`` reads
every view back. The released layout is the output link drive ECO, whose views
``make FLOW_VARIANT=eco handoff`` writes into ``eco/handoff`` of the part's
build folder (``make signoff`` does it). Its netlist and LEF name each pad's
cell, ``sg13g2_IOPadOut16mA`` for the 19 link outputs and
``sg13g2_IOPadOut30mA`` for the three host outputs, as the Pinout does.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - view
     - content
   * - GDS
     - the whole chip with the kit's seal ring and the fill of Activ, poly and
       Metal1 to Metal5
   * - netlist
     - the final netlist twice, with the physical cells (fill and tap cells,
       the pad ring's corners and fillers, bond pads) and without them
   * - LEF
     - an abstract of the chip, its outline and pins
   * - Liberty
     - timing models of the chip in the ``func`` mode at the slow, typical
       and fast corners
   * - SPEF
     - the final layout's parasitics, one file for each extraction corner
   * - SDC
     - the constraints of each mode (``func``, ``bist``, ``shift``,
       ``capture``) as the timer reads them, beside the source constraints

``make handoff`` writes them into ``handoff`` in the part's build folder from
the final layout there, and ``make handoff-check`` reads every view back
against the kit's views. The SPEF is extracted before the GDS is filled, so it leaves out
the fill's capacitance, which adds about 2% to the signal nets (specification,
Metal fill and timing). The platform has one extraction rule set, so the slow
and fast SPEF scale its capacitance by 1.12 and 0.88, as sign-off does. The
Liberty models leave out the exceptions that name ``-through`` or ``-to``, so
they are stricter than the constraints on ``rst_n``, the SPI inputs and the
scan inputs.

Two-lane part
-------------

``cru_chip_dual`` (release 1.1) is a die and package of its own, with the same
81 pads, signals, sides and order as ``cru_chip``. Everything above holds for
it, but for the items below. Its figures come from ``make signoff
PART=cru_chip_dual`` on commit 4a9a661 (run records, Two-lane closure), the
layout that the release run rebuilt (run record Releases, Release 1.1).

Die and pad ring
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 45 25

   * - item
     - extent
     - source
   * - die
     - (0, 0) to (2505, 2505)
     - Specification, Two-lane part, Outline
   * - seal ring
     - the kit's seal ring at the part's die size: its EdgeSeal 32.2 to 36.4
       um in from each die edge, as in ``cru_chip``
     - seal ring GDS of the run
   * - bond pads, I/O cells, core supply ring
     - 70 to 140, 140 to 320 and 320 to 355 um in from the edge, as in
       ``cru_chip``
     - Specification, Floorplan
   * - core
     - (355.20, 355.32) to (2149.44, 2147.04)
     - final DEF of the run
   * - keep-out
     - (1849.44, 1847.04) to (2149.44, 2147.04)
     - final DEF of the run

The pads of a side are spread evenly over the 1,865 um between its corner
cells: 21 on the west at 88 um, 20 on the north at 92 um, 21 on the east at
88 um and 19 on the south at 97 um (``doc/pinout_dual.txt``). The bond pad
centres are listed there.

Every VDD and VSS pad has its own strap to the core ring but ``vss_0`` on the
west side, where the grid's straps leave no room for one: the grid's own 13.3
um TopMetal2 join from the pad's rail to the VSS ring feeds it there.

Clocks
~~~~~~

The clocks, constraints and budgets at the pins are ``cru_chip``'s. The tree
of ``clk_link`` is built in two groups (Specification, Two-lane part, Link
clock tree): the transmitter's registers and the ``lout_clk`` leaf hang on one
root, at the end of a trunk from the ``lin_clk`` pad along the core, and the
receiver and the input FIFO's write side on a second root, matched to the
first. On the final layout at the slow corner the transmitter's registers read
1.400 to 1.409 ns and the receiver's 1.436 to 1.483 ns from the ``lin_clk``
pin, and the leaf comes 0.020 ns after the transmitter's earliest register;
``clk_core`` reads 1.533 to 1.739 ns at its registers (``make
final-clock-tree``). The forwarded clock therefore leaves with the
transmitter's data, as in ``cru_chip``.

Power
~~~~~

The loads and their sources are those of ``cru_chip`` (Power), and the
figures come from the same release 1.6 run, on the output link drive ECO.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - stress workload
     - BIST
     - scan shift
     - run
   * - total power
     - 106.3 mW
     - 98.8 mW
     - 27.7 mW
     - sign-off power check; ``make final-test-power``
   * - memories
     - 13.2 mW
     - 53.5 mW
     - 1.1 mW
     - the same
   * - I/O cells
     - 36.3 mW
     - 12.4 mW
     - 12.6 mW
     - the same
   * - VDD current at 1.2 V
     - 58.3 mA
     - 71.9 mA
     - 12.6 mA
     - the same
   * - IOVDD current at 3.3 V
     - 11.0 mA
     - 3.8 mA
     - 3.8 mA
     - the same
   * - static IR drop at 1.25 times, limit 2%
     - VDD 1.335%, VSS 0.741%
     - VDD 1.039%, VSS 0.583%
     - VDD 0.339%, VSS 0.217%
     - ``make final-ir``; ``make final-test-power``
   * - current on the supply at 1.25 times, worst share of a limit
     - 51.3%
     - 51.1%
     - 12.6%
     - ``make final-em``; ``make final-test-power``

Sign-off's IR check reads 0.317% (3.80 mV) at 1.0 times the stress
workload's power. At two lanes the output link is busy about twice as often
as at one, and the I/O cells draw 36.3 mW against 22.8 mW. With that share on
the core grid, the stress workload is the largest load of the 1.25 times
analyses (132.9 mW), while BIST still draws the most from VDD. VDD's drop at
the workload, 1.335%, is the larger die's: its worst pin, at (1523.5, 1477.6)
um near the middle of the core, lies about 1,180 um from the nearest VDD pad's
strap (``vdd_1`` on the west side). The worst current is in the TopVia2 cuts
where that strap meets the core ring. The release 1.1 figures (56.7 mW, VDD
0.756% and VSS 0.337% at 1.25 times) took the whole workload run's activity,
those of releases 1.2 to 1.5 (116.4 mW, VDD 1.462% and VSS 0.812%) had the
30 mA link cells, and both are superseded.

Simultaneous switching
~~~~~~~~~~~~~~~~~~~~~~

``doc/ssn_sim_dual.txt`` is the circuit simulation of Board requirements,
Simultaneous switching on the output link, from the part's own pinout, and
``doc/ssn_estimate_dual.txt`` the first-order estimate. Each transfer switches
the same 18 outputs into the same 10 pF through the same cells and I/O supply
pads, and the two-lane pad ring is 115 um longer on each side, so the figures
are ``cru_chip``'s within 2 mV: with the 16 mA cell 0.411 V at the fast corner
at 3 nH per supply pad and 0.367 V at 2.5 nH, which the package hand-off asks
for. At twice the link duty (on the stress workload the link is busy
about 96% of its cycles against 48% at one lane: 1,024 bins a profile, one
profile every 1,071 link cycles against every 2,142), the bounce of one
transfer is the same and comes twice as often, so the package requirement
does not change, while the I/O supplies carry about twice the mean current of
the output link. ``doc/ssn_inputs_dual.txt`` simulates the input pads under
the bounce from the part's own pinout; its figures are ``cru_chip``'s within
1 mV and 1 ps, and so are the board's requirements for the inputs.

Hand-off views
~~~~~~~~~~~~~~

``make handoff PART=cru_chip_dual`` writes the same views as for ``cru_chip``,
named after the part (``cru_chip_dual.gds``, ``netlist/cru_chip_dual.v``,
``lef/cru_chip_dual.lef``, ``lib/cru_chip_dual_<corner>.lib``,
``spef/cru_chip_dual_<corner>.spef``, ``sdc/cru_chip_dual_<mode>.sdc``), into
the part's build folder, and ``make handoff-check PART=cru_chip_dual`` read all
18 back in the run.

Not signed off and not checked
------------------------------

``make signoff`` and the two-lane sign-off on one clean checkout of commit
e0d3e28 (release 1.9, the output link drive ECO of each part's layout of the
mended RTL; the two-lane sign-off run again at commit 6ef6396, which changes
only the sign-off configuration) each ended with SIGNOFF OPEN, 29 checks
passed and one item open, a fault of the sign-off tool. Every own check of
both parts passed (the two-lane part's ``final-ssn`` and ``final-atpg`` run to
their end in the same clone on the same layout after the sign-off, and every
own check again in a whole ``make PART=cru_chip_dual signoff`` from a clean
checkout of commit 266e653, which rebuilt the same layout and ended with the
same sign-off verdict). Neither part is therefore signed off. These items are open or were not checked, for both parts
unless a row says otherwise:

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - item
     - state
     - reason
   * - one-lane link clock match
     - fitted
     - The one-lane part matches the link clock's receiver 0.10 ns before its
       transmitter at the tree stage, an aim fitted to the difference between
       placement parasitics and extraction on release 1.9's layout (run record
       Design bugs at the pins); another placement may need another aim, which
       the clock tree check would show.
   * - sign-off routing check, top layer
     - open, tool
     - The check counts the 65 signal ports, drawn as bond pads on TopMetal2,
       as nets above Metal5. ``make final-check`` finds no signal wire above
       Metal5.
   * - electromigration
     - DC supply only
     - ``make final-em`` and ``make final-test-power`` hold every supply pad,
       strap, wire and via of the core grid to the technology LEF's average
       current limits at 1.25 times the stress workload's, BIST's and scan
       shift's power. Peak currents, signal wires and the pad cells' own metal
       are not checked, and the kit states no rated current for a supply pad.
   * - fill and timing
     - checked by the flow
     - ``make final-fill-timing`` reads the fill back into the layout and
       extracts again. Sign-off's own timing and the SPEF view do not see the
       fill.
   * - I/O supplies
     - not analysed for drop
     - IOVDD and IOVSS are not analysed for IR drop. The I/O cells' power is
       put on the core grid instead, as a bound.
   * - ground bounce of the output link
     - over the budget at 3 nH
     - The circuit simulation gives 0.411 V on a quiet link output at the fast
       corner with 3 nH per I/O supply pad against 0.4 V, and 0.367 V at the
       2.5 nH that the hand-off asks for (``signoff/pending``; Board
       requirements, Simultaneous switching on the output link). The package
       is modelled as an inductance and a resistance per supply pad, without
       mutual inductance, board, on-die decoupling or the other pad cells of
       the ring.
   * - input pads under the link's bounce
     - met at 2.5 nH, margin missed at 3 nH
     - The circuit simulation of every input cell under the link's bounce
       meets the specification's bars at 2.5 nH per I/O supply pad with
       50 ohm drivers and ties of at most 22 kohm (``make final-ssn``). At
       3 nH a tied-low input comes within 0.130 V of its threshold against
       0.132 V. The core supply is ideal in the decks, the board has no
       capacitance or trace, the kit's diode models are made for reverse bias,
       and a driver weaker than 50 ohm was not simulated (run record Input
       pads under the link's bounce).
   * - slew limit of the core pins
     - loosened by the ECO
     - The ECO's constraints raise the board-facing slew limit from 2.0 ns to
       3.0 ns for the link's 16 mA cells, and the limit is the design's, so
       sign-off now holds the standard cells to their Liberty's 2.5 ns instead
       of 2.0 ns. The layout under the ECO is unchanged and passed 2.0 ns in
       release 1.5, but a new layout would be held to the looser bar.
   * - shift hold at the crossings
     - bad input by wrong data
     - The bad input that breaks shift hold at the weakest crossing fails the
       timed shift by wrong data on that chain, not by a hold row, since the
       scan input's hold limit is negative. With the latch alone bypassed the
       timed shift passes, where static timing gives -0.023 ns (run record
       Timed test simulation, Shift hold at the crossings).
   * - fill density
     - passed, thin margin
     - Sign-off's density check read Activ at 36.84% and Metal2 at 38.60%
       against a minimum of 35% (release run), so a change of the
       layout or the fill can push them under. In the two-lane part an 800 um
       window of the gather read 24.56% of Metal2 against rule M2Fil.h's 25%
       before the second pass of small fill squares; with it sign-off's
       density check passes, and the project's own measure of that window rose
       from 22.5% to 25.2%, but the deck's figure after it was not read.
   * - TAP reset by TMS
     - design hazard
     - A TAP that powers up in the instruction path can pass Update-IR on its
       way to Test-Logic-Reset and load a random instruction for a few TCK
       cycles. In four-state simulation the TAP stays unknown in that case,
       so the hazard could not be simulated. The design is unchanged, and the TRST
       pull-down and the reset order above avoid the case.
   * - surviving mutants
     - 4 not caught at one lane, 2 at two
     - The sign-off mutation runs of release 1.9 caught 29 of 30 mutants and
       17 of 20 in control logic at one lane, and 29 of 30 and 19 of 20 at two.
       Each survivor is listed with the reason that no bench run sees it in
       the run record Design bugs at the pins, Not covered.
   * - antenna
     - partly checked
     - Sign-off could not check the inputs of the bond pads and the output
       cells, whose LEF lacks their gate area, and the kit's antenna deck in
       its stricter form was not run.
   * - gate-level timing
     - partly
     - Scan shift, scan capture, BIST through the TAP and power-up pass on
       both parts' final netlists with the layout's SDF at the slow and fast
       corners (``make final-timed``, run record Timed test simulation). The
       runs have no on-chip variation, crosstalk or supply drop. The memory
       test's read timing rests on the functional clock's read arc, copied to
       the memories' BIST clocks, which the Liberty leaves without one. The
       synchronizers' first stages and the reset synchronizers run without
       their data and release checks.
   * - board timing
     - not analysed
     - The link, JTAG and SPI timing was checked only at the chip's pins
       against the constraints, not with a host's receiver or board traces.
   * - extraction corners
     - one rule set
     - Extraction has one rule set, so the slow and fast corners scale its
       capacitance.
   * - the flow's timing models
     - partial
     - The Liberty models of the hand-off leave out timing exceptions with
       ``-through`` or ``-to``.
   * - VSS straps in ``make final-ir``
     - fed at the core ring
     - ``make final-ir`` feeds the VSS straps of the south and north pads at
       the core ring, which leaves out their own drop (fed at the bond pads,
       release 1.0's layout of commit 3c8af87 read 0.328% on VSS against
       0.321%).
   * - power
     - partly measured
     - Power leaves out glitches. The test modes were measured at the typical
       corner only, and without capture cycles.
   * - two-lane resampler fixes
     - bench only
     - A proof by the equivalence checker of the two-lane RTL before and after
       the trial's resampler fixes ended undecided, both without and with a
       named reset, so those fixes rest on the bench.
   * - repeatability of the GDS
     - content only
     - A rebuild gives the same databases, netlist and extraction, and a GDS
       with the same elements in another order, because the fill's threads
       write in their own order (release 1.5 against release 1.4). A byte
       compare of two GDS files therefore fails.
   * - scan patterns
     - stuck-at only
     - The project's pattern generator writes stuck-at patterns from each
       part's final netlist (Scan Hand-off, Patterns; run record Stuck-at scan
       patterns), with test coverage of 98.58% at one lane and 98.49% at two
       (release 1.9)
       against the specification's 95%. The coverage rests on the generator's
       own fault simulation, checked on a sample of faults in the simulator;
       only 8 patterns run with the layout's delays, the memories' input logic
       (about 3% of the faults) is unobservable in scan, and no
       transition-delay patterns exist. Faults that act only through a load
       are not simulated sequentially, so the coverage errs low.
   * - utilization, one lane
     - over target
     - Release 1.4's one-lane layout, which the ECO keeps, uses 54.2% of the core less the keep-out
       against the specification's 53% (``signoff/pending``; Specification,
       Floorplan; run record Area recovery).
