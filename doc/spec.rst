pabna-cru specification
=======================

pabna-cru sits between the image sensor of a laser-profiler camera and its
host. Each sensor beat carries the peak rows of two neighbouring columns. The
chip looks up a calibration grid for every peak, interpolates the point's world
X and Z, resamples the points onto 1,024 uniform X bins and streams each
finished profile to the host. It is built in IHP SG13G2 with the kit's
standard cells, SRAMs and I/O cells, and is implemented flat as one level,
``cru_chip``, holding the pad ring, the seal ring, the core logic ``cru_core``
and all 11 SRAMs.

The behaviour at the pins and registers is given in the Interface manual. This
document gives the organisation that produces it, the clocks and modes, the
floorplan and the budgets.

Data path
---------

A 2,048-point profile arrives as 1,024 beats on the link clock. The chip is
built with one lane (``LANES`` = 1): the gather takes two cycles for every beat,
one for each lane, and one interpolator and one binner serve both lanes in
turn. The design also builds with two lanes, which issue one beat a cycle.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - work
   * - link receiver
     - ``cru_link_rx``
     - link
     - registers the link pins and, while unpack enables it, writes beats {gap, frame, lane 1, lane 0} to the input FIFO, drops a beat when the FIFO is full and sets gap on the next one written, or on the stop when no beat follows
   * - input FIFO
     - ``cru_in_fifo``
     - link, core
     - 2P 256x32 SRAM, Gray pointers through two-flop synchronizers, reset and clear crossed both ways
   * - unpack
     - ``cru_unpack``
     - core
     - starts and stops the link receiver for RUN, reads the FIFO, frames profiles, computes cell index and fraction per lane, marks the closing beat, reports each run of dropped beats
   * - gather
     - ``cru_gather``
     - core
     - conflict detection, bank address select, eight grid banks, crossbar to four corners per lane
   * - interpolator
     - ``cru_interp``, one per lane
     - core
     - bilinear X and Z
   * - binner
     - ``cru_binner``, one per lane
     - core
     - bin index and Z code, out-of-range points dropped and counted
   * - resampler
     - ``cru_resampler``
     - core
     - 20-bin window, nearer Z kept on a collision, in-order retire of written words, flush at the profile end
   * - profile buffer
     - ``cru_profile_buf``
     - core
     - two 1P 256x64 SRAMs in ping-pong, four 16-bit bins a word
   * - link transmitter
     - ``cru_link_tx``
     - core, link
     - reads a full buffer and writes each word back empty, flop FIFO with Gray pointers into the link domain, drives ``lout_*``
   * - SPI and registers
     - ``cru_spi``, ``cru_regs``
     - core
     - SPI slave oversampled by the core clock, register file, grid write and clear, interrupt, cycle accounting
   * - TAP
     - ``cru_tap``
     - TCK
     - IEEE 1149.1 controller, IDCODE, BYPASS, SCAN_MODE, BIST_START, BIST_READ
   * - memory BIST
     - ``cru_bist``
     - core
     - March C- on all 11 SRAMs through their BIST ports

Pipeline
~~~~~~~~

Cycles are counted from the FIFO read request of a beat, with no bank
conflict.

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 0
     - FIFO read address and enable at the 2P SRAM
   * - 1
     - FIFO data captured in flops at the macro edge
   * - 2
     - unpack, cell indices and fractions registered
   * - 3
     - conflict detection and bank address select, registered by the grid SRAMs
   * - 4
     - grid read data captured in flops at each bank's pin edge
   * - 5
     - crossbar to corners, registered
   * - 6
     - corner differences along X and Y
   * - 7 to 8
     - X-direction lerps
   * - 9 to 10
     - Y-direction lerp, X and Z registered
   * - 11 to 13
     - binner
   * - 14 on
     - resampler token FIFO, window and word writes

FIFO read to interpolated X and Z takes 10 cycles, inside the 12 that the
resampler's window allows for. Downstream of the gather the pipeline never
stalls. The gather issues a beat only while the resampler's retire queue has
room for every point in flight, so a sparse profile that moves fast slows the
input instead of losing bins.

Each SRAM's read data is registered in flops at its pin edge with no logic in
between, because the macros' clock-to-output is 5.26 ns at the slow corner
against a 7.142 ns period.

Grid banks and conflicts
~~~~~~~~~~~~~~~~~~~~~~~~

Grid cells have a pitch of 32 columns and 32 rows. Node (cx, cy) lies in bank
{cy[1:0], cx[0]} at address {cy[4:2], cx[5:1]}. The two lanes of a beat share
the column cell, so each lane needs banks of both column parities and of two
consecutive row residues, and nodes common to both lanes are read once. With
row cells cy0 and cy1 the lanes need rows {cy0, cy0 + 1} and {cy1, cy1 + 1}.
With d the distance between cy0 and cy1, these four rows have distinct residues modulo 4 when d is
at most 2 or d is 2 modulo 4, so only d >= 3 with d not 2 modulo 4 makes two
lanes want different rows of one bank. The beat then takes one extra cycle,
never more: lane 0's rows are read first, lane 1's second.

The bank address select is fixed at one cycle so that a conflict costs exactly
one cycle. The path runs from the registered cell indices through conflict
detection to the macro address pins, and nothing else is placed on it.

Profile framing
~~~~~~~~~~~~~~~

Unpack counts beats from each ``lin_frame``. It marks a profile's 1,024th beat
as its last, and when a new frame arrives early it sends a close token ahead
of the new profile, so the end of a profile travels in band and the
resampler's flush never counts pipeline cycles. The same token closes an open
profile after a RUN = 0 stop. Unpack drops the link receiver's enable, which
crosses through a two-flop synchronizer, and sends the token only once the
receiver has acknowledged and every beat written before the stop has been read
from the FIFO, so the token follows those beats. RUN = 1 raises the enable
only after that, once the acknowledge has dropped and the token is queued.
Drops that no written beat follows travel with the acknowledge and damage the
profile that the stop closes. Until the stop has drained, the beats taken before it still issue, so unpack
reports the data path busy, STATUS.RUN stays set and the registers refuse
grid writes, which would be lost in a cycle with an issue. A run of dropped beats
crosses to unpack as a toggle at the time of the drop, so it is counted
whether or not a beat follows.

