Output switching noise
======================

The 18 data outputs of the output link (``lout_z``, ``lout_valid``,
``lout_frame``) change together after a rising edge of the link clock while
``lout_clk`` rises, each into 10 pF. Up to release 1.5 they used the kit's
30 mA output cell, and the ground bounce that they cause was known only from
the first-order bound of the integration notes (``make ssn-estimate``), which
gave up to 1.19 V at the fast corner with 3 nH per I/O supply pad. Release 1.6
simulates the link at transistor level with the kit's I/O netlist and device
models, chooses the output cell from the result, and changes it on both
released layouts by an ECO.

Decks
-----

``flow/report/ssn_sim.py`` writes and runs one circuit-simulator deck per
case (``make ssn-sim``, both parts' pinouts). The decks read the kit's I/O
netlist and models where they are installed and contain:

* the 19 link output cells and the three ``sg13g2_IOPadIOVdd`` (with their RC
  clamps) and three ``sg13g2_IOPadIOVss`` cells, at their places on the iovdd
  and iovss rails of the pad ring;
* the rails as a closed loop of resistors between the cells, 0.1425 mohm/um
  (iovdd) and 0.1254 mohm/um (iovss), from the rail rectangles of the kit's
  ``sg13g2_Filler1000`` on Metal3 to TopMetal2 in parallel and the technology
  LEF's sheet resistances;
* each I/O supply pad joined to an ideal supply at its package pin through
  0.1 ohm and the package inductance (3 nH unless stated), with the supplies
  decoupled there, an ideal core supply, and 10 pF from every output to board
  ground;
* the corners of the I/O Liberty that sign-off reads: slow (``mos_ss``,
  ``res_wcs``, ``dio_ss``, 125 C, 1.08 V and 3.0 V), typical (``mos_tt``,
  ``res_typ``, ``dio_tt``, 25 C, 1.2 V and 3.3 V) and fast (``mos_ff``,
  ``res_bcs``, ``dio_ff``, -40 C, 1.32 V and 3.6 V);
* core-side inputs that all switch together at 2 ns with 0.3 ns ramps, the
  link flops' output slew, and ``lout_clk`` high for 5 ns.

Each deck starts from its operating point and runs 20 ns with steps of at
most 5 ps; halving the step moved no figure by more than 0.01%. Two changes
to the kit's files are made at run time, in the build folder. The
simulator stopped with a time step too small in the clamp gates' antenna
diodes as soon as an output switched, and it runs once the area diode model
``darea`` has no reverse breakdown (11.64 V). No diode in the decks comes
nearer than 4.579 V reverse. Parallel transistor fingers are merged into one
instance with a multiplier, which gave the same tables to three decimals in a
third of the time.

Left out: the other pad cells of the ring, mutual inductance, the signal
pins' own bond wires (without them the supply current is sharper, so the
bounce is overstated), on-die I/O decoupling, noise of the core supply,
substrate coupling and skew between the outputs (all inputs switch at once,
which is pessimistic).

Cases: 17 data outputs rise or fall together while ``lout_clk`` rises, and the
18th stays quiet, low in one deck and high in another. The quiet output is the
one farthest along the ring from the supply pads of the rail that it shows:
``lout_z[7]`` held low, 1,079 um from the nearest IOVSS pad, and
``lout_z[6]`` held high, 1,050 um from the nearest IOVDD pad. One output
switching alone gives the reference for the push-out. The 4 mA cell's edge is
14.0 ns at the slow corner, longer than the 10 ns link period, so only its
reference decks were run.

Results
-------

Figures at 3 nH per supply pad, one-lane pinout (``doc/ssn_sim.txt``; the
two-lane pinout gives the same within 0.002 V and 0.002 ns). The quiet
output's peak is its highest voltage when held low and IOVDD less its lowest
when held high. The first-order figure is the estimate's for three supply
pairs and the same edge.

.. list-table:: Quiet output's peak at its load, V, against 0.4 V
   :header-rows: 1

   * - cell, corner
     - rising, quiet low
     - rising, quiet high
     - falling, quiet low
     - falling, quiet high
     - first-order, rising and falling
   * - 30 mA, slow
     - 0.013
     - 0.132
     - 0.178
     - 0.094
     - 0.23, 0.21
   * - 30 mA, typical
     - 0.035
     - 0.290
     - 0.415
     - 0.221
     - 0.58, 0.55
   * - 30 mA, fast
     - 0.085
     - 0.518
     - 0.737
     - 0.399
     - 1.19, 1.12
   * - 16 mA, slow
     - 0.006
     - 0.080
     - 0.097
     - 0.024
     - 0.10, 0.11
   * - 16 mA, typical
     - 0.019
     - 0.186
     - 0.230
     - 0.057
     - 0.25, 0.30
   * - 16 mA, fast
     - 0.044
     - 0.357
     - 0.411
     - 0.106
     - 0.55, 0.64

