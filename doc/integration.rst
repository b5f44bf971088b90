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
below.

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
pads and the centre of every bond pad are listed in the Pinout.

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

All 22 outputs, ``lout_clk``, ``jtag_tdo``, ``spi_miso`` and ``irq``
included, use the kit's 30 mA output cell and are timed into 10 pF each. That
load is above the cell's Liberty limit of 2.6 pF but inside its delay tables
(Specification, Timing), and a larger board load was not timed. Into 10 pF the
edge at the bond pad takes 1.909 ns at the slow corner (release run), within the
board-facing slew limit of 2.0 ns that the constraints set. The timer measures
that edge between 20% and 80% of the swing, the standard cells' thresholds;
between 10% and 90%, as the I/O cell's own tables give it, the same edge takes
2.54 ns (falling) and 2.44 ns (rising) at the slow corner, and 1.22 ns and
1.18 ns at the fast corner (Simultaneous switching on the output link, below).

Inputs are timed as driven by the kit's ``sg13g2_buf_4`` at each pin, so a
slow board edge adds delay that was not analysed. The input cells have no pull
resistors, and every input must be driven or tied. ``test_mode`` must be held
low except on a tester, since the functional and BIST modes are timed with it
low. ``jtag_trst_n`` needs a pull-down, as described under Resets and
power-up.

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
clock. The jitter of the board's clock sources must fit inside it.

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
the release run the link outputs changed up to about 0.3 ns before the rising
edge of ``lout_clk`` at the pins (output hold slack +0.697 ns against the
1.0 ns bound, fast corner), and ``lout_clk`` followed ``lin_clk`` at the pins
by the clock tree and the output pad's delay into 10 pF. The
host must therefore clock the link outputs with ``lout_clk``, not with
``lin_clk``.

Simultaneous switching on the output link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 16 ``lout_z`` outputs, ``lout_valid`` and ``lout_frame`` change together
after a rising edge of the link clock, at most once every 10 ns, while
``lout_clk`` rises. In the worst case all 18 switch the same way at once. Each
drives 10 pF through the kit's 30 mA output cell on the east side, and their
current returns through the I/O supply pads. The east side has one pair, IOVDD
and IOVSS at its north end (pads 39 and 40, Pinout). The I/O rails run
unbroken round the pad ring, so the other two pairs serve the east side as
well: the north pair (pads 44 and 43) lies next to the north-east corner and
the south pair (pads 16 and 17) about 560 um in from the die's east edge. The
east side's 19 outputs sit between them.