Resampling and the profile buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The resampler keeps a window of five aligned words (20 bins). A point that
moves the window retires the words that leave it. Only words that hold a point
are written, and the transmitter writes every word back empty after reading
it, so a buffer is empty when it is handed back and a profile's flush costs at
most five word writes. After every reset of the data path both buffers are
cleared in 256 cycles before the first profile is accepted.

A buffer is filling, full or sending. A closed profile is handed to the output
side as soon as its last word is written. When the transmitter is still
sending the other buffer, the next profile is written into that buffer behind
the transmitter's read position, at words that have already been read and
cleared, and waits only where it would overtake it. This keeps a late swap
from adding to the input FIFO's backlog.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instances
     - macro
     - use
   * - ``u_grid_bank_0`` to ``u_grid_bank_7``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - grid node {valid, Z, X}, 41 of 48 bits
   * - ``u_profile_buf_0``, ``u_profile_buf_1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - ping-pong profile buffer
   * - ``u_in_fifo_mem``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - input FIFO, port A written on ``clk_link``, port B read on ``clk_core``

Every macro sits behind a wrapper (``cru_sram_1p``, ``cru_sram_2p``) that
holds its read-data flops and its BIST comparator. Spare data inputs are tied
low and the ``*_DLY`` pins high. In scan mode the wrappers hold every memory
enable low.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - clocks
   * - ``clk_core``
     - port ``clk``
     - 7.142 ns
     - pipeline, SPI, registers, BIST and all 11 SRAMs
   * - ``clk_link``
     - port ``lin_clk``
     - 10 ns
     - link receiver, FIFO write port, transmitter output flops
   * - ``clk_link_out``
     - generated on port ``lout_clk``
     - 10 ns
     - ``clk_link`` forwarded from the transmitter's branch
   * - ``clk_tck``
     - port ``jtag_tck``
     - 100 ns
     - the TAP only

The three source clocks are asynchronous in ``func`` and ``bist``. There is no
clock mux. In BIST the FIFO's write port is clocked by ``clk_core`` through the
macro's own ``A_BIST_CLK`` pin.

.. list-table::
   :header-rows: 1

   * - mode
     - ``clk_core``
     - ``clk_link``
     - case analysis
   * - ``func``
     - 7.142 ns
     - 10 ns
     - scan mode 0, ``test_mode`` 0, BIST enable 0
   * - ``bist``
     - 7.142 ns
     - 10 ns
     - scan mode 0, BIST enable 1
   * - ``shift``
     - 40 ns
     - 40 ns
     - scan mode 1, ``test_mode`` 1
   * - ``capture``
     - 20 ns
     - 20 ns
     - scan mode 1, ``test_mode`` 0

``clk_tck`` is 100 ns in every mode. In ``shift`` the tester drives ``clk`` and
``lin_clk`` in phase, and the constraints time them together. In ``capture``
the tester pulses only one of the two clocks in each capture cycle, so no
functional path between the two domains launches and captures in one capture.
The scan hand-off states this rule for pattern generation.

``rst_n`` reaches the core and link domains through two-flop reset
synchronizers, asserted asynchronously and released on the domain's clock.
The SPI pins enter through two-flop synchronizers. These are the only
exceptions on those pins, because both are asynchronous to every clock by
nature and are sampled only behind their synchronizers. A reset or clear of one
side of a crossing FIFO clears the other side too, and neither side accepts a
transfer until both are out of reset.

The TAP is reset only by ``jtag_trst_n`` and by its own Test-Logic-Reset state,
as IEEE 1149.1 requires. The SCAN_MODE and BIST_START outputs come from two
flops that are set at the Update-IR that loads the instruction, and that
``rst_n`` clears through a third reset synchronizer on ``clk_tck``. A TAP that
powers up holding SCAN_MODE or BIST_START therefore cannot stop a board that
leaves TRST high and only pulses ``rst_n``, and the controller itself keeps its
state. The software pipeline reset, PIPE_RESET, flushes the
data path and both FIFOs without touching the registers or the grid.

Test
----

Every flop except the TAP's is a scan flop. Sixteen chains run from
``lin_data[15:0]`` to ``lout_z[15:0]``, stitched in placement order and balanced
within 10 flops. A negative-level lockup latch is placed wherever a chain
passes between the ``clk_core`` and ``clk_link`` trees. The TAP instruction
SCAN_MODE selects scan mode, and ``test_mode`` is then the scan enable. In scan
mode the asynchronous resets are held inactive, the clock gates' test input is
the scan enable, so that they pass every shift clock and follow their own
enable in a capture, and the SRAMs are disabled. No chain ends on the first
stage of a synchronizer.

Production test requires a stuck-at test coverage of at least 95% on each
part's final netlist. Test coverage counts the detected faults against all
collapsed faults on the standard cells' pins less those shown untestable under
the scan protocol or redundant. A part of this kind is customarily held to 95%
or more, because below that the faults that no pattern reaches, rather than the
tester, set the rate of defective parts that pass. Fault coverage, against all
faults, is reported beside it. Release 1.9's netlists meet the bar: 98.58% at
one lane and 98.49% at two (release 1.8's read 98.49% and 98.31%; run records
Stuck-at scan patterns, Design bugs at the pins).

BIST_START holds the data path in reset, waits until both sides of the input
FIFO have their memory enables low, then raises the BIST enables with an idle
cycle on each side, as the SRAM datasheets require. It runs March C- on all 11
macros in parallel with one broadcast address, since all are 256 words deep.
Each macro's comparator sits beside its read-data flops and keeps a fail flag
and the first failing address. The FIFO is tested through both ports, both
clocked by ``clk_core``. The test destroys the grid, so afterwards the data
path stays stopped and GRID_LOST refuses a start until the grid is cleared or
reloaded. The results cross to ``clk_tck`` as static data behind a
synchronized done flag.

Floorplan
---------

The core area is the standard cells and SRAMs at 53% utilization plus the
300 x 300 um keep-out:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells, 31,000 at about 19 um2 after scan, tree and repair
     - 589,000 um2
   * - SRAMs, 8 x 70,850 + 2 x 93,180 + 96,270 um2
     - 849,400 um2
   * - at 53%
     - 2,714,000 um2
   * - with the keep-out
     - 2,804,000 um2, about 1,680 um square
   * - die, adding 35 um of core ring, 180 um of I/O cell and 140 um of bond pad and seal ring a side
     - about 2,390 um square

