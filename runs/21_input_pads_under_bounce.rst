Input pads under the link's bounce
==================================

Release 1.6's simulation of the output link (run record Output switching
noise) found the on-die IOVSS rail swinging by about 1.1 V at the fast corner
with the 16 mA cells, and did not simulate the input pads on the same rails.
The ring has three I/O supply pairs, all near the east corners (Pinout), and
``clk``, ``test_mode`` and ``rst_n`` sit on the south side within 400 um of the
south pair. The kit's input cell takes its pad through diodes to IOVDD and
IOVSS and a series resistor into a level shifter that runs on the core supply.
A quiet input that the board holds through a resistor can be lifted by the
diodes while the rail bounces, and an edge of ``clk``, ``lin_clk`` or
``jtag_tck`` that meets the bounce can be delayed or cross the threshold more
than once. Release 1.7 simulates them.

Decks
-----

``flow/report/ssn_inputs.py`` (``make ssn-inputs``) writes and runs one
circuit-simulator deck per case from a part's released pinout
(``doc/pinout_eco.txt``, ``doc/pinout_dual_eco.txt``). It takes the decks of
the output link's simulation as they are (the 19 link cells with the released
16 mA cell into 10 pF, the three ``sg13g2_IOPadIOVdd`` and three
``sg13g2_IOPadIOVss`` cells behind 0.1 ohm and L each, the rails of the pad
ring as a loop of resistors, the corners of the I/O Liberty, the area diode
without its breakdown and the merged transistor fingers) and adds:

* the 43 input pad cells (``sg13g2_IOPadIn``) of the ring, each at its place
  on the rails, its pad joined to its board pin through its own bond wire and
  lead: the same L as the supply pads of the case and 0.1 ohm;
* the south outputs ``jtag_tdo``, ``spi_miso`` and ``irq`` with their 30 mA
  cells into 10 pF each;
* 5 fF on each input's core-side output ``p2c``. The released layouts load the
  inputs with 5.8 fF (``rst_n`` of the two-lane part: 3.2 fF of wire and a
  ``sg13g2_buf_2`` pin) to about 190 fF (``lin_data[10]`` of the one-lane
  part: 180.7 fF of wire and two delay cells), read once from the SPEF of
  release 1.6's layouts of both parts. The smallest load filters a glitch at
  ``p2c`` least;
* the board: a driven input is a 50 ohm source with 1 ns edges (10-90%)
  between 0 V and IOVDD; a tied input is 10 kohm to board ground or to the
  board's IOVDD. There is no board capacitance, trace or termination.

Aggressors: the 18 link data outputs rise, or fall, together with ``lout_clk``
rising, alone (``link_rise``, ``link_fall``) or with the three south outputs
switching the same way in the same instant (``link_south_rise``,
``link_south_fall``), at 3 nH and at the hand-off's 2.5 nH per I/O supply pad,
at the three corners.

Quiet inputs: every input other than the three clocks is held in one board
state in each deck, driven low, driven high, tied low or tied high, the four
in turn over the decks of a case. The figures are the peak excursion at
``p2c`` in percent of VDD, and the nearest approach of the level shifter's
input (the node after the series resistor) to the input's threshold, which a
DC sweep of one input cell on ideal supplies gives: 0.561 V slow, 0.589 V
typical, 0.614 V fast, at the pad.

Clock edges: ``clk``, ``lin_clk`` and ``jtag_tck`` are driven by the 50 ohm
source with an edge every 2 ns, ``lin_clk`` starting high and the others low.
Over 16 decks for each case the trains' phase steps by 0.25 ns, so each clock
has rising and falling edges at every 0.25 ns step from 1 ns before the link's
core-side edge to 10 ns (slow), 8 ns (typical) or 7 ns (fast) after it. Each
edge owns the core-side crossings of VDD/2 from just before its ramp starts to
just before the next edge's, and must have exactly one. Its delay from the
source's 50% point is compared with the same edge of the same clock in a deck
without aggressors. The train's edges are taken as independent only if every
edge of a kind in that deck gives the same delay within 2 ps; the run fails
otherwise. The bounce window, where a rail at a supply pad is off by more than
5% of its peak, must lie inside the edges measured: it ends 8.36 ns after the
link's edge at the slow corner, 6.38 ns at typical and 5.98 ns at fast.