.. list-table:: Edges and delays of the switching outputs, ns
   :header-rows: 1

   * - cell, corner
     - 10-90% edge, rising and falling
     - ``lout_clk`` edge
     - push-out against one output alone, rising and falling
     - ``lout_clk`` push-out, with rising and falling data
   * - 30 mA, slow
     - 2.27, 2.40
     - 2.27 to 2.39
     - 0.117, 0.106
     - 0.117, -0.038
   * - 30 mA, fast
     - 1.14, 1.24
     - 1.14 to 1.69
     - 0.175, 0.208
     - 0.175, -0.129
   * - 16 mA, slow
     - 3.58, 3.38
     - 3.59 to 3.66
     - 0.091, 0.044
     - 0.091, -0.040
   * - 16 mA, fast
     - 1.57, 1.49
     - 1.57 to 2.00
     - 0.158, 0.100
     - 0.158, -0.147

In every case ``lout_clk`` at its load crosses 0.8 V and 2.0 V exactly once
on each edge. The on-die IOVSS rail at the east pads swings by up to 1.11 V
(30 mA) and 1.09 V (16 mA) at the fast corner when the data fall; the quiet
output, behind its driver and 10 pF, sees 0.737 V and 0.411 V of it. The
first-order bound lies above the simulation in every case, since the bounce
itself slows the edges and the 10 pF load filters the quiet output. It is
closest at the slow corner (16 mA, rising, quiet high: 0.080 V against
0.098 V) and furthest at the fast corner (30 mA, rising, quiet low: 0.085 V
against 1.19 V, where the IOVSS pads carry little of the current).

The largest inductance per supply pad within 0.4 V at every corner, on the
grid 3.0, 2.5, 2.0, 1.5, 1.25, 1.0, 0.75 and 0.5 nH:

.. list-table::
   :header-rows: 1

   * - cell
     - worst case
     - at 3 nH
     - largest inductance within 0.4 V
     - at that inductance
   * - 30 mA
     - fast, falling, quiet low
     - 0.737 V
     - 1.0 nH
     - 0.341 V
   * - 16 mA
     - fast, falling, quiet low
     - 0.411 V
     - 2.5 nH
     - 0.367 V

Lines of one deck's run (16 mA, fast, falling, quiet low, 3 nH, release 1.6's
``make final-ssn`` of ``cru_chip``)::

    Circuit: * ssn sg13g2_iopadout16ma fast fall_low 3.00 nh
    Doing analysis at TEMP = -40.000000 and TNOM = 27.000000
    No. of Data Rows : 4420
    ngspice-45 done

Decision
--------

No cell meets 0.4 V at 3 nH at every corner. The 16 mA cell has the most
margin: it misses by 11 mV at the fast corner and meets the budget at
2.5 nH per supply pad, where the 30 mA cell needs 1.0 nH. Its edges (3.58 ns
at the slow corner) end within half the link period, and sign-off's output
budgets of the link still hold with it. The link's 19 outputs therefore take
the 16 mA cell, and the package hand-off asks for at most 2.5 nH per I/O
supply pad. The miss at 3 nH stands in ``signoff/pending``. The south outputs
(``jtag_tdo``, ``spi_miso``, ``irq``) switch alone and slowly, so they keep
the 30 mA cell.