A side of the die then has room for 21 pad sites.

The RTL is frozen, and the outline with it. Synthesis of the frozen RTL gives
31,776 standard cells of 501,918 um2 and the 11 SRAMs of 849,427 um2. Scan,
the clock trees and repair bring the cells to about 650,000 um2 in the routed
layout, close to the 589,000 um2 planned above, so the planned outline stands:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 2,390 x 2,390 um, 5,712,100 um2
   * - core
     - (355.20, 355.32) to (2034.80, 2034.68) um, 1,679.6 x 1,679.4 um
   * - keep-out
     - the north-east 300 x 300 um of the core
   * - utilization of the core less the keep-out
     - 53.6% after placement (``make check``) and 54.2% in the routed layout
       (``make final-check``), 628,552 um2 of standard cells, on release
       1.4's layout (run record Area recovery); over the 53% target
   * - superseded: release 1.0's layout, unchanged through release 1.3
     - 53.9% after placement and 54.7% routed, 641,871 um2 of standard cells
       (run records Release 1.0 and Two-lane closure)

Release 1.4 builds the one-lane part with less area at the same outline (run
record Area recovery): synthesis at high effort gives 31,019 standard cells of
496,589 um2, and the layout gives spare setup slack back for area. The routed
layout still needs 54.2%, since the flops, synchronizers, latches and clock gates (336,373 um2), the buffers that the libraries' fan-out limit of
8 asks for (at least 20,500 um2), the tie cells (13,615 um2) and the clock
trees (15,170 um2) stay. At 53%, that routed area would need a core less
keep-out of (628,552 + 849,427) / 0.53 = 2,788,640 um2, a core of 2,878,640
um2 with the keep-out, about 1,696.7 um square, and a die of about 2,408 x
2,408 um (5,798,000 um2) with the same 355 um a side of ring, I/O cells, bond
pads and seal ring. The outline was fixed at RTL freeze, which rules that
die out, so the frozen outline stands and the part stays over its utilization
target. The one-lane part's locked die-area limit of 5,712,100 um2 (2,390 um
square) records the frozen outline and is not the cause.

From the freeze on, an RTL change needs a reason from a report, a review or a
failing test, and CI runs coverage.

Pads by side
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - side
     - signal pads
     - supply pads
   * - west
     - ``lin_data[16:0]``
     - 2 VDD, 2 VSS
   * - north
     - ``lin_data[29:17]``, ``lin_clk``, ``lin_valid``, ``lin_frame``
     - VDD, VSS, IOVDD, IOVSS
   * - east
     - ``lout_z[15:0]``, ``lout_valid``, ``lout_frame``, ``lout_clk``
     - IOVDD, IOVSS
   * - south
     - ``clk``, ``rst_n``, SPI, JTAG, ``test_mode``, ``irq``
     - 2 VDD, 2 VSS, IOVDD, IOVSS

The east side carries an I/O supply pair among the 19 link outputs, because
eighteen drivers switching into 10 pF together draw several hundred mA, which
must not come round the die corners through the pad ring. Its core supply
pair sits on the south side instead. The link outputs use the kit's 16 mA
output cell (``sg13g2_IOPadOut16mA``) since release 1.6, because the 30 mA
cell's ground bounce on a quiet output reaches 0.737 V at the fast corner with
3 nH per I/O supply pad against a budget of 0.4 V, where the 16 mA cell's
reaches 0.411 V and meets the budget at 2.5 nH (Integration Notes,
Simultaneous switching on the output link). The host outputs (``jtag_tdo``,
``spi_miso``, ``irq``) keep the 30 mA cell.

Inputs under the link's bounce
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The input cells (``sg13g2_IOPadIn``) share the I/O rails with the link's
outputs. Each takes its pad through diodes to IOVDD and IOVSS and a series
resistor into a level shifter that runs on VDD and VSS, so a quiet input that
the board holds through a resistor can be lifted by the diodes while the rail
bounces, and a clock edge that meets the bounce can move. With every input
driven by the board (50 ohm) or tied through at most 22 kohm, and at most
2.5 nH per I/O supply pad, these bars hold for every input at every corner
(run record Input pads under the link's bounce):

* a quiet input's core-side output (``p2c``) moves by at most 10% of VDD and
  never reaches VDD/2;
* the level shifter's input of a quiet input stays at least 10% of VDD from
  its switching threshold. The simulation holds the core supply ideal, and
  the level shifter's threshold follows VDD and VSS one for one, so the core
  supply's own noise (1.6% static drop at the stress workload, and the
  dynamic drop beyond it) and the spread of the threshold between cells must
  fit in that margin. The ``p2c`` bar alone gives no warning: the output moves
  only once the level shifter's input has reached its threshold;
* every edge of ``clk``, ``lin_clk`` and ``jtag_tck`` crosses VDD/2 at the
  core side exactly once, and the bounce shortens a clock cycle by at most
  0.1 ns, the 0.2 ns setup uncertainty of the constraints less the 0.1 ns of
  cycle-to-cycle jitter that the board's clock sources may have. A cycle is
  shortened by one edge made late and the next made early, so the bar is on
  the sum of the largest delay increase and the largest decrease;
* ``lin_clk``'s high and low times are each 40% to 60% of its period, which
  puts its falling edge 1.21 to 5.14 ns after the link outputs' core-side edge
  that the preceding rising edge launches (0.86 to 2.79 ns after ``lin_clk``
  at the pins, static timing of release 1.6).

Macro placement
~~~~~~~~~~~~~~~

Macros follow the data flow from north-west to south-east.

* The input FIFO is in the north-west beside the link input pads, pins facing
  south, with the link receiver between it and the pads.
* The keep-out fills the north-east corner of the core. No cell, signal wire,
  fill or TopMetal1 shape enters it, and only TopMetal2 crosses it. Rows stop
  two sites short of it, because a cell's well and implant reach past its
  outline.
* The eight grid banks form two columns of four. Even column parity is west,
  odd is east, and the gather and crossbar sit in the central column between
  them. In each column the banks with row residues 0 and 1 face each other
  across one horizontal channel, the lower bank flipped with its pins up, and
  residues 2 and 3 across a second one. The read-data flops and BIST
  comparators line the channels. Halos on channel edges are 10 um.
* The interpolators and binners sit south of the bank block, between it and
  the resampler. The central column holds only the gather, the crossbar and
  the read-data flops.