``make ssn-estimate`` writes the estimate below from the kit's I/O Liberty at
the three corners and the Pinout (``flow/report/ssn_estimate.py``; the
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

An output that stays low while the others fall shows the IOVSS bounce as its
output low level, since its 10 pF load draws no DC current: up to 0.21 V at
the slow corner and, by this bound, up to 1.12 V at the fast corner with all
three pairs at 3 nH, which is above the 0.8 V input low level of a 3.3 V
host. Rising outputs pull IOVDD down by the same figures, and an output that
stays high shows that droop. ``lout_clk`` rises during the same interval, so
the bounce also lands on the clock edge that the host uses, where it can make
that edge non-monotonic.

What the package and board need, from this estimate:

* all three IOVDD and all three IOVSS pads bonded, with at most about 1.0 nH
  of bond wire and package per pad at the fast corner (two bond wires on each
  I/O supply pad, short wires, and a package with power and ground planes or
  down-bonds to an exposed pad, for example), or 0.36 nH if the east pair
  carried the current alone;
* low-inductance decoupling between IOVDD and IOVSS at each pair's package
  pins, and unbroken IOVDD and IOVSS planes under the east side of the
  package;
* a host input on ``lout_clk`` with hysteresis, and a host sampling point
  well away from the data edge, as the output window above already asks.

A smaller board load does not help much: the edges get faster as the load
falls, and ``ssn_estimate.py --load-pf 5`` gives 0.99 V falling and 1.41 V
rising at the fast corner with three pairs at 3 nH. Both parts have the same
pad order, so more I/O supply pads on the east side would need a new pinout.

The estimate was not checked by a circuit simulation of the output cell with a
package model, which the kit's I/O netlists would allow. The two-lane part
drives the bus through the same pads and logic at the same link rate: each
transfer switches the same outputs in the same way, so the figures above hold
for it (Two-lane part, below).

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
IOVDD. The figures come from the release 1.4 run of commit 0a86c1d (run
record Releases); release 1.3's are superseded.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - stress workload
     - BIST
     - scan shift
     - run
   * - total power
     - 79.7 mW
     - 98.3 mW
     - 27.8 mW
     - sign-off power check; ``make final-test-power``
   * - memories
     - 6.3 mW
     - 53.5 mW
     - 1.3 mW
     - the same
   * - I/O cells
     - 29.2 mW
     - 15.9 mW
     - 14.8 mW
     - the same
   * - VDD current at 1.2 V
     - 42.1 mA
     - 68.7 mA
     - 10.9 mA
     - the same
   * - IOVDD current at 3.3 V
     - 8.8 mA
     - 4.8 mA
     - 4.5 mA
     - the same
   * - static IR drop at 1.25 times, limit 2%
     - VDD 0.695%, VSS 0.698%
     - VDD 0.787%, VSS 0.633%
     - VDD 0.238%, VSS 0.224%
     - ``make final-ir``; ``make final-test-power``
   * - current on the supply at 1.25 times, worst share of a limit
     - 38.2%
     - 51.3%
     - 13.2%
     - ``make final-em``; ``make final-test-power``

Sign-off's IR check reads 0.280% (3.35 mV) at 1.0 times the stress
workload's power against its limit of 1.6%. BIST draws the most from VDD.
The 1.25 times analyses put the I/O cells' power on the core grid as well, as
a bound. Neither IR analysis looks at IOVDD and IOVSS, and no dynamic drop was
analysed. The figures of release 1.0 (55.2 mW, IR drop 0.447% and 0.410% at
1.25 times) took the activity of the whole workload run, most of which is the
grid load over SPI, and are superseded, as are release 1.2's and 1.3's
(80.5 mW; IR drop 0.715% and 0.721%), whose layout release 1.4 replaced.

Hand-off views
--------------

``make handoff`` builds the views for the package and the board into the
build folder (``BUILD``), from the final layout. ``make handoff-check`` reads
every view back.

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
figures come from the same release 1.2 run.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - stress workload
     - BIST
     - scan shift
     - run
   * - total power
     - 116.4 mW
     - 102.2 mW
     - 30.7 mW
     - sign-off power check; ``make final-test-power``
   * - memories
     - 13.2 mW
     - 53.5 mW
     - 1.1 mW
     - the same
   * - I/O cells
     - 46.5 mW
     - 15.9 mW
     - 15.6 mW
     - the same
   * - VDD current at 1.2 V
     - 58.3 mA
     - 71.9 mA
     - 12.6 mA
     - the same
   * - IOVDD current at 3.3 V
     - 14.1 mA
     - 4.8 mA
     - 4.7 mA
     - the same
   * - static IR drop at 1.25 times, limit 2%
     - VDD 1.462%, VSS 0.812%
     - VDD 1.076%, VSS 0.603%
     - VDD 0.375%, VSS 0.241%
     - ``make final-ir``; ``make final-test-power``
   * - current on the supply at 1.25 times, worst share of a limit
     - 56.2%
     - 52.9%
     - 14.0%
     - ``make final-em``; ``make final-test-power``

Sign-off's IR check reads 0.317% (3.80 mV) at 1.0 times the stress
workload's power. At two lanes the output link is busy about twice as often
as at one, and the I/O cells draw 46.5 mW against 29.2 mW. With that share on
the core grid, the stress workload is the largest load of the 1.25 times
analyses (145.6 mW), while BIST still draws the most from VDD. VDD's drop at
the workload, 1.462%, is the larger die's: its worst pin, at (1523.5, 1477.6)
um near the middle of the core, lies about 1,180 um from the nearest VDD pad's
strap (``vdd_1`` on the west side). The worst current is in the TopVia2 cuts
where that strap meets the core ring. The release 1.1 figures (56.7 mW, VDD
0.756% and VSS 0.337% at 1.25 times) took the whole workload run's activity
and are superseded.

Simultaneous switching
~~~~~~~~~~~~~~~~~~~~~~

``doc/ssn_estimate_dual.txt`` is the estimate of Board requirements,
Simultaneous switching on the output link, from the part's own pinout. Each
transfer switches the same 18 outputs into the same 10 pF through the same
cells and I/O supply pads, so the figures are ``cru_chip``'s: up to 0.21 V at
the slow corner and, as an upper bound, 1.19 V at the fast corner with the
three I/O supply pairs at an assumed 3 nH each, within 0.4 V only at about 1
nH per pad. At twice the link duty (on the stress workload the link is busy
about 96% of its cycles against 48% at one lane: 1,024 bins a profile, one
profile every 1,071 link cycles against every 2,142), the bounce of one
transfer is the same and comes twice as often, so the package requirement
does not change, while the I/O supplies carry about twice the mean current of
the output link.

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

``make signoff`` and ``make signoff PART=cru_chip_dual`` on one clean checkout
of commit 0a86c1d (release 1.4) each ended with SIGNOFF OPEN, 28 checks passed
and one item open, a fault of the sign-off tool, and every own check passed.
Neither part is therefore signed off. These items are open or
were not checked, for both parts unless a row says otherwise:

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - item
     - state
     - reason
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
     - estimate only
     - IOVDD and IOVSS are not analysed for IR drop. The I/O cells' power is
       put on the core grid instead, as a bound. The ground bounce of the link outputs is a first-order
       estimate with an assumed package inductance (Board requirements,
       Simultaneous switching on the output link), not a circuit simulation,
       and by that bound it exceeds 0.4 V at the typical and fast corners
       unless the package stays near 1 nH per I/O supply pad.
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
     - 3 not caught
     - The sign-off mutation run caught 30 of 30 mutants and 17 of 20 in
       control logic. Each survivor is listed with the reason that no bench
       run sees it in the run record Mutants.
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
     - none
     - No generated scan test patterns exist yet. Scan is checked by shifting
       through every chain of the final netlist (``make final-scan-sim``) and,
       with the layout's delays, by four seeded capture patterns compared with
       the untimed netlist (``make final-timed``).
   * - utilization, one lane
     - over target
     - Release 1.4's one-lane layout uses 54.2% of the core less the keep-out
       against the specification's 53% (``signoff/pending``; Specification,
       Floorplan; run record Area recovery).