``lin_clk``'s falling edge: with high and low times of 40% to 60% of the
period, and 0.86 to 2.79 ns from ``lin_clk`` at the pins to the link outputs'
core-side edge in release 1.6's static timing (fast corner of the two-lane
part to slow corner of the one-lane part), the falling edge lies 1.21 to
5.14 ns after the link's edge. The report lists those edges on their own.

Tie resistance: the tied decks are run again at 2.5 nH with 22, 47 and
100 kohm for every case and corner, and each quiet input gets the largest
resistance that keeps the specification's margin at every corner.

Each deck runs with steps of at most 10 ps on one thread (the simulator's
default of two threads costs more processor time than running the decks side
by side). The fast corner's decks with the data and the south outputs falling
at 2.5 nH (the worst case, 24 decks with the tie sweep) were run again with
5 ps steps: no figure of the report moved by more than 1 mV, and no clock
delay at the report's 1 ps. 462 decks for one part take about 14 minutes on
15 processes.

Left out: mutual inductance, board decoupling beyond the package pins, on-die
I/O decoupling, the core supply's own noise (ideal VDD and VSS at every cell,
which the specification's margin covers), substrate coupling, the core supply
pad cells, fillers and corners, board capacitance at the inputs, and skew
between the outputs' core-side edges. The kit's diode models are made for
reverse bias, and the forward injection rests on them as they are. The three
clock pins are simulated driven only; as tied pins their cells are those of
the other inputs at their own places on the ring.

Results
-------

``make ssn-inputs`` with the scripts of commit a4f5c35 wrote ``doc/ssn_inputs.txt``
and ``doc/ssn_inputs_dual.txt`` (462 decks each, 854 s and 846 s on 15
processes). Both give PASS at 2.5 nH with 10 kohm ties, and the two parts'
figures agree to the millivolt: the input cells sit on the same rails at
places that the 115 um longer side of the two-lane ring moves by little, and
the ring is near one potential at these frequencies. The figures below are the
one-lane report's; the two-lane report's are within 1 mV and 1 ps.

.. list-table:: Quiet inputs, worst case of the four aggressors
   :header-rows: 1

   * - corner, L per supply pad
     - IOVSS / IOVDD peak at a supply pad
     - ``p2c`` excursion
     - tied low, 10 kohm: pad, margin to threshold
     - tied high, 10 kohm: drop, margin
     - driven low / high: pad excursion
   * - slow, 2.5 nH
     - 0.275 V / 0.159 V
     - 0.01%
     - 0.105 V, 0.456 V
     - 0.056 V, 2.383 V
     - 3 mV / 1 mV
   * - typical, 2.5 nH
     - 0.666 V / 0.350 V
     - 0.02%
     - 0.256 V, 0.334 V
     - 0.117 V, 2.593 V
     - 8 mV / 3 mV
   * - fast, 2.5 nH
     - 1.158 V / 0.600 V
     - 0.04%
     - 0.439 V, 0.177 V
     - 0.244 V, 2.744 V
     - 17 mV / 8 mV
   * - fast, 3 nH
     - 1.265 V / 0.699 V
     - 0.04%
     - 0.487 V, 0.130 V (NO)
     - 0.287 V, 2.701 V
     - 19 mV / 9 mV

The worst case for a tied-low input is the data falling with the south
outputs: IOVSS rises by up to 1.158 V, the input's diode to IOVSS conducts, and
the 10 kohm tie cannot hold the pad, which rises to 0.439 V (``test_mode``).
The level shifter's input comes within 0.177 V of the 0.614 V threshold
(``rst_n``), against the 0.132 V (10% of VDD) that the specification asks for.
``p2c`` does not move visibly (0.04% of VDD). A driven input stays within
17 mV of its level, and a tied-high input 2.7 V or more above the threshold.
At 3 nH the tied-low margin is 0.130 V, 2 mV under the bar: the hand-off's
2.5 nH per I/O supply pad is needed for the inputs as well as for the link's
quiet outputs.