* The two profile buffers are stacked in the south-east, facing each other
  across a channel that holds the resampler's retire logic, with the link
  transmitter between them and the east pads.
* SPI, registers, TAP and BIST control are in the south-west near the south
  pads.

The channels between facing banks are 90 um wide and carry about 230 signals
each on Metal2 to Metal5. Soft placement blockages keep their mouths for
routing, because the crossbar buses and the scan chains threading them compete
for the same tracks.

Power
-----

Power is given at the typical corner, with the extracted parasitics of the
final layout and the activity of gate-level runs of the final netlist. The
runs have no cell delays, so glitch power is left out.

Stress workload
~~~~~~~~~~~~~~~

The bench's workload run loads the calibration grid over SPI, configures the
chip and then sends its profiles back to back, six at one lane and seven at
two. The loading takes almost all of the run while the data path idles, so
the power is taken over a window of it: from the time the bench drives the
first beat of the second profile (``stress_start_ns``) to the time it drives
the last beat (``stress_end_ns``). Each part's sign-off configuration gives the
window in ns of the run; ``make stress-window`` runs the bench unchanged under a
top that watches the link input, prints the window and fails unless the
configuration gives the same times. By the window's start the first profile
has filled the pipeline, and to its end the input link, the data path and the output link
are all busy. This is the steady state of a stream of profiles at either lane
count: 100.29 us at one lane and 63.78 us at two.

The figures of releases 1.0 and 1.1, 55.2 and 56.7 mW from the release runs of
2cd8722 and cfaf29b, took the whole run and are superseded, because most of
that run is the grid load.

Supplies
~~~~~~~~

The core cells and the memories draw from VDD and VSS through the core grid.
The I/O cells' power is almost all the output link's switching into the 10 pF
board load at 3.3 V, and is drawn from IOVDD and IOVSS through the pad ring:
the Liberty of the output cell puts under 0.13 pJ of a transition on ``vdd``
against 9 to 54 pJ on ``iovdd``. Sign-off's IR check leaves the I/O cells'
own current out. ``make final-ir``, ``make final-em`` and ``make
final-test-power`` put the whole power on the core grid, the I/O cells' share
included, because the power report does not split a cell's power between its
supplies. This overstates the core grid's load by that share.

Loads
~~~~~

The figures come from the release 1.4 run of commit 0a86c1d for ``cru_chip``
and the release 1.2 run of commit 2c99a8c for ``cru_chip_dual``, whose layout
has not changed since, by sign-off's power check for the stress workload and
``make final-test-power`` for the test modes.

.. list-table::
   :header-rows: 1

   * - load
     - ``cru_chip``
     - ``cru_chip_dual``
   * - stress workload, ``func``
     - 79.7 mW (I/O cells 29.2)
     - 116.4 mW (I/O cells 46.5)
   * - BIST at 140 MHz, ``bist``
     - 98.3 mW (memories 53.5, I/O cells 15.9)
     - 102.2 mW (memories 53.5, I/O cells 15.9)
   * - scan shift at 25 MHz, ``shift``
     - 27.8 mW (I/O cells 14.8)
     - 30.7 mW (I/O cells 15.6)
   * - VDD current, stress workload
     - 42.1 mA
     - 58.3 mA
   * - VDD current, BIST
     - 68.7 mA
     - 71.9 mA

The requirements take the stress workload as the chip's highest-power
condition. BIST, which the tester runs on every die, accesses all 11 memories
in every core cycle and draws more from VDD than the stress workload at both
lane counts, and more in all at one lane. The grid is therefore held at both
loads, and at scan shift's, each at 1.25 times its power: the IR drop within
2% per rail (``make final-ir`` for the workload, ``make final-test-power`` for
the test modes) and the currents within the limits below. The tester's supply
currents are given in the Test Program Interface, Supply current.

Power grid
----------

A core ring on TopMetal1 and TopMetal2 inside the pad ring is fed by the 5 VDD
and 5 VSS pads. Each of these pads has its own strap, up to 30 um wide, from
its rail to the ring of its net. A VDD strap runs on TopMetal2, which the pad
leaves free above its rails. A VSS strap runs on TopMetal2 on the west side and
on TopMetal1 on the south and north sides, where it passes under the outer VDD
ring. The other pads join the ring on the west and east sides only, and carry
no supply current of their own. TopMetal1 straps run north-south, cross every Metal1 rail and
are joined to them by via stacks, and stop at the keep-out's south edge.
TopMetal2 straps run east-west and are the only metal over the keep-out.
Metal5 straps run east-west across each SRAM to reach its Metal4 ``VDD!``,
``VDDARRAY!`` and ``VSS!`` pins, and are joined to TopMetal1 above them. Rails
between macros are fed from the TopMetal1 straps over them. TopMetal2 lines
wider than 5 um keep 5 um from neighbours that run beside them for over 50 um.
Signals route on Metal1 to Metal5.

Current density
~~~~~~~~~~~~~~~

The supply grid, the straps and the supply pads are held to the DC current
limits of the technology LEF (``DCCURRENTDENSITY``, average). The LEF states
no temperature. The kit's process specification (SG13G2 Process
Specification, Maximum Current Densities) gives the same values for 11 years of
operation at 105 °C.

.. list-table::
   :header-rows: 1

   * - layer
     - limit
   * - Metal1
     - 1 mA per um of width
   * - Metal2 to Metal5
     - 2 mA per um of width
   * - TopMetal1
     - 15 mA per um of width
   * - TopMetal2
     - 16 mA per um of width
   * - Via1 to Via4
     - 0.4 mA per cut
   * - TopVia1
     - 1.4 mA per cut
   * - TopVia2
     - 10 mA per cut

The kit states no rated current for the supply pads (``sg13g2_IOPadVdd``,
``sg13g2_IOPadVss``) in the I/O library's documents, Liberty or LEF. A supply
pad is therefore held to its supply pin where it meets the bond pad, 70 um of
TopMetal2, which allows 1,120 mA.

The loads are 1.25 times the stress workload's, BIST's and scan shift's
power, as for the IR drop, all of it on the core grid (Power, Loads). Each
cell carries its share from the load's own activity, and the pad ring rails
are those of the IR drop analysis. The grid is fed at the bond pads of the
supply pads, and a pad's current is the current that leaves its cell. A
strap's current is measured across its middle. The rest of a pad's current
runs along the pad ring rails to the other pad cells, which join the ring.
The figures come from the release 1.4 run for ``cru_chip`` and the release
1.2 run for ``cru_chip_dual``; release 1.0's figures (26% of a
Via4 cut's limit at 70.7 mW on the grid, run records, Metal fill timing and
current density) took the whole workload run's activity and are superseded.