``make final-ssn`` (part of ``make signoff``) simulates the part's pads
again, compares the report with the committed one, and fails unless the
built layout's link outputs use the simulated cell and the cell meets 0.4 V
at 2.5 nH at every corner. ``make ssn-sim-check`` in CI does the same for
both pinouts and must see a run with the east supply pair at ten times the
inductance fail (16 mA at 2.5 nH: 0.457 V falling with the quiet output low,
0.410 V rising with it high). One pinout takes 70 decks, about 4.5 minutes on
8 cores (254 s in release 1.6's run of ``cru_chip``).

ECO
---

Release 1.5's RTL, constraints and scripts are unchanged, so ``make`` still
rebuilds its databases. The ECO is the flow variant ``eco``
(``flow/eco.mk``):

* ``eco/link_drive_rtl.patch`` gives the link's pads a module of their own,
  ``cru_pad_out_link``, with ``sg13g2_IOPadOut16mA``; make applies it to a
  copy of ``rtl/`` and synthesizes the copy as the equivalence reference;
* ``eco/link_drive_constraints.patch`` raises the board-facing slew limit,
  below;
* ``flow/eco/link_drive.tcl`` finds the pads behind the ``lout_*`` ports on
  the routed ``6_final.odb``, swaps their master and checks that none moved;
  the release's report stage then extracts and writes the views, and the seal
  ring, GDS merge and fill follow as in the release's finish stage;
* ``signoff/cru_chip_eco.toml`` and ``signoff/cru_chip_dual_eco.toml`` include
  the same locked limits and a ``[frozen]`` table from release 1.5's
  ``6_final.def`` that keeps ports, pins, pin order, outline, placement, clock
  trees and logic, with goals of 19 resized cells and none added, removed or
  moved, and no net rerouted;
* ``make signoff`` builds the release's layout, applies the ECO and runs
  sign-off on the ECO's configuration and every own check on its layout,
  the timed runs on its netlist among them.

The two cells share footprint and pin shapes, so the swap needs no wire. A
first sign-off of the one-lane ECO with release 1.5's constraints passed
frozen and its goals and failed only the slew of the 19 link bond pads:
2.812 ns at the slow corner against the constraints' 2.0 ns. That limit was a
fifth of the link period, set for the 30 mA cell. The ECO's constraints allow
3.0 ns between 20% and 80%, which is 4.0 ns from 10% to 90%, so that an edge
ends within half the link period with a fifth in hand. The standard cells
stay held to their Liberty's 2.5 ns. The layout is unchanged, so no core pin's
slew changed either.

Output timing of the link with the 16 mA cell (sign-off's func mode, one-lane
part), against release 1.5:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5, 30 mA
     - ECO, 16 mA
   * - output setup slack, slow corner
     - +2.708 ns (``lout_z[2]``)
     - +2.693 ns
   * - output hold slack, fast corner
     - +0.728 ns (``lout_frame``)
     - +0.757 ns
   * - ``lout_clk`` pad delay into 10 pF, slow corner
     - 3.910 ns
     - 4.061 ns
   * - bond pad slew, slow corner (20-80%)
     - 1.909 ns
     - 2.812 ns

Data and ``lout_clk`` pass through the same cell, so the output window moves
by 0.015 ns at most, and the host's strobe after ``lout_clk`` keeps its
margin (Integration notes, Output window; Test program interface).

Release runs
------------

Release 1.6's ``make signoff`` of both parts (commit d6c61e1, run record
Releases) ran the ECO from a clean checkout:

.. list-table::
   :header-rows: 1

   * - figure
     - ``cru_chip``
     - ``cru_chip_dual``
   * - sign-off
     - SIGNOFF OPEN, 29 passed, routing tool item open
     - SIGNOFF OPEN, 29 passed, routing tool item open
   * - frozen
     - 7 of 7 kept; 19 resized, 0 added, removed or moved, 0 rerouted
     - the same
   * - power at the stress workload, I/O cells
     - 73.389 mW, 22.8 mW (release 1.5: 79.748 mW, 29.1 mW)
     - 106.3 mW, 36.3 mW (release 1.5: 116.4 mW, 46.5 mW)
   * - ``make final-ssn``
     - PASS, 16 mA at 2.5 nH, the committed report repeated
     - PASS, the committed report repeated
   * - timed runs on the ECO's netlist
     - 8 pass; ``lout_clk`` follows ``lin_clk`` within 6.218 ns (slow) and
       2.454 ns (fast)
     - 8 pass; 6.178 ns and 2.437 ns
   * - ``make final-pad-slew``
     - every output pad inside its tables; link pads 3.757 ns rising at the
       slow corner against the tables' 5.451 ns
     - the same, 3.756 ns

Not covered
-----------

* The package model is an inductance and a resistance per supply pad, with no
  mutual inductance and no board. The 2.5 nH that the hand-off asks for is
  the grid value at which the fast corner meets 0.4 V, with 33 mV in hand.
* The IOVSS rail itself swings by about 1.1 V at the fast corner. Inputs on
  the same rails (the link input, ``clk``, ``rst_n``) see that swing, and
  their thresholds were not simulated with it in release 1.6; release 1.7
  does (run record Input pads under the link's bounce).
* The simulated edges are those of a lumped 10 pF. A board trace, the host's
  input and its hysteresis are not modelled.
* The decks run without the south outputs, which can switch in the same
  cycle as the link but at most at 10 MHz. The decks of the input pads in
  release 1.7 add them, switching in the same instant as the link (run record
  Input pads under the link's bounce).