Tie resistance at 2.5 nH, every corner and aggressor (margin of the tied-low
input nearest its threshold; tied high keeps over 2.36 V at every value):

.. list-table::
   :header-rows: 1

   * - tie
     - 10 kohm
     - 22 kohm
     - 47 kohm
     - 100 kohm
   * - margin, tied low
     - 0.178 V
     - 0.138 V
     - 0.117 V
     - 0.108 V
   * - against 0.132 V
     - met
     - met
     - missed
     - missed

Every one of the 40 quiet inputs gets 22 kohm as its largest tie on this
grid (the report lists each). The margin falls slowly with the resistance,
since the pad's capacitance and the diode hold the peak more than the tie
does.

Clock edges, worst over the four aggressors and all three clocks (every edge
of every clock crossed VDD/2 at the core side exactly once in every deck; the
train's edges without aggressors agreed within 2 ps):

.. list-table::
   :header-rows: 1

   * - corner, L per supply pad
     - reference delay, rising / falling
     - largest delay increase
     - largest decrease
     - cycle shortened by
   * - slow, 2.5 nH
     - -0.009 / 1.011 ns
     - 3 ps
     - 1 ps
     - 4 ps
   * - typical, 2.5 nH
     - -0.109 / 0.848 ns
     - 5 ps
     - 2 ps
     - 7 ps
   * - fast, 2.5 nH
     - -0.191 / 0.728 ns
     - 6 ps
     - 4 ps
     - 8 ps
   * - fast, 3 nH
     - -0.191 / 0.728 ns
     - 7 ps
     - 4 ps
     - 9 ps

The input's threshold lies near 0.6 V of a 3.0 to 3.6 V swing, so a rising
edge crosses it before the source's 50% point and a falling edge well after.
A 50 ohm driver holds the pad against the diodes, so the bounce moves the
edges by a few picoseconds; against the 0.1 ns that the 0.2 ns setup
uncertainty leaves after the board's jitter, the largest shortening is 8 ps.
``lin_clk``'s falling edges between 1.21 and 5.14 ns after the link's edge
(its duty-cycle limits) moved by at most 6 ps, each with one crossing.

Simulator output of the worst tied-low deck
(``fast_link_south_fall_02_2p50nH``, one lane), trimmed::

    Warning: singular matrix:  check node xpad16.xrcres.conn_24_25
    Note: Starting dynamic gmin stepping
    Note: Dynamic gmin stepping completed
    Circuit: * ssn inputs fast link_south_fall phase 2 2.50 nh
    Doing analysis at TEMP = -40.000000 and TNOM = 27.000000
    Using KLU as Direct Linear Solver
    Initial Transient Solution
    ...
    No. of Data Rows : 1415
    ngspice-45 done

The operating point of 47 of the 465 one-lane decks (typical and fast)
starts with a singular matrix at an internal node of the IOVDD pad's RC clamp
resistor, which the simulator's gmin stepping solves; 44 decks warn that a
finger of that resistor sees more than its model's vmax. Release 1.6's output
decks give the same warnings (1 and 15 of 71). The runs are checked for a
time step too small, an abort, an error and a missing model, and for the
waveforms' end time.

Decision
--------

Every input is clean at the hand-off's 2.5 nH per I/O supply pad with a
board that drives its inputs through 50 ohm or less (a weaker driver was not
simulated) or ties them through at most 22 kohm, so the layout does not
change. The requirements go to the board and
package (Integration notes, Loads and inputs and Clocks): ties of at most
22 kohm, drivers of 50 ohm or less, ``lin_clk`` high and low for 40% to 60% of
its period, at most 0.1 ns of cycle-to-cycle jitter on the clock sources, and
2.5 nH per I/O supply pad, which the link already needs. The margin that the
specification asks for (Specification, Inputs under the link's bounce) is
missed at 3 nH by 2 mV on the tied-low inputs, which adds to the link's own
pending row for 3 nH.

Checks
------

* ``make ssn-inputs`` writes both reports; it fails after writing a report
  whose verdict fails.
* ``make ssn-inputs-check`` (in ``make ci``) runs the fast corner of both
  parts (154 decks each) and compares those rows with the committed reports,
  which must hold rows for all three corners. Its bad input ties the quiet
  inputs through 100 kohm with the data and the south outputs falling; the
  run must fail, and does: the tied-low margin falls to 0.107 V at 2.5 nH
  against 0.132 V.
* ``make final-ssn`` (in ``make signoff``) writes the built ECO layout's
  pinout again and requires it to equal the committed one, then runs the whole
  set of decks on it and requires the committed report.

Statements corrected
--------------------

Three statements that the drive ECO of release 1.6 left wrong were corrected
in commit 042af2e; none changes a layout or a check's figure:

* The output pads' exception in the sign-off configuration gave the reason
  "Liberty max_capacitance of 2.6 pF"; it now gives both cells' limits at the
  slow corner, 2.6 pF for the 30 mA cell and 2.1 pF for the 16 mA cell that
  the link uses after the ECO.
* The ECO's constraint patch said that the layout had repaired the core's
  slew to 2.0 ns. It now says what ``flow/parts.mk`` sets: the design's
  2.0 ns with 10% in hand for the one-lane part, 1.2 ns for the two-lane part.
  The release's own constraints stay as they are, and their comment ("The
  layout repairs the core to 1.2 ns on its own") is true of the two-lane part
  only; the one-lane layout has repaired to 2.0 ns with 10% in hand since
  release 1.4 (run record Area recovery).
* The ECO's RTL patch added ``cru_pad_out_link`` as a second module in
  ``rtl/cru_pad_out.sv``. It now creates ``rtl/cru_pad_out_link.sv`` in the
  patched copy, which the variant's file list and its design description
  add; ``cru_pad_out.sv`` stays the release's. Sign-off's design, size,
  frozen and exceptions checks passed on the one-lane ECO with the new patch
  (a partial run), and the release runs below run every check.

Release runs
------------

Release 1.7's ``make signoff`` of both parts (commit a4f5c35, run record
Releases) ran ``make final-ssn`` on each part's built ECO layout: the
pinout written from the layout equalled the committed one, and the 462 decks
gave the committed report again (803 s for ``cru_chip``, 917 s for
``cru_chip_dual``), as did the output link's 70 decks.

Not covered
-----------

* The core supply is ideal in the decks; the specification's 10% margin at
  the level shifter's input stands for its noise and the threshold's spread,
  which were not simulated.
* The board is a source or a resistor at the pin: no board capacitance,
  trace, termination or receiver of a host. A driver weaker than 50 ohm was
  not simulated.
* The tie resistance was swept on a grid of 10, 22, 47 and 100 kohm at
  2.5 nH only, so the largest tie lies between 22 and 47 kohm and is given as
  22 kohm.
* The clocks are driven in trains with an edge every 2 ns, far faster than
  any of them runs, so that one deck places several edges across the bounce.
  The edges are independent in the decks without aggressors (within 2 ps),
  which the run checks, but a real clock's preceding edge lies further back.
  The three clock pins were not simulated tied.
* The bad input of ``make ssn-inputs-check`` (100 kohm ties) fails by the
  margin to the threshold, 0.107 V against 0.132 V; the inputs' ``p2c`` still
  moves by only 0.05% of VDD, so no run here shows an input switching.
* ``lin_clk``'s pin to the link's core-side edge (0.86 to 2.79 ns) is read
  from release 1.6's static timing reports and set in ``flow/ssn.mk``; it
  only places the rows of ``lin_clk``'s falling edge that the report lists on
  their own, since every edge is swept across the whole window anyway.
* CI compares the fast corner's rows of both reports, not the tie table, and
  its run takes about 10 minutes; ``make final-ssn`` repeats all three
  corners and the tie table in ``make signoff``. ``.ci/run`` from a clean
  clone of commit 8a91c8c took 27.5 minutes on 15 cores, over the 20-minute
  aim.
* The kit's diode models are made for reverse bias, and the forward
  injection that lifts a tied input rests on them as they are.