.. list-table::
   :header-rows: 1

   * - part and load
     - on the core grid
     - largest pad current
     - largest strap share
     - worst cut
     - worst wire
   * - ``cru_chip``, stress workload
     - 99.7 mW
     - 21.6 mA (``vss_1``)
     - 3.4%
     - 38.2%, TopVia2
     - 8.4%, Metal5
   * - ``cru_chip``, BIST
     - 122.9 mW
     - 27.3 mA (``vss_1``)
     - 3.8%
     - 51.3%, TopVia2
     - 10.5%, Metal1
   * - ``cru_chip_dual``, stress workload
     - 145.6 mW
     - 35.4 mA (``vdd_1``)
     - 5.7%
     - 56.2%, TopVia2
     - 8.9%, TopMetal2
   * - ``cru_chip_dual``, BIST
     - 127.8 mW
     - 31.1 mA (``vdd_1``)
     - 5.2%
     - 52.9%, TopVia2
     - 8.4%, TopMetal2

Scan shift's load is about a third of these or less, and its worst cut is at
14% of the limit. The largest pad current, 35.4 mA, is 3.2% of the pad's 1,120 mA.
The worst cuts are the TopVia2 stacks where the west pads' straps meet the
core ring, at (331.20, 1218.92) um in ``cru_chip`` and (331.20, 1521.32) um in
``cru_chip_dual``. The analyzer does not tell how many cuts a via piece of its
model stands for, so each is taken as one cut. This overstates the current per
cut, since a via stack from a TopMetal1 strap to a Metal1 rail has 7 cuts on
each of Via1 to Via4 and 3 on TopVia1. No figure reaches its limit. ``make
final-em`` at the workload and ``make final-test-power`` at the test modes
measure every pad, strap, wire and via piece of both rails on the final layout
and fail where one exceeds its limit.

Metal fill and timing
~~~~~~~~~~~~~~~~~~~~~

The metal fill is drawn into the GDS after extraction, so neither the flow's
parasitics nor sign-off's own extraction from the DEF see it. The extractor
counts fill shapes in the layout database as grounded metal: the ground
capacitance of the wires beside, above and below them grows, and the couplings
between signal nets stay as they are. This is the fill's worst case for setup.
``make final-fill-timing`` reads the fill squares of the final GDS into the
database, extracts again, and times every mode with and without the fill,
setup at the slow corner and hold at the fast corner. Slack with the fill must
not be negative. Paths from an input or to an output pass a pad, where the
flow's timing is known to differ from sign-off's, so they are reported apart
from the paths between registers and memories.

.. list-table::
   :header-rows: 1

   * - layer
     - squares, um
     - pitch, um
     - space to drawn metal, um
     - fill area
     - wire capacitance added by this layer's fill alone
   * - Metal1
     - 3.3 and 1.05
     - 3.75 and 1.5
     - 0.45
     - 0.99 mm2
     - 0.16 pF
   * - Metal2
     - 3.3 and 1.05
     - 3.75 and 1.5
     - 0.45
     - 1.14 mm2
     - 0.58 pF
   * - Metal3
     - 3.0 and 1.0
     - 3.75 and 1.5
     - 0.5
     - 0.92 mm2
     - 0.91 pF
   * - Metal4
     - 3.0 and 1.0
     - 3.75 and 1.5
     - 0.5
     - 1.02 mm2
     - 2.83 pF
   * - Metal5
     - 3.0 and 1.0
     - 3.75 and 1.5
     - 0.5
     - 1.06 mm2
     - 2.52 pF

With all five layers filled the signal nets gain 9.55 pF on 447.7 pF (2.1%).
The median net gains 1.6%, one net in a hundred more than 15%, and the worst
33%. The front-end fill of Activ and poly is left out, since the extraction
rules hold no conductor below Metal1.

Budgets
-------

Lane count
~~~~~~~~~~

The lane count was chosen at the first synthesis, to come nearest the
requirement's estimate of 31,000 cells. Both counts come from the same
synthesis run of one RTL revision (see the run records, synthesis of the lane
count):

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells
     - registers
     - cycles per profile
     - profiles a second
   * - 1
     - 30,251
     - 5,039
     - 3,000 at most
     - 46,700
   * - 2
     - 39,358
     - 5,670
     - 1,500 at most
     - 93,000

The requirements accept one or two lanes with the cycle budget scaling as
3,000 / lanes, so release 1.0 is built with one lane. The sign-off goal states
the one-lane budget of 3,000 cycles a profile. The two-lane part, with the
budget of 1,500, is described under Two-lane part.

Throughput
~~~~~~~~~~

``profile_cycles`` counts core cycles from the gather's first issue for a
profile to the moment that the profile is handed to the output side, less the
cycles in which the gather waits for a beat of that profile on an empty input
FIFO. It therefore measures the core and not the sender. It is bounded by

   profile_cycles <= beats + second cycles + resampler cycles + overhead + buffer waits

where the overhead of filling the pipeline from the gather to the resampler
(about 12 cycles), flushing at most five words and handing over is at most 24
cycles, and the buffer waits are the cycles in which the profile waits for a
profile buffer. The resampler cycles are counted as the Interface manual,
Throughput, gives them. They come from the retire queue, which writes one word
a cycle and lets a word leave its window slot only once the slot's last word
has been written. A beat that retires several words therefore holds the gather
back, a move of five words or more can wait for the words that the move before
it retired, and with two lanes a beat whose lane 1 point lies more than four
words past lane 0's takes two steps in the window. With one lane the gather's
two cycles a beat hide the last two kinds, and every beat has a second cycle.
A profile's beats retire at most 256 words, so a 1,024-beat profile that does
not wait for a buffer takes at most 2,327 cycles there against the limit of
3,000.

The stress workload sends one 2,048-point profile every 2,142 link cycles,
which is 46,700 profiles a second, with ``lin_valid`` high 7 of every 10
cycles while the profile lasts, and holds steps and occlusions.

Input FIFO
~~~~~~~~~~

One lane drains 70 M beats a second, so the sender keeps ``lin_valid`` high
for at most 70% of a profile's cycles, and the FIFO only absorbs the jitter of
that pacing, the close tokens and the pipeline's stalls, among them the
resampler cycles, at most 255 in a profile at half a beat each.

With two lanes a beat that loses a cycle (a second cycle or a resampler cycle)
takes 14.28 ns against 10 ns of arrival, so a run of c such beats builds a
backlog of 0.43 c beats. The worst case accepted there without loss is 452
second cycles and resampler cycles together in any 1,024 consecutive beats,
which leaves a backlog of about 194 of the FIFO's 256 entries, at one profile
every 1,071 link cycles.

Timing
~~~~~~

.. list-table::
   :header-rows: 1

   * - budget
     - value
   * - core setup at the slow corner
     - 7.142 ns less 0.2 ns uncertainty and 5% OCV, scan muxes and clock gates in
   * - SRAM read
     - 5.26 ns clock-to-output at the slow corner, so read data goes straight into flops
   * - SRAM input hold
     - up to 1.08 ns at the slow corner and 0.34 ns at the fast corner, met by hold buffers
   * - link input
     - data 1.0 to 4.5 ns after ``lin_clk`` at the pins
   * - link output
     - 5.0 ns max and 1.0 ns min against ``lout_clk`` at the pins, 10 pF on every output
   * - TAP pins
     - 40% of the TCK period
   * - static IR drop
     - 2% of 1.2 V at 1.25 times the stress workload's power, so 1.6% at the workload's power
   * - hold buffers
     - under 8% of standard-cell area
   * - utilization
     - 53% of the core less the keep-out

The output delay window closes because data and ``lout_clk`` leave through
matching pads from the same clock branch. A 10 pF board load is above the
output pads' Liberty maximum capacitance (2.1 pF for the 16 mA cell, 2.6 pF
for the 30 mA cell), but inside their delay tables, so the pads' board-facing
pins are held to the tables' range instead. The board-facing slew limit is
3.0 ns between 20% and 80% (4.0 ns from 10% to 90%), so that an edge of the
link ends within half the 10 ns link period with a fifth in hand; the 16 mA
cell's edge into 10 pF takes 2.81 ns at the slow corner. Up to release 1.5 the
limit was 2.0 ns, a fifth of the link period, which the 30 mA cell met with
1.91 ns.

Clock trees
~~~~~~~~~~~

Each clock enters through its input pad and is buffered from there to its
sinks. The Liberty fanout limit of 8 holds on the clock nets too, so a tree of
N sinks has at least ceil(log8 N) levels of cells below the pad. The trees
are built at the slow corner with the leaf slew that the libraries give (about
84 ps at the registers), and the tree builder chooses the spacing of its cells.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - where
     - least levels
   * - ``clk_core``
     - 5,089 registers (6 lockup latches among them) and 23 memory clock pins
     - the whole core, 1,680 um square, pad on the south side 1,200 um from
       its middle
     - 5
   * - ``clk_link``
     - 116 registers (3 lockup latches), the input FIFO's write clock and the
       ``lout_clk`` pad
     - the receiver and FIFO in the north-west, the transmitter on the east
       side, pad on the north side
     - 3
   * - ``clk_tck``
     - 120 registers of the TAP, 7 of them on the falling edge
     - the south-west, pad on the south side
     - 3

A level costs 100 to 150 ps at the slow corner and the input pad about 0.44
ns, so the ``clk_core`` tree with a trunk of two or three cells to the middle
of the core needs about 1.5 ns. The target leaves a third on top for
routing. With 5% OCV early and late, each ns of latency that launch and
capture do not share costs about 0.1 ns of margin, and the registers' skew
costs hold margin directly, so skew is held to 0.25 ns on ``clk_core``, about
3.5% of its period, and tighter on the smaller trees.

The memories are clocked early on purpose. A read takes 5.26 ns from the clock
to the data out at the slow corner and goes straight into flops, which leaves
about 0.7 ns of the 7.142 ns period once uncertainty, setup and the flops'
input logic are counted. The address and write data paths into the memories
have more than 5 ns to spare and their hold is the hardest in the design (up to
1.08 ns at the slow corner). The tree therefore clocks the 23 memory pins of
``clk_core`` 0.5 ns ahead of their registers as asked (0.6 ns from release
1.4 on, and in the two-lane part), which the tree builds as 0.3 to 0.4 ns at
the slow corner, and both the read path and the hold into the memories gain
that much. The input FIFO's write clock on ``clk_link`` is not balanced,
because its data arrive from link registers with the 10 ns link period; from
release 1.4 on it is asked 0.2 ns early in both parts, so that it stays inside
its window. From release 1.4 the one-lane trees are built without looking at
the data paths, since the tree builder otherwise spends skew on them beyond
the targets below (run record Area recovery). From release 1.9 the clock
nets above the leaves route on Metal4 and Metal5, and every estimate before
routing prices them there (``flow/cts/clock_layers.tcl``): priced on the signal
layers' mix, the trees read up to 0.2 ns later at the tree stage than once
extracted, and the builder built them deeper than they needed to be (run
record Design bugs at the pins).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - register insertion delay
     - register skew
     - memory pins against the registers' least insertion delay
   * - ``clk_core``
     - slow, typical, fast
     - 2.00, 1.40, 1.00 ns at most
     - 0.25 ns at most
     - 0.20 to 0.75 ns earlier at the slow corner, 0.10 to 0.55 at the
       typical and 0.05 to 0.40 at the fast
   * - ``clk_link``
     - slow, typical, fast
     - 2.00, 1.40, 1.00 ns at most
     - 0.20 ns at most
     - at most 0.05 ns later
   * - ``clk_tck``
     - slow, typical, fast
     - 2.00, 1.40, 1.00 ns at most
     - 0.10 ns at most
     - none

The typical and fast limits scale the slow corner's by the ratio of the cells'
delays (0.7 and 0.5). ``make cts`` holds the tree to these limits on
placement parasitics before routing (func mode, slow and fast corners), and
``make final-clock-tree`` on the final layout in every mode at the slow,
typical and fast corners. Both fail where a figure misses its limit.

Cell budget
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - planned cells, two lanes
   * - gather and crossbar
     - 5,000
   * - interpolators
     - 10,000
   * - binners
     - 1,500
   * - resampler
     - 4,500
   * - unpack, link receiver, FIFO control
     - 1,400
   * - profile buffer control and transmitter
     - 1,500
   * - SPI and registers
     - 3,000
   * - BIST
     - 2,000
   * - TAP, synchronizers, clock gates, pads
     - 800
   * - total
     - about 30,000 at synthesis

Two-lane part
-------------

``cru_chip_dual`` is the faster grade: the same RTL built with two lanes, with
the same 81 pads on the same sides in the same order as release 1.0, on a die
and package of its own. The figures below come from the closing build of the
part (run records, Two-lane closure) unless a row says otherwise.

The define ``CRU_DUAL`` selects it in ``rtl/cru_chip.sv``, which passes the
lane count and the IDCODE part number to the core; without the define the
build is release 1.0's ``cru_chip``, and its netlist is proved equivalent to
release 1.0's RTL (``make equiv-release``). ``make PART=cru_chip_dual`` builds
it in a folder of its own, and the bench takes the lane count, the part
number and its cases from the same define. The two-lane RTL is frozen with
its outline: a later change needs a reason from a report, a review or a
failing test, sits in a ``LANES = 2`` branch, and keeps ``make
equiv-release`` EQUIVALENT.

What differs
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - item
     - ``cru_chip``
     - ``cru_chip_dual``
     - source
   * - ``LANES``
     - 1
     - 2
     - ``rtl/cru_chip.sv``
   * - IDCODE, part number
     - ``10C5A001``, ``0C5A``
     - ``10C5B001``, ``0C5B``
     - Interface manual, TAP
   * - cycle budget per 2,048-point profile
     - 3,000
     - 1,500
     - the part's sign-off goal
   * - stress workload, cycles per profile
     - 2,067
     - 1,495
     - bench ``workload``, FIGURE profile_cycles
   * - stress workload, profiles a second
     - 46,700 (one every 2,142 link cycles)
     - 93,400 (one every 1,071 link cycles)
     - the bench's workload
   * - cells and registers after synthesis
     - 31,111 and 5,316 at high effort (release 1.4; 31,868 before)
     - 43,594 and 6,080 (40,000 cells planned)
     - synthesis
   * - die
     - 2,390 x 2,390 um
     - 2,505 x 2,505 um
     - below, Outline
   * - scan chains
     - 16 of 344 to 350 flops, 11 lockup latches (release 1.9)
     - 16 of 394 to 395 flops, 7 lockup latches (release 1.9)
     - ``doc/scan_chains.txt``, ``doc/scan_chains_dual.txt``
   * - top of the ``clk_link`` tree
     - a scripted trunk and two roots, the receiver matched 0.10 ns before
       the transmitter (release 1.9; the tree builder's, built without
       timing, in releases 1.4 to 1.8)
     - a scripted trunk and two roots
     - below, Link clock tree
   * - memories of ``clk_core`` asked early by
     - 0.65 ns (release 1.9; 0.6 ns from release 1.4, 0.5 ns up to 1.3)
     - 0.6 ns
     - ``flow/parts.mk``
   * - input FIFO's write clock asked early by
     - 0.2 ns (release 1.4)
     - 0.2 ns
     - ``flow/parts.mk``
   * - Metal2 and Metal4 kept back in global routing
     - 0.25 and 0 (0.40 and 0.05 up to release 1.3)
     - 0.35 and 0.05
     - ``flow/parts.mk``
   * - area recovery: synthesis effort, layout view, layout slew, spare slack
     - high, full, 2.0 ns with 10% in hand, given back (release 1.4)
     - default, as release 1.3, 1.2 ns, kept
     - ``flow/parts.mk``
   * - small Metal1 and Metal2 fill squares
     - one pass
     - a second pass on a grid shifted by half a pitch
     - ``flow/parts.mk``
   * - utilization of the core less the keep-out, routed
     - 54.2% (release 1.4; 54.7% up to release 1.3)
     - 52.8%
     - ``make final-check``
   * - power, stress workload
     - 79.7 mW (release 1.4)
     - 116.4 mW
     - sign-off power check over the stress window (Power)

The two-lane RTL differs only in its ``LANES = 2`` branches. In the
resampler, each window slot keeps its own copy of each lane's code and merges
the written word within the slot, and the window edges are compared for the
held and the arriving token side by side; both came from the trial's placed
timing (run records, Two-lane trial). The rest of the lane logic (the second
interpolator and binner, the gather's second cycles, the FIFO's pacing) is the
same RTL as in release 1.0 with the lane count at two (Lane count, Input
FIFO).

What is shared
~~~~~~~~~~~~~~

The pads and their order, the pad ring's cells, the core's 355 um from the die
edge, the keep-out in the core's north-east corner, the macro placement and
its channels relative to the core, the power grid, rings and supply straps,
the clocks, constraints and modes, the scan architecture of 16 chains, the
test access port and BIST, and every flow setting that ``flow/parts.mk`` does
not name. The floorplan scripts find the core, the macros and the pads by
query, so they serve both outlines unchanged.

Outline
~~~~~~~

The die follows the Floorplan section's rule, (standard cells + SRAMs) / 0.53
+ keep-out, with the same 355 um from die edge to core, but from the routed
area. Release 1.0's cells grew 3.5% from placement (620,178 um2) to the routed
layout (641,871 um2), so the trial's placed 775,616 um2 of cells becomes about
802,700 um2:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells, routed estimate
     - 802,700 um2
   * - SRAMs
     - 849,427 um2
   * - at 53%
     - 3,117,200 um2
   * - with the 300 x 300 um keep-out
     - 3,207,200 um2, a core of 1,790.9 um square
   * - die, adding 355 um a side
     - 2,501.5 um square

A first placement at a 2,502 um die read 52.3% placed with 778,600 um2 of
cells, and the rows there lose 3.4 um of the core's height to the row pitch,
so the same 3.5% of growth would read 53.2% routed. The outline therefore
takes the ceiling of the part's die-area limit:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 2,505 x 2,505 um, 6,275,025 um2
   * - core
     - (355.20, 355.32) to (2149.44, 2147.04) um, 1,794.24 x 1,791.72 um
   * - keep-out
     - the north-east 300 x 300 um of the core, (1849.44, 1847.04) to
       (2149.44, 2147.04) um
   * - pads
     - 81, the same signals on the same sides in the same order as release
       1.0, spread evenly on each side: 21 on the west and east, 20 on the
       north and 19 on the south (``doc/pinout_dual.txt``)
   * - utilization of the core less the keep-out
     - 52.1% after placement, 52.8% in the routed layout (``make
       final-check``; run records, Two-lane closure)

The two pinouts agree in every column but the bond pads' coordinates (``make
pinout-order``, in CI). Each core supply pad has its own strap to the core
ring, but for ``vss_0`` on the west side, where the grid's own 13.3 um join
from the pad's rail to the ring leaves no room for a strap beside the grid's
straps; the grid's join serves there.

Link clock tree
~~~~~~~~~~~~~~~

Both parts build the top of the ``clk_link`` tree by script, the two-lane part
from its first release and the one-lane part from release 1.9, since on the
mended RTL's placement with 2-opt scan chains its tree builder alone put
``clk_link`` at 2.039 to 2.186 ns against 2.00 (run record Design bugs at the
pins). At two lanes the tree builder alone missed the ``clk_link`` targets in three
placements of the trial (1.507 to 1.605, 2.104 to 2.240 and 1.702 to 2.115 ns
at the slow corner), with the transmitter within 200 um of the same place each
time: its registers and the ``lout_clk`` pad sit on the east side and the
receiver, the FIFO's write side and the ``lin_clk`` pad in the north-west,
about 2,800 um apart along the rows. The top of the tree is therefore built by
``flow/cts/link_trunk.tcl`` before the tree builder runs, finding its objects
by query:

* one ``sg13g2_buf_16`` where the ``lin_clk`` pad's pin meets the core;
* a trunk of ``sg13g2_buf_16`` at most 700 um apart, along the shorter L-shaped
  way round the macros, to the transmitter's root at the middle of the
  transmitter's registers and the ``lout_clk`` pad's pin; that root drives
  both;
* a chain of the same cells to the receiver's root at the middle of the
  receiver's registers and the FIFO's write clock;
* the groups by query (``flow/cts/link_groups.tcl``): the transmitter is the
  registers under ``u_core.u_link_tx`` and the ``lout_clk`` pad, the receiver
  every other sink, and a scan lockup latch joins the group of the register
  that feeds it.

The trunk's cells and nets are kept as built, so the tree builder works only
below the two roots, with its skew bounded at 0.15 ns: unbounded, it spent
0.44 ns of skew delaying the receiver's input flops. After the trees,
``flow/cts/link_match.tcl`` compares the two groups' mean insertion delays and
takes chain stages out of or adds them to the receiver's chain until they
agree within 0.05 ns; at one lane it aims the receiver 0.10 ns before the
transmitter, since that part's routed layout put the transmitter 0.14 ns
earlier against the receiver than placement parasitics did. A lockup latch of
``clk_link`` that comes more than 0.02 ns before its register is clocked from
that register's own clock net where the net has room. The FIFO's write clock is asked 0.2 ns early, as the
memories of ``clk_core`` are, since the builder left it 0.10 ns after the
receiver's first registers against its window of 0.05 ns.

The targets of each group follow from the link budgets:

* Receiver. Data reach the pins 1.0 to 4.5 ns after ``lin_clk`` and pass the
  input pad (0.41 ns at the slow corner, 0.17 ns at the fast) before the
  input flops. Setup has about 4.5 ns to spare at the slow corner however late
  the tree comes, so the bound is hold at the fast corner: with the flops'
  hold and 0.05 ns of uncertainty, an insertion delay above about 1.1 ns there
  needs hold buffers on the 32 link inputs. The group is held to 1.00 ns at
  the fast corner, 1.40 at the typical and 2.00 at the slow, as the other
  trees. Skew across the receiver narrows the input window directly; it is
  held to 0.15 ns, the builder's bound, 2% of the 6.5 ns that the budget
  leaves.
* Transmitter. The outputs are due 1.0 to 5.0 ns before the next edge of
  ``lout_clk`` at the pins, so with 0.2 ns and 0.05 ns of uncertainty the data
  may leave the pads from 0.95 ns before to 4.8 ns after the forwarded edge.
  Data and clock leave through the same cell into the same load, so the pads'
  delays cancel, and what is left is the transmitter's register insertion
  less the leaf's, plus the flops' clock-to-output (0.37 to 0.55 ns at the slow
  corner, about 0.15 ns at the fast). The leaf may therefore come at most
  about 1.1 ns after the registers at the fast corner, and up to 4 ns before
  them at the slow. It is held from 1.00 ns before to 0.50 ns after the
  transmitter's earliest register at the slow corner, scaled by 0.7 and 0.5
  at the typical and fast, which keeps half the hold room for the pads'
  differing slews. The registers' own latency and skew targets are the
  receiver's, and their skew widens the output data window.
* Between the groups. The link reset synchronizer and the clear's
  synchronizer in the receiver's group drive the transmitter's registers, and
  scan chains pass between the groups in ``shift``. These paths have 10 to 40
  ns, so only hold binds, and the latest register of either group is held to
  within 0.20 ns of the earliest of the other, the whole clock's register skew
  target, so that the two groups together stay inside it.

.. list-table::
   :header-rows: 1

   * - ``clk_link`` group
     - slow
     - typical
     - fast
   * - transmitter registers, receiver registers: insertion, skew
     - 2.00, 0.15 ns
     - 1.40, 0.15 ns
     - 1.00, 0.15 ns
   * - between the groups, skew
     - 0.20 ns
     - 0.20 ns
     - 0.20 ns
   * - ``lout_clk`` leaf against the transmitter's earliest register
     - -1.00 to +0.50 ns
     - -0.70 to +0.35 ns
     - -0.50 to +0.25 ns

The clock tree check (Clock trees) reports each group, the skew between them
and the leaf, and judges them where the part builds the trunk, at the tree
stage on placement parasitics and on the final layout in every mode and
corner. On release 1.9's final layouts at the slow corner the transmitter's
registers read 1.400 to 1.435 ns and the receiver's 1.404 to 1.518 ns, 0.117
ns between the groups, with the leaf 0.068 ns after the transmitter's earliest
register, at one lane, and 1.499 to 1.504 ns, 1.492 to 1.603 ns, 0.104 ns and
0.029 ns at two; every group passes in every mode at the slow, typical and fast
corners (``make final-clock-tree``; run record Design bugs at the pins).

